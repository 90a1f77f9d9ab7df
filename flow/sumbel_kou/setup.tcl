# ============================================================================
# setup.tcl
# Sumbel-KOU block settings by flow stage
# ============================================================================

# Design
set settings(name)              sumbel_kou
set settings(sdc)               constraints/sumbel_kou.sdc
set settings(macros)            {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set settings(threads)           8

# ============================================================================
# Libraries
# ============================================================================

# LVT is the base flavour, SLVT only where repair needs it
set settings(vt_base)           L
set settings(vt_fast)           SL
set settings(vt_fast_limit)     0.32
set settings(corners)           {ss ff}
set settings(setup_corner)      ss
set settings(hold_corner)       ff

# The platform's weak x1p and xp cells are barred. DFFHQx4 and DFFLQx4 have
# no scan twin, so flops must map to DFFHQN.
set settings(dont_use) {
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
}

# ============================================================================
# Synthesis
# ============================================================================

set settings(window_depth)      8
set settings(synth_period)      1250
set settings(synth_dont_use)    {SDF* ICG*}
set settings(tie_high)          {TIEHIx1_ASAP7_75t_L H}
set settings(tie_low)           {TIELOx1_ASAP7_75t_L L}
set settings(port_buffer)       {BUFx2_ASAP7_75t_L A Y}
set settings(synchronizers)     {kou_sync kou_reset_sync}

# ============================================================================
# Scan
# ============================================================================

set settings(scan_chains)       16
set settings(scan_pclk_chain)   15
# Order of the chains after the tree. subtree: the chains of a clock take
# their flops by clock group, the registers of a gated subtree or of an
# ungated leaf net in one run; leaf: each chain keeps the flops of its
# stripe, in runs of one leaf net each.
set settings(scan_order)        subtree

# Flop and its scan twin, same drive
set settings(scan_twins) {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

# Handshake stages of the register file that are written inline, not as
# kou_sync instances (flop name patterns)
set settings(synchronizer_flops) {}

# ============================================================================
# Floorplan
# ============================================================================

set settings(utilization)       56
set settings(aspect_ratio)      [expr {1.0 / 1.4}]

# ============================================================================
# Placement
# ============================================================================

set settings(place_density)     0.64
set settings(signal_layers)     M2-M7

# ============================================================================
# Clock tree
# ============================================================================

set settings(clock_layers)      M6-M7
set settings(clock_root_buffer) BUFx24_ASAP7_75t_L
set settings(clock_buffers)     {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set settings(clock_cluster)     20
# The leaf buffer of the ungated tree. The tree builder's own choice was
# BUFx12f, with an internal energy of 1.05 a transition against 0.76 for
# BUFx8 and an input of 2.44 fF against 0.88: with BUFx8 the clock network
# read 0.97 mW less at global route on the workload's activity, its leaf nets
# stayed within 44.3 ps at SS, and the other figures met the bar of the clock
# trials (trial r22j against r22h)
set settings(clock_sink_buffer) BUFx8_ASAP7_75t_L
set settings(clock_diameter)    40
set settings(clock_trunk_levels) 3

# Under each clock gate: a root buffer and leaf buffers of up to this many
# registers, twice the tree's cluster size for twice the sink buffer's drive
set settings(clock_gate_buffer) BUFx24_ASAP7_75t_L
set settings(clock_gate_leaf_size) 40
# buffers: each clock gate keeps its place and drives a root buffer and the
# leaf buffers; clones: each gate is cloned down to clusters of the leaf
# size, each clone on the ungated tree where a leaf buffer would stand
set settings(clock_gate_method) buffers
# taps: the clock gates that stand within the group distance (um) of one
# another share a tap chain of up to the stage count of buffers, fed from
# the net of the gates' own tree whose arrival, with the chain (estimated
# at the stage delay, ps, at first) and the gates' subtree delay, meets the
# ungated registers' mean; taps lie within the reach (um), and a group
# further off than the tolerance (ps) gets another choice on measured
# delays (clock_gates.tcl). none: the gates stay on the tree that the tree
# builder makes for them.
set settings(clock_gate_balance) taps
set settings(clock_gate_tap_buffer) BUFx12f_ASAP7_75t_L
set settings(clock_gate_tap_delay) 30
set settings(clock_gate_tap_stages) 2
set settings(clock_gate_tap_group) 5
set settings(clock_gate_tap_reach) 60
set settings(clock_gate_tap_tolerance) 8
set settings(clock_gate_tap_rounds) 4
# Aim of the gated registers' mean against the ungated mean at the clock
# stage (ps, SS): the gated registers fall behind once routed
# (clock_gates.tcl says by how much)
set settings(clock_gate_tap_offset) -8

# Clock transition of the constraints (60 ps) less a margin for routed wire,
# and the buffer steps that meet it
set settings(clock_slew_limit)  50
set settings(clock_upsize)      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Clock gates step up the same way. Each gate drives its subtree's root
# buffer, which stands at its registers' centre, 0.7 to 26 um from the gate
# (median 10 um): in run r18's clock stage 45 gate nets read 50.5 to 82.9 ps
# at SS with ICGx1, over the constraints' 60 ps on the clock path.
set settings(clock_gate_upsize) {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# A gate may need four steps, and each step or split loads the net above
set settings(clock_slew_rounds) 6

# The same repair on global-route parasitics, before detailed routing. The
# clock stage estimates every clock net with the trunk wire RC, and a leaf
# net routes on M2 to M4: run r18's gated leaf nets of 32 registers read up
# to 117.4 ps at SS on global-route parasitics (281 register clock pins over
# 60 ps), which the ECO clock rounds would have split inside the finished
# wiring. Run r17's clock nets read 0.86 to 1.16 times their global-route
# slew once routed (upper nets, SS), and the net closest to the target over
# it came in at 48.0 ps there and 52.8 ps routed: a limit of 45 ps catches
# every net that its ECO clock rounds split.
set settings(clock_route_slew_limit) 45
# A split or a larger gate loads the net above, so the rounds repeat until
# nothing changes, at most this often. On run r18's clock stage database the
# rounds changed 312, 66, 7, 4, 3 and 1 nets, and 13 nets were still over the
# target after the sixth.
set settings(clock_route_rounds) 16
# Passes of rounds, each after a new global route (global_route.tcl says why)
set settings(clock_route_passes) 3
# Checks of the saved guides, each in a session of its own, and repairs on
# their figures (global_route.tcl says why)
set settings(clock_guide_checks) 4
# The limit on the saved guides for a clock gate's net: run r22e's gate nets
# read up to 1.19 times their saved-guide slew once routed, and 40 ps times
# 1.19 stays under the ECO stage's 50 ps
set settings(clock_route_gate_slew_limit) 40

# A clock port's own net has no driver in the block, so the repairs above
# pass it by. The ECO stage's last round puts this buffer beside the port
# when the net's sinks switch slower than clock_slew_limit at a corner
# (eco_port.tcl says why).
set settings(clock_port_buffer) BUFx12f_ASAP7_75t_L

# SRAM clocks: a buffer each, on the register tree, arriving this far (ps,
# slow corner) ahead of the registers' mean, to cover the macros' write hold
set settings(sram_clock_buffer) BUFx12f_ASAP7_75t_L
set settings(sram_clock_advance) 100
set settings(sram_buffer_delay) 40
set settings(sram_clock_reach)  100
set settings(sram_clock_tolerance) 20
# The SRAM clocks aimed again once the clock gates are settled, within this
# much (ps) of the advance less the drift (ps) that the macros gain against
# the registers' mean from the clock stage to sign-off (clock.tcl says why)
set settings(sram_clock_aim)    8
set settings(sram_clock_drift)  7
# Taps tried and timed for each macro in that aim
set settings(sram_clock_tries)  6

# Branch for SRAMs out of reach of an early enough tree net: a buffer every
# span (um), each stage estimated at the delay given (ps, slow corner)
set settings(sram_branch_buffer) BUFx12f_ASAP7_75t_L
set settings(sram_branch_span)  80
set settings(sram_branch_delay) 30

# Resistance (kohm/um) and capacitance (fF/um) of trunk wires, the mean of
# the kit's M6 and M7 figures. Leaf nets take the signal estimate.
set settings(clock_wire_rc)     {0.0122 0.162}

# ============================================================================
# Repair
# ============================================================================

set settings(setup_margin)      0
# Setup margin of the repair on global-route parasitics. A depth-16 build
# lost about 40 ps from there to extracted parasitics after detailed routing.
set settings(route_setup_margin) 30
set settings(hold_margin)       10
# Margins of the data rounds of the ECO stage, on extracted parasitics. The
# last round of run r12, repaired to +0.1 ps in the session, read -5.7 ps
# and 18 pins up to 12% over the slew limit once its touched nets were routed.
# At 10 ps, runs r22e and r23 ended at +12.4 and +13.6 ps, under release 1.4's
# +14.2 ps; at 20 ps, r23's own data rounds ended at +20.8 ps for 3 cells and
# 0.5 um2 more (trial r23a)
set settings(eco_setup_margin)  20
set settings(eco_slew_margin)   15
set settings(hold_cells)        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set settings(max_utilization)   75

# ============================================================================
# Routing and fill
# ============================================================================

set settings(layer_adjustment)  0.25

# Boxes open around the upper clock pins while the clock routes alone (um
# around the pin, by layer), kept gap apart between nets and at least keep
# around each pin. The rule check allows 1 um.
set settings(clock_access)      {M2 1.0 M3 1.0 M4 1.0 M5 1.0}
set settings(clock_access_gap)  0.1
set settings(clock_access_keep) 0.3
# Fill of each flavour, so that every gap keeps its neighbours' implant
set settings(fill_cells) {}
foreach vt [list $settings(vt_base) $settings(vt_fast)] {
    foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend settings(fill_cells) ${cell}_ASAP7_75t_$vt
    }
}
