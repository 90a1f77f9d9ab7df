# ============================================================================
# shift.tcl
# Clock gates in scan shift timing sessions
# ============================================================================

namespace eval shift {}

# The kit's ICG cells time CLK to GCLK by three arcs: one without a
# condition, the only one with a rising edge, and two falling ones under
# when "(ENA) + (!ENA * SE)" and "(!ENA * !SE)". OpenSTA turns an arc without
# a condition off wherever another arc between the same pins has a condition
# that holds, so with scan_en at 1 on SE no rising edge passes a clock gate
# and the gated registers are left out of the mean clock arrival and of
# every check. SE is therefore taken as don't care on each clock gate, which
# keeps the arc without a condition. It has to be set before the SDC is
# sourced, so that the port budgets count from the register that the
# sign-off takes. OpenSTA warns once a gate that scan_en drives otherwise
# (STA-1521).
proc shift::open_clock_gates {} {
    set gates [get_cells -quiet -filter "ref_name =~ ICGx*" *]
    if {![llength $gates]} {
        error "shift: no clock gates in the design"
    }
    set pins [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    if {[llength $pins] != [llength $gates]} {
        error "shift: [llength $pins] SE pins on [llength $gates] clock gates"
    }
    suppress_message STA 1521
    set_logic_dc $pins
    puts "shift: SE taken as don't care on [llength $gates] clock gates"
    return [llength $gates]
}
