# ---------------------------------------------------------------------------
# cluster_hub.limits.toml
# Sign-off limits of the cluster hub specification
# ---------------------------------------------------------------------------

# Utilization, clock skew and insertion delay, the SLVT share and pin
# positions are held by the project's own scripts, not here.

kind  = "block"
kit   = "asap7"
cells = 88000                  # planned cells, about 88,000 as placed

[limits]
ir_drop_pct = 3                # per rail, flat block

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[timing]
max_delay_ns = 0.680           # crossings and asynchronous inputs: one core_clk period

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.680         # 1.47 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["mem_clk"]
modes          = ["func"]
period_ns      = 0.909         # 1.1 GHz from the memory controller
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.000         # 200 MHz scan shift
uncertainty_ns = [0.008, 0.020]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["core_*"]
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["mgmt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_operands_per_lane_cycle"     # FIGURE operands_per_lane_cycle, sustained workload:
min    = 0.98                                # operands per cycle over 16 x LANES lanes, each rated at one

[[goal]]
figure = "bench_uncontended_latency_cycles"  # FIGURE uncontended_latency_cycles, send to receive port
max    = 5

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Macro powers that the requirements fix for the IR drop analysis
[power]
macro_mw.fakeregfile_32x46  = 0.8
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x34    = 1.2
