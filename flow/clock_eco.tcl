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

# The balance delays no sink towards a latest one that is over the insertion
# limit (3.5 ns at the slow corner, about 3.675 ns with the 5% late derate of
# these arrivals, less a margin). clean-4's routed tree had detector
# registers at 4.279 ns behind long pipeline-clock wires; balanced up to
# them, every leaf moved 0.5 ns later while the bank clock gates stayed
# where they were, and the gates' enable paths missed setup by 0.658 ns at
# the final stage. Sinks over the ceiling are left to the slew repair and
# stay over the limit.
set clock_balance_ceiling 3.65
set latest [expr {min($latest, $clock_balance_ceiling)}]


source flow/clock_split.tcl
repair_clock_slew clock_eco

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
