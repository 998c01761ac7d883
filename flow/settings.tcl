# -----------------------------------------------------------------------------
# settings.tcl
# Layout settings of the cluster hub, by stage
# -----------------------------------------------------------------------------

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# -----------------------------------------------------------------------------
# Design and run
# -----------------------------------------------------------------------------

set design_name    cluster_hub
set revision       [env_or REVISION full]
set thread_count   [env_or NUM_THREADS 4]
set platform_dir   [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set netlist_file   [env_or NETLIST build/synth/cluster_hub.v]
set sdc_file       [env_or SDC_FILE constraints/cluster_hub_func.sdc]
set results_dir    [env_or RESULTS_DIR build/$revision]
set reports_dir    [env_or REPORTS_DIR $results_dir/reports]

if {$revision ni {full short}} {
  error "REVISION must be full or short, not $revision"
}
file mkdir $results_dir $reports_dir
set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters  {fakeregfile_32x46 fakeregfile_128x64 fakeram7_256x34}
set lib_dir        $platform_dir/lib/NLDM
set cell_lib_kinds {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                    SIMPLE_%s_%s_nldm_211120.lib.gz}
set threshold_flavors {RVT LVT SLVT}
set corners        {ss SS ff FF}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054
set utilization      0.52
set aspect_ratio     3.0
set core_margin      1.080
set short_height_cut 0.07

# The core keeps the outline of the first full-size layout, so that the die,
# its pins and the macros stay in place when the netlist changes. The
# floorplan prints the utilization that the netlist gives in it.
set core_width_fixed  537.408
set full_height_fixed 179.280

# The height cut is a multiple of 2.16 um (8 rows, 45 M4 tracks), so rows
# keep their parity and macros their M4 pin tracks on both sides of it.
set height_grid      2.160

# Flops that the scan swap replaces, with their scan twins
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Track offsets and pitches in the cluster frame (die origin of revision
# full). Revision short converts them to its own die origin.
set track_grid {
  M1 {0.009 0.036 0.009 0.036}
  M3 {0.009 0.036 0.009 0.036}
  M4 {0.009 0.036 0.012 0.048}
  M5 {0.012 0.048 0.012 0.048}
  M6 {0.012 0.048 0.016 0.064}
  M7 {0.016 0.064 0.016 0.064}
  M8 {0.116 0.080 0.116 0.080}
  M9 {0.116 0.080 0.116 0.080}
}
set m2_track_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}

# The macros' signal pins are 24 nm squares on M4 at their west edge (R0),
# so their centres lie this far inside the edge, and the stack by the east
# edge puts them this far east of an M5 track, as the write buffers stand
set macro_pin_centre       0.012
set macro_pin_track_offset 0.028

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# A channel between macros is zero or holds a 14 um tapped row, two halos
# and a site of snapping at each end
set macro_halo       1.080
set channel_width    16.740
set column_slices    8
set macro_y_grid     2.160

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set north_south_layers {M5 M7}
set east_west_layers   {M4 M6}
set pin_track_step     2
set pin_depth          0.240
set side_pin_height    0.72

# -----------------------------------------------------------------------------
# Power grid and taps
# -----------------------------------------------------------------------------

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25
set tap_row_min      14.0
set rail_width       0.018
set strap_width      1.600
set ladder_width     0.312
set m9_pitch         10.800
set m9_offset        4.320
set m8_pitch         5.400
set m8_frame_offset  2.700
set macro_strap_width 0.312
set macro_strap_pitch 1.536
# Rows of cuts in each via of a stack from M5 to M8: six rows at the
# 0.078 um cut pitch make pads 0.444 um tall, under M6's 0.64 um at most
set stack_rows       6
set supply_volts     0.70
set ir_budget        0.03

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chain_limit   1000

# Chains of mem_clk, whose scan ports the functional constraints time on it
set scan_chains_of_clock {mem_clk {77 78 79}}
set scan_mux_master    AO22x1_ASAP7_75t_R
set scan_inverter      INVx1_ASAP7_75t_R
set synchronizer_first first_stage
set synchronizer_second second_stage

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density    0.62

# Buffer tree of the core reset: cell, most loads of a group, widest group
set reset_tree_buffer BUFx12f_ASAP7_75t_L
set reset_tree_group  8
set reset_tree_span   40.0

# The reset gate is a NAND2x2, too weak for the two long wires to the
# first tree buffers, so a strong buffer beside it drives them
set reset_root_buffer BUFx16f_ASAP7_75t_SL
# Cells kept out of repairs, as in synthesis
# AOI221x1 is barred as in synthesis: 4 of its 34 cells carried M1 corner
# spacing violations that the router could not clear
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* FAx1_ASAP7* AOI221x1_ASAP7*}

# Share of a port band's box that its ports fill in the first pass
set port_band_density 0.70

# -----------------------------------------------------------------------------
# Clock trees and timing repair
# -----------------------------------------------------------------------------

# Tree cells are SLVT buffers of x12 and up, timed on M5's wire values
# (19 ohm/um) in place of the kit's 51 ohm/um for clocks. The way from the
# north-west corner is long: buffers up to 250 um apart and a slew aim of
# 55 ps at the registers took the tree from 12-15 levels to 9-13, and its
# latency from 468-488 ps to 397-422 ps by the tree builder's estimate, in
# trials on the place-release placement.
set tree_root_buffer      BUFx24_ASAP7_75t_SL
set tree_buffers          {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_cluster_size     24
set tree_cluster_span     50
set tree_buffer_span      250
set tree_ndr              half

# Each macro clock pin loads its net with 25 fF, as much as 40 flops, so
# it gets a buffer of its own, fed from the net that feeds the nearest
# register leaf buffers, at most this many on one net
set macro_clock_pins      {clk rclk wclk}
set macro_clock_buffer    BUFx12f_ASAP7_75t_SL
set macro_buffers_per_net 4

# Setup repair runs in the functional mode. Hold repair frees scan_en, so
# that it also pads the scan chains for shift.
set hold_repair_frees_scan_enable 1

set setup_margin          0
set hold_margin           10

# Delay cells that hold repair may use. HB4xp67 is left out: 73 of the 87
# violations that one detailed route left were M1 corner spacing at its pins.
set hold_delay_cells      {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

# Buffer put back on a port that the repairs left with none, the cell that
# placement's port buffering chose
set port_buffer_cell      BUFx3_ASAP7_75t_SL

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set top_signal_layer   M7
# The router draws no wire on M1 and reaches the cells' M1 pins through V1.
# With M1 wires, sign-off's DRC found 6 markers of V0.M1.AUX.3 where a
# router wire on M1 crossed or touched a pin's arm at the cell's own V0,
# which the cells' LEF views leave out (run whole2-d1581eb).
set route_bottom_layer M2
set layer_adjustment   0.25
set antenna_margin     30

# Most gcell edges over capacity that detailed routing starts from
set route_overflow_limit 6000

# The kit has one set of extraction rules, which serves both corners
set extraction_rules   [dict create ss $platform_dir/rcx_patterns.rules ff $platform_dir/rcx_patterns.rules]

# Fill of each threshold flavor, widest first, since each row gap takes
# the implant of its neighbours
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# ECO stage
# -----------------------------------------------------------------------------

# Setup slack that the threshold swaps on the routed database aim for
set vt_swap_setup_margin 5
# Rounds of swaps, and the ends under the margin taken in each
set vt_swap_rounds       10
set vt_swap_ends         400
