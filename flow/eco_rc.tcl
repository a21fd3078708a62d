# Extracted parasitics of the database after the first timing ECO pass
set rc_from eco
set rc_to eco_rc
source flow/rc_extract.tcl
