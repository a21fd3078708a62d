# Hold repair of the shift paths, in the scan_shift constraints, after the tree
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file cts]
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc constraints/scan_shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_res -capacitance $clock_wire_cap
set_dont_use $dont_use

# Only hold is repaired here: at 50 ns shift setup has room, and the
# functional paths were repaired in their own mode.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > $build/scan_hold/hold.rpt
set path [find_timing_paths -path_delay min -corner fast -group_path_count 1]
if {$path ne ""} {
    puts [format "scan_hold: shift hold slack %.3f ns" [get_property $path slack]]
}

write_db [stage_file scan_hold]
