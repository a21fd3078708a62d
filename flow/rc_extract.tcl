# Extraction of one routed database into slow and fast SPEFs, for the stage
# scripts that set rc_from and rc_to
#
# Extraction runs in a session of its own, since OpenRCX rewrites the wires of
# the database in memory (see route_rc.tcl).
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file $rc_from]
file mkdir $build/$rc_to

# slow corner capacitance times 1.12, fast times 0.88, as in sign-off
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef [stage_file $rc_to slow.spef]
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef [stage_file $rc_to fast.spef]
puts "$rc_to: slow and fast parasitics written"
