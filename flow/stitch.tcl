# Scan chains by location after global placement. The stock insertion would add
# ports without pads, so the chains are stitched here: heads on the adc_i[7:0]
# pads, tails into the scan output multiplexers in front of host_out_data[7:0].
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file global_place]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Q net of a flop, created when only Q_N is used
proc output_net {inst} {
    global block
    set net [pin_net $inst Q]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $net
    }
    return $net
}

# flops, with each synchronizer's first stage tied to its second, so that a
# chain never ends on a first stage and the first stage feeds only its own pair
set flops [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
    set inst
}]
set second_stage {}
foreach flop $flops {
    if {![string match */stage1_q_reg [$flop getName]]} continue
    set next {}
    foreach iterm [[pin_net $flop Q] getITerms] {
        set sink [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$sink getMaster] getName] eq "sg13g2_sdfrbp_1"} {
            set next $sink
        }
    }
    if {$next eq ""} {
        utl::error FLW 40 "[$flop getName] drives no second stage"
    }
    dict set second_stage $flop $next
}
set followers [dict values $second_stage]

# units grouped by clock branch (the net on CLK)
set branches {}
foreach flop $flops {
    if {$flop in $followers} continue
    set unit [list $flop]
    if {[dict exists $second_stage $flop]} {
        lappend unit [dict get $second_stage $flop]
    }
    dict lappend branches [[pin_net $flop CLK] getName] $unit
}

# Each chain starts in the ADC domain, whose input registers stand at the
# adc_i pads, so that the path from a head pad into the chain is timed against
# its own clock in operation. The ADC units are dealt out along the south edge.
set adc_clock [[[$block findInst u_core/u_clk_rst/u_adc_clk_mux/u_mux] findITerm X] getNet]
if {$adc_clock eq "NULL" || ![dict exists $branches [$adc_clock getName]]} {
    utl::error FLW 42 "no flop is clocked from the ADC clock multiplexer"
}
set adc_units [dict get $branches [$adc_clock getName]]
dict unset branches [$adc_clock getName]
if {[llength $adc_units] < $chain_count} {
    utl::error FLW 43 "[llength $adc_units] ADC units are too few to head $chain_count chains"
}
set keyed {}
foreach unit $adc_units {
    lappend keyed [list [lindex [center [lindex $unit 0]] 0] $unit]
}
set adc_units [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

# The other branches follow in order of their centre along the south-west to
# north-east diagonal; inside a branch a serpentine over 40 um bands.
set band [ord::microns_to_dbu 40.0]
set ordered_branches {}
dict for {clock units} $branches {
    set sum 0.0
    foreach unit $units {
        lassign [center [lindex $unit 0]] x y
        set sum [expr {$sum + $x + $y}]
    }
    lappend ordered_branches [list [expr {$sum / [llength $units]}] $clock]
}
set sequence {}
foreach entry [lsort -real -index 0 $ordered_branches] {
    set clock [lindex $entry 1]
    set keyed {}
    foreach unit [dict get $branches $clock] {
        lassign [center [lindex $unit 0]] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sequence [list $clock [lindex $item 2]]
    }
}

# Eight chains of nearly equal length, cut at unit boundaries
set total [expr {[llength $flops]}]
set target [expr {double($total) / $chain_count}]
set chains {}
set length 0
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set items {}
    set first [expr {$chain * [llength $adc_units] / $chain_count}]
    set last [expr {($chain + 1) * [llength $adc_units] / $chain_count - 1}]
    foreach unit [lrange $adc_units $first $last] {
        lappend items [list [$adc_clock getName] $unit]
        incr length [llength $unit]
    }
    while {$next < [llength $sequence] && ($length < ($chain + 1) * $target || $chain == $chain_count - 1)} {
        set item [lindex $sequence $next]
        lappend items $item
        incr length [llength [lindex $item 1]]
        incr next
    }
    lappend chains $items
}

set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set report [open [stage_file stitch chains] w]
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [pin_net [$block findInst u_pad_adc_i_$chain] p2c]
    set mux [$block findInst u_core/u_scan_mux_$chain/u_mux]
    set tie [$block findInst u_core/u_scan_mux_$chain/u_tie]
    if {$head eq "NULL" || $mux eq "NULL" || $tie eq "NULL"} {
        utl::error FLW 41 "chain $chain: pad, scan multiplexer or tie is missing"
    }

    set source $head
    set previous_clock ""
    set previous_flop ""
    set members {}
    foreach item [lindex $chains $chain] {
        lassign $item clock unit
        # A lockup latch, open while the launching branch is low, gives the
        # capturing branch half a period of hold margin in shift.
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set name scan_lockup_${chain}_$lockups
            set latch [odb::dbInst_create $block $latch_master $name]
            set high [odb::dbInst_create $block $tie_master ${name}_tie]
            set high_net [odb::dbNet_create $block ${name}_high]
            set latch_net [odb::dbNet_create $block ${name}_q]
            [$high findITerm L_HI] connect $high_net
            [$latch findITerm RESET_B] connect $high_net
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect [pin_net $previous_flop CLK]
            [$latch findITerm Q] connect $latch_net
            lassign [center $previous_flop] x y
            foreach cell [list $latch $high] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set source $latch_net
            lappend members "lockup $name"
            incr lockups
        }
        foreach flop $unit {
            [$flop findITerm SCD] connect $source
            set source [output_net $flop]
            lappend members "flop [$flop getName]"
        }
        set previous_clock $clock
        set previous_flop [lindex $unit end]
    }

    # tail into the scan multiplexer, in place of its tie
    set tie_net [pin_net $tie L_LO]
    [$mux findITerm A1] disconnect
    odb::dbInst_destroy $tie
    if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
    [$mux findITerm A1] connect $source

    set flop_count [llength [lsearch -all $members "flop *"]]
    puts $report "chain $chain head adc_i\[$chain\] tail host_out_data\[$chain\] flops $flop_count"
    foreach member $members {
        puts $report "  [string map {\\ {}} $member]"
    }
    puts "stitch: chain $chain, $flop_count flops"
}
close $report
puts "stitch: $total flops in $chain_count chains, $lockups lockup latches"

write_db [stage_file stitch]
