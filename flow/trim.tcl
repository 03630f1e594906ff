set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# PORT PATH TRIM
# A MAC ready input has 280 ps inside the top at the slow corner, and the
# hold cells that the fast corner needs on its path take about 125 ps of
# them. An RVT hold cell's delay grows about 2.5 times from the fast corner
# to the slow one, and the step to the next faster flavor of the same cell
# gains about 3.7 ps of setup at the slow corner for each ps of hold lost at
# the fast one, the finest and cheapest step that the library gives. The
# flavors share footprint and pins, so no wire moves. Worst setup first, on
# the endpoint's worst path as it stands, the register, then each hold cell,
# then the other gates take the next faster flavor while every path through
# them keeps the hold margin, until the endpoint has the setup aim. A faster
# capture register has a shorter setup time at the slow corner and about the
# same hold time at the fast one. The enqueue inputs and the grant outputs
# come within a few ps of their budgets as well, and are trimmed alike.
# Synchronizers, clock cells and partitions are never touched.
set trim_inputs {mac_grant_ready* enq_valid enq_data* ptp_time*}
set trim_outputs {mac_grant_valid* mac_grant_data* enq_ready safety_quarantine*}
set trim_hold_margin 1.5          ;# ps, the flow reads hold within 0.4 ps of sign-off
set trim_setup_aim 20.0           ;# ps
set trim_flavors {R L SL}
set trim_keep {*_sync* *u_icg*}

# Timing reports give one path for each group, so an endpoint's worst path
# is the least of them
proc worst_path_end {path_ends} {
  return [lindex [lsort -real -index 0 [lmap path_end $path_ends {list [$path_end slack] $path_end}]] 0 1]
}

proc trim_target {endpoint} {
  set pin [get_pins -quiet $endpoint]
  return [expr {[llength $pin] ? $pin : [get_ports $endpoint]}]
}

proc trim_slack {endpoint side} {
  return [expr {[[worst_path_end [find_timing_paths -to [trim_target $endpoint] -path_delay $side]] slack] * 1e12}]
}

# Endpoints of the port paths that are short of the aim
proc trim_endpoints {} {
  set found {}
  foreach port [get_ports $::trim_inputs] {
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      if {[$path_end slack] * 1e12 < $::trim_setup_aim} {
        lappend found [get_full_name [$path_end pin]]
      }
    }
  }
  foreach port [get_ports $::trim_outputs] {
    if {[trim_slack [get_full_name $port] max] < $::trim_setup_aim} {
      lappend found [get_full_name $port]
    }
  }
  return [lsort -unique $found]
}

proc trim_may_change {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach pattern $::trim_keep {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# The cells of an endpoint's worst path, after its last register: that
# register first, then the hold cells, then the other gates
proc trim_path_cells {endpoint} {
  set path_end [worst_path_end [find_timing_paths -to [trim_target $endpoint] -path_delay max]]
  set pins [[$path_end path] pins]
  if {[lindex $pins 0] eq [$path_end pin]} {
    set pins [lreverse $pins]
  }
  set start 0
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set inst [[lindex $pins $index] instance]
    if {$inst ne "NULL" && [get_full_name $inst] ne "" && [get_property [get_lib_cells -of_objects $inst] is_sequential]} {
      set start $index
    }
  }
  set registers {}
  set holds {}
  set gates {}
  foreach pin [lrange $pins $start end] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq "" || [sta::is_clock $pin]} {
      continue
    }
    set name [get_full_name $inst]
    if {![trim_may_change $name]} {
      continue
    }
    if {[get_property [get_lib_cells -of_objects $inst] is_sequential]} {
      lappend registers $name
    } elseif {[string match hold* [file tail $name]]} {
      lappend holds $name
    } else {
      lappend gates $name
    }
  }
  set cells {}
  foreach name [concat [lreverse $registers] $holds $gates] {
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

proc faster_flavor {master} {
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base flavor]} {
    return ""
  }
  set index [lsearch $::trim_flavors $flavor]
  if {$index < 0 || $index == [llength $::trim_flavors] - 1} {
    return ""
  }
  return $base[lindex $::trim_flavors [expr {$index + 1}]]
}

# Worst hold slack of the paths through a cell's outputs, and into a
# register's data pins
proc hold_slack_of {cell} {
  set pins [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  set worst 1e30
  foreach path_end [find_timing_paths -through $pins -path_delay min -group_path_count 256 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc trim_port_paths {} {
  set endpoints [trim_endpoints]
  set lines {}
  set before [dict create]
  foreach endpoint $endpoints {
    dict set before $endpoint [list [trim_slack $endpoint max] [trim_slack $endpoint min]]
  }
  set swaps 0
  set refused {}
  set done {}
  while {1} {
    set open {}
    foreach endpoint $endpoints {
      if {$endpoint in $done} {
        continue
      }
      set slack [trim_slack $endpoint max]
      if {$slack < $::trim_setup_aim} {
        lappend open [list $endpoint $slack]
      } else {
        lappend done $endpoint
      }
    }
    if {[llength $open] == 0} {
      break
    }
    set endpoint [lindex [lsort -real -index 1 $open] 0 0]
    set taken 0
    foreach cell [trim_path_cells $endpoint] {
      set master [get_property [get_cells $cell] ref_name]
      set faster [faster_flavor $master]
      if {$faster eq ""} {
        continue
      }
      if {[catch {replace_cell [get_cells $cell] $faster} message]} {
        lappend refused "$cell $master to $faster: $message"
        continue
      }
      if {[hold_slack_of $cell] >= $::trim_hold_margin} {
        incr swaps
        set taken 1
        break
      }
      replace_cell [get_cells $cell] $master
    }
    if {!$taken} {
      lappend done $endpoint
    }
  }

  # REPORT
  set short 0
  foreach endpoint $endpoints {
    lassign [dict get $before $endpoint] setup hold
    set cells [trim_path_cells $endpoint]
    set flavors [lmap cell $cells {regsub {^.*_ASAP7_75t_} [get_property [get_cells $cell] ref_name] ""}]
    set setup_after [trim_slack $endpoint max]
    if {$setup_after < 0} {
      incr short
    }
    lappend lines [format "%-50s setup %6.1f to %6.1f ps, hold %6.1f to %6.1f ps, worst path flavors %s" $endpoint \
      $setup $setup_after $hold [trim_slack $endpoint min] [join $flavors " "]]
  }
  foreach line $refused {
    lappend lines "refused: $line"
  }
  lappend lines "[llength $endpoints] endpoints short of the $::trim_setup_aim ps aim, $swaps flavor steps taken with a hold margin of $::trim_hold_margin ps, [llength $refused] refused, $short endpoints still short of setup"
  write_report trim_port_paths.txt [join $lines \n]
}

# TRIM

# In a session of its own, so that the port budgets count from the mean
# clock arrival of the routed tree alone.
load_stage 8_eco
extract_wires trim_start
set_up_tree_timing

# The constraints set the output loads, which count only once the
# parasitics are read again.
read_spef $::env(EXTRACT_SPEF)
set before [list [sta::worst_slack -max] [sta::worst_slack -min]]
trim_port_paths

# OUTPUTS
save_stage 9_trim
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# RESULTS
extract_wires trim_final
write_report trim_summary.txt [format {port path trim of %s at the slow and fast corners, extracted wires
  setup slack        %8.1f ps (%.1f ps before)
  hold slack         %8.1f ps (%.1f ps before)
  flavors            %s} \
  $top [sta::worst_slack -max] [lindex $before 0] [sta::worst_slack -min] [lindex $before 1] [flavor_counts]]
