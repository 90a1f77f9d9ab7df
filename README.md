# Sumbel-KOU

Sumbel-KOU is the key ordering unit of one ingest queue of a memtable ingest
offload card. Puts arrive on a 256-bit AXI4-Stream, each a 16-byte header and its
key. The unit orders every batch of up to 512 puts by user key ascending, then by
sequence descending, and sends one 128-bit index entry per put, two per beat, on a
second 256-bit AXI4-Stream to the flush writer. It is one flat block on ASAP7 at
800 MHz with eight fakeram SRAM macros, a run-former window of 8 entries and an
8-way merge tree over two passes, and an APB register block on its own 100 MHz clock.

![Routed depth-8 layout: parser (blue), window (red), merge tree (green), emitter (orange), APB (brown), suffix comparator (purple), macros (grey)](runs/layout_6_final.png)

The picture is the finished layout of run r14, the build of record, drawn with
the scripts of `make picture PICTURE_STAGE=6_final`. Cells outside the named units
(clock tree, repair and hold buffers) are olive.

## Status

The sign-off command passes the block, but the block is **not signed off as a
whole**: the requirements' own rule check still finds clock wiring off M6 and M7
above the leaf level.

The build of record is run r14: `make signoff` on a clean checkout of commit
c77ac85 with build/ empty, every stage rebuilt, the ECO stage with its two clock
rounds and two data rounds included (runs/r14_build_of_record.rst). Its whole
`signoff run` ended `SIGNOFF PASS sumbel_kou: 28 passed`, and `signoff run
--release` on the same build ended `SIGNOFF PASS sumbel_kou: 29 passed`. The
project's own checks on it pass the scan shift of all 16 chains, the tests and the
four-state check, and the rule check passes padding, reserved tracks and the
abstract but fails the clock layers (583 pieces). That item stays pending with
five recorded methods (signoff/pending).

The hand-off package that commit 780465b built from r14's finished database reads at
a top level of four blocks with all five parts passing, the route over the blocks
included (runs/r14_card_route.rst). Its rule report still fails on the clock layers,
and the kit's deck finds 12 `M6.S.4` markers at four places of the block's layout
once a chip wire runs on every reserved track (`make reserved-drc`).

Since r14 the flow routes the upper clock nets alone before the signals
(runs/r15_clock_first_trials.rst), blocks the M6 tracks where the deck's line-end
rule reaches beyond the router's (runs/r15_line_end_trial.rst), gives the metadata
SRAMs a clock branch of their own (runs/r15_sram_clock.rst) and checks its tools
before it starts (`make preflight`). Run r16, `make signoff` on a clean checkout of
commit aa6780c, built these through the route stage and stopped in the first ECO
round, where the detailed router found no access point on a register's D pin
(DRT-1231) and the round's retry could not read the pin's name from the log file
in time (runs/r16_build.rst; fixed in commit 99a6dc3). Its route stage
left 193 clock wire pieces below M6 on 104 of 751 upper clock nets before its
joining run, and 256 after it, since that run rerouted the nine trunk nets with
double spacing; commit 8913f82 removes that cause (trial r15h). r16 has no finished
database, so none of these changes is signed off yet and r14 stays the build of
record.

The RTL is frozen at commit 7d5a084 (specification, section 11): 71,114 cells at
`WINDOW_DEPTH` = 8, outline 247.296 x 176.640 um (43,682.4 um2, ratio 1.4000) from
56% starting utilization, also a goal of the locked limits.

The table gives each target of the specification against the figure of the build
of record, r14, unless another run is named (runs/index.rst lists the runs).
runs/signoff.csv is r14's record.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.25 ns, WNS >= 0 | +8.5 ps (func, SS); shift +70.5 ps. r13: +3.5 ps | r14, sign-off | met |
| Hold at SS, TT and FF | >= 0 | +9.6 ps (FF), +28.5 ps (SS) | r14, sign-off | met |
| Port budgets and skew at port registers | 5% of the period (62.5 ps) | 24.4 ps at SS | r14, sign-off | met |
| Clock slew at registers, TT | <= 60 ps | 42.1 ps, 0 of 19,501 pins over (r13: 102.7 ps at 4 pins) | r14, sign-off | met |
| Clock insertion delay (clk, mean of registers) | none stated | 290.6 ps at SS, 217.5 ps at TT; spread 63.1 ps at SS | r14, clock report | recorded |
| SRAM clock, ahead of the registers' mean at SS | 100 ps (specification, section 12) | at SS: 88.6 to 116.7 ps for six macros, 21.0 and 17.7 ps for the metadata macros; with their branch, 85.5 ps for both in r16's clock stage | r14, clock report; r16, clock stage | partly met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst data slew 277.4 ps against 320 ps at SS | r14, sign-off | met |
| Sustained batch, 512 puts, one tie in 32 | <= 1,850 cycles | 1,678 (`bench_batch_cycles`); depth test at 8, 16, 24: worst 1,703 | r14, sign-off; runs/throughput.rst | met |
| Cells | measured estimate 71,114 (specification, section 1; ceiling 100,000) | 71,114 synthesized; 78,448 placed (r10: 87,692) | r14, sign-off | met |
| SLVT share | <= 32%, stops the flow | 0.9% of 78,448 cells after the ECO stage | r14, flow log | met |
| Starting utilization | 56% | 55.3% at the floorplan; 63.0% finished | r14 | met |
| Outline 1.4 : 1, frozen | 43,682.3 to 43,682.4 um2 | 247.296 x 176.640 um, 43,682.4 um2 | r14, sign-off goals | met |
| Static IR drop per rail | <= 2% | 0.62% (4.33 mV) on VDD, 0.48% on VSS | r14, sign-off | met (macro power from Liberty only) |
| Power on the workload | none stated | 49.0 mW | r14, sign-off | recorded |
| Padding and reserved tracks, power included | zero | 0 of 27,500 padded cells, 0 reserved-track shapes | r14, rule check | met |
| Clock nets above the leaf level on M6 and M7 only | zero | 583 wire pieces off M6/M7 on 228 of 763 nets (r13: 553; trial r11c: 225); clock-first route: 193 on 104 of 751 nets after r16's clock session, before the ECO rounds | r14, rule check; r16, clock layer report | open |
| Abstract LEF keeps the reserved tracks open | zero | 0 of 62,758 M6 and M7 shapes, in the record's abstract and in the package's compact one | r14, rule check; package | met |
| DRC (kit deck) and layout comparison | no marker beyond a stock block's | 0 judged markers (38,925 in 13 rules that stock blocks also break); layout comparison passed | r14, sign-off | met |
| Scan shift through all 16 chains | every bit | 17 passed, 0 failed | r14, scan shift | met |
| Four-state check after reset | no unknown control output | passed (39 tests passed) | r14, make test | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | r14, sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 100%, 95%; the one survivor is proved equivalent (`make prove`) | r14, sign-off | met |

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
  release run on it.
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
  pass on r14's package (runs/r14_card_route.rst). Model accuracy has 0 of 650 port
  checks outside 10 ps (r13's models: 618). Over the card, the 32 feedthroughs are
  drawn straight on their reserved tracks and routed with 0 router violations, and
  the router's checker finds 0 on the card read back; a feedthrough moved two tracks
  off makes part 5 fail (`scripts/integration_fault.py --fault shift`).
- The Liberty models' clock tree paths are the clock arrivals without derates and
  without a driving cell on the clock pins (doc/, integration notes, section 6).
- The clock wiring above the leaf level by layer is drawn by `make
  clock-tree-picture` (runs/r14_clock_tree_layers.png).
- The block is flat, with no hardened partition, so the check of flat timing across
  a hierarchy does not apply and is not run (specification, section 14).
- `make preflight`, the first step of `make signoff`, stops it within seconds when a
  tool, a Python module, the kit or the sign-off configuration is missing.
- `make reserved-drc` runs on the build's own layout and is one of the own checks of
  `make signoff`.
- CI no longer runs unit tests of build scripts; the fault cases of the own checks
  and the deck test of the reserved-track check stay.

Open:
- A clean `make signoff` of the current flow. Run r16 stopped in the first ECO
  round on DRT-1231 (runs/r16_build.rst): the round's retry, which frees a pin
  without an access point by unrouting its net, read the pin's name from a log file
  that did not yet hold the router's last lines. Commit 99a6dc3 reads the router's
  messages as they are written, and a repeat of that round then freed the pin's net
  and routed again with 2 shorts on M2 left, which the second clock round cleared
  (0 violations); the data rounds were not run. The ECO rounds, the finished database, the sign-off and the own
  checks of the changes below have not run on any build yet.
- Clock wiring above the leaf level off M6/M7: 583 pieces in r14, the build of
  record. Five methods are recorded: the global router's layer range alone (r10,
  r11: 1,319 and 1,529), the guide rewrite (r11b, r12, r13, r14: 556, 577, 553 and
  583), a reroute of the failing nets with wider guides (trial r11c: 271, then 225),
  a reroute with the detailed router held to M6 and M7, which cannot reach the
  buffers' M1 pins and stops (trial r14e), and the clock-first route stage, which
  routes the upper clock nets alone with M2 to M5 obstructed outside a box around
  each of their pins (trials r15a to r15h, runs/r15_clock_first_trials.rst). The
  last gives 193 pieces on 104 nets in r16's clock session. What it leaves lies in
  the dense gated subtrees of the merge leaves, where the boxes of close pins of
  different nets must overlap and a route can reach beyond its own. The ECO rounds
  still route the clock nets they touch inside finished wiring, and their effect on
  the count is not yet measured. The package's rule check fails on it, and
  signoff/pending lists it.
- Chip wires on the reserved tracks, judged by the kit's deck on the real layout
  (`make reserved-drc`): a wire on every reserved M6 and M7 track adds 12 `M6.S.4`
  markers at four places in r14. Each is a power stack's M6 landing, off the track
  grid, 40 to 46 nm across from a signal line end that the router placed less than
  40 nm along, which the deck judges and the router's end-of-line rule does not.
  The route stage now blocks the tracks at that distance from each landing
  (`line_ends::keep_out`), and trial r15 removed every such marker with 0 router
  violations (runs/r15_line_end_trial.rst). Run r16 placed the same 1,240
  keep-outs but stopped before its layout was finished, so no build shows it yet.
- The two metadata macros' clocks arrive 21.0 and 17.7 ps ahead of the registers'
  mean at SS instead of 100 ps, since no early tree net lies within reach of the
  east edge, and the clock report now fails on it. The clock stage gives them a
  branch of their own, which reached 85.5 ps ahead in the stage on r14's
  placement and again in r16's clock stage (runs/r15_sram_clock.rst). No finished
  build has it yet, so the arrival after routing is not measured.
- Scan links between gated subtrees still take 2,298 hold cells in r14 (2,250 links);
  the order by leaf net does not keep a chain inside one gated subtree.
- The timing models' check values are scalars measured with ideal input
  transitions, and part 4 of the top-level read measures the models under the
  same constraints that their margins were measured with, so it is no independent
  test of them under other drivers.
- The static drop at the specification's own load was not analysed.
- The cell count is 71,114 synthesized against the plan's first estimate of
  50,000; the specification gives the measured figure by unit.
- Timing and power through the SRAMs rest on the macros' typical-only views and
  are estimates. The static IR drop counts the macros' power from Liberty only.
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `views` | each stage, saving its database under build/sumbel_kou; `route` runs four sessions (global route, upper clock nets alone, signals, joining run) |
| `make preflight` | the tools, Python modules, kit paths and sign-off configuration that `make signoff` needs |
| `make test` | model tests and own simulations of the RTL |
| `make prove` | the mutant proof and its set-up checks |
| `make ci` | the CI steps |
| `make signoff` | every stage to the views, the whole `signoff run` (`--record`, so it writes runs/signoff.csv), then every own check whatever the others gave: rule check, reserved-track deck check, scan shift, tests, clock report, hold census, worst paths |
| `make rules-check`, `scan-shift` | the rule check and the scan shift simulation on the finished database |
| `make clock-report`, `hold-census`, `worst-paths` | SRAM clock arrival against the registers' mean, register spread and clock slew at TT, SS and FF, failing when an SRAM clock at SS is off its target of 100 +/- 20 ps; hold cells by path class; the five worst paths of each sign-off timing report |
| `make cell-units` | the synthesis with the top-level units kept, counted by unit |
| `make check-faults` | every own check on inputs broken on purpose |
| `make picture` | the layout picture of a stage |
| `make handoff` | the hand-off package in build/handoff, with its manifest and the rule check of the package |
| `make top-read` | the package read at a top level of four blocks: link, pins, arcs, model accuracy, route over the blocks |
| `make reserved-drc` | the kit's M6, M7, V6 and V7 rules over the finished GDS, as it is and with a chip wire on every reserved track; `RESERVED_FROM=handoff` reads the package instead |
| `make clock-tree-picture` | the picture of the clock wiring above the leaf level by layer |

A stage is redone when the content of its inputs changes, not their dates.
build/ is meant to be a link to a folder outside the checkout.
