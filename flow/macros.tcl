# SRAM placement: bank columns at the west and east core edges, FIFO at the north.
# The pins of these SRAMs lie off any track pitch, so the macros are placed
# exactly, flush with the core edges, on the manufacturing grid.
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file pads]
set block [ord::get_db_block]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# banks by master, numbered by the index in their instance path
set banks {}
set fifo {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_1p} {
        if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
            utl::error FLW 20 "no bank number in [$inst getName]"
        }
        lappend banks [list $index $inst]
    } elseif {$master eq $sram_2p} {
        lappend fifo $inst
    }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8 || [llength $fifo] != 1} {
    utl::error FLW 21 "expected 8 banks and one FIFO, found [llength $banks] and [llength $fifo]"
}
set fifo [lindex $fifo 0]

set bank_width [um [[[lindex $banks 0 1] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0 1] getMaster] getHeight]]
set fifo_width [um [[$fifo getMaster] getWidth]]
set fifo_height [um [[$fifo getMaster] getHeight]]

# Column from the bottom: a pair (MX, channel, R0), then a second pair on its
# back. The two pairs stand 10 um apart on their pinless edges. The column
# sits in the middle of the core height, so that the ADC logic and the clock
# cluster fit below it and the FIFO and host link above.
set back_gap 10.0
set column_height [expr {4 * $bank_height + 2 * $bank_channel + $back_gap}]
set column_y [expr {$core_y0 + [snap [expr {($core_y1 - $core_y0 - $column_height) / 2}] $row_height]}]
set bank_y {}
set y $column_y
foreach step [list $bank_channel $back_gap $bank_channel 0] {
    lappend bank_y $y
    set y [expr {$y + $bank_height + $step}]
}

set west_x $core_x0
set east_x [snap [expr {$core_x1 - $bank_width}] $manufacturing_grid]

foreach entry $banks {
    lassign $entry index inst
    set x [expr {$index < 4 ? $west_x : $east_x}]
    set position [expr {$index % 4}]
    set y [lindex $bank_y $position]
    set orient [expr {$position % 2 == 0 ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# channel between each MX bank and the R0 bank above it, from the placed boxes
set channels {}
foreach {lower upper} [lmap entry $banks {lindex $entry 1}] {
    set low [$lower getBBox]
    set high [$upper getBBox]
    lappend channels [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
}

# FIFO at the north edge of the spine, pins down towards it
set fifo_x [expr {$core_x0 + [snap [expr {($core_x1 - $core_x0 - $fifo_width) / 2}] $site_width]}]
set fifo_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $fifo_height) / $row_height) * $row_height}]
place_macro -macro_name [$fifo getName] -location [list $fifo_x $fifo_y] -orientation R0 -exact
$fifo setPlacementStatus FIRM

# Keep-outs: rows are cut 20 um beside each SRAM and 10 um above and below it,
# which leaves pin access on Metal2 at the channel edges.
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo / 2}]

# The channels are kept for the strip, write-data and BIST collar registers.
# Soft blockages hold global placement out of them; those registers are moved
# in after global placement and legalized there.
set grid_dbu [expr {round($manufacturing_grid * [$block getDbUnitsPerMicron])}]
foreach channel $channels {
    lassign [lmap value $channel {expr {$value / $grid_dbu * $grid_dbu}}] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

puts [format "macros: column at y %.2f, %.2f um high, channels %.1f um, FIFO at %.2f %.2f" \
    $column_y $column_height $bank_channel $fifo_x $fifo_y]
write_db [stage_file macros]
