# Cells per unit of the synthesized netlist, without ABC's buffers
source flow/settings.tcl

read_lef $tech_lef
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog [stage_file synth v]
link_design $design

set units {}
foreach inst [get_cells -hierarchical *] {
    set cell [get_property [get_property $inst liberty_cell] name]
    set name [string map {\\ {}} [get_full_name $inst]]
    set path [split $name /]
    if {[lindex $path 0] eq "u_core" && [llength $path] > 2} {
        set unit [lindex $path 1]
    } elseif {[lindex $path 0] eq "u_core"} {
        set unit u_core
    } else {
        set unit pads
    }
    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 buffers 0 flops 0 area 0.0 macros 0}
    }
    if {[string match RM_IHPSG13_* $cell] || [string match sg13g2_IOPad* $cell]} {
        dict set units $unit macros [expr {[dict get $units $unit macros] + 1}]
    } elseif {[string match sg13g2_buf_* $cell]} {
        dict set units $unit buffers [expr {[dict get $units $unit buffers] + 1}]
    } else {
        dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
        dict set units $unit area [expr {[dict get $units $unit area] + [get_property [get_property $inst liberty_cell] area]}]
        if {[string match sg13g2_df* $cell] || [string match sg13g2_sdf* $cell]} {
            dict set units $unit flops [expr {[dict get $units $unit flops] + 1}]
        }
    }
}

set report [open $build/synth/cell_count.rpt w]
set line [format "%-28s %8s %8s %10s %10s %7s" unit cells flops area_um2 abc_bufs macros]
puts $line
puts $report $line
set total {cells 0 flops 0 area 0.0 buffers 0 macros 0}
foreach unit [lsort [dict keys $units]] {
    set counts [dict get $units $unit]
    set line [format "%-28s %8d %8d %10.0f %10d %7d" $unit [dict get $counts cells] [dict get $counts flops] \
        [dict get $counts area] [dict get $counts buffers] [dict get $counts macros]]
    puts $line
    puts $report $line
    foreach key {cells flops area buffers macros} {
        dict set total $key [expr {[dict get $total $key] + [dict get $counts $key]}]
    }
}
set line [format "%-28s %8d %8d %10.0f %10d %7d" total [dict get $total cells] [dict get $total flops] \
    [dict get $total area] [dict get $total buffers] [dict get $total macros]]
puts $line
puts $report $line
close $report
