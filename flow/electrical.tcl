# The Liberty slew and capacitance limits at one corner, read from the
# timer's violator report, for the last ECO stage (eco5.tcl), which repairs
# them, and the final stage (finish.tcl), which fails on them.
#
# The output pads' board load is judged under the pad pins' own limits in
# sign-off and is left out here, as in the timing passes. A report line that
# names a violation but does not parse stops the stage, so that a change of
# the report's format cannot pass as "no pin over a limit".
proc corner_violators {corner file} {
    report_check_types -max_slew -max_capacitance -violators -corner $corner > $file
    set pins {}
    set f [open $file]
    foreach line [split [read $f] \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            close $f
            utl::error FLW 70 "$file: a violation line that does not parse: $line"
        }
        if {![string match u_pad_* $name]} {
            lappend pins $name
        }
    }
    close $f
    return [lsort -unique $pins]
}

# Every corner in turn, with a report per corner; the stage fails when a pin
# is over a limit at any of them.
proc electrical_guard {stage corners reports} {
    set failed {}
    foreach corner $corners {
        set pins [corner_violators $corner $reports/electrical_$corner.rpt]
        puts "$stage: [llength $pins] pins over a slew or capacitance limit at the $corner corner"
        if {[llength $pins]} {
            lappend failed "$corner: [join [lrange $pins 0 4] {, }]"
        }
    }
    if {[llength $failed]} {
        utl::error FLW 71 "$stage: pins over a Liberty slew or capacitance limit on the extracted layout ([join $failed {; }])"
    }
}
