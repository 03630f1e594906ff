# Sourced by the place stage after global placement, before the ports are
# buffered and the design repaired, so that repair sees the chain wires.
set block [ord::get_db_block]

# SHAPE
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops cut into equal strips across the longer side of their bounding box,
# then each strip walked in a snake of bins, which keeps neighbours in a
# chain a few microns apart.
proc scan_strips {flops count} {
  set xs [lmap inst $flops {lindex [scan_centre $inst] 0}]
  set ys [lmap inst $flops {lindex [scan_centre $inst] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [scan_centre $inst] $axis]}]]
  set strips {}
  set total [llength $sorted]
  for {set strip 0} {$strip < $count} {incr strip} {
    set from [expr {$strip * $total / $count}]
    set to [expr {($strip + 1) * $total / $count - 1}]
    lappend strips [lmap item [lrange $sorted $from $to] {lindex $item 0}]
  }
  return $strips
}

proc scan_snake {flops} {
  set xs [lmap inst $flops {lindex [scan_centre $inst] 0}]
  set ys [lmap inst $flops {lindex [scan_centre $inst] 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
  # A bin height of sqrt(3 W H / n) balances the runs along the bins
  # against the steps within them.
  set bin [expr {max(1, int(sqrt(3.0 * $width * $height / max(1, [llength $flops]))))}]
  set keyed {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    set row [expr {($y - $y0) / $bin}]
    set along [expr {$row % 2 ? $width - ($x - $x0) : $x - $x0}]
    lappend keyed [list $inst $row $along]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# A synchronizer's first stage feeds its second stage and nothing else, so
# the second stage always follows it in the chain.
# The synchronous reset puts a gate or two between the stages.
proc scan_next_flops {inst} {
  set found {}
  set nets [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net depth
    if {$net eq "NULL" || $depth > 3} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $load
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
  return [lsort -unique $found]
}

proc scan_keep_synchronizers {order} {
  global sync_first_stages
  set follows [dict create]
  foreach inst $order {
    foreach pattern $sync_first_stages {
      if {[string match $pattern [$inst getName]]} {
        set next [scan_next_flops $inst]
        if {[llength $next] != 1} {
          error "scan: synchronizer [$inst getName] feeds [llength $next] flops"
        }
        dict set follows $inst [lindex $next 0]
      }
    }
  }
  set seconds [dict values $follows]
  set result {}
  foreach inst $order {
    if {$inst in $seconds} {
      continue
    }
    lappend result $inst
    while {[dict exists $follows $inst]} {
      set inst [dict get $follows $inst]
      lappend result $inst
    }
  }
  return $result
}

# The clock source of a flop in shift: a group's clock gate, or a port,
# through buffers and the test input of a clock mux.
proc scan_clock_root {inst} {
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
    set pin ""
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin A
    }
    # A clock gate of the design's own passes every pulse in shift.
    if {[string match ICG* $master]} {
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

proc scan_group_of {inst} {
  global scan_group_names
  set root [scan_clock_root $inst]
  dict for {pattern group} $scan_group_names {
    if {[string match $pattern $root]} {
      return $group
    }
  }
  return $root
}

# WIRING
proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low through a buffer. The port moves to the
# chain's last net, and the tie and its buffers go.
proc scan_drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

# CHAINS
# Each set of flops is the level's, with its scan ports; the level's own
# procedure says which flops may share a chain.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chain_report {}
set flop_report {}
set chain 0
foreach {ports members} [scan_sets $flops] {
  set strips [scan_strips $members [llength $ports]]
  foreach port $ports strip $strips {
    set order [scan_keep_synchronizers [scan_snake $strip]]
    set net [scan_port_net scan_in\[$port\]]
    set position 0
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      lappend flop_report [format "flop %2d %5d %d %s" $port $position [expr {$position % 2}] [$inst getName]]
      set net [scan_output_net [$inst findITerm QN] scan_chain${port}_$position]
      incr position
    }
    scan_drive_port scan_out\[$port\] $net
    lappend chain_report [format "chain %2d scan_in\[%d\] scan_out\[%d\] %s %5d %d" \
      $port $port $port [scan_group_of [lindex $order 0]] $position [expr {$position % 2}]]
    incr chain
  }
}

# Chains of the partitions pass through the top's scan ports.
foreach {instance ports} [scan_partition_ports] {
  set inst [$block findInst $instance]
  foreach port $ports {
    set bit [expr {$port % 4}]
    set net [scan_output_net [$inst findITerm scan_out\[$bit\]] ${instance}_scan_out_$bit]
    scan_drive_port scan_out\[$port\] $net
  }
}

set out [open [report_file scan_chains.txt] w]
puts $out "# scan chains of $top, stitched after global placement"
puts $out "# chain PORT_IN PORT_OUT GROUP LENGTH OUTPUT_INVERTED"
puts $out "# flop CHAIN POSITION INVERTED NAME (INVERTED: holds the complement of the bit shifted in)"
puts $out [join $chain_report \n]
puts $out [join $flop_report \n]
close $out
puts "scan: $chain chains, [llength $flop_report] flops\n[join $chain_report \n]"
