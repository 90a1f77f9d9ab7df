# ============================================================================
# pdn.tcl
# Power grid of sumbel_kou on M8 and M9
# ============================================================================

namespace eval pdn {}

if {![info exists mfg_rules_file]} {
  set mfg_rules_file build/rules/mfg_rules.tcl
}
if {![file exists $mfg_rules_file]} {
  error "pdn: $mfg_rules_file is missing; run scripts/mfg_rules.py first"
}
source $mfg_rules_file
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

# ============================================================================
# Sizes
# ============================================================================

# M8 straps run over every rail, one per rail, so that a stack can rise from
# any rail at any column. They stay narrow enough to leave room for the M8
# landing of the opposite net's stacks.
set m8_width      0.120
# M9 straps are the block's supply pins, one VDD and one VSS per pitch
set m9_width      1.600
set m9_pitch      20.480
set m9_v8_cuts    4
set v8_cut_pitch  0.114
# Stack columns sit on M7 tracks two away from a reserved track, one net per
# column, the nets alternating every half pitch.
set column_pitch  5.120
set column_margin 2.0
set edge_column_margin 0.3
# Landings keep this clearance to a reserved M6 track (spacing plus the
# end-of-line window), else the V5 and V6 cuts move to a clear track.
set m6_clearance  0.072

proc pdn::um {value} {
  return [ord::dbu_to_microns $value]
}

proc pdn::dbu {value} {
  return [ord::microns_to_dbu $value]
}

# Nearest track of a layer to a coordinate, in um
proc pdn::nearest_track {layer_name position {axis ""}} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq ""} {
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
  }
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(([pdn::dbu $position] - $origin) / double($step))}]
  return [pdn::um [expr {$origin + $index * $step}]]
}

# ============================================================================
# Static drop
# ============================================================================

# Worst static drop per supply net, with the logic's power spread over its
# cells by area and each macro at its full-load figure. It needs placed cells,
# so the flow calls it after placement.
proc pdn::static_drop {logic_mw report_folder {voltage 0.63}} {
  global platform_dir

  # The kit gives M8 and M9 no resistance, and the analysis stops without one.
  # These are the extraction rules' values per um of minimum-width wire.
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # The analysis adds the timer's own power to the powers given here, so the
  # switching activity is zeroed first and only leakage remains from it. Run
  # this in a session of its own.
  set_power_activity -global -density 0 -duty 0.5
  set_power_activity -input -density 0 -duty 0.5

  set macro_mw [dict create fakeram7_256x256 1.5 fakeram_256x128 1.0 fakeram_256x64 0.6]
  set block [ord::get_db_block]
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set power [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
    } else {
      set power [expr {$logic_mw * 1e-3 * [$master getWidth] * double([$master getHeight]) / $logic_area}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
  }
  puts [format "pdn: static drop at %.1f mW of logic, %.1f mW in all, %.2f V" $logic_mw [expr {$total * 1e3}] $voltage]

  file mkdir $report_folder
  set worst {}
  foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $voltage : 0.0}]
    set file $report_folder/${net_name}_voltage.rpt
    analyze_power_grid -net $net_name -voltage_file $file
    set drop 0.0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      set value [string trim [lindex $fields end]]
      if {![string is double -strict $value]} {
        continue
      }
      set drop [expr {max($drop, $net_name eq "VDD" ? $voltage - $value : $value)}]
    }
    close $handle
    puts [format "pdn: %s worst static drop %.2f mV (%.2f%% of %.2f V)" $net_name [expr {$drop * 1e3}] \
      [expr {100 * $drop / $voltage}] $voltage]
    lappend worst $net_name $drop
  }
  return $worst
}

# Grid already built: only the analysis above is wanted in this session
set block [ord::get_db_block]
set supply_term [$block findBTerm VDD]
if {$supply_term ne "NULL" && [llength [$supply_term getBPins]] > 0} {
  return
}

# ============================================================================
# Supply nets and cell rails
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_rails -voltage_domains CORE
add_pdn_stripe -grid core_rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_rails -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core_rails -layers {M1 M2}
pdngen

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [pdn::um [$core xMin]]
set core_y0 [pdn::um [$core yMin]]
set core_x1 [pdn::um [$core xMax]]
set core_y1 [pdn::um [$core yMax]]
set die_box [list [pdn::um [$die xMin]] [pdn::um [$die yMin]] [pdn::um [$die xMax]] [pdn::um [$die yMax]]]
set row_height 0.270

foreach net_name {VDD VSS} {
  set supply_net($net_name) [$block findNet $net_name]
  $supply_net($net_name) setSpecial
  set supply_wire($net_name) [odb::dbSWire_create $supply_net($net_name) ROUTED]
}

# Rail segments from the M2 followpins: net, height and extent
set rails {}
set rail_net [dict create]
foreach net_name {VDD VSS} {
  foreach wire [$supply_net($net_name) getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "FOLLOWPIN"} {
        continue
      }
      if {[[$shape getTechLayer] getName] ne "M2"} {
        continue
      }
      set y [pdn::um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      set index [expr {round(($y - $core_y0) / $row_height)}]
      lappend rails [list $net_name $index [pdn::um [$shape xMin]] [pdn::um [$shape xMax]]]
      dict set rail_net $index $net_name
    }
  }
}
if {[llength $rails] == 0} {
  error "pdn: no M2 followpins"
}

# Rail nets alternate, including the rail positions over the macros
set rail_count [expr {round(($core_y1 - $core_y0) / $row_height)}]
set known [lindex [dict keys $rail_net] 0]
set known_net [dict get $rail_net $known]
set other_net [expr {$known_net eq "VDD" ? "VSS" : "VDD"}]
proc pdn::rail_net_of {index} {
  global known known_net other_net
  return [expr {(($index - $known) % 2) == 0 ? $known_net : $other_net}]
}
proc pdn::rail_y {index} {
  global core_y0 row_height
  return [expr {$core_y0 + $index * $row_height}]
}

# ============================================================================
# Stack types
# ============================================================================

set reserved_m6 [mfg_reserved_positions M6 [list 0 -1 1 [expr {[lindex $die_box 3] + 1}]]]
set m6_step [expr {[lindex $mfg_reserved_tracks 3] * [lindex $mfg_reserved_tracks 4]}]

# M6 height for V5 and V6 above a given height: the height itself when it
# clears every reserved M6 track, else the clear track half-way between two
# reserved tracks, on the side nearest.
proc pdn::m6_landing {y} {
  global reserved_m6 m6_clearance m6_step
  set nearest [lindex $reserved_m6 0]
  foreach position $reserved_m6 {
    if {abs($position - $y) < abs($nearest - $y)} {
      set nearest $position
    }
  }
  if {abs($y - $nearest) >= $m6_clearance - 1e-6} {
    return $y
  }
  set half [expr {$m6_step / 2.0}]
  if {$y >= $nearest} {
    return [pdn::nearest_track M6 [expr {$nearest + $half}]]
  }
  return [pdn::nearest_track M6 [expr {$nearest - $half}]]
}

# The rail pitch and the reserved M6 pitch meet again after 128 rows
# (128 x 0.270 = 135 x 0.256 um), so one table of 128 rails holds every case.
set pattern_rows 128
set pattern {}
for {set index 0} {$index < $pattern_rows} {incr index} {
  set y [pdn::rail_y $index]
  lappend pattern [format %.4f [expr {[pdn::m6_landing $y] - $y}]]
}

# ============================================================================
# M8 straps, M9 straps and block pins
# ============================================================================

set m8_x0 [expr {$core_x0 - 1.0}]
set m8_x1 [expr {$core_x1 + 1.0}]
for {set index 0} {$index <= $rail_count} {incr index} {
  set y [pdn::rail_y $index]
  set net_name [pdn::rail_net_of $index]
  odb::dbSBox_create $supply_wire($net_name) [$tech findLayer M8] [pdn::dbu $m8_x0] [pdn::dbu [expr {$y - $m8_width / 2}]] \
    [pdn::dbu $m8_x1] [pdn::dbu [expr {$y + $m8_width / 2}]] STRIPE
}

set m9_y0 [expr {$core_y0 - 1.0}]
set m9_y1 [expr {$core_y1 + 1.0}]
set m9_straps {}
for {set x [expr {$core_x0 + $m9_pitch / 4}]} {$x + $m9_width / 2 < $core_x1} {set x [expr {$x + $m9_pitch / 2}]} {
  set net_name [expr {[llength $m9_straps] % 2 == 0 ? "VDD" : "VSS"}]
  set x [pdn::nearest_track M9 $x x]
  lappend m9_straps [list $net_name $x]
}

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply_net($net_name) $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  set pin_term($net_name) $bterm
}

set via89 [$tech findVia VIA89]
set v8_count 0
foreach strap $m9_straps {
  lassign $strap net_name x
  set x0 [expr {$x - $m9_width / 2}]
  set x1 [expr {$x + $m9_width / 2}]
  odb::dbSBox_create $supply_wire($net_name) [$tech findLayer M9] [pdn::dbu $x0] [pdn::dbu $m9_y0] [pdn::dbu $x1] [pdn::dbu $m9_y1] STRIPE
  set pin [odb::dbBPin_create $pin_term($net_name)]
  odb::dbBox_create $pin [$tech findLayer M9] [pdn::dbu $x0] [pdn::dbu $m9_y0] [pdn::dbu $x1] [pdn::dbu $m9_y1]
  $pin setPlacementStatus FIRM

  # V8 cuts at the kit's safe pitch, centred on the strap
  for {set index 0} {$index <= $rail_count} {incr index} {
    if {[pdn::rail_net_of $index] ne $net_name} {
      continue
    }
    set y [pdn::rail_y $index]
    for {set cut 0} {$cut < $m9_v8_cuts} {incr cut} {
      set cut_x [expr {$x + ($cut - ($m9_v8_cuts - 1) / 2.0) * $v8_cut_pitch}]
      odb::dbSBox_create $supply_wire($net_name) $via89 [pdn::dbu $cut_x] [pdn::dbu $y] STRIPE
      incr v8_count
    }
  }
}

# ============================================================================
# Via stacks
# ============================================================================

# Columns on M7 tracks half-way between reserved M7 tracks. Each core edge
# gets one column of each net next to it, so that no rail end hangs free.
set reserved_m7 [mfg_reserved_positions M7 $die_box]
set m7_step [expr {[lindex $mfg_reserved_tracks 10] * [lindex $mfg_reserved_tracks 11]}]
set first [expr {[lindex $reserved_m7 0] + $m7_step / 2}]
set period [expr {round($column_pitch / $m7_step)}]
set slots {}
for {set x $first} {$x < $core_x1 - $edge_column_margin} {set x [expr {$x + $m7_step}]} {
  if {$x >= $core_x0 + $edge_column_margin} {
    lappend slots $x
  }
}
set column_net [dict create]
dict set column_net [lindex $slots 0] VDD
dict set column_net [lindex $slots 1] VSS
dict set column_net [lindex $slots end-1] VDD
dict set column_net [lindex $slots end] VSS
foreach x $slots {
  set slot [expr {round(($x - $first) / $m7_step) % $period}]
  if {$x < $core_x0 + $column_margin || $x > $core_x1 - $column_margin} {
    continue
  }
  if {$slot == 0} {
    dict set column_net $x VDD
  } elseif {$slot == $period / 2} {
    dict set column_net $x VSS
  }
}
set columns {}
foreach x [lsort -real [dict keys $column_net]] {
  set x7 [pdn::nearest_track M7 $x]
  lappend columns [list [dict get $column_net $x] $x7 [pdn::nearest_track M5 $x7] [pdn::nearest_track M3 $x7]]
}

foreach name {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78} {
  set stack_via($name) [$tech findVia $name]
}
foreach name {M3 M4 M5 M6 M7} {
  set stack_layer($name) [$tech findLayer $name]
}

proc pdn::add_box {net_name layer_name x0 y0 x1 y1} {
  global supply_wire stack_layer
  odb::dbSBox_create $supply_wire($net_name) $stack_layer($layer_name) [pdn::dbu [expr {min($x0, $x1)}]] \
    [pdn::dbu [expr {min($y0, $y1)}]] [pdn::dbu [expr {max($x0, $x1)}]] [pdn::dbu [expr {max($y0, $y1)}]] STRIPE
}

proc pdn::add_via {net_name name x y} {
  global supply_wire stack_via
  odb::dbSBox_create $supply_wire($net_name) $stack_via($name) [pdn::dbu $x] [pdn::dbu $y] STRIPE
}

# Upper part of a stack: V4 at (x5, y4), V5 and V6 at height y6, V7 at (x7, y8).
# The offsets are taken by vertical M5 and M7 landings and a horizontal M6 landing.
proc pdn::add_upper_stack {net_name x5 x7 y4 y6 y8} {
  pdn::add_via $net_name VIA45 $x5 $y4
  pdn::add_box $net_name M5 [expr {$x5 - 0.012}] [expr {min($y4, $y6) - 0.042}] \
    [expr {$x5 + 0.012}] [expr {max($y4, $y6) + 0.042}]
  pdn::add_via $net_name VIA56 $x5 $y6
  pdn::add_box $net_name M6 [expr {min($x5, $x7) - 0.035}] [expr {$y6 - 0.016}] \
    [expr {max($x5, $x7) + 0.035}] [expr {$y6 + 0.016}]
  pdn::add_via $net_name VIA67 $x7 $y6
  pdn::add_box $net_name M7 [expr {$x7 - 0.016}] [expr {min($y6, $y8) - 0.035}] \
    [expr {$x7 + 0.016}] [expr {max($y6, $y8) + 0.035}]
  pdn::add_via $net_name VIA78 $x7 $y8
}

# Rail stacks: V2 and V3 on an M3 track, joined to V4 by the M4 landing
set stack_count(straight) 0
set stack_count(offset) 0
set rail_type [dict create]
foreach rail $rails {
  lassign $rail net_name index x_low x_high
  set y [pdn::rail_y $index]
  set dy [lindex $pattern [expr {$index % $pattern_rows}]]
  set type [expr {$dy == 0 ? "straight" : "offset"}]
  dict set rail_type $index $type
  foreach column $columns {
    lassign $column column_net x7 x5 x3
    if {$column_net ne $net_name} {
      continue
    }
    if {min($x3, $x5, $x7) - 0.1 < $x_low || max($x3, $x5, $x7) + 0.1 > $x_high} {
      continue
    }
    pdn::add_via $net_name VIA23 $x3 $y
    pdn::add_box $net_name M3 [expr {$x3 - 0.009}] [expr {$y - 0.030}] [expr {$x3 + 0.009}] [expr {$y + 0.030}]
    pdn::add_via $net_name VIA34 $x3 $y
    pdn::add_box $net_name M4 [expr {min($x3, $x5) - 0.042}] [expr {$y - 0.012}] \
      [expr {max($x3, $x5) + 0.042}] [expr {$y + 0.012}]
    pdn::add_upper_stack $net_name $x5 $x7 $y [expr {$y + $dy}] $y
    incr stack_count($type)
  }
}

# Macro stacks: from each M4 supply stripe up to the nearest M8 strap of its net
set stack_count(macro) 0
set stack_count(macro_skipped) 0
set macro_edge_margin 2.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set taken [dict create]
  foreach iterm [$inst getITerms] {
    set net_object [$iterm getNet]
    if {$net_object eq "NULL" || [lsearch -exact {POWER GROUND} [$iterm getSigType]] < 0} {
      continue
    }
    set net_name [$net_object getName]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry shape_layer rect
      if {[$shape_layer getName] ne "M4"} {
        continue
      }
      set y4 [pdn::um [expr {([$rect yMin] + [$rect yMax]) / 2}]]
      set y6 [pdn::m6_landing $y4]
      set index [expr {round(($y6 - $core_y0) / $row_height)}]
      foreach candidate [list $index [expr {$index - 1}] [expr {$index + 1}]] {
        if {[pdn::rail_net_of $candidate] eq $net_name} {
          set best $candidate
          break
        }
      }
      set y8 [pdn::rail_y $best]
      set low [expr {min($y4, $y6, $y8) - 0.1}]
      set high [expr {max($y4, $y6, $y8) + 0.1}]
      foreach column $columns {
        lassign $column column_net x7 x5 x3
        if {$column_net ne $net_name} {
          continue
        }
        if {$x5 < [pdn::um [$rect xMin]] + $macro_edge_margin || $x7 > [pdn::um [$rect xMax]] - $macro_edge_margin} {
          continue
        }
        # One stack per column span: skip one that would touch its neighbour
        set clash 0
        if {[dict exists $taken $x7]} {
          foreach {span_low span_high} [dict get $taken $x7] {
            if {$low < $span_high && $high > $span_low} {
              set clash 1
            }
          }
        }
        if {$clash} {
          incr stack_count(macro_skipped)
          continue
        }
        dict lappend taken $x7 $low $high
        pdn::add_upper_stack $net_name $x5 $x7 $y4 $y6 $y8
        incr stack_count(macro)
      }
    }
  }
}

set rails_of(straight) 0
set rails_of(offset) 0
dict for {index type} $rail_type {
  incr rails_of($type)
}
set offset_rows 0
foreach dy $pattern {
  if {$dy != 0} {
    incr offset_rows
  }
}
puts [format "pdn: M8 straps %.3f um on every rail, M9 straps %.3f um, %d straps, %.2f um pitch per net" \
  $m8_width $m9_width [llength $m9_straps] $m9_pitch]
puts [format "pdn: %d stack columns, %.2f um pitch per net" [llength $columns] $column_pitch]
puts "pdn: rails with straight stacks $rails_of(straight), with offset stacks $rails_of(offset); $offset_rows of every $pattern_rows rails take the offset stack"
puts "pdn: stacks straight $stack_count(straight), offset $stack_count(offset), macro $stack_count(macro) (skipped $stack_count(macro_skipped)), V8 cuts $v8_count"
