# Core supply: ring fed by the VDD and VSS pads, TopMetal mesh, Metal1 rails,
# Metal5 straps over the SRAMs
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file scan]

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so
# horizontal Metal5 straps cross them and carry the supply up to TopMetal1.
# The rows stop 10 um from an SRAM's top and bottom edges. With a grid halo of
# the same depth, the rail of the first row kept there reached into the halo
# and lost its via stacks over the whole width of the SRAM, so that row was
# fed from 800 um away (61 mV at 1.25 times full load in route-4). The halo
# above and below is therefore half the row cut.
define_pdn_grid -name sram -macro -cells [list $sram_1p $sram_2p] -voltage_domains CORE \
    -halo [list $macro_halo [expr {$macro_halo / 4}]]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply pad straps. pdngen joins the ring only to the rails that every pad
# carries on the west and east sides, so each VDD and VSS pad gets its own
# strap to its ring. In the pads the VDD rail (TopMetal1, 140 to 158 um from
# the outer edge, with a TopMetal2 patch) lies outside the VSS rail (TopMetal1,
# 160 to 178 um), and the VDD ring lies outside the VSS ring, so the VDD strap
# runs on TopMetal2 over the VSS rail, and the VSS strap starts on TopMetal1.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

# ring segment of a net on one side
proc ring_box {net layer side} {
    global block core
    foreach sw [[$block findNet $net] getSWires] {
        foreach b [$sw getWires] {
            if {[$b isVia] || [$b getWireShapeType] ne "RING" || [[$b getTechLayer] getName] ne $layer} continue
            switch $side {
                south { set found [expr {[$b yMax] < [$core yMin]}] }
                north { set found [expr {[$b yMin] > [$core yMax]}] }
                west  { set found [expr {[$b xMax] < [$core xMin]}] }
                east  { set found [expr {[$b xMin] > [$core xMax]}] }
            }
            if {$found} {
                return $b
            }
        }
    }
    return ""
}

# A pad box in pad coordinates (u along the edge, v from the outer edge in)
# as a die box
proc to_die {pad side u0 u1 v0 v1} {
    set b [$pad getBBox]
    lassign [lmap value [list $u0 $u1 $v0 $v1] {ord::microns_to_dbu $value}] u0 u1 v0 v1
    switch $side {
        south { return [list [expr {[$b xMin] + $u0}] [expr {[$b yMin] + $v0}] [expr {[$b xMin] + $u1}] [expr {[$b yMin] + $v1}]] }
        north { return [list [expr {[$b xMin] + $u0}] [expr {[$b yMax] - $v1}] [expr {[$b xMin] + $u1}] [expr {[$b yMax] - $v0}]] }
        west  { return [list [expr {[$b xMin] + $v0}] [expr {[$b yMin] + $u0}] [expr {[$b xMin] + $v1}] [expr {[$b yMin] + $u1}]] }
        east  { return [list [expr {[$b xMax] - $v1}] [expr {[$b yMin] + $u0}] [expr {[$b xMax] - $v0}] [expr {[$b yMin] + $u1}]] }
    }
}

# distances from the pad's outer edge to the far and near sides of a ring box
proc ring_depth {pad side ring} {
    set b [$pad getBBox]
    switch $side {
        south { set d [expr {[$ring yMax] - [$b yMin]}] }
        north { set d [expr {[$b yMax] - [$ring yMin]}] }
        west  { set d [expr {[$ring xMax] - [$b xMin]}] }
        east  { set d [expr {[$b xMax] - [$ring xMin]}] }
    }
    return [ord::dbu_to_microns $d]
}

proc ring_near {pad side ring} {
    set b [$pad getBBox]
    switch $side {
        south { set d [expr {[$ring yMin] - [$b yMin]}] }
        north { set d [expr {[$b yMax] - [$ring yMax]}] }
        west  { set d [expr {[$ring xMin] - [$b xMin]}] }
        east  { set d [expr {[$b xMax] - [$ring xMax]}] }
    }
    return [ord::dbu_to_microns $d]
}

# whether boxes keep 2 um from every shape of the other supply on their layer
proc clear_of {net layer rects} {
    global block
    set gap [ord::microns_to_dbu 2.0]
    foreach other {VDD VSS} {
        if {$other eq $net} continue
        foreach sw [[$block findNet $other] getSWires] {
            foreach b [$sw getWires] {
                if {[$b isVia] || [$b getTechLayer] ne $layer} continue
                foreach r $rects {
                    lassign $r x0 y0 x1 y1
                    if {$x0 < [$b xMax] + $gap && [$b xMin] - $gap < $x1 && $y0 < [$b yMax] + $gap && [$b yMin] - $gap < $y1} {
                        return 0
                    }
                }
            }
        }
    }
    return 1
}

set strap_width 20.0
set made 0
foreach pad [$block getInsts] {
    set master [[$pad getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set box [$pad getBBox]
    if {[$box yMax] <= [$core yMin]} {
        set side south
    } elseif {[$box yMin] >= [$core yMax]} {
        set side north
    } elseif {[$box xMax] <= [$core xMin]} {
        set side west
    } else {
        set side east
    }
    set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    set across [expr {$side in {south north} ? "TopMetal2" : "TopMetal1"}]
    set ring [ring_box $net $across $side]
    set depth [ring_depth $pad $side $ring]
    if {$net eq "VDD"} {
        # TopMetal2 from the pad's own patch out over the outer ring
        set spans [list [list $tm2 141.5 $depth]]
        set first 7.5
        set last 72.5
    } elseif {$side in {south north}} {
        # TopMetal1 from the inner bar, under the outer ring, over the inner ring
        set spans [list [list $tm1 160.0 $depth]]
        set first 5.0
        set last 75.0
    } else {
        # TopMetal1 from the inner bar to short of the outer ring, then TopMetal2
        set outer [ring_box VDD TopMetal1 $side]
        set stop [expr {[ring_near $pad $side $outer] - 2.0}]
        set spans [list [list $tm1 160.0 $stop] [list $tm2 [expr {$stop - 8.0}] $depth]]
        set first 5.0
        set last 75.0
    }
    set placed 0
    for {set u $first} {$u + $strap_width <= $last} {set u [expr {$u + 1.0}]} {
        set ok 1
        foreach span $spans {
            lassign $span layer v0 v1
            if {![clear_of $net $layer [list [to_die $pad $side $u [expr {$u + $strap_width}] $v0 $v1]]]} {
                set ok 0
            }
        }
        if {!$ok} continue
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        foreach span $spans {
            lassign $span layer v0 v1
            odb::dbSBox_create $wire $layer {*}[to_die $pad $side $u [expr {$u + $strap_width}] $v0 $v1] STRIPE
        }
        set placed 1
        break
    }
    if {!$placed} {
        utl::error FLW 50 "no room for a strap from [$pad getName] to the $net ring"
    }
    incr made
}
puts "pdn: $made supply pads strapped to the core ring"

# vias where the straps meet the ring, from a second pass over the shapes
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pads -existing
add_pdn_connect -grid pads -layers {TopMetal1 TopMetal2}
pdngen

# That pass also puts a TopVia2 array wherever a pad cell's own TopMetal2 pin
# shape lies over TopMetal1: under the opening of each supply bond pad, where
# the kit allows no TopVia2 (Pad.kR), and on the TopMetal1 rail of each
# sg13g2_IOPadVdd, whose own TopVia2 cuts there are on another pitch, so the
# two sets overlap (TV2.a, TV2.b). The cells join those shapes themselves, and
# the arrays are removed.
set pad_metal {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match PAD* $type] && $type ne "COVER"} continue
    foreach iterm [$inst getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "TopMetal2"} {
                lappend pad_metal [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
}
set removed 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
            foreach box $pad_metal {
                lassign $box x0 y0 x1 y1
                if {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax]} {
                    odb::dbSBox_destroy $shape
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn: $removed TopVia2 arrays removed from pad cells"

write_db [stage_file pdn]
