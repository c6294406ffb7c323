# ==============================================================================
# check_floorplan.tcl    Floorplan and scan targets on the placed database
# ==============================================================================

# Specification figures
set target_utilization  53.0
set utilization_margin  1.0
set keepout_size_um     150.0
set signal_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}
set keepout_cut_layers  {Via1 Via2 Via3 Via4}
set scan_chain_count    8

# Flow settings
source $::env(FLOW_DIR)/setup.tcl

# Placed database, or the one named in CHECK_ODB, and the synthesized one
if {[info exists ::env(CHECK_ODB)]} {
    set database $::env(CHECK_ODB)
} else {
    set database $::env(RESULTS_DIR)/3_3_place_gp.odb
}
read_db $database
set synthesized $::env(RESULTS_DIR)/1_synth.odb

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set items  0
set misses 0

puts "database $database"

# A miss listed in signoff/pending under check-floorplan:ITEM (spaces as
# underscores) is printed as OPEN and does not fail the check, as sign-off
# treats its own pending rows.
set open_items {}
set pending_file [file join [file dirname [info script]] .. .. signoff pending]
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^check-floorplan:(\S+)} $line match key]} {
            lappend open_items $key
        }
    }
    close $channel
}
set opens 0

proc report_item {name passed detail} {
    global items misses open_items opens
    incr items
    if {$passed} {
        puts [format "PASS  %-18s %s" $name $detail]
    } elseif {[string map {" " _} $name] in $open_items} {
        puts [format "OPEN  %-18s %s" $name $detail]
        incr opens
    } else {
        puts [format "FAIL  %-18s %s" $name $detail]
        incr misses
    }
}

proc overlaps {box x_min y_min x_max y_max} {
    expr {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min}
}

# A count, with up to five of the names
proc counted {names} {
    set count [llength $names]
    if {!$count} {
        return 0
    }
    set shown [lrange $names 0 4]
    if {$count > 5} {
        lappend shown "[expr {$count - 5}] more"
    }
    return "$count ([join $shown ", "])"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The start counts the synthesized logic, without the buffers that the
# floorplan removes, and the macros over the core. The placed figure counts
# every cell there is now.
proc cell_areas {block} {
    set skipped    {^sg13g2_(buf|tiehi|tielo|fill|decap|antennanp)}
    set logic_area 0.0
    set all_area   0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set all_area [expr {$all_area + $area}]
            if {![regexp $skipped [$master getName]]} {
                set logic_area [expr {$logic_area + $area}]
            }
        }
    }
    list $logic_area $all_area $macro_area
}

set core_area          [expr {double([$core dx]) * [$core dy]}]
set areas              [cell_areas $block]
set placed_cells       [lindex $areas 1]
set macro_area         [lindex $areas 2]
set placed_utilization [expr {100.0 * ($placed_cells + $macro_area) / $core_area}]

if {[file exists $synthesized]} {
    set synthesized_db [odb::dbDatabase_create]
    odb::read_db $synthesized_db $synthesized
    set start_logic    [lindex [cell_areas [[$synthesized_db getChip] getBlock]] 0]
    set measured_start [expr {100.0 * ($start_logic + $macro_area) / $core_area}]
    set setting        [expr {100.0 * $::floorplan(utilization)}]
    report_item utilization \
        [expr {abs($measured_start - $target_utilization) <= $utilization_margin
               && abs($setting - $target_utilization) < 0.01}] \
        [format "start %.1f%% (target %.0f%% +/- %.0f, flow setting %.1f%%), placed %.1f%%" \
            $measured_start $target_utilization $utilization_margin $setting $placed_utilization]
} else {
    report_item utilization 0 "no synthesized database at $synthesized"
}

# ------------------------------------------------------------------------------
# Keep-out at the north-east corner
# ------------------------------------------------------------------------------

set keepout_size  [expr {round($keepout_size_um * $micron)}]
set keepout_x_max [$die xMax]
set keepout_y_max [$die yMax]
set keepout_x_min [expr {$keepout_x_max - $keepout_size}]
set keepout_y_min [expr {$keepout_y_max - $keepout_size}]
set keepout [list $keepout_x_min $keepout_y_min $keepout_x_max $keepout_y_max]

# cells and rows
set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} {
        lappend intruders [$inst getName]
    }
}
set rows_inside {}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
        lappend rows_inside [$row getName]
    }
}
set hard_blockage 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]
        && [$box xMin] <= $keepout_x_min && [$box yMin] <= $keepout_y_min
        && [$box xMax] >= $keepout_x_max && [$box yMax] >= $keepout_y_max} {
        set hard_blockage 1
    }
}
report_item "keep-out cells" \
    [expr {$hard_blockage && ![llength $intruders] && ![llength $rows_inside]
           && $::floorplan(keepout) >= $keepout_size_um}] \
    "hard blockage [expr {$hard_blockage ? "covers" : "missing over"}] the $keepout_size_um um square\
     (flow setting $::floorplan(keepout) um); cells inside: [counted $intruders]; rows inside: [llength $rows_inside]"

# routing blockages on every signal layer
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL"
        && [$box xMin] <= $keepout_x_min && [$box yMin] <= $keepout_y_min
        && [$box xMax] >= $keepout_x_max && [$box yMax] >= $keepout_y_max} {
        lappend blocked_layers [$layer getName]
    }
}
set open_layers {}
foreach layer_name $signal_layers {
    if {$layer_name ni $blocked_layers} {
        lappend open_layers $layer_name
    }
}

# supply rails, straps and vias, then signal wires and pins
set kept_layers [concat $signal_layers $keepout_cut_layers]
set shapes_inside {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![overlaps $sbox {*}$keepout]} {
                continue
            }
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            foreach layer_name $layers {
                if {$layer_name in $kept_layers} {
                    lappend shapes_inside "[$net getName] on $layer_name"
                    break
                }
            }
        }
    }
    set wire [$net getWire]
    # The wire's bounding box comes back as an optional that Tcl cannot
    # read, so every shape of the wire is tested
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set point [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $point]} {
                set shape [$point cget -shape]
                set layer [$point cget -layer]
                if {[$shape isVia]} {
                    set layer [[$shape getTechVia] getBottomLayer]
                }
                if {$layer ne "NULL" && [overlaps $shape {*}$keepout] && [$layer getName] in $kept_layers} {
                    lappend shapes_inside "[$net getName] on [$layer getName]"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $kept_layers && [overlaps $box {*}$keepout]} {
                lappend shapes_inside "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
set shapes_inside [lsort -unique $shapes_inside]
report_item "keep-out routing" \
    [expr {![llength $open_layers] && ![llength $shapes_inside]}] \
    "unblocked layers: [expr {[llength $open_layers] ? [join $open_layers] : "none"}];\
     Metal1 to Metal5 shapes inside: [counted $shapes_inside]"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

proc expected_side {name} {
    if {[string match bf_* $name]} {
        return west
    }
    if {[regexp {^link_(data|valid|last|ready)} $name]} {
        return east
    }
    return south
}

proc pin_side {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set side_count [dict create west 0 east 0 south 0 north 0 inside 0]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend sides [pin_side $box]
        }
    }
    set side [expr {[llength $sides] ? [lindex $sides 0] : "unplaced"}]
    dict incr side_count $side
    if {[llength [lsort -unique $sides]] != 1 || $side ne [expected_side $name]} {
        lappend misplaced "$name $side"
    }
}
report_item "pin sides" [expr {![llength $misplaced]}] \
    "west [dict get $side_count west], east [dict get $side_count east], south [dict get $side_count south],\
     north [dict get $side_count north]; misplaced: [counted $misplaced]"

# ------------------------------------------------------------------------------
# Macro orientation
# ------------------------------------------------------------------------------

# The signal pins' edge must face the standard cells on the macro's nets, so
# the mean place of those cells must lie beyond that edge. Clock, reset and
# other wide nets say nothing about where the logic lies.
set macro_count 0
set macro_misses {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set name   [$inst getName]
    set orient [$inst getOrient]
    set bbox   [$inst getBBox]
    set center [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]

    set pin_y   0.0
    set pins    0
    set logic_y 0.0
    set loads   0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pins
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [[$other_inst getMaster] isBlock] || ![$other_inst isPlaced]} {
                continue
            }
            if {[string match "*tie*" [[$other_inst getMaster] getName]]} {
                continue
            }
            set other_box [$other_inst getBBox]
            set logic_y [expr {$logic_y + ([$other_box yMin] + [$other_box yMax]) / 2.0}]
            incr loads
        }
    }
    if {!$pins || !$loads} {
        lappend macro_misses "$name has no placed logic on its pins"
        continue
    }
    set pin_edge    [expr {$pin_y / $pins}]
    set pins_north  [expr {$pin_edge > $center}]
    set logic_north [expr {$logic_y / $loads > $pin_edge}]
    if {$orient ni {R0 MX}} {
        lappend macro_misses "$name $orient"
    } elseif {$pins_north != $logic_north} {
        lappend macro_misses "$name pins face [expr {$pins_north ? "north" : "south"}], logic lies [expr {$logic_north ? "north" : "south"}] of them"
    }
}
report_item "macro orientation" [expr {$macro_count && ![llength $macro_misses]}] \
    "$macro_count macros, R0 or MX with the pin edge toward their logic; misses: [counted $macro_misses]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_scan_register {inst} {
    expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && [$inst findITerm CLK] ne "NULL"}
}

proc is_pass_cell {inst} {
    regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}

# The tree that clocks a register: the test mux reached through clock gates
# and buffers.
proc clock_tree {inst} {
    set pin_name CLK
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} {
            return none
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set name [$driver getName]
        if {[string match u_core_test_mux.* $name]} { return core }
        if {[string match u_link_test_mux.* $name]} { return link }
        set pin_name [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set inst $driver
        if {[$inst findITerm $pin_name] eq "NULL"} {
            return none
        }
    }
    return none
}

# Registers on the scan path from a net: through buffers to the next SCD pin.
proc next_on_chain {net} {
    set found {}
    set ends_at_port 0
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            set ends_at_port 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_register $inst]} {
            lappend found $inst
        } elseif {[is_pass_cell $inst]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lassign [next_on_chain [$output getNet]] more more_end
                set found [concat $found $more]
                set ends_at_port [expr {$ends_at_port || $more_end}]
            }
        }
    }
    list $found $ends_at_port
}

set scan_registers 0
foreach inst [$block getInsts] {
    if {[is_scan_register $inst]} {
        incr scan_registers
    }
}

set chains       0
set chained      0
set chain_misses {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match scan_in* $port] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net    [$bterm getNet]
    set length 0
    set trees  {}
    set ended  0
    while {1} {
        lassign [next_on_chain $net] next ends_at_port
        if {$ends_at_port} {
            set ended 1
        }
        if {[llength $next] != 1} {
            if {[llength $next] > 1} {
                lappend chain_misses "$port forks"
            }
            break
        }
        set register [lindex $next 0]
        incr length
        lappend trees [clock_tree $register]
        set q [$register findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL" || $length > 100000} {
            break
        }
        set net [$q getNet]
    }
    if {!$length || !$ended} {
        lappend chain_misses "$port open after $length"
        continue
    }
    incr chains
    incr chained $length
    set trees [lsort -unique $trees]
    if {[llength $trees] != 1 || $trees eq "none"} {
        lappend chain_misses "$port spans trees [join $trees /]"
    }
}
report_item "scan chains" \
    [expr {$chains == $scan_chain_count && $::scan(chains) == $scan_chain_count
           && $chained == $scan_registers && ![llength $chain_misses]}] \
    "$chains of $scan_chain_count stitched (flow setting $::scan(chains)), $chained of $scan_registers scan registers on them;\
     misses: [counted $chain_misses]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The flow's range must end at Metal5, the only signal layer over the macros.
set layer_misses {}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($setting)] || $::env($setting) ni $signal_layers} {
        lappend layer_misses "$setting [expr {[info exists ::env($setting)] ? $::env($setting) : "unset"}]"
    }
}
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne [lindex $signal_layers end]} {
    lappend layer_misses "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
}
set top_level [[$tech findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
    lappend layer_misses "database top layer [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $signal_layers} {
                lappend layer_misses "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set point [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $point]} {
            set shape [$point cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
                lappend layer_misses "[$net getName] on [[$shape getTechLayer] getName]"
            }
        }
    }
}
set layer_misses [lsort -unique $layer_misses]
report_item "routing layers" [expr {![llength $layer_misses]}] \
    "signals on Metal1 to Metal5 (flow: [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "?"}]\
     to [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "?"}]); misses: [counted $layer_misses]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses of $items items missed"
    exit 1
}
if {$opens} {
    puts "FLOORPLAN CHECK OPEN: $opens of $items items are pending"
    exit 0
}
puts "FLOORPLAN CHECK PASSED"
