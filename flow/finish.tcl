# Final database, extracted timing at the slow and fast corners
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file eco]
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set reports $build/final
file mkdir $reports

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the database in memory.
write_db [stage_file final]
write_def [stage_file final def]
write_verilog [stage_file final v]

# extraction with the kit's OpenRCX rules, which hold one model for both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final/$design.spef
read_spef -corner slow $build/final/$design.spef
read_spef -corner fast $build/final/$design.spef

report_checks -path_delay max -group_path_count 5 -corner slow -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/skew.rpt
report_stage_slack final
report_design_area
