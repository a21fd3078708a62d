# Die and core from the pad ring, the cell area after scan and the SRAMs
source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog [stage_file synth v]
link_design $design

# ABC's buffers go before placement; repair adds what the layout needs.
remove_buffers

# SRAM area and the standard-cell area after scan, by query; every flop is
# counted as the scan flop that replaces it.
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_flop_area [expr {[ord::dbu_to_microns [$scan_flop getWidth]] * [ord::dbu_to_microns [$scan_flop getHeight]]}]
set macro_area 0.0
set scan_cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        if {[string match sg13g2_dfrbp* [$master getName]]} {
            set area $scan_flop_area
        }
        set scan_cell_area [expr {$scan_cell_area + $area}]
    }
}

# Core area: (cells after scan + SRAMs) / utilization. The plan gives 0.9 mm2
# of cells, which with 1.297 mm2 of SRAM at 53% is 4.145 mm2, or 2086 x 1987 um
# at an aspect of 1.05 (wider than tall, for two bank columns and the spine).
# Where the netlist after scan is larger than the plan, its own area is used,
# so that the utilization holds.
set cell_area [expr {max(double($::env(PLAN_CELL_AREA_UM2)), $scan_cell_area)}]
set utilization [expr {double($::env(CORE_UTILIZATION))}]
set aspect [expr {double($::env(CORE_ASPECT))}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
if {max($core_width, $core_height) / min($core_width, $core_height) > $::env(MAX_ASPECT)} {
    utl::error FLW 1 "core aspect [format %.3f [expr {$core_width / $core_height}]] is over $::env(MAX_ASPECT)"
}

# Ring between die edge and core: seal ring 70, bond pad 70, pad cell 180 and
# the core supply ring 40, so 360 um a side. The core origin is rounded up to
# 3.36 um, a multiple of both the site width and the horizontal track pitch.
set margin [expr {$seal_ring + $bondpad_size + $pad_length + $core_ring_gap}]
set grid 3.36
set core_x [expr {ceil($margin / $grid) * $grid}]
set core_y $core_x
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

# Seventeen pads of 80 um must fit a side between the corner cells.
set pads_per_side 17
set io_offset [expr {$seal_ring + $bondpad_size}]
set side_room [expr {min($die_width, $die_height) - 2 * ($io_offset + $pad_length)}]
if {$side_room < $pads_per_side * $pad_width} {
    utl::error FLW 2 "a side holds [format %.0f $side_room] um, short of $pads_per_side pads"
}

puts [format "floorplan: cells after scan %.0f um2 (plan %.0f), SRAM %.0f um2, core %.0f um2 (%.2f x %.2f um), die %.2f x %.2f um, pad side room %.0f um" \
    $scan_cell_area $::env(PLAN_CELL_AREA_UM2) $macro_area $core_area $core_width $core_height $die_width $die_height $side_room]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks on the cells' grid: 0.48 um across and 0.42 um up on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db [stage_file floorplan]
