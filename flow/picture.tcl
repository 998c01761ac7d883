# -----------------------------------------------------------------------------
# picture.tcl
# Layout and congestion pictures of a stage
# -----------------------------------------------------------------------------

source flow/settings.tcl
set stage [env_or STAGE 2_place]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $results_dir/$stage.def

# Layout, without the grid's vias and the rails that hide the cells
save_image -width 2400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/$stage.png

# Estimated congestion over the placement. The router's own overflow map
# is drawn from its report by scripts/congestion_map.py.
save_image -width 2400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
  $reports_dir/${stage}_rudy.png
