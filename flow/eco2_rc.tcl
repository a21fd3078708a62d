# Extracted parasitics of the database after the second timing ECO pass
set rc_from eco2
set rc_to eco2_rc
source flow/rc_extract.tcl
