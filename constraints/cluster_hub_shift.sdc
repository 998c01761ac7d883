# ----------------------------------------------------------------------------
# cluster_hub_shift.sdc
# Scan shift constraints, times in ps and loads in fF
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock pins at the shift rate from one time base.
# Each scan chain holds flip-flops of one clock only, so no shift path
# crosses between the clocks; the crossings of the functional mode are still
# in the netlist and get the functional mode's exceptions below.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name mem_clk  -period 5000 [get_ports mem_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 20 [get_clocks {core_clk mem_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk mem_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: every flip-flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The tester holds core reset inactive while it shifts
set_case_analysis 1 [get_ports core_rst_n]
# The tester holds memory reset inactive while it shifts
set_case_analysis 1 [get_ports mem_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The functional crossings (Gray pointers and status bits into two-flop
# synchronizers) reach the synchronizers' data pins, which a flip-flop does
# not capture while scan_en is high. They keep the functional mode's bound of
# one core_clk period so that the layout meets it in either mode, and have no
# hold check, as in the functional mode.
set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]
# Bound of the mem_clk to core_clk crossings, as above
set_max_delay 680 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]
# No hold check between the clocks on the functional crossings
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]
# No hold check between the clocks on the functional crossings, as above
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]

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

# Scan ports. Chains 77 to 79 are the mem_clk chains of the layout's scan
# plan, so their ports are timed on mem_clk, as in the functional mode, and
# no shift path crosses between the clocks.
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

set_input_delay  {*}$core_outside -max 1000 $scan_inputs
set_input_delay  {*}$core_outside -min 0    $scan_inputs
set_output_delay {*}$core_outside -max 1000 $scan_outputs
set_output_delay {*}$core_outside -min 0    $scan_outputs
set_input_delay  {*}$mem_outside  -max 1000 $mem_scan_in
set_input_delay  {*}$mem_outside  -min 0    $mem_scan_in
set_output_delay {*}$mem_outside  -max 1000 $mem_scan_out
set_output_delay {*}$mem_outside  -min 0    $mem_scan_out

# Core links and management link
set core_inputs  [get_ports {core_in_valid* core_in_data* core_in_type* core_in_dest* core_out_credit*
                             mgmt_in_valid mgmt_in_data* mgmt_out_ready}]
set core_outputs [get_ports {core_in_credit* core_out_valid* core_out_data* core_out_type* core_out_src*
                             mgmt_in_ready mgmt_out_valid mgmt_out_data*}]

set_input_delay  {*}$core_outside -max 1000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 1000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# AXI master
set axi_inputs  [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* axi_arready
                            axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst*
                            axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready
                            axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*
                            axi_rready}]

set_input_delay  {*}$mem_outside -max 1000 $axi_inputs
set_input_delay  {*}$mem_outside -min 0    $axi_inputs
set_output_delay {*}$mem_outside -max 1000 $axi_outputs
set_output_delay {*}$mem_outside -min 0    $axi_outputs
