# Final database, extracted timing at the slow, typical and fast corners, and
# the electrical limits that the build fails on
source flow/settings.tcl
source flow/electrical.tcl
set_thread_count $threads

read_db [stage_file eco5]
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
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

# Extraction with the kit's OpenRCX rules, which are nominal only. As in
# sign-off, the slow corner takes their capacitance times 1.12 and the fast
# corner times 0.88; the nominal SPEF is the hand-off view.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final/$design.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/final/${design}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/final/${design}_fast.spef
read_spef -corner slow $build/final/${design}_slow.spef
read_spef -corner typ $build/final/$design.spef
read_spef -corner fast $build/final/${design}_fast.spef

# no net may leave a load unreached
source flow/open_nets.tcl
set loads [open_loads $reports/open_loads.rpt]
if {[llength $loads]} {
    utl::error FLW 61 "final: [llength $loads] loads that the extraction does not reach, such as [lindex $loads 0]"
}
puts "final: every load reached in the extraction"

report_checks -path_delay max -group_path_count 5 -corner slow -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/skew.rpt
report_stage_slack final
report_design_area

# The slew and capacitance limits at every corner, judged as the last ECO
# stage judges them (all modes' arcs, scan_en and bist_mode left free), on
# this stage's extraction of the database that leaves it. A pin over a
# limit fails the build: eco5 repairs what it reads, and nothing after its
# moves repairs a pin.
unset_case_analysis [get_ports {scan_en bist_mode}]
electrical_guard final {slow typ fast} $reports
