# Second timing ECO pass, on the extraction of the first pass's database
#
# The first pass times its buffers and delay cells without wires of their own,
# so its routed result differs (route-5: estimated setup +0.004 ns, -0.744 ns
# after routing). This pass makes the same moves on the new extraction. The
# shift-mode list is not read again: the first pass's shift misses stood at
# the ADC pad registers, which its delay cells fixed. Registers over their
# electrical limits are sized here, not split: this session cannot time a
# split (flow/eco.tcl, repair_electrical). Nor are clock pins repaired again:
# a split here would be routed after the last extraction.
set eco_from eco
set eco_rc eco_rc
set eco_to eco2
set eco_shift_list ""
set eco_split_registers 0
set eco_clock_slew 0
source flow/eco.tcl
