# ============================================================================
# check_rules.tcl
# Manufacturability rule check of a routed database
# ============================================================================

set failures 0
set problems {}

proc fail {message} {
  global failures problems
  incr failures
  lappend problems $message
  puts "check_rules: FAIL $message"
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs: routed database, abstract LEF for the chip, generated rules
set rules_file [env_or MFG_RULES build/rules/mfg_rules.tcl]
set db_file [env_or CHECK_DB ""]
set lef_file [env_or CHECK_LEF ""]
if {![file exists $rules_file]} {
  puts "check_rules: FAIL rules file $rules_file is missing"
  exit 1
}
if {$db_file eq "" && $lef_file eq ""} {
  puts "check_rules: FAIL neither CHECK_DB nor CHECK_LEF is given"
  exit 1
}
source $rules_file
source [file join [file dirname [info script]] def_routing.tcl]

# Reserved-track keep-out per layer: {direction offset step half_band}, in um.
# A shape violates when it comes nearer than the layer's spacing to the
# track's wire.
set keep_out [dict create]
foreach {name direction offset pitch every width spacing} $mfg_reserved_tracks {
  dict set keep_out $name [list $direction $offset [expr {$pitch * $every}] [expr {$width / 2.0 + $spacing}]]
}

# Number of reserved tracks that a rectangle (um) touches on a layer
proc reserved_hits {layer x0 y0 x1 y1} {
  global keep_out
  if {![dict exists $keep_out $layer]} {
    return 0
  }
  lassign [dict get $keep_out $layer] direction offset step band
  if {$direction eq "horizontal"} {
    set low $y0
    set high $y1
  } else {
    set low $x0
    set high $x1
  }
  # Track centres strictly inside (low - band, high + band), on a 1 nm grid
  set low_nm [expr {round(($low - $band - $offset) * 1000)}]
  set high_nm [expr {round(($high + $band - $offset) * 1000)}]
  set step_nm [expr {round($step * 1000)}]
  set first [expr {$low_nm / $step_nm + 1}]
  set last [expr {($high_nm - 1) / $step_nm}]
  if {$high_nm <= 0} {
    return 0
  }
  return [expr {max(0, $last - max($first, 0) + 1)}]
}

# ============================================================================
# Database checks
# ============================================================================

if {$db_file ne ""} {
  if {![file exists $db_file]} {
    fail "database $db_file is missing"
  } else {
    read_db $db_file
  }
}

if {$db_file ne "" && [file exists $db_file]} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]

  # --------------------------------------------------------------------------
  # Padding: both neighbouring sites free or filler only
  # --------------------------------------------------------------------------

  set padded [dict create]
  foreach {library masters} $mfg_padded_masters {
    foreach name $masters {
      dict set padded $name 1
    }
  }
  set rows_at [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set cells_at [dict create]
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    set filler [expr {[$master getType] eq "CORE_SPACER"}]
    dict lappend cells_at [$box yMin] [list [$box xMin] [$box xMax] $filler $inst]
  }
  if {$unplaced > 0} {
    fail "$unplaced cells are not placed"
  }

  set padded_count 0
  set padding_violations 0
  set padding_examples {}
  dict for {y cells} $cells_at {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    set rows [expr {[dict exists $rows_at $y] ? [dict get $rows_at $y] : {}}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] x0 x1 filler inst
      if {![dict exists $padded [[$inst getMaster] getName]]} {
        continue
      }
      incr padded_count
      set site_width 0
      set row_low 0
      set row_high 0
      foreach row $rows {
        lassign $row low high width
        if {$x0 >= $low && $x1 <= $high} {
          set row_low $low
          set row_high $high
          set site_width $width
        }
      }
      set bad {}
      if {$site_width == 0} {
        lappend bad "no row"
      } else {
        if {$x0 - $site_width < $row_low} {
          lappend bad "left site outside the row"
        } elseif {$index > 0} {
          lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left_filler
          if {$left_x1 > $x0 - $site_width && !$left_filler} {
            lappend bad "left site taken"
          }
        }
        if {$x1 + $site_width > $row_high} {
          lappend bad "right site outside the row"
        } elseif {$index < $count - 1} {
          lassign [lindex $cells [expr {$index + 1}]] right_x0 right_x1 right_filler
          if {$right_x0 < $x1 + $site_width && !$right_filler} {
            lappend bad "right site taken"
          }
        }
      }
      if {[llength $bad]} {
        incr padding_violations
        if {[llength $padding_examples] < 10} {
          lappend padding_examples "[$inst getName] ([[$inst getMaster] getName]) at [format %.3f [expr {double($x0) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]: [join $bad {, }]"
        }
      }
    }
  }
  puts [format "check_rules: padding        %6d violations among %d padded cells" $padding_violations $padded_count]
  foreach example $padding_examples {
    puts "  $example"
  }
  if {$padding_violations > 0} {
    fail "padding: $padding_violations cells"
  }
  if {$padded_count == 0} {
    fail "padding: no padded cell found, so the rule list and the design do not match"
  }

  # --------------------------------------------------------------------------
  # Shapes on the reserved tracks
  # --------------------------------------------------------------------------

  set die [$block getDieArea]
  set die_box [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set reserved_layers [dict keys $keep_out]
  set track_violations 0
  set track_examples {}

  proc note_shape {what layer x0 y0 x1 y1} {
    global track_violations track_examples
    set hits [reserved_hits $layer $x0 $y0 $x1 $y1]
    if {$hits > 0} {
      incr track_violations
      if {[llength $track_examples] < 10} {
        lappend track_examples [format "%s on %s at %.3f %.3f %.3f %.3f" $what $layer $x0 $y0 $x1 $y1]
      }
    }
  }

  # Special wires, power included
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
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
          foreach box [def_routing::via_boxes $via] {
            lassign $box layer bx0 by0 bx1 by1
            if {[lsearch -exact $reserved_layers $layer] >= 0} {
              note_shape "[$net getName] via" $layer [expr {double($vx + $bx0) / $dbu}] [expr {double($vy + $by0) / $dbu}] \
                [expr {double($vx + $bx1) / $dbu}] [expr {double($vy + $by1) / $dbu}]
            }
          }
        } else {
          set layer [[$sbox getTechLayer] getName]
          if {[lsearch -exact $reserved_layers $layer] >= 0} {
            note_shape "[$net getName] wire" $layer [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox yMin]) / $dbu}] \
              [expr {double([$sbox xMax]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]
          }
        }
      }
    }
  }

  # Port pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[lsearch -exact $reserved_layers $layer] >= 0} {
          note_shape "port [$bterm getName]" $layer [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
        }
      }
    }
  }

  # Cell and macro geometry on the reserved layers is not traced here, so a
  # master that has any makes the check fail rather than pass unseen.
  set masters_seen [dict create]
  foreach inst [$block getInsts] {
    dict set masters_seen [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters_seen {
    set layers {}
    foreach obstruction [$master getObstructions] {
      lappend layers [[$obstruction getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    foreach layer $reserved_layers {
      if {[lsearch -exact $layers $layer] >= 0} {
        fail "reserved tracks: master $name has $layer geometry, which this check does not trace"
        break
      }
    }
  }

  # Routed wires, read back through DEF: wires, vias and patches
  set def_file [file join [env_or TMPDIR /tmp] check_rules_[pid].def]
  write_def $def_file

  set layer_width [def_routing::init]

  # ------------------------------------------------------------------------
  # Clock nets above the leaf level
  # ------------------------------------------------------------------------

  # Leaf sinks are clock pins of registers and macros; clock buffers,
  # inverters and clock gates pass the clock on.
  lassign [def_routing::clock_nets] leaf_nets upper_nets

  # Pin access: a lower-layer wire within this distance of one of the net's
  # own pins is the via stack down to that pin, not routing.
  set access_margin [expr {round(1.0 * $dbu)}]
  set access_boxes [dict create]
  dict for {name net} $upper_nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
        [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
            [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
        }
      }
    }
    dict set access_boxes $name $boxes
  }

  set clock_violations 0
  set clock_length [dict create]
  set clock_nets_failing [dict create]
  set clock_examples {}
  set upper_routed 0

  # ------------------------------------------------------------------------
  # Reading the DEF
  # ------------------------------------------------------------------------

  # Every routed net is read; its DEF name and its name without escapes
  # travel as the key, since the database keeps the DEF's escapes in bus names
  proc every_net {escaped_name name} {
    return [list $escaped_name $name]
  }
  proc net_shapes {key net shapes} {
    global upper_nets upper_routed keep_out dbu mfg_clock_layers access_boxes
    global clock_violations clock_nets_failing clock_length clock_examples
    lassign $key escaped_name name
    set upper_key ""
    if {[dict exists $upper_nets $name]} {
      set upper_key $name
    } elseif {[dict exists $upper_nets $escaped_name]} {
      set upper_key $escaped_name
    }
    set upper [expr {$upper_key ne ""}]
    if {$upper} {
      incr upper_routed
    }
    foreach shape $shapes {
      lassign $shape kind layer x0 y0 x1 y1
      if {[dict exists $keep_out $layer]} {
        note_shape "$name $kind" $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
          [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]
      }
      if {$upper && $kind eq "wire" && [lsearch -exact $mfg_clock_layers $layer] < 0} {
        set inside 0
        foreach box [dict get $access_boxes $upper_key] {
          lassign $box ax0 ay0 ax1 ay1
          if {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          incr clock_violations
          dict incr clock_nets_failing $name
          dict incr clock_length $layer [expr {max($x1 - $x0, $y1 - $y0)}]
          if {[llength $clock_examples] < 10} {
            lappend clock_examples [format "%s on %s at %.3f %.3f %.3f %.3f" $name $layer \
              [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
          }
        }
      }
    }
  }
  set reading [def_routing::read_nets $def_file check_rules every_net net_shapes]
  set in_nets [dict get $reading in_nets]
  set parse_errors [dict get $reading parse_errors]
  file delete $def_file

  if {!$in_nets} {
    fail "the DEF written from the database has no NETS section"
  }
  if {$parse_errors > 0} {
    fail "$parse_errors nets could not be read back from the DEF"
  }

  puts [format "check_rules: reserved track %6d shapes on or within spacing of a reserved M6 or M7 track" $track_violations]
  foreach example $track_examples {
    puts "  $example"
  }
  if {$track_violations > 0} {
    fail "reserved tracks: $track_violations shapes"
  }

  puts [format "check_rules: clock layers   %6d wires off %s on %d nets, of %d clock nets above the leaf level (%d routed)" \
    $clock_violations [join $mfg_clock_layers /] [dict size $clock_nets_failing] [dict size $upper_nets] $upper_routed]
  dict for {layer length} $clock_length {
    puts [format "  %s: %.1f um" $layer [expr {double($length) / $dbu}]]
  }
  foreach example $clock_examples {
    puts "  $example"
  }
  if {$clock_violations > 0} {
    fail "clock layers: $clock_violations wires"
  }
  if {[dict size $upper_nets] == 0} {
    fail "clock layers: no clock net above the leaf level, so the database is not past clock tree synthesis"
  }
  if {[dict size $leaf_nets] == 0} {
    fail "clock layers: no clock sink found, so the clock network could not be traced"
  }
  if {$upper_routed < [dict size $upper_nets]} {
    fail "clock layers: [expr {[dict size $upper_nets] - $upper_routed}] clock nets above the leaf level have no routing"
  }
}

# ============================================================================
# Abstract LEF
# ============================================================================

if {$lef_file ne ""} {
  if {![file exists $lef_file]} {
    fail "abstract LEF $lef_file is missing"
  } else {
    set handle [open $lef_file]
    set text [read $handle]
    close $handle
    regsub -all {#[^\n]*} $text "" text
    if {![regexp {\mSIZE\s+([-0-9.]+)\s+BY\s+([-0-9.]+)} $text -> lef_width lef_height]} {
      fail "abstract LEF: no SIZE"
    } else {
      set origin_x 0.0
      set origin_y 0.0
      regexp {\mORIGIN\s+([-0-9.]+)\s+([-0-9.]+)} $text -> origin_x origin_y
      set lef_violations 0
      set lef_examples {}
      set lef_shapes 0
      set layer ""
      foreach line [split $text \n] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
          continue
        }
        if {[regexp {^\s*(PIN|OBS|END)\M} $line]} {
          set layer ""
        }
        if {$layer ne "" && [regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
          if {![dict exists $keep_out $layer]} {
            continue
          }
          incr lef_shapes
          # Reserved tracks count from the block's lower-left corner
          set hits [reserved_hits $layer [expr {$x0 + $origin_x}] [expr {$y0 + $origin_y}] \
            [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]]
          if {$hits > 0} {
            incr lef_violations $hits
            if {[llength $lef_examples] < 10} {
              lappend lef_examples "$layer $x0 $y0 $x1 $y1 covers $hits reserved tracks"
            }
          }
        } elseif {$layer ne "" && [regexp {^\s*(POLYGON|PATH)\M} $line -> statement]} {
          fail "abstract LEF: $statement shapes are not read by this check"
        }
      }
      puts [format "check_rules: abstract LEF  %6d reserved tracks blocked, in %d M6 and M7 shapes" $lef_violations $lef_shapes]
      foreach example $lef_examples {
        puts "  $example"
      }
      if {$lef_violations > 0} {
        fail "abstract LEF: $lef_violations reserved tracks blocked"
      }
    }
  }
}

if {$failures > 0} {
  puts "check_rules: FAILED ($failures)"
  exit 1
}
puts "check_rules: PASSED"
exit 0
