# Sumbel-KOU

## 1 Design

Sumbel-KOU is the key ordering unit of one ingest queue of a memtable ingest
offload card. Puts arrive on a 256-bit AXI4-Stream, each a 16-byte header and its
key. The unit orders every batch of up to 512 puts by user key ascending, then by
sequence descending, and sends one 128-bit index entry per put, two per beat, on a
second 256-bit AXI4-Stream to the flush writer. It is one flat block on ASAP7 at
800 MHz with eight fakeram SRAM macros, a run-former window of 8 entries and an
8-way merge tree over two passes, and an APB register block on its own 100 MHz clock.

![Routed depth-8 layout: parser (blue), window (red), merge tree (green), emitter (orange), APB (brown), suffix comparator (purple), macros (grey)](runs/layout_6_final.png)

The picture is the finished layout of run r24, the build of record, drawn with
the scripts of `make picture PICTURE_STAGE=6_final`. Cells outside the named units
(clock tree, repair and hold buffers) are olive.

## 2 Status

The build of record is run r24 of release 1.5. It is `make signoff` on a clean
checkout of commit 37f6e31 with its own empty build folder, run in one go (run
record r24 Build of Record). It builds the RTL frozen at commit 7d5a084 with
`WINDOW_DEPTH` = 8 (Sumbel-KOU Specification, section 11). Its `signoff run` ended
`SIGNOFF PASS sumbel_kou: 28 passed`, and `signoff run --release` on the same build
ended `SIGNOFF PASS sumbel_kou: 29 passed`; its figures are in its run record.
The hand-off package was built from r24's finished database by `make handoff` of
commit 2e5f945, whose timing models carry check tables (commit c267ed1). Read at a
top level of four blocks by `make top-read`, it passed all five parts, the route
over the blocks included, and part 4 held the models within 4.03 ps of the block at
four port conditions (run record r24 Build of Record, section 5).

The sign-off command passes the block, but the block is **not signed off as a
whole**, because the rule check of the requirements still finds clock wiring off M6
and M7 above the leaf level (section 4). The block is flat with no hardened
partition, so the check of flat timing across a hierarchy does not apply and is not
run (Sumbel-KOU Specification, section 14).

Release 1.6, in progress, is revision 0x02 of the register map (a read-only
`MAX_BATCH_CYCLES` register at 0x028, `ID` 0x4B4F5502, and the snapshot
acknowledge set by the APB reset, so that the first snapshot after `presetn` alone
is loaded after its release), made as the functional ECO rev2 on release 1.5's
finished database with its own sign-off configuration, `sumbel_kou_rev2`
(Sumbel-KOU Specification, sections 9.3 and 15; Sumbel-KOU Register Map Revision
0x02). Its build of record r25 is not made yet. Trial r25b laid revision 0x02 out
once: release 1.5 rebuilt by `make views` of commit 5360348 from an empty build
folder with r24's figure at every stage, then `make signoff` of commit f2475c3 in
that folder, which ended `SIGNOFF PASS sumbel_kou: 28 passed` on the release and
`SIGNOFF FAIL sumbel_kou_rev2` on the frozen check's list of removed gates alone.
With that list set to this patch's 224 gates (commit 80986e3), `signoff run
sumbel_kou_rev2 --record` on the same rev2 database ended
`SIGNOFF PASS sumbel_kou_rev2: 29 passed`, equivalence and the frozen check
included. The rev2 database has setup +21.1 ps, hold +10.1 ps at FF, 47.16 mW,
696 cells added, 0 moved and 1,691 nets rerouted (run record r25b Trial: Revision
0x02 with the Snapshot Acknowledge Set in Reset); r25b repeated r24's figures
for the release.
Closed with r25b: the first snapshot after `presetn` alone, the size check at
75,000 synthesized cells on both configurations, and seven statements of the
Sumbel-KOU Interface on counting, resets, `CTRL.HOLD`, `BUSY` and the ingest hold.

The signed-off databases of r24 and r25b miss the constraints' clock transition of
60 ps at SS on one pin, the input of `clk`'s root buffer on the port's own net
(Known Issues below). The flow now has a clock port round at the end of the ECO
stage, which puts a buffer beside a clock port whose own net misses 50 ps (commit
d6fcb1e), and whose buffer net follows the port net's old path on M6 and M7 (commit
610e1c6). Trial r27 is `make signoff` of commit 610e1c6 in the build folder of trial
r26, where make found every stage up to the threshold swaps up to date by content
(built by r26 from an empty folder with d6fcb1e). Its sign-off ended `SIGNOFF PASS
sumbel_kou: 28 passed` on the release and `SIGNOFF PASS sumbel_kou_rev2: 29 passed`
on revision 0x02 laid out on it. On the release database every pin of both clock
networks is within 60 ps at TT, SS and FF (worst 49.5 ps at SS, at a register clock
pin; the root buffer's input 35.4 ps in the flow's extraction), with setup +28.3 ps,
hold +10.0 ps at FF and 47.08 mW; revision 0x02 has setup +24.1 ps, hold +10.0 ps at
FF, 47.17 mW and worst clock network pin 57.5 ps at SS, and the rev2 ECO added no
clock wire piece below M6. The rule check finds 81 clock wire pieces off M6 and M7
against the 78 that the clock route leaves, the 3 added on the new buffer's net (run
record r27 Trial: Clock Port Buffer on the Port Net's Path). r27 is not a build of
record, since it is not one `make signoff` from an empty folder, and its package has
not been made. runs/signoff.csv holds r27's figures.

The history of releases 1.0 to 1.5 is in the Sumbel-KOU Release Notes.

## 3 Targets and Results

The targets of the specification and of release 1.5 are given in the following
table against the build of record r24, with r23 (release 1.4) and r21 (release
1.3). Figures are the sign-off's unless the run record names another source.

| Target | Limit | r24 | r23 | r21 | State |
|---|---|---|---|---|---|
| Setup at SS, func, 5% OCV, 35 ps uncertainty | >= +14.2 ps (r21 less 5 ps) | +24.5 ps | +13.6 ps | +19.2 ps | met |
| Hold at FF, SS and TT | >= 0 | +10.0, +16.1, +15.4 ps | +10.0, +14.1, +16.9 ps | +6.6, +7.8, +15.8 ps | met |
| Port paths, flow against sign-off | within 1 ps | 0.00 ps on every port path | n/a | n/a | met |
| Port skew at port registers | within 62.5 ps | 22.7 ps | 28.5 ps | 35.9 ps | met |
| Clock slew at registers, TT | <= 60 ps | 46.7 ps | 43.0 ps | 46.9 ps | met |
| Clock nets driven by a cell, SS | <= 50 ps (flow) | worst 49.5 ps | worst 48.0 ps | n/a | met |
| Every clock network pin, TT, SS and FF (constraints' clock transition) | <= 60 ps | 60.0 ps at SS at `clkbuf_0_clk/A`, over (trial r27: 49.5 ps, the root buffer's input 35.4 ps) | not read | not read | missed in r24 and r25b; met in trial r27, signed off |
| Power on the workload | below r21's 48.38 mW | 47.07 mW | 48.51 mW | 48.38 mW | met |
| Clock network power | none stated | 6.20 mW | 7.64 mW | 7.50 mW | recorded |
| Gated against ungated registers, SS | within 10 ps | +1.6 ps | +12.6 ps | -28.4 ps | met |
| Hold cells | at most 1,000 | 932 | 813 | 1,877 | met |
| Placed cells | below r21's | 74,204 | 74,142 | 75,158 | met |
| Cell area | below r21's | 12,837.9 um2 | 12,886.7 um2 | 12,986.7 um2 | met |
| SRAM clocks ahead of the registers' mean, SS | 100 +/- 20 ps, all eight | 92.7 to 107.3 ps | 85.8 to 105.4 ps | 76.6 to 103.2 ps | met |
| Clock wire pieces below M6 | no more than the clock route's and r23's 90 | 78 (78 after the clock route; trial r27: 81) | 90 (90) | 159 (98) | met in r24; missed in trial r27 by the port round's 3 |
| Clock nets above the leaf level on M6 and M7 only | zero pieces | 78 on 40 of 313 nets | 90 on 41 of 353 | 159 on 46 of 328 | open |
| Slew, capacitance, fanout | Liberty limits | 0 pins over | 0 | 0 | met |
| Sustained batch, 512 puts, one tie in 32 | <= 1,850 cycles | 1,678 | 1,678 | 1,678 | met |
| Synthesized cells, size check | at most 75,000 (1.5 times the planned 50,000) | 71,114 (rev2 in r25b: 71,358) | 71,114 | n/a | met |
| SLVT share | <= 32% | 0.9% | 0.7% | n/a | met |
| Outline 1.4 : 1, frozen | 43,682.4 um2 | 247.296 x 176.640 um | same | same | met |
| Static drop per rail, specification's load | <= 2% (12.6 mV) | 3.87 mV VDD, 2.98 mV VSS | 3.87, 3.70 mV | n/a | met |
| Static drop per rail, sign-off's load | <= 2% | 0.61% | 0.61% | 0.505% | met |
| Padding and reserved tracks | zero | 0 of 27,500 cells, 0 shapes | 0, 0 | n/a | met |
| Chip wires on every reserved track, kit's M6 and M7 rules | no added marker | 0 added | 0 added | n/a | met |
| DRC (kit deck) and layout comparison | no marker beyond a stock block's | 0 judged, LVS passed | same | 0 judged | met |
| Scan shift through all 16 chains | every bit | 17 passed | 17 passed | passed | met |
| Four-state check and tests | no unknown control output | 39 passed | 39 passed | passed | met |
| Coverage | 90% lines and branches | 99.6%, 99.0% | same | n/a | met |
| Mutants | 85% of 30, 70% of 20 | 100%, 95% | same | n/a | met |
| Timing models against the block, four port conditions | within 10 ps | 0 of 5,200 outside, worst 4.03 ps | 0.52 ps, one condition only | n/a | met |

The run records r24 Build of Record, r24a Trial: Port Paths Timed Alike in Flow and
Sign-off and r23 Build of Record give the figures in full.

## 4 Open Items

- Clock wiring off M6 and M7 above the leaf level: 78 pieces on 40 of 313 nets, all
  left by the clock route, in the pending row `clock_layers` (trial r27: 81 on 41 of
  314, the 3 added by the clock port round). Thirteen methods up to
  release 1.3 are recorded in the trial records. The package's rule check fails on
  it, and `make handoff` ends with an error.
- The block's timing and power through the SRAMs rest on the macros' typical-only
  views and are estimates. The sign-off's static drop adds the specification's
  macro power to the macros' Liberty power, and `make static-drop` gives the macros
  the specification's figure alone.
- The timing models' check tables have no index of the clock pin's transition, since
  the block's own clock tree sets it, and the models leave out the SRAMs' corners
  for the same reason as above.
- The cell count is 71,114 synthesized, against the plan's first estimate of
  50,000. The specification gives the measured figure by unit.
- The stages on the routed layout read the SDC once for each corner's mode, and the
  ECO stage's data rounds take 40% longer than in r23 (2,337 against 1,670 s).

- Release 1.6 (revision 0x02): the build of record r25 is not made, and
  `signoff run --release`, the package from the rev2 database, its shift-mode
  models and the top-level read on it have not been run.
  On r25b's rev2 database every own check passes but the rule check, which finds
  the release's 78 clock pieces and none added. Hold cells are 945, within 1,000.
- The mutant draws of six other seeds (`make rev2-mutant-probe`) catch 4 of the 4
  mutants drawn in the patch's lines, but over the whole RTL four of the six draws
  fall below 85% (80% to 83.3%), on survivors in release logic that have no better
  test yet (run record r25b, section 6).

### Known Issues

- `sumbel_kou:electrical:slew/func/SS` and `sumbel_kou:electrical:slew/shift/SS`:
  on r24's database `clkbuf_0_clk/A`, on `clk`'s own net, switches in 0.06 ns at SS
  against the constraints' clock-path limit of 0.06 ns (60.0 ps in the flow's
  extraction, by the clock report on r26's database before the port round, whose
  stages repeat r24's). The sign-off command passes the block with it.
- `sumbel_kou_rev2:electrical:slew/func/SS` and
  `sumbel_kou_rev2:electrical:slew/shift/SS`: the same pin on r25b's rev2
  database, 0.06043 ns at SS against 0.06 ns.
- The four are misses of the build of record r24 and of trial r25b. On trial r27's
  databases, signed off, the clock report finds every clock network pin within 60
  ps at TT, SS and FF (release: worst 49.5 ps at SS; revision 0x02: worst 57.5 ps
  at SS, at a `pclk` register clock pin), and `clkbuf_0_clk/A` is driven by the
  port buffer `clkbuf_port_clk`. r27 is not a build of record and its package is
  not made.
- Trial r27's port round leaves 3 clock wire pieces below M6 on the buffer's net,
  an M4 run of 0.31 um and two M5 pieces under a VDD via stack at x 128.1 um:
  81 pieces against the 78 of the clock route, a miss of the target of no more
  than the clock route's. Two other guide sets for the net gave 11 pieces (r26)
  and 3 (guides widened by a gcell, with a 3.9 um M4 run).

## 5 Tools

The project needs, on PATH: `signoff` (the sign-off command; only SIGNOFF PASS is
signed off), OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices,
KLayout, GNU make, Tcl and Python 3 with pytest. The ASAP7 kit is read where it is
installed (`$FLOW_HOME/platforms/asap7`, `$PDK_ROOT/asap7`).

## 6 Use

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the model tests, the four-state check, the depth test, the tests of the
deck sections of the reserved-track check, `signoff run
--only lock,design,bench,coverage,mutants` on the release and, on the copies that
the rev2 patches make, on `sumbel_kou_rev2`, the flow through placement with its
floorplan and scan checks, and `signoff run --early` on the placed database.

The make targets are given in the following table.

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `views` | each stage, saving its database under build/sumbel_kou; `route` runs four sessions (global route, upper clock nets alone, signals, joining run), `eco` six rounds (two clock, two data, one of threshold swaps, one that buffers a clock port whose own net misses 50 ps, the buffer's net routed on the port net's old guides) |
| `make preflight` | the tools, Python modules, kit paths and sign-off configuration that `make signoff` needs |
| `make test` | model tests and own simulations of the RTL |
| `make prove` | the mutant proof and its set-up checks |
| `make ci` | the CI steps |
| `make signoff` | every stage to the views, the whole `signoff run` (`--record`, so it writes runs/signoff.csv), then every own check whatever the others gave: rule check, reserved-track deck check, scan shift, tests, clock report, hold census, worst paths, static drop at the specification's load, then the rev2 mutant probe; beside them `make rev2-signoff` |
| `make rules-check`, `scan-shift` | the rule check and the scan shift simulation on the finished database |
| `make clock-report`, `hold-census`, `worst-paths` | SRAM clock arrival against the registers' mean, register spread and clock slew at TT, SS and FF, failing when an SRAM clock at SS is off its target of 100 +/- 20 ps or when any pin of either clock network, the ports' own nets included, is over the constraints' clock transition of 60 ps at any of the three corners; hold cells by path class; the five worst paths of each sign-off timing report |
| `make cell-units` | the synthesis with the top-level units kept, counted by unit |
| `make check-faults` | every own check on inputs broken on purpose |
| `make rev2`, `rev2-views`, `rev2-signoff` | the rev2 ECO on the finished database (patches applied to copies under build/sumbel_kou_rev2/source), its views, and its sign-off with every own check on its database; `make signoff` runs `rev2-signoff` beside the release's sign-off |
| `make rev2-abstract` | the abstracts of release 1.5 and revision 0x02 compared in outline and pins |
| `make rev2-mutant-probe` | mutant draws of six more seeds on the patched sources, failing when none falls in the patch's added lines or one of those survives |
| `make port-paths` | every port path of the finished database as the flow's repair stages read it, beside the sign-off run's records, failing when one of the 20 worst of a check differs by more than 1 ps |
| `make picture` | the layout picture of a stage |
| `make handoff` | the hand-off package in build/handoff from rev2's database (`HANDOFF_FROM=release` for release 1.5's), with functional and shift-mode timing models, its manifest and the rule check of the package |
| `make top-read` | the package read at a top level of four blocks: link, pins, arcs, model accuracy at four port conditions, route over the blocks |
| `make static-drop` | OpenROAD's grid analysis of both rails at SS and 0.63 V, the cells with the sign-off's workload activity and each macro at the specification's full load, failing above 2% |
| `make reserved-drc` | the kit's M6, M7, V6 and V7 rules over the finished GDS, as it is and with a chip wire on every reserved track; `RESERVED_FROM=handoff` reads the package instead |
| `make clock-tree-picture` | the picture of the clock wiring above the leaf level by layer |

A stage is redone when the content of its inputs changes, not their dates.
build/ is meant to be a link to a folder outside the checkout.
