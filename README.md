# Sumbel-KOU

Sumbel-KOU is the key ordering unit of one ingest queue of a memtable ingest
offload card. Puts arrive on a 256-bit AXI4-Stream, each a 16-byte header and its
key. The unit orders every batch of up to 512 puts by user key ascending, then by
sequence descending, and sends one 128-bit index entry per put, two per beat, on a
second 256-bit AXI4-Stream to the flush writer. It is one flat block on ASAP7 at
800 MHz with eight fakeram SRAM macros, a run-former window of 8 entries and an
8-way merge tree over two passes, and an APB register block on its own 100 MHz clock.

![Routed depth-8 layout: parser (blue), window (red), merge tree (green), emitter (orange), APB (brown), suffix comparator (purple), macros (grey)](runs/layout_6_final.png)

@@PICTURE@@

## Status

The design is **not signed off**. @@STATUS@@

The RTL is frozen at commit 7d5a084 (specification, section 11): 71,114 cells at
`WINDOW_DEPTH` = 8, outline 247.296 x 176.640 um (43,682.4 um2, ratio 1.4000) from
56% starting utilization. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, stated in its commit.

The table gives each target of the specification against the latest measured figure.
Figures come from the commit or run named beside them (runs/index.rst lists the runs).

@@TABLE@@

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

@@OPEN@@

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
