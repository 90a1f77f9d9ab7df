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

The picture is the finished layout of run r23, the build of record, drawn with
the scripts of `make picture PICTURE_STAGE=6_final`. Cells outside the named units
(clock tree, repair and hold buffers) are olive.

## 2 Status

The build of record is run r23 of release 1.4. It is `make signoff` on a clean
checkout of commit 9c445af with its own empty build folder, run in one go (run
record r23 Build of Record). It builds the RTL frozen at commit 7d5a084 with
`WINDOW_DEPTH` = 8 (Sumbel-KOU Specification, section 11). Its `signoff run` ended
`SIGNOFF PASS sumbel_kou: 28 passed`, and `signoff run --release` on the same build
ended `SIGNOFF PASS sumbel_kou: 29 passed`. runs/signoff.csv is the record of r23.

The sign-off command passes the block, but the block is **not signed off as a
whole**, because the rule check of the requirements still finds clock wiring off M6
and M7 above the leaf level (section 4). The hand-off package of r23 reads at a top
level of four blocks with all five parts passing, the route over the blocks included
(`make top-read`). The block is flat with no hardened partition, so the check of
flat timing across a hierarchy does not apply and is not run (Sumbel-KOU
Specification, section 14).

The history of releases 1.0 to 1.4 is in the Sumbel-KOU Release Notes.

## 3 Targets and Results

The targets marked release 1.4 are the release's own, set against r21, the build of
record of release 1.3 (run record r23 Build of Record, section 6). The clock route
is the route of the upper clock nets alone, before the signals. The run index
Sumbel-KOU Runs lists every run. The targets of the specification are given in the
following table against the figures of the build of record r23, unless another run
is named.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.25 ns, WNS >= 0 | +13.6 ps (func, SS), shift +60.5 ps. r21: +19.2 ps | r23, sign-off | met |
| Setup at SS, release 1.4 | no more than 5 ps below r21's +19.2 ps (+14.2 ps) | +13.6 ps | r23, sign-off | missed, pending |
| Hold at SS, TT and FF | >= 0 | +10.0 ps (FF), +14.1 ps (SS), +16.9 ps (TT) | r23, sign-off | met |
| Hold cells, release 1.4 | at most 1,000 | 813, of them 347 on scan links, 153 on register paths, 304 at ports and 9 on SRAM paths (r21: 1,877) | r23, hold census | met |
| Port budgets and skew at port registers | 5% of the period (62.5 ps) | 28.5 ps at SS (r21: 35.9 ps) | r23, sign-off | met |
| Clock slew at registers, TT | <= 60 ps | 43.0 ps, 0 of 19,501 pins over (r21: 46.9 ps) | r23, sign-off | met |
| Clock insertion delay (clk, mean of registers) | none stated | 268.3 ps at SS, 202.7 ps at TT, spread 68.5 ps at SS (r21: 72.4 ps) | r23, sign-off and `scripts/clock_net_slew.tcl` | recorded |
| Gated against ungated registers, SS, finished, release 1.4 | within 10 ps | gated 12.6 ps after the others (295.1 against 282.5 ps, r21: 28.4 ps before them) | r23, `scripts/clock_net_slew.tcl` | missed, pending |
| SRAM clock, ahead of the registers' mean at SS | 100 +/- 20 ps, all eight (specification, section 12) | 85.8 to 105.4 ps (r21: 76.6 to 103.2 ps, two missed) | r23, clock report | met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over, worst data slew 271.4 ps against 320 ps at SS | r23, sign-off | met |
| Clock-path transition of the constraints | 60 ps at TT (specification and constraints), and the flow holds every clock net to 50 ps at SS | TT: worst clock net driven by a cell 46.1 ps, 0 over 60 ps. SS: 0 nets driven by a cell over 50 ps, worst 48.0 ps, the `clk` port's net 60.3 ps with the constraints' input driver | r23, `scripts/clock_net_slew.tcl` on the finished database | met |
| Sustained batch, 512 puts, one tie in 32 | <= 1,850 cycles | 1,678 (`bench_batch_cycles`), worst 1,703 in the depth test at 8, 16 and 24 | r23, sign-off, run record Throughput at Depth | met |
| Cells | measured estimate 71,114 (specification, section 1, ceiling 100,000) | 71,114 synthesized, 74,142 placed (r21: 75,158) | r23, sign-off | met |
| Placed cells and cell area, release 1.4 | below r21's 75,158 and 12,986.7 um2 | 74,142 and 12,886.7 um2 | r23, sign-off | met |
| SLVT share | <= 32%, stops the flow | 0.7% of 74,142 cells after the ECO stage | r23, flow log | met |
| Starting utilization | 56% | 55.3% at the floorplan, 61.2% finished | r23 | met |
| Outline 1.4 : 1, frozen | 43,682.3 to 43,682.4 um2 | 247.296 x 176.640 um, 43,682.4 um2 (ratio 1.4000) | r23, sign-off goals | met |
| Static IR drop per rail, at the specification's load | <= 2% (12.6 mV at 0.63 V) | 3.87 mV (0.61%) on VDD, 3.70 mV (0.59%) on VSS, with 18.49 mW in the cells and 8.20 mW in the macros | r23, `make static-drop` | met |
| Static IR drop per rail, sign-off's load | <= 2% | 0.61% (4.27 mV), at 0.7 V with 48.5 mW | r23, sign-off | met |
| Power on the workload | none stated by the specification, below r21's 48.38 mW for release 1.4 | 48.51 mW, of it clock network 7.64 (r21: 7.50), registers 10.90 (10.90), combinational 2.85 (2.87) and macros 27.11 (27.11), in the sign-off's groups with the macros' 8.2 mW of the specification's load included | r23, sign-off | missed, pending |
| Padding and reserved tracks, power included | zero | 0 of 27,500 padded cells, 0 reserved-track shapes | r23, rule check | met |
| Clock nets above the leaf level on M6 and M7 only | zero | 90 wire pieces off M6/M7 on 41 of 353 nets, all left by the clock route (r21: 159 on 46 of 328, 61 of them added by the ECO clock rounds, r20b: 74, r17b: 311, r14: 583) | r23, rule check and clock layer report | open |
| Clock wire pieces below M6, release 1.4 | no more than the clock route's, and no more than r21's 98 | 90 after the clock route, 90 finished | r23, clock layer report | met |
| Abstract LEF keeps the reserved tracks open | zero | 0 of 62,786 M6 and M7 shapes | r23, rule check | met |
| Chip wires on every reserved track, kit's M6, M7, V6, V7 rules | no added marker | 0 added with 690 wires on M6 and 966 on M7 | r23, `make reserved-drc` | met |
| DRC (kit deck) and layout comparison | no marker beyond a stock block's | 0 judged markers (37,401 in rules that stock blocks also break), layout comparison passed | r23, sign-off | met |
| Scan shift through all 16 chains | every bit | 17 passed, 0 failed | r23, scan shift | met |
| Four-state check after reset | no unknown control output | passed (39 tests passed) | r23, make test | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | r23, sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 100%, 95%, and the one survivor is proved equivalent (`make prove`) | r23, sign-off | met |

## 4 Open Items

The following items are open on r23. The first four stand as pending rows of the
sign-off (`clock_layers`, `release_setup`, `release_power` and `gated_balance`).

- Clock wiring off M6 and M7 above the leaf level, 90 pieces on 41 of 353 nets.
  Thirteen methods up to release 1.3 are recorded (run record r21 Trials: SRAM Clock
  Taps and Clock Gates Cloned Down to the Leaf, and the earlier trial records).
  Clock gates cloned down to the leaf (trials r21d and r21e) left 66 and 67 pieces
  after the clock route but missed their bar on clock slew at global route, so they
  stay out of the flow. The package's rule check fails on it,
  and `make handoff` ends with an error.
- Setup at SS of +13.6 ps, against release 1.4's +14.2 ps. The ECO stage now
  repairs setup to 20 ps in place of 10 (commit cc4376f), which reached +20.8 ps
  for 3 cells and 0.5 um2 more in trial r23a on r23's routed database.
- Power of 48.51 mW on the workload, against r21's 48.38 mW. The rise is in the
  clock network (7.64 against 7.50 mW), whose 22 tap chain buffers switch at the
  full clock rate. The ungated tree now takes `BUFx8` leaf buffers in place of
  `BUFx12f` (commit 73fd299). Trial r22j, against r23 at the same stage with r23's
  activity, read 6.81 against 7.63 mW of clock network power, and setup -9.8
  against -12.6 ps before the ECO stage.
- Gated registers 12.6 ps after the others at SS on the finished database, against
  10 ps. In trial r22j commit 73fd299 put them 2.0 ps after the others, against
  12.8 ps.
- The two commits above have run only in trials. Trial r23b ran the ECO and
  finishing stages of 3f01186 on r22j's routed database and read setup +22.4 ps,
  power 47.07 mW (clock network 6.20 mW), the gated registers 1.8 ps after the
  others and 78 pieces below M6. It failed hold at SS with -0.03 ps on one path
  from `scan_in[10]` into a gated register, which the flow read at +11.9 ps. Commit
  37f6e31 makes the flow's repair stages read every port path as the sign-off does
  (0.00 ps apart on all port paths of r23b's database), and no build of record
  holds it yet.
- The timing models' input checks are tables of the data pin's transition from
  commit c267ed1, and part 4 of the top-level read now times three port conditions
  that no margin was measured at. No package of a build of record has them yet.
- The cell count is 71,114 synthesized, against the plan's first estimate of
  50,000. The specification gives the measured figure by unit.
- Timing and power through the SRAMs rest on the macros' typical-only views and are
  estimates. The sign-off's static drop adds the specification's macro power to the
  macros' Liberty power, and `make static-drop` gives the macros the specification's
  figure alone.

## 5 Tools

The project needs, on PATH: `signoff` (the sign-off command; only SIGNOFF PASS is
signed off), OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices,
KLayout, GNU make, Tcl and Python 3 with pytest. The ASAP7 kit is read where it is
installed (`$FLOW_HOME/platforms/asap7`, `$PDK_ROOT/asap7`).

## 6 Use

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the model tests, the four-state check, the depth test, the tests of the
deck sections of the reserved-track check, `signoff run
--only lock,design,bench,coverage,mutants`, the flow through placement with its
floorplan and scan checks, and `signoff run --early` on the placed database.

The make targets are given in the following table.

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `views` | each stage, saving its database under build/sumbel_kou; `route` runs four sessions (global route, upper clock nets alone, signals, joining run), `eco` five rounds (two clock, two data, one of threshold swaps) |
| `make preflight` | the tools, Python modules, kit paths and sign-off configuration that `make signoff` needs |
| `make test` | model tests and own simulations of the RTL |
| `make prove` | the mutant proof and its set-up checks |
| `make ci` | the CI steps |
| `make signoff` | every stage to the views, the whole `signoff run` (`--record`, so it writes runs/signoff.csv), then every own check whatever the others gave: rule check, reserved-track deck check, scan shift, tests, clock report, hold census, worst paths, static drop at the specification's load |
| `make rules-check`, `scan-shift` | the rule check and the scan shift simulation on the finished database |
| `make clock-report`, `hold-census`, `worst-paths` | SRAM clock arrival against the registers' mean, register spread and clock slew at TT, SS and FF, failing when an SRAM clock at SS is off its target of 100 +/- 20 ps; hold cells by path class; the five worst paths of each sign-off timing report |
| `make cell-units` | the synthesis with the top-level units kept, counted by unit |
| `make check-faults` | every own check on inputs broken on purpose |
| `make port-paths` | every port path of the finished database as the flow's repair stages read it, beside the sign-off run's records, failing when one of the 20 worst of a check differs by more than 1 ps |
| `make picture` | the layout picture of a stage |
| `make handoff` | the hand-off package in build/handoff, with its manifest and the rule check of the package |
| `make top-read` | the package read at a top level of four blocks: link, pins, arcs, model accuracy, route over the blocks |
| `make static-drop` | OpenROAD's grid analysis of both rails at SS and 0.63 V, the cells with the sign-off's workload activity and each macro at the specification's full load, failing above 2% |
| `make reserved-drc` | the kit's M6, M7, V6 and V7 rules over the finished GDS, as it is and with a chip wire on every reserved track; `RESERVED_FROM=handoff` reads the package instead |
| `make clock-tree-picture` | the picture of the clock wiring above the leaf level by layer |

A stage is redone when the content of its inputs changes, not their dates.
build/ is meant to be a link to a folder outside the checkout.
