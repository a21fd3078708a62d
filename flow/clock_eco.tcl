# Clock ECO on the routed database, judged on extracted parasitics
#
# The routed core_clk tree spreads wider than the placement estimate that the
# clock tree stage balanced on (route-5: 2.72 to 3.54 ns at the slow corner),
# mostly where trunks detour round the SRAMs, and a few leaf buffers drive
# sinks spread along an SRAM edge with slow edges. This stage splits those
# leaf wires and delays the early leaf trees, then routes the changed nets;
# the timing ECO follows on its own extraction, since timing in this session
# does not follow the new nets.
source flow/settings.tcl
source flow/eco_common.tcl
source flow/clock_balance.tcl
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
remove_fillers
read_spef -corner slow [stage_file route_rc slow.spef]
read_spef -corner fast [stage_file route_rc fast.spef]
set reports $build/clock_eco
file mkdir $reports
report_stage_slack "clock_eco: routed"

set block [ord::get_db_block]
snapshot_netlist
set eco_log [open $reports/clock_moves.txt w]
set eco_count 0

# Arrivals of the core_clk sinks on the extracted routes, read before any
# change: timing in this session does not follow the new nets, so the
# balance below counts each new buffer at its nominal delay.
set clock_nominal 0.13
set trees {}
foreach tree [leaf_trees] {
    if {[tree_clock [lindex $tree 1]] eq "core_clk"} {
        lappend trees $tree
    }
}
set arrival [dict create]
set latest 0.0
foreach tree $trees {
    foreach sink [lindex $tree 1] {
        set time [get_property [get_pins $sink] arrival_max_rise]
        dict set arrival $sink $time
        set latest [expr {max($latest, $time)}]
    }
}
set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
puts [format "clock_eco: core_clk, %d leaf trees, sinks from %.3f to %.3f ns before the balance" \
    [llength $trees] $earliest $latest]


# Clock pins: sign-off holds every clock pin's slew to 150 ps at the typical
# corner. The slow corner reads about 1.27 times that (signoff-10's
# parasitics: 195.0 against 153.3 ps at a bank row register, 225.1 against
# 180.6 ps at a bank data register), 0.19 ns at the slow corner. The later
# ECO stages' detailed routing can route an untouched leaf net again on a
# longer path: for signoff-13, the eco stage took the leaf of four bank 5
# data registers, whose pins it had not changed, from 0.161 to 0.194 ns
# (158.68 ps at the typical corner in sign-off). So each clock buffer that drives a
# register or SRAM clock pin over 0.15 ns at the slow corner, about 118 ps at
# the typical one, goes up one drive step: on clean-1's routed database that
# is 25 leaf drivers, against 15 over 0.17 ns. A leaf buffer that is
# already the strongest one drives sinks spread along an SRAM edge (route-4: 5 bank data registers over 420
# um from one sg13g2_buf_16), so its wire is split instead: a second buffer of
# the same cell is placed among the half of the sinks farther from it and
# takes them over.
set clock_slew_slow 0.15
set clock_split_reach 150.0
proc split_clock_leaf {inst} {
    global eco_log eco_count block cts_cluster_size arrival clock_nominal clock_split_reach
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set output_net [get_nets -of_objects [get_pins $name/X]]
    set sinks {}
    foreach load [get_pins -of_objects $output_net -filter "direction == input"] {
        lassign [pin_location $load] x y
        lappend sinks [list [get_full_name $load] $x $y]
    }
    if {[llength $sinks] < 2} {
        return 0
    }

    # halves along the wider spread of the sinks, the far half moves
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    lassign [pin_location [get_pins $name/X]] dx dy
    set driver_position [expr {$axis == 1 ? $dx : $dy}]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / double([llength $high])}]
    set far [expr {abs($high_mean - $driver_position) > abs($low_mean - $driver_position) ? $high : $low}]

    # Sinks that all lie far from their driver (route-5: the repeater
    # wire30752 500 um north of its four lane 3 sinks, 343 ps at the
    # typical corner after a split into halves) all go to a buffer behind it
    # among them. Each sink counts, not the halves' centres: a bank row
    # register 50 um from its leaf buffer went 250 um away with three data
    # registers when the halves' centres stood far.
    set all_far 1
    foreach sink $sinks {
        lassign $sink pin sx sy
        if {abs($sx - $dx) + abs($sy - $dy) <= $clock_split_reach} {
            set all_far 0
        }
    }
    if {$all_far} {
        set far $sinks
    } else {
        # Each sink then goes to the nearer of the driver and the far group's
        # centre, twice over (route-5: a bank data register 360 um from its
        # leaf buffer stayed on it at 181 ps at the typical corner, beside two
        # sinks that went to a split 20 um away).
        for {set pass 0} {$pass < 2} {incr pass} {
            set cx [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / double([llength $far])}]
            set cy [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / double([llength $far])}]
            set nearer {}
            foreach sink $sinks {
                lassign $sink pin sx sy
                if {abs($sx - $cx) + abs($sy - $cy) < abs($sx - $dx) + abs($sy - $dy)} {
                    lappend nearer $sink
                }
            }
            if {[llength $nearer] == 0} break
            set far $nearer
        }
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / double([llength $far])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / double([llength $far])}]

    # The second buffer hangs on the same net as the first where that net's
    # fanout allows one more load, and behind the first otherwise. The
    # database calls keep the timing graph in step; the network editing
    # commands of this release make nets that the database does not see.
    set input_net [[sta::sta_to_db_pin [get_pins $name/A]] getNet]
    set parent_loads 0
    foreach iterm [$input_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr parent_loads
        }
    }
    set parent_distance 0.0
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found px py
            lassign [pin_location [get_pins $name/A]] ax ay
            set parent_distance [expr {abs([ord::dbu_to_microns $px] - $ax) + abs([ord::dbu_to_microns $py] - $ay)}]
        }
    }
    # A buffer far from its parent stands on a trunk (route-5: the repeater
    # wire30752, whose second buffer on the trunk saw a 0.71 ns edge and made
    # eight lane 3 sinks 0.21 ns later), so its split goes behind it too.
    set behind [expr {$all_far || $parent_loads >= $cts_cluster_size || $parent_distance > $clock_split_reach}]
    set feed [expr {$behind ? [[sta::sta_to_db_pin [get_pins $name/X]] getNet] : $input_net}]
    set clone eco_clock_split_$eco_count
    set db_inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $clone]
    set db_net [odb::dbNet_create $block eco_clock_split_net_$eco_count]
    $db_net setSigType CLOCK
    [$db_inst findITerm A] connect $feed
    [$db_inst findITerm X] connect $db_net
    foreach sink $far {
        set iterm [sta::sta_to_db_pin [get_pins [lindex $sink 0]]]
        $iterm disconnect
        $iterm connect $db_net
    }
    $db_inst setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
    $db_inst setPlacementStatus PLACED
    puts $eco_log [format "clock slew: %s %s split, %d of %d sinks to %s at %.1f %.1f%s" \
        $name $master [llength $far] [llength $sinks] $clone $cx $cy [expr {$behind ? ", behind it" : ""}]]
    incr eco_count

    # a buffer more for the sinks behind the first, in the balance below
    if {$behind} {
        foreach sink $far {
            set pin [lindex $sink 0]
            if {[dict exists $arrival $pin]} {
                dict set arrival $pin [expr {[dict get $arrival $pin] + $clock_nominal}]
            }
        }
    }
    return 1
}

# One pass on the extracted slews: a second would read the split nets with
# their old parasitics.
set moved 0
set drivers [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_slow} continue
    set driver [net_driver $pin]
    if {$driver ne ""} {
        dict set drivers [get_full_name $driver] $slew
    }
}
foreach driver_name [dict keys $drivers] {
    set inst [get_cells -of_objects [get_pins $driver_name]]
    set master [get_property $inst ref_name]
    set slew [dict get $drivers $driver_name]
    set stronger [stronger_cell $master]
    if {$stronger ne ""} {
        replace_cell $inst $stronger
        puts $eco_log [format "clock slew: %s %s to %s (%.3f ns)" [get_full_name $inst] $master $stronger $slew]
        incr eco_count
        incr moved
    } elseif {[string match sg13g2_buf_* $master]} {
        incr moved [split_clock_leaf $inst]
    } else {
        puts $eco_log [format "clock slew: %s %s left as it is (%.3f ns)" [get_full_name $inst] $master $slew]
    }
}
puts "clock_eco: $moved clock drivers sized up or split"

# Balance: every core_clk leaf tree whose earliest sink is earlier than the
# window below the latest sink gets delay buffers ahead of its root, and then
# each leaf buffer that drives sinks only the same, as in the clock tree
# stage.
proc delay_ahead {inst count} {
    global eco_log eco_count clock_delay_buffer
    set input [$inst findITerm A]
    lassign [$input getAvgXY] found x y
    for {set n 0} {$n < $count} {incr n} {
        set net [get_nets [[$input getNet] getName]]
        insert_buffer -net $net -load_pins [get_pins [$inst getName]/A] -buffer_cell $clock_delay_buffer \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_clock_delay_$eco_count -net_name eco_clock_delay_net_$eco_count
        incr eco_count
    }
}

# The window leaves 0.15 ns of the 0.6 ns skew budget for the difference
# between the nominal count and the routed delays of the new buffers.
set eco_clock_window 0.45
set root_buffers 0
set leaf_buffers 0
set leaves_skipped 0
foreach tree $trees {
    lassign $tree root sinks
    set times [lmap sink $sinks {dict get $arrival $sink}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set count [buffers_to_add $latest $eco_clock_window $low $high]
    if {$count < 1} continue
    delay_ahead $root $count
    puts $eco_log [format "clock balance: %d ahead of %s (%.3f to %.3f ns)" $count [$root getName] $low $high]
    incr root_buffers $count
    foreach sink $sinks {
        dict set arrival $sink [expr {[dict get $arrival $sink] + $count * $clock_nominal}]
    }
}
foreach tree $trees {
    set groups [dict create]
    foreach sink [lindex $tree 1] {
        set driver [net_driver [get_pins $sink]]
        dict lappend groups [get_full_name [get_cells -of_objects $driver]] $sink
    }
    dict for {leaf sinks} $groups {
        set times [lmap sink $sinks {dict get $arrival $sink}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set count [buffers_to_add $latest $eco_clock_window $low $high]
        if {$count < 1} continue

        # A chain ahead of a buffer that also drives other tree buffers would
        # delay their sinks too.
        set cell [get_cells $leaf]
        set master [get_property $cell ref_name]
        set loads 0
        if {[string match sg13g2_buf_* $master]} {
            set loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"]]
        }
        if {$loads != [llength $sinks]} {
            puts $eco_log [format "clock balance: %s %s left, it drives %d pins of which %d sinks (%.3f to %.3f ns)" \
                $leaf $master $loads [llength $sinks] $low $high]
            incr leaves_skipped
            continue
        }
        delay_ahead [sta::sta_to_db_inst $cell] $count
        puts $eco_log [format "clock balance: %d ahead of %s (%.3f to %.3f ns)" $count $leaf $low $high]
        incr leaf_buffers $count
        foreach sink $sinks {
            dict set arrival $sink [expr {[dict get $arrival $sink] + $count * $clock_nominal}]
        }
    }
}
set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
puts [format "clock_eco: %d delay buffers ahead of tree roots, %d ahead of leaf buffers, %d leaves left" \
    $root_buffers $leaf_buffers $leaves_skipped]
puts [format "clock_eco: core_clk sinks from %.3f to %.3f ns by the nominal count" $earliest $latest]
close $eco_log

reroute_changes clock_eco $reports $eco_count
write_db [stage_file clock_eco]
