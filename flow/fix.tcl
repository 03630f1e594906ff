set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set open_extraction 1

# FUNCTIONAL ECO
# The level's patch (flow/patch_LEVEL.tcl) applied to its released layout:
# the new cells go into free sites beside their connections while every other
# cell stays locked, only the nets whose pins changed are routed again, and
# the fill is placed again around the new cells.

# BASE LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build_dir/base.def
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_up_tree_timing
extract_wires fix_start
set before [list [sta::worst_slack -max] [sta::worst_slack -min]]
set base_cells [cell_count]

# EDITS
set eco_cells {}
set eco_new [dict create]
set eco_touched [dict create]
set eco_removed {}
set eco_resized [dict create]

proc eco_touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  eco_touch $net
  return $net
}

proc eco_cell {name master pins} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      error "eco: $name/$pin cannot be connected"
    }
    $iterm connect $net
    eco_touch $net
  }
  lappend ::eco_cells $inst
  dict set ::eco_new [$inst getName] 1
  return $inst
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  eco_touch $old
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
  return $old
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

# A cell of the released layout that the patch gives another size
set resized {}
proc eco_resize {inst master} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no cell $master"
  }
  lappend ::resized [list [$inst getName] [[$inst getMaster] getName] $master]
  $inst swapMaster $lib_master
  dict set ::eco_resized [$inst getName] 1
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}

# The next larger size in the fastest flavor, where the library has it
proc eco_faster {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
    return
  }
  set wanted ${base}_ASAP7_75t_SL
  if {[regexp {^(.*x)1(_?)$} $base -> stem tail]} {
    set larger ${stem}2${tail}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $larger] ne "NULL"} {
      set wanted $larger
    }
  }
  if {$wanted ne $master} {
    eco_resize $inst $wanted
  }
}

proc eco_find {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Cells left without loads by the patch are removed, back through their
# inputs. Registers, macros, clock cells and ties stay.
proc eco_sweep {nets} {
  set queue [lmap net $nets {$net getName}]
  while {[llength $queue] > 0} {
    set net [$::block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq ""} {
      eco_touch $net
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(clk|TIE)} [lindex [split $name /] end]] || [regexp {^TIE} [$master getName]]
        || [get_property [lindex [get_lib_cells */[$master getName]] 0] is_sequential]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend ::eco_removed [list $name [$master getName]]
    odb::dbInst_destroy $inst
    eco_touch $net
    odb::dbNet_destroy $net
    foreach input $inputs {
      eco_touch $input
      lappend queue [$input getName]
    }
  }
}

source [file join $flow_dir patch_$level.tcl]
puts "fix: [llength $eco_cells] cells added, [llength $eco_removed] removed"

# PLACEMENT
# Each new cell starts at the middle of the cells that it connects to, those
# already placed first and those that it drives four times over, and is
# legalized with all other cells locked.
set placed [dict create]
foreach pass {1 2 3 4 5} {
  foreach inst $eco_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set weight [expr {[$iterm isOutputSignal] ? 4 : 1}]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst eq $inst || ([dict exists $eco_new $other_name] && ![dict exists $placed $other_name])} {
          continue
        }
        set box [$other_inst getBBox]
        incr sum_x [expr {$weight * ([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {$weight * ([$box yMin] + [$box yMax]) / 2}]
        incr count $weight
      }
    }
    if {$count == 0} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
if {[dict size $placed] != [llength $eco_cells]} {
  error "fix: [expr {[llength $eco_cells] - [dict size $placed]}] new cells have no placed connection"
}
remove_fillers

# Legalizes the named cells with every other cell locked, and returns the
# largest move
proc eco_legalize {movable} {
  regroup_new_cells
  set before [dict create]
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $movable $name]} {
      dict set before $name [$inst getLocation]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set largest 0
  dict for {name location} $before {
    lassign $location x0 y0
    lassign [[$::block findInst $name] getLocation] x1 y1
    set largest [expr {max($largest, abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  global_connect
  return [ord::dbu_to_microns $largest]
}

# Routes the touched nets again: only they lose their wires, and the router
# keeps every other wire
proc eco_route {} {
  set count 0
  foreach name [dict keys $::eco_touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    incr count
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "fix: $count nets to route again"
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
  global_route -congestion_iterations 50 -allow_congestion
  detailed_route -output_drc [report_file fix_drc.rpt] -verbose 1 \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer $::top_signal_layer
}

set largest_move [eco_legalize [dict merge $eco_new $eco_resized]]
puts [format "fix: largest move of a new cell %.2f um" $largest_move]
eco_route
extract_wires fix_route

# REPAIR
# Where the patch's paths miss the flow's margins, at the slow corner for
# setup or the fast one for hold, the repair runs with those margins. Every
# other path met them before the patch. Cells that the repair adds or
# resizes are legalized with the rest locked, and the nets whose pins
# changed are routed again. A round that gains nothing ends the repair.
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }
  return [list $cells $nets]
}

proc patch_pins {} {
  set pins {}
  foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc patch_slack {side corner} {
  set worst 1e30
  foreach path_end [find_timing_paths -through [patch_pins] -path_delay $side -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

set repair_rounds 0
foreach round {1 2 3} {
  set setup [patch_slack max slow]
  set hold [patch_slack min fast]
  puts [format "fix: through the patch %.1f ps setup at slow, %.1f ps hold at fast" $setup $hold]
  if {($setup >= $route_setup_margin || ($round > 1 && ($setup >= 0 || $setup <= $last_setup))) && $hold >= $hold_margin} {
    break
  }
  set last_setup $setup
  incr repair_rounds
  lassign [eco_snapshot] cells_before nets_before
  if {$setup < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
  }
  lassign [eco_snapshot] cells_after nets_after
  set movable [dict create]
  dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
      set inst [$block findInst $name]
      lappend eco_cells $inst
      dict set eco_new $name 1
      dict set movable $name 1
    } elseif {[dict get $cells_before $name] ne $master} {
      lappend resized [list $name [dict get $cells_before $name] $master]
      dict set movable $name 1
    }
  }
  dict for {name master} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend eco_removed [list $name $master]
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set eco_touched $name 1
    }
  }
  puts "fix: repair round $round, [dict size $movable] cells added or resized"
  set largest_move [expr {max($largest_move, [eco_legalize $movable])}]
  eco_route
  extract_wires fix_repair_$round
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
save_stage $fix_stage
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# RESULTS
extract_wires fix_final
set patch_pins [patch_pins]
report_checks -through $patch_pins -path_delay max -corner slow -digits 1 -fields {fanout cap slew} > [report_file fix_patch_setup_slow.txt]
report_checks -through $patch_pins -path_delay min -corner fast -digits 1 -fields {fanout cap slew} > [report_file fix_patch_hold_fast.txt]
set markers 0
if {[file exists [report_file fix_drc.rpt]]} {
  set in [open [report_file fix_drc.rpt]]
  set markers [regexp -all -line {^violation type} [read $in]]
  close $in
}
set rerouted 0
foreach name [dict keys $eco_touched] {
  if {[$block findNet $name] ne "NULL"} {
    incr rerouted
  }
}
set removed_lines [concat [lmap item $eco_removed {format "    removed %s (%s)" {*}$item}] \
  [lmap item $resized {format "    resized %s (%s to %s)" {*}$item}]]
write_report fix_summary.txt [format {functional ECO of %s on its released layout, slow and fast corners, extracted wires
  cells added        %8d
  cells removed      %8d
  cells resized      %8d
  nets routed again  %8d
  repair rounds      %8d
  largest new move   %8.2f um
  setup slack        %8.1f ps (%.1f ps before)
  hold slack         %8.1f ps (%.1f ps before)
  through the patch  %8.1f ps setup at slow, %.1f ps hold at fast
  router markers     %8d
  standard cells     %8d (%d before)
  removed and resized cells:
%s} \
  $top [llength $eco_cells] [llength $eco_removed] [llength $resized] $rerouted $repair_rounds $largest_move \
  [sta::worst_slack -max] [lindex $before 0] [sta::worst_slack -min] [lindex $before 1] \
  [patch_slack max slow] [patch_slack min fast] $markers [cell_count] $base_cells \
  [join $removed_lines \n]]
