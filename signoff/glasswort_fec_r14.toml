include = ["signoff/glasswort_fec_tei.limits.toml", "signoff/glasswort_fec.power.toml"]
design = "eco/r14_design.json"
patience = 4

# Release 1.4 is release 1.3's function with the group position confirmed
# (eco/r14.patch on release 1.3's patched sources), implemented anew with
# release 1.3's settings and stages (flow/r13) in release 1.0's outline: the
# database after the repair on the routed database.

[files]
synth = "build/r14/flow/1_synth.v"
odb = "build/r14/flow/repair.odb"
gds = "build/r14/flow/repair.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SYNCHRONIZER SKEW BENCH
# The same bench with a random extra cycle at each synchronizer input change,
# from the patched sources like the main bench.
[[extra_bench]]
top = "glasswort_fec_skew_tb"
files = ["build/r14/src/tb/glasswort_fec_tb.sv", "build/r14/src/tb/glasswort_fec_skew_tb.sv"]
plusargs = ["+test=crossings", "+test=resets", "+test=registers"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and no register has a writable bit above bit 11"

[[allow]]
what = "latch"
names = ["scan_lockup_7_0", "scan_lockup_7_1"]
reason = "lockup latches of scan chain 7, where it passes between pclk and dec_clk registers"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dec_rst_n"]
to = ["u_dec_reset.stage1", "u_dec_reset.stage2"]
reason = "the decoder reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "the APB reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.answer_toggle", "u_registers.config_toggle", "u_registers.request_toggle", "u_registers.u_lock_receiver.last", "u_registers.u_lock_sender.toggle", "u_registers.u_loss_receiver.last", "u_registers.u_loss_sender.toggle", "u_registers.u_uncorrectable_receiver.last", "u_registers.u_uncorrectable_sender.toggle"]
reason = "event toggles and their acknowledges, each into a two-flop synchronizer and an edge detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.locked_flag", "u_registers.run", "u_registers.apb_pready", "u_registers.u_decoder_ready.released[3]"]
reason = "status levels and the ready flags of the two domains, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ctrl_hold", "u_registers.sync_cfg_hold", "u_registers.mark_errors_hold"]
to = ["u_registers.config_capture", "u_registers.mark_errors_capture"]
reason = "configuration held in pclk while its write event crosses, captured when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.packets_snapshot", "u_registers.corrected_snapshot", "u_registers.uncorrected_snapshot", "u_registers.trial_snapshot", "u_registers.losses_snapshot", "u_registers.sync_info_snapshot"]
to = ["u_registers.packets_copy", "u_registers.corrected_copy", "u_registers.uncorrected_copy", "u_registers.trial_copy", "u_registers.losses_copy", "u_registers.sync_info_copy"]
reason = "snapshot held in dec_clk until the next request, copied when the synchronized answer toggle changes"
