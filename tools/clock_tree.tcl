# -----------------------------------------------------------------------------
# clock_tree.tcl
# laypnr's own options of the tree builder
# -----------------------------------------------------------------------------

# laypnr's clock_tree_synthesis spends skew on timing unless -max_skew bounds
# it; 25 ps is the tree's share of the skew budget. -load_ratio 1 aims at a
# slew of 55 ps at the registers in place of 33 ps, which with buffers up to
# 250 um apart took the tree from 12-15 levels to 9-13.
lappend tree_options -max_skew 25 -load_ratio 1.0
