# Signal and clock wires above the top routing layer, on the final database
source flow/settings.tcl

proc fail {message} {
    puts "signal_layers: FAIL $message"
    exit 1
}

set db [stage_file final]
if {[info exists ::env(LAYERS_DB)] && $::env(LAYERS_DB) ne ""} {
    set db $::env(LAYERS_DB)
}
set top $max_layer
if {[info exists ::env(LAYERS_TOP)] && $::env(LAYERS_TOP) ne ""} {
    set top $::env(LAYERS_TOP)
}
if {![file readable $db]} {
    fail "missing $db"
}
if {[catch {read_db $db} message]} {
    fail "read_db $db: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer $top]
if {$top_layer eq "NULL"} {
    fail "no layer $top"
}
set top_level [$top_layer getRoutingLevel]

# every wire segment and via of the signal and clock nets
set nets 0
set segments 0
set above 0
set examples {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        incr segments
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer eq "NULL"} continue
        if {[$layer getRoutingLevel] > $top_level} {
            incr above
            if {[llength $examples] < 5} {
                lappend examples "[$net getName] on [$layer getName]"
            }
        }
    }
}
if {$segments == 0} {
    fail "no routed signal wire in $db"
}

# ports, which stand on the bond pads
set port_layers [dict create]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            dict incr port_layers [[$box getTechLayer] getName]
        }
    }
}
puts "signal_layers: $nets routed signal and clock nets, $segments wire shapes, $above above $top"
dict for {layer count} $port_layers {
    puts "signal_layers: $count port shapes on $layer (bond pads)"
}
if {$above > 0} {
    fail "$above wire shapes above $top: [join $examples {, }]"
}
puts "signal_layers: PASS no signal or clock wire above $top"
