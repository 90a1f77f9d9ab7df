# Sumbel-KOU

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

## Status

The sign-off command passes the block, but the block is **not signed off as a
whole**: the requirements' own rule check still finds clock wiring off M6 and M7
above the leaf level.

The build of record is run r23 (runs/r23_build_of_record.rst), release 1.4: `make
signoff` on a clean checkout of commit 9c445af with its own empty build folder,
started at the beginning of a session and run in one go. Its `signoff run` ended
`SIGNOFF PASS sumbel_kou: 28 passed`, and `signoff run --release` on the same build
ended `SIGNOFF PASS sumbel_kou: 29 passed`. Release 1.4 recovers area and power on the
frozen RTL with the flow's clock, scan and repair scripts: the clock gates are
balanced with the ungated registers by tap chains on their own tree, the scan
chains are ordered by clock group, clock slew is checked on the global route
stage's saved guides, the SRAM clocks are aimed again once the gates are settled,
and hold repair keeps each stage's setup margin (runs/r22_clock_trials.rst).

Against r21, the build of record of release 1.3: 813 hold cells against 1,877,
74,142 placed cells against 75,158, 12,886.7 um2 of cell area against 12,986.7,
all eight SRAM clocks within 100 +/- 20 ps (85.8 to 105.4 ps ahead at SS; two
missed in r21), hold at FF +10.0 ps (+6.6), port skew 28.5 ps (35.9), and 90 clock
wire pieces below M6 on 41 of 353 upper clock nets, all left by the clock session,
against 159 (the ECO stage now adds none, against 61). Every own check passes but the
rule check, which fails on the clock layers alone.

Three of release 1.4's targets are missed and stand in signoff/pending: setup at
SS is +13.6 ps against r21's +19.2 ps less 5, power on the workload is 48.51 mW
against r21's 48.38 mW (the clock network's 7.64 against 7.50 mW, most of it in the
tap chains, which switch at the full clock rate), and the gated registers arrive
12.6 ps after the others at SS on the finished database against 10 ps. Two flow
changes since r23 address them, each judged by a trial and in no build yet: the
ECO stage repairs setup to 20 ps in place of 10 (commit cc4376f; trial r23a on
r23's own routed database: +20.8 ps for 3 cells more), and the ungated tree takes
`BUFx8` leaf buffers in place of `BUFx12f` (commit 73fd299; trial r22j, routed and
extracted, against r23 at the same stage: 0.82 mW less clock network power, the
gated registers 2.0 ps after the others against 12.8 ps).

The hand-off package built from r23 reads at a top level of four blocks with all
five parts passing, the route over the blocks included (`make top-read`: 0 port
checks outside 10 ps, 32 of 32 feedthroughs straight on their reserved tracks, 0
router violations). With a chip wire on every reserved track, the
kit's deck adds no marker to r23's layout (`make reserved-drc`).

The RTL is frozen at commit 7d5a084 (specification, section 11): 71,114 cells at
`WINDOW_DEPTH` = 8, outline 247.296 x 176.640 um (43,682.4 um2, ratio 1.4000) from
56% starting utilization, also a goal of the locked limits.

The table gives each target of the specification against the figure of the build
of record, r23, unless another run is named (runs/index.rst lists the runs).
runs/signoff.csv is r23's record.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.25 ns, WNS >= 0 | +13.6 ps (func, SS); shift +60.5 ps. r21: +19.2 ps | r23, sign-off | met |
| Hold at SS, TT and FF | >= 0 | +10.0 ps (FF), +14.1 ps (SS), +16.9 ps (TT) | r23, sign-off | met |
| Port budgets and skew at port registers | 5% of the period (62.5 ps) | 28.5 ps at SS (r21: 35.9 ps) | r23, sign-off | met |
| Clock slew at registers, TT | <= 60 ps | 43.0 ps, 0 of 19,501 pins over (r21: 46.9 ps) | r23, sign-off | met |
| Clock insertion delay (clk, mean of registers) | none stated | 268.3 ps at SS, 202.7 ps at TT; spread 68.5 ps at SS (r21: 72.4 ps) | r23, sign-off and `scripts/clock_net_slew.tcl` | recorded |
| SRAM clock, ahead of the registers' mean at SS | 100 +/- 20 ps (specification, section 12) | 85.8 to 105.4 ps (r21: 76.6 to 103.2 ps, two missed) | r23, clock report | met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst data slew 271.4 ps against 320 ps at SS | r23, sign-off | met |
| Clock-path transition of the constraints | 60 ps at TT (specification and constraints); the flow holds every clock net to 50 ps at SS | TT: worst clock net driven by a cell 46.1 ps, 0 over 60 ps. SS: 0 nets driven by a cell over 50 ps, worst 48.0 ps; the `clk` port's net 60.3 ps with the constraints' input driver | r23, `scripts/clock_net_slew.tcl` on the finished database | met |
| Sustained batch, 512 puts, one tie in 32 | <= 1,850 cycles | 1,678 (`bench_batch_cycles`); depth test at 8, 16, 24: worst 1,703 | r23, sign-off; runs/throughput.rst | met |
| Cells | measured estimate 71,114 (specification, section 1; ceiling 100,000) | 71,114 synthesized; 74,142 placed (r21: 75,158) | r23, sign-off | met |
| SLVT share | <= 32%, stops the flow | 0.7% of 74,142 cells after the ECO stage | r23, flow log | met |
| Starting utilization | 56% | 55.3% at the floorplan; 61.2% finished | r23 | met |
| Outline 1.4 : 1, frozen | 43,682.3 to 43,682.4 um2 | 247.296 x 176.640 um, 43,682.4 um2 | r23, sign-off goals | met |
| Static IR drop per rail, at the specification's load | <= 2% (12.6 mV at 0.63 V) | 3.87 mV (0.61%) on VDD, 3.70 mV (0.59%) on VSS, with 18.49 mW in the cells and 8.20 mW in the macros | r23, `make static-drop` | met |
| Static IR drop per rail, sign-off's load | <= 2% | 0.61% (4.27 mV), at 0.7 V with 48.5 mW | r23, sign-off | met |
| Power on the workload | none stated | 48.5 mW: clock network 7.6, registers 10.9, combinational 2.9, macros 27.1 (the sign-off's groups; the macros' 8.2 mW of the specification's load included) | r23, sign-off | recorded |
| Padding and reserved tracks, power included | zero | 0 of 27,500 padded cells, 0 reserved-track shapes | r23, rule check | met |
| Clock nets above the leaf level on M6 and M7 only | zero | 90 wire pieces off M6/M7 on 41 of 353 nets, all left by the clock session (r21: 159 on 46 of 328, 61 of them added by the ECO clock rounds; r20b: 74; r17b: 311; r14: 583) | r23, rule check and clock layer report | open |
| Abstract LEF keeps the reserved tracks open | zero | 0 of 62,786 M6 and M7 shapes | r23, rule check | met |
| Chip wires on every reserved track, kit's M6, M7, V6, V7 rules | no added marker | 0 added with 690 wires on M6 and 966 on M7 | r23, `make reserved-drc` | met |
| DRC (kit deck) and layout comparison | no marker beyond a stock block's | 0 judged markers (37,401 in rules that stock blocks also break); layout comparison passed | r23, sign-off | met |
| Scan shift through all 16 chains | every bit | 17 passed, 0 failed | r23, scan shift | met |
| Four-state check after reset | no unknown control output | passed (39 tests passed) | r23, make test | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | r23, sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 100%, 95%; the one survivor is proved equivalent (`make prove`) | r23, sign-off | met |

Release 1.4's own targets, against r21 (runs/r23_build_of_record.rst, section 6):

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Hold cells | at most 1,000 | 813: 347 on scan links, 153 on register paths, 304 at ports, 9 on SRAM paths (r21: 1,877) | r23, hold census | met |
| Placed cells, cell area | below r21's 75,158 and 12,986.7 um2 | 74,142 and 12,886.7 um2 | r23, sign-off | met |
| Power on the workload | below r21's 48.38 mW | 48.51 mW: clock network 7.64 (r21: 7.50), registers 10.90 (10.90), combinational 2.85 (2.87), macros 27.11 (27.11) | r23, sign-off | missed, pending |
| Gated against ungated registers, SS, finished | within 10 ps | gated 12.6 ps after the others (295.1 against 282.5 ps; r21: 28.4 ps before them) | r23, `scripts/clock_net_slew.tcl` | missed, pending |
| SRAM clocks | 100 +/- 20 ps, all eight | 85.8 to 105.4 ps | r23, clock report | met |
| Clock wire pieces below M6 | no more than the clock session's, and no more than r21's 98 | 90 after the clock session, 90 finished | r23, clock layer report | met |
| Setup at SS | no more than 5 ps below r21's +19.2 ps | +13.6 ps | r23, sign-off | missed, pending |
| Hold at every corner, port skew | >= 0; within 62.5 ps | +10.0 ps at FF; 28.5 ps | r23, sign-off | met |
| Scan shift, tests, static drop, reserved-track deck | pass | pass | r23, own checks | met |

## Release 1.4

Release 1.4 is run r23, `make signoff` of commit 9c445af from an empty build folder
(runs/r23_build_of_record.rst). It recovers area and power on the frozen RTL: the
clock gates are balanced by tap chains on their own tree, the scan chains are
ordered by clock group, clock slew is checked on the global route stage's saved
guides with clock gates' nets held to 40 ps at SS, the SRAM clocks are aimed again
once the gates are settled, and hold repair keeps each stage's setup margin
(runs/r22_clock_trials.rst).

- `signoff run` ended `SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`, and `signoff run --release` on the
  same build, in r23's checkout with the runs/signoff.csv that it had just written,
  ended `SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults`, the record check included. Everything that
  the command checks is signed off: setup (+13.6 ps at SS), hold (+10.0 ps at FF),
  clock and data slew, port skew, drc, lvs, IR drop, function, coverage and mutants
  among them.
- Gained against r21: hold cells 813 against 1,877, placed cells 74,142 against
  75,158, cell area 12,886.7 against 12,986.7 um2, all eight SRAM clocks within their
  tolerance (two missed in r21), hold at FF +10.0 against +6.6 ps, port skew 28.5
  against 35.9 ps, register clock slew at TT 43.0 against 46.9 ps, and the clock
  wiring below M6 down from 159 to 90 pieces, none of them added by the ECO stage.
- Missed, in signoff/pending: setup +13.6 ps against the release's +14.2 ps, power
  48.51 against r21's 48.38 mW, and the gated registers 12.6 ps after the others
  against 10 ps. The fixes since r23 (commits 73fd299 and cc4376f) have run only in
  trials.
- The block is still **not signed off as a whole**: the rule check fails the clock
  layers (90 pieces below M6 on 41 of 353 upper clock nets), so the package's rule
  report is not clean and `make handoff` ends with its error. The other own checks
  pass: the clock report (85.8 to 105.4 ps), `make reserved-drc`, the scan shift of
  all 16 chains, the 39 tests and the static drop at the specification's load.
- The package: `make handoff HANDOFF_RUN=r23` in r23's checkout took 130 s with the
  views up to date; its manifest names run r23 and commit 9c445af. `make
  top-read` of that package passed all five parts in 3,881 s at 2 threads beside
  the own checks and the release run: 0 of 650 port checks outside 10 ps at setup
  and at hold, 32 of 32 feedthroughs straight, 0 router violations.
- Durations, on a machine with 15 cores and 47 GB of memory, at 8 threads a stage
  and with trials beside it: `make signoff` took 3 hours 17 minutes from an empty
  build folder, 2 hours 35 minutes of it to the views, about 19 minutes in the
  sign-off command and 23 in the own checks. `signoff run --release` took
  25 minutes (1,516 s) at 6 checks at a time, beside the top-level read.

## Release 1.3

Release 1.3 is run r21, `make signoff` of commit 9ad1f1a from an empty build folder
(runs/r21_build_of_record.rst). Its flow names the gated subtrees' nets apart in
the clock stage, chooses the SRAM clock taps against the mean of all registers,
and clones clock gates that the slew repair cannot upsize further
(runs/r21_clock_trials.rst).

- `signoff run` ended `SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`, and `signoff run --release` on the same
  build, in r21's checkout with its runs/signoff.csv, ended `SIGNOFF PASS
  sumbel_kou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`,
  the record check included. Everything that
  the command checks is signed off: setup (+19.2 ps at SS), hold (+6.6 ps at FF),
  clock and data slew, port skew, drc, lvs, IR drop, function, coverage and mutants
  among them.
- The block is still **not signed off as a whole**. Open: the clock layers of the
  rule check (159 pieces below M6 on 46 of 328 upper clock nets), so the package's
  rule report is not clean and `make handoff` ends with its error, and the clock
  report, where `u_bank_b_ram0` and `u_bank_b_ram1` arrive 78.3 and 76.6 ps ahead
  of the registers' mean at SS against 100 +/- 20 ps. The other own checks pass:
  `make reserved-drc` adds no marker, the scan shift passes all 16 chains, the 39
  tests pass, and the static drop at the specification's load stays under 2% on
  both rails.
- The package: `make handoff HANDOFF_RUN=r21` in r21's checkout took 123 s with the
  views up to date; its manifest names run r21 and commit 9ad1f1a. `make
  top-read` of that package, run with the top-level read scripts of commit c07f404
  (kit reading in one shared file, the read's logic unchanged), passed all five
  parts in 3,779 s at 2 threads beside the own checks and the release run: 0 of 650
  port checks outside 10 ps, 32 of 32 feedthroughs straight, 0 router violations.
- Durations, on a machine with 15 cores and 47 GB of memory, at 8 threads a stage
  and with trials beside it: `make signoff` took 3 hours 11 minutes from an empty
  build folder, 2 hours 31 minutes of it to the views, about 18 minutes in the
  sign-off command and 22 in the own checks. `signoff run --release` took
  23 minutes (1,408 s) at 6 checks at a time.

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
  build folder and the record names both commits. The head of main then had one
  more flow commit, bd8708e, which names the gated subtrees' nets apart in the
  clock stage; run r21 (release 1.3) is the first build with it.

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
  run on it (release 1.1), of the build of record r20b and the release run on it
  (release 1.2), of the build of record r21 and the release run on it
  (release 1.3), and of the build of record r23 and the release run on it
  (release 1.4).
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
  pass on r14's package (runs/r14_card_route.rst), on r17b's
  (runs/r17_build_of_record.rst), on r20b's, on r21's (runs/r21_build_of_record.rst)
  and on r23's (runs/r23_build_of_record.rst). Model accuracy has 0 of 650 port
  checks outside 10 ps (r13's models: 618). Over the card, the 32 feedthroughs are
  drawn straight on their reserved tracks and routed with 0 router violations, and
  the router's checker finds 0 on the card read back; a feedthrough moved two tracks
  off makes part 5 fail (`scripts/integration_fault.py --fault shift`).
- The Liberty models' clock tree paths are the clock arrivals without derates and
  without a driving cell on the clock pins (doc/, integration notes, section 6).
- The clock wiring above the leaf level by layer is drawn by `make
  clock-tree-picture` (runs/r23_clock_tree_layers.png; r21's, r20b's, r17b's and
  r14's in runs/r21_clock_tree_layers.png, runs/r20b_clock_tree_layers.png,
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
  layout: `make reserved-drc` adds no marker on r17's, r17b's, r20b's, r21's or r23's layout. The 12
  `M6.S.4` markers of r14 came from signal line ends beside the power stacks'
  off-grid M6 landings, and the route stage now blocks those tracks
  (`line_ends::keep_out`, runs/r15_line_end_trial.rst).
- The static drop at the specification's load (0.63 V, SS, each macro at its full
  load of the specification's table) by OpenROAD's own grid analysis, `make
  static-drop`, one of the own checks of `make signoff`: 3.87 mV (0.61%) on VDD and
  3.70 mV (0.59%) on VSS in r23.
- The ECO stage ends with a round of threshold swaps, whose parasitics stay exact
  (r17b: -6.9 ps to +10.0 ps at SS, 5 cells).
- Trials of six more methods against the clock residue (runs/r17_room_trials.rst,
  runs/r17_fewer_trials.rst, runs/r17_ecoclk_trials.rst,
  runs/r20_clock_slew_trials.rst).
- The finishing stage renames every net that bears a cell's name before the layout
  is written, and stops if one is left (r20b: 400 renamed); since bd8708e the clock
  stage names those nets apart itself (r21: 0 renamed).
- A build of record that is one `make signoff` of one commit from an empty build
  folder, started at the beginning of a session: run r23 of 9c445af (and r21 of
  9ad1f1a before it), with SIGNOFF PASS, the release run, the package and the
  top-level read on it.
- The SRAM clock taps are chosen against the mean of all registers under `clk`,
  gated and ungated, as the specification's clocking section states.
- The slew repair clones a clock gate that it cannot upsize further: no clock net
  driven by a cell is over 50 ps at SS on r21's or r23's finished database, against
  two gate nets at 72.0 and 70.6 ps in r20b.
- The top-level read's OpenROAD scripts take their kit and package reading from one
  file (scripts/integration_views.tcl), and the picture scripts share one view
  set-up (scripts/picture_view.py); outputs are unchanged, line for line and byte
  for byte, on r20b's package and pictures.
- Release 1.4's flow changes, each judged by trials from r21's placement against
  r21 at the same stages (runs/r22_clock_trials.rst): the clock gates balanced by
  tap chains on their own tree (gated registers 4.9 ps after the others at global
  route in trial r22h, against 37.8 ps before them in r21); the scan chains
  ordered by clock group (105 shift links between differently gated flip-flops
  after the clock stage, against 866); clock slew checked on the saved
  global-route guides, with clock gates' nets held to 40 ps (no clock net over
  50 ps at SS there, against three); the SRAM clocks aimed again once the gates
  are settled, each move timed; hold repair bounded by each stage's setup margin.
  Their netlist passes the sign-off's equiv and structure checks (trial r22d). In
  release 1.4's build of record r23 they gave 813 hold cells against r21's 1,877,
  74,142 placed cells against 75,158, 12,886.7 against 12,986.7 um2 of cell area,
  and 28.5 ps of port skew against 35.9 ps.
- All eight SRAM clocks within 100 +/- 20 ps ahead of the registers' mean at SS on
  r23's finished database, 85.8 to 105.4 ps (r21: two missed, at 78.3 and 76.6 ps).
- No clock wire piece from the ECO stage: the global route stage judges clock slew
  on the guides that it saves, in a session of its own (commit 45ca80f), and holds
  clock gates' nets to 40 ps there (d533337). In r23 the ECO stage's clock rounds
  split one gated leaf net and left the clock session's 90 pieces as they were
  (r21: 98 to 159).
- Clock power read by role on any stage's database at the workload's activity
  (`scripts/clock_power.tcl`); on r21's and r23's finished databases it gives the
  sign-off's clock network figure.
- The hold repair margin and its reasons are stated (specification, timing budget):
  10 ps beyond the constraints' 10 ps uncertainty at every stage.

Open:
- Three of release 1.4's targets, missed by r23 and listed in signoff/pending:
  setup +13.6 ps at SS against +14.2 ps (r21's +19.2 less 5); power 48.51 mW on the
  workload against r21's 48.38 mW, all of it in the clock network (7.64 against
  7.50 mW), whose 22 tap chain buffers switch at the full clock rate; and the gated
  registers 12.6 ps after the others at SS on the finished database against 10 ps.
  Two flow changes after r23 address them and have run only in trials: the ECO
  stage repairs setup to 20 ps (commit cc4376f; trial r23a on r23's routed
  database: +20.8 ps for 3 cells and 0.5 um2 more), and the ungated tree takes
  `BUFx8` leaf buffers (commit 73fd299; trial r22j to the joining route run, against
  r23 at the same stage with r23's activity: clock network 6.81 against 7.63 mW,
  the gated registers 2.0 ps after the others against 12.8 ps, 78 pieces below M6
  against 90, setup -9.8 against -12.6 ps before the ECO stage). Trial r23b ran
  the ECO and finishing stages of 3f01186 on r22j's routed database and the
  sign-off's slack, power and clocks checks after them: setup +22.4 ps, power
  47.07 mW (clock network 6.20 mW), the gated registers 1.8 ps after the others and
  78 pieces below M6, but hold at SS -0.03 ps on one path from `scan_in[10]` into a
  gated register, where the flow's own constraints read +11.9 ps, because they count
  the port budgets from the registers' mean arrival. The next build of record,
  from an empty folder at the start of a session, is to judge the two changes, and
  that port hold path needs a fix first (runs/r23_build_of_record.rst, section 7.1).
- Clock wiring above the leaf level off M6/M7: 90 pieces on 41 of 353 nets in r23,
  all left by the clock session (r21: 159, r20b: 74, r17b: 311, r14: 583). Thirteen
  methods up to release 1.3 are recorded (runs/r21_clock_trials.rst and the earlier
  trial records); clock gates cloned down to the leaf (trials r21d and r21e) left 66
  and 67 pieces after the clock session but missed their bar on clock slew at
  global route, and stay out of the flow. The package's rule check fails on it, so
  `make handoff` ends with an error, and signoff/pending lists it.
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
