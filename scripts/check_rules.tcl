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

  proc via_boxes {via} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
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
          foreach box [via_boxes $via] {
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

  set layer_width [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set layer_width [$layer getName] [$layer getWidth]
    }
  }

  proc segment_rect {x0 y0 x1 y1 width extension0 extension1} {
    set half [expr {$width / 2}]
    if {$y0 == $y1} {
      if {$x0 <= $x1} {
        return [list [expr {$x0 - $extension0}] [expr {$y0 - $half}] [expr {$x1 + $extension1}] [expr {$y0 + $half}]]
      }
      return [list [expr {$x1 - $extension1}] [expr {$y0 - $half}] [expr {$x0 + $extension0}] [expr {$y0 + $half}]]
    }
    if {$y0 <= $y1} {
      return [list [expr {$x0 - $half}] [expr {$y0 - $extension0}] [expr {$x0 + $half}] [expr {$y1 + $extension1}]]
    }
    return [list [expr {$x0 - $half}] [expr {$y1 - $extension1}] [expr {$x0 + $half}] [expr {$y0 + $extension0}]]
  }

  # Decodes one routing statement of a net into shapes {kind layer x0 y0 x1 y1}
  proc decode_path {tokens widths} {
    global tech block layer_width
    set shapes {}
    set layer ""
    set width 0
    set have_point 0
    set x 0
    set y 0
    set extension 0
    set count [llength $tokens]
    for {set index 0} {$index < $count} {incr index} {
      set token [lindex $tokens $index]
      switch -- $token {
        NEW - ROUTED - FIXED - COVER - NOSHIELD {
          set have_point 0
          incr index
          set layer [lindex $tokens $index]
          if {![dict exists $layer_width $layer]} {
            error "unknown layer $layer"
          }
          set width [expr {[dict exists $widths $layer] ? [dict get $widths $layer] : [dict get $layer_width $layer]}]
        }
        TAPER {
          set width [dict get $layer_width $layer]
        }
        TAPERRULE - STYLE - MASK {
          incr index
        }
        VIRTUAL {
          set have_point 1
          set x [lindex $tokens [expr {$index + 2}]]
          set y [lindex $tokens [expr {$index + 3}]]
          incr index 4
        }
        RECT {
          lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx0 dy0 dx1 dy1
          lappend shapes [list patch $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
          incr index 6
        }
        ( {
          set close [lsearch -exact -start $index $tokens )]
          set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
          set new_x [lindex $values 0]
          set new_y [lindex $values 1]
          if {$new_x eq "*"} {
            set new_x $x
          }
          if {$new_y eq "*"} {
            set new_y $y
          }
          set new_extension [expr {[llength $values] > 2 ? [lindex $values 2] : $width / 2}]
          if {$have_point} {
            set start_extension [expr {$extension}]
            lappend shapes [concat wire $layer [segment_rect $x $y $new_x $new_y $width $start_extension $new_extension]]
          }
          set x $new_x
          set y $new_y
          set extension $new_extension
          set have_point 1
          set index $close
        }
        default {
          set via [$tech findVia $token]
          if {$via eq "NULL"} {
            set via [$block findVia $token]
          }
          if {$via eq "NULL"} {
            error "unknown via or keyword $token"
          }
          foreach box [via_boxes $via] {
            lassign $box via_layer bx0 by0 bx1 by1
            lappend shapes [list via $via_layer [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
          }
          set top [[$via getTopLayer] getName]
          set bottom [[$via getBottomLayer] getName]
          set layer [expr {$layer eq $bottom ? $top : $bottom}]
          set width [expr {[dict exists $widths $layer] ? [dict get $widths $layer] : [dict get $layer_width $layer]}]
        }
      }
    }
    return $shapes
  }

  # ------------------------------------------------------------------------
  # Clock nets above the leaf level
  # ------------------------------------------------------------------------

  # Leaf sinks are clock pins of registers and macros; clock buffers,
  # inverters and clock gates pass the clock on.
  proc is_tree_cell {master} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF|ICG)} [$master getName]]
  }
  proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return [expr {[[$iterm getMTerm] getName] eq "clk"}]
    }
    return [expr {[$iterm getSigType] eq "CLOCK" && ![is_tree_cell $master]}]
  }

  set leaf_nets [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [is_sink $iterm]} {
        dict set leaf_nets [$net getName] $net
      }
    }
  }
  set upper_nets [dict create]
  set pending [dict values $leaf_nets]
  set visited [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    if {![dict exists $leaf_nets [$net getName]]} {
      dict set upper_nets [$net getName] $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_tree_cell [$inst getMaster]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set name [[$input getMTerm] getName]
          if {[regexp {^ICG} [[$inst getMaster] getName]] && $name ne "CLK"} {
            continue
          }
          lappend pending [$input getNet]
        }
      }
    }
  }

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

  set handle [open $def_file]
  set in_nets 0
  set statement ""
  set parse_errors 0
  set nets_read 0
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS\s} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    append statement " " $line
    if {![regexp {;\s*$} $line]} {
      continue
    }
    incr nets_read
    if {![regexp {^\s*-\s+(\S+)} $statement -> escaped_name]} {
      incr parse_errors
      set statement ""
      continue
    }
    set name [string map {\\ ""} $escaped_name]
    set position [string first "+ ROUTED" $statement]
    if {$position < 0} {
      set position [string first "+ FIXED" $statement]
    }
    if {$position < 0} {
      set statement ""
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet $escaped_name]
    }
    set widths [dict create]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      set rule [$net getNonDefaultRule]
      foreach layer_name [dict keys $layer_width] {
        set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
        if {$layer_rule ne "NULL"} {
          dict set widths $layer_name [$layer_rule getWidth]
        }
      }
    }
    set body [string range $statement [expr {$position + 2}] end]
    regsub {\+\s+(USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHIELDNET)\s.*$} $body "" body
    set body [string map {( " ( " ) " ) " ; " "} $body]
    if {[catch {set shapes [decode_path $body $widths]} message]} {
      incr parse_errors
      if {$parse_errors <= 5} {
        puts "check_rules: cannot read the routing of $name: $message"
      }
      set statement ""
      continue
    }
    # The database keeps the DEF's escapes in bus names, the DEF name here
    # has them removed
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
    set statement ""
  }
  close $handle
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
