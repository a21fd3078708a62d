# Standard-cell utilization of the core outside the SRAMs and their keep-outs
source flow/settings.tcl

proc fail {message} {
    puts "utilization: FAIL $message"
    exit 1
}

set db [stage_file final]
if {[info exists ::env(UTIL_DB)] && $::env(UTIL_DB) ne ""} {
    set db $::env(UTIL_DB)
}
if {![file readable $db]} {
    fail "missing $db"
}
if {[catch {read_db $db} message]} {
    fail "read_db $db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$db holds no block"
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0.0} {
    fail "core area of $db is empty"
}

# cells by class: fillers and decaps are spacers and stay out of the figure
set cell_area 0.0
set cell_count 0
set spacer_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -glob [$master getType] {
        BLOCK* {
            lappend macros $inst
        }
        CORE_SPACER {
            set spacer_area [expr {$spacer_area + $area}]
        }
        CORE* {
            if {![$inst isPlaced]} {
                fail "[$inst getName] is not placed"
            }
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
    }
}
if {$cell_count == 0 || [llength $macros] == 0} {
    fail "$db holds $cell_count standard cells and [llength $macros] macros"
}

# SRAM keep-outs as the rows were cut (MACRO_HALO_UM beside, half of it above
# and below), clipped to the core. The boxes can overlap between neighbouring
# banks, so their union is measured on a grid of their edges.
set halo_x [ord::microns_to_dbu $macro_halo]
set halo_y [ord::microns_to_dbu [expr {$macro_halo / 2}]]
set boxes {}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    lappend boxes [list [expr {max([$core xMin], [$box xMin] - $halo_x)}] [expr {max([$core yMin], [$box yMin] - $halo_y)}] \
        [expr {min([$core xMax], [$box xMax] + $halo_x)}] [expr {min([$core yMax], [$box yMax] + $halo_y)}]]
}
set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set keepout_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
                set keepout_area [expr {$keepout_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
                break
            }
        }
    }
}

# row area, as a cross-check of the keep-out geometry
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

set free_area [expr {$core_area - $keepout_area}]
set utilization [expr {$cell_area / $free_area}]
set planned [expr {double($::env(CORE_UTILIZATION))}]
set overall [expr {($cell_area + $macro_area) / $core_area}]
puts "utilization: database $db"
puts [format "utilization: core %.0f um2, %d SRAMs %.0f um2, with keep-outs %.0f um2, left for cells %.0f um2 (rows %.0f um2)" \
    $core_area [llength $macros] $macro_area $keepout_area $free_area $row_area]
puts [format "utilization: %d standard cells %.0f um2, fillers and decaps %.0f um2" $cell_count $cell_area $spacer_area]
puts [format "utilization: standard cells over the core outside the SRAM keep-outs %.1f%%" [expr {100 * $utilization}]]
puts [format "utilization: cells and SRAMs over the core %.1f%%, floorplan sized for %.0f%% (CORE_UTILIZATION)" \
    [expr {100 * $overall}] [expr {100 * $planned}]]

if {$overall > $planned} {
    fail [format "cells and SRAMs over the core %.1f%%, above the %.0f%% the core was sized for" \
        [expr {100 * $overall}] [expr {100 * $planned}]]
}
puts [format "utilization: PASS %.1f%% within %.0f%%" [expr {100 * $overall}] [expr {100 * $planned}]]
