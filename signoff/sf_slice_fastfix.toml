include = "signoff/sf_slice_fast.limits.toml"
design = "build/fastfix/design.json"

# The release 1.4 ECO on the grade's metal-only ECO layout: snoop responses
# dropped across a link reset, and the flush restart in the walker's start
# cycle. The description, RTL and bench are the patched copy that make
# fastfix-src writes, with clk at 833 ps.
# The layout, the metal-only ECO layout and the updated kit can be set for a run of
# another build: -D layout=FOLDER -D start=FOLDER -D kit=FOLDER
# Power is measured over the window that the run prints. The idle figure is the
# same check on the idle run:
#   -D power_run=test=idle -D power_from=idle_from_ns -D power_to=idle_to_ns
[vars]
layout = "build/fastfixeco"
start = "build/metal_eco"
kit = "build/kit/platforms/asap7"
power_run = "test=workload"
power_from = "load_from_ns"
power_to = "load_to_ns"

[files]
synth = "build/fastfix/synth/sf_slice.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Corners of the updated kit, whose Liberty marks the banned cells dont_use and
# whose extraction rules carry the higher wire capacitance
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"
lib = [
    "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"
lib = [
    "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"
lib = [
    "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz", "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]

# What the ECO keeps of the metal-only ECO layout. Its logic changes by
# design, and the equivalence checks prove the final netlist equal to the
# patched RTL. The spare cells stay where they are, with the 46 that the
# metal-only ECO took.
[frozen]
start = "$start/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the functional patch sweeps the cells that drove only the changed registers' old inputs"
# The patch sweeps the cells that drove only the changed registers' old
# inputs, 37 in all, as build/fastfixeco/reports/removed_cells.txt lists
# them.
except = [
    "_40659_",
    "_40661_",
    "_40663_",
    "_40664_",
    "_40666_",
    "_40667_",
    "_40668_",
    "_40671_",
    "_58974_",
    "_58977_",
    "_58982_",
    "_58986_",
    "_58987_",
    "_58989_",
    "_58991_",
    "_58992_",
    "_59139_",
    "_59144_",
    "_59149_",
    "_59152_",
    "_59153_",
    "_61757_",
    "_58985_",
    "_58990_",
    "_59137_",
    "_59143_",
    "_59148_",
    "_61755_",
    "_61756_",
    "_58972_",
    "_59147_",
    "_58971_",
    "_59142_",
    "_40670_",
    "_59136_",
    "_59141_",
    "_40658_"
]

# No cell of the start layout moves, and the patch adds no more cells than
# eco/func/patch_cones.py wrote for it before the layout stages ran: 107 (83
# logic cells and 24 flip-flops), and at most 80 buffers of repair, which the
# grade's clock needed (78 in the release 1.4 run)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 187

# The mends of release 1.4, the lock of release 1.3 and the early report of
# release 1.1, without each of which its run fails
[[fault]]
patch = "tests/faults/no_link_drop_fastfix.patch"
fails = "bench:run/test=reset_fclk"

[[fault]]
patch = "tests/faults/no_flush_restart_fastfix.patch"
fails = "bench:run/test=way_disable"

[[fault]]
patch = "tests/faults/no_way_lock_fastfix.patch"
fails = "bench:run/test=way_disable"

[[fault]]
patch = "tests/faults/no_early_report_fastfix.patch"
fails = "bench:run/test=errors"

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

# Leave out reset and the start-up write, which the load window does not hold
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[[mode]]
name = "func"
sdc = ["constraints/fast/sf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/sf_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after placement"

# Every port is driven by a 4x buffer and loads 10 fF, as the constraints set
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Shift mode keeps the functional port budgets, as the shift constraints do
[[timing.port]]
name = "cl*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "fl_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

# Scan pins get 30% of the 10 ns shift period at each end
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
optional = true

# In functional mode the scan pins keep 30% of their chain's clock period at each
# end: 249.9 ps in clk, rounded down as for the release, which is stricter than
# the 375 ps of the fclk chains
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.24]
output_ns = [0.0, 0.24]
optional = true

# Reserved fields of the port words, which the interface leaves unread
[[allow]]
what = "unread_input"
names = [
    "cl0_ack_data[8]", "cl0_ack_data[9]", "cl0_ack_data[10]", "cl0_ack_data[11]",
    "cl0_ack_data[12]", "cl0_ack_data[13]", "cl0_ack_data[14]", "cl0_ack_data[15]",
    "cl0_req_data[52]", "cl0_req_data[53]", "cl0_req_data[54]", "cl0_req_data[55]",
    "cl0_req_data[56]", "cl0_req_data[57]", "cl0_req_data[58]", "cl0_req_data[59]",
    "cl0_req_data[60]", "cl0_req_data[61]", "cl0_req_data[62]", "cl0_req_data[63]",
    "cl1_ack_data[8]", "cl1_ack_data[9]", "cl1_ack_data[10]", "cl1_ack_data[11]",
    "cl1_ack_data[12]", "cl1_ack_data[13]", "cl1_ack_data[14]", "cl1_ack_data[15]",
    "cl1_req_data[52]", "cl1_req_data[53]", "cl1_req_data[54]", "cl1_req_data[55]",
    "cl1_req_data[56]", "cl1_req_data[57]", "cl1_req_data[58]", "cl1_req_data[59]",
    "cl1_req_data[60]", "cl1_req_data[61]", "cl1_req_data[62]", "cl1_req_data[63]",
    "cl2_ack_data[8]", "cl2_ack_data[9]", "cl2_ack_data[10]", "cl2_ack_data[11]",
    "cl2_ack_data[12]", "cl2_ack_data[13]", "cl2_ack_data[14]", "cl2_ack_data[15]",
    "cl2_req_data[52]", "cl2_req_data[53]", "cl2_req_data[54]", "cl2_req_data[55]",
    "cl2_req_data[56]", "cl2_req_data[57]", "cl2_req_data[58]", "cl2_req_data[59]",
    "cl2_req_data[60]", "cl2_req_data[61]", "cl2_req_data[62]", "cl2_req_data[63]",
    "cl3_ack_data[8]", "cl3_ack_data[9]", "cl3_ack_data[10]", "cl3_ack_data[11]",
    "cl3_ack_data[12]", "cl3_ack_data[13]", "cl3_ack_data[14]", "cl3_ack_data[15]",
    "cl3_req_data[52]", "cl3_req_data[53]", "cl3_req_data[54]", "cl3_req_data[55]",
    "cl3_req_data[56]", "cl3_req_data[57]", "cl3_req_data[58]", "cl3_req_data[59]",
    "cl3_req_data[60]", "cl3_req_data[61]", "cl3_req_data[62]", "cl3_req_data[63]",
    "fl_rx_data[4]", "fl_rx_data[5]", "fl_rx_data[6]", "fl_rx_data[7]", "fl_rx_data[56]",
    "fl_rx_data[57]", "fl_rx_data[58]", "fl_rx_data[59]", "fl_rx_data[60]", "fl_rx_data[61]",
    "fl_rx_data[62]", "fl_rx_data[63]", "fl_rx_data[104]", "fl_rx_data[105]", "fl_rx_data[106]",
    "fl_rx_data[107]", "fl_rx_data[108]", "fl_rx_data[109]", "fl_rx_data[110]", "fl_rx_data[111]",
    "fl_rx_data[112]", "fl_rx_data[113]", "fl_rx_data[114]", "fl_rx_data[115]", "fl_rx_data[116]",
    "fl_rx_data[117]", "fl_rx_data[118]", "fl_rx_data[119]", "fl_rx_data[120]", "fl_rx_data[121]",
    "fl_rx_data[122]", "fl_rx_data[123]", "fl_rx_data[124]", "fl_rx_data[125]", "fl_rx_data[126]",
    "fl_rx_data[127]"
]
reason = "reserved bits of the request, acknowledge and received flit words, driven as zero and never read"

# Clock-domain crossings of the flit link
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_ctrl.clk_ack", "u_link.u_ctrl.clk_open", "u_link.u_ctrl.clk_request", "u_link.u_ctrl.fclk_ack",
        "u_link.u_ctrl.fclk_request", "u_link.u_ctrl.fl_link_up", "u_link.u_rx_fifo.read_gray",
        "u_link.u_rx_fifo.write_gray", "u_link.u_tx_fifo.read_gray", "u_link.u_tx_fifo.write_gray"]
reason = "link reset handshake and the Gray pointers of the two link FIFOs, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_tx_fifo.g_entry[*].stored", "u_link.u_rx_fifo.g_entry[*].stored"]
reason = "FIFO words, read only after the write pointer that covers them has passed its synchronizer"

# Reset pins, each through its own two-stage synchronizer in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.first_stage"]
modes = ["func"]
reason = "asynchronous reset pin of the clk domain"

[[crossing]]
scheme = "reset"
from = ["frst_n"]
to = ["u_frst_sync.first_stage"]
modes = ["func"]
reason = "asynchronous reset pin of the fclk domain"

