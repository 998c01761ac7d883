# -----------------------------------------------------------------------------
# views.tcl
# Physical views for the checks and their test cases
# -----------------------------------------------------------------------------

proc read_physical_views {} {
  global tech_lef cell_lefs macro_masters platform_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}
