# Global placement, timing driven at the slow corner
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file pdn]
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en bist_mode}]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# The registers on the ungated core clock (synchronizers, step tests, the ADC
# hand-off) are clocked in every cycle, so their tree runs at every load. They
# go in a block above the clock cluster in the south-west corner (see
# flow/place.tcl), ahead of scan stitching so that their chain stays local.
# Their logic stays where the placer put it: the long wires carry their data,
# which toggles far less often than a clock. The bank rotation stays by the
# spine, since from the corner its path to the bank gates in the cluster
# crosses the die twice (0.57 ns short after the tree).
set block [ord::get_db_block]
set core [$block getCoreArea]
set root_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set root_registers {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
    if {[string match u_core/u_bank_array/* [$inst getName]]} continue
    lappend root_registers $inst
}
set block_x [expr {[$core xMin] + [ord::microns_to_dbu 20.0]}]
set block_y [expr {[$core yMin] + [ord::microns_to_dbu 120.0]}]
set column_pitch [ord::microns_to_dbu 30.0]
set row_pitch [ord::microns_to_dbu 7.56]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_registers] {
    $inst setLocation [expr {$block_x + ($index % 6) * $column_pitch}] [expr {$block_y + ($index / 6) * $row_pitch}]
    incr index
}
puts "place: [llength $root_registers] registers on the ungated core clock in the south-west corner"

write_db [stage_file global_place]
