# Bad input for top-metal-drc: the supply grid's second pass over the pdn
# checkpoint again, with its TopVia2 arrays left in the pad cells (TV2.a),
# and the VDD ring's TopMetal2 sides grown 2 um toward the VSS ring, so that
# the two 10 um sides run 3 um apart along the core (TM2.bR)
read_db $::env(BAD_FROM)

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pads -existing
add_pdn_connect -grid pads -layers {TopMetal1 TopMetal2}
pdngen

set block [ord::get_db_block]
set core [$block getCoreArea]
set grow [ord::microns_to_dbu 2.0]
set sides {}
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
        if {[$box yMax] < [$core yMin]} {
            lappend sides [list $wire [$box getTechLayer] [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $grow}]]
        } elseif {[$box yMin] > [$core yMax]} {
            lappend sides [list $wire [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $grow}] [$box xMax] [$box yMin]]
        }
    }
}
if {[llength $sides] != 2} {
    utl::error FLW 51 "found [llength $sides] TopMetal2 sides of the VDD ring, not 2"
}
foreach side $sides {
    lassign $side wire layer x0 y0 x1 y1
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 RING
}

write_def $::env(BAD_DEF)
