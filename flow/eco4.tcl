# ECO on the routed database: core_clk sinks beyond the skew limit
#
# The timing passes (eco.tcl) stop their clock balance at four buffers a
# group. This pass reads the third pass's database with its extraction at
# the slow, typical and fast corners (eco3_rc.tcl), and a core_clk sink whose
# clock arrives more than the skew limit before the latest sink gets delay
# buffers in series ahead of its clock pin, one at a time, until it reaches
# the middle of the balance window below the latest sink, as far as its own
# hold and launch slacks allow. The moves are then legalized and routed as in
# the other passes.
#
# The electrical limits are not judged here: this pass's own buffers, their
# legalization and the nets rerouted after them change the loads, so the last
# ECO stage (eco5.tcl) judges them on this pass's routed and extracted
# database (eco4_rc.tcl).
source flow/settings.tcl
source flow/eco_common.tcl
set_thread_count $threads

set eco_from eco3
set eco_to eco4
read_db [stage_file $eco_from]
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en bist_mode}]
source $platform/setRC.tcl
set_dont_use $dont_use
set reports $build/$eco_to
file mkdir $reports

remove_fillers
foreach corner {slow typ fast} {
    read_spef -corner $corner [stage_file eco3_rc $corner.spef]
}
report_stage_slack "$eco_to: routed"
snapshot_netlist

set eco_log [open $reports/eco_moves.txt w]
set eco_count 0

# --- clock sinks beyond the skew limit ---------------------------------------

# core_clk register and SRAM clock pins, as the timing passes' balance counts
# them, with their slow-corner arrivals (late derate included)
proc core_clock_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[lindex [split [get_full_name $pin] /] end] ni {CLK A_CLK B_CLK}} continue
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {$clocks ne "core_clk"} continue
        set time [get_property $pin arrival_max_rise]
        if {$time ne ""} {
            dict set arrivals [get_full_name $pin] $time
        }
    }
    return $arrivals
}

# worst slack over a cell's pins of one direction, the clock pin left out
proc cell_slack {cell direction property clock_pin} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
        if {[get_full_name $pin] eq $clock_pin} continue
        set value [get_property $pin $property]
        if {$value ne "" && $value ne "INF" && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

# The skew limit of the clock targets; the balance window of the timing
# passes, whose middle the early sinks are raised to. Each buffer is counted
# at 0.15 ns against the sink's launch slack at the slow corner and 0.1 ns
# against its hold slack, more than a clock delay buffer driving one pin
# takes at either corner.
set skew_limit 0.6
set balance_window 0.56
set skew_buffer_max 10
set arrivals [core_clock_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set target [expr {$latest - $balance_window / 2}]
set early {}
dict for {name time} $arrivals {
    if {$time < $latest - $skew_limit} {
        lappend early $name
    }
}
puts [format "$eco_to: core_clk sinks %d, from %.3f to %.3f ns; %d more than %.2f ns before the latest" \
    [dict size $arrivals] [tcl::mathfunc::min {*}[dict values $arrivals]] $latest [llength $early] $skew_limit]
set clock_buffers 0
foreach name $early {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set first [get_property $pin arrival_max_rise]
    set count 0
    set stop "target reached"
    while {[get_property $pin arrival_max_rise] < $target} {
        if {$count >= $skew_buffer_max} {
            set stop "at $skew_buffer_max buffers"
            break
        }
        set hold [cell_slack $cell input slack_min $name]
        set launch [cell_slack $cell output slack_max $name]
        if {$hold < $hold_margin + 0.1 || $launch < $setup_margin + 0.15} {
            set stop [format "hold %.3f, launch %.3f" $hold $launch]
            break
        }
        insert_buffer -load_pins $pin -buffer_cell $clock_delay_buffer \
            -location [pin_location $pin] -buffer_name eco4_clock_$eco_count -net_name eco4_clock_net_$eco_count
        incr eco_count
        incr count
    }
    incr clock_buffers $count
    puts $eco_log [format "clock sink: %d %s ahead of %s (%.3f to %.3f ns, target %.3f ns; %s)" \
        $count $clock_delay_buffer $name $first [get_property $pin arrival_max_rise] $target $stop]
}
set arrivals [core_clock_arrivals]
puts [format "$eco_to: %d clock delay buffers; core_clk sinks from %.3f to %.3f ns after them" \
    $clock_buffers [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

close $eco_log
report_stage_slack "$eco_to: moved"

reroute_changes $eco_to $reports $eco_count
write_db [stage_file $eco_to]
