# Clock-pin slew repair on a routed database, judged on extracted parasitics:
# the clock ECO runs it on the routed tree, and the first timing ECO pass once
# more on the clock ECO's own routing.

# Sign-off holds every clock pin's slew to 150 ps at the typical corner. The
# slow corner reads about 1.27 times that (signoff-10's parasitics: 195.0
# against 153.3 ps at a bank row register, 225.1 against 180.6 ps at a bank
# data register), 0.19 ns at the slow corner. Each stage's detailed routing
# can route a leaf net again on a longer path, its pins unchanged: for
# signoff-13 the eco stage took the leaf of four bank 5 data registers from
# 0.161 to 0.194 ns (158.68 ps at the typical corner in sign-off), and on
# clean-1's routed database the clock ECO's own routing left a bank 3 data
# register at 0.184 ns that its split had moved. So each clock buffer that
# drives a register or SRAM clock pin over 0.15 ns at the slow corner, about
# 118 ps at the typical one, goes up one drive step (on clean-1's routed
# database 25 leaf drivers, against 15 over 0.17 ns), in the clock ECO and
# again in the first timing pass. A leaf buffer that is already the strongest
# one drives sinks spread along an SRAM edge (route-4: 5 bank data registers
# over 420 um from one sg13g2_buf_16), so its wire is split instead: a second
# buffer of the same cell is placed among the sinks farther from it and takes
# them over.
set clock_slew_slow 0.15
set clock_split_reach 150.0
# the most that sinks which all move together may spread (half the perimeter
# of their box, um): a bank 5 leaf's four data registers along an SRAM edge,
# 400 um from their buffer, spread over 319 um
set clock_split_span 375.0
# the longest wire that a moved buffer's parent may drive to it (um)
set clock_move_reach 450.0
# the new buffers' and nets' names, which each stage gives its own prefix,
# since its move count starts again at zero
if {![info exists clock_split_name]} {
    set clock_split_name eco_clock_split
}
proc split_clock_leaf {inst} {
    global eco_log eco_count block cts_cluster_size arrival clock_nominal clock_split_reach clock_split_span \
        clock_split_name clock_move_reach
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

    lassign [pin_location [get_pins $name/X]] dx dy
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # Sinks that all lie far from their driver and close together (route-5:
    # the repeater wire30752 500 um north of its four lane 3 sinks, 343 ps at
    # the typical corner after a split into halves) all go to a buffer behind
    # it among them. Each sink counts, not the halves' centres: a bank row
    # register 50 um from its leaf buffer went 250 um away with three data
    # registers when the halves' centres stood far.
    set all_far [expr {$span <= $clock_split_span}]
    foreach sink $sinks {
        lassign $sink pin sx sy
        if {abs($sx - $dx) + abs($sy - $dy) <= $clock_split_reach} {
            set all_far 0
        }
    }
    if {$all_far} {
        set far $sinks
    } else {
        # Otherwise the sinks fall into two groups by their own positions
        # (two-means, from the halves along the wider spread), and the group
        # whose centre is farther from the driver moves. Measured against the
        # driver instead, a group could take every sink: on clean-1's routed
        # database a lane 1 buffer with two sinks 360 um north and two 530 um
        # south got its split at the centre of all four, and the farthest
        # register went from 0.156 to 0.213 ns at the slow corner; a bank 3
        # buffer west of three row registers and one data register 260 um
        # south moved all four, and the data register went to 0.184 ns.
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -real -index $axis $sinks]
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        for {set pass 0} {$pass < 8} {incr pass} {
            set centres {}
            foreach group $groups {
                lappend centres [list \
                    [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}] \
                    [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]]
            }
            lassign $centres c0 c1
            set next [list {} {}]
            foreach sink $sinks {
                lassign $sink pin sx sy
                set d0 [expr {abs($sx - [lindex $c0 0]) + abs($sy - [lindex $c0 1])}]
                set d1 [expr {abs($sx - [lindex $c1 0]) + abs($sy - [lindex $c1 1])}]
                lset next [expr {$d1 < $d0 ? 1 : 0}] end+1 $sink
            }
            if {[llength [lindex $next 0]] == 0 || [llength [lindex $next 1]] == 0 || $next eq $groups} break
            set groups $next
        }
        set reach {}
        foreach centre $centres {
            lappend reach [expr {abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy)}]
        }
        set far [lindex $groups [expr {[lindex $reach 1] > [lindex $reach 0] ? 1 : 0}]]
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
    lassign [pin_location [get_pins $name/A]] ax ay
    set px_um $ax
    set py_um $ay
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found px py
            set px_um [ord::dbu_to_microns $px]
            set py_um [ord::dbu_to_microns $py]
            set parent_distance [expr {abs($px_um - $ax) + abs($py_um - $ay)}]
        }
    }
    # A buffer whose sinks all lie far from it moves towards them itself,
    # since a second buffer behind it would take the same wire and add a
    # stage: on clean-3 the lane 1 sinks behind eco_clock_split_1 were the
    # latest of the tree, 3.590 ns at the slow corner against the 3.5 ns
    # insertion limit. Near its parent it goes among the sinks. Far from it,
    # it goes half way from the parent to the sinks, which splits the path
    # into two wires of equal length (clkbuf_4_9 of lane 1's tree on
    # clean-3: 257 um from its parent, its three leaf buffers and a register
    # 530 um further). It stays where it is when the parent's wire would get
    # longer than clock_move_reach.
    if {$all_far} {
        set parent_x $px_um
        set parent_y $py_um
        set path [expr {abs($cx - $parent_x) + abs($cy - $parent_y)}]
        if {$parent_distance <= $clock_split_reach} {
            set mx $cx
            set my $cy
        } else {
            set mx [expr {($cx + $parent_x) / 2.0}]
            set my [expr {($cy + $parent_y) / 2.0}]
        }
        set new_parent [expr {abs($mx - $parent_x) + abs($my - $parent_y)}]
        if {$new_parent <= $clock_move_reach} {
            set db_inst [sta::sta_to_db_inst $inst]
            $db_inst setLocation [ord::microns_to_dbu $mx] [ord::microns_to_dbu $my]
            $db_inst setPlacementStatus PLACED
            lappend ::eco_moved_cells [$db_inst getName]
            puts $eco_log [format "clock slew: %s %s moved to %.1f %.1f, %.0f um from its parent, %.0f um from its %d sinks" \
                $name $master $mx $my $new_parent [expr {$path - $new_parent}] [llength $sinks]]
            incr eco_count
            return 1
        }
    }

    # A buffer far from its parent stands on a trunk (route-5: the repeater
    # wire30752, whose second buffer on the trunk saw a 0.71 ns edge and made
    # eight lane 3 sinks 0.21 ns later), so its split goes behind it too.
    set behind [expr {$all_far || $parent_loads >= $cts_cluster_size || $parent_distance > $clock_split_reach}]
    set feed [expr {$behind ? [[sta::sta_to_db_pin [get_pins $name/X]] getNet] : $input_net}]
    set clone ${clock_split_name}_$eco_count
    set db_inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $clone]
    set db_net [odb::dbNet_create $block ${clock_split_name}_net_$eco_count]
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

# One pass a stage on the extracted slews: a second would read the split nets
# with their old parasitics.
proc repair_clock_slew {stage} {
    global eco_log eco_count clock_slew_slow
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
    puts "$stage: $moved clock drivers sized up or split"
}
