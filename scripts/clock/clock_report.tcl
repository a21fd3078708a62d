# core_clk insertion delay and skew from the pad at one corner
source flow/settings.tcl
set_thread_count $threads

proc fail {message} {
    puts "clock: FAIL $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db [env_or CLOCK_DB [stage_file final]]
set spef [env_or CLOCK_SPEF ""]
set corner [env_or CLOCK_CORNER slow]
set max_insertion [env_or CLOCK_MAX_INSERTION 3.5]
set max_skew [env_or CLOCK_MAX_SKEW 0.6]
set report_file [env_or CLOCK_REPORT build/ana/clock/$corner.rpt]
set clock_name core_clk

if {$corner ni {slow fast}} {
    fail "corner $corner is neither slow nor fast"
}
foreach file [concat $db $spef] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc line {text} {
    puts $::report $text
    puts $text
}

# design at the corner
if {[catch {read_db $db} message]} {
    fail "read_db $db: $message"
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The targets are for the tree itself, so the OCV derates of the timing
# constraints stay out of these arrivals.
unset_timing_derate

if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        fail "read_spef $spef: $message"
    }
    set parasitics "extracted ($spef)"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -resistance $clock_wire_res -capacitance $clock_wire_cap
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires as in the flow"
}

# clock sinks: register clock pins and the SRAMs' functional clock pins
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
    fail "no clock $clock_name in constraints/func.sdc"
}
proc on_clock {pin} {
    foreach item [get_property $pin clocks] {
        if {[get_name $item] eq $::clock_name} {
            return 1
        }
    }
    return 0
}
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell] && [get_property $pin lib_pin_name] ni {A_CLK B_CLK}} continue
    if {![on_clock $pin]} continue
    lappend sinks $pin
}
set sram_sinks [llength [lsearch -all [lmap pin $sinks {get_property $pin lib_pin_name}] ?_CLK]]
if {[llength $sinks] == 0 || $sram_sinks == 0} {
    fail "$clock_name reaches [llength $sinks] register clock pins, $sram_sinks of them on SRAMs"
}

# Every clock net of the tree must carry parasitics, or the arrivals would
# silently use pin loads only.
proc tree_walk {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input && is_hierarchical==0"] {
        lappend ::tree_pins $pin
        set inst [get_cells -of_objects $pin]
        if {[dict exists $::sink_cells [get_full_name $inst]]} continue
        foreach out [get_pins -quiet -of_objects $inst -filter "direction==output"] {
            if {![on_clock $out]} continue
            set next [get_nets -quiet -of_objects $out]
            if {$next eq "" || [dict exists $::tree_nets [get_full_name $next]]} continue
            lappend ::tree_pins $out
            dict set ::tree_nets [get_full_name $next] 1
            tree_walk $next
        }
    }
}
set sink_cells [dict create]
foreach pin $sinks {
    dict set sink_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set tree_pins {}
set tree_nets [dict create]
set root [get_nets -quiet $clock_name]
if {[llength $root] != 1} {
    fail "no net $clock_name at the $clock_name port"
}
dict set tree_nets [get_full_name $root] 1
tree_walk $root
set failures {}
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no parasitic annotation summary after read_spef: [string range $annotation 0 200]"
    }
    set drivers [dict create $clock_name $clock_name]
    foreach net [dict keys $tree_nets] {
        foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output && is_hierarchical==0"] {
            dict set drivers [get_full_name $pin] $net
        }
    }

    # A net with no routed wire (the bond pad abuts its pad cell) has nothing
    # to extract, so its pin loads are the whole of it.
    set bare {}
    foreach word [regexp -all -inline {\S+} $annotation] {
        if {![dict exists $drivers $word]} continue
        set net [[ord::get_db_block] findNet [dict get $drivers $word]]
        if {$net ne "NULL" && [$net getWire] eq "NULL"} continue
        lappend bare $word
    }
    if {[llength $bare]} {
        lappend failures "[llength $bare] clock-tree drivers have no parasitics in $spef ([lrange $bare 0 4])"
    }
}

# The insertion delay counts from the edge at the pad. The constraints drive
# the clock port through a board driver (set_driving_cell), whose delay into
# the pad's input capacitance lies ahead of the pad and is no part of the
# tree, so each sink's arrival is taken less the arrival at the pad cell's
# pad pin.
set pad_pins {}
foreach pin [get_pins -quiet -of_objects $root -filter "direction!=output && is_hierarchical==0"] {
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pad_pins $pin
    }
}
if {[llength $pad_pins] != 1} {
    fail "[llength $pad_pins] pad cell pins on the $clock_name port net, one expected"
}
set pad_pin [lindex $pad_pins 0]
set pad_edge [get_property $pad_pin arrival_max_rise]
if {![string is double -strict $pad_edge] || $pad_edge < 0.0 || $pad_edge > 1e6} {
    fail "no arrival of $clock_name at [get_full_name $pad_pin] ($pad_edge)"
}

# arrival of the rising clock edge at every sink, from the pad
set arrivals {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value < 0.0 || $value > 1e6} {
        fail "no arrival of $clock_name at $name ($value)"
    }
    lappend arrivals [list $name [expr {$value - $pad_edge}]]
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0 1]
set latest [lindex $arrivals end 1]
set total 0.0
foreach item $arrivals {
    set total [expr {$total + [lindex $item 1]}]
}
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

line "Kinsale-SIC $clock_name tree at the $corner corner, without OCV derates"
line "database $db"
line "parasitics $parasitics"
line "sinks [llength $arrivals] ([expr {[llength $arrivals] - $sram_sinks}] register clock pins, $sram_sinks SRAM clock pins), tree pins [llength $tree_pins], tree nets [dict size $tree_nets]"
line ""
line [format "edge at the pad pin %s %.3f ns after the clock's ideal edge (the board driver of the constraints)" \
    [get_full_name $pad_pin] $pad_edge]
line [format "insertion delay from the %s pad, ns: min %.3f mean %.3f max %.3f" $clock_name $earliest $mean $latest]
line [format "from the ideal edge, ns: min %.3f max %.3f" [expr {$earliest + $pad_edge}] [expr {$latest + $pad_edge}]]
line [format "skew (max minus min over the sinks), ns: %.3f" $skew]
line ""

# latest and earliest sinks
line "Latest sinks"
foreach item [lrange [lreverse $arrivals] 0 9] {
    line [format "  %8.3f  %s" [lindex $item 1] [lindex $item 0]]
}
line "Earliest sinks"
foreach item [lrange $arrivals 0 9] {
    line [format "  %8.3f  %s" [lindex $item 1] [lindex $item 0]]
}
line ""

# histogram by unit
proc unit_of {path} {
    set parts [split [string map {\\ {}} $path] /]
    if {[lindex $parts 0] ne "u_core"} {
        return chip_top
    }
    if {[llength $parts] <= 2} {
        return u_core
    }
    return [lindex $parts 1]
}
set bins 8
set width [expr {max($skew / $bins, 1e-3)}]
set by_unit [dict create]
foreach item $arrivals {
    lassign $item name value
    dict lappend by_unit [unit_of $name] $value
}
set header [format "  %-28s %6s %7s %7s %7s " unit sinks min mean max]
for {set bin 0} {$bin < $bins} {incr bin} {
    append header [format " %6.2f" [expr {$earliest + $bin * $width}]]
}
line "Sinks by unit and arrival, ns (bins start at the figures shown, [format %.3f $width] ns wide)"
line $header
foreach unit [lsort [dict keys $by_unit]] {
    set values [dict get $by_unit $unit]
    set counts [lrepeat $bins 0]
    foreach value $values {
        set bin [expr {min($bins - 1, int(($value - $earliest) / $width))}]
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    set text [format "  %-28s %6d %7.3f %7.3f %7.3f " $unit [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    foreach count $counts {
        append text [format " %6d" $count]
    }
    line $text
}
line ""

# Clock-path transition limit, where the SDC sets one; the scan over the
# constraint text is needed because OpenSTA gives no way to read it back.
set limit ""
foreach file {constraints/func.sdc constraints/common.tcl} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {all value} [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.eE+-]+)\s+.*-clock_path} $text] {
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
}
set slews {}
foreach pin $tree_pins {
    lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
set slews [lsort -real -decreasing -index 1 $slews]
if {$limit eq ""} {
    line [format "clock slew: no clock-path transition limit in the SDC; worst %.3f ns at %s" \
        [lindex $slews 0 1] [lindex $slews 0 0]]
} else {
    set over [lmap item $slews {expr {[lindex $item 1] > $limit ? $item : [continue]}}]
    line [format "clock slew: worst %.3f ns at %s, limit %.3f ns, %d tree pins over" \
        [lindex $slews 0 1] [lindex $slews 0 0] $limit [llength $over]]
    if {[llength $over]} {
        lappend failures "[llength $over] clock-tree pins over the $limit ns transition limit"
    }
}

# verdict
if {$latest > $max_insertion} {
    lappend failures [format "insertion delay %.3f ns over %.3f ns at %s" $latest $max_insertion [lindex $arrivals end 0]]
}
if {$skew > $max_skew} {
    lappend failures [format "skew %.3f ns over %.3f ns" $skew $max_skew]
}
line [format "clock: %s insertion min %.3f mean %.3f max %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" \
    $corner $earliest $mean $latest $max_insertion $skew $max_skew]
close $report
if {[llength $failures]} {
    fail "$corner: [join $failures {; }]"
}
puts "clock: PASS $corner"
