set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source [file join [file dirname [info script]] .. flow $level.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $build_dir/4_place.odb
set block [ord::get_db_block]

# A test case may change the design before it is checked.
if {[info exists ::env(CHECK_CHANGES)] && $::env(CHECK_CHANGES) ne ""} {
  source $::env(CHECK_CHANGES)
}

set failures 0
set checks 0
proc check {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    incr ::failures
    puts "FAIL  $name: $detail"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# UTILIZATION
# Cells, taps and macros over the core; the tree and repair of later stages
# still have to fit under the target.
set area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {$area + double([$box dx]) * [$box dy]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    incr cells
  }
}
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
if {![info exists utilization_range]} {
  set utilization_range [list [expr {$target_utilization - 0.15}] $target_utilization]
}
lassign $utilization_range lowest highest
check utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
  [format "%.1f%% of the core, between %.0f%% and %.0f%% before the tree and repair" \
     [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]

# MACROS
foreach inst $macros {
  set box [$inst getBBox]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  check "macro grid [$inst getName]" [expr {$on_grid && [$inst isFixed]}] \
    "at [um [$box xMin]] [um [$box yMin]], [$inst getPlacementStatus]"
  check "macro inside [$inst getName]" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                                              [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "within the core"
}

# KEEP-OUTS
# No standard cell may stand on a macro, in its halo or in its pin channel.
proc keepout_of {inst} {
  global row_halo_x row_halo_y
  set box [$inst getBBox]
  set x [ord::microns_to_dbu $row_halo_x]
  set y [ord::microns_to_dbu $row_halo_y]
  return [list [expr {[$box xMin] - $x}] [$box yMin] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    lassign [keepout_of $macro] x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
check keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells in macro halos or pin channels [lrange $intruders 0 4]"

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"

# PINS
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc pin_layer {bterm} {
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
    }
  }
  return $layer
}

set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set wanted [expr {[info exists pin_sides] ? [pin_side_wanted $name] : ([string match mac_* $name] ? "south" : "north")}]
  if {$side ne $wanted} {
    lappend wrong_side "$name $side"
  }
  set layer [pin_layer $bterm]
  if {$layer eq "" || [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend wrong_layer "$name $layer"
  }
}
check "pin sides" [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 5]"
check "pin layers" [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins above $top_signal_layer [lrange $wrong_layer 0 5]"

# ROUTING LAYERS
set most [$block getMaxRoutingLayer]
check "routing layers" [expr {$most == $top_level}] "signals routed up to level $most, $top_signal_layer is level $top_level"

# SCAN
# The port behind a pin, through buffers and an even number of inverters
proc source_port {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 128} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 ? "" : [$bterm getName]}]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    if {[regexp {INV} $master]} {
      incr inversions
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

# Every flop is a scan flop with its enable on scan_en, but those the level exempts.
set plain {}
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set exempt 0
  foreach pattern $non_scan_patterns {
    if {[string match $pattern [$inst getName]]} {
      set exempt 1
    }
  }
  if {[regexp {^DFF} $master] && !$exempt} {
    lappend plain [$inst getName]
  }
  if {[regexp {^SDF} $master] && [source_port [$inst findITerm SE]] ne "scan_en"} {
    lappend loose [$inst getName]
  }
}
check "scan flops" [expr {[llength $plain] == 0}] "[llength $plain] plain flops left [lrange $plain 0 4]"
check "scan enable" [expr {[llength $loose] == 0}] "[llength $loose] scan flops off scan_en [lrange $loose 0 4]"

# CHAINS
# Each chain is traced from its scan input through buffers and inverters,
# from scan flop to scan flop, to its scan output, and held to the map that
# the stitch wrote.
proc scan_sinks {net} {
  set sinks {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net inversions
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + [regexp {INV} $master]}]]
      } elseif {[string match SDF* $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst $inversions]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list block "[$inst getName]/$pin" $inversions]
      }
    }
  }
  return $sinks
}

proc clock_root {inst} {
  global scan_test_clock_pins scan_group_names
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set pin [expr {[regexp {^(BUF|INV|CKINV|HB)} $master] ? "A" : ""}]
    # A clock gate other than a group's must be open in shift, its test
    # enable on scan_en or test_mode.
    if {[string match ICG* $master] && [source_port [$driver findITerm SE]] in {scan_en test_mode}} {
      set pin CLK
      dict for {pattern group} $scan_group_names {
        if {[string match $pattern [$driver getName]]} {
          set pin ""
        }
      }
    }
    dict for {pattern test_pin} $scan_test_clock_pins {
      if {[string match $pattern $master]} {
        set pin $test_pin
      }
    }
    if {$pin eq ""} {
      return [$driver getName]
    }
    set iterm [$driver findITerm $pin]
  }
  return ""
}

# The flops that a flop feeds at D through up to three gates
proc data_loads {inst} {
  set loads {}
  set nets [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net depth
    if {$net eq "NULL" || $depth > 3} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend loads $load
        }
      } elseif {![[$load getMaster] isBlock]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $loads
}

set scan_map [dict create]
set map_file $build_dir/reports/scan_chains.txt
if {[file exists $map_file]} {
  set in [open $map_file]
  foreach line [split [read $in] \n] {
    if {[lindex $line 0] eq "chain"} {
      dict set scan_map [lindex $line 1] [list [lindex $line 4] [lindex $line 5] [lindex $line 6]]
    }
  }
  close $in
}

set chained [dict create]
set lengths {}
foreach port $scan_chain_ports {
  set net [[$block findBTerm scan_in\[$port\]] getNet]
  set inversions 0
  set length 0
  set roots {}
  set broken ""
  set previous ""
  set end ""
  while {$broken eq "" && $end eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set broken "[llength $sinks] scan loads after [expr {$previous eq "" ? "scan_in\[$port\]" : [$previous getName]}]"
      break
    }
    lassign [lindex $sinks 0] kind sink through
    incr inversions $through
    if {$kind eq "port"} {
      set end $sink
      break
    }
    if {$kind ne "flop"} {
      set broken "chain enters $sink"
      break
    }
    if {[dict exists $chained $sink]} {
      set broken "[$sink getName] is on two chains"
      break
    }
    dict set chained $sink $port
    lappend roots [clock_root $sink]
    # A synchronizer's first stage may feed only its second stage.
    if {$previous ne ""} {
      foreach pattern $sync_first_stages {
        if {[string match $pattern [$previous getName]] && $sink ni [data_loads $previous]} {
          set broken "synchronizer stage [$previous getName] feeds [$sink getName]"
        }
      }
    }
    set previous $sink
    incr length
    incr inversions
    set net [[$sink findITerm QN] getNet]
  }
  if {$broken eq "" && $previous ne ""} {
    foreach pattern $sync_first_stages {
      if {[string match $pattern [$previous getName]]} {
        set broken "chain ends on synchronizer stage [$previous getName]"
      }
    }
  }
  set inverted [expr {$inversions % 2}]
  check "scan chain $port" [expr {$broken eq "" && $end eq "scan_out\[$port\]"}] \
    [expr {$broken ne "" ? $broken : "$length flops to $end, output inverted $inverted"}]
  set roots [lsort -unique $roots]
  set group [lindex $roots 0]
  dict for {pattern name} $scan_group_names {
    if {[string match $pattern $group]} {
      set group $name
    }
  }
  set wanted [expr {[dict exists $scan_map $port] ? [lindex [dict get $scan_map $port] 0] : "?"}]
  check "scan group $port" [expr {[llength $roots] == 1 && $group eq $wanted}] \
    "clocked from [join $roots {, }], group $group, the map says $wanted"
  check "scan map $port" [expr {[dict exists $scan_map $port] && [lrange [dict get $scan_map $port] 1 2] eq [list $length $inverted]}] \
    "length $length, inverted $inverted; the map says [expr {[dict exists $scan_map $port] ? [lrange [dict get $scan_map $port] 1 2] : "nothing"}]"
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check "scan coverage" [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops on [llength $scan_chain_ports] chains"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check "scan balance" [expr {$spread <= 2 + [tcl::mathfunc::max {*}$lengths] / 100}] "lengths [join $lengths { }]"

# A partition's chains pass through the top's scan ports.
if {[llength [info procs scan_partition_ports]] > 0} {
  set wrong {}
  foreach {instance ports} [scan_partition_ports] {
    set inst [$block findInst $instance]
    foreach port $ports {
      set bit [expr {$port % 4}]
      set into [scan_sinks [[$block findBTerm scan_in\[$port\]] getNet]]
      if {$into ne [list [list block $instance/scan_in\[$bit\] 0]]} {
        lappend wrong "scan_in\[$port\]"
      }
      set out [scan_sinks [[$inst findITerm scan_out\[$bit\]] getNet]]
      if {$out ne [list [list port scan_out\[$port\] 0]]} {
        lappend wrong "scan_out\[$port\]"
      }
    }
  }
  check "partition chains" [expr {[llength $wrong] == 0}] "[llength $wrong] scan ports not joined to their partition [lrange $wrong 0 5]"
}

# PARTITION
# Layout cells carry the hierarchy of their net, so they belong to no copy.
set layout_cell_pattern {^(rebuffer|load_slew|split|remap|clone|wire|gain|hold|fanout|input|output|max_[a-z]+)\d+$}

proc copy_of {inst} {
  set name [$inst getName]
  if {[regexp $::layout_cell_pattern [lindex [split $name /] end]]} {
    return ""
  }
  if {[regexp {^(u_copy_[ab])/} $name -> copy]} {
    return $copy
  }
  return "-"
}

proc sinks_through_repeaters {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[copy_of $inst] ne "" || $depth > 40} {
      lappend sinks $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[sinks_through_repeaters [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $sinks
}

# Copy A's SRAMs mirrored in the west half, copy B's upright in the east half,
# all on the south edge of the core; each copy's cells in their own region.
if {$level eq "tsn_port"} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach {copy side} $copy_sides {
    set orient [expr {$side eq "west" ? "MY" : "R0"}]
    set count 0
    foreach inst $macros {
      if {![string match $copy/* [$inst getName]]} {
        continue
      }
      incr count
      set box [$inst getBBox]
      set in_half [expr {$side eq "west" ? [$box xMax] <= $middle : [$box xMin] >= $middle}]
      set flush [expr {[$box yMin] - [$core yMin] < [ord::microns_to_dbu 0.1]}]
      check "sram [$inst getName]" [expr {[$inst getOrient] eq $orient && $in_half && $flush}] \
        "[$inst getOrient] (wanted $orient), [expr {$in_half ? "in" : "out of"}] the $side half, [expr {$flush ? "on" : "off"}] the south edge"
    }
    check "srams of $copy" [expr {$count == 3}] "$count SRAMs"
    set group [$block findGroup $copy]
    set outside 0
    if {$group ne "NULL"} {
      set region [$group getRegion]
      set box [lindex [$region getBoundaries] 0]
      foreach inst [$group getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax]} {
          incr outside
        }
      }
    }
    check "region $copy" [expr {$group ne "NULL" && $outside == 0}] "$outside cells outside the region"
  }
  # Cells that repair made take the hierarchy of their net and stand where
  # repair put them, so only the synthesized cells are held to their group.
  set strays 0
  foreach inst [$block getInsts] {
    if {[regexp {/(rebuffer|load_slew|split|remap|clone|wire|gain|hold|fanout|max_)[a-z_]*\d+$} [$inst getName]]} {
      continue
    }
    foreach {copy side} $copy_sides {
      if {[string match $copy/* [$inst getName]] && ![[$inst getMaster] isBlock] &&
          ([$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne $copy)} {
        incr strays
      }
    }
  }
  check "copy groups" [expr {$strays == 0}] "$strays cells of a copy outside its group"

  # No cell of one copy may drive a cell of the other, directly or through
  # buffers and inverters that the layout added.
  set crossings {}
  foreach inst [$block getInsts] {
    set copy [copy_of $inst]
    if {$copy eq "" || $copy eq "-"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [sinks_through_repeaters [$iterm getNet] 0] {
        set other [copy_of $sink]
        if {$other ne "" && $other ne "-" && $other ne $copy} {
          lappend crossings "[$inst getName] -> [$sink getName]"
        }
      }
    }
  }
  check "copy separation" [expr {[llength $crossings] == 0}] "[llength $crossings] connections from one copy into the other [lrange $crossings 0 2]"
}

# TOP
# Port 2c in the bottom row, upright, and 2c+1 in the top row of column c,
# mirrored so that its north edge faces the middle band, channels within a
# row at most 12 um and free of cells, each band's cells inside its band.
if {$level eq "tropicbird_tsn"} {
  set origins [dict create]
  foreach inst $macros {
    if {[regexp {^u_port(\d)$} [$inst getName] -> port]} {
      dict set origins $port [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [$inst getOrient]]
    }
  }
  check "partitions" [expr {[dict size $origins] == 8}] "[dict size $origins] of 8 placed"
  for {set port 0} {$port < 8 && [dict size $origins] == 8} {incr port} {
    lassign [dict get $origins $port] x y right orient
    set partner [dict get $origins [expr {$port ^ 1}]]
    set in_row [expr {$port % 2 ? $y > [lindex $partner 1] : $y < [lindex $partner 1]}]
    set in_column [expr {$x == [lindex $partner 0]}]
    set ordered 1
    if {$port >= 2} {
      set west [dict get $origins [expr {$port - 2}]]
      set ordered [expr {$x > [lindex $west 0]}]
      set channel [um [expr {$x - [lindex $west 2]}]]
      check "channel west of u_port$port" [expr {$channel >= 0 && $channel <= 12.0}] "$channel um"
    }
    set wanted [expr {$port % 2 ? "MX" : "R0"}]
    check "u_port$port" [expr {$orient eq $wanted && $in_row && $in_column && $ordered}] \
      "$orient, column [expr {$port / 2}], [expr {$port % 2 ? "top" : "bottom"}] row"
  }

  set in_channels 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {![[$inst getMaster] isBlock] && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
          [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        incr in_channels
      }
    }
  }
  check "channels empty" [expr {$in_channels == 0}] "$in_channels cells in channels"

  # Band registers of port P in the middle band along u_portP's north edge
  # (its lower edge in the mirrored top row), the grant stages under their
  # column in port order, enqueue and time pins at the centre of the north
  # edge.
  foreach inst $macros {
    if {![regexp {^u_port(\d)$} [$inst getName] -> port]} {
      continue
    }
    set part [$inst getBBox]
    set group [$block findGroup band$port]
    if {$group eq "NULL"} {
      check "band$port" 0 "no group"
      continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if {$port % 2} {
      set above [expr {abs([$box yMax] - [$part yMin]) < [ord::microns_to_dbu 0.1]}]
    } else {
      set above [expr {abs([$box yMin] - [$part yMax]) < [ord::microns_to_dbu 0.1]}]
    }
    set over [expr {[$box xMin] >= [$part xMin] && [$box xMax] <= [$part xMax]}]
    check "band$port" [expr {$above && $over}] \
      "slice [um [$box xMin]] to [um [$box xMax]] at [um [$box yMin]], u_port$port [um [$part xMin]] to [um [$part xMax]] up to [um [$part yMax]]"
  }
  set last ""
  for {set port 0} {$port < 8} {incr port} {
    set group [$block findGroup egress$port]
    if {$group eq "NULL"} {
      check "egress$port" 0 "no group"
      continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lassign [dict get $origins [expr {$port & 6}]] x y right
    set column [expr {[$box xMin] >= $x && [$box xMax] <= $right && ([$box xMin] == $x || [$box xMax] == $right)}]
    set ordered [expr {$last eq "" || [$box xMin] >= $last}]
    set south [expr {[$box yMin] == [$core yMin]}]
    check "egress$port" [expr {$column && $ordered && $south}] \
      "[um [$box xMin]] to [um [$box xMax]] on the south edge of the core, column [expr {$port / 2}]"
    set last [$box xMax]
  }
  set centre ""
  if {[$block findGroup centre] ne "NULL"} {
    set centre [lindex [[[$block findGroup centre] getRegion] getBoundaries] 0]
  }
  set strays {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(enq_|ptp_)} [$bterm getName]]} {
      set box [$bterm getBBox]
      if {$centre eq "" || [$box xMin] < [$centre xMin] || [$box xMax] > [$centre xMax]} {
        lappend strays [$bterm getName]
      }
    }
  }
  check "north pins" [expr {[llength $strays] == 0}] "[llength $strays] enqueue and time pins outside the centre block [lrange $strays 0 4]"

  # The partitions route up to M6 only: their abstract closes M1 to M6 over the
  # whole block and leaves M7 and up to the top's wires.
  set master [[lindex $macros 0] getMaster]
  set closed {}
  set open_above 1
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 &&
        [$obstruction xMax] >= [$master getWidth] && [$obstruction yMax] >= [$master getHeight]} {
      lappend closed [$layer getName]
    }
    if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer [lindex $partition_layers end]] getRoutingLevel]} {
      set open_above 0
    }
  }
  set missing {}
  foreach layer $partition_layers {
    if {$layer ni $closed} {
      lappend missing $layer
    }
  }
  check "partition layers" [expr {[llength $missing] == 0 && $open_above}] \
    "[$master getName] closes [lsort -unique $closed], leaves open [list $missing], obstructs above [lindex $partition_layers end]: [expr {!$open_above}]"
}

# GROUPS
# Every cell of a group inside its region.
foreach group [$block getGroups] {
  set region [$group getRegion]
  set outside 0
  if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  check "group [$group getName]" [expr {$region ne "NULL" && $outside == 0}] "$outside of [llength [$group getInsts]] cells outside its region"
}

puts "check_floorplan $level: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
