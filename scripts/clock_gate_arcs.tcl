# ============================================================================
# clock_gate_arcs.tcl
# Kit clock gate's CLK to GCLK arcs with SE held
# ============================================================================

# Run from the repository root with OpenSTA (sta -no_splash -exit)

source flow/lib/kit.tcl

set out [expr {[info exists ::env(CLOCK_GATE_OUT)] ? $::env(CLOCK_GATE_OUT) : "build/clock_gate_arcs"}]
set corner [expr {[info exists ::env(CLOCK_GATE_CORNER)] ? $::env(CLOCK_GATE_CORNER) : "ss"}]
file mkdir $out

# One gate, one register
set netlist [file join $out clock_gate.v]
set handle [open $netlist w]
puts $handle {module clock_gate (clk, enable, scan_en, d, q);
  input clk, enable, scan_en, d;
  output q;
  wire gated;
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(gated), .D(d), .QN(q));
endmodule}
close $handle

set liberty [lindex [kit::cell_liberty $corner L] end]
kit::require [list $liberty]
read_liberty $liberty
read_verilog $netlist
link_design clock_gate

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {enable scan_en d}]
set_output_delay 0 -clock clk [get_ports q]

# Three cases
proc show {title} {
    puts "clock_gate_arcs: $title"
    report_edges -from [get_pins u_gate/CLK] -to [get_pins u_gate/GCLK]
    report_checks -to [get_pins u_reg/D] -format end
}

show "SE free"
set_case_analysis 1 [get_ports scan_en]
show "SE at 1 (scan_en by case analysis)"
report_disabled_edges
set_logic_dc [get_pins u_gate/SE]
show "SE at 1, the gate's SE taken as don't care"
