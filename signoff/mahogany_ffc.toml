include = ["signoff/mahogany_ffc.limits.toml", "signoff/mahogany_ffc.power.toml"]
design = "designs/mahogany_ffc.json"

[files]
synth = "build/mahogany_ffc/1_synth.v"
odb = "build/mahogany_ffc/final.odb"
gds = "build/mahogany_ffc/final.gds"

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
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
reason = "core reset pin, released through the core's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["core_rst_n", "ahb_hresetn"]
to = ["u_core_reset_fabric_sync.g_stage[0].u_flop", "u_fabric_reset_core_sync.g_stage[0].u_flop"]
reason = "each reset pin sampled as a level in the other domain, where it clears that side of the handshakes on its own clock"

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
reason = "state is reset to READING and loaded only with its three named codes, so the fourth code never occurs"

[[coverage.exclude]]
module = "ffc_lane_capture"
text = ["default: state <= STOPPED"]
reason = "state is reset to SEEKING and loaded only with its three named codes, so the fourth code never occurs"

# FAULTS
# Registers that ignore ahb_hready take the held transfer early and write another slave's data.
[[fault]]
name = "hready_ignored"
build = "sed -i -e 's/ & ahb_hready;$/;/' -e 's/end else if (ahb_hready) begin/end else begin/' rtl/ffc_ahb_regs.sv"
fails = "bench:run/test=ahb"

# A field start that the core would take is dropped at the end of the skew window, with no error.
[[fault]]
name = "late_lane_dropped"
build = "sed -i 's/ & ~start_held)/)/' rtl/ffc_deskew.sv"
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

# POWER
# Release 2.0 holds the block, its four partitions included, to 15% below release 1.1's 280.80 mW.
[[goal]]
figure = "power_mw"
max = 238.7
