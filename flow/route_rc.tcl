# Extracted parasitics of the routed database for the ECO
#
# Extraction runs in a session of its own: OpenRCX rewrites the wires of the
# database in memory, and a detailed route after it in the same session read
# them back as diagonal segments (DRT-1010) and as 1.2 million shorts.
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file route]
set reports $build/route_rc
file mkdir $reports

# The kit's extraction rules are nominal only. As in sign-off, the slow
# corner takes their capacitance times 1.12 and the fast corner times 0.88.
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef [stage_file route_rc slow.spef]
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef [stage_file route_rc fast.spef]
puts "route_rc: slow and fast parasitics written"
