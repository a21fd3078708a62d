# Bad input for top-metal-drc: the supply grid's second pass over the pdn
# checkpoint again, with its TopVia2 arrays left in the pad cells
read_db $::env(BAD_FROM)

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pads -existing
add_pdn_connect -grid pads -layers {TopMetal1 TopMetal2}
pdngen

write_def $::env(BAD_DEF)
