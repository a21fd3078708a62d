# Steps common to the clock and timing ECO stages on the routed database

# where each net's pins stand, to find the nets that an ECO touches
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}

proc snapshot_netlist {} {
    global before masters_before
    set block [ord::get_db_block]
    set before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set before [$net getName] [net_pins $net]
    }
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
}

# The new nets have no extracted parasitics and are timed on pin loads only.
proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc stronger_cell {master} {
    if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base drive]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next <= $drive} continue
        set cells [get_lib_cells -quiet */${base}_$next]
        if {[llength $cells] && ![get_property [lindex $cells 0] dont_use]} {
            return ${base}_$next
        }
    }
    return ""
}

# the output pin that drives a pin's net
proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# The new, larger and moved cells are legalized around the others, which
# are locked for it, so that only those move. The nets whose pins moved lose
# their wires and are routed again; every other net keeps its routing.
set ::eco_moved_cells {}
proc reroute_changes {stage reports moves} {
    global before masters_before min_layer max_layer clock_layers layer_adjustments
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {$name in $::eco_moved_cells} continue
        if {[dict exists $masters_before $name] && \
                [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "$stage: [llength $locked] unchanged cells locked for legalization"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "$stage: $moves moves, $touched nets rerouted"

    # guides for the nets without wires
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 50
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1

    # The rerouted nets can break the antenna ratio again (41 nets on
    # route-4): diodes and another routing pass, at most three rounds, with
    # the other cells locked so that only the diodes are placed.
    for {set round 0} {$round < 3 && [check_antennas -report_file $reports/antenna.rpt]} {incr round} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                lappend locked $inst
            }
        }
        repair_antennas -iterations 5 -ratio_margin 10
        foreach inst $locked {
            $inst setPlacementStatus LOCKED
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement
        global_connect
        detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
    }

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
    puts "$stage: $antenna_nets nets over the antenna ratio"
    set drc_file [open $reports/drc.rpt]
    set markers [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file
    puts "$stage: $markers detailed-routing violations"
}
