# Kinsale-SIC receiver chip, flat with its pad ring
include = "signoff/kinsale.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kinsale/synth/kinsale_chip.v"
odb = "build/kinsale/final/kinsale_chip.odb"
gds = "build/kinsale/final/kinsale_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# pad cells of the kit
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# The kit's extra rules (its maximal deck) hold the TopVia2 rules, among
# others, and a design of this size leaves them out unless asked.
[decks]
extra_rules = true

[power]
mode = "func"
workload = "test=workload"

# scan lockup latches, added by the stitch stage where a chain changes clock branch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments on different clock branches, transparent while the clock is low"

# The output pads drive the 10 pF board load, above their Liberty limit. The
# delay tables of sg13g2_IOPadOut16mA reach 15 pF, and sign-off holds the pins
# to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_host_in_credit/pad", "u_pad_host_out_data_*/pad", "u_pad_host_out_valid/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "the board load of 10 pF is above the pad cell's Liberty limit and within its delay tables"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core.u_clk_rst.u_rs_core.stage1_q_reg", "u_core.u_clk_rst.u_rs_core.stage2_q_reg"]
reason = "core reset pad, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_core.u_clk_rst.u_rs_adc.stage1_q_reg", "u_core.u_clk_rst.u_rs_adc.stage2_q_reg"]
reason = "ADC reset pad, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_core.u_clk_rst.u_rs_host.stage1_q_reg", "u_core.u_clk_rst.u_rs_host.stage2_q_reg"]
reason = "host reset pad, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.u_rs_adc.stage2_q_reg", "u_core.u_clk_rst.u_rs_core.stage2_q_reg", "u_core.u_clk_rst.u_rs_host.stage2_q_reg"]
reason = "each synchronized reset reaches the other domains only through the sync_cell of its in-reset flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.req_toggle_reg", "u_core.u_host_link.u_config_fifo.rd_gray[*]_reg", "u_core.u_host_link.u_config_fifo.wr_gray[*]_reg", "u_core.u_host_link.u_config_fifo.rd_ptr[2]_reg", "u_core.u_msg_fifo.rd_gray[*]_reg", "u_core.u_msg_fifo.wr_gray[*]_reg", "u_core.u_msg_fifo.wr_ptr[8]_reg"]
reason = "the ADC sample toggle and the Gray-coded FIFO pointers, each bit through a two-stage synchronizer; synthesis merges the top Gray bit of a pointer with the binary one (the configuration FIFO's read pointer, the message FIFO's write pointer), which are equal"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_capture.pad_i_q[*]_reg", "u_core.u_adc_capture.pad_q_q[*]_reg"]
reason = "the ADC pad registers hold a sample for a whole adc_clk period, and the core takes it only after the synchronized toggle flips"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_link.u_config_fifo.entry[*]_reg"]
reason = "configuration FIFO words, read by the core only at entries that the synchronized Gray write pointer shows as written; the words have no reset, so a host reset leaves a word that the core is reading unchanged"

[[crossing]]
scheme = "other"
modes = ["mbist"]
from = ["u_core.u_msg_fifo.u_ram.u_macro.B_DOUT"]
to = ["u_core.u_msg_fifo.u_collar.mismatch_reg"]
reason = "in BIST the FIFO macro clocks port B from B_BIST_CLK, which is the core clock, while its Liberty view relates B_DOUT to B_CLK only"

# Scan replacement and stitching come after synthesis: compared in functional
# mode, with the shift enable low and the scan-out multiplexers on their
# functional inputs.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the scan and stitch stages after synthesis, and the scan-out multiplexers of host_out_data take the chain ends only then"

# a step begun with the receiver disabled must still end and be counted
[[fault]]
patch = "tests/faults/sequencer_disabled_step.patch"
fails = "bench"
