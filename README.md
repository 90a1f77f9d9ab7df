# Sumbel-KOU

Sumbel-KOU is the key ordering unit of one ingest queue of a memtable ingest
offload card. Puts arrive on a 256-bit AXI4-Stream, each a 16-byte header and its
key. The unit orders every batch of up to 512 puts by user key ascending, then by
sequence descending, and sends one 128-bit index entry per put, two per beat, on a
second 256-bit AXI4-Stream to the flush writer. It is one flat block on ASAP7 at
800 MHz with eight fakeram SRAM macros, a run-former window of 8 entries and an
8-way merge tree over two passes, and an APB register block on its own 100 MHz clock.

![Routed depth-8 layout: parser (blue), window (red), merge tree (green), emitter (orange), APB (brown), suffix comparator (purple), macros (grey)](runs/layout_6_final.png)

The picture is the finished layout of run r13, the build of record, drawn with
the scripts of `make picture PICTURE_STAGE=6_final`. Cells outside the named units
(clock tree, repair and hold buffers) are olive.

## Status

The design is **not signed off**. The build of record is run r13: `make signoff`
on a clean checkout of commit 1f69d55 with build/ empty, every stage rebuilt, the
ECO stage included (runs/r13_build_of_record.rst). Its whole `signoff run` passes
25 checks, drc, lvs, setup and every data slew included. It fails clocks: 4
register clock pins on one leaf net reach 102.7 ps at TT against 60 ps. That net
was split and routed again by the ECO stage's only clock round, with no round
after it to check the result. Slack and electrical fail only on their pending rows
from r12, which had nothing left to fail under and are now removed. The project's
own rule check still finds clock wiring off M6 and M7 above the leaf level.

Commit 4dec9c1 adds a second clock round to the ECO stage. It has not yet been
through a clean build. Run r13b is a continued run, not a build of record: r13's
build folder from the routed database on, with the ECO stage of 4dec9c1 and every
later stage redone. Its `signoff run` passes 26 checks, clocks included (42.1 ps
worst at TT, 0 of 19,501 pins over), with setup +8.5 ps and hold +9.6 ps. It fails
slack and electrical only on the pending rows for setup and data slew that its
checkout still carried (runs/r13_build_of_record.rst, section 6).

The RTL is frozen at commit 7d5a084 (specification, section 11): 71,114 cells at
`WINDOW_DEPTH` = 8, outline 247.296 x 176.640 um (43,682.4 um2, ratio 1.4000) from
56% starting utilization, also a goal of the locked limits.

The table gives each target of the specification against the figure of the build
of record, r13, unless another run is named (runs/index.rst lists the runs).
runs/signoff.csv is r13's record.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.25 ns, WNS >= 0 | +3.5 ps (func, SS); shift +563.4 ps. r12: -5.7 ps | r13, sign-off | met |
| Hold at SS, TT and FF | >= 0 | +10.0 ps (FF), +12.5 ps (SS) | r13, sign-off | met |
| Port budgets and skew at port registers | 5% of the period (62.5 ps) | 35.3 ps at SS | r13, sign-off | met |
| Clock slew at registers, TT | <= 60 ps | 102.7 ps at 4 of 19,501 pins (r12: 45.4 ps) | r13, sign-off | open |
| Clock insertion delay (clk, mean of registers) | none stated | 289.4 ps at SS, 216.9 ps at TT; spread 67.5 ps at SS | r13, clock report | recorded |
| SRAM clock, ahead of the registers' mean at SS | 100 ps (specification, section 12) | at SS: 79 to 116 ps for six macros, 20 and 17 ps for the metadata macros | r13, clock report | partly met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst data slew 276.9 ps against 320 ps at SS (r12: 18 pins over) | r13, sign-off | met |
| Sustained batch, 512 puts, one tie in 32 | <= 1,850 cycles | 1,678 (`bench_batch_cycles`); depth test at 8, 16, 24: worst 1,703 | r13, sign-off; runs/throughput.rst | met |
| Cells | measured estimate 71,114 (specification, section 1; ceiling 100,000) | 71,114 synthesized; 78,366 placed (r10: 87,692) | r13, sign-off | met |
| SLVT share | <= 32%, stops the flow | 0.8% of cells | r13 | met |
| Starting utilization | 56% | 55.3% at the floorplan; 62.7% finished | r13 | met |
| Outline 1.4 : 1, frozen | 43,682.3 to 43,682.4 um2 | 247.296 x 176.640 um, 43,682.4 um2 | r13, sign-off goals | met |
| Static IR drop per rail | <= 2% | 0.62% (4.33 mV) on VDD, 0.48% on VSS | r13, sign-off | met (macro power from Liberty only) |
| Power on the workload | none stated | 49.0 mW | r13, sign-off | recorded |
| Padding and reserved tracks, power included | zero | 0 of 27,500 padded cells, 0 reserved-track shapes | r13, rule check | met |
| Clock nets above the leaf level on M6 and M7 only | zero | 553 wire pieces off M6/M7 on 224 of 759 nets (r11: 1,529; trial r11c: 225) | r13, rule check | open |
| Abstract LEF keeps the reserved tracks open | zero | 0 of 62,649 M6 and M7 shapes | r13, rule check | met |
| DRC (kit deck) and layout comparison | no marker beyond a stock block's | 0 judged markers (38,838 in 13 rules that stock blocks also break); layout comparison passed | r13, sign-off | met |
| Scan shift through all 16 chains | every bit | 17 passed, 0 failed | r13, scan shift | met |
| Four-state check after reset | no unknown control output | passed (39 tests passed) | r13, make test | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | r13, sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 100%, 95%; the one survivor is proved equivalent (`make prove`) | r13, sign-off | met |

## Release 1.0

Release 1.0 is commit 1f69d55 with run r13 as its build of record. It is **not
signed off**. `signoff run --release` on r13's build, from the checkout of 1f69d55,
ended `SIGNOFF FAIL sumbel_kou (not signed off): 26 passed; failed: slack, clocks,
electrical`. Clocks fails on the clock slew at TT. Slack and electrical fail only on
that commit's pending rows for setup and data slew, which had nothing left to fail
under and are removed in the pending list since.

- Signed off by the command on r13: every check but clocks, with setup, hold, data
  slew, drc, lvs, IR drop, function, coverage and mutants among them.
- Open: the clock slew at TT (102.7 ps at 4 pins), the clock layers of the rule
  check (553 pieces), the metadata macros' clock latency, and the reading of the
  package at a chip top level (runs/r13_top_read.rst).
- `make signoff` took 2 hours 24 minutes from a clean checkout (r13), on 15
  cores with 8 threads a stage. `make handoff` took 3 minutes 7 seconds on r13's views
  (runs/r13_handoff.rst), and its rule check fails on the clock layers.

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
- SRAM clock pins as sinks of the tree, each with its own buffer and a latency
  target of 100 ps ahead of the registers' mean at SS (specification, section 12).
- Scan chains ordered by clock leaf after the tree: hold cells fell from 12,522
  (r10) to 3,119 (r13), of them 2,485 on scan shift links (11,015 in r10).
- Double spacing on M6 and M7 for the first three trunk levels of each clock;
  it routes without overflow or router violations (r11, r12, r13).
- ECO rounds that keep clock and data repair apart, with unchanged cells locked:
  setup went from -5.7 ps (r12) to +3.5 ps and the data slew misses from 18 to 0.
- The SLVT share check stops the flow above 32%, and its fault case shows it.
- The cell estimate is the measured figure by unit (specification, section 1,
  `make cell-units`).
- `make handoff` builds the hand-off package with a manifest and the rule check
  of the package itself (runs/r13_handoff.rst).
- The clock wiring above the leaf level by layer is drawn by `make
  clock-tree-picture` (runs/r13_clock_tree_layers.png).
- The block is flat, with no hardened partition, so the check of flat timing across
  a hierarchy does not apply and is not run (specification, section 14).

Open:
- Clock slew at TT: 4 pins at 102.7 ps in r13 (signoff/pending), from a net that
  the only clock round split and routed again. The second clock round of commit
  4dec9c1 met it in the continued run r13b (42.1 ps), but has not been through a
  clean build, which the block's sign-off needs.
- Clock wiring above the leaf level off M6/M7: 553 pieces in r13. Three attempts
  are recorded: the global router's layer range alone (r10, r11: 1,319 and 1,529),
  the guide rewrite (r11b, r12, r13: 556, 577 and 553) and a reroute of the failing
  nets with wider guides (trial r11c: 271, then 225). What is left lies near buffer
  pins on M2 to M5, where the detailed router leaves the pin more than 1 um on the
  lower layers (runs/r11_clock_rework.rst). The package's rule check fails on it.
- The two metadata macros' clocks arrive 17 to 20 ps ahead of the registers' mean
  at SS instead of 100 ps, since no early tree net lies within reach of the east
  edge.
- Scan links between gated subtrees still take 2,259 hold cells in r13; the order
  by leaf net does not keep a chain inside one gated subtree.
- The package read at a top level of four blocks (`make top-read`,
  runs/r13_top_read.rst): the card links and every port has its arcs, but the
  timing models carry VDD and VSS as signal inputs, they are optimistic on every
  input group (up to 40.8 ps at setup on a data port, 279.5 ps on `rst_n`), and
  the route over the blocks stopped on the M7 clock pins, which the abstract's
  obstructions cover, so it has no result.
- The integration notes (doc/) give r13's pin map, clock latency, scan chains and
  macro placement, printed by scripts/integration_figures.py. The Liberty models'
  clock tree paths disagree with the measured arrivals, for a cause not yet traced,
  and the static drop at the specification's own load was not analysed.
- The cell count is 71,114 synthesized against the plan's first estimate of
  50,000; the specification gives the measured figure by unit.
- Timing and power through the SRAMs rest on the macros' typical-only views and
  are estimates. The static IR drop counts the macros' power from Liberty only.
- scripts/clock_layer_report.tcl repeats the rule check's trace and DEF reading
  instead of sharing them.
- scripts/integration_latency.tcl repeats the session set-up of
  scripts/clock_report.tcl, the top-level read's Tcl scripts repeat their kit
  reading in each file, and scripts/clock_tree_picture.py repeats the view set-up
  of the other picture scripts.

## Tools

The project needs, on PATH: `signoff` (the sign-off command; only SIGNOFF PASS is
signed off), OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices,
KLayout, GNU make, Tcl and Python 3 with pytest. The ASAP7 kit is read where it is
installed (`$FLOW_HOME/platforms/asap7`, `$PDK_ROOT/asap7`).

## Use

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the model tests, the four-state check, the depth test, `signoff run
--only lock,design,bench,coverage,mutants`, the flow through placement with its
floorplan and scan checks, and `signoff run --early` on the placed database.

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `views` | each stage, saving its database under build/sumbel_kou |
| `make test` | model tests and own simulations of the RTL |
| `make prove` | the mutant proof and its set-up checks |
| `make ci` | the CI steps |
| `make signoff` | every stage to the views, the whole `signoff run` (`--record`, so it writes runs/signoff.csv), then every own check whatever the others gave: rule check, scan shift, tests, clock report, hold census, worst paths |
| `make rules-check`, `scan-shift` | the rule check and the scan shift simulation on the finished database |
| `make clock-report`, `hold-census`, `worst-paths` | SRAM clock arrival against the registers' mean, register spread and clock slew at TT, SS and FF; hold cells by path class; the five worst paths of each sign-off timing report |
| `make cell-units` | the synthesis with the top-level units kept, counted by unit |
| `make check-faults` | every own check on inputs broken on purpose |
| `make picture` | the layout picture of a stage |
| `make handoff` | the hand-off package in build/handoff, with its manifest and the rule check of the package |
| `make top-read` | the package read at a top level of four blocks: link, pins, arcs, model accuracy, route over the blocks |
| `make clock-tree-picture` | the picture of the clock wiring above the leaf level by layer |

A stage is redone when the content of its inputs changes, not their dates.
build/ is meant to be a link to a folder outside the checkout.
