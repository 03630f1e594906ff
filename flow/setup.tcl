set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
set platform_dir $::env(PLATFORM_DIR)
file mkdir $reports_dir

source $flow_dir/$level.tcl

# LIBRARIES
# A stage that repairs hold as well sets timing_corners before it sources
# this file, and gets each corner's libraries.
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib $::env(LIB_FILES_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# CHECKPOINTS
proc load_stage {name} {
  read_db $::build_dir/$name.odb
}

# EXTRACTION
# A stage or level that sets open_extraction has its routed layout extracted
# as sign-off does it, by OpenROAD with the kit's via resistance on the cut
# layers (flow/extract.tcl), through the DEF, and reads the parasitics back.
# The router's own extraction takes no via resistance, and put the top's
# registers 316 ps earlier on the clock than sign-off did.
proc extract_wires {name} {
  if {![info exists ::open_extraction] || !$::open_extraction} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    return
  }
  set ::env(EXTRACT_DEF) $::build_dir/$name.def
  set ::env(EXTRACT_SPEF) $::build_dir/$name.spef
  write_def $::env(EXTRACT_DEF)
  exec openroad -exit -no_splash -threads $::env(THREADS) [file join $::flow_dir extract.tcl] \
    > $::build_dir/logs/$name.log 2>@1
  read_spef $::env(EXTRACT_SPEF)
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# TIMING
# The flow times the slow corner only, with 5% OCV on cells and nets.
proc set_up_timing {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_dont_use $::dont_use
  if {[info exists ::freed_cells]} {
    unset_dont_use [get_lib_cells $::freed_cells]
  }

  # A fanout bound makes repair build trees for the wide nets (scan_en, the
  # resets) in place of long chains.
  set_max_fanout $::max_fanout [current_design]

  # Settings that the layout tool needs beyond these commands come from the
  # tool's own folder.
  if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
  }
}

# After the tree the port budgets count from the registers' mean clock
# arrival, which the constraints read once this flag is set.
proc set_up_tree_timing {{sdc ""}} {
  set ::clock_tree_built 1
  set_up_timing $sdc
  set_propagated_clock [all_clocks]
  source $::platform_dir/setRC.tcl
}

set max_fanout 24

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* ICG* *DC_ASAP7*}

# ROUTING
set route_adjustment 0.25
set route_setup_margin 5          ;# ps, what the sign-off extraction may differ by
# Each threshold flavor has its own implant, so each needs its own fill.
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# REPORTS
proc report_file {name} {
  return $::reports_dir/$name
}

proc write_report {name text} {
  set out [open [report_file $name] w]
  puts $out $text
  close $out
  puts $text
}

# Standard cells by threshold flavor, taps and fill aside
proc flavor_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

proc cell_count {} {
  set counts [flavor_counts]
  return [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
}

# Hold buffers and their share of the cell area
proc hold_share {} {
  set hold_cells 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [lindex [split [$inst getName] /] end]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  return [format "%d (%.1f %% of cell area)" $hold_cells [expr {100 * $hold_area / max($cell_area, 1)}]]
}

proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}

# REGIONS
# Repair names a new buffer after the hierarchy of its net and may put it in
# that module's group, wherever it stands, and it moves existing cells towards
# their loads without regard to regions. A buffer on a net that both copies
# share (scan_en, test_mode, the inputs), or an inverter behind a boundary
# register, then stood in a region that was not its own, and legalization
# dragged it back by up to 115 um. So every cell that the layout made, and
# every cell that the floorplan gave no region, joins the group of the region
# in which it stands, or no group outside all regions.
set layout_cell_pattern {^(rebuffer|load_slew|split|remap|clone|wire|gain|hold|fanout|input|output|max_[a-z]+)\d+$}

proc made_by_layout {inst} {
  return [regexp $::layout_cell_pattern [lindex [split [$inst getName] /] end]]
}

proc regroup_new_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set joined 0
  set freed 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || ($group ne "NULL" && ![made_by_layout $inst])} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set wanted NULL
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 owner
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set wanted $owner
        break
      }
    }
    if {$group eq $wanted} {
      continue
    }
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    if {$wanted ne "NULL"} {
      $wanted addInst $inst
      incr joined
    } else {
      incr freed
    }
  }
  puts "regroup_new_cells: $joined cells joined the group of their region, $freed left a group"
}

# TREE LEAVES
# Legalization keeps a cell out of every region that its group does not own,
# so the tree's leaf buffers, which join no group, stood up to 90 um from
# their registers, in the strip between the copies, and the long leaf wires
# slowed the clock edges to 91 ps at the typical corner. Each leaf goes to the
# middle of its registers and joins the group of the region that holds them.
proc region_of_point {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex $groups 0]
      }
    }
  }
  return NULL
}

proc place_tree_leaves {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match clkbuf_* [$sink getName]] || [[$sink getMaster] isBlock]} {
        set leaf 0
        break
      }
      set box [$sink getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {!$leaf || $count == 0} {
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set wanted [region_of_point $x $y]
    set group [$inst getGroup]
    if {$group ne $wanted} {
      if {$group ne "NULL"} {
        $group removeInst $inst
      }
      if {$wanted ne "NULL"} {
        $wanted addInst $inst
      }
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
  puts "place_tree_leaves: $moved leaf buffers moved to their registers"
}

# LEGALIZATION
# Largest move of a cell in detailed placement, so that a region or channel
# that pushes cells far away shows in the summary.
proc legalize {} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      dict set before $inst [$inst getLocation]
    }
  }
  detailed_placement
  set largest 0
  set mover ""
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set move [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$move > $largest} {
      set largest $move
      set mover [$inst getName]
    }
  }
  set ::largest_move [list [ord::dbu_to_microns $largest] $mover]
  puts [format "legalize: largest move %.1f um (%s)" [ord::dbu_to_microns $largest] $mover]
}
