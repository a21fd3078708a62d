# Third timing ECO pass, on the extraction of the second pass's database
#
# The second pass times its moves on pin loads, and the long enable wires
# from the banks to their clock gates in the clock cluster came out slower
# once routed (clean-4b: +0.005 ns by its estimate, -0.182 ns extracted at
# the bank 6 gate's enable). This pass makes the same moves once more on
# the new extraction. Clock pins are not repaired here, as in the second
# pass.
set eco_from eco2
set eco_rc eco2_rc
set eco_to eco3
set eco_shift_list ""
set eco_split_registers 0
set eco_clock_slew 0
source flow/eco.tcl
