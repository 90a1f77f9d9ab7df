# ============================================================================
# integration_link.tcl
# Card of four blocks linked on LEF and Liberty
# ============================================================================

source scripts/integration_views.tcl

set package    $::env(INTEGRATION_PACKAGE)
set block_name $::env(INTEGRATION_BLOCK)
set card       $::env(INTEGRATION_CARD)
set result     $::env(INTEGRATION_RESULT)
set lef        [file join $package $block_name.lef]
integration::require_file $lef "abstract LEF"
integration::require_file $card "card netlist"

set output [open $result w]
proc record {args} {
    global output
    puts $output [join $args " "]
    flush $output
}

# ============================================================================
# Views
# ============================================================================

integration::read_lefs $lef

define_corners ss ff
foreach corner {ss ff} {
    set liberty [file join $package ${block_name}_$corner.lib]
    integration::require_file $liberty "block Liberty"
    read_liberty -corner $corner $liberty
}

read_verilog $card
link_design ${block_name}_card

# ============================================================================
# Instances, pins and library ports
# ============================================================================

foreach corner {ss ff} {
    set cells [get_lib_cells -quiet ${block_name}_$corner/$block_name]
    if {[llength $cells] != 1} {
        record missing "Liberty cell $block_name in library ${block_name}_$corner"
        continue
    }
    record corner $corner [get_full_name $cells]
    set library_ports($corner) {}
    foreach pin [get_lib_pins -quiet ${block_name}_$corner/$block_name/*] {
        dict set library_ports($corner) [get_property $pin name] 1
    }
}

set block [ord::get_db_block]
foreach inst [lsort [lmap item [$block getInsts] {$item getName}]] {
    set db_inst [$block findInst $inst]
    set master  [$db_inst getMaster]
    set connected 0
    set unmatched 0
    set found {ss 0 ff 0}
    set connected_names {}
    foreach iterm [$db_inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr connected
        set name [[$iterm getMTerm] getName]
        lappend connected_names $name
        foreach corner {ss ff} {
            if {[info exists library_ports($corner)] && [dict exists $library_ports($corner) $name]} {
                dict incr found $corner
            } else {
                incr unmatched
                record missing "$inst/$name has no port in the $corner Liberty"
            }
        }
    }
    set sta_cell [get_cells -quiet $inst]
    if {[llength $sta_cell] != 1 || [get_property $sta_cell ref_name] ne $block_name} {
        record missing "$inst is not linked to $block_name in the timing graph"
    }
    record connected $inst {*}$connected_names
    record instance $inst [$master getName] [$master getType] $connected [dict get $found ss] [dict get $found ff] $unmatched
}

# Directions of the LEF pins against each Liberty model
set lef_direction {INPUT input OUTPUT output INOUT inout}
set master [[ord::get_db] findMaster $block_name]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    foreach corner {ss ff} {
        set pin [get_lib_pins -quiet ${block_name}_$corner/$block_name/$name]
        if {[llength $pin] != 1} {
            continue
        }
        set direction [get_property $pin direction]
        if {[dict get $lef_direction [$mterm getIoType]] ne $direction} {
            record mismatch "$name is [$mterm getIoType] in the LEF and $direction in the $corner Liberty"
        }
    }
}

# Pins of the card netlist that the link left without a master pin
set card_pins 0
foreach inst [get_cells *] {
    incr card_pins [llength [get_pins -quiet -of_objects $inst]]
}
record card_pins $card_pins
record done
close $output
