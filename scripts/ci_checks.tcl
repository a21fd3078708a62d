# Constraint, macro and supply checks on the globally placed and stitched database
source flow/settings.tcl
set_thread_count $threads

read_db $::env(CHECK_DB)
foreach lib $slow_libs {
    read_liberty $lib
}
source $platform/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc check {ok what} {
    global failures
    if {$ok} {
        puts "ci: ok   $what"
    } else {
        puts "ci: FAIL $what"
        incr failures
    }
}

# Constraints of one mode: any warning while reading counts as an error, and
# nothing may be left unconstrained.
set mode $::env(SDC_MODE)
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set messages [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $messages]
check [expr {$warnings == 0}] "$mode: constraints read without warnings ($warnings)"

# A mode that stops a clock (BIST off, the host and ADC clocks in shift) leaves
# endpoints that another mode times, so the lists are written here and only
# what no mode times fails (in the Makefile).
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup [utl::redirectStringEnd]
set kind ""
set untimed {}
foreach line [split $setup \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
        set kind [lindex $what 0]
        check [expr {![string match *loop* $what] && ![string match *generated* $what]}] "$mode: $what"
    } elseif {[regexp {^\s+(\S+)} $line -> name] && $kind ne ""} {
        lappend untimed "$kind $name"
    }
}
file mkdir $build/ci
set list [open $build/ci/$mode.untimed w]
puts $list [join [lsort -unique $untimed] \n]
close $list
puts "ci: $mode leaves [llength $untimed] endpoints or registers untimed"

# macros: fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {round($manufacturing_grid * [$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set inst
}]
foreach inst $macros {
    set box [$inst getBBox]
    set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED} &&
        [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] &&
        [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    foreach other $macros {
        set far [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] &&
            [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            set legal 0
        }
    }
    check $legal "macro [$inst getName] is fixed, inside the core, on grid and apart"
}

# Legalize a scratch copy of the placement: no cell may land on a macro.
detailed_placement
utl::teeStringBegin
set placed [expr {![catch {check_placement -verbose}]}]
utl::teeStringEnd
check $placed "check_placement after legalization"

# supplies
global_connect
foreach net {VDD VSS} {
    utl::teeStringBegin
    set connected [expr {![catch {check_power_grid -net $net} result] && $result}]
    set grid_log [utl::teeStringEnd]
    check [expr {$connected && ![regexp {WARNING PSM} $grid_log]}] "$net grid reaches every supply pin"
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
check [expr {$floating == 0}] "every supply pin is on a net ($floating are not)"

if {$failures} {
    puts "FAIL: $failures checks in $mode"
    exit 1
}
puts "PASS: $mode"
