# Extracted parasitics of the database after the clock ECO
set rc_from clock_eco
set rc_to clock_rc
source flow/rc_extract.tcl
