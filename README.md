# Sumbel-KOU

Sumbel-KOU is the key ordering unit of one ingest queue of a memtable ingest
offload card. Puts arrive on a 256-bit AXI4-Stream, each a 16-byte header and its
key. The unit orders every batch of up to 512 puts by user key ascending, then by
sequence descending, and sends one 128-bit index entry per put, two per beat, on a
second 256-bit AXI4-Stream to the flush writer. It is one flat block on ASAP7 at
800 MHz with eight fakeram SRAM macros, a run-former window of 8 entries and an
8-way merge tree over two passes, and an APB register block on its own 100 MHz clock.

![Routed depth-8 layout: parser (blue), window (red), merge tree (green), emitter (orange), APB (brown), suffix comparator (purple), macros (grey)](runs/layout_6_final.png)

The picture is the finished layout of run r10, drawn by `make picture
PICTURE_STAGE=6_final`. Cells outside the named units (clock tree, repair and hold
buffers) are olive.

## Status

The design is **not signed off**. It has been taken from RTL through scan, clock
tree, routing, two ECO rounds, fill and GDS to the hand-off views by `make views`
(run r10, flow of commit 46bede9). The whole `signoff run` on that layout passes
27 checks and fails on clock slew only: 15 register clock pins reach 109.4 ps at TT
against 60 ps (signoff/pending lists it). The project's own rule check finds 1,319
clock wire pieces off M6 and M7. Both are open and are described below.

The RTL is frozen at commit 7d5a084 (specification, section 11): 71,114 cells at
`WINDOW_DEPTH` = 8, outline 247.296 x 176.640 um (43,682.4 um2, ratio 1.4000) from
56% starting utilization. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, stated in its commit.

The table gives each target of the specification against the latest measured figure.
Figures come from the commit or run named beside them (runs/index.rst lists the runs).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.25 ns, WNS >= 0 | +5.5 ps (func, SS), shift mode +61.1 ps | r10, sign-off | met |
| Hold at SS, TT and FF | >= 0 | +10.0 ps (FF), +17.5 ps (SS) | r10, sign-off | met |
| Port budgets and skew at port registers | 5% of the period (62.5 ps) | 26.0 ps at SS | r10, sign-off | met |
| Clock slew at registers, TT | <= 60 ps | 109.4 ps at 15 of 19,501 clock pins | r10, sign-off | open |
| Clock insertion delay (clk, mean at SS) | none stated | 269.8 ps; skew 80.6 ps | r10, sign-off | recorded |
| Slew, capacitance, fanout | Liberty limits | 0 pins over | r10, sign-off | met |
| Sustained batch, 512 puts, one tie in 32 | <= 1,850 cycles | 1,678 (`bench_batch_cycles`); depth test at 8, 16, 24: worst 1,703 | sign-off, runs/throughput.rst | met |
| Cells | about 50,000 (locked ceiling 100,000) | 71,114 synthesized (65,856 logic, 19,501 registers); 87,692 placed | r10, sign-off | over the estimate, within the ceiling |
| SLVT share | <= 32% | 0.8% of cells | r10 | met |
| Starting utilization | 56% | 55.3% at the floorplan; 65.2% finished (cells, taps and macros over the core) | r10 | met |
| Outline 1.4 : 1, frozen | rectangle | 247.296 x 176.640 um, 43,682.4 um2, ratio 1.4000 | RTL freeze, 7d5a084 | met |
| Static IR drop per rail | <= 2% | 0.64% (4.5 mV) | r10, sign-off | met (macro power from Liberty only) |
| Power on the workload | none stated | 48.9 mW (27.1 mW in the macros) | r10, sign-off | recorded |
| Padding and reserved tracks, power included | zero | 0 of 27,500 padded cells, 0 reserved-track shapes | r10, rule check | met |
| Clock nets above the leaf level on M6 and M7 only | zero | 1,319 wire pieces off M6/M7 on 371 of 739 nets | r10, rule check | open |
| Abstract LEF keeps the reserved tracks open | zero | 0 of 60,489 M6 and M7 shapes | r10, rule check | met |
| DRC (kit deck) and layout comparison | no marker beyond a stock block's | 0 judged markers on 90 of 450 windows (40,981 in 13 rules that stock blocks also break); layout comparison 7 of 7 items | r10, sign-off | met |
| Scan shift through all 16 chains | every bit | 17 passed, 0 failed (19,491 scan flops) | r10, scan shift | met |
| Four-state check after reset | no unknown control output | passed | 7d5a084, make test | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | 7d5a084, sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 100%, 95%; the one survivor is proved equivalent (`make prove`) | 7d5a084, sign-off | met |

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
- Coverage in CI (90% of lines and branches, from RTL freeze on).
- The block is flat, with no hardened partition, so the check of flat timing across
  a hierarchy does not apply and is not run (specification, section 14).

Open:
- Clock slew at TT is 109.4 ps at 15 register clock pins (limit 60 ps). These
  registers share a leaf net with an SRAM clock pin, because the clock script hangs
  each macro on the nearest leaf net after the tree is built (run r09). The fix is a
  clock transition limit in the constraints or a buffer of its own for each macro,
  and it needs a new clock tree and routing.
- 1,319 clock wire pieces on 371 of the 739 clock nets above the leaf level lie off
  M6 and M7. The global router holds those nets to M6 and M7, but the detailed
  router has no layer range per net and steps down beside the power via stacks.
- The cell count is 42% over the plan's estimate of 50,000 (run r01 says why).
- The SLVT share check prints a warning and does not stop the flow; the other
  weaknesses found by the fault runs are listed in runs/own_check_faults.rst.
- Timing and power through the SRAMs rest on the macros' typical-only views and
  are estimates. The static IR drop counts the macros' power from Liberty only.
- The hand-off timing views are written in one session per corner from constraints
  without a driving cell; they have not been read at a chip top level.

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
| `make signoff` | every stage to the views, the whole `signoff run`, the rule check, the scan shift simulation and the tests |
| `make rules-check`, `scan-shift` | the rule check and the scan shift simulation on the finished database |
| `make check-faults` | every own check on inputs broken on purpose |
| `make picture` | the layout picture of a stage |

A stage is redone when the content of its inputs changes, not their dates.
build/ is meant to be a link to a folder outside the checkout.
