# -----------------------------------------------------------------------------
# pdn.tcl
# Taps, rails, M8 and M9 straps and macro grids
# -----------------------------------------------------------------------------

# Taps
# Rows shorter than 14 um beside a macro are cut, since they get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# A stack of cuts from an 18 nm rail cannot reach M9 in one, so the rails
# climb to M5 ladders under the M9 straps, and those climb to the M8 straps.
#
# The budget is 3% of 0.70 V, 21 mV. The macros draw most of the current:
# of the workload's 464 mW, their timing views give 330 mW (8.0 mW for each
# queue macro, from its two clocks), and the drop analysis adds the macro
# powers of the specification on top. Ladders every 10.8 um for each net
# keep the rows beside a macro fed from both sides, and the M9 straps above
# them keep the M8 path from a macro to a supply pin short.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $ladder_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $ladder_width}] -offset [expr {$m9_offset + ($strap_width - $ladder_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $strap_width}] -offset [frame_offset $m8_frame_offset $m8_pitch $core_ly]
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $strap_width}] -offset $m9_offset

# V6 and V8 arrays need wider cut pitches than pdngen's own. A stack from
# M5 to M8 leaves M6 and M7 pads as tall as the M8 strap it lands under,
# and M6 may be at most 640 nm across: the whole sign-off of flow-841839a
# found 281 M6 width markers at such pads, 0.288 by 1.536 um, and 21 V7
# enclosure markers where the V7 array of a stack was taller than its M7
# pad. The stack's arrays are therefore held to stack_rows rows of cuts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The macros' supply pins run along M4. M5 straps cross them and reach the
# M8 straps. The drop analysis feeds a macro's current into each pin stripe
# at the middle of the macro, so the cuts next to that point set its drop.
# Straps of 0.312 um give each stripe 5 cuts to a strap and each stack 24
# cuts a layer, and the M8 straps cross every macro at least three times per
# net.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen
