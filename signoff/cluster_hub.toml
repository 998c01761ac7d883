# ---------------------------------------------------------------------------
# cluster_hub.toml
# Sign-off configuration of the cluster hub implementation
# ---------------------------------------------------------------------------

include = "signoff/cluster_hub.limits.toml"
name    = "cluster_hub$revision_suffix"
design  = "design.json"

# Each tool's time-out is multiplied by the patience. The activity build of
# the flat final netlist, which power and ir share, needs more than the 60
# minutes that 3 gives
patience = 4

# signoff run ... -D revision=short -D revision_suffix=-short judges the
# short revision under the name cluster_hub-short, so that each revision has
# its own rows in signoff/pending and its own figures in runs/signoff.csv
[vars]
revision        = "full"
revision_suffix = ""

[files]
synth = "build/synth/cluster_hub.v"
def   = "build/$revision/final.def"
gds   = "build/$revision/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cluster_hub_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cluster_hub_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit's register file models have the wrong ports, so every macro is
# simulated with the project's own model.

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "mem_rst_n"]
modes  = ["func"]
reason = "Outside reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["core_rst_n", "mem_rst_n"]
modes  = ["shift"]
reason = "The tester holds both reset pins inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_unit.u_buffer.fill_pointer_gray*",
          "u_stream_unit.u_buffer.read_pointer_gray*",
          "u_stream_unit.u_buffer.write_pointer_gray*",
          "u_stream_unit.u_buffer.drain_pointer_gray*"]
reason = "Gray-coded pointers of the stream buffer regions, one synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_unit.u_buffer.core_ready",
          "u_stream_unit.u_buffer.mem_ready",
          "u_stream_unit.g_engine*.u_engine.transfer_request",
          "u_stream_unit.u_axi.transfer_done*",
          "u_stream_unit.u_axi.transfer_error*"]
reason = "Reset handshake and transfer request, done and error levels, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from   = ["u_stream_unit.g_engine*.u_engine.hold_*"]
reason = "Transfer parameters, loaded before the request rises and held until done is seen, so the memory side reads them only behind its synchronized request"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_awsize", "axi_awburst", "axi_arsize", "axi_arburst"]
reason = "Every burst is INCR with 32-byte beats, so size and burst type are fixed by the interface"

[[allow]]
what   = "unread_input"
names  = ["axi_bid[2]", "axi_bid[3]", "axi_rid[2]", "axi_rid[3]"]
reason = "Transaction IDs are {2'b00, engine}, so the upper ID bits of a response carry nothing"

[[allow]]
what   = "unread_input"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "A response is an error when bit 1 is set (SLVERR or DECERR); bit 0 only tells OKAY from EXOKAY"

[[allow]]
what   = "unread_input"
names  = ["mgmt_in_data[25]", "mgmt_in_data[26]", "mgmt_in_data[27]",
           "mgmt_in_data[28]", "mgmt_in_data[29]", "mgmt_in_data[30]",
           "mgmt_in_data[31]", "mgmt_in_data[32]", "mgmt_in_data[33]",
           "mgmt_in_data[34]", "mgmt_in_data[35]", "mgmt_in_data[36]",
           "mgmt_in_data[37]", "mgmt_in_data[38]", "mgmt_in_data[39]",
           "mgmt_in_data[40]", "mgmt_in_data[41]", "mgmt_in_data[42]",
           "mgmt_in_data[43]", "mgmt_in_data[44]", "mgmt_in_data[45]",
           "mgmt_in_data[46]", "mgmt_in_data[47]", "mgmt_in_data[48]",
           "mgmt_in_data[49]", "mgmt_in_data[50]", "mgmt_in_data[51]",
           "mgmt_in_data[52]", "mgmt_in_data[53]", "mgmt_in_data[54]",
           "mgmt_in_data[55]", "mgmt_in_data[56]", "mgmt_in_data[57]",
           "mgmt_in_data[58]", "mgmt_in_data[59]"]
reason = "Header bits 59 to 25 of a management packet are ignored, and a data word uses bits 31 to 0 only"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flip-flops are swapped in and the chains stitched during layout"
