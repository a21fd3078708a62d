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

write_db [stage_file global_place]
