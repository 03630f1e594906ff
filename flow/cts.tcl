set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

load_stage 4_place
set_up_timing
set block [ord::get_db_block]

# SRAM CLOCKS
# Each SRAM's clock comes from a clock gate of its own. The pins are taken off
# those nets while the tree is built, so that the gates stand among the
# registers' leaves instead of on a tree of the SRAMs alone, and are put back
# after.
# Placement put each gate near its enable logic, up to 100 um from the SRAM,
# and its clock then came 390 ps after the registers'. So each gate moves to
# the first row above its SRAM, level with the clock pin, before the tree.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![info exists sram_master] || [[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
      set y [expr {[[$inst getBBox] yMax] + [ord::microns_to_dbu $sram_halo]}]
      $gate setLocation $x $y
    }
  }
  lappend sram_clocks $pin $net
  $pin disconnect
}
if {[llength $sram_clocks] > 0} {
  detailed_placement
}

# CLOCK GATES
# An ICGx1 that drives its registers itself put them 25 to 75 ps after the
# free registers of the tree, so the gates that drive registers take a
# stronger cell of the same function before the tree is built.
if {[info exists clock_gate_cell]} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]]} {
      continue
    }
    set drives_registers 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[[[$load getInst] getMaster] isSequential]} {
            set drives_registers 1
          }
        }
      }
    }
    if {$drives_registers} {
      replace_cell [$inst getName] $clock_gate_cell
      incr swapped
    }
  }
  puts "clock gates: $swapped take $clock_gate_cell"
  legalize
}

# TREE
# The tree's buffers may stand inside the regions, whose own cells still stay
# inside. As fences the copy regions kept all 3,000 buffers of the
# partition's tree in the 13 um strip between them, which dropped 2.3% of
# the supply there and spread the registers' clock arrivals over 54 ps.
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}
set_wire_rc -clock -layer $tree_layer
set tree_options {}
if {[llength [info procs tool_tree_options]] > 0} {
  set tree_options [tool_tree_options $tree_skew $tree_slew]
}
if {[info exists tree_cluster_span]} {
  lappend tree_options -sink_clustering_max_diameter $tree_cluster_span
}
if {[info exists tree_buffer_distance]} {
  lappend tree_options -distance_between_buffers $tree_buffer_distance
}
if {[info exists tree_rule_levels]} {
  lappend tree_options -apply_ndr $tree_rule_levels
}
if {[info exists tree_own_latency] && $tree_own_latency} {
  lappend tree_options -no_insertion_delay
}
# A level that lays its own trunks has the tree builder build only the nets
# that it names.
if {[llength [info procs build_clock_trunks]] > 0} {
  lappend tree_options -clk_nets [build_clock_trunks]
}
clock_tree_synthesis -root_buf $tree_root -buf_list $tree_buffers {*}$tree_options
place_tree_leaves
legalize

# The gates are ICGx1 cells, too weak for the SRAM's 25 fF clock pin (216 ps),
# so a tree buffer beside each gate drives the pin.
foreach {pin net} $sram_clocks {
  $pin connect $net
  set sram [$pin getInst]
  set x [ord::dbu_to_microns [[$pin getBBox] xMin]]
  set y [expr {[ord::dbu_to_microns [[$sram getBBox] yMax]] + $sram_halo}]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$sram getName]/clk] \
    -location [list $x $y] -buffer_name sram_clock -net_name sram_clock
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength [info procs build_clock_trunks]] > 0} {
  build_apb_trunk
  build_grant_trunks
  legalize
  estimate_parasitics -placement
  set pad_estimate 1
  align_clock_sinks cts
  legalize
  estimate_parasitics -placement
}
report_clock_skew -digits 1 > [report_file cts_skew.txt]

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers once the
# tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin 0 -skip_pin_swap
# A level whose clock sinks move after routing repairs hold only then.
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
}
regroup_new_cells
legalize
check_placement -verbose
estimate_parasitics -placement

# RESULTS
set counts [flavor_counts]
write_report cts_summary.txt [format {clock tree of %s, repaired at the slow and fast corners
  worst setup slack  %8.1f ps
  total negative     %8.1f ps
  worst hold slack   %8.1f ps
  utilization        %8.1f %%
  standard cells     %8d
  hold cells         %s
  SLVT share         %8.1f %%
  largest move       %8.1f um in legalization} \
  $top [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [expr {100 * [utilization]}] [cell_count] [hold_share] [expr {100.0 * [dict get $counts SL] / [cell_count]}] \
  [lindex $::largest_move 0]]
report_clock_skew -digits 1 >> [report_file cts_skew.txt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [report_file cts_hold_paths.txt]
report_checks -path_delay max -group_path_count 10 -digits 1 > [report_file cts_setup_paths.txt]

save_stage 5_cts
write_def $build_dir/5_cts.def
write_verilog $build_dir/5_cts.v
