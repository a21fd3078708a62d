# Bad input for the final stage's electrical guard (flow/electrical.tcl):
# the clock sink ECO's database as routed, with its own extraction, before
# the last ECO stage repairs it. The guard must stop with FLW-0071 when a pin
# there is over a slew or capacitance limit (`make electrical-guard-bad`,
# which fails if the guard passes or fails for another reason).
source flow/settings.tcl
source flow/electrical.tcl
set_thread_count $threads

read_db [stage_file eco4]
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
foreach corner {slow typ fast} {
    read_spef -corner $corner [stage_file eco4_rc $corner.spef]
}
unset_case_analysis [get_ports {scan_en bist_mode}]
set reports $build/bad/electrical_guard
file mkdir $reports
electrical_guard eco4 {slow typ fast} $reports
