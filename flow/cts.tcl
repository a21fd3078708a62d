# Clock tree from the core_clk pad, then setup and hold repair at both corners
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file place]
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en bist_mode}]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

# The platform's clock wire estimate is that of the lower metals; the clock
# nets are routed on Metal4 and Metal5 only (settings).
set_wire_rc -clock -resistance $clock_wire_res -capacitance $clock_wire_cap
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The tree builder moves clock gates towards their registers; the gates of the
# south-west cluster stay there, so that a stopped gate stops its trunk too.
set block [ord::get_db_block]
set cluster_gates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_slgcp_1 sg13g2_mux2_2}} continue
    if {![string match u_core/u_clk_rst/* $name] && ![regexp {^u_core/u_bank_array/[^/]*u_cg[^/]*/} $name]} continue
    $inst setPlacementStatus FIRM
    if {$master eq "sg13g2_slgcp_1"} {
        lappend cluster_gates $inst
    }
}

# Each band along a bank column gets its own tree from a tap at its mouth
# (flow/clock_taps.tcl).
source flow/clock_taps.tcl
insert_channel_taps
detailed_placement

# The kit's fanout limit of 8 binds the tree too: clusters of 8 at the leaves,
# strong buffers every 300 um along the trunks from the south-west cluster.
# The dummy loads are left out: with two corners loaded the builder finds no
# master for them.
clock_tree_synthesis -buf_list $cts_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_buffer $cts_leaf_buffer -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# A cluster gate is the kit's weakest clock driver, so the first buffer of its
# trunk goes right beside it rather than at the centre of the unit.
foreach gate $cluster_gates {
    set gclk [$gate findITerm GCLK]
    lassign [$gclk getAvgXY] found x y
    foreach load [[$gclk getNet] getITerms] {
        set buffer [$load getInst]
        if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
        $buffer setLocation [expr {$x + 3000}] $y
    }
}
detailed_placement
repair_clock_nets -max_wire_length $clock_max_wire
detailed_placement

# The builder's upper levels can drive 16 or 32 tree buffers from one buffer.
source flow/clock_balance.tcl
estimate_parasitics -placement
split_clock_fanout $cts_cluster_size
detailed_placement

# The tree builder balances the subtrees behind separate gates only coarsely,
# and the units sit at very different distances from the root. Each leaf tree
# (one whose sinks are registers and SRAM clock pins, with no gate below it)
# gets a chain of buffers ahead of its root buffer until its earliest sink is
# within the balance window of the latest sink of its clock, at the slow
# corner. Each clock is balanced on its own.
estimate_parasitics -placement
balance_leaf_trees $clock_balance_window
detailed_placement

# With the tree built the clocks are propagated, so the constraints are read
# again; the port budgets count from the clock pad's edge.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en bist_mode}]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $build/cts
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_checks -path_delay max -group_path_count 5 -corner slow -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > $reports/hold.rpt
report_stage_slack cts
report_design_area

write_db [stage_file cts]
