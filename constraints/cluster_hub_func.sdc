# ----------------------------------------------------------------------------
# cluster_hub_func.sdc
# Functional constraints, times in ps and loads in fF
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 680 [get_ports core_clk]
create_clock -name mem_clk  -period 909 [get_ports mem_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 27 [get_clocks mem_clk]
set_clock_uncertainty -hold  8  [get_clocks mem_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is low in functional mode. The layout flow may set
# scan_enable_free so that shift paths stay timed there and get hold repair.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # Functional mode: scan chains and clock gate test enables are off
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram7_256x34} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set mem_outside  [at_mean_arrival mem_clk]

# Core links
set core_inputs  [get_ports {core_in_valid* core_in_data* core_in_type* core_in_dest* core_out_credit*}]
set core_outputs [get_ports {core_in_credit* core_out_valid* core_out_data* core_out_type* core_out_src*}]

set_input_delay  {*}$core_outside -max 270 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 270 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# Management link
set mgmt_inputs  [get_ports {mgmt_in_valid mgmt_in_data* mgmt_out_ready}]
set mgmt_outputs [get_ports {mgmt_in_ready mgmt_out_valid mgmt_out_data*}]

set_input_delay  {*}$core_outside -max 370 $mgmt_inputs
set_input_delay  {*}$core_outside -min 0   $mgmt_inputs
set_output_delay {*}$core_outside -max 370 $mgmt_outputs
set_output_delay {*}$core_outside -min 0   $mgmt_outputs

# AXI master
set axi_inputs  [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* axi_arready
                            axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst*
                            axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready
                            axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*
                            axi_rready}]

set_input_delay  {*}$mem_outside -max 410 $axi_inputs
set_input_delay  {*}$mem_outside -min 0   $axi_inputs
set_output_delay {*}$mem_outside -max 410 $axi_outputs
set_output_delay {*}$mem_outside -min 0   $axi_outputs

# Reset pins. They are asynchronous and bounded below, so the delay only
# states their clock. The bound counts from the pin's own change, not from
# the mean clock arrival of a port budget, so the delay names no reference
# pin.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock mem_clk  0 [get_ports mem_rst_n]

# Scan ports, idle in this mode, with the core links' budget. Chains 77 to
# 79 are the mem_clk chains of the layout's scan plan, which run from the
# west edge to the east end and back, so their ports are timed on mem_clk
# and no scan path crosses between the clocks.
set mem_chains   {77 78 79}
set scan_inputs  [get_ports scan_en]
set scan_outputs {}
set mem_scan_in  {}
set mem_scan_out {}
foreach port [get_ports {scan_in* scan_out*}] {
  regexp {^scan_(in|out)\[(\d+)\]$} [get_full_name $port] -> direction chain
  if {$chain in $mem_chains} {
    lappend mem_scan_$direction $port
  } elseif {$direction eq "in"} {
    lappend scan_inputs $port
  } else {
    lappend scan_outputs $port
  }
}

set_input_delay  {*}$core_outside -max 270 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 270 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs
set_input_delay  {*}$mem_outside  -max 270 $mem_scan_in
set_input_delay  {*}$mem_outside  -min 0   $mem_scan_in
set_output_delay {*}$mem_outside  -max 270 $mem_scan_out
set_output_delay {*}$mem_outside  -min 0   $mem_scan_out

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# core_clk and mem_clk are asynchronous. Gray pointers and status bits cross
# through two-flop synchronizers, and transfer parameters are held stable
# until the far side has seen its synchronized request, so the skew between
# the two trees does not matter. Each path is bounded to one core_clk period
# to keep the synchronizers' settling time, and hold is not checked.
set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]
# Bound of the mem_clk to core_clk crossings, as above
set_max_delay 680 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins are asynchronous and enter reset synchronizers, which assert
# at once and release on the clock. The pin's path is bounded to one core_clk
# period so that reset reaches every synchronizer and asynchronous clear
# within a cycle, and removal is not checked against either clock.
set_max_delay 680 -ignore_clock_latency -from [get_ports {core_rst_n mem_rst_n}]
# No removal or hold check from the asynchronous reset pins
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n}]
