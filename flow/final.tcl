# -----------------------------------------------------------------------------
# final.tcl
# Fill, extraction, final netlist, DEF and database
# -----------------------------------------------------------------------------

source flow/settings.tcl
set input_database $results_dir/7_eco.odb
set clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Parasitics of each corner, then timing with the SDC read again, since its
# port budgets follow the mean arrival on these wires
extract_corners $results_dir/final
read_sdc $sdc_file
stage_report final

# Results
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v
