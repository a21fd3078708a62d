# Timing ECO on the routed database, judged on extracted parasitics, with
# the shift enable and the BIST mode left free as in the other stages, so
# that shift and BIST paths are repaired too.
#
# repair_timing cannot run on this database: with no global route in the
# session its first resize stops inside the global router's database callback
# (signal 11), and after a global route in the session it fails to build the
# already routed nets from global routes (RSZ-0074). The ECO therefore makes
# its own moves with the netlist editing commands, which leave the router
# alone: first one drive step up (or a buffer that splits the wire) for each
# driver of a net over its Liberty slew or capacitance limit and for each
# clock buffer that drives a clock pin with a slow edge; then a delay cell
# ahead of each register input that misses hold at the fast corner; then one
# drive step up (or an output buffer) for the slowest gate of each path that
# misses setup at the slow corner. Only new and resized cells are legalized.
# The nets whose pins moved lose their wires and are routed again; every other
# net keeps its routing.
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file route]
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en bist_mode}]
source $platform/setRC.tcl
set_dont_use $dont_use
set reports $build/eco
file mkdir $reports

# Fillers come out ahead of extraction, so that the new cells find room.
remove_fillers

# The power grid's second pdngen pass joins each supply bond pad's TopMetal1
# and TopMetal2 pin shapes with a TopVia2 array under the pad opening, where
# the kit allows no TopVia2 (Pad.kR). The bond pad cell has vias of its own.
set block [ord::get_db_block]
set bond_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
        lappend bond_pads [$inst getBBox]
    }
}
set removed 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
            foreach box $bond_pads {
                if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] && \
                        [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
                    odb::dbSBox_destroy $shape
                    incr removed
                    break
                }
            }
        }
    }
}
puts "eco: $removed TopVia2 arrays removed from under the supply bond pads"

# parasitics of the routed database, extracted in a session of their own
read_spef -corner slow [stage_file route_rc slow.spef]
read_spef -corner fast [stage_file route_rc fast.spef]
report_stage_slack "eco: routed"

# where each net's pins stand, to find the nets that the ECO touches
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_pins $net]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set eco_log [open $reports/eco_moves.txt w]
set eco_count 0

# The new nets have no extracted parasitics and are timed on pin loads only:
# they are a few microns long, beside the pin that they feed.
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

# Pins that break a Liberty slew or capacitance limit at the slow corner, read
# from the violator report; the output pads' board load is judged under the
# pad pins' own limits in sign-off and is left out here.
proc electrical_violators {file} {
    report_check_types -max_slew -max_capacitance -violators -corner slow > $file
    set pins {}
    set f [open $file]
    foreach line [split [read $f] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            if {![string match u_pad_* $name]} {
                lappend pins $name
            }
        }
    }
    close $f
    return [lsort -unique $pins]
}

# the output pin that drives a pin's net
proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# Electrical: the driver of each net over its slew or capacitance limit goes
# up one drive step a round; a driver with no stronger cell, or a net still
# over after the strongest one, gets a buffer halfway between the driver and
# its loads, which splits the wire.
set eco_split_buffer sg13g2_buf_8
set split_done [dict create]
for {set round 0} {$round < 4} {incr round} {
    set drivers [dict create]
    foreach name [electrical_violators $reports/electrical_round$round.rpt] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [net_driver $pin]
        }
        if {$pin eq ""} continue
        dict set drivers [get_full_name $pin] 1
    }
    set moved 0
    foreach driver_name [dict keys $drivers] {
        set driver [get_pins $driver_name]
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[string match RM_* $master] || [string match sg13g2_IOPad* $master]} continue
        set stronger [stronger_cell $master]
        if {$stronger ne ""} {
            replace_cell $inst $stronger
            puts $eco_log "electrical round $round: [get_full_name $inst] $master to $stronger"
            incr eco_count
            incr moved
            continue
        }
        set net [get_nets -of_objects $driver]
        set net_name [get_full_name $net]
        if {[dict exists $split_done $net_name]} continue
        dict set split_done $net_name 1
        lassign [pin_location $driver] dx dy
        set sx 0.0
        set sy 0.0
        set loads [get_pins -of_objects $net -filter "direction == input"]
        foreach load $loads {
            lassign [pin_location $load] lx ly
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
        }
        set n [llength $loads]
        if {$n == 0} continue
        set location [list [expr {($dx + $sx / $n) / 2.0}] [expr {($dy + $sy / $n) / 2.0}]]
        insert_buffer -net $net -buffer_cell $eco_split_buffer -location $location \
            -buffer_name eco_split_$eco_count -net_name eco_split_net_$eco_count
        puts $eco_log "electrical round $round: $eco_split_buffer on $net_name at $location"
        incr eco_count
        incr moved
    }
    puts "eco: electrical round $round, $moved drivers sized up or split"
    if {$moved == 0} break
}

# Clock pins: sign-off holds every clock pin's slew to 150 ps at the typical
# corner. The slow corner is about 1.5 times slower, so each clock buffer that
# drives a register or SRAM clock pin over 0.20 ns at the slow corner goes up
# one drive step.
set clock_slew_slow 0.20
for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $clock_slew_slow} continue
        set driver [net_driver $pin]
        if {$driver ne ""} {
            dict set drivers [get_full_name $driver] $slew
        }
    }
    set moved 0
    foreach driver_name [dict keys $drivers] {
        set inst [get_cells -of_objects [get_pins $driver_name]]
        set master [get_property $inst ref_name]
        set stronger [stronger_cell $master]
        if {$stronger eq ""} {
            puts $eco_log [format "clock slew round %d: %s %s has no stronger cell (%.3f ns)" \
                $round [get_full_name $inst] $master [dict get $drivers $driver_name]]
            continue
        }
        replace_cell $inst $stronger
        puts $eco_log [format "clock slew round %d: %s %s to %s (%.3f ns)" \
            $round [get_full_name $inst] $master $stronger [dict get $drivers $driver_name]]
        incr eco_count
        incr moved
    }
    puts "eco: clock slew round $round, $moved clock drivers sized up"
    if {$moved == 0} break
}
report_stage_slack "eco: electrical"

# Hold: a delay cell ahead of each register or SRAM input that misses at the
# fast corner, chosen by the deficit, where the slow-corner setup slack leaves
# room.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# their delays at the fast corner and the slow corner, ns (lower bounds)
set hold_fast {0.15 0.25 0.35}
set hold_slow {0.45 0.75 1.05}
set hold_skipped {}
for {set round 0} {$round < 4} {incr round} {
    # Path ends go stale once the netlist changes: read them all first.
    set failing {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
            -group_path_count 2000 -endpoint_path_count 1] {
        lappend failing [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set inserted 0
    foreach item $failing {
        lassign $item name slack
        set pin [get_pins -quiet $name]
        set port [lindex [split $name /] end]
        set macro [expr {$pin ne "" && [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]}]
        if {$pin eq "" || !($port in {D SCD} || ($macro && ![string match *CLK* $port]))} {
            lappend hold_skipped "$name not a register or SRAM data input"
            continue
        }
        set deficit [expr {$hold_margin - $slack}]
        set setup_slack [get_property $pin slack_max]
        set choice -1
        for {set i 0} {$i < [llength $hold_cells]} {incr i} {
            if {[lindex $hold_slow $i] > $setup_slack - $setup_margin} break
            set choice $i
            if {[lindex $hold_fast $i] >= $deficit} break
        }
        if {$choice < 0} {
            lappend hold_skipped [format "%s hold %.3f, setup slack %.3f leaves no room" $name $slack $setup_slack]
            continue
        }
        set cell [lindex $hold_cells $choice]
        # The delay cell stands at the pin, so that the original driver keeps
        # the long wire: beside the driver, route-4's delay cells drove the
        # wires to the SRAM data pins with edges up to 2.2 ns.
        insert_buffer -load_pins $pin -buffer_cell $cell -location [pin_location $pin] \
            -buffer_name eco_hold_$eco_count -net_name eco_hold_net_$eco_count
        puts $eco_log [format "hold round %d: %s before %s (hold %.3f, setup %.3f)" $round $cell $name $slack $setup_slack]
        incr eco_count
        incr inserted
    }
    puts "eco: hold round $round, $inserted delay cells"
    if {$inserted == 0} break
}

# Setup: the gate with the longest stage delay on each failing path goes up
# one drive step, kept only where the path's slack improves, or gets a buffer
# on its output where the kit has no stronger cell of its function.
set eco_buffer sg13g2_buf_4
set setup_tried [dict create]
for {set round 0} {$round < 6} {incr round} {
    set failing {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0.0 \
            -group_path_count 500 -endpoint_path_count 1] {
        set points {}
        foreach point [get_property $path points] {
            lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
        }
        lappend failing [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $points]
    }
    set resized 0
    foreach item $failing {
        lassign $item endpoint_name slack points
        set worst_delay 0
        set worst_inst ""
        set previous ""
        foreach point $points {
            lassign $point pin_name arrival
            set pin [get_pins -quiet $pin_name]
            if {$previous ne "" && $pin ne "" && [get_property $pin direction] eq "output"} {
                set inst [get_cells -of_objects $pin]
                set master [get_property $inst ref_name]
                set delay [expr {$arrival - $previous}]
                if {![string match *df* $master] && ![string match RM_* $master] && \
                        ![dict exists $setup_tried [get_full_name $inst]] && $delay > $worst_delay} {
                    set worst_delay $delay
                    set worst_inst $inst
                }
            }
            set previous $arrival
        }
        if {$worst_inst eq ""} continue
        set name [get_full_name $worst_inst]
        dict set setup_tried $name 1
        set master [get_property $worst_inst ref_name]
        set stronger [stronger_cell $master]
        set endpoint [get_pins $endpoint_name]
        if {$stronger eq ""} {
            # no stronger cell of this function: a buffer takes its load
            set output [lindex [get_pins -of_objects $worst_inst -filter "direction == output"] 0]
            set net [get_nets -of_objects $output]
            insert_buffer -net $net -buffer_cell $eco_buffer -location [pin_location $output] \
                -buffer_name eco_setup_$eco_count -net_name eco_setup_net_$eco_count
            set after [get_property $endpoint slack_max]
            puts $eco_log [format "setup round %d: %s after %s %s (%.3f to %.3f at %s)" $round $eco_buffer $name $master $slack $after $endpoint_name]
            incr eco_count
            incr resized
            continue
        }
        replace_cell $worst_inst $stronger
        set after [get_property $endpoint slack_max]
        if {$after <= $slack} {
            replace_cell $worst_inst $master
            continue
        }
        puts $eco_log [format "setup round %d: %s %s to %s (%.3f to %.3f at %s)" $round $name $master $stronger $slack $after $endpoint_name]
        incr eco_count
        incr resized
    }
    puts "eco: setup round $round, $resized gates sized up"
    if {$resized == 0} break
}
foreach line $hold_skipped {
    puts $eco_log "hold skipped: $line"
}
close $eco_log
report_stage_slack "eco: moved"

# The new and larger cells are legalized around the others, which are locked
# for it, so that only new and resized cells move; their nets are routed
# again.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters_before $name] && \
            [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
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
puts "eco: $eco_count moves, $touched nets rerouted"


# Guides for the nets without wires; the others keep their routing.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1

# The rerouted nets can break the antenna ratio again (41 nets on route-4):
# diodes and another routing pass, at most three rounds, with the other cells
# locked so that only the diodes are placed.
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
puts "eco: $antenna_nets nets over the antenna ratio"
set drc_file [open $reports/drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "eco: $markers detailed-routing violations"

write_db [stage_file eco]
