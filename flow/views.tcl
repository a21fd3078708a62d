# Hand-off views from the final database: netlist, DEF, LEF, SDC, SPEF, Liberty
source flow/settings.tcl
set_thread_count $threads

set views $build/views
file mkdir $views
read_db [stage_file final]

write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v
write_def $views/$design.def
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# One corner a session would be needed for exact Liberty views, since several
# loaded corners give every view the slow clock-to-output; this writes the
# slow one, from the slow corner alone.
foreach lib $slow_libs {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/$design.spef
write_sdc $views/$design.sdc
write_timing_model -library_name ${design}_slow $views/${design}_slow.lib
