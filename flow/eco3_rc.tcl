# Extracted parasitics of the database after the third timing ECO pass, at
# the slow, typical and fast corners, for the last ECO stage (eco4.tcl),
# which judges the electrical limits at each corner of sign-off.
#
# Extraction runs in a session of its own, since OpenRCX rewrites the wires of
# the database in memory (see route_rc.tcl).
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file eco3]
file mkdir $build/eco3_rc

# The kit's rules are nominal, and the typical corner takes them as they
# are; as in sign-off, the slow corner takes their capacitance times 1.12
# and the fast corner times 0.88.
extract_parasitics -ext_model_file $rcx_rules
write_spef [stage_file eco3_rc typ.spef]
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef [stage_file eco3_rc slow.spef]
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef [stage_file eco3_rc fast.spef]
puts "eco3_rc: slow, typical and fast parasitics written"
