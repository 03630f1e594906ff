set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

load_stage 7_route
set block [ord::get_db_block]
set_up_tree_timing

extract_wires eco_start
set before [list [sta::worst_slack -max] [sta::worst_slack -min]]

# CLOCK LEAVES
# A leaf of the tree that could not stand among its registers drives them
# over a long wire. Each leaf whose registers see a slew over 90% of the
# tree's aim at the slow corner takes the next larger buffer of the tree.
# The typical library reads these edges about 1.3 times slower than the slow
# one, and its limit is 60 ps.
proc stronger_buffer {master} {
  set index [lsearch $::tree_buffers $master]
  if {$index < 0 || $index == [llength $::tree_buffers] - 1} {
    return ""
  }
  return [lindex $::tree_buffers [expr {$index + 1}]]
}

set eco_clock_slew [expr {$tree_slew * 0.9}]
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $eco_clock_slew} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set resized {}
foreach name [dict keys $leaves] {
  set inst [$block findInst $name]
  set master [stronger_buffer [[$inst getMaster] getName]]
  if {$master ne ""} {
    replace_cell $name $master
    lappend resized $name
  }
}
puts "eco: [llength $resized] clock leaves take a larger buffer"

# ROUTE AGAIN
# The router is fast enough to route the whole layout again, so every cell
# may move in legalization. Locked around the changed cells, the top's full
# bands left some of them no place in the rows. A level may also ask for the
# wires to go first: on the wires that stood, the router took 18 minutes at
# the top and left 28 faults, and from scratch it takes two.
proc route_all {} {
  global signal_layers clock_layers route_adjustment top_signal_layer
  remove_fillers
  regroup_new_cells
  legalize
  check_placement -verbose
  if {[info exists ::eco_fresh_wires] && $::eco_fresh_wires} {
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -congestion_iterations 50 -allow_congestion
  detailed_route -output_drc [report_file eco_drc.rpt] -verbose 1 \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer
}

# CLOCK ALIGNMENT AND REPAIR
# A level that aligns parts of its clock against the extracted tree (pads at
# the top) does so once more after each routing, and only then repairs setup
# and hold, on routed and extracted wires, since hold cells placed against
# the old clock would be wasted. Other levels repair on the extracted wires
# and route again.
if {[llength [info procs align_clock_sinks]] > 0} {
  foreach round {1 2} {
    align_clock_sinks $round
    route_all
    extract_wires eco_sinks_$round
  }
  foreach round {1 2} {
    repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
    route_all
    extract_wires eco_repair_$round
  }

  # Repair leaves some port and partition inputs short of hold (16 by up to
  # 42 ps in one run) and cannot mend them. Each gets a chain of hold cells
  # before its pin, sized by its slack, and the layout is routed again,
  # twice at most.
  foreach round {1 2} {
    set short {}
    foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "is_macro"] -filter "direction == input"]] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < 0} {
        lappend short [list $pin $slack]
      }
    }
    if {[llength $short] == 0} {
      break
    }
    foreach item $short {
      lassign $item pin slack
      set cells [expr {int(ceil((-$slack + $hold_margin) / $hold_cell_delay))}]
      for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name hold -net_name hold
      }
    }
    puts "eco: hold cells before [llength $short] inputs"
    route_all
    extract_wires eco_hold_$round
  }

  # Setup once more on the wires as they now stand, since the hold cells and
  # the routes that moved with them cost some
  repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
  route_all
  extract_wires eco_setup
} else {
  repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
  route_all
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
save_stage 8_eco
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# RESULTS
extract_wires eco_final
set worst_clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
}
set markers 0
if {[file exists [report_file eco_drc.rpt]]} {
  set in [open [report_file eco_drc.rpt]]
  set markers [regexp -all -line {^violation type} [read $in]]
  close $in
}
write_report eco_summary.txt [format {routed ECO of %s at the slow and fast corners, extracted wires
  clock leaves resized %8d
  worst clock slew   %8.1f ps at the slow corner (%.1f ps allowed before a leaf is resized)
  setup slack        %8.1f ps (%.1f ps before)
  hold slack         %8.1f ps (%.1f ps before)
  router markers     %8d
  standard cells     %8d
  hold cells         %s} \
  $top [llength $resized] $worst_clock_slew $eco_clock_slew [sta::worst_slack -max] [lindex $before 0] \
  [sta::worst_slack -min] [lindex $before 1] $markers [cell_count] [hold_share]]
