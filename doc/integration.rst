=============================
Sumbel-KOU Integration Notes
=============================

1 Block
=======

``sumbel_kou`` is one key ordering unit of the ingest offload ASIC, which carries four
of them, one per ingest queue. It is a flat hard block on ASAP7 with eight SRAM
macros, a core clock ``clk`` of 800 MHz and an APB clock ``pclk`` of 100 MHz. Its
function, timing budget, floorplan and manufacturability rules are given in the
Sumbel-KOU Specification, and its ports and registers in the Sumbel-KOU Interface.
These notes give what the chip's top level receives and what it must provide.

Every layout and timing figure below comes from run r24, the build of record of
release 1.5, unless another run is named. Run r24 is ``make signoff`` on a clean
checkout of commit 37f6e31 with its own empty build folder, and it ran in one go.
Its whole layout therefore comes from one commit and one build. Since
release 1.1 the flow upsizes the clock gates and repairs clock slew on global-route
parasitics before the clock route. Since release 1.3 the clock stage chooses the
SRAM clock taps against the mean arrival of all registers under ``clk``, gated and
ungated, and the slew repair clones a clock gate that is already at its largest
size. Release 1.4 (run r23, commit 9c445af) changed the flow of release 1.3 (run
r21, commit 9ad1f1a) as follows:

* The clock gates are balanced with the ungated registers by tap chains on their
  own tree.
* The scan chains are ordered by clock group after the clock tree.
* The global route stage checks clock slew on the guides that it saves, with the
  nets of the clock gates held to 40 ps at SS.
* The SRAM clocks are aimed again once the clock gates are settled, and each move
  is timed. A macro that no tap brings within 8 ps of its aim gets a branch of its
  own.
* Hold repair keeps the setup margin of each stage.

Release 1.5 changes the flow of release 1.4 as follows:

* The leaf buffers of the ungated clock tree are ``BUFx8_ASAP7_75t_L``.
* The data rounds of the ECO stage repair setup to a margin of 20 ps.
* Each stage sources the constraints after its parasitics, and the stages on the
  routed layout time SS and FF each in a mode of its own, so the flow reads every
  port path as the sign-off does.

In run r24 the clock rounds of the ECO stage split no clock net, where in run r23
they split one gated leaf net. The run is recorded in the run record r24 Build of
Record.

The sign-off command passes run r24. ``signoff run`` ended SIGNOFF PASS with 28
checks passed, and the checks frozen, antenna, rebuilt, levels, faults and record
did not apply. ``signoff run --release`` on the same finished build ended SIGNOFF
PASS with 29 checks passed, the record check among them. The worst setup slack at SS
is +24.5 ps in func mode (run r23: +13.6 ps) and +69.0 ps in shift mode, the worst
hold slack is +10.0 ps at FF, +16.1 ps at SS and +15.4 ps at TT, and the data slew,
clock slew and port skew limits are met (sections 6 and 8).

The block is nevertheless not signed off as a whole. The rule check of the
requirements still fails the clock layer rule on run r24, with 78 clock wire pieces
below M6 on 40 of the 313 clock nets above the leaf level (section 7.3, r23: 90 on
41 of 353, r21: 159 on 46 of 328), and that rule stays pending with thirteen methods
recorded. The clock report passes on run r24, with all eight SRAM clocks 92.7 to
107.3 ps ahead of the registers' mean at SS (r23: 85.8 to 105.4 ps), where on run
r21 the two macros of bank B arrived less than 80 ps ahead (section 6). With a chip
wire on every reserved track, the kit's deck adds no marker to the layout of r24
(section 7.4). The read of run r24's package at a top level of four blocks is given
in section 2, and section 12 lists what is open.

The run-dependent tables are printed for any build folder by
``integration_figures.py`` (section 13), so they can be refreshed from a later run.

2 Hand-off Package
==================

``make handoff`` builds the package in build/handoff from the finished database and
views. It contains the files in the following table, and ``manifest.txt`` lists each
with its size and SHA-256 together with the commit and the run.

=========================== =================================================================
File                        Contents
=========================== =================================================================
``sumbel_kou.gds``          layout with the standard cells merged; the SRAM macros are
                            abstracts without layout
``sumbel_kou.lef``          abstract: outline, signal pins, M9 supply pins, one cover on
                            each of M1 to M5 open around the pins, the real shapes on M6
                            to M8, reserved M6 and M7 tracks open
``sumbel_kou.def``          placed and routed layout, the input of the package's rule check
``sumbel_kou.v``            gate netlist after scan insertion, without taps, fill and decaps
``sumbel_kou_ss.lib``       timing model, func mode, SS (0.63 V, 100 C)
``sumbel_kou_ff.lib``       timing model, func mode, FF (0.77 V, 0 C)
``sumbel_kou_shift_ss.lib`` timing model, shift mode, SS (0.63 V, 100 C)
``sumbel_kou_shift_ff.lib`` timing model, shift mode, FF (0.77 V, 0 C)
``sumbel_kou_ss.spef``      parasitics for SS
``sumbel_kou_ff.spef``      parasitics for FF, the same extraction as SS
``sumbel_kou_func.sdc``     constraints of the func mode
``sumbel_kou_shift.sdc``    constraints of the scan shift mode
``rules/mfg_rules.py``      generator of the manufacturability rules
``rules/mfg_rules.tcl``     the rules, as written by ``mfg_rules.py`` from the kit
``rules/check_rules.tcl``   rule check script
``rules/def_routing.tcl``   routing read-back and clock trace, sourced by ``check_rules.tcl``
``rules/check_report.txt``  rule check of the package's DEF and abstract LEF
``manifest.txt``            commit, run, notes, sizes and digests
=========================== =================================================================

The kit has one extraction rule set, so the SS and FF SPEF files are copies of one
extraction. There is no TT Liberty model. The kit's fakeram macros ship no layout,
so the chip must merge the SRAM layouts into the GDS itself.

The SDC files carry the block's own constraints. Their input and output delays are
given against a reference pin inside the block, the clock pin of the register
nearest the mean clock arrival (section 8). In both modes of run r24 this is
``u_suffix_cmp.win_sfx_req_word[77]$_DFFE_PP_/CLK`` for ``clk`` and
``u_apb.copy_ties[31]$_SDFFE_PN0P_/CLK`` for ``pclk``, the registers that the
sign-off takes at SS. The shift constraints also set the ``SE`` pin of each of the
98 clock gates to don't care (``set_logic_dc``), because with ``SE`` held at 1
OpenSTA passes no rising clock edge through the kit's clock gates (section 10). A
session that reads them gives warning STA-1521 once for each gate, as expected.

The abstract is written by OpenROAD from the real shapes and then reduced by
``scripts/abstract_compact.py``. Below M6 the shapes become one cover of the die on
each layer, open around every pin and out to its edge, so the top reaches a pin
only from outside and never drops a via into the block below M6. The covers carry
the layer's minimum width as their design rule width, since the kit's LEF spaces
obstructions by their drawn width. From M6 up the real shapes are kept, less the
area next to each pin on its own layer, which holds the pin's own wire. The script
reads its output back and fails if an obstruction meets a pin's clearance or a
reserved track.

The Liberty models are written by OpenSTA's ``write_timing_model``, one corner a
session, from the routed database and its extraction, with propagated clocks, no
driving cells and the port budgets counted from the clock pins. That command sets
the constraints' derates aside and gives each clocked output its longest path.
``scripts/model_patch.py`` therefore corrects each model in the same session from
the block's own timing, as follows.

* Every setup and hold check of an input is a table over the data pin's transition
  at 5, 10, 20, 40, 80, 160 and 320 ps, from a strong buffer's edge to the kit's
  ``max_transition``, and each value is the block's margin at that transition with
  its derates in force (5% on cells and nets, 10% on the macros). The clock pins
  drive the block's own clock tree, whose first buffer sets the transition at every
  register, so the tables have no index of the clock pin's transition, and the
  model says so in a comment beside its template.
* The reset inputs keep their whole data delay to the synchronizers, because both
  the block and the top bound them by ``set_max_delay -ignore_clock_latency``.
* In the FF model each clocked output takes its shortest path, so that hold at FF
  is not optimistic. The SS model keeps the longest path, for setup at SS.
* ``VDD`` and ``VSS`` are supply pins (``pg_pin``), not signal inputs.

The top should therefore time setup with the SS model and hold with the FF model.
The output arcs are tables of load. The models leave out the clock pins' own
transition (above), and timing through the SRAMs rests on their typical-only views.

The shift models are written in the same way in shift mode by
``scripts/shift_model.tcl`` (``make shift-views``), one corner a session, with the
clock gates' ``SE`` taken as don't care as in the shift constraints. They have the
arcs of the func models and three combinational arcs that the reset bypass opens
while ``scan_mode`` is 1 (``rst_n`` to ``s_ingest_tready`` and ``m_sorted_tvalid``,
``presetn`` to ``pready``). In run r24 the setup tables of ``rst_n`` and ``presetn``
also differ from the func models', as do, in the SS model, the clock-to-output arcs
of the same three outputs. Every other table agrees with the func model's within
0.001 ps.

``write_timing_model`` gives a combinational arc a table of the output load alone,
timed at an ideal input edge, and the arcs of the reset bypass read up to 46.3 ps
optimistic against the block with 250 ps inputs, so that part 4 of the top-level
read failed in shift mode on 6 port checks at 70 and 250 ps.
``scripts/model_arcs.py`` therefore indexes them by the input's transition as well,
at the seven transitions of the check tables, from the block's longest delay
without derates at each. The arc from ``presetn`` to ``pready`` is a false path in
the constraints, so the block has no timed path to measure, and it keeps its load
index alone. The combinational arcs keep their longest delay in the FF model too,
because the constraints time no hold from the reset pins.

The first package of run r24 was built by ``make handoff HANDOFF_RUN=r24`` of commit
37988bc, in a checkout of its own whose build folder takes run r24's stage files by
links, together with their stage stamps. Make therefore found every stage up to the
finished database current and wrote the views again from run r24's finished database
with the timing models of commit c267ed1. The views step and the two model sessions
took about 14 minutes, and the handoff itself 110 s after them. That package named
``u_emitter.base_copy[2]`` as the reference register of ``clk`` in its mode
constraints, a register chosen on clock arrivals without wires. The package was
therefore built again by ``make handoff HANDOFF_RUN=r24`` of commit 2e5f945, which
reads the views' extraction before it sources the constraints, in the same checkout
with the views current. The two packages differ only in their func and shift SDC
files. The manifest gives the run as r24 and the commit as 2e5f945. ``make handoff``
ended with an error only because the package's rule check fails the clock layer rule
with 78 pieces (section 7.3, r23: 90, r21: 159). The same check finds 0 reserved
tracks blocked in the 62,590 M6 and M7 shapes of the package's abstract (r23:
62,786). Sections 3 to 10 take their figures from the build of run r24.

The package was built a third time by ``make handoff HANDOFF_RUN=r24`` of commit
02972bd, in a checkout of its own whose build folder takes run r24's stage files by
links with their stamps, and the views of the second package by copies with their
stamp. Make found the views current and wrote the two shift models side by side in
1,043 s (SS) and 1,005 s (FF), while other work shared the machine, and the handoff
took 250 s after them. The third package adds the shift models, and its shift SDC
differs from the second package's only in the reference register of ``clk`` and
the 98 ``set_logic_dc`` lines. Every other file is the same as in the second
package. The manifest gives the run as r24 and the commit as 02972bd.

The third package was read as a chip top level reads it, by ``make top-read`` of
commit 02972bd on a card of four blocks at 4 threads, with the card route described
in section 7.4 and part 4 in func and shift mode. The read takes the block's
constraints from the repository and not from the package, and in shift mode it sets
the clock gates' ``SE`` to don't care as the package's shift constraints do. It
passed all five parts in 2,617 s (part 4 in 623 s), while other work shared the
machine. The first package had passed the same read, with part 4 in func mode only,
in 2,050 s (commit 37988bc). The results of the third package's read are given in
the following table.

==== ============================================ ====== =====================================
Part Check                                        Result Figures (run r24)
==== ============================================ ====== =====================================
1    card of four blocks links on LEF and Liberty pass   4 of 4 instances linked
2    pins and directions against the netlist      pass   ``VDD`` and ``VSS`` are ``pg_pin``
3    timing arcs of every port                    pass   652 ports with arcs, 20 without as
                                                         expected
4    model accuracy against the routed block      pass   0 of 650 port checks outside 10 ps
                                                         in each mode at each of four port
                                                         conditions, worst 4.03 ps in func
                                                         and 7.09 ps in shift mode
5    card floorplan and route over the blocks     pass   32 of 32 feedthroughs straight, 0
                                                         router violations, 0 in the checker's
                                                         read-back (section 7.4)
==== ============================================ ====== =====================================

Part 4 times the models and the routed block with its extraction, setup at SS and
hold at FF, under four port conditions: the constraints' own (no input driver and
their 5 fF load), where the margins were measured, and three that no margin was
measured at, with every data input driven by a transition of 12, 70 and 250 ps and
every output loaded with 2, 12 and 40 fF. The transitions lie between the index
points of the check tables. Each mode is timed with its own models and its own
constraints. The figures of the third package on run r24 are given in the following
table, with the worst difference of model against block (positive where the model
is optimistic).

===== ================================ ============ ============ ============ ============
Mode  Condition                        Setup worst  Hold worst   Outside 10   Port
                                       (ps)         (ps)         ps
===== ================================ ============ ============ ============ ============
func  constraints' own                 +0.53        -0.48        0 of 1,300   prdata[21]
func  12 ps inputs, 2 fF outputs       +0.25        -0.23        0 of 1,300   prdata[21]
func  70 ps inputs, 12 fF outputs      +1.10        -0.90        0 of 1,300   prdata[21]
func  250 ps inputs, 40 fF outputs     +4.03        -3.59        0 of 1,300   scan_out[14]
shift constraints' own                 +0.53        -0.48        0 of 1,300   prdata[21]
shift 12 ps inputs, 2 fF outputs       -7.09        -0.23        0 of 1,300   rst_n
shift 70 ps inputs, 12 fF outputs      +1.10        -0.90        0 of 1,300   prdata[21]
shift 250 ps inputs, 40 fF outputs     +4.03        -3.59        0 of 1,300   scan_out[14]
===== ================================ ============ ============ ============ ============

The worst differences fall on clocked outputs at the heaviest load, and in shift
mode with 12 ps inputs on the setup check of ``rst_n``, where the model is
pessimistic. Release 1.4's scalar models, read against run r23's block under the
same four conditions with this part, missed the tolerance on 1,274 port checks, by
up to 65.0 ps at 250 ps. ``scripts/integration_fault.py --fault table``, which moves
the SS model's setup tables of ``m_sorted_tready`` by 25 ps, makes part 4 fail and
name that port on run r24's package. With ``--mode shift`` it moves the same tables
of the shift SS model, and part 4 fails in shift mode on that port at each of the
four conditions (4 port checks outside 10 ps, 342 s).

3 Outline and Pins
==================

3.1 Outline
-----------

The block is a rectangle of 247.296 um by 176.640 um (run r24, 43,682.4 um2), with
its origin at the lower left corner. The core runs from 2.160 to 245.052 um in x and
from 2.160 to 174.420 um in y. The sides are whole multiples of the reserved-track
pitch of 0.256 um (section 7).

3.2 Pin Map
-----------

Ingest pins are on the west edge, sorted output pins on the east edge, and APB,
clock, reset and scan pins on the north edge. The south edge, along the macro row,
has no pins. Every signal pin is a rectangle 0.240 um deep from the die edge, 0.024 um
wide on M4 and M5 and 0.032 um wide on M7. The pins lie on the tracks of their layer,
and the M7 pins keep one free track to each reserved track. The pin positions of run
r24 are given in the following table, as y on the west and east edges and as x on the
north edge, measured at the pin centre.

====================== ===================== ===== ===== ==== =================== ==========
Interface              Port                  Edge  Layer Pins Position (um)       Pitch (um)
====================== ===================== ===== ===== ==== =================== ==========
ingest                 ``s_ingest_tdata``    west  M4    256  88.332 to 173.148   0.336
ingest                 ``s_ingest_tlast``    west  M4    1    173.484
ingest                 ``s_ingest_tready``   west  M4    1    173.820
ingest                 ``s_ingest_tuser``    west  M4    1    174.156
ingest                 ``s_ingest_tvalid``   west  M4    1    174.492
sorted output          ``m_sorted_tdata``    east  M4    256  88.332 to 163.596   0.288
sorted output          ``m_sorted_tkeep``    east  M4    32   163.884 to 173.052  0.288
sorted output          ``m_sorted_tuser``    east  M4    2    173.340 to 173.628  0.288
sorted output          ``m_sorted_tlast``    east  M4    1    173.916
sorted output          ``m_sorted_tready``   east  M4    1    174.204
sorted output          ``m_sorted_tvalid``   east  M4    1    174.492
scan                   ``scan_in``           north M5    16   4.620 to 82.668     5.184
scan                   ``scan_en``           north M5    1    87.852
scan                   ``scan_mode``         north M5    1    93.036
APB                    ``paddr``             north M5    12   99.852 to 105.036   0.480
APB                    ``penable``           north M5    1    105.516
APB                    ``psel``              north M5    1    105.948
APB                    ``pwrite``            north M5    1    106.428
APB                    ``pwdata``            north M5    32   106.908 to 121.452  0.480
reset                  ``presetn``           north M5    1    122.892
clock                  ``clk``               north M7    1    123.280
clock                  ``pclk``              north M7    1    124.304
reset                  ``rst_n``             north M5    1    124.428
APB                    ``prdata``            north M5    32   125.964 to 146.028  0.624
APB                    ``pready``            north M5    1    146.652
APB                    ``pslverr``           north M5    1    147.324
scan                   ``scan_out``          north M5    16   154.572 to 242.412  5.856
====================== ===================== ===== ===== ==== =================== ==========

Bus bits are in ascending order along the edge, bit 0 lowest in y or in x. The pitch
is the median step within the bus, and single steps can differ by one track where a
track is skipped. The west edge holds 260 pins, the east edge 293 and the north edge
119 (run r24). The scan pins of each chain are listed in section 10.

4 Macros
========

The eight SRAM macros stand in one row along the south edge, with a 2 um placement
halo. Their placement in run r24 is given in the following table, with the DEF
orientation (FN is mirrored in x, FS mirrored in y). Macros of a pair face a shared
pin channel. All eight are FIXED.

========================= ================ ============= ====== =================== ===================
Instance                  Master           Size (um)     Orient Lower left (um)     Upper right (um)
========================= ================ ============= ====== =================== ===================
``u_suffix_ram0.u_macro`` fakeram7_256x256 33.25 x 84.00 FN     2.160, 2.160        35.410, 86.160
``u_suffix_ram1.u_macro`` fakeram7_256x256 33.25 x 84.00 N      75.964, 2.160       109.214, 86.160
``u_bank_a_ram0.u_macro`` fakeram_256x128  16.72 x 84.00 FN     109.214, 2.160      125.934, 86.160
``u_bank_a_ram1.u_macro`` fakeram_256x128  16.72 x 84.00 N      146.616, 2.160      163.336, 86.160
``u_bank_b_ram0.u_macro`` fakeram_256x128  16.72 x 84.00 FN     163.336, 2.160      180.056, 86.160
``u_bank_b_ram1.u_macro`` fakeram_256x128  16.72 x 84.00 N      200.738, 2.160      217.458, 86.160
``u_meta_ram0.u_macro``   fakeram_256x64   16.72 x 42.00 N      228.332, 2.160      245.052, 44.160
``u_meta_ram1.u_macro``   fakeram_256x64   16.72 x 42.00 FS     228.332, 44.184     245.052, 86.184
========================= ================ ============= ====== =================== ===================

The macros have a typical timing and power view only. The sign-off applies a 10%
derate each way to their cell delays.

5 Power
=======

5.1 Supply Pins and Straps
--------------------------

The block's supply pins are its VDD and VSS straps on M9, which run the height of the
core. The top-level grid connects to them. The straps of run r24 are given in the
following table.

===== ===== ====== ========== ========== ====================== ================
Net   Layer Straps Width (um) Pitch (um) Centres in x (um)      Extent in y (um)
===== ===== ====== ========== ========== ====================== ================
VDD   M9    12     1.600      20.480     7.316 to 232.596       1.160 to 175.420
VSS   M9    12     1.600      20.480     17.556 to 242.836      1.160 to 175.420
===== ===== ====== ========== ========== ====================== ================

VDD and VSS alternate every 10.24 um. Below them an M8 strap of 0.120 um runs over
every cell rail (0.270 um pitch) from 1.160 to 246.052 um in x, and via stacks in 97
columns (5.12 um pitch per net) join the M8 straps to the rails and to the M4 supply
stripes of the macros. M8 and M9 over the block belong to the block's grid, and the
abstract shows their shapes as obstructions. The stacks clear the reserved M6 and M7
tracks (section 7).

5.2 Static Drop
---------------

The block's static drop limit is 2% of the supply on each rail, measured from its M9
pins to the cells. The specification sets the load for this limit as each macro at
full load (8.2 mW for the eight macros) at 0.63 V, which is 12.6 mV on each rail. The
limit is the block's share only. The drop of the top-level grid up to the M9 pins adds
to it, so the chip's budget must hold both.

The drop at the specification's load is analysed by ``make static-drop``
(scripts/static_drop.tcl), which ``make signoff`` runs among its own checks after the
sign-off command. It runs OpenROAD's power grid analysis on the finished database and
its extraction at SS, with VDD at 0.63 V. The standard cells take the power that
OpenSTA gives them at SS with the workload activity written by the sign-off run, and
each macro takes its full-load figure from the specification's table in place of its
Liberty power. Each rail is fed at its 12 M9 pin shapes as ideal sources. The report
in build/static_drop gives the worst drop of each rail at a cell or macro terminal,
with the instance and its location, and the power analysed. The check fails when a
rail exceeds 2% of 0.63 V, and also when an input is missing, more than 1% of the
pins take no workload activity, the macros differ from the table or the analysis
does not complete. ``STATIC_DROP_ACTIVITY`` names another activity file.

On run r24 the check passed on both rails. The cells took 17.40 mW from OpenSTA at
SS (run r23: 18.49 mW) and the macros 8.20 mW at full load, 25.60 mW in all. The
full-load figure replaces the power of the macros' Liberty views, which was 18.29 mW
on run r23. The drop of each rail on run r24 is given in the following table (run
r23: 3.87 mV on VDD and 3.70 mV on VSS).

===== ========== =======
Net   Drop (mV)  Drop
===== ========== =======
VDD   3.87       0.613%
VSS   2.98       0.473%
===== ========== =======

The sign-off also analyses the static drop, with ideal supplies on the 12 M9 pin
shapes of each net, at 0.7 V and with the power of the workload test at TT (47.1 mW
in all on run r24, r23: 48.5 mW). The sign-off's figure ``macro_power_mw`` puts
27.1 mW of it in the macros, which is the 18.9 mW of the eight macro instances in the
power report's instance table plus the 8.2 mW that the sign-off limits add for them
(``power.macro_mw``). The results of run r24 are given in the following table.

===== ========== ======= ======================================================
Net   Drop (mV)  Drop    Worst point
===== ========== ======= ======================================================
VDD   4.27       0.610%  ``clkbuf_sram_u_meta_ram1_u_macro`` (197.802, 44.55)
VSS   3.36       0.480%  ``clkbuf_sram_u_bank_b_ram0_u_macro`` (182.682, 85.86)
===== ========== ======= ======================================================

Note that the macros' typical power view alone gives them more power on the workload
(18.9 mW) than the specification's full-load figure (8.2 mW). Both figures rest on
the typical view and are estimates.

6 Clocks
========

``clk`` (1.25 ns) and ``pclk`` (10 ns) are independent clocks and need no phase
relation. Both enter on M7 at the middle of the north edge. The block's
constraints set a clock transition of 60 ps at every corner, on every pin of both
clock networks. In run r24 the worst register clock transition at TT is 46.7 ps
(run r23: 43.0 ps), and none of the 19,501 register clock pins exceeds 60 ps, but
the input of ``clk``'s root buffer on the port's own net, ``clkbuf_0_clk/A``,
switches in 60.0 ps at SS, over the limit (the clock report on trial r26's database
before the port round, whose stages repeat r24's figures). The flow puts
``clkbuf_port_clk`` beside the ``clk`` pin. In trial r27, signed off, every clock
pin is within 60 ps at TT, SS and FF (worst 49.5 ps at SS, at a register clock pin;
``clkbuf_0_clk/A`` 35.4 ps at SS in the flow's extraction), and ``clk``'s mean
register arrival is 289.6 ps at SS, 220.8 ps at TT and 181.7 ps at FF, 1.2, 3.9 and
5.4 ps later than in r24; ``pclk``'s is r24's. The tables below are r24's. The
package of trial r27 is not made.

The clock insertion delay of run r24 from each clock pin to the register clock pins
is given in the following table, from ``make clock-report`` (scripts/clock_report.tcl)
on the finished database and its extraction, in func mode with the constraints'
driving cells and derates (late arrival, 5% late derate).

====== ======== ========== ========= ========= ========= ===========
Corner Clock    Registers  Min (ps)  Mean (ps) Max (ps)  Spread (ps)
====== ======== ========== ========= ========= ========= ===========
SS     ``clk``  19,233     260.5     288.4     322.7     62.2
TT     ``clk``  19,233     194.3     216.9     241.7     47.4
FF     ``clk``  19,233     157.4     176.3     201.4     44.0
SS     ``pclk`` 268        126.4     133.7     139.5     13.1
TT     ``pclk`` 268        95.1      100.4     105.0     9.9
FF     ``pclk`` 268        77.5      81.4      85.4      7.9
====== ======== ========== ========= ========= ========= ===========

The same figures without derates, from a session of ``integration_latency.tcl`` on
the same database of run r24, are given in the following table. The top's clock
tree should be balanced against the mean register arrival, because the port budgets
are measured from it (section 8).

====== ======== ========= ========= =========
Corner Clock    Min (ps)  Mean (ps) Max (ps)
====== ======== ========= ========= =========
SS     ``clk``  235.0     274.6     307.3
TT     ``clk``  176.2     206.6     230.2
FF     ``clk``  142.9     167.9     191.8
SS     ``pclk`` 115.4     127.4     132.9
TT     ``pclk`` 86.8      95.6      100.0
FF     ``pclk`` 70.8      77.5      81.3
====== ======== ========= ========= =========

In the first table all three figures are late arrivals. In the second, Min is the
earliest early arrival and Mean and Max are taken over the late arrivals. The SRAM
clock pins are sinks of the same tree and arrive ahead of the registers, against a
target of 100 ps ahead of the registers' mean at SS with a tolerance of 20 ps.
In run r24 the eight macros arrive 92.7 to 107.3 ps ahead at SS, all within the
tolerance, so ``make clock-report`` passes on run r24 (run r23: 85.8 to 105.4 ps, run
r21: 76.6 to 103.2 ps, with ``u_bank_b_ram0`` and ``u_bank_b_ram1`` outside the
tolerance). The clock stage chooses the taps against the mean of all registers under
``clk``, gated and ungated, which is the mean that the report takes (Sumbel-KOU
Specification, section 12). In run r23, once the clock gates were settled, the stage
aimed the SRAM clocks again at 93 ps ahead of that mean, and on its estimate they
were then 85.3 to 98.3 ps ahead. From that estimate to sign-off the eight macros of
run r23 moved by -7.1 to +13.7 ps against the mean. The two metadata macros are
clocked through a branch of their own and arrive 107.3 ps (``u_meta_ram0``) and
104.0 ps (``u_meta_ram1``) ahead at SS (run r23: 105.4 and 102.1 ps, run r21: 95.2
and 92.2 ps). In run r23 ``u_suffix_ram0`` was given a branch of its own when the
SRAM clocks were aimed again. The arrivals of run r24 at the SRAM clock pins, from
the same report with the constraints' derates, are given in the following table.
Each macro is ahead of the registers by the difference between its arrival and the
register mean of ``clk`` at the same corner in the first table.

========================= ============= ============= =============
Macro                     Arrival at SS Arrival at TT Arrival at FF
========================= ============= ============= =============
``u_suffix_ram0.u_macro`` 193.5 ps      145.2 ps      117.5 ps
``u_suffix_ram1.u_macro`` 183.5 ps      136.7 ps      109.7 ps
``u_bank_a_ram0.u_macro`` 193.7 ps      147.7 ps      121.6 ps
``u_bank_a_ram1.u_macro`` 195.7 ps      149.5 ps      123.3 ps
``u_bank_b_ram0.u_macro`` 187.0 ps      140.2 ps      114.2 ps
``u_bank_b_ram1.u_macro`` 188.5 ps      141.6 ps      115.6 ps
``u_meta_ram0.u_macro``   181.0 ps      139.9 ps      116.7 ps
``u_meta_ram1.u_macro``   184.4 ps      143.5 ps      120.5 ps
========================= ============= ============= =============

The tap chains balance the clock gates against the ungated registers. On the
finished database of run r24 the gated registers arrive 1.6 ps after the ungated
ones at SS (mean 289.1 against 287.5 ps), where on run r23 they arrived 12.6 ps
after.

The Liberty views carry the clock tree path arcs of the following table (run r24,
rise / fall). Each arc is the block's clock arrival without derates and without a
driving cell on the clock pin, the maximum taken over the registers and the minimum
over every sink, the SRAM macros included. A session on the database of run r13
with the driving cell removed gave 130.1 and 283.6 ps for ``clk`` and 95.4 and 112.5 ps
for ``pclk`` at SS, exactly the arcs of run r13. The insertion delay tables above
include the ``BUFx4_ASAP7_75t_L`` that the constraints put on the clock pins, which
accounts for the difference between them and the arcs.

====== ======== ====================== ======================
Corner Clock    min_clock_tree_path    max_clock_tree_path
====== ======== ====================== ======================
SS     ``clk``  136.3 / 146.5 ps       275.8 / 297.3 ps
SS     ``pclk`` 92.4 / 100.7 ps        109.0 / 118.8 ps
FF     ``clk``  89.4 / 91.9 ps         179.6 / 186.6 ps
FF     ``pclk`` 61.3 / 62.9 ps         71.5 / 73.6 ps
====== ======== ====================== ======================

A top level that times the block from its Liberty models adds the delay of its own
clock driver to these arcs, so the driver must be counted only once when the arcs are
compared with the tables. The mean register arrival, against which the top's clock
tree is balanced, is given only in the tables, and it includes the delay of
``BUFx4_ASAP7_75t_L``.

The pin capacitance is 14.76 fF on ``clk`` and 11.71 fF on ``pclk`` at SS, and 15.67 fF
and 12.17 fF at FF. These four figures are those of the Liberty views of run r23.

7 Routing over the Block
========================

7.1 Reserved Tracks
-------------------

Every fourth M6 track and every fourth M7 track across the block is reserved for the
chip's top-level routing and is empty in the block's layout, power included. The
reserved tracks are given in the following table, from the rules file that
``mfg_rules.py`` writes from the kit.

===== ========== ==================== ========== ========== ===============
Layer Direction  Centre lines (um)    Kit pitch  Wire width Tracks on block
===== ========== ==================== ========== ========== ===============
M6    horizontal y = 0.016 + 0.256n   0.064 um   0.032 um   690
M7    vertical   x = 0.016 + 0.256n   0.064 um   0.032 um   966
===== ========== ==================== ========== ========== ===============

The positions count from the block origin. A top-level wire on a reserved track at
the kit's width and spacing (0.032 um each) keeps clear of every block shape, and
breaks no rule of the kit's LEF against them, and on run r24 the kit's KLayout deck
finds no added marker either (section 7.4). The abstract LEF shows the reserved
tracks open and blocks the remaining M6 and M7 tracks with obstructions taken from
the real shapes.

7.2 Rule Check on the Package
-----------------------------

The package contains the rule generator, the rules it wrote and the check. The rules
can be regenerated from the kit and compared with the delivered ones, which should
differ at most in the kit path of their header:

.. code-block:: sh

   cd build/handoff
   python3 rules/mfg_rules.py --out /tmp/rules --platform $FLOW_HOME/platforms/asap7
   diff /tmp/rules/mfg_rules.tcl rules/mfg_rules.tcl

The check reads the rules from ``MFG_RULES``, a database from ``CHECK_DB`` and an
abstract from ``CHECK_LEF``, and needs at least one of the last two. It sources
``def_routing.tcl`` from its own folder. It exits with 1
on any violation or any input it cannot read. The check of the abstract alone, which
covers what the chip relies on, runs as follows:

.. code-block:: sh

   env MFG_RULES=rules/mfg_rules.tcl CHECK_LEF=sumbel_kou.lef \
       openroad -exit rules/check_rules.tcl

The full check also reads a database of the package's DEF, which must first be
written in an OpenROAD session that reads the kit's technology LEF, the L and SL
cell LEFs and the three fakeram LEFs, then ``read_def sumbel_kou.def`` and
``write_db``. ``make handoff`` does this with scripts/handoff.tcl, which is not in
the package, and then runs:

.. code-block:: sh

   env MFG_RULES=build/handoff/rules/mfg_rules.tcl CHECK_DB=build/handoff_check/sumbel_kou.odb \
       CHECK_LEF=build/handoff/sumbel_kou.lef openroad -exit build/handoff/rules/check_rules.tcl

Its output is ``rules/check_report.txt``. The check reports padding violations,
shapes on or within spacing of a reserved track, clock wires off M6 and M7 above the
leaf level, and reserved tracks blocked in the abstract. The requirement is zero of
each.

7.3 Result on Run r24
---------------------

The check of run r24 (``make rules-check`` on the finished database and its
abstract) printed:

.. code-block:: text

   check_rules: padding             0 violations among 27500 padded cells
   check_rules: reserved track      0 shapes on or within spacing of a reserved M6 or M7 track
   check_rules: clock layers       78 wires off M6/M7 on 40 nets, of 313 clock nets above the leaf level (313 routed)
   check_rules: FAIL clock layers: 78 wires
   check_rules: abstract LEF       0 reserved tracks blocked, in 62590 M6 and M7 shapes
   check_rules: FAILED (1)

The reserved tracks are clear in the layout and open in the abstract, and no cell
lacks its padding. The clock layer rule fails, with 78 wire pieces on 40 of the 313
clock nets above the leaf level, of which 3 lie on M2, 7 on M3, 19 on M4 and 49 on
M5 (run r23: 90 pieces on 41 of 353 nets, run r21: 159 on 46 of 328, run r20b: 74,
run r17b: 311). All 78 pieces were left by the clock route of run r24. The clock
rounds of the ECO stage split no clock net and added no piece. In run r23 they split
one gated leaf net (``clkbuf_gate_74_1_net``, at 52.9 ps) and added no piece either,
whereas in run r21 they added 61 to the 98 that its clock session left. That rule
concerns the block's clock routing and not the tracks that the chip uses. It stays
pending with thirteen methods recorded, so the block is signed off by the sign-off
command but not as a whole. The check in the package of run r24 reads the package's
DEF and abstract and gives the same result, so ``make handoff`` ends with an error
after writing the package.

7.4 Route over the Block at a Top Level
---------------------------------------

Part 5 of the top-level read (section 2) places four blocks on a card and routes 60
nets over them. Each of the 32 feedthroughs is a planned route on a reserved M6 or M7
track, drawn straight from port to port before detailed routing, and the router
routes the rest and checks everything. Left to itself, the router had taken 12 of
the 32 off their track for short stretches on run r14's package, although its
checker finds no violation with all of them straight, so a chip that routes its
reserved-track nets itself should draw them on their tracks the same way. In the
read of run r23's package, the card routed 60 nets with 0 router violations, 0
unrouted nets, every feedthrough straight on its track, no M6 or M7 shape over a
block off a reserved track, and 0 violations from the router's checker on the card
read back from its database. The read of run r24's package is given in section 2.

The kit's KLayout deck judges the real layout more strictly. ``make reserved-drc``
runs its M6, M7, V6 and V7 sections on the block's GDS (the package's with
``RESERVED_FROM=handoff``) as it is and with a wire on every reserved track across
the die. On the layout of run r24, with 690 wires on M6 and 966 on M7, the check
passed and the wires add no marker. On run r23 the block alone had one marker in
these sections (``V7.M8.AUX.2``), which the wired layout repeated, and no ``M6.S.3``
marker.

On run r14 the wires added 12 ``M6.S.4`` markers (tip-to-tip spacing between M6 on
adjacent tracks, 40 nm) at four places. At each place a power stack's M6 landing,
which lies at rail height off the track grid, was 40 to 46 nm across from a signal
wire that ended less than 40 nm beyond the landing. The deck requires 40 nm between
such ends up to 48 nm across, and the router's end-of-line rule covers 40 nm only.
The route stage now blocks every M6 track at 40 to 48 nm from a landing, along the
landing and 8 nm beyond (``line_ends::keep_out``). In run r23 the clock session
placed 1,240 such keep-outs on 40 tracks, and with them the block showed no
``M6.S.3`` marker. On run r24 the chip wires add no ``M6.S.4`` marker. No M7, V6
or V7 rule is broken by the chip wires, and the deck's M7 tip-to-tip rules cannot
report a wire on the M7 track grid.

8 Port Budgets
==============

The external delays of the constraints are the share of each cycle left to the top
level, in func mode at SS. They are measured from the mean clock arrival at the
block's registers, which the constraints take as the clock pin of the register
nearest that mean. The budgets are given in the following table.

=============================================== ====== ======== ======================== ==========
Ports                                           Dir    Clock    Max delay (ps)           Min (ps)
=============================================== ====== ======== ======================== ==========
``s_ingest_tdata``, ``tvalid``, ``tlast``,      in     ``clk``  560                      0
``tuser``
``s_ingest_tready``                             out    ``clk``  560                      0
``m_sorted_tdata``, ``tkeep``, ``tuser``,       out    ``clk``  500                      0
``tvalid``, ``tlast``
``m_sorted_tready``                             in     ``clk``  500                      0
``paddr``, ``psel``, ``penable``, ``pwrite``,   in     ``pclk`` 4,000                    0
``pwdata``
``prdata``, ``pready``, ``pslverr``             out    ``pclk`` 4,000                    0
``scan_in[14:0]``, ``scan_out[14:0]``           both   ``clk``  500 func, 4,000 shift    0
``scan_in[15]``, ``scan_out[15]``               both   ``pclk`` 4,000                    0
=============================================== ====== ======== ======================== ==========

For an input, the top's path from its launching register's clock to the block's pin
must fit in the max delay at SS, and for an output, the path from the block's pin to
the top's capturing register, setup included, must fit in it. Both are counted from
a clock edge at the block's mean register arrival, so the top's clock at its port
registers must be balanced to that arrival (section 6). The min delay of 0 means the
block meets hold with no delay outside it, and the top's path must not arrive before
that clock edge. The constraints drive every input with ``BUFx2_ASAP7_75t_L``, drive
the clock pins with ``BUFx4_ASAP7_75t_L`` and load every output with 5 fF. The
block's own timing assumes these, and the Liberty models cover other drivers and
loads. Setup uncertainty is 35 ps and hold uncertainty 10 ps in
every mode.

In run r24 the port registers of ``clk`` lie within 22.7 ps of the mean arrival at
SS (run r23: 28.5 ps), against a limit of 62.5 ps. The remaining port figures come
from run r23, in which the 1,388 port registers of ``clk`` lay within 20.6 ps of the
mean at TT and 15.7 ps at FF, and the 69 of ``pclk`` within 3.3 ps at SS. The worst
output setup slack of run r23 is 321 ps at SS (``s_ingest_tready``) and its worst
output hold slack 41 ps at FF (``m_sorted_tdata[80]``).

The resets have no budget. They take an input delay of 0, and the path from each
reset pin to its synchronizers is bounded to 1,250 ps with no hold check. The fall of
``pready`` with ``presetn`` is a false path. ``scan_en`` and ``scan_mode`` are static in
every mode and are held by case analysis.

9 Resets
========

Each reset may be asserted and released at any time, asynchronously to both clocks,
and must be held low for at least 80 ns (8 ``pclk`` periods) with both clocks running.
The core registers use synchronous resets, so a reset with a stopped clock is not
complete. Both resets together put the block into its power-up state, and their
releases may come in either order. At power-up the top must start both clocks,
assert both resets, hold them for 80 ns and release them.

After its release, ``rst_n`` opens the ingest port with the fourth ``clk`` rising edge
(``s_ingest_tready`` rises unless ``CTRL.HOLD`` is 1), and ``pready`` rises within 3
``pclk`` cycles of the release of ``presetn``. Counters and ``STATUS`` read their
cleared values within 1 us. The effect of each reset alone is given in the
Sumbel-KOU Specification, section 9.2.

10 Scan
=======

The block has 16 scan chains of SDFH scan flip-flops, stitched after placement and
ordered again by clock group after the clock tree. The two modes and the pins they
hold are given in the following table.

======= ============ ============ ============= ============= =============================
Mode    ``clk``      ``pclk``     ``scan_en``   ``scan_mode`` Held
======= ============ ============ ============= ============= =============================
func    1.25 ns      10 ns        0             0             ``scan_en`` and ``scan_mode``
shift   10 ns        10 ns        1             1             ``scan_en`` and ``scan_mode``
======= ============ ============ ============= ============= =============================

While ``scan_mode`` is 1 the reset synchronizer outputs follow the reset pins, every
SRAM chip enable is held low and the clock gates are enabled on their test enable.
The ten synchronizer flip-flops stay out of the chains. The chains of run r24 and
their pins, all on M5 on the north edge, are given in the following table. An
inverting chain delivers the bit shifted in inverted at ``scan_out``.

====== ======== ====== =========== ======================= ========================
Chain  Clock    Flops  Inverting   ``scan_in`` x (um)      ``scan_out`` x (um)
====== ======== ====== =========== ======================= ========================
0      ``clk``  1281   yes         4.620                   154.572
1      ``clk``  1282   no          9.804                   160.428
2      ``clk``  1282   no          14.988                  166.284
3      ``clk``  1282   no          20.220                  172.140
4      ``clk``  1282   no          25.404                  177.996
5      ``clk``  1281   yes         30.636                  183.852
6      ``clk``  1282   no          35.820                  189.708
7      ``clk``  1282   no          41.004                  195.564
8      ``clk``  1282   no          46.236                  201.420
9      ``clk``  1282   no          51.420                  207.276
10     ``clk``  1281   yes         56.652                  213.132
11     ``clk``  1282   no          61.836                  218.988
12     ``clk``  1282   no          67.020                  224.844
13     ``clk``  1282   no          72.252                  230.700
14     ``clk``  1282   no          77.436                  236.556
15     ``pclk`` 264    no          82.668                  242.412
====== ======== ====== =========== ======================= ========================

The chains hold 19,491 flip-flops in all (run r24). ``make scan-shift`` shifted a
pattern through every chain of the finished database of run r24 in a gate-level
simulation, with ``rst_n`` and ``presetn`` held high and ``pclk`` a quarter period
behind ``clk``. All 16 chains passed, and so did the check that every scan flop lies
on a chain (17 passed, 0 failed). The shift mode meets setup and hold at SS, TT and
FF in the sign-off of run r24 (worst setup slack 69.0 ps at SS against 60.5 ps in
run r23, worst hold slack 10.0 ps at FF).

The clock gates are the kit's ``ICGx1_ASAP7_75t_L`` to ``ICGx5_ASAP7_75t_L`` (98 in
run r24), with ``scan_en`` on their ``SE`` pin. The kit's Liberty times ``CLK`` to
``GCLK`` by three timing groups, which read as follows in every ICG cell, corner and
flavour (values left out).

.. code-block:: text

   cell (ICGx1_ASAP7_75t_L) {
     clock_gating_integrated_cell : latch_posedge_precontrol;
     statetable ("CLK ENA SE", "IQ") { ... }
     pin (GCLK) {
       clock_gate_out_pin : true;
       state_function : "CLK & IQ";
       timing () {
         related_pin : "CLK";
         sdf_cond : "(ENA) | (~ENA & SE)";
         timing_sense : positive_unate;
         timing_type : combinational_fall;
         when : "(ENA) + (!ENA * SE)";
         cell_fall ... fall_transition ...
       }
       timing () {
         related_pin : "CLK";
         sdf_cond : "(~ENA & ~SE)";
         timing_sense : positive_unate;
         timing_type : combinational_fall;
         when : "(!ENA * !SE)";
         cell_fall ... fall_transition ...
       }
       timing () {
         related_pin : "CLK";
         timing_sense : positive_unate;
         cell_rise ... rise_transition ... cell_fall ... fall_transition ...
       }

Only the third group, which has no condition, carries the rising edge. OpenSTA turns
a group without a condition off wherever another group between the same pins has a
``when`` that evaluates to 1 under the constants in force. In shift mode ``scan_en``
is held at 1, so ``(ENA) + (!ENA * SE)`` is 1 at every gate and only falling edges
reach ``GCLK``. The gated registers, which all capture on the rising edge, are then
left out of every check and of the mean clock arrival. Setting
``sta_cond_default_arcs_enabled`` to 0 does not help, because it turns every group
without a condition off.

``scripts/clock_gate_arcs.tcl`` shows this on one gate and one register. Run from
the repository root by ``sta -no_splash -exit scripts/clock_gate_arcs.tcl`` with the
kit's SS LVT Liberty, it gives the following lines, shortened, for ``SE`` held at 1
and then for ``SE`` held at 1 with the gate's ``SE`` set to don't care.

.. code-block:: text

   clock_gate_arcs: SE at 1 (scan_en by case analysis)
   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 11.22:11.86
     v -> v 11.05:11.57
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 11.15:11.68
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 11.05:11.57
   No paths found.
   u_gate CLK GCLK constant SE=1
   clock_gate_arcs: SE at 1, the gate's SE taken as don't care
   CLK -> GCLK combinational
   Warning 1521: propagated logic value 1 differs from constraint value of X on pin u_gate/SE.
     ^ -> ^ 11.22:11.86
     v -> v 11.05:11.57
   u_reg/D (DFFHQNx1_ASAP7_75t_L)        985.46    0.00  985.46 (MET)

The cause lies in the kit's Liberty, but the constraints can answer it. The
package's shift constraints, the shift models' sessions and the shift mode of the
top-level read's part 4 set the ``SE`` pin of every clock gate to don't care
(``set_logic_dc``) before the constraints are sourced. The condition is then
unknown and no longer 1, so the rising arc stays in force. With ``SE`` taken as
don't care, the register nearest the mean, which the port budgets of ``clk`` count
from, is ``u_suffix_cmp.win_sfx_req_word[77]`` in place of
``u_window.skid_suffix[7]``. The sign-off reads the kit's sequential Liberty with
the ``when`` of the first group removed, which also leaves the rising arc in force,
and takes the same register. No data input reaches a clock gate's ``ENA`` pin, so
the gates' enable checks, which ``SE`` at 1 turns off and don't care leaves on,
change no port figure.

The shift constraints of the second package (``SE`` at 1) and of the third (``SE``
don't care) were each read back in an OpenROAD session with the kit's SS Liberty,
the routed database of run r24 and the views' extraction. The figures are given in
the following table beside those of the sign-off of run r24 in shift mode at SS.

======================================= ============ ================= ========
Figure                                  ``SE`` at 1  ``SE`` don't care Sign-off
======================================= ============ ================= ========
``clk`` registers with a rising arrival 8,915        19,233            \-
mean ``clk`` arrival (ps)               268.11       267.86            \-
worst setup slack (ps)                  +68.74       +68.99            +69.0
worst hold slack (ps)                   +16.35       +16.11            +16.1
======================================= ============ ================= ========

11 Stream Obligations
=====================

The ingest DMA and the flush writer have these obligations:

* The DMA sends each put as one frame with TLAST on its last beat, and sets the flush
  flag only on a TLAST beat.
* The DMA holds each beat stable while ``s_ingest_tready`` is low.
* Whenever ``rst_n`` asserts, the DMA abandons its open frame and restarts with a
  header beat.
* Whenever ``rst_n`` asserts, the flush writer discards its open batch, that is every
  entry received since the last ``m_sorted_tlast`` beat.
* The flush writer passes the entries flagged in ``m_sorted_tuser`` to the host, which
  orders them itself.

The flush writer may stall ``m_sorted_tready`` for any time. A long stall holds the
ingest port of the next batch, but loses no entry.

12 Estimates and Open Items
===========================

The SRAM macros have a typical timing and power view only, and the same view is read
at every corner. The following figures rest on it and are estimates:

* the SS and FF Liberty models, wherever a path inside the block touches a macro,
* the SRAM clock arrivals and the insertion delay figures of section 6 at the SRAM
  clock pins,
* the block's power (47.1 mW at TT on the workload in run r24, 27.1 mW of it in the
  macros by the sign-off's figure ``macro_power_mw``) and the static drop of
  section 5.2,
* the hold of the macro inputs, which the SRAM clock advance is sized for.

The port budgets themselves do not depend on the macro views, but the block's paths
behind the ports have not been traced for macro arcs on run r24. The top-level
owner should keep margin on paths to and from the block until characterized macro
views exist.

The following items are open or were not checked on run r24:

* Run r24 is signed off by the sign-off command but not as a whole. The rule check
  of the requirements fails the clock layer rule with 78 wire pieces off M6 and M7
  on 40 of the 313 clock nets above the leaf level. The clock route left all of
  them, and the ECO stage added none. The rule stays pending with thirteen methods
  recorded (section 7.3).
* No dynamic drop analysis was run, and the electromigration figures of the drop
  analyses were not checked against a limit.
* There is no TT Liberty view and no capture-mode constraint, so test capture timing
  is not covered.
* A top level that times the shift mode with the kit's Liberty needs the shift
  constraints' ``set_logic_dc`` on the clock gates' ``SE`` pins, or it sees no rising
  clock at the gated registers (section 10).
* The scan shift was simulated only with both resets released.
* The GDS has no SRAM layout. The sign-off DRC runs with the macros as black boxes
  and passed on run r24. Its counts are those of run r23, on which it ran 258 rules
  on 90 of the die's 450 windows and judged 0 markers, leaving aside 37,401 markers
  in 12 rules that stock blocks also break. ASAP7 has no LVS deck, so the sign-off
  traced metal and vias to the cell pins without device extraction. The kit has no
  antenna rules.

13 Regenerating the Figures
===========================

``integration_figures.py`` prints every run-dependent table of these notes from a
build folder. Each table names the run and the file it comes from, and a missing
input makes the script fail and name it. It is run from the repository root as
follows:

.. code-block:: sh

   python3 scripts/integration_figures.py --build build/sumbel_kou --run r24 \
       --signoff build/signoff/sumbel_kou/report.json \
       --latency build/latency/ss.log --latency build/latency/tt.log --latency build/latency/ff.log

The sources of the tables are given in the following table.

========================== ====================================================================
Figures                    Source
========================== ====================================================================
outline, pin map           SIZE and PIN shapes of views/sumbel_kou.lef
supply straps              PIN VDD and PIN VSS of views/sumbel_kou.lef
macro placement            COMPONENTS of 6_final.def, sizes from the kit's macro LEFs
scan chains                scan_chains_4_cts.txt, pins from views/sumbel_kou.lef
Liberty clock tree paths   views/sumbel_kou_ss.lib and views/sumbel_kou_ff.lib
clock insertion delay      ../clock_report/{ss,tt,ff}.log of ``make clock-report``
underated insertion delay  logs of ``integration_latency.tcl``, one corner each
sign-off clock arrival     ``clock_arrival_*`` figures of the sign-off's report.json
rule check                 logs/rules_6_final.log and logs/rules_abstract.log
static drop, sign-off      ``ir`` check of the sign-off's report.json
static drop, spec. load    static_drop.rpt of ``make static-drop``, not read by the script
========================== ====================================================================

The insertion delay without derates comes from an OpenSTA session on the finished
database and its extraction, one corner a session:

.. code-block:: sh

   for corner in ss tt ff; do
       env LATENCY_DB=build/sumbel_kou/6_final.odb LATENCY_SPEF=build/sumbel_kou/6_final.spef \
           LATENCY_CORNER=$corner openroad -no_init -no_splash -threads 2 -exit \
           -log build/latency/$corner.log scripts/integration_latency.tcl
   done

Each session took about one minute on run r14. Figures not printed by the
script, such as the slack, skew and power of the sign-off, are taken from the
sign-off's report.json and the run record.
