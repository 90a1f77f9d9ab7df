===========================
r14 Clock Layer Trial r14e
===========================

Trial r14e is a fourth attempt at the clock layer rule, on run r14's finished ECO
database with its extraction, 8 threads, with a script kept outside the repository.
The script traced the upper clock nets as the rule check traces them
(``scripts/def_routing.tcl``) and found the same 228 nets with 583 pieces below M6.
It destroyed their wires, rewrote their guides (``clock_guides::rewrite``) and ran
the detailed router with its layer range held to M6 and M7
(``set_routing_layers -signal M6-M7``), so that no new wire could lie below M6.

The router stopped in its first pass, because it could not reach the clock buffers'
M1 pins without the lower layers:

.. code-block:: text

   trial: 228 upper clock nets with 583 pieces below M6
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_5_10__leaf_clk_regs in worker of routeBox ( 7980 143640 ) ( 11970 147630 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clkbuf_split_18_net in worker of routeBox ( 15960 143640 ) ( 19950 147630 ).
   ...
   Error: trial.tcl, 70 DRT-0255

The router's range is one setting for every net and covers pin access as well, so
it cannot keep only the routing of the upper clock nets off M2 to M5. With the range
left open, the guides alone left 553 to 583 pieces (runs r13 and r14). The item stays
pending with its best figure of 225 (trial r11c).
