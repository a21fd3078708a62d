# Timing ECO on the routed database after the clock ECO, judged on extracted
# parasitics, with the shift enable and the BIST mode left free as in the
# other stages, so that shift and BIST paths are repaired too.
#
# repair_timing cannot run on this database: with no global route in the
# session its first resize stops inside the global router's database callback
# (signal 11), and after a global route in the session it fails to build the
# already routed nets from global routes (RSZ-0074). The ECO therefore makes
# its own moves with the netlist editing commands, which leave the router
# alone: first one drive step up (or a buffer that splits the wire) for each
# driver of a net over its Liberty slew or capacitance limit; then a delay
# cell ahead of each register input that misses hold at either corner, in
# scan_shift from the list of the eco_shift stage and then in func; then one
# drive step up (or an output buffer) for the slowest gate or register of
# each path that misses setup at the slow corner; then hold and the electrical
# moves once more.
source flow/settings.tcl
source flow/eco_common.tcl
set_thread_count $threads

# the first pass; eco2.tcl sets these for the second
if {![info exists eco_from]} {
    set eco_from clock_eco
    set eco_rc clock_rc
    set eco_to eco
    set eco_shift_list eco_shift
    set eco_split_registers 1
    set eco_clock_slew 1
}
read_db [stage_file $eco_from]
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
set reports $build/$eco_to
file mkdir $reports

# fillers out, so that the new cells find room
remove_fillers

# parasitics of the routed database, extracted in a session of their own
read_spef -corner slow [stage_file $eco_rc slow.spef]
read_spef -corner fast [stage_file $eco_rc fast.spef]
report_stage_slack "$eco_to: routed"
snapshot_netlist

# A net whose extraction misses a load is open. taps-2's route stage left
# the FIFO write gate's scan enable so (u_cg_fifo_wr/net30508, seen by
# sign-off in signoff-31), and no ECO pass routed it again, since its pins
# never changed. Such a net, with every signal net of the cells at its
# unreached loads, loses its wires here and is routed again with this
# pass's changes: routing all four nets of that gate again left no
# violation in a probe session on taps-2's route stage.
source flow/open_nets.tcl
set open_cells {}
foreach load [open_loads $reports/open_loads.rpt] {
    lappend open_cells [get_cells -of_objects [get_pins $load]]
}
set open_nets 0
foreach cell [lsort -unique $open_cells] {
    foreach iterm [[[ord::get_db_block] findInst [get_full_name $cell]] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr open_nets
        }
    }
}
puts "$eco_to: [llength $open_cells] cells with a load that the extraction misses, $open_nets nets of theirs to route again"

set eco_log [open $reports/eco_moves.txt w]
set eco_count 0

# The clock ECO's own routing can leave a clock pin over the slew threshold of
# flow/clock_split.tcl: the first pass repairs those on its extraction, ahead
# of the timing moves, which then time the moved sinks behind the new buffer
# (on pin loads only, the second pass on the extraction).
if {$eco_clock_slew} {
    set clock_split_name eco_pass_clock_split
    set block [ord::get_db_block]
    source flow/clock_split.tcl
    set arrival [dict create]
    repair_clock_slew $eco_to

    # Balance on the clock ECO's extraction: the clock ECO balances by a
    # nominal count (0.13 ns a buffer) from the routed tree's arrivals, and
    # its own slew repairs speed the late leaves up, so the routed tree
    # spreads wider than its count (clean-2: 3.052 to 3.718 ns by the count,
    # 2.949 to 3.570 ns extracted). Each core_clk sink earlier than the
    # window below the latest sink gets delay buffers ahead of it, shared by
    # the early sinks of one driver and read again after each buffer, while
    # the group's latest sink stays a buffer's upper delay below the latest.
    # Arrivals here carry the 5% late derate: a window of 0.56 ns is 0.53 ns
    # without it, against the 0.6 ns skew limit.
    set balance_window 0.56
    set balance_upper 0.20
    set arrivals [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        # register and SRAM clock pins, as the clock report counts them
        # of the core_clk tree alone: the ADC and host domains' registers
        # also see core_clk through the scan clock muxes
        if {[lindex [split [get_full_name $pin] /] end] ni {CLK A_CLK B_CLK}} continue
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {$clocks ne "core_clk"} continue
        set time [get_property $pin arrival_max_rise]
        if {$time ne ""} {
            dict set arrivals [get_full_name $pin] $time
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    puts [format "$eco_to: core_clk sinks %d, from %.3f to %.3f ns before the balance" \
        [dict size $arrivals] $earliest $latest]
    # no higher than the clock ECO's ceiling (flow/clock_eco.tcl)
    set latest [expr {min($latest, 3.65)}]
    set groups [dict create]
    dict for {name time} $arrivals {
        if {$time >= $latest - $balance_window} continue
        set driver [net_driver [get_pins $name]]
        if {$driver eq ""} continue
        dict lappend groups [get_full_name $driver] $name
    }
    set balance_buffers 0
    dict for {driver names} $groups {
        for {set n 0} {$n < 4} {incr n} {
            set times [lmap name $names {get_property [get_pins $name] arrival_max_rise}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            if {$low >= $latest - $balance_window || $high + $balance_upper > $latest} break
            set xs {}
            set ys {}
            foreach name $names {
                lassign [pin_location [get_pins $name]] x y
                lappend xs $x
                lappend ys $y
            }
            set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            set net [get_nets -of_objects [get_pins [lindex $names 0]]]
            insert_buffer -net $net -load_pins [get_pins $names] -buffer_cell $clock_delay_buffer \
                -location $location -buffer_name eco_balance_$eco_count -net_name eco_balance_net_$eco_count
            puts $eco_log [format "clock balance: %s ahead of %d sinks of %s (%.3f to %.3f ns)" \
                $clock_delay_buffer [llength $names] $driver $low $high]
            incr eco_count
            incr balance_buffers
        }
    }
    set times [lmap name [dict keys $arrivals] {get_property [get_pins $name] arrival_max_rise}]
    puts [format "$eco_to: %d balance buffers; core_clk sinks from %.3f to %.3f ns after it" \
        $balance_buffers [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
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

# Electrical: the driver of each net over its slew or capacitance limit goes
# up one drive step a round; a driver with no stronger cell, or a net still
# over after the strongest one, gets a buffer beside it that takes the wire.
# Halfway along the wire, route-5's buffers left their weak drivers with
# edges of 3 ns. This runs once ahead of the timing moves and once after
# them, for the nets that the delay cells and the larger gates load.
set eco_split_buffer sg13g2_buf_8
set split_done [dict create]
proc repair_electrical {pass} {
    global reports eco_log eco_count eco_split_buffer split_done
    for {set round 0} {$round < 4} {incr round} {
        set drivers [dict create]
        foreach name [electrical_violators $reports/electrical_${pass}_round$round.rpt] {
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
            # A register is not sized up in the first pass: its clock net
            # then loses its wires and is routed again (route-5: bank data
            # registers sized up by this step stood on leaf nets whose clock
            # pins went from 160 to 201 ps at the slow corner). Its wire is
            # split instead. The last pass sizes it, since this session
            # times a split with the old wire on the register and none on
            # the buffer: a split in the last pass left a bank data pin 0.16
            # ns short of hold that the session read within its margin.
            if {$::eco_split_registers && [get_pins -quiet [get_full_name $inst]/CLK] ne ""} {
                set stronger ""
            }
            if {$stronger ne ""} {
                replace_cell $inst $stronger
                puts $eco_log "electrical $pass round $round: [get_full_name $inst] $master to $stronger"
                incr eco_count
                incr moved
                continue
            }
            # The split net keeps its extracted parasitics in this session, so
            # its driver still reads over the limit: one split a driver.
            if {[dict exists $split_done $driver_name]} continue
            dict set split_done $driver_name 1
            set net [get_nets -of_objects $driver]
            set net_name [get_full_name $net]
            set location [pin_location $driver]
            insert_buffer -net $net -buffer_cell $eco_split_buffer -location $location \
                -buffer_name eco_split_$eco_count -net_name eco_split_net_$eco_count
            puts $eco_log "electrical $pass round $round: $eco_split_buffer on $net_name at $location"
            incr eco_count
            incr moved
        }
        puts "$::eco_to: electrical $pass round $round, $moved drivers sized up or split"
        if {$moved == 0} break
    }
}
repair_electrical first

report_stage_slack "$eco_to: electrical"

# Hold: a delay cell ahead of each register or SRAM input that misses at
# either corner (an SRAM's data pins want more hold time at the slow corner:
# 0.16 ns short there against 0.08 ns at the fast one), chosen by the
# deficit, where the slow-corner setup slack leaves room.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# their delays at the fast corner and the slow corner, ns (lower bounds)
set hold_fast {0.15 0.25 0.35}
set hold_slow {0.45 0.75 1.05}
set hold_skipped {}
proc insert_hold_cell {name slack tag} {
    global hold_cells hold_fast hold_slow hold_skipped hold_margin setup_margin eco_log eco_count
    set pin [get_pins -quiet $name]
    set port [lindex [split $name /] end]
    set macro [expr {$pin ne "" && [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]}]
    if {$pin eq "" || !($port in {D SCD} || ($macro && ![string match *CLK* $port]))} {
        lappend hold_skipped "$name not a register or SRAM data input"
        return 0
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
        return 0
    }
    set cell [lindex $hold_cells $choice]
    # The delay cell stands at the pin, so that the original driver keeps the
    # long wire: beside the driver, route-4's delay cells drove the wires to
    # the SRAM data pins with edges up to 2.2 ns.
    insert_buffer -load_pins $pin -buffer_cell $cell -location [pin_location $pin] \
        -buffer_name eco_hold_$eco_count -net_name eco_hold_net_$eco_count
    puts $eco_log [format "hold %s: %s before %s (hold %.3f, setup %.3f)" $tag $cell $name $slack $setup_slack]
    incr eco_count
    return 1
}

# The shift-mode misses come from their own session (eco_shift). They go
# first, so that the func rounds below time the design with their cells in.
if {$eco_shift_list ne ""} {
    set inserted 0
    set shift_list [open [stage_file $eco_shift_list hold.txt]]
    foreach line [split [read $shift_list] \n] {
        if {[llength $line] != 2} continue
        lassign $line name slack
        incr inserted [insert_hold_cell $name $slack "scan_shift"]
    }
    close $shift_list
    puts "$eco_to: hold in scan_shift, $inserted delay cells"
}

# The func rounds run once here and once after the setup moves, whose larger
# registers launch earlier.
proc repair_hold {pass} {
    global hold_margin
    for {set round 0} {$round < 4} {incr round} {
        # Path ends go stale once the netlist changes: read them all first.
        set failing {}
        foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                -group_path_count 2000 -endpoint_path_count 1] {
            lappend failing [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        set inserted 0
        foreach item $failing {
            lassign $item name slack
            incr inserted [insert_hold_cell $name $slack "$pass round $round"]
        }
        puts "$::eco_to: hold $pass round $round, $inserted delay cells"
        if {$inserted == 0} break
    }
}
repair_hold first

# Setup: the gate or register with the longest stage delay on each failing
# path goes up one drive step, kept only where the path's slack improves, or
# gets a buffer on its output behind a slow edge where the kit has no
# stronger cell of its function. Registers count: on route-4 a row select register of the detector
# drove 268 fF of wire with a 1.48 ns clock-to-output delay.
set eco_buffer sg13g2_buf_8
set eco_buffer_slew 0.5
# Paths are repaired to this slack, not to zero: the routed result of a
# pass read up to 0.03 ns below the session's estimate (a FIFO check
# register, +0.028 ns estimated and -0.002 ns in sign-off).
set eco_setup_target 0.03

# An earlier pass's setup buffer on a failing path comes out where the edge
# at its input is fast, since on a short net a buffer only adds its delay
# (route-5: seven of them, 0.14 to 0.22 ns each, on the worst sorter path).
set unbuffer {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_target \
        -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {![string match *eco_setup_* $name] || $name in $unbuffer} continue
        if {[get_property $pin slew_max] < $eco_buffer_slew} {
            lappend unbuffer $name
        }
    }
}
# One call a buffer: remove_buffers with an empty list takes out every
# buffer of the design.
set taken 0
foreach name $unbuffer {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} continue
    remove_buffers $cell
    puts $eco_log "setup: $name taken out"
    incr eco_count
    incr taken
}
puts "$eco_to: $taken earlier setup buffers taken out"

set setup_tried [dict create]
for {set round 0} {$round < 6} {incr round} {
    set failing {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_target \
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
        set worst_pin ""
        set previous ""
        foreach point $points {
            lassign $point pin_name arrival
            set pin [get_pins -quiet $pin_name]
            # A path's points begin at the launch register's output, so its
            # clock pin's arrival stands before it: the register's own
            # clock-to-output delay is then weighed with the gates'. taps-2
            # missed by 0.059 ns behind the sorter's count_q[3], whose 0.53 ns
            # from clock to output was never weighed, and a stronger drive of
            # that scan flop gave +0.067 ns in a probe session.
            if {$previous eq "" && $pin ne "" && [get_property $pin direction] eq "output"} {
                set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
                if {$clock_pin ne ""} {
                    set previous [get_property $clock_pin arrival_max_rise]
                }
            }
            if {$previous ne "" && $pin ne "" && [get_property $pin direction] eq "output"} {
                set inst [get_cells -of_objects $pin]
                set master [get_property $inst ref_name]
                set delay [expr {$arrival - $previous}]
                if {![string match RM_* $master] && \
                        ![dict exists $setup_tried [get_full_name $inst]] && $delay > $worst_delay} {
                    set worst_delay $delay
                    set worst_inst $inst
                    set worst_pin $pin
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
            # No stronger cell of this function: a buffer beside it takes its
            # load, but only behind a slow edge, where the wire is long. The
            # timing in this session cannot judge a buffer, since the old
            # wire keeps its extracted parasitics: route-5's second pass kept
            # buffers on short nets that its timing read as gains, and each
            # cost 0.15 to 0.2 ns once routed.
            set driver_slew [get_property $worst_pin slew_max]
            if {$driver_slew < $eco_buffer_slew} continue
            set net [get_nets -of_objects $worst_pin]
            insert_buffer -net $net -buffer_cell $eco_buffer -location [pin_location $worst_pin] \
                -buffer_name eco_setup_$eco_count -net_name eco_setup_net_$eco_count
            puts $eco_log [format "setup round %d: %s after %s %s (%.3f at %s, %.3f ns edge)" \
                $round $eco_buffer $name $master $slack $endpoint_name $driver_slew]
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
    puts "$eco_to: setup round $round, $resized gates sized up"
    if {$resized == 0} break
}

# Useful skew: a register that still misses setup once no gate on its path
# can be sized up (route-5: five sorter entry registers behind a chain of
# nand3_1, which the kit has in one drive only) gets clock delay buffers
# ahead of its clock pin, as many as its deficit asks for and as the
# following bounds leave:
#  - its clock arrives no later than the latest core_clk sink, so that the
#    tree's spread, and with it the skew, does not grow, nor later than the
#    clock ECO's ceiling;
#  - every path that it launches keeps the setup margin at the slow corner;
#  - its own inputs keep the hold margin, counting each buffer at its slow
#    delay, the larger one.
# Each buffer stands at the clock pin and drives that pin alone.
set skew_nominal 0.13
set skew_limit 3
set clock_latest 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time > $clock_latest} {
        set clock_latest $time
    }
}
set clock_latest [expr {min($clock_latest, 3.65)}]
set skew_buffers 0
# Path ends go stale once the netlist changes: read their names first.
set skew_endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_target \
        -group_path_count 500 -endpoint_path_count 1] {
    lappend skew_endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint_name $skew_endpoints {
    set endpoint [get_pins $endpoint_name]
    set inst [get_cells -of_objects $endpoint]
    set name [get_full_name $inst]
    set slack [get_property $endpoint slack_max]
    if {$slack >= $eco_setup_target} continue
    if {[lindex [split $endpoint_name /] end] ni {D SCD}} {
        puts $eco_log [format "skew: %s left, not a register data input (%.3f)" $endpoint_name $slack]
        continue
    }
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
        puts $eco_log [format "skew: %s left, no CLK pin (%.3f)" $endpoint_name $slack]
        continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set launch 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $launch} {
            set launch $value
        }
    }
    set hold 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_full_name $pin] eq [get_full_name $clock_pin]} continue
        set value [get_property $pin slack_min]
        if {$value ne "" && $value < $hold} {
            set hold $value
        }
    }
    set wanted [expr {int(ceil(($eco_setup_target - $slack) / $skew_nominal))}]
    set by_tree [expr {int(floor(($clock_latest - $arrival) / $skew_nominal))}]
    set by_launch [expr {int(floor(($launch - $setup_margin) / $skew_nominal))}]
    set by_hold [expr {int(floor(($hold - $hold_margin) / $skew_nominal))}]
    set count [tcl::mathfunc::min $wanted $by_tree $by_launch $by_hold $skew_limit]
    if {$count < 1} {
        puts $eco_log [format "skew: %s left (%.3f; clock %.3f of %.3f, launch %.3f, hold %.3f)" \
            $endpoint_name $slack $arrival $clock_latest $launch $hold]
        continue
    }
    set location [pin_location $clock_pin]
    for {set n 0} {$n < $count} {incr n} {
        set net [get_nets -of_objects $clock_pin]
        insert_buffer -net $net -load_pins $clock_pin -buffer_cell $clock_delay_buffer -location $location \
            -buffer_name eco_skew_$eco_count -net_name eco_skew_net_$eco_count
        incr eco_count
    }
    incr skew_buffers $count
    puts $eco_log [format "skew: %d ahead of %s (%.3f to %.3f; clock %.3f of %.3f, launch %.3f, hold %.3f)" \
        $count [get_full_name $clock_pin] $slack [get_property $endpoint slack_max] $arrival $clock_latest $launch $hold]
}
puts "$eco_to: $skew_buffers useful-skew buffers ahead of register clock pins"
repair_hold last
repair_electrical last
foreach line $hold_skipped {
    puts $eco_log "hold skipped: $line"
}
close $eco_log
report_stage_slack "$eco_to: moved"

reroute_changes $eco_to $reports $eco_count
write_db [stage_file $eco_to]
