# ============================================================================
# floorplan.tcl
# Die, macro row, keep-outs, taps and pins of sumbel_kou
# ============================================================================

namespace eval floorplan {}

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
if {![info exists mfg_rules_file]} {
  set mfg_rules_file build/rules/mfg_rules.tcl
}
if {![file exists $mfg_rules_file]} {
  error "floorplan: $mfg_rules_file is missing; run scripts/mfg_rules.py first"
}
source $mfg_rules_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set site_name asap7sc7p5t
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc floorplan::um {value} {
  return [ord::dbu_to_microns $value]
}

proc floorplan::dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc floorplan::floor_to {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# ============================================================================
# Areas
# ============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[floorplan::um [$master getWidth]] * [floorplan::um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target_utilization 0.56
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]

# ============================================================================
# Die and core
# ============================================================================

# The die sides are whole multiples of the reserved-track pitch (0.256 um), so
# a 1.4 to 1 outline needs heights in steps of 5 x 0.256 um.
set aspect_ratio 1.4
set height_step [expr {5 * 0.256}]
set width_step [expr {7 * 0.256}]

# Margin to the die edge: a multiple of both the row height and the M4 pitch,
# so that rails meet the M2 track pattern and macro pins meet M4 tracks.
set core_margin 2.16
set core_x_step [expr {2 * $site_width}]

set steps [expr {int(ceil(sqrt($core_target / $aspect_ratio) / $height_step))}]
while {1} {
  set die_height [expr {$steps * $height_step}]
  set die_width [expr {$steps * $width_step}]
  set core_x0 $core_margin
  set core_y0 $core_margin
  set core_x1 [expr {$core_x0 + [floorplan::floor_to [expr {$die_width - 2 * $core_margin}] $core_x_step]}]
  set core_y1 [expr {$core_y0 + [floorplan::floor_to [expr {$die_height - 2 * $core_margin}] $row_height]}]
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  if {$core_area >= $core_target} {
    break
  }
  incr steps
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

source $platform_dir/openRoad/make_tracks.tcl

# The kit's M2 tracks repeat per row from the die origin: every rail must sit on one.
set m2_grid [$block findTrackGrid [$tech findLayer M2]]
set m2_positions [$m2_grid getGridY]
foreach row [$block getRows] {
  set rail [[$row getBBox] yMin]
  if {[lsearch -exact -integer -sorted $m2_positions $rail] < 0} {
    error "floorplan: row [$row getName] rail at [floorplan::um $rail] um is off the M2 tracks"
  }
}

puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ============================================================================
# Macro row
# ============================================================================

proc floorplan::find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^${wrapper}\[./\]u_macro\$" $name]} {
      return $inst
    }
  }
  error "floorplan: no macro instance ${wrapper}/u_macro"
}

proc floorplan::signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
      incr count
    }
  }
  return $count
}

# West to east in data-flow order. Each pair shares one pin channel: the
# macro west of the channel is mirrored (MY), so both pin edges face it. The
# metadata pair is stacked east of its channel, the upper one flipped (MX) so
# that the two VDD stripes meet at the seam.
set macro_row {
  {channel suffix   {u_suffix_ram0 MY} {u_suffix_ram1 R0}}
  {channel bank_a   {u_bank_a_ram0 MY} {u_bank_a_ram1 R0}}
  {channel bank_b   {u_bank_b_ram0 MY} {u_bank_b_ram1 R0}}
  {channel metadata {}                 {u_meta_ram0 R0 u_meta_ram1 MX}}
}

set macro_width 0.0
set pin_total 0
foreach entry $macro_row {
  lassign $entry kind channel west east
  set pins 0
  foreach {wrapper orientation} [concat $west $east] {
    set inst [floorplan::find_macro $wrapper]
    incr pins [floorplan::signal_pins $inst]
  }
  set channel_pins($channel) $pins
  incr pin_total $pins
  foreach side [list $west $east] {
    if {[llength $side]} {
      set inst [floorplan::find_macro [lindex $side 0]]
      set macro_width [expr {$macro_width + [floorplan::um [[$inst getMaster] getWidth]]}]
    }
  }
}

# Channel widths in proportion to the pins that face them, in whole sites.
set free_width [expr {$core_x1 - $core_x0 - $macro_width}]
set channel_list {}
foreach entry $macro_row {
  lappend channel_list [lindex $entry 1]
}
set assigned 0.0
foreach channel [lrange $channel_list 0 end-1] {
  set channel_width($channel) [floorplan::floor_to [expr {$free_width * $channel_pins($channel) / $pin_total}] $site_width]
  set assigned [expr {$assigned + $channel_width($channel)}]
}
set channel_width([lindex $channel_list end]) [expr {$free_width - $assigned}]

# Vertical escape capacity of a channel: M3, M5 and the unreserved three
# quarters of M7, each at half occupancy.
set escape_tracks_per_um [expr {0.5 * (1 / 0.036 + 1 / 0.048 + 0.75 / 0.064)}]
foreach channel $channel_list {
  set load [expr {$channel_pins($channel) / ($channel_width($channel) * $escape_tracks_per_um)}]
  puts [format "floorplan: channel %-8s %4d pins, %6.3f um wide, escape load %.2f" \
    $channel $channel_pins($channel) $channel_width($channel) $load]
  if {$load > 1.0} {
    error "floorplan: channel $channel is too narrow for its pins"
  }
}

set x $core_x0
set row_base $core_y0
foreach entry $macro_row {
  lassign $entry kind channel west east
  if {[llength $west]} {
    lassign $west wrapper orientation
    set inst [floorplan::find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $row_base] -orientation $orientation
    set x [expr {$x + [floorplan::um [[$inst getMaster] getWidth]]}]
  }
  set channel_x0($channel) $x
  set x [expr {$x + $channel_width($channel)}]
  set channel_x1($channel) $x
  set y $row_base
  set widest 0.0
  foreach {wrapper orientation} $east {
    set inst [floorplan::find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [floorplan::um [[$inst getBBox] yMax]]
    set widest [expr {max($widest, [floorplan::um [[$inst getMaster] getWidth]])}]
  }
  set x [expr {$x + $widest}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "floorplan: macro %-24s %-3s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [floorplan::um [$box xMin]] [floorplan::um [$box yMin]] [floorplan::um [$box xMax]] [floorplan::um [$box yMax]]]
  }
}

# ============================================================================
# Keep-outs and taps
# ============================================================================

# Rows under 14 um beside a macro would get no tap, so they are removed.
set macro_halo 2.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Channels stay free of logic in global placement. Repair buffers may still
# go there, close to the macro pins.
set row_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, [floorplan::um [[$inst getBBox] yMax]])}]
  }
}
set mouth_depth 2.0
foreach channel $channel_list {
  create_blockage -soft -region [list $channel_x0($channel) $row_base $channel_x1($channel) \
    [expr {$row_top + $mouth_depth}]]
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# ============================================================================
# Pins
# ============================================================================

proc floorplan::port_order {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name 0]
}

proc floorplan::sort_ports {names} {
  return [lsort -command {apply {{a b} {
    lassign [floorplan::port_order $a] base_a bit_a
    lassign [floorplan::port_order $b] base_b bit_b
    if {$base_a ne $base_b} {
      return [string compare $base_a $base_b]
    }
    return [expr {$bit_a - $bit_b}]
  }}} $names]
}

proc floorplan::ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0} {
      continue
    }
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [floorplan::sort_ports $names]
}

# Track centre lines of a layer inside a span, skipping reserved tracks
proc floorplan::free_tracks {layer_name low high} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set reserved {}
  if {[lsearch -exact {M6 M7} $layer_name] >= 0} {
    set die [$block getDieArea]
    set die_box [list [floorplan::um [$die xMin]] [floorplan::um [$die yMin]] [floorplan::um [$die xMax]] [floorplan::um [$die yMax]]]
    set reserved [lmap position [mfg_reserved_positions $layer_name $die_box] {floorplan::dbu $position}]
  }
  set tracks {}
  foreach position $positions {
    if {$position < [floorplan::dbu $low] || $position > [floorplan::dbu $high]} {
      continue
    }
    # Pins keep one free track to a reserved track, for end-of-line spacing
    set clear 1
    foreach taken $reserved {
      if {abs($position - $taken) < [floorplan::dbu 0.1]} {
        set clear 0
      }
    }
    if {$clear} {
      lappend tracks [floorplan::um $position]
    }
  }
  return $tracks
}

# Spreads ports evenly over the free tracks of a span
proc floorplan::spread_pins {names layer_name edge low high} {
  set tracks [floorplan::free_tracks $layer_name $low $high]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {[llength $tracks] < $count} {
    error "floorplan: $count pins do not fit on $layer_name between $low and $high um"
  }
  set die [[ord::get_db_block] getDieArea]
  set step [expr {double([llength $tracks]) / $count}]
  set length 0.240
  set width [expr {$layer_name eq "M7" ? 0.032 : 0.024}]
  set index 0
  foreach name $names {
    set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    set inset [expr {$length / 2.0}]
    switch $edge {
      west  { set location [list [expr {[floorplan::um [$die xMin]] + $inset}] $position]; set size [list $length $width] }
      east  { set location [list [expr {[floorplan::um [$die xMax]] - $inset}] $position]; set size [list $length $width] }
      north { set location [list $position [expr {[floorplan::um [$die yMax]] - $inset}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set die_x1 $die_width
set die_y1 $die_height
set edge_clearance 2.0
set pin_low [expr {$row_top + $macro_halo}]
set pin_high [expr {$die_y1 - $edge_clearance}]

# Ingest on the west, sorted output on the east, above the macro row
set west_ports [concat \
  [floorplan::ports_matching {^s_ingest_tdata\[}] \
  [floorplan::ports_matching {^s_ingest_t(valid|ready|last|user)}]]
set east_ports [concat \
  [floorplan::ports_matching {^m_sorted_tdata\[}] \
  [floorplan::ports_matching {^m_sorted_t(keep|user)\[}] \
  [floorplan::ports_matching {^m_sorted_t(valid|ready|last)$}]]
floorplan::spread_pins $west_ports M4 west $pin_low $pin_high
floorplan::spread_pins $east_ports M4 east $pin_low $pin_high

# North edge: scan inputs, APB with clocks and resets at the middle, scan outputs.
# The clocks are on M7, since their nets above the leaf level route on M6 and M7 only.
set middle [expr {$die_x1 / 2.0}]
set apb_in [concat [floorplan::ports_matching {^paddr\[}] [floorplan::ports_matching {^(psel|penable|pwrite)$}] \
  [floorplan::ports_matching {^pwdata\[}]]
set apb_out [concat [floorplan::ports_matching {^prdata\[}] [floorplan::ports_matching {^(pready|pslverr)$}]]
set apb_span 22.0
floorplan::spread_pins $apb_in M5 north [expr {$middle - $apb_span - 2.0}] [expr {$middle - 2.0}]
floorplan::spread_pins [floorplan::ports_matching {^(rst_n|presetn)$}] M5 north [expr {$middle - 1.5}] [expr {$middle + 1.5}]
floorplan::spread_pins [floorplan::ports_matching {^(clk|pclk)$}] M7 north [expr {$middle - 1.0}] [expr {$middle + 1.0}]
floorplan::spread_pins $apb_out M5 north [expr {$middle + 2.0}] [expr {$middle + $apb_span + 2.0}]
floorplan::spread_pins [concat [floorplan::ports_matching {^scan_in\[}] [floorplan::ports_matching {^scan_(en|mode)$}]] M5 north \
  $edge_clearance [expr {$middle - $apb_span - 6.0}]
floorplan::spread_pins [floorplan::ports_matching {^scan_out\[}] M5 north [expr {$middle + $apb_span + 6.0}] \
  [expr {$die_x1 - $edge_clearance}]

foreach bterm [$block getBTerms] {
  if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# ============================================================================
# Reserved tracks and routing layers
# ============================================================================

set reserved_count [mfg_reserve_tracks [list 0 0 $die_x1 $die_y1]]
puts "floorplan: $reserved_count reserved-track obstructions"

set_routing_layers -signal M2-M7
