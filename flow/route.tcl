# Detailed routing on Metal2 to Metal5 from the global route, then antenna repair
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file global_route]
set reports $build/route
file mkdir $reports

# The search and repair passes take a fixed seed for their net order: with
# the default order the router stopped on clean-4's global route with
# DRT-0206 after its third pass, five clock nets (the ADC and host clock pad
# nets among them) left with a pin unconnected.
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -droute_end_iter 64 -or_seed 42 -verbose 1

# Detailed routing leaves some long nets over the antenna ratio: diodes and
# another routing pass, at most three rounds.
# The fillers come out first, or the diodes find no room.
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/antenna.rpt]} {incr round} {
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 10
    detailed_placement
    check_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antenna_nets nets over the antenna ratio after repair"
set drc_file [open $reports/drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "route: $markers detailed-routing violations"

write_db [stage_file route]
