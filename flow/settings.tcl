# Kit files and stage settings for the Yosys and OpenROAD scripts

set design $::env(DESIGN)
set threads $::env(THREADS)

# kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist

set tech_lef $platform/lef/sg13g2_tech.lef
set lefs [list \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef \
    $platform/lef/$sram_1p.lef \
    $pdk/sg13g2_sram/lef/$sram_2p.lef]

# Liberty by corner: cells, pads, then the two SRAMs. The SRAM views come from
# the PDK, whose 1P view has the output pin limit in pF (the platform copy has
# 6.4e-14, which stops repair).
proc corner_libs {corner} {
    global platform pdk sram_1p sram_2p
    set io [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
    set cell [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    return [list \
        $platform/lib/sg13g2_stdcell_$cell.lib \
        $pdk/sg13g2_io/lib/sg13g2_io_$io.lib \
        $pdk/sg13g2_sram/lib/${sram_1p}_$sram.lib \
        $pdk/sg13g2_sram/lib/${sram_2p}_$sram.lib]
}
set slow_libs [corner_libs slow]
set fast_libs [corner_libs fast]

set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# cells that synthesis and repair must not pick
set dont_use {sg13g2_IOPad* sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* \
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dllr* sg13g2_dlhr* sg13g2_dlhq_1 sg13g2_antennanp}
set tie_hi {sg13g2_tiehi L_HI}
set tie_lo {sg13g2_tielo L_LO}

# floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set manufacturing_grid 0.005
set pad_length 180.0
set pad_width 80.0
set bondpad_size 70.0
set seal_ring [expr {double($::env(SEAL_RING_UM))}]
set core_ring_gap [expr {double($::env(CORE_RING_GAP_UM))}]

# macros
set macro_halo [expr {double($::env(MACRO_HALO_UM))}]
set bank_channel [expr {double($::env(BANK_CHANNEL_UM))}]

# power grid
set ring_width 10.0
# The ring's TopMetal2 sides are 10 um wide and run the whole core edge side
# by side, so the kit's TM2.bR (5.0 um beside a line wider than 5.0 um over a
# run of more than 50 um) sets their spacing.
set ring_spacing 5.0
set ring_offset 4.0
set mesh_width 6.0
set mesh_pitch 75.6
set sram_strap_width 2.4
set sram_strap_pitch 20.0

# placement
set place_density 0.62
set setup_margin 0.05
set hold_margin 0.05

# clock tree, within the kit's fanout limit of 8
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set cts_cluster_size 8
# A leaf drives at most eight registers within 60 um. The builder's own choice
# there was sg13g2_buf_16, whose input alone loads the tree like six clock
# pins; sg13g2_buf_4 took 0.2 mW off the idle clock network and 0.4 mW off
# full load at the tree stage, for 0.18 ns more insertion.
set cts_leaf_buffer sg13g2_buf_4
set cts_cluster_diameter 60
# A shorter distance (150 um) put more buffers in series on the trunks and
# made the latest sink 0.7 ns later.
set cts_buffer_distance 300
# longest clock wire between repeaters, for a clock-pin slew well under the
# limit of 150 ps at the typical corner
set clock_max_wire 800
set clock_cluster_pitch 12.0
set clock_delay_buffer sg13g2_buf_4
# Leaf trees of one clock are aligned so that all their sinks fall within this
# window at the slow corner on placement parasitics, below the 0.6 ns skew
# limit by the difference between estimated and extracted clock wires.
set clock_balance_window 0.30
# Clock trunks are routed on Metal4 and Metal5, and the nets that reach the
# registers mostly on Metal2 and Metal3. The trunk estimate takes route-4's
# extracted trunks at the slow corner, vias included (1.31 ohm and 0.170 fF
# per micron), where the two layers' table values had read half the
# resistance.
set clock_layers Metal4-Metal5
set clock_wire_res 1.31e-03
set clock_wire_cap 1.70e-04

# routing
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
# Light adjustments: the placer inflates cells for any routing room reserved
# here, and heavier ones (0.4 on Metal2 down to 0.15 on Metal5) left global
# routing overflowing in the gcells at the bank pin rows.
set layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.05 Metal5 0.05}

# stage folders, relative to the repository root
set build build/kinsale
if {[info exists ::env(BUILD)]} {
    set build $::env(BUILD)
}
proc stage_file {stage {ext odb}} {
    global build design
    return $build/$stage/$design.$ext
}

# Worst slack by clock and corner, then over every path group: clock gating
# and recovery checks fall in groups of their own.
proc report_stage_slack {stage} {
    foreach {corner delay} {slow max fast min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        foreach clock [get_clocks *] {
            set name [get_name $clock]
            set path [find_timing_paths -path_group $name -path_delay $delay -corner $corner -group_path_count 1]
            if {$path ne ""} {
                puts [format "%s: %s %s %s slack %.3f ns" $stage $name $corner $check [get_property $path slack]]
            }
        }
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        if {$worst ne ""} {
            puts [format "%s: all groups %s %s slack %.3f ns at %s" $stage $corner $check \
                [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
        }
    }
}
