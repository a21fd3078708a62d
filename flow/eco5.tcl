# Last ECO on the routed database: the electrical limits at every corner of
# sign-off
#
# This pass reads the clock sink ECO's database (eco4.tcl) as it was routed
# and its extraction at the slow, typical and fast corners (eco4_rc.tcl), so
# that the loads it judges are those of the wires that the layout keeps. A
# pin over its Liberty slew or capacitance limit at any of the three corners
# gets a buffer, with the netlist editing commands as the timing passes use:
#  - an SRAM input takes one beside it that drives the over-limit SRAM pins
#    of its net alone, so that the SRAM's edge no longer comes down the
#    driver's long wire;
#  - any other pin has its driver sized up one step, or split as in the
#    timing passes.
# Up to two further rounds judge the moves of the first, on pin loads for the
# new nets. The moves are then legalized and routed as in the other passes.
# With no pin over a limit the database leaves unchanged.
#
# The moves and their routing change loads once more, and the final stage
# (finish.tcl) judges the same limits on its own extraction of this pass's
# database and fails the build on a pin over one.
source flow/settings.tcl
source flow/eco_common.tcl
source flow/electrical.tcl
set_thread_count $threads

set eco_from eco4
set eco_to eco5
read_db [stage_file $eco_from]
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en bist_mode}]
source $platform/setRC.tcl
set_dont_use $dont_use
set reports $build/$eco_to
file mkdir $reports

foreach corner {slow typ fast} {
    read_spef -corner $corner [stage_file eco4_rc $corner.spef]
}
report_stage_slack "$eco_to: routed"

set eco_log [open $reports/eco_moves.txt w]
set eco_count 0
set eco_split_buffer sg13g2_buf_8
set macro_buffer sg13g2_buf_4
set split_done [dict create]
set fillers_removed 0
for {set round 0} {$round < 3} {incr round} {
    set violators {}
    foreach corner {slow typ fast} {
        set pins [corner_violators $corner $reports/electrical_${corner}_round$round.rpt]
        puts "$eco_to: electrical round $round, [llength $pins] pins over a limit at the $corner corner"
        lappend violators {*}$pins
    }
    set violators [lsort -unique $violators]
    if {$round == 0} {
        if {![llength $violators]} break
        remove_fillers
        set fillers_removed 1
        snapshot_netlist
    }
    # SRAM inputs by net; other pins by driver
    set macro_nets [dict create]
    set drivers [dict create]
    foreach name $violators {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_* $master] && [get_property $pin direction] eq "input"} {
            dict lappend macro_nets [get_full_name [get_nets -of_objects $pin]] $name
            continue
        }
        if {[get_property $pin direction] ne "output"} {
            set pin [net_driver $pin]
        }
        if {$pin ne ""} {
            dict set drivers [get_full_name $pin] 1
        }
    }
    set moved 0
    dict for {net_name names} $macro_nets {
        # a net that this pass made already drives its SRAM pins alone
        if {[string match ${eco_to}_macro_net_* $net_name]} continue
        set location [pin_location [get_pins [lindex $names 0]]]
        insert_buffer -net [get_nets $net_name] -load_pins [get_pins $names] -buffer_cell $macro_buffer \
            -location $location -buffer_name ${eco_to}_macro_$eco_count -net_name ${eco_to}_macro_net_$eco_count
        puts $eco_log "electrical round $round: $macro_buffer at $location ahead of [llength $names] SRAM pins of $net_name ([join $names {, }])"
        incr eco_count
        incr moved
    }
    foreach driver_name [dict keys $drivers] {
        set driver [get_pins $driver_name]
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[string match RM_* $master] || [string match sg13g2_IOPad* $master]} continue
        set stronger [stronger_cell $master]
        if {$stronger ne ""} {
            replace_cell $inst $stronger
            puts $eco_log "electrical round $round: [get_full_name $inst] $master to $stronger"
            incr eco_count
            incr moved
            continue
        }
        if {[dict exists $split_done $driver_name]} continue
        dict set split_done $driver_name 1
        set net [get_nets -of_objects $driver]
        set location [pin_location $driver]
        insert_buffer -net $net -buffer_cell $eco_split_buffer -location $location \
            -buffer_name ${eco_to}_split_$eco_count -net_name ${eco_to}_split_net_$eco_count
        puts $eco_log "electrical round $round: $eco_split_buffer on [get_full_name $net] at $location"
        incr eco_count
        incr moved
    }
    puts "$eco_to: electrical round $round, $moved moves"
    if {$moved == 0} break
}
close $eco_log

if {$eco_count == 0 && $fillers_removed} {
    # pins over a limit that this pass cannot move (SRAM or pad outputs):
    # the fillers go back and the final stage fails on them
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    puts "$eco_to: pins over a limit that no move here repairs; the database leaves unchanged"
} elseif {$eco_count == 0} {
    puts "$eco_to: no pin over a limit at any corner of the extracted layout; the database leaves unchanged"
} else {
    report_stage_slack "$eco_to: moved"
    reroute_changes $eco_to $reports $eco_count
}
write_db [stage_file $eco_to]
