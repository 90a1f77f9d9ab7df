# Sumbel-KOU

Sumbel-KOU is the key ordering unit of one ingest queue of a memtable ingest
offload card. Puts arrive on a 256-bit AXI4-Stream, each a 16-byte header and its
key. The unit orders every batch of up to 512 puts by user key ascending, then by
sequence descending, and sends one 128-bit index entry per put, two per beat, on a
second 256-bit AXI4-Stream to the flush writer. It is one flat block on ASAP7 at
800 MHz with eight fakeram SRAM macros, a run-former window of 8 entries and an
8-way merge tree over two passes, and an APB register block on its own 100 MHz clock.

![Routed depth-8 layout: parser (blue), window (red), merge tree (green), emitter (orange), APB (brown), suffix comparator (purple), macros (grey)](runs/layout_6_final.png)

The picture is the finished layout of run r20b, the build of record, drawn with
the scripts of `make picture PICTURE_STAGE=6_final`. Cells outside the named units
(clock tree, repair and hold buffers) are olive.

## Status

The sign-off command passes the block, but the block is **not signed off as a
whole**: the requirements' own rule check still finds clock wiring off M6 and M7
above the leaf level, and the clock report finds two SRAM clocks outside their
tolerance.

The build of record is run r20b (runs/r20_build_of_record.rst). Run r20 is `make
signoff` on a clean checkout of commit fe201c4 with build/ empty. It is the first
finished build with the rebuilt gated clock subtrees, the clock gates upsized by the
slew repair, and the clock slew repaired on global-route parasitics before any clock
net is routed (runs/r20_clock_slew_trials.rst). Its sign-off stopped in equiv, power
and ir, because 400 clock nets bore the name of their buffer, which a Verilog
netlist cannot hold. Commit c1eca70 renames such nets in the finishing stage. Run
r20b is `make signoff` in a clean checkout of c1eca70 with a copy of r20's build
folder: make found every stage up to the ECO stage's threshold round unchanged by
the content of its inputs and ran the finishing stage, the views, the sign-off and
the own checks. Its `signoff run` ended `SIGNOFF PASS sumbel_kou: 28 passed`, and
`signoff run --release` on the same build ended `SIGNOFF PASS sumbel_kou: 29
passed`.

The ECO stage's clock rounds split no net in r20, so the clock layers stay at what
the clock session leaves: 74 wire pieces below M6 on 33 of 315 upper clock nets
(r17b: 311 on 117 of 769). That item stays pending with twelve recorded methods
(signoff/pending). The other own checks on r20b pass, except the clock report: the
SRAM clocks are 77.1 to 97.5 ps ahead of the registers' mean at SS, and two of them
miss the 100 +/- 20 ps target, because the clock stage chooses their taps against
the mean of the registers outside the gated subtrees, which now arrive 32.6 ps
later than the gated ones.

The hand-off package built from r20b reads at a top level of four blocks with all
five parts passing, the route over the blocks included (`make top-read`: 0 port
checks outside 10 ps, 32 of 32 feedthroughs straight on their reserved tracks, 0
router violations). With a chip wire on every reserved track, the kit's deck adds no
marker to r20b's layout (`make reserved-drc`).

Run r20 and the trials beside it read 400 gated clock nets without parasitics from
the route stage on, since the parasitics reader found no net of their name. The
ECO clock rounds of r20 therefore read them without wire. On r20b's correct
parasitics one of them is over the flow's 50 ps clock target (52.0 ps at SS), and
two clock gate nets read 72.0 and 70.6 ps at SS, over the constraints' 60 ps
clock-path transition; the sign-off reports no pin over its limit. Commit bd8708e
names those nets apart in the clock stage; no build has it yet.

The RTL is frozen at commit 7d5a084 (specification, section 11): 71,114 cells at
`WINDOW_DEPTH` = 8, outline 247.296 x 176.640 um (43,682.4 um2, ratio 1.4000) from
56% starting utilization, also a goal of the locked limits.

The table gives each target of the specification against the figure of the build
of record, r20b, unless another run is named (runs/index.rst lists the runs).
runs/signoff.csv is r20b's record.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.25 ns, WNS >= 0 | +21.1 ps (func, SS); shift +93.4 ps. r17b: +10.0 ps | r20b, sign-off | met |
| Hold at SS, TT and FF | >= 0 | +6.4 ps (FF), +26.0 ps (SS), +16.4 ps (TT) | r20b, sign-off | met |
| Port budgets and skew at port registers | 5% of the period (62.5 ps) | 31.7 ps at SS (r17b: 15.2 ps) | r20b, sign-off | met |
| Clock slew at registers, TT | <= 60 ps | 49.6 ps, 0 of 19,501 pins over (r17b: 41.3 ps) | r20b, sign-off | met |
| Clock insertion delay (clk, mean of registers) | none stated | 255.8 ps at SS, 192.7 ps at TT; spread 71.5 ps at SS | r20b, sign-off and clock report | recorded |
| SRAM clock, ahead of the registers' mean at SS | 100 +/- 20 ps (specification, section 12) | 77.1 to 97.5 ps; `u_meta_ram1` at 79.0 ps and `u_suffix_ram1` at 77.1 ps miss (r17b: 82.7 to 116.6 ps, all eight met) | r20b, clock report | open |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst data slew 270.9 ps against 320 ps at SS | r20b, sign-off | met |
| Clock-path transition of the constraints at SS | 60 ps | two clock gate nets at 72.0 and 70.6 ps (52.3 ps and under at TT), from the project's own timing of the finished database; the sign-off reports no pin over | r20b, `scripts/clock_net_slew.tcl` | open |
| Sustained batch, 512 puts, one tie in 32 | <= 1,850 cycles | 1,678 (`bench_batch_cycles`); depth test at 8, 16, 24: worst 1,703 | r20b, sign-off; runs/throughput.rst | met |
| Cells | measured estimate 71,114 (specification, section 1; ceiling 100,000) | 71,114 synthesized; 75,245 placed | r20b, sign-off | met |
| SLVT share | <= 32%, stops the flow | 0.8% of 75,245 cells after the ECO stage | r20b, flow log | met |
| Starting utilization | 56% | 55.3% at the floorplan; 61.5% finished | r20b | met |
| Outline 1.4 : 1, frozen | 43,682.3 to 43,682.4 um2 | 247.296 x 176.640 um, 43,682.4 um2 | r20b, sign-off goals | met |
| Static IR drop per rail, at the specification's load | <= 2% (12.6 mV at 0.63 V) | 3.11 mV (0.49%) on VDD, 2.99 mV (0.47%) on VSS, with 18.36 mW in the cells and 8.20 mW in the macros | r20b, `make static-drop` | met |
| Static IR drop per rail, sign-off's load | <= 2% | 0.50% (3.52 mV) on VDD, 0.48% (3.37 mV) on VSS, at 0.7 V with 48.3 mW | r20b, sign-off | met |
| Power on the workload | none stated | 48.3 mW | r20b, sign-off | recorded |
| Padding and reserved tracks, power included | zero | 0 of 27,500 padded cells, 0 reserved-track shapes | r20b, rule check | met |
| Clock nets above the leaf level on M6 and M7 only | zero | 74 wire pieces off M6/M7 on 33 of 315 nets, all left by the clock session (r17b: 311 on 117 of 769, 118 of them added by the ECO clock rounds; r14: 583) | r20b, rule check and clock layer report | open |
| Abstract LEF keeps the reserved tracks open | zero | 0 of 61,500 M6 and M7 shapes | r20b, rule check | met |
| Chip wires on every reserved track, kit's M6, M7, V6, V7 rules | no added marker | 0 added with 690 wires on M6 and 966 on M7 | r20b, `make reserved-drc` | met |
| DRC (kit deck) and layout comparison | no marker beyond a stock block's | 0 judged markers (36,303 in rules that stock blocks also break); layout comparison passed | r20b, sign-off | met |
| Scan shift through all 16 chains | every bit | 17 passed, 0 failed | r20b, scan shift | met |
| Four-state check after reset | no unknown control output | passed (39 tests passed) | r20b, make test | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | r20b, sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 100%, 95%; the one survivor is proved equivalent (`make prove`) | r20b, sign-off | met |

## Release 1.2

Release 1.2 is run r20b, built from commit fe201c4 up to the ECO stage and from
commit c1eca70 from the finishing stage on. Its flow upsizes clock gates in the
slew repair, repairs clock slew on global-route parasitics before the clock route,
so that the ECO stage's clock rounds found nothing to split, and renames nets that
bear a cell's name before the layout is written (runs/r20_build_of_record.rst,
runs/r20_clock_slew_trials.rst).

- `signoff run --release` on r20b's build, in a clean checkout of c1eca70 with a
  copy of its build folder and r20b's runs/signoff.csv, ended `SIGNOFF PASS
  sumbel_kou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
  Everything that the command checks is signed off: setup (+21.1 ps at SS), hold
  (+6.4 ps at FF), clock and data slew, port skew, drc, lvs, IR drop, function,
  coverage and mutants among them.
- The block is still **not signed off as a whole**. Open: the clock layers of the
  rule check (74 pieces below M6 on 33 of 315 upper clock nets), so the package's
  rule report is not clean and `make handoff` ends with its error, and the clock
  report, where two SRAM clocks arrive 79.0 and 77.1 ps ahead of the registers'
  mean at SS against 100 +/- 20 ps. The other own checks pass: `make reserved-drc`
  adds no marker, the scan shift passes all 16 chains, the tests pass, and the
  static drop at the specification's load stays under 2% on both rails.
- The package read at a top level of four blocks passes all five parts (`make
  top-read`, 3,413 s beside the other runs). Its manifest names the run as r20b and
  the commit as c1eca70.
- Durations, on a machine with 15 cores and 47 GB of memory, at 8 threads a stage
  and with other runs beside them: run r20's `make signoff` from a clean checkout
  took 2 hours 11 minutes to the views, and its sign-off was stopped after 7
  minutes. Run r20b's continuation from the finishing stage took 44 minutes, 8 of
  them to the views, 17 in the sign-off command and 19 in the own checks. `signoff
  run --release` took 20.5 minutes at 6 checks at a time, `make handoff` 132 s with
  the views up to date, and `make top-read` 57 minutes (r17b: 65).
- r20b is not one `make signoff` from an empty build folder. Its stages up to the
  ECO stage's threshold round were built by r20 from commit fe201c4 and copied, and
  make found their inputs unchanged in c1eca70 by content; the stamps are in the
  build folder and the record names both commits. The head of main has one more
  flow commit, bd8708e, which names the gated subtrees' nets apart in the clock
  stage, in no build yet.

## Release 1.1

Release 1.1 is commit b7f3f25 with run r17b as its build of record. Its flow
routes the upper clock nets alone before the signals, blocks the M6 tracks beside
the power stacks' off-grid landings, gives the metadata SRAMs a clock branch of
their own, checks its tools before it starts and ends the ECO stage with a round of
threshold swaps (runs/r17_build_of_record.rst).

- `signoff run --release` on r17b's build, from a clean checkout of b7f3f25 with a
  copy of its build folder, ended `SIGNOFF PASS sumbel_kou: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults`. Everything that the command
  checks is signed off: setup (+10.0 ps at SS), hold (+8.1 ps at FF), clock and
  data slew, port skew, drc, lvs, IR drop, function, coverage and mutants among
  them.
- The block is still **not signed off as a whole**. Open: the clock layers of the
  rule check, 311 pieces below M6 on 117 of 769 upper clock nets (r14: 583), so the
  package's rule report is not clean and `make handoff` ends with its error. The
  other own checks pass: `make reserved-drc` adds no marker, every SRAM clock
  arrives within 100 +/- 20 ps ahead of the registers' mean at SS, the scan shift
  passes all 16 chains, the tests pass, and the static drop at the specification's
  load stays under 2% on both rails.
- The package read at a top level of four blocks passes all five parts (`make
  top-read`). Its manifest names the run as r17, the label given to the hand-off
  target; its files are r17b's views.
- Durations, on a machine with 15 cores and 47 GB of memory, at 8 threads a stage
  and with other runs beside them: run r17's `make signoff` from a clean checkout
  took 3 hours 28 minutes, 2 hours 41 minutes of it to the views. Run r17b's
  continuation from the ECO stage's threshold round took 59 minutes, 15 of them to
  the views, 25 in the sign-off command and 19 in the own checks. `signoff run
  --release` took 28 minutes at 6 checks at a time, and `make handoff` 172 s with
  the views up to date. `make top-read` took 65 minutes beside the other runs
  (r14: 38).
- The hand-off views and the package are built from r17b's finished database in a
  clean checkout of b7f3f25 with a copy of its build folder, where make found the
  views up to date.
- r17b is not one `make signoff` from an empty build folder. Its stages up to the
  ECO stage's last data round were built by r17 from commit 896e75f and copied, and
  make found their inputs unchanged in b7f3f25 by content; the stamps are in the
  build folder and the record names both commits.

## Release 1.0

Release 1.0 is commit c77ac85 with run r14 as its build of record. Its hand-off
views are written from r14's finished database by commit 502b51c, whose view
scripts write the compact abstract and the corrected timing models
(runs/r14_handoff.rst), and the package that the top-level read passes is built
from them by commit 780465b, whose rule check shares its routing reader with the
clock layer report (runs/r14_card_route.rst).

- `signoff run --release` on r14's build, from the checkout of c77ac85, ended
  `SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults`. Everything that the command checks is signed off: setup, hold,
  clock and data slew, port skew, drc, lvs, IR drop, function, coverage and
  mutants among them.
- The block is still **not signed off as a whole**. Open: the clock layers of the
  rule check (583 pieces, best 225 in trial r11c), so the package's rule report is
  not clean; four places where the kit's deck finds `M6.S.4` once a chip wire runs
  on the reserved M6 track beside them (runs/r14_card_route.rst); the metadata
  macros' clock latency (21.0 and 17.7 ps ahead at SS against 100 ps).
- The package read at a top level passes all five parts on the package that commit
  780465b built from r14's database, with the feedthroughs drawn on their reserved
  tracks (runs/r14_card_route.rst).
- `make signoff` took 3 hours 5 minutes from a clean checkout (r14), with 8 threads
  a stage and other runs beside it, and its stages took 2 hours 27 minutes.
  `make handoff` took about 9.5 minutes on r14's database, the views included.
  Both were measured on a machine with 15 cores and 47 GB of memory. On another
  15-core machine a `make signoff` from a clean checkout took 5 hours 37 minutes,
  so these durations vary from machine to machine.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the review table (doc/).
- Reference model and directed cases (model/, tests/cases/).
- Full RTL at size (rtl/), one module per file, frozen at 7d5a084.
- Self-checking bench with twelve runs (tb/), the depth test, the four-state check,
  the scan shift simulation and the fault runs of every own check (tests/).
- The proof that the one surviving mutant changes no output (formal/, `make prove`).
- Flow from synthesis to GDS and hand-off views, with the floorplan, grid, scan,
  clock, routing, ECO and rule scripts, driven by make.
- SIGNOFF PASS of the build of record r14 from a clean checkout, and of the
  release run on it (release 1.0), of the build of record r17b and the release
  run on it (release 1.1), and of the build of record r20b and the release run on
  it (release 1.2).
- Clock slew judged on global-route parasitics before any clock net is routed, with
  clock gates upsized by the slew repair: the ECO stage's clock rounds split no net
  in r20, and the clock wiring below M6 fell from 311 pieces (r17b) to the clock
  session's 74 (runs/r20_clock_slew_trials.rst).
- Gated clock subtrees rebuilt as one root buffer under each gate and leaf buffers
  of up to 40 registers: 315 upper clock nets in r20b against 769 in r17b, and
  1,994 hold cells against 3,011.
- SRAM clock pins as sinks of the tree, each with its own buffer and a latency
  target of 100 ps ahead of the registers' mean at SS (specification, section 12).
- Scan chains ordered by clock leaf after the tree: hold cells fell from 12,522
  (r10) to 3,191 (r14), of them 2,501 on scan shift links (11,015 in r10).
- Double spacing on M6 and M7 for the first three trunk levels of each clock;
  it routes without overflow or router violations (r11 to r14).
- ECO rounds that keep clock and data repair apart, with unchanged cells locked,
  and a second clock round that checks the first one's splits: clock slew at TT
  went from 102.7 ps (r13) to 42.1 ps, and setup from +3.5 ps to +8.5 ps.
- The SLVT share check stops the flow above 32%, and its fault case shows it.
- The cell estimate is the measured figure by unit (specification, section 1,
  `make cell-units`).
- `make handoff` builds the hand-off package with a manifest and the rule check
  of the package itself (runs/r14_handoff.rst). Its abstract has covers below M6
  open at the pins (64,072 obstructions instead of 3.3 million), and its timing
  models carry the block's derates, the shortest outputs at FF and supply pins.
- The package read at a top level of four blocks (`make top-read`): all five parts
  pass on r14's package (runs/r14_card_route.rst) and on r17b's
  (runs/r17_build_of_record.rst). Model accuracy has 0 of 650 port
  checks outside 10 ps (r13's models: 618). Over the card, the 32 feedthroughs are
  drawn straight on their reserved tracks and routed with 0 router violations, and
  the router's checker finds 0 on the card read back; a feedthrough moved two tracks
  off makes part 5 fail (`scripts/integration_fault.py --fault shift`).
- The Liberty models' clock tree paths are the clock arrivals without derates and
  without a driving cell on the clock pins (doc/, integration notes, section 6).
- The clock wiring above the leaf level by layer is drawn by `make
  clock-tree-picture` (runs/r20b_clock_tree_layers.png; r17b's and r14's in
  runs/r17b_clock_tree_layers.png and runs/r14_clock_tree_layers.png).
- The block is flat, with no hardened partition, so the check of flat timing across
  a hierarchy does not apply and is not run (specification, section 14).
- `make preflight`, the first step of `make signoff`, stops it within seconds when a
  tool, a Python module, the kit or the sign-off configuration is missing.
- `make reserved-drc` runs on the build's own layout and is one of the own checks of
  `make signoff`.
- CI no longer runs unit tests of build scripts; the fault cases of the own checks
  and the deck test of the reserved-track check stay.
- Chip wires on the reserved tracks, judged by the kit's deck on the build's own
  layout: `make reserved-drc` adds no marker on r17's, r17b's or r20b's layout. The 12
  `M6.S.4` markers of r14 came from signal line ends beside the power stacks'
  off-grid M6 landings, and the route stage now blocks those tracks
  (`line_ends::keep_out`, runs/r15_line_end_trial.rst).
- The static drop at the specification's load (0.63 V, SS, each macro at its full
  load of the specification's table) by OpenROAD's own grid analysis, `make
  static-drop`, one of the own checks of `make signoff`: 3.11 mV (0.49%) on VDD and
  2.99 mV (0.47%) on VSS in r20b.
- The ECO stage ends with a round of threshold swaps, whose parasitics stay exact
  (r17b: -6.9 ps to +10.0 ps at SS, 5 cells).
- Trials of six more methods against the clock residue (runs/r17_room_trials.rst,
  runs/r17_fewer_trials.rst, runs/r17_ecoclk_trials.rst,
  runs/r20_clock_slew_trials.rst).
- The finishing stage renames every net that bears a cell's name before the layout
  is written, and stops if one is left (r20b: 400 renamed).

Open:
- Run r20b, the build of record, is not one `make signoff` from an empty build
  folder. Its stages up to the ECO stage's threshold round come from run r20 of
  commit fe201c4, copied into the clean checkout of c1eca70, where make found the
  inputs of each of them unchanged by their content and rebuilt the rest. A clean
  `make signoff` of the head of main is the next build.
- Clock wiring above the leaf level off M6/M7: 74 pieces on 33 of 315 nets in r20b
  (r17b: 311, r14: 583), all left by the clock session. By the kind of the closest
  pair of pins at each piece, 55 on 24 nets lie where buffers of two gated subtrees
  of a merge leaf stand side by side, 11 on 4 nets inside a clock gate, 4 on 2 nets
  in the ungated tree and 4 on 4 nets with no close pair. Twelve methods are
  recorded (runs/r20_clock_slew_trials.rst and the earlier trial records). Trial
  r20sc, with the access boxes of close pins cut apart down to 0.1 um, left 68
  pieces after the clock session but 0.5 ps more register clock slew at TT, and
  stays out of the flow; no fix was tried for the ungated tree. The package's
  rule check fails on it, so `make handoff` ends with an error, and
  signoff/pending lists it.
- SRAM clocks: `u_meta_ram1` and `u_suffix_ram1` arrive 79.0 and 77.1 ps ahead of
  the registers' mean at SS in r20b, outside 100 +/- 20 ps. The clock stage chooses
  the taps against the mean of the registers outside the gated subtrees, which now
  arrive 32.6 ps after the gated ones (specification, section 12).
- Two clock gate nets read 72.0 and 70.6 ps at SS on r20b's finished database, over
  the constraints' 60 ps clock-path transition: each gate drives two root buffers 30
  to 44 um away, and the slew repair never splits a gate. Trial r20sb, with the root
  buffer placed at its gate, kept every gate net under 53 ps.
- From the route stage on, run r20 timed the 80 root and 320 leaf nets of the gated
  subtrees without parasitics, because they bore their buffer's name. Its ECO
  rounds repaired against that clock, and one of those nets is over the clock target
  on correct parasitics (52.0 ps at SS). Commit bd8708e names them apart in the clock
  stage, in no build yet.
- Setup at global route fell from +29.8 ps (r18) to +7.9 ps (r20), as the gated
  registers arrive earlier with stronger gates and shorter leaf nets and the flow
  does not balance them against the others; the global route stage's clock rounds
  did not settle in three passes. Trial r20sb gave +24.4 ps.
- Scan links between gated subtrees still take 828 hold cells on 785 links in r20b
  (r17b: 2,303 on 2,274), of 1,994 hold cells in all.
- The timing models' check values are scalars measured with ideal input
  transitions, and part 4 of the top-level read measures the models under the
  same constraints that their margins were measured with, so it is no independent
  test of them under other drivers.
- The cell count is 71,114 synthesized against the plan's first estimate of
  50,000; the specification gives the measured figure by unit.
- Timing and power through the SRAMs rest on the macros' typical-only views and
  are estimates. The sign-off's static drop adds the specification's macro power to
  the macros' Liberty power; `make static-drop` gives them the specification's figure
  alone.
- The top-level read's Tcl scripts repeat their kit reading in each file, and
  scripts/clock_tree_picture.py repeats the view set-up of the other picture
  scripts.

## Tools

The project needs, on PATH: `signoff` (the sign-off command; only SIGNOFF PASS is
signed off), OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices,
KLayout, GNU make, Tcl and Python 3 with pytest. The ASAP7 kit is read where it is
installed (`$FLOW_HOME/platforms/asap7`, `$PDK_ROOT/asap7`).

## Use

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the model tests, the four-state check, the depth test, the tests of the
deck sections of the reserved-track check, `signoff run
--only lock,design,bench,coverage,mutants`, the flow through placement with its
floorplan and scan checks, and `signoff run --early` on the placed database.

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
| `make picture` | the layout picture of a stage |
| `make handoff` | the hand-off package in build/handoff, with its manifest and the rule check of the package |
| `make top-read` | the package read at a top level of four blocks: link, pins, arcs, model accuracy, route over the blocks |
| `make static-drop` | OpenROAD's grid analysis of both rails at SS and 0.63 V, the cells with the sign-off's workload activity and each macro at the specification's full load, failing above 2% |
| `make reserved-drc` | the kit's M6, M7, V6 and V7 rules over the finished GDS, as it is and with a chip wire on every reserved track; `RESERVED_FROM=handoff` reads the package instead |
| `make clock-tree-picture` | the picture of the clock wiring above the leaf level by layer |

A stage is redone when the content of its inputs changes, not their dates.
build/ is meant to be a link to a folder outside the checkout.
