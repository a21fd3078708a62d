# Scan replacement: every flop becomes sg13g2_sdfrbp_1 with its enable on scan_en.
# This must run before the power grid, where the stock scan_replace crashes on
# this kit, and adds no ports, since the chains use the existing pads.
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file macros]
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]

set scan_enable [[$block findInst u_pad_scan_en] findITerm p2c]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    utl::error FLW 30 "the scan_en pad drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_dfrbp* $master]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable_net
    incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^sg13g2_(dfrbp|dfrbpq|dlh|dll)}]]
if {$plain} {
    utl::error FLW 31 "$plain flops or latches are left without scan"
}
puts "scan: $swapped flops replaced by sg13g2_sdfrbp_1"

write_db [stage_file scan]
