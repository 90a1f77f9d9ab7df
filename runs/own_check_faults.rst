=============================
Own Checks on Broken Inputs
=============================

Each of the project's own checks was run by ``make check-faults`` on an input broken
on purpose, and on the good input where that is quick. The database is the legalized
placement of the depth-8 build of commit 7d5a084 (run r07), copied before it was
edited. All 22 cases passed: 21 in one run of the target (about 8.5 minutes) and the
broken scan chain in an earlier full run (about 7 minutes, 392 s of it simulation).
Once the SLVT share check was made to stop its stage, its two cases were run again
alone on the r10 placement and passed (``2 passed``). The results are given in the
following table.

=================== ======================================= =================================================================
Check               Good input                              Broken input and the check's own line
=================== ======================================= =================================================================
four-state          ``1 passed``                            parser ``port_closed`` without reset:
                                                            ``X at 108000: tready x tvalid 0``, ``FOUR_STATE FAIL``
depth test          1,700 and 1,850 cycles pass             1,851 cycles: ``depth 8 workload batch 1: 1851 cycles, limit 1850``
rule check,         ``padding 0 violations`` among 27,500   scan flop moved against a neighbour: ``padding 1 violations``,
padding             padded cells                            ``FAIL padding: 1 cells``
rule check,         ``reserved track 0 shapes``             VDD wire on a reserved M6 track and a signal wire on a reserved M7
reserved tracks                                             track: ``FAIL reserved tracks: 1 shapes`` each
rule check,         trunk on M6: ``0 wires off M6/M7``      trunk on M3: ``1 wires off M6/M7 on 1 nets``,
clock layers                                                ``FAIL clock layers: 1 wires``
rule check,         ``0 reserved tracks blocked``, in       one reserved M7 obstruction kept:
abstract LEF        49,726 M6 and M7 shapes                 ``FAIL abstract LEF: 1 reserved tracks blocked``
floorplan check     ``check_floorplan: PASSED``             ``u_suffix_ram1/u_macro is MY, planned R0``; separately
                                                            ``port m_sorted_tvalid is on north, planned east``
flow check          ``ci-flow: all checks passed``          unconnected supply pin, a renamed port (constraint matching
                                                            nothing) and an unconstrained extra output, one failure each
SLVT share          share 0.035%                            28,781 of 71,951 cells swapped: the stage stops with
                                                            ``SLVT share 40.0% over the limit of 32.0%``
scan shift          not run (10 minutes)                    chain 3, position 641 fed from the wrong net:
                                                            ``641 positions wrong ... FAIL``, ``16 passed, 1 failed``
=================== ======================================= =================================================================

The following weaknesses were found and are open:

* The rule check passes on a placed database once one routed clock net above the
  leaf level exists. On a database before the clock tree it fails, as it should,
  with ``no clock net above the leaf level``, so its good case on the placement
  only holds the padding and reserved-track counts to zero.
* The flow check cannot be given another constraint file, so the constraint faults
  are made in the database (a renamed port, an extra output) instead.
* The depth case feeds the bench's batch lines through the depth test's own
  parsing code from a stand-in script, since a real depth build takes 8 threads.
* The scan shift case was not run on the good input in this run. It passes on the
  good chains in the same run (15 chains pass and one fails).

Later Runs
==========

After the rule check came to read the routing through ``scripts/def_routing.tcl``
(commit 2217f0a), ``make check-faults`` ran again on the legalized placement of run
r14 with commit 780465b and passed all 22 cases (``22 passed in 1099.11s``). The rule
check and the clock layer report gave the same output on r14's finished database as
before the change, line for line.

Two checks were added with the second top-level read (runs/r14_card_route.rst), and
each was seen to fail on a bad input, as follows.

=================== ======================================= =================================================================
Check               Good input                              Broken input and the check's own line
=================== ======================================= =================================================================
top-level read,     r14's package: 0 violations in the      ``feed_m6_r0_0`` moved two tracks off after routing:
part 5              checker's read-back, 32 of 32           72 violations in the checker's read-back, and
                    feedthroughs straight                   ``1 of 32 feedthroughs leave their reserved track``
reserved-track deck none passes yet                         r14's package with a wire on every reserved track:
                                                            ``FAIL the wires on the reserved tracks add 12 markers``
=================== ======================================= =================================================================

The reserved-track deck check has not yet been seen to pass, since no layout of the
block without the four ``M6.S.4`` places exists. Its parsing of the kit's deck and
the wires it adds are tested in CI on a small deck and layout
(tests/reserved_track_deck.py).

The preflight of ``make signoff`` (``make preflight``, its first prerequisite) was
added after a ``make signoff`` on another 15-core machine ran for 5 hours 37 minutes
and then failed in its test step, since pytest was not installed. Before any stage,
it looks for every tool of the stages, of the own checks and of the sign-off
command's runs, imports every module of the Python scripts in python3 and in
KLayout's own Python, checks the ASAP7 kit folders under ``$FLOW_HOME`` and
``$PDK_ROOT``, and reads the sign-off configuration once with ``signoff validate``.
Each broken case was run as ``make signoff`` with a build folder of its own, and it
stopped in the preflight within 3.5 s with no stage started.

=================== ======================================= =================================================================
Check               Good input                              Broken input and the check's own line
=================== ======================================= =================================================================
preflight           machine of run r14: ``PASSED`` with     python3 of a virtual environment without pytest and KLayout:
                    12 tools, 15 python3 modules, 4         ``cannot import pytest``, ``cannot import klayout.db``,
                    KLayout Python modules and 11 kit       ``FAILED with 2 problems``.
                    paths, in 3.1 s                         PATH without ``signoff``: ``tool signoff is missing``,
                                                            ``FAILED with 1 problem``.
                                                            ``FLOW_HOME=/opt/orfs/nowhere``: the kit folder
                                                            ``$FLOW_HOME/platforms/asap7`` is missing and
                                                            ``signoff validate`` fails, ``FAILED with 2 problems``.
=================== ======================================= =================================================================

The following weaknesses of the preflight are open:

* Under ``make -j`` the preflight and the synthesis may start together, so a
  missing tool then stops the run only once the running stage has ended.
* The sign-off command's own interpreter is checked only through ``signoff
  validate``, which reads the configuration and runs no tool.

The clock report came to judge the SRAM clocks at SS against the target of the
specification's clocking section (runs/r15_sram_clock.rst). Its two cases were run
alone on r14's finished database with its extraction (``1 failed, 1 passed``), with
the results given in the following table.

=================== ======================================= =================================================================
Check               Good input                              Broken input and the check's own line
=================== ======================================= =================================================================
clock report,       r14's database fails, since its         buffer of ``u_bank_a_ram0`` fed from ``clknet_leaf_300_clk_regs``:
SRAM clocks         metadata macros arrive 21.0 and 17.7    ``FAIL u_bank_a_ram0.u_macro -28.2 ps ahead, target
                    ps ahead                                100 +/- 20 ps``
=================== ======================================= =================================================================

The good case has not passed yet, since no finished database with the metadata
macros' clock branch exists.

The static drop check (``make static-drop``) was run on r14's finished database and
its extraction, with the workload activity of r14's sign-off run, all copied to a
build folder of their own. Each broken case was the target run with one make
variable changed, and each exited non-zero, as given in the following table.

=================== ======================================= =================================================================
Check               Good input                              Broken input and the check's own line
=================== ======================================= =================================================================
static drop         r14's database: both rails ``PASS``,    ``STATIC_DROP_MACRO_SCALE=30`` (246 mW in the macros):
                    ``static_drop: PASS``                   ``VDD ... 15.76 2.502 u_bank_a_ram1.u_macro ... FAIL``,
                                                            ``VSS ... 19.08 3.028 u_meta_ram0.u_macro ... FAIL``,
                                                            ``static_drop: FAIL 2 of 2 rails over 2.0%``.
                                                            ``STATIC_DROP_DB`` naming a copy of the database with the 12
                                                            VDD pins on M9 removed:
                                                            ``static_drop: FAIL VDD has no placed pin shape on M9``.
                                                            ``STATIC_DROP_ACTIVITY`` naming a missing file:
                                                            ``static_drop: FAIL workload activity missing``
=================== ======================================= =================================================================

The solver feeds a net without pins from a generated bump pattern and notes it only
in an information line, so the check looks for the pins before the analysis. That
fallback itself was not run. The first run of the target stopped with a Tcl error
in the pin test, because the pin's placement status comes back as a name, and the
target failed as it should on an error. The test was corrected before the runs
above. The cases of an unparsed voltage line, a macro count other than eight and an
activity file that matches fewer than 99% of the pins were not run.
