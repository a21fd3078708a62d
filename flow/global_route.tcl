# Global routing on Metal2 to Metal5, timing repair on its parasitics, antenna
# diodes at the SRAM pins, fillers; the checkpoint feeds the long detailed route
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file scan_hold]
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en bist_mode}]
source $platform/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_res -capacitance $clock_wire_cap
set_dont_use $dont_use

# Metal2 holds the SRAM pins and most cell pins, so it is derated the most.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build/global_route
file mkdir $reports

# OpenROAD's view of the SRAMs lets nets across their edge break the antenna
# rule in the GDS while check_antennas passes, so a diode goes beside each SRAM
# input and beside each gate that an SRAM output drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set block [ord::get_db_block]
set diodes 0
proc add_diode {net iterm} {
    global block diode diodes
    set cell [odb::dbInst_create $block $diode "antenna_$diodes"]
    [$cell findITerm A] connect $net
    lassign [$iterm getAvgXY] found x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr diodes
}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set constant 0
        foreach other [$net getITerms] {
            if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set constant 1
            }
        }
        if {$constant} continue
        if {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && [[[$sink getInst] getMaster] getType] eq "CORE"} {
                    add_diode $net $sink
                }
            }
        } else {
            add_diode $net $iterm
        }
    }
}
puts "global_route: $diodes antenna diodes beside the SRAM pins"
global_connect
detailed_placement

global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_slack "global_route: routed"

# Repair on global-route parasitics. The antenna diodes and the routed wires
# load some nets past their slew and capacitance limits, so design repair
# comes first. Hold is left to the tree stage before and the ECO stage after:
# here hold repair on global-route parasitics made no progress in 30 minutes,
# inside an explicit incremental route or not.
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap"
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose

# fillers, no decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# timing at global route, and a checkpoint ahead of the long detailed route
estimate_parasitics -global_routing
report_stage_slack global_route
write_db [stage_file global_route]

