# -----------------------------------------------------------------------------
# setup.tcl
# Libraries, netlist, constraints and wire values
# -----------------------------------------------------------------------------

# Physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Timing views, slow and fast
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach flavor $threshold_flavors {
    foreach kind $cell_lib_kinds {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $kind $flavor $tag]
    }
  }
  # The macros have a typical view only, read into both corners
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# Netlist or database
if {[info exists input_database]} {
  read_db $input_database
} else {
  read_verilog $netlist_file
  link_design $design_name
}
read_sdc $sdc_file

# Wire values
# The kit gives M8 and M9 no resistance, which stops the grid's drop
# analysis, so they take the extraction rules' values.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -signal -layer M4
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
