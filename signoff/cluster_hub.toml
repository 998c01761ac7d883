# ---------------------------------------------------------------------------
# cluster_hub.toml
# Sign-off configuration of the cluster hub implementation
# ---------------------------------------------------------------------------

include = "signoff/cluster_hub.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/cluster_hub.v"
def   = "build/full/final.def"
gds   = "build/full/final.gds"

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
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flip-flops are swapped in and the chains stitched during layout"
