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

# The clock cluster's gates and muxes take the clock from the pad. The tree
# builder gave the pad's net one tree for the cluster and the ungated
# registers: on taps-3 the gates, all within 130 um of the pad, sat behind
# four levels of sg13g2_buf_16 that ran 340 um north of the pad and back
# (1.04 ns at the slow corner with the derate, against 0.46 ns at the pad's
# output), and every sink of the chip came that much later. Each group of
# at most eight cluster pins now gets a buffer at its centre on the pad's
# output net; the tree buffers left without loads are removed. The gates'
# enable paths lose nothing, since their registers move with them, and the
# ungated registers' tree, which stays behind its own buffers, is trimmed
# with the rest below.
set cluster_buffer sg13g2_buf_8
set cluster_radius 250.0
proc is_cluster_cell {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_slgcp_1 sg13g2_mux2_2}} {
        return 0
    }
    return [expr {[string match u_core/u_clk_rst/* $name] || [regexp {^u_core/u_bank_array/[^/]*u_cg[^/]*/} $name]}]
}
proc clock_buffer {inst} {
    return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"}]
}
set pad_cell ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad_cell [$iterm getInst]
    }
}
if {$pad_cell eq ""} {
    utl::error FLW 62 "no pad cell on the core_clk port"
}
set pad_output [$pad_cell findITerm p2c]
set pad_net [$pad_output getNet]
lassign [$pad_output getAvgXY] found pad_x pad_y
set cluster_pins {}
set pending [list $pad_net]
set tree_buffers {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[clock_buffer $inst]} {
            lappend tree_buffers $inst
            lappend pending [[$inst findITerm X] getNet]
            continue
        }
        if {![is_cluster_cell $inst]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $pad_x) + abs($y - $pad_y) > [ord::microns_to_dbu $cluster_radius]} continue
        lappend cluster_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y $iterm]
    }
}
set gate_before [dict create]
foreach pin $cluster_pins {
    dict set gate_before [lindex $pin 0] [get_property [get_pins [lindex $pin 0]] arrival_max_rise]
}
set master [[ord::get_db] findMaster $cluster_buffer]
set root_added 0
foreach group [split_by_location $cluster_pins $cts_cluster_size] {
    set xs [lmap pin $group {lindex $pin 1}]
    set ys [lmap pin $group {lindex $pin 2}]
    set buffer [odb::dbInst_create $block $master clock_root_$root_added]
    set net [odb::dbNet_create $block clock_root_net_$root_added]
    $net setSigType CLOCK
    $buffer setLocation [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $pad_net
    [$buffer findITerm X] connect $net
    foreach pin $group {
        set iterm [lindex $pin 3]
        $iterm disconnect
        $iterm connect $net
    }
    puts $eco_log [format "clock root: %s drives %d cluster pins" [$buffer getName] [llength $group]]
    lappend ::eco_moved_cells [$buffer getName]
    incr root_added
}
set root_removed 0
for {set round 0} {$round < 10} {incr round} {
    set removed 0
    foreach inst $tree_buffers {
        set output [$inst findITerm X]
        set loads 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} continue
        set net [$output getNet]
        puts $eco_log "clock root: [$inst getName] removed, no loads left"
        set tree_buffers [lsearch -all -inline -not -exact $tree_buffers $inst]
        [$inst findITerm A] disconnect
        $output disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    incr root_removed $removed
    if {$removed == 0} break
}
set shifts [lmap pin [dict keys $gate_before] {
    expr {[dict get $gate_before $pin] - [get_property [get_pins $pin] arrival_max_rise]}
}]
puts [format "clock_eco: %d cluster pins on %d new buffers at the pad, %d tree buffers removed, gates %.3f to %.3f ns earlier (new nets on pin loads)" \
    [llength $cluster_pins] $root_added $root_removed [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]

# Arrivals of the core_clk sinks on the extracted routes, read before any
# later change: timing in this session does not follow the new nets, so the
# balance below counts each new buffer at its nominal delay. The nets at the
# clock root are timed here on their pin loads.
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
# these arrivals, less a margin). The arrivals count from the clock's ideal
# edge ahead of the board driver that the constraints put on the core_clk
# port, which reaches the pad 0.3 ns later at the slow corner, so the
# ceiling also keeps that much in hand. clean-4's routed tree had detector
# registers at 4.279 ns behind long pipeline-clock wires; balanced up to
# them, every leaf moved 0.5 ns later while the bank clock gates stayed
# where they were, and the gates' enable paths missed setup by 0.658 ns at
# the final stage. Sinks over the ceiling with no chain to take out are
# left to the slew repair and stay there.
set clock_balance_ceiling 3.65

# The tree stage delays each leaf tree up to the latest sink of its clock on
# the placement estimate, so on the routed tree a chain ahead of a root can
# make its tree later than any tree can be without one: taps-3's latest sink,
# the sorter's top_valid_q, stood 1.26 ns behind nine delay buffers, 0.05 ns
# after the sorter slots' registers, the latest sinks with no chain. A tree
# is trimmed, nearest buffer to its root first, until its latest sink is no
# later than the latest that a tree without its chain would reach; the
# balance below then delays the early trees up to that. Each buffer taken
# out counts at its extracted delay.
proc root_chain {root} {
    set chain {}
    set inst $root
    while 1 {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^clock_delay_[0-9]+$} [$driver getName]]} break
        set name [$driver getName]
        set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - \
            [get_property [get_pins $name/A] arrival_max_rise]}]
        lappend chain [list $driver $delay]
        set inst $driver
    }
    return $chain
}

# A buffer's output net is joined to its input net; the joined net loses its
# wires below and is routed again.
proc remove_chain_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lappend loads $iterm
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set chains [dict create]
set natural_latest 0.0
foreach tree $trees {
    lassign $tree root sinks
    set chain [root_chain $root]
    dict set chains [$root getName] $chain
    set chain_delay 0.0
    foreach link $chain {
        set chain_delay [expr {$chain_delay + [lindex $link 1]}]
    }
    set high [tcl::mathfunc::max {*}[lmap sink $sinks {dict get $arrival $sink}]]
    set natural_latest [expr {max($natural_latest, $high - $chain_delay)}]
}
set trim_target $natural_latest
puts [format "clock_eco: latest sink without its chain %.3f ns, trees trimmed to %.3f ns" \
    $natural_latest $trim_target]
set trimmed_trees 0
set trimmed_buffers 0
foreach tree $trees {
    lassign $tree root sinks
    set high [tcl::mathfunc::max {*}[lmap sink $sinks {dict get $arrival $sink}]]
    set removed 0.0
    set count 0
    foreach link [dict get $chains [$root getName]] {
        if {$high - $removed <= $trim_target} break
        lassign $link buffer delay
        puts $eco_log [format "clock trim: %s (%.3f ns) out ahead of %s (latest %.3f ns)" \
            [$buffer getName] $delay [$root getName] $high]
        remove_chain_buffer $buffer
        set removed [expr {$removed + $delay}]
        incr count
    }
    if {$count == 0} continue
    incr trimmed_trees
    incr trimmed_buffers $count
    foreach sink $sinks {
        dict set arrival $sink [expr {[dict get $arrival $sink] - $removed}]
    }
}
set latest [tcl::mathfunc::max {*}[dict values $arrival]]
puts [format "clock_eco: %d delay buffers taken out of %d trees, latest sink %.3f ns by the extracted delays" \
    $trimmed_buffers $trimmed_trees $latest]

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
