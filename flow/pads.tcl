# Pad ring: 17 pads a side, corner cells, I/O fillers and bond pads
source flow/settings.tcl
set_thread_count $threads

read_db [stage_file floorplan]

proc bus {name width} {
    set pads {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pads u_pad_${name}_$bit
    }
    return $pads
}

# Sides in placement order: south and north from west to east, west from south
# to north, east from north to south. Supplies stand between the signal groups
# so that each edge feeds the core ring at several points.
set south [list u_pad_core_clk u_pad_core_rst_n u_pad_vdd_s0 u_pad_adc_clk \
    {*}[lrange [bus adc_i 10] 0 3] u_pad_vss_s0 {*}[lrange [bus adc_i 10] 4 7] \
    u_pad_iovdd_s0 {*}[lrange [bus adc_i 10] 8 9] u_pad_test_mode]
set west [list {*}[lrange [bus adc_q 10] 0 2] u_pad_vdd_w0 {*}[lrange [bus adc_q 10] 3 5] \
    u_pad_vss_w0 {*}[lrange [bus adc_q 10] 6 9] u_pad_iovss_w0 u_pad_adc_rst_n \
    u_pad_vdd_w1 u_pad_scan_en u_pad_bist_mode]
set north [list u_pad_host_clk u_pad_host_rst_n u_pad_vss_n0 {*}[lrange [bus host_in_data 8] 0 2] \
    u_pad_vdd_n0 u_pad_iovdd_n0 {*}[lrange [bus host_in_data 8] 3 5] u_pad_iovss_n0 \
    {*}[lrange [bus host_in_data 8] 6 7] u_pad_vss_n1 u_pad_host_in_valid u_pad_host_in_credit]
set east [list {*}[lrange [bus host_out_data 8] 0 2] u_pad_vdd_e0 {*}[lrange [bus host_out_data 8] 3 5] \
    u_pad_vss_e0 {*}[lrange [bus host_out_data 8] 6 7] u_pad_iovss_e0 u_pad_host_out_valid \
    u_pad_host_out_credit u_pad_vdd_e1 u_pad_bist_done u_pad_vss_e1 u_pad_bist_fail]

foreach side {south west north east} {
    set count [llength [set $side]]
    if {$count != 17} {
        utl::error FLW 10 "$side side lists $count pads"
    }
    foreach name [set $side] {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            utl::error FLW 11 "pad $name is not in the netlist"
        }
    }
}

# pad ring supplies by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# rows of I/O sites, 140 um in from the die edge (seal ring and bond pad)
set io_offset [expr {$seal_ring + $bondpad_size}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

place_pads -row IO_SOUTH $south
place_pads -row IO_WEST $west
place_pads -row IO_NORTH $north
place_pads -row IO_EAST [lreverse $east]

place_corners sg13g2_Corner

# Fillers close every gap, so no two supply pads abut.
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_SOUTH IO_WEST IO_NORTH IO_EAST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

global_connect
write_db [stage_file pads]
