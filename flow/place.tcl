# Channel registers, legalization and repair at the slow corner
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file stitch]
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc constraints/func.sdc
# The flow times the union of the functional and BIST modes, with the scan
# enable free; sign-off holds both by case analysis in each mode.
unset_case_analysis [get_ports {scan_en bist_mode}]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Registers on a bank's pins (address, write data, strobes and the capture of
# its output) go into the channel that the pins face, under their pins; the
# detailed placer then spreads them over the channel rows.
set moved 0
set channel_depth [ord::microns_to_dbu [expr {$bank_channel / 2}]]
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $sram_1p} continue
    set box [$bank getBBox]
    set channel_y [expr {[$bank getOrient] eq "MX" ? [$box yMax] + $channel_depth : [$box yMin] - $channel_depth}]
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach other [$net getITerms] {
            set flop [$other getInst]
            set pin [[$other getMTerm] getName]
            if {[[$flop getMaster] getName] ne "sg13g2_sdfrbp_1" || $pin ni {Q D}} continue
            if {[$flop getPlacementStatus] eq "FIRM"} continue
            $flop setLocation $pin_x $channel_y
            $flop setPlacementStatus FIRM
            incr moved
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus PLACED
    }
}
puts "place: $moved channel registers under their bank pins"

# Clock cluster: the unit and bank clock gates and the scan clock muxes stand
# in a tight block just inside the south-west core corner, next to the core_clk
# pad, so that a stopped gate stops its whole trunk and the root net stays
# short. The gates inside the units stay with their registers.
set core [$block getCoreArea]
set cluster_x [expr {[$core xMin] + [ord::microns_to_dbu 20.0]}]
set cluster_y [expr {[$core yMin] + [ord::microns_to_dbu 20.0]}]
set step [ord::microns_to_dbu $clock_cluster_pitch]
set clock_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_mux2_2}} continue
    if {[string match u_core/u_clk_rst/* $name] || [regexp {^u_core/u_bank_array/[^/]*u_cg[^/]*/} $name]} {
        lappend clock_cells $inst
    }
}
# The host clock's mux and gates stand beside the host_clk pad at the north
# end of the west side instead: in the south-west cluster its tree crossed
# the die twice.
set host_cells {}
set core_cells {}
foreach inst $clock_cells {
    if {[string match u_core/u_clk_rst/*host* [$inst getName]]} {
        lappend host_cells $inst
    } else {
        lappend core_cells $inst
    }
}
set side [expr {int(ceil(sqrt([llength $core_cells])))}]
set index 0
foreach inst $core_cells {
    $inst setLocation [expr {$cluster_x + ($index % $side) * $step}] [expr {$cluster_y + ($index / $side) * $step}]
    incr index
}
set host_y [expr {[$core yMax] - [ord::microns_to_dbu 40.0]}]
set index 0
foreach inst $host_cells {
    $inst setLocation [expr {$cluster_x + $index * $step}] $host_y
    incr index
}
puts "place: [llength $core_cells] clock gates and muxes in the south-west cluster, [llength $host_cells] at the host clock pad"

# one tie cell for each load, next to it
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# Test mode is constant in every mode, yet its net must meet the cells' slew
# limits, so electrical repair sees it free.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Rebuffering strung dozens of buffers along side paths here and then failed
# on them, so setup repair sizes, swaps and clones only.
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,clone"
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $build/place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set path [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
    if {$path ne ""} {
        puts [format "place: %s worst setup slack %.3f ns" $name [get_property $path slack]]
    }
}
report_tns
report_wns
report_design_area

write_db [stage_file place]
write_verilog [stage_file place v]

# Cells show only at under 1 um a pixel; make shrinks this picture for doc/.
save_image -resolution 0.7 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/place/layout_placed.png
