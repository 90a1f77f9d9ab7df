# ============================================================================
# clock_layer_report.tcl
# Causes of upper clock wiring off the clock layers
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set rules_file [env_or MFG_RULES build/rules/mfg_rules.tcl]
set db_file [env_or CHECK_DB ""]
set piece_file [env_or CLOCK_PIECES ""]
set window_file [env_or CLOCK_WINDOWS ""]
set window_count [env_or CLOCK_WINDOW_COUNT 3]
# A power stack nearer than this to the pin leaves no straight stack to M6
set stack_range [env_or STACK_RANGE 0.3]

foreach {what path} [list "rules file" $rules_file "database" $db_file] {
  if {$path eq "" || ![file exists $path]} {
    puts "clock_layer_report: FAIL $what '$path' is missing"
    exit 1
  }
}
source $rules_file
source [file join [file dirname [info script]] def_routing.tcl]
read_db $db_file

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Distance between two boxes {x0 y0 x1 y1}, zero when they touch
proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# ============================================================================
# Clock nets above the leaf level, traced as the rule check traces them
# ============================================================================

lassign [def_routing::clock_nets] leaf_nets upper_nets

# Pins of every upper net: {box role master pin_name}
set access_margin [expr {round(1.0 * $dbu)}]
set net_pins [dict create]
dict for {name net} $upper_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
    lappend pins [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $role \
      [[[$iterm getInst] getMaster] getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  foreach bterm [$net getBTerms] {
    set role [expr {[$bterm getIoType] eq "OUTPUT" ? "load" : "driver"}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $role PORT [$bterm getName]]
      }
    }
  }
  dict set net_pins $name $pins
}

# ============================================================================
# Power stacks, binned
# ============================================================================

# Stack shapes are the VDD and VSS cuts V2 to V7 and the landings on M3 to
# M7. The M1 and M2 rails run along every row and say nothing of a column,
# so they only go into the window dump.
set bin [expr {2 * $dbu}]
set stack_layers {V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7}
set power_bins [dict create]
set power_shapes 0

proc add_power {net_name layer x0 y0 x1 y1} {
  global bin power_bins power_shapes
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend power_bins "$bx,$by" [list $net_name $layer $x0 $y0 $x1 $y1]
    }
  }
  incr power_shapes
}

foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          set layer [$layer getName]
          if {[regexp {^(M[1-7]|V[1-7])$} $layer]} {
            add_power [$net getName] $layer [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]
          }
        }
      } else {
        set layer [[$sbox getTechLayer] getName]
        if {[regexp {^M[1-7]$} $layer]} {
          add_power [$net getName] $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }
}
puts "clock_layer_report: $power_shapes power shapes on M1 to M7 and V1 to V7"

# Power shapes within reach of a box: {net layer x0 y0 x1 y1}
proc power_near {box reach {layers ""}} {
  global bin power_bins
  lassign $box x0 y0 x1 y1
  set found [dict create]
  for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
    for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
      if {![dict exists $power_bins "$bx,$by"]} {
        continue
      }
      foreach shape [dict get $power_bins "$bx,$by"] {
        if {$layers ne "" && [lindex $shape 1] ni $layers} {
          continue
        }
        if {[box_distance $box [lrange $shape 2 5]] <= $reach} {
          dict set found $shape 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Nearest stack shape to a box, in dbu, searched out to 3 um
proc stack_distance {box} {
  global stack_layers dbu
  set best ""
  foreach shape [power_near $box [expr {3 * $dbu}] $stack_layers] {
    set distance [box_distance $box [lrange $shape 2 5]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $shape 1] [lindex $shape 0]]
    }
  }
  if {$best eq ""} {
    return [list [expr {3 * $dbu}] none none]
  }
  return $best
}

# ============================================================================
# Reserved tracks over a pin
# ============================================================================

set keep_out [dict create]
foreach {name direction offset pitch every width spacing} $mfg_reserved_tracks {
  dict set keep_out $name [list $direction $offset $pitch [expr {$pitch * $every}] [expr {$width / 2.0 + $spacing}]]
}

# Free tracks of a reserved layer across a pin's span: tracks on the layer's
# pitch whose centre lies inside the span and outside every keep-out band
proc free_tracks {layer box} {
  global keep_out dbu
  lassign [dict get $keep_out $layer] direction offset pitch step band
  lassign $box x0 y0 x1 y1
  if {$direction eq "horizontal"} {
    set low [expr {$y0 / double($dbu)}]
    set high [expr {$y1 / double($dbu)}]
  } else {
    set low [expr {$x0 / double($dbu)}]
    set high [expr {$x1 / double($dbu)}]
  }
  set free 0
  set total 0
  for {set index [expr {int(ceil(($low - $offset) / $pitch - 1e-6))}]} {$offset + $index * $pitch <= $high + 1e-6} {incr index} {
    set centre [expr {$offset + $index * $pitch}]
    incr total
    set nearest [expr {$offset + round(($centre - $offset) / $step) * $step}]
    # A wire on the track itself plus its own half width must clear the band
    if {abs($centre - $nearest) >= $band + 0.016 - 1e-6} {
      incr free
    }
  }
  return [list $free $total]
}

# ============================================================================
# Routing read back through DEF
# ============================================================================

set layer_width [def_routing::init]

file mkdir [env_or TMPDIR /tmp]
set def_file [file join [env_or TMPDIR /tmp] clock_layer_report_[pid].def]
write_def $def_file

# Only the upper clock nets are decoded
proc upper_net {escaped_name name} {
  global upper_nets
  if {[dict exists $upper_nets $name]} {
    return $name
  } elseif {[dict exists $upper_nets $escaped_name]} {
    return $escaped_name
  }
  return ""
}
proc keep_shapes {key net shapes} {
  global net_shapes
  dict set net_shapes $key $shapes
}
set net_shapes [dict create]
set reading [def_routing::read_nets $def_file clock_layer_report upper_net keep_shapes]
file delete $def_file
set in_nets [dict get $reading in_nets]
set parse_errors [dict get $reading parse_errors]
if {!$in_nets || $parse_errors > 0} {
  puts "clock_layer_report: FAIL DEF read back: nets section [expr {$in_nets ? "found" : "missing"}], $parse_errors errors"
  exit 1
}

# ============================================================================
# Offending pieces
# ============================================================================

# Guides of a net by layer: {layer {box ...}}
proc net_guides {net} {
  set guides [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend guides [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $guides
}

proc point_in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Share of a piece's centre line, sampled every 50 nm, inside the boxes
proc covered_share {piece boxes half} {
  lassign $piece x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    set y [expr {($y0 + $y1) / 2}]
    set low [expr {$x0 + $half}]
    set high [expr {max($low, $x1 - $half)}]
  } else {
    set x [expr {($x0 + $x1) / 2}]
    set low [expr {$y0 + $half}]
    set high [expr {max($low, $y1 - $half)}]
  }
  set inside 0
  set samples 0
  for {set position $low} {1} {incr position 50} {
    set position [expr {min($position, $high)}]
    if {$x1 - $x0 >= $y1 - $y0} {
      set x $position
    } else {
      set y $position
    }
    incr samples
    incr inside [point_in_boxes $x $y $boxes]
    if {$position >= $high} {
      break
    }
  }
  return [expr {double($inside) / $samples}]
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "clock_layer_report: FAIL the database has no gcell grid"
  exit 1
}
set grid_x [$grid getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

# How the global router sees a net: a clock net with a clock-gate load is a
# leaf to it (the gate's CLK pin is a register clock pin in the library), so
# it gets the signal layers
proc net_kind {net} {
  set gate 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      set gate 1
    }
  }
  return "[string tolower [$net getSigType]] [expr {$gate ? "gate-load" : "no-gate-load"}]"
}

set pieces {}
set stack_cache [dict create]
set upper_routed [dict size $net_shapes]
set nets_failing [dict create]
set nets_without_upper_guides 0

dict for {name shapes} $net_shapes {
  set net [dict get $upper_nets $name]
  set pins [dict get $net_pins $name]
  set guides ""
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1
    if {$kind ne "wire" || [lsearch -exact $mfg_clock_layers $layer] >= 0} {
      continue
    }
    set piece [list $x0 $y0 $x1 $y1]
    set inside 0
    foreach pin $pins {
      lassign [lindex $pin 0] px0 py0 px1 py1
      if {$x0 >= $px0 - $access_margin && $y0 >= $py0 - $access_margin && \
          $x1 <= $px1 + $access_margin && $y1 <= $py1 + $access_margin} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    dict incr nets_failing $name
    if {$guides eq ""} {
      set guides [net_guides $net]
    }

    # Nearest own pin
    set nearest ""
    foreach pin $pins {
      set distance [box_distance $piece [lindex $pin 0]]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance {*}$pin]
      }
    }
    lassign $nearest pin_distance pin_box role master pin_name
    if {![dict exists $stack_cache $pin_name]} {
      dict set stack_cache $pin_name [stack_distance $pin_box]
    }
    lassign [dict get $stack_cache $pin_name] stack_gap stack_layer stack_net
    lassign [stack_distance $piece] piece_gap piece_gap_layer
    lassign [free_tracks M6 $pin_box] m6_free m6_total
    lassign [free_tracks M7 $pin_box] m7_free m7_total

    # Guides on the piece's own layer, and on the clock layers over it
    set half [expr {[dict get $layer_width $layer] / 2}]
    set own [expr {[dict exists $guides $layer] ? [covered_share $piece [dict get $guides $layer] $half] : 0.0}]
    set upper_boxes {}
    foreach clock_layer $mfg_clock_layers {
      if {[dict exists $guides $clock_layer]} {
        lappend upper_boxes {*}[dict get $guides $clock_layer]
      }
    }
    set over [expr {[llength $upper_boxes] ? [covered_share $piece $upper_boxes $half] : 0.0}]
    # A same-layer guide longer than one gcell is a run the global router
    # planned there; a single gcell is the pin's own access stack.
    set run 0
    if {[dict exists $guides $layer]} {
      foreach guide [dict get $guides $layer] {
        lassign $guide gx0 gy0 gx1 gy1
        if {max($gx1 - $gx0, $gy1 - $gy0) > 1.5 * $gcell && [box_distance $guide $piece] == 0} {
          set run 1
        }
      }
    }
    if {$own >= 0.999} {
      set guide_state [expr {$run ? "in_lower_guide_run" : "in_pin_gcell_guide"}]
    } elseif {$own > 0} {
      set guide_state partly_off_guide
    } else {
      set guide_state off_guide
    }

    set flags {}
    if {$stack_gap <= $stack_range * $dbu} {
      lappend flags a
    }
    if {$m6_free == 0 && $m7_free == 0} {
      lappend flags b
    }
    if {$guide_state ne "in_pin_gcell_guide"} {
      lappend flags c
    }
    set class [expr {[llength $flags] ? [lindex $flags 0] : "d"}]

    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    lappend pieces [dict create kind [net_kind $net] net $name layer $layer box $piece length $length pin_distance $pin_distance \
      role $role master $master pin $pin_name pin_box $pin_box stack_gap $stack_gap stack_layer $stack_layer \
      stack_net $stack_net m6_free $m6_free m6_total $m6_total m7_free $m7_free m7_total $m7_total \
      piece_gap $piece_gap piece_gap_layer $piece_gap_layer guide_state $guide_state own_share $own upper_share $over flags $flags class $class]
  }
}

# ============================================================================
# Breakdown
# ============================================================================

proc bar {title counts {lengths ""}} {
  puts $title
  foreach key [lsort [dict keys $counts]] {
    if {$lengths ne ""} {
      puts [format "  %-32s %5d  %8.1f um" $key [dict get $counts $key] [um [dict get $lengths $key]]]
    } else {
      puts [format "  %-32s %5d" $key [dict get $counts $key]]
    }
  }
}

set total [llength $pieces]
puts ""
puts [format "clock_layer_report: %d wires off %s on %d nets, of %d clock nets above the leaf level (%d routed)" \
  $total [join $mfg_clock_layers /] [dict size $nets_failing] [dict size $upper_nets] $upper_routed]

set by_layer [dict create]
set length_by_layer [dict create]
set by_distance [dict create]
set by_class [dict create]
set by_flag [dict create]
set by_flags [dict create]
set by_guide [dict create]
set by_master [dict create]
set by_role [dict create]
set by_stack [dict create]
set by_stack_layer [dict create]
set by_piece_gap [dict create]
set by_kind [dict create]
foreach piece $pieces {
  dict with piece {
    dict incr by_kind $kind
    set g [um $piece_gap]
    dict incr by_piece_gap [format "%-20s %s" $guide_state [expr {$g == 0 ? "a touching" : $g <= 0.1 ? "b 0-0.1 um" : $g <= 0.3 ? "c 0.1-0.3 um" : "d >0.3 um"}]]
    dict incr by_layer $layer
    dict incr length_by_layer $layer $length
    set d [um $pin_distance]
    set range [expr {$d < 1 ? "a <1 (crosses access box)" : $d < 2 ? "b 1-2 um" : $d < 4 ? "c 2-4 um" : $d < 8 ? "d 4-8 um" : "e >8 um"}]
    dict incr by_distance $range
    dict incr by_class $class
    foreach flag $flags {
      dict incr by_flag $flag
    }
    dict incr by_flags [expr {[llength $flags] ? [join $flags +] : "none"}]
    dict incr by_guide $guide_state
    dict incr by_master "$role [regsub {_ASAP7_75t_.*$} $master {}]"
    dict incr by_role $role
    set g [um $stack_gap]
    dict incr by_stack [expr {$g == 0 ? "a touching" : $g <= 0.1 ? "b 0-0.1 um" : $g <= 0.3 ? "c 0.1-0.3 um" : $g <= 1 ? "d 0.3-1 um" : "e >1 um"}]
    dict incr by_stack_layer $stack_layer
  }
}
bar "Pieces and length per layer" $by_layer $length_by_layer
bar "Distance from the nearest own pin" $by_distance
bar "Cause class (first flag: a stack <= $stack_range um, b reserved over pin, c off guide or lower-layer guide run, d other)" $by_class
bar "Flags set (a piece can carry several)" $by_flag
bar "Flag combinations" $by_flags
bar "Guide state of the piece on its own layer" $by_guide
bar "Nearest pin: role and master" $by_master
bar "Gap from the nearest pin to a power stack shape (V2-V7, M3-M7)" $by_stack
bar "Layer of that nearest stack shape" $by_stack_layer
bar "Gap from the piece itself to a power stack shape, by guide state" $by_piece_gap
bar "Net kind: pieces" $by_kind

# Baseline: the same gap over every pin of every upper net
set baseline [dict create]
set pins_with_pieces [dict create]
foreach piece $pieces {
  dict set pins_with_pieces [dict get $piece pin] 1
}
set baseline_clean [dict create]
dict for {name pins} $net_pins {
  foreach pin $pins {
    lassign $pin box role master pin_name
    if {![dict exists $stack_cache $pin_name]} {
      dict set stack_cache $pin_name [stack_distance $box]
    }
    set g [um [lindex [dict get $stack_cache $pin_name] 0]]
    set range [expr {$g == 0 ? "a touching" : $g <= 0.1 ? "b 0-0.1 um" : $g <= 0.3 ? "c 0.1-0.3 um" : $g <= 1 ? "d 0.3-1 um" : "e >1 um"}]
    if {[dict exists $pins_with_pieces $pin_name]} {
      dict incr baseline "with pieces  $range"
    } else {
      dict incr baseline "clean        $range"
    }
  }
}
bar "Pin to power stack gap, pins with pieces against clean pins of upper nets" $baseline

# Guide layers of the upper nets: runs longer than one gcell per layer
set guide_runs [dict create]
set run_nets [dict create]
dict for {name net} $upper_nets {
  set guides [net_guides $net]
  if {![dict exists $guides M6] && ![dict exists $guides M7]} {
    incr nets_without_upper_guides
  }
  dict for {layer boxes} $guides {
    foreach box $boxes {
      lassign $box gx0 gy0 gx1 gy1
      if {max($gx1 - $gx0, $gy1 - $gy0) > 1.5 * $gcell} {
        dict incr guide_runs $layer
        dict set run_nets "$layer $name" 1
      }
    }
  }
}
set kind_nets [dict create]
set kind_failing [dict create]
set kind_runs [dict create]
dict for {name net} $upper_nets {
  set kind [net_kind $net]
  dict incr kind_nets $kind
  if {[dict exists $nets_failing $name]} {
    dict incr kind_failing $kind
  }
  foreach layer {M2 M3 M4 M5} {
    if {[dict exists $run_nets "$layer $name"]} {
      dict incr kind_runs $kind
      break
    }
  }
}
puts "Net kind: upper nets, failing nets, nets with guide runs on M2-M5"
foreach kind [lsort [dict keys $kind_nets]] {
  puts [format "  %-32s %5d %5d %5d" $kind [dict get $kind_nets $kind] \
    [expr {[dict exists $kind_failing $kind] ? [dict get $kind_failing $kind] : 0}] \
    [expr {[dict exists $kind_runs $kind] ? [dict get $kind_runs $kind] : 0}]]
}
set run_net_count [dict create]
foreach key [dict keys $run_nets] {
  dict incr run_net_count [lindex $key 0]
}
bar "Guide runs longer than one gcell ($gcell dbu) on upper nets, per layer: runs" $guide_runs
bar "  and nets holding such runs" $run_net_count
puts "Upper nets with no guide on [join $mfg_clock_layers /]: $nets_without_upper_guides of [dict size $upper_nets]"

# ============================================================================
# Examples
# ============================================================================

# Typical pieces: per class, in proportion to its count, those nearest the
# class's median distance from the pin
set examples {}
foreach class [lsort [dict keys $by_class]] {
  set members [lsort -real -index 1 [lmap piece $pieces {
    if {[dict get $piece class] ne $class} continue
    list $piece [dict get $piece pin_distance]
  }]]
  set quota [expr {max(1, round(10.0 * [llength $members] / $total))}]
  set middle [expr {[llength $members] / 2}]
  set start [expr {max(0, $middle - $quota / 2)}]
  foreach member [lrange $members $start [expr {$start + $quota - 1}]] {
    lappend examples [lindex $member 0]
  }
}
set examples [lrange $examples 0 9]
puts "Typical pieces"
foreach piece $examples {
  dict with piece {
    lassign $box x0 y0 x1 y1
    puts [format "  %s %s %.3f %.3f %.3f %.3f len %.2f, %.2f um from %s %s (%s), stack gap %.3f on %s, M6 free %d/%d M7 free %d/%d, %s, class %s" \
      $net $layer [um $x0] [um $y0] [um $x1] [um $y1] [um $length] [um $pin_distance] $role $pin \
      [regsub {_ASAP7_75t_.*$} $master {}] [um $stack_gap] $stack_layer $m6_free $m6_total $m7_free $m7_total $guide_state $class]
  }
}

# ============================================================================
# Piece list and picture windows
# ============================================================================

if {$piece_file ne ""} {
  set out [open $piece_file w]
  puts $out "net,layer,x0,y0,x1,y1,length,pin_distance,role,pin,master,stack_gap,stack_layer,piece_gap,piece_gap_layer,m6_free,m6_total,m7_free,m7_total,guide_state,own_share,upper_share,flags,class"
  foreach piece $pieces {
    dict with piece {
      lassign $box x0 y0 x1 y1
      puts $out [join [list $net $layer [um $x0] [um $y0] [um $x1] [um $y1] [um $length] [format %.3f [um $pin_distance]] \
        $role $pin $master [format %.3f [um $stack_gap]] $stack_layer [format %.3f [um $piece_gap]] $piece_gap_layer $m6_free $m6_total $m7_free $m7_total $guide_state \
        [format %.2f $own_share] [format %.2f $upper_share] [join $flags +] $class] ,]
    }
  }
  close $out
  puts "clock_layer_report: [llength $pieces] pieces written to $piece_file"
}

# Window dump for the picture: one line a shape, "window kind layer x0 y0 x1 y1 label" in um
if {$window_file ne ""} {
  set out [open $window_file w]
  set half_window [expr {3 * $dbu}]
  # One window per selector guide_state:layer, the piece at the median
  # distance from its pin; jogs are taken next to a power stack
  set chosen {}
  foreach selector [env_or CLOCK_WINDOW_PICK "off_guide:M5 in_lower_guide_run:M4 partly_off_guide:M3"] {
    lassign [split $selector :] state layer
    set members [lsort -real -index 1 [lmap piece $pieces {
      if {[dict get $piece guide_state] ne $state || [dict get $piece layer] ne $layer} continue
      if {$state eq "off_guide" && [dict get $piece piece_gap] > 0.1 * $dbu} continue
      list $piece [dict get $piece pin_distance]
    }]]
    if {[llength $members]} {
      lappend chosen [lindex $members [expr {[llength $members] / 2}] 0]
    }
  }
  set chosen [lrange $chosen 0 [expr {$window_count - 1}]]
  set index 0
  foreach piece $chosen {
    incr index
    lassign [dict get $piece box] x0 y0 x1 y1
    lassign [dict get $piece pin_box] px0 py0 px1 py1
    set cx [expr {(min($x0, $px0) + max($x1, $px1)) / 2}]
    set cy [expr {(min($y0, $py0) + max($y1, $py1)) / 2}]
    set window [list [expr {$cx - $half_window}] [expr {$cy - $half_window}] [expr {$cx + $half_window}] [expr {$cy + $half_window}]]
    lassign $window wx0 wy0 wx1 wy1
    set emit {{kind layer box label} {
      upvar out out index index wx0 wx0 wy0 wy0 wx1 wx1 wy1 wy1
      lassign $box x0 y0 x1 y1
      if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} {
        return
      }
      puts $out [format "%d %s %s %.3f %.3f %.3f %.3f %s" $index $kind $layer [um [expr {max($x0, $wx0)}]] [um [expr {max($y0, $wy0)}]] \
        [um [expr {min($x1, $wx1)}]] [um [expr {min($y1, $wy1)}]] $label]
    }}
    puts $out [format "%d window - %.3f %.3f %.3f %.3f %s|%s|%.2fum_from_%s_%s|%s" $index [um $wx0] [um $wy0] [um $wx1] [um $wy1] \
      [dict get $piece net] [dict get $piece layer] [um [dict get $piece pin_distance]] [dict get $piece role] \
      [regsub {_ASAP7_75t_.*$} [dict get $piece master] {}] [dict get $piece guide_state]]
    apply $emit piece [dict get $piece layer] [dict get $piece box] offending
    foreach shape [dict get $net_shapes [dict get $piece net]] {
      apply $emit clock [lindex $shape 1] [lrange $shape 2 5] [lindex $shape 0]
    }
    foreach shape [power_near $window 0] {
      if {[lindex $shape 1] eq "V1"} {
        continue
      }
      apply $emit power [lindex $shape 1] [lrange $shape 2 5] [lindex $shape 0]
    }
    foreach pin [dict get $net_pins [dict get $piece net]] {
      apply $emit pin pin [lindex $pin 0] [lindex $pin 3]
    }
    set guides [net_guides [dict get $upper_nets [dict get $piece net]]]
    dict for {layer boxes} $guides {
      foreach box $boxes {
        apply $emit guide $layer $box guide
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER"} {
        continue
      }
      apply $emit cell cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [regsub {_ASAP7_75t_.*$} [$master getName] {}]
    }
    foreach box [mfg_reserved_boxes [list [um $wx0] [um $wy0] [um $wx1] [um $wy1]]] {
      lassign $box layer bx0 by0 bx1 by1
      apply $emit reserved $layer [lmap value [list $bx0 $by0 $bx1 $by1] {expr {round($value * $dbu)}}] reserved
    }
  }
  close $out
  puts "clock_layer_report: [llength $chosen] windows written to $window_file"
}

# Whole-tree dump for the layer picture: "kind layer x0 y0 x1 y1" in um, one
# line a wire, patch or via of every clock net above the leaf level
set tree_file [env_or CLOCK_TREE ""]
if {$tree_file ne ""} {
  set out [open $tree_file w]
  set count 0
  dict for {name shapes} $net_shapes {
    foreach shape $shapes {
      lassign $shape kind layer x0 y0 x1 y1
      puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $layer [um $x0] [um $y0] [um $x1] [um $y1]]
      incr count
    }
  }
  close $out
  puts "clock_layer_report: $count shapes of [dict size $net_shapes] nets written to $tree_file"
}
