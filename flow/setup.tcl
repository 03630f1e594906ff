set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
set platform_dir $::env(PLATFORM_DIR)
file mkdir $reports_dir

source $flow_dir/$level.tcl

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# CHECKPOINTS
proc load_stage {name} {
  read_db $::build_dir/$name.odb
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

  # A fanout bound makes repair build trees for the wide nets (scan_en, the
  # resets) in place of long chains.
  set_max_fanout $::max_fanout [current_design]
}

set max_fanout 24

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* ICG* *DC_ASAP7*}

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
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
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
# New buffers join no group, and would be legalized outside every region. Each
# joins the group of the region in which repair put it.
proc adopt_new_cells {} {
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
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "adopt_new_cells: $adopted cells joined the group of their region"
}
