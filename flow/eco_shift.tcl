# Shift-mode hold of the routed database after the clock ECO, read by the
# timing ECO
#
# The ECO times the design in its func constraints. In scan_shift the tester
# drives every data input at no delay while the scan clock mux puts the ADC
# pad registers behind the core clock tree, so their hold misses only in
# this mode. The endpoints that miss at the fast corner go to a list, one
# pin and its slack a line.
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file clock_eco]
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
read_spef -corner slow [stage_file clock_rc slow.spef]
read_spef -corner fast [stage_file clock_rc fast.spef]

set reports $build/eco_shift
file mkdir $reports
report_stage_slack "eco_shift: routed"
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > $reports/hold.rpt

set list [open [stage_file eco_shift hold.txt] w]
set count 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
        -group_path_count 2000 -endpoint_path_count 1] {
    puts $list [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
}
close $list
puts "eco_shift: $count endpoints within the hold margin in scan_shift at the fast corner"
