include = "signoff/ffc_stripe.limits.toml"
design = "designs/ffc_stripe.json"

[files]
synth = "build/ffc_stripe/1_synth.v"
odb = "build/ffc_stripe/final.odb"
gds = "build/ffc_stripe/final.gds"

# TOP'S BENCH
# The partition's own bench in designs/ffc_stripe.json is the one a release counts. The top's
# bench still runs every copy of the partition with the deskew, the formatter and the other
# three partitions around it.
[[extra_bench]]
top = "ffc_tb"
files = ["rtl/ffc_handshake.sv", "rtl/ffc_deskew.sv", "rtl/ffc_boundary_exchange.sv", "rtl/ffc_formatter.sv",
         "rtl/ffc_field_timing.sv", "rtl/ffc_ahb_regs.sv", "rtl/mahogany_ffc.sv", "tb/ffc_tb.sv"]
plusargs = ["+test=workload", "+test=skew", "+test=skew_mirrored", "+test=latency", "+test=boundary", "+test=ahb",
            "+test=lane_errors", "+test=reset_lane", "+test=reset_core", "+test=reset_fabric", "+test=reset_all"]
timescale = "1ns/1ps"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ffc_stripe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffc_stripe.shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# PORT BUDGETS, FUNCTIONAL MODE
# The lane window is the top's 9.3 ns and the route across the north strip.
[[timing.port]]
name = ["lane_data*", "lane_valid", "lane_line", "lane_field"]
modes = ["func"]
input_ns = [0.0, 10.8]

# The top launches these from registers beside the partition or in the channel.
[[timing.port]]
name = ["core_rst_n", "boundary_*", "cfg_*", "line_release", "line_flush", "buffer_flush", "xchg_*_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# The exchange words are captured in the channel, the rest about 1.3 mm away in the north strip.
[[timing.port]]
name = ["xchg_*_out*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["out_*", "line_ready", "line_first", "err_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.u_capture.write_*", "u_buffer.read_gray[*]_reg"]
to = ["u_buffer.g_write_gray[*].u_sync.g_stage[0].u_flop", "u_buffer.g_read_gray[*].u_sync.g_stage[0].u_flop"]
reason = "Gray write and read pointers of the elastic buffer, a two-flop synchronizer on every bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.flush_request", "u_buffer.u_capture.flush_ack_reg", "u_buffer.u_capture.marker_toggle_reg", "u_buffer.u_capture.overflow_toggle_reg"]
reason = "flush request and acknowledge levels, and the lane's error toggles"

[[crossing]]
scheme = "synchroniser"
from = ["lane_rst_n"]
to = ["u_buffer.u_lane_running.g_stage[0].u_flop"]
reason = "the lane reset pin sampled as a level, so the core can flag a lane reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane_rst_n"]
to = ["u_buffer.u_lane_reset_lane.u_first", "u_buffer.u_lane_reset_lane.u_second"]
reason = "lane reset pin, released into the lane capture through a reset synchronizer; the core side sees it only through u_lane_running"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_buffer.u_core_reset_lane.u_first", "u_buffer.u_core_reset_lane.u_second"]
reason = "core reset, released into the lane side of the buffer through a reset synchronizer"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_buffer.entry[*]_reg"]
reason = "buffer entries, read by the core only once the synchronized write pointer covers them"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "lane_rst_n"]
reason = "test mode bypasses the reset synchronizers, so both reset pins reach the registers of both clocks; both are held inactive while shifting"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# POWER
# Release 2.0 holds the partition to 15% below release 1.1's 68.49 mW.
[[goal]]
figure = "power_mw"
max = 58.2
