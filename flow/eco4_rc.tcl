# Extracted parasitics of the clock sink ECO's routed database (eco4.tcl), at
# the slow, typical and fast corners, for the last ECO stage (eco5.tcl),
# which judges the electrical limits on them.
#
# Extraction runs in a session of its own, since OpenRCX rewrites the wires of
# the database in memory (see route_rc.tcl).
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file eco4]
file mkdir $build/eco4_rc

# The kit's rules are nominal, and the typical corner takes them as they
# are; as in sign-off, the slow corner takes their capacitance times 1.12
# and the fast corner times 0.88.
extract_parasitics -ext_model_file $rcx_rules
write_spef [stage_file eco4_rc typ.spef]
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef [stage_file eco4_rc slow.spef]
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef [stage_file eco4_rc fast.spef]
puts "eco4_rc: slow, typical and fast parasitics written"
