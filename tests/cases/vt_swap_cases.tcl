# -----------------------------------------------------------------------------
# vt_swap_cases.tcl
# The check of the ECO stage's threshold swaps on a good case and three bad
# ones
# -----------------------------------------------------------------------------
#
# A small netlist of kit cells is linked, and each case changes it the way
# a repair might. check_threshold_swaps must accept a swap to the twin of
# another flavor and refuse a cell of another size whose pin differs, a
# moved cell and an added cell. The script exits 1 if any case goes the
# other way.

source flow/settings.tcl
source flow/vt_swap.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach flavor $threshold_flavors {
    foreach kind $cell_lib_kinds {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $kind $flavor $tag]
    }
  }
}

set netlist [file join [env_or CASE_DIR /tmp] vt_swap_cases.v]
file mkdir [file dirname $netlist]
set out [open $netlist w]
puts $out {module vt_swap_cases(input clk, input a, output y);
  wire n1, n2, q;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(a), .QN(q));
  INVx1_ASAP7_75t_R u1 (.A(q), .Y(n1));
  NAND2xp5_ASAP7_75t_R u2 (.A(n1), .B(q), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n2), .QN(y));
endmodule}
close $out
read_verilog $netlist
link_design vt_swap_cases

set block [ord::get_db_block]
set failures 0

# expect NAME PATTERN SCRIPT: runs SCRIPT between two snapshots and checks
# the outcome; an empty PATTERN means the check must pass
proc expect {name pattern script} {
  global block failures
  set before [cell_snapshot $block]
  uplevel #0 $script
  set after [cell_snapshot $block]
  set refused [catch {check_threshold_swaps $before $after} message]
  if {$pattern eq "" && !$refused} {
    puts "PASS $name: accepted ($message)"
  } elseif {$pattern ne "" && $refused && [string match $pattern $message]} {
    puts "PASS $name: refused ($message)"
  } else {
    puts "MISS $name: [expr {$refused ? "refused" : "accepted"}] ($message)"
    incr failures
  }
}

expect twin {} {replace_cell u1 INVx1_ASAP7_75t_L}
expect other_size {*outline, pins or obstructions differ*} {replace_cell u1 INVxp33_ASAP7_75t_L}
replace_cell u1 INVx1_ASAP7_75t_L
expect moved {*moved or changed its nets*} {[$block findInst u2] setLocation 540 0}
expect added {*changed the cell count*} {
  odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] extra_buffer
}

if {$failures > 0} {
  puts "vt_swap check: $failures of 4 cases went the wrong way"
  exit 1
}
puts "vt_swap check: all 4 cases went as they must"
