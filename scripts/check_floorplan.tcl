# Floorplan and scan targets on a placed database (CHECK_DB), against the flow settings
source flow/settings.tcl

read_lef $tech_lef
foreach lef $lefs {
    read_lef $lef
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc check {ok what} {
    global failures
    if {$ok} {
        puts "check: ok   $what"
    } else {
        puts "check: FAIL $what"
        incr failures
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# core and die from the plan
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set planned [expr {($::env(PLAN_CELL_AREA_UM2) + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_area [expr {$core_width * $core_height}]
check [expr {$core_area >= 0.999 * $planned}] \
    [format "core %.0f um2 holds (planned cells + SRAMs) / utilization = %.0f um2" $core_area $planned]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
check [expr {$aspect <= $::env(MAX_ASPECT)}] [format "core aspect %.3f within %s" $aspect $::env(MAX_ASPECT)]
set margin [expr {$seal_ring + $bondpad_size + $pad_length + $core_ring_gap}]
foreach {side gap} [list west [um [expr {[$core xMin] - [$die xMin]}]] south [um [expr {[$core yMin] - [$die yMin]}]] \
        east [um [expr {[$die xMax] - [$core xMax]}]] north [um [expr {[$die yMax] - [$core yMax]}]]] {
    check [expr {$gap >= $margin && $gap < $margin + 4.0}] [format "%s ring %.2f um holds seal ring, bond pad, pad and core ring (%.0f um)" $side $gap $margin]
}

# utilization: cells and macros over the core, within 5 points of the plan
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check [expr {$utilization <= $::env(CORE_UTILIZATION) + 0.05}] \
    [format "utilization %.1f%% within 5 points of the planned %.0f%%" [expr {100 * $utilization}] [expr {100 * $::env(CORE_UTILIZATION)}]]
check [expr {$unplaced == 0}] "every standard cell is placed ($unplaced are not)"

# SRAMs: columns, orientation, grid, keep-outs
set grid [expr {round($manufacturing_grid * [$block getDbUnitsPerMicron])}]
set banks {}
set fifo {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $sram_1p && [regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
        dict set banks $index $inst
    } elseif {[[$inst getMaster] getName] eq $sram_2p} {
        set fifo $inst
    }
}
check [expr {[dict size $banks] == 8 && $fifo ne ""}] "eight banks and the FIFO are found by master"
dict for {index inst} $banks {
    set box [$inst getBBox]
    set position [expr {$index % 4}]
    set orient [expr {$position % 2 ? "R0" : "MX"}]
    set edge [expr {$index < 4 ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    check [expr {[$inst getOrient] eq $orient && $edge}] \
        "bank $index is $orient against the [expr {$index < 4 ? {west} : {east}}] core edge"
    if {$position > 0} {
        set below [dict get $banks [expr {$index - 1}]]
        check [expr {[$box yMin] > [[$below getBBox] yMax]}] "bank $index stands above bank [expr {$index - 1}]"
    }
}
if {$fifo ne ""} {
    set box [$fifo getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2}]
    check [expr {[$fifo getOrient] eq "R0" && [$core yMax] - [$box yMax] < [ord::microns_to_dbu 10.0] && abs($center) < [ord::microns_to_dbu 5.0]}] \
        "FIFO is R0 at the north edge of the spine, pins down"
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name is on the manufacturing grid"
    check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "$name lies inside the core"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    foreach other $macros {
        if {$other eq $inst} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            check 0 "$name overlaps [$other getName]"
        }
    }
}

# keep-outs: no standard cell within the halo of an SRAM
set halo_x [ord::microns_to_dbu $macro_halo]
set halo_y [ord::microns_to_dbu [expr {$macro_halo / 2}]]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "no cell inside an SRAM keep-out ($intruders found)"
set channels [llength [lmap blockage [$block getBlockages] {if {![$blockage isSoft]} continue; set blockage}]]
check [expr {$channels == 4}] "four bank channels carry soft blockages ($channels)"

# pad sides from the plan
set sides {
    south {core_clk core_rst_n adc_clk adc_i_* test_mode vdd_s0 vss_s0 iovdd_s0}
    west  {adc_q_* adc_rst_n scan_en bist_mode vdd_w0 vdd_w1 vss_w0 iovss_w0}
    north {host_clk host_rst_n host_in_data_* host_in_valid host_in_credit vdd_n0 vss_n0 vss_n1 iovdd_n0 iovss_n0}
    east  {host_out_data_* host_out_valid host_out_credit bist_done bist_fail vdd_e0 vdd_e1 vss_e0 vss_e1 iovss_e0}
}
set counts {south 0 west 0 north 0 east 0}
set misplaced {}
set south_pads {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] <= [$core yMin]} {
        set side south
        lappend south_pads [list $x [$inst getName]]
    } elseif {[$box yMin] >= [$core yMax]} {
        set side north
    } elseif {[$box xMax] <= [$core xMin]} {
        set side west
    } else {
        set side east
    }
    dict incr counts $side
    set name [string range [$inst getName] 6 end]
    set planned ""
    dict for {plan_side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned $plan_side
            }
        }
    }
    if {$planned ne $side} {
        lappend misplaced "$name on $side"
    }
}
check [expr {[llength $misplaced] == 0}] "every pad on its planned side ([join $misplaced {, }])"
dict for {side count} $counts {
    check [expr {$count == 17}] "17 pads on the $side side ($count)"
}
check [expr {[lindex [lsort -integer -index 0 $south_pads] 0 1] eq "u_pad_core_clk"}] "core_clk is the south-west pad"

# routing layers
check [expr {$max_layer eq "Metal5"}] "signals end at Metal5 ($max_layer)"
set high 0
set top [[[ord::get_db] getTech] findLayer $max_layer]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
            incr high
        }
    }
}
check [expr {$high == 0}] "no signal wire above $max_layer ($high)"

# scan: every flop scanned and on a chain, heads and tails on the planned pins
set flops 0
set open_scan 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_sdfrbp_1"} {
        incr flops
        if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
            incr open_scan
        }
    } elseif {[string match sg13g2_dfrbp* $master]} {
        incr plain
    }
}
check [expr {$plain == 0 && $flops > 0}] "every flop is sg13g2_sdfrbp_1 ($plain are not)"
check [expr {$open_scan == 0}] "every scan flop has its scan data and enable connected ($open_scan open)"
set chain_file [stage_file stitch chains]
set chain_flops {}
set tails {}
if {[file exists $chain_file]} {
    set lines [split [string trim [read [open $chain_file]]] \n]
    set chain -1
    foreach line $lines {
        if {[regexp {^chain (\d+)} $line -> chain]} {
            dict set chain_flops $chain 0
        } elseif {[regexp {^\s+flop (\S+)} $line -> name]} {
            dict incr chain_flops $chain
            dict set tails $chain $name
        }
    }
}
check [expr {[dict size $chain_flops] == $::env(SCAN_CHAINS)}] "$::env(SCAN_CHAINS) chains listed in $chain_file"
set listed [tcl::mathop::+ 0 {*}[dict values $chain_flops]]
check [expr {$listed == $flops}] "the chains hold every scan flop ($listed of $flops)"
dict for {chain tail} $tails {
    check [expr {![string match */stage1_q_reg $tail]}] "chain $chain ends on $tail, not on a synchronizer's first stage"
    set mux [$block findInst u_core/u_scan_mux_$chain/u_mux]
    set head [[$block findInst u_pad_adc_i_$chain] findITerm p2c]
    set tie [$block findInst u_core/u_scan_mux_$chain/u_tie]
    set tail_net ""
    if {$mux ne "NULL"} {
        set tail_net [[$mux findITerm A1] getNet]
    }
    check [expr {$tie eq "NULL" && $tail_net ne "NULL" && $tail_net ne ""}] "chain $chain drives u_scan_mux_$chain in place of its tie"
    # through any buffers that repair put on the pad net
    set starts 0
    set nets [list [$head getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set cell [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SCD"} {
                incr starts
            } elseif {[string match sg13g2_buf_* $cell] && $pin eq "A"} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    check [expr {$starts == 1}] "chain $chain starts at the adc_i\[$chain\] pad"
}
set lengths [dict values $chain_flops]
if {[llength $lengths]} {
    check [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}] "chains balanced ([join $lengths { }])"
}

if {$failures} {
    puts "FAIL: $failures floorplan or scan targets missed on $::env(CHECK_DB)"
    exit 1
}
puts "PASS: floorplan and scan targets met on $::env(CHECK_DB)"
