include = ["signoff/mahogany_ffc.limits.toml", "signoff/mahogany_ffc.power.toml"]
design = "designs/mahogany_ffc_eco1.json"

[files]
synth = "build/mahogany_ffc_eco1/1_synth.v"
odb = "build/mahogany_ffc_eco1/final.odb"
gds = "build/mahogany_ffc_eco1/final.gds"

# RELEASE 1.0 AS THE START
# The ECO copies the patched logic into release 1.0's routed top and routes only the nets that
# it changes. Everything else of that database must stay as it was.
[frozen]
start = "build/mahogany_ffc/11_round.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_deskew._207_", "u_deskew._208_", "u_deskew._213_", "u_deskew._214_", "u_deskew._215_",
  "u_deskew._216_", "u_deskew._217_", "u_deskew._218_", "u_deskew._220_", "u_deskew._221_",
  "u_deskew._222_", "u_deskew._225_", "u_deskew._226_", "u_deskew._227_", "u_deskew._230_",
  "u_deskew._231_", "u_deskew._232_", "u_deskew._233_", "u_deskew._234_", "u_deskew._235_",
  "u_deskew._236_", "u_deskew._237_", "u_deskew._238_", "u_deskew._284_", "u_deskew._295_",
  "u_deskew.data_line_reg", "u_deskew.flush_held_reg", "u_formatter.cut_reg",
  "u_formatter.passing_reg", "u_deskew.recovery_count[0]_reg", "u_deskew.recovery_count[1]_reg",
  "u_deskew.recovery_count[2]_reg", "u_deskew.recovery_count[3]_reg", "u_deskew.recovery_count[4]_reg",
  "u_deskew.recovery_count[5]_reg", "u_deskew.start_recovered_reg", "eco1_clkbuf_leaf_0", "eco1_clkbuf_leaf_1",
  "eco1_clkbuf_leaf_2", "u_deskew._206_", "u_deskew.ready_seen[0]_reg"]
reason = "functional ECO of release 1.1: the patch sweeps the 25 gates of release 1.0 that it leaves without a load and clocks eleven new flops (data_line, flush_held, cut, passing, the six bits of recovery_count and start_recovered) from three new leaf buffers, each a copy of the nearest leaf's last buffer on that buffer's input net, since the leaves near the new flops are full; the repair on the extraction sized up u_deskew._206_ and ready_seen[0]_reg, which the new logic loads, and legalization placed them beside their old places"

# ECO TARGETS
# Release 1.0 signed off with 0.208 ns of setup and 0.055 ns of hold slack at the top. The ECO may
# spend at most half of either. The patch stays small: under 175 cells and 400 rerouted nets. The
# cell goal was 150 until the recovery counter after a core reset added 35 cells.
[[goal]]
figure = "setup_slack_ns"
min = 0.104

[[goal]]
figure = "hold_slack_ns"
min = 0.027

[[goal]]
figure = "cells_added"
max = 175

[[goal]]
figure = "nets_rerouted"
max = 400

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mahogany_ffc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mahogany_ffc.shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "ffc_stripe"
lef = "build/ffc_stripe/ffc_stripe.lef"
gds = "build/ffc_stripe/final.gds"
lib = { slow = "build/ffc_stripe/ffc_stripe_slow.lib", typical = "build/ffc_stripe/ffc_stripe_typ.lib", fast = "build/ffc_stripe/ffc_stripe_fast.lib" }

# SCAN PORTS, FUNCTIONAL MODE
# Idle in this mode, timed against their chain's clock with a nominal 2 ns outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second", "u_core_reset_fabric_sync.u_first", "u_core_reset_fabric_sync.u_second"]
reason = "core reset pin, released through a reset synchronizer in the core and in the fabric domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ahb_hresetn"]
to = ["u_fabric_reset_core_sync.u_first", "u_fabric_reset_core_sync.u_second"]
reason = "fabric reset, released into the core domain through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_handshake.request_reg", "u_settings_handshake.acknowledge_reg", "u_report_handshake.request_reg", "u_report_handshake.acknowledge_reg"]
reason = "request and acknowledge toggles of the settings and report handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_settings_handshake.hold[*]_reg", "u_report_handshake.hold[*]_reg"]
reason = "handshake words, held from one request toggle to the next and loaded when the synchronized toggle arrives"

[[crossing]]
scheme = "other"
from = ["lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
to = ["u_stripe0", "u_stripe1", "u_stripe2", "u_stripe3"]
reason = "lane reset pins pass straight to their partitions, whose own reset synchronizers and crossing check take them"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ahb_hresetn"]
reason = "test mode bypasses the reset synchronizers, so the reset pins reach every domain directly; both are held inactive while shifting"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# COVERAGE
[[coverage.exclude]]
module = "ffc_ahb_regs"
text = ["default: ahb_hrdata"]
reason = "data_hit is set only for word addresses 0 to 6, so the read multiplexer never sees word 7"

[[coverage.exclude]]
module = "ffc_elastic_buffer"
text = ["default: state_next = DRAINING"]
reason = "state is reset to DRAINING and loaded only with its three named codes, so the fourth code never occurs"

[[coverage.exclude]]
module = "ffc_lane_capture"
text = ["default: state <= STOPPED"]
reason = "state is reset to STOPPED and loaded only with its three named codes, so the fourth code never occurs"

# FAULTS
# Registers that ignore ahb_hready take the held transfer early and write another slave's data.
[[fault]]
name = "hready_ignored"
build = "sed -i -e 's/ & ahb_hready;$/;/' -e 's/end else if (ahb_hready) begin/end else begin/' build/eco1/src/rtl/ffc_ahb_regs.sv"
fails = "bench:run/test=ahb"

# A field start that the core would take is dropped at the end of the skew window, with no error.
[[fault]]
name = "late_lane_dropped"
build = "sed -i 's/ & ~start_held)/)/' build/eco1/src/rtl/ffc_deskew.sv"
fails = "bench:run/test=lane_errors,reset_lane,reset_core,reset_fabric,reset_all"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["partition_reset_fanout[*]_reg"]
to = ["u_stripe*.core_rst_n"]
reason = "the synchronized core reset enters each partition, which releases it into its lane side through its own reset synchronizer; the partition's crossing check covers that synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]", "ahb_hreadyout", "ahb_hresp"]
reason = "no register has a field above bit 27, and the slave answers every transfer with no wait state and OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a transfer is taken on NONSEQ and SEQ alike, which htrans[1] tells from IDLE and BUSY, and no register has a writable bit above bit 27"
