set started [clock milliseconds]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set level [setting MODEL_CHECK_LEVEL tropicbird_tsn]
set mode [setting MODEL_CHECK_MODE func]
set corner [setting MODEL_CHECK_CORNER slow]
set view [setting MODEL_CHECK_VIEW layout]           ;# layout or model
set libraries [setting MODEL_CHECK_LIBS]
set wrapper [setting MODEL_CHECK_WRAPPER]
set netlist [setting MODEL_CHECK_NETLIST]
set spef [setting MODEL_CHECK_SPEF]
set model [setting MODEL_CHECK_MODEL]
set sdc [setting MODEL_CHECK_SDC constraints/${level}_$mode.sdc]
set layout_slacks [setting MODEL_CHECK_LAYOUT_SLACKS]
set tolerance [setting MODEL_CHECK_TOLERANCE]        ;# ps
set out_dir [setting MODEL_CHECK_OUT]
file mkdir $out_dir

# RESULTS
# The summary says fail until the last step has passed, so that a session
# that stops half way never leaves a pass behind.
set failures {}
set figures [dict create level $level mode $mode corner $corner view $view]

proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

proc write_summary {result} {
  set out [open $::out_dir/summary.txt w]
  puts $out "result=$result"
  dict for {key value} $::figures {
    puts $out "$key=$value"
  }
  puts $out "failures=[join $::failures {; }]"
  close $out
}

proc finish {} {
  dict set ::figures runtime_s [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
  set result [expr {[llength $::failures] ? "fail" : "pass"}]
  write_summary $result
  puts "model check $::level $::mode $::corner $::view: [string toupper $result]"
  exit [expr {$result eq "pass" ? 0 : 1}]
}

write_summary fail

# INPUT FILES
set inputs [concat $libraries [list $wrapper $sdc]]
if {$view eq "layout"} {
  lappend inputs $netlist $spef
} elseif {$view eq "model"} {
  lappend inputs $model
  if {$layout_slacks ne ""} {
    lappend inputs $layout_slacks
  }
} else {
  fail "no view named $view"
}
if {$libraries eq ""} {
  fail "no libraries given"
}
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    fail "missing input '$file'"
  }
}
if {[llength $failures]} {
  finish
}

# DESIGN
# The model is one instance of a wrapper with the level's own ports, joined
# by ideal wires, so the constraints meet it at the same ports as the layout.
# The layout is linked as its own top, because a SPEF read under an instance
# path leaves the port nets without their resistance.
foreach library $libraries {
  read_liberty $library
}
if {$view eq "layout"} {
  read_verilog $netlist
  set design $level
} else {
  read_liberty $model
  set cells [get_lib_cells -quiet */$level]
  if {[llength $cells] != 1} {
    fail "the model [file tail $model] holds [llength $cells] cells named $level"
    finish
  }
  dict set figures model_library [get_name [get_property [lindex $cells 0] library]]
  read_verilog $wrapper
  set design ${level}_wrapper
}
if {![link_design -no_black_boxes $design]} {
  fail "link: cells that no library holds (see the log)"
  finish
}
if {$view eq "model" && [get_property [get_cells u_block] is_hierarchical]} {
  fail "u_block is linked to a netlist, not to the model"
  finish
}

# PARASITICS
if {$view eq "layout"} {
  read_spef $spef

  # A driver without a load (a spare output of an adder cell) has no wire to
  # extract. Every other driver must have parasitics.
  proc has_load {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        return 1
      }
      set pin [sta::get_port_pin $port]
    }
    set connected [$pin connected_pin_iterator]
    set loads 0
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
    return [expr {$loads > 0}]
  }

  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver] && [has_load $driver]} {
      incr unannotated
    }
  }
  dict set figures unannotated_drivers $unannotated
  if {$unannotated > 0} {
    fail "$unannotated drivers with loads have no parasitics"
  }
}

# CONSTRAINTS
# The mode's constraints are read before the clocks are propagated, so every
# port budget first counts from the clock edge at the block's clock pin. The
# model holds no registers whose mean clock arrival could anchor a budget.
# Each slack is then moved by the layout's mean arrival of its clock, in both
# views alike, so that it reads as sign-off's and the difference is kept.
read_sdc $sdc
set_propagated_clock [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# MEAN CLOCK ARRIVAL
set means [dict create]
if {$view eq "layout"} {
  set ::clock_tree_built 1
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[catch {mean_clock_arrival $name} mean] || ![string is double -strict $mean]} {
      fail "no mean clock arrival of $name"
      continue
    }
    dict set means $name $mean
  }
} elseif {$layout_slacks ne ""} {
  set in [open [file join [file dirname $layout_slacks] summary.txt]]
  foreach line [split [read $in] \n] {
    if {[regexp {^mean_arrival_(\S+)_ps=(\S+)$} $line -> name mean]} {
      dict set means $name $mean
    }
  }
  close $in
}
dict for {name mean} $means {
  dict set figures mean_arrival_${name}_ps [format %.1f $mean]
}

# SLACK BY PORT GROUP
# A group is a bus, or a single port. Inputs are timed from the port and
# outputs to it, setup and hold alike.
proc group_of {name} {
  regsub {\[\d+\]$} $name {} group
  return $group
}

# An input's budget moves later with the mean arrival and an output's
# capture with it, so setup slack falls at inputs and rises at outputs, and
# hold the other way.
proc worst {ports side direction} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set sign [expr {($direction eq "in") == ($side eq "max") ? -1 : 1}]
  set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set slack ""
  set point ""
  set clocked 1
  foreach path $paths {
    set value [get_property $path slack]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      continue
    }
    # A path with no clock at the port (a bounded reset) has no budget to move.
    set clock [get_property $path [expr {$direction eq "in" ? "startpoint_clock" : "endpoint_clock"}]]
    if {$clock eq ""} {
      set clocked 0
    } else {
      set clock [get_name $clock]
      if {[dict exists $::means $clock]} {
        set value [expr {$value + $sign * [dict get $::means $clock]}]
      } elseif {[dict size $::means]} {
        fail "no mean clock arrival of $clock for [get_full_name [lindex $ports 0]]"
      }
    }
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set point [get_full_name [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]]
    }
  }
  return [list $slack $point $clocked]
}

set groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  dict lappend groups [list [group_of $name] $direction] $port
}

set slacks [dict create]
set table [open $out_dir/slacks.tsv w]
puts $table "group\tdirection\tports\tsetup_ps\thold_ps\tclocked\tsetup_at\thold_at"
foreach key [lsort -index 0 [dict keys $groups]] {
  lassign $key group direction
  set ports [dict get $groups $key]
  lassign [worst $ports max $direction] setup setup_at clocked
  lassign [worst $ports min $direction] hold hold_at
  dict set slacks $key [list $setup $hold]
  puts $table [join [list $group $direction [llength $ports] \
    [expr {$setup eq "" ? "none" : [format %.1f $setup]}] \
    [expr {$hold eq "" ? "none" : [format %.1f $hold]}] $clocked $setup_at $hold_at] \t]
}
close $table
dict set figures port_groups [dict size $groups]
set constrained 0
dict for {key pair} $slacks {
  if {[lindex $pair 0] ne "" || [lindex $pair 1] ne ""} {
    incr constrained
  }
}
dict set figures timed_groups $constrained
if {$constrained == 0} {
  fail "no port group has a timed path"
}
set paths $out_dir/paths.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 -group_path_count 3 > $paths
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1 -group_path_count 3 >> $paths

if {$view eq "layout" || $layout_slacks eq ""} {
  finish
}

# COMPARISON
# Each group's setup and hold slack through the model against the layout's.
# A group timed in one view alone fails, except a group that only the model
# times: the model is written with the test pins free and keeps the arcs
# that this mode's case analysis turns off inside the layout.
# A port with no clock of its own (an asynchronous reset under a bound that
# ignores clock latency) is listed and not judged. The model's check arcs
# already hold the capture register's clock latency, which the bound leaves
# out, so the model reads later by about that latency.
proc read_slacks {file} {
  set found [dict create]
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] group direction count setup hold clocked
    dict set found [list $group $direction] [list $setup $hold $clocked]
  }
  close $in
  return $found
}

set reference [read_slacks $layout_slacks]
set from_model [read_slacks $out_dir/slacks.tsv]
set keys [lsort -unique [concat [dict keys $reference] [dict keys $from_model]]]
set lines [list [format "%-22s %-3s  %9s %9s %7s  %9s %9s %7s  %s" group dir \
  layout_su model_su diff layout_ho model_ho diff result]]
set worst_difference 0.0
set model_only {}
set bounded {}
foreach key [lsort -index 0 $keys] {
  lassign $key group direction
  set row [list $group $direction]
  set verdict ok
  set cells {}
  foreach index {0 1} check {setup hold} {
    set ours [expr {[dict exists $reference $key] ? [lindex [dict get $reference $key] $index] : "none"}]
    set theirs [expr {[dict exists $from_model $key] ? [lindex [dict get $from_model $key] $index] : "none"}]
    if {$ours eq "none" && $theirs eq "none"} {
      lappend cells - - -
      continue
    }
    if {$ours eq "none"} {
      lappend cells - $theirs -
      lappend model_only "$group $check"
      if {$verdict eq "ok"} {
        set verdict "model only"
      }
      continue
    }
    if {$theirs eq "none"} {
      lappend cells $ours - -
      set verdict FAIL
      fail "$group ($direction) $check: timed in the layout ($ours ps), not through the model"
      continue
    }
    set difference [expr {$theirs - $ours}]
    lappend cells $ours $theirs [format %+.1f $difference]
    if {[lindex [dict get $reference $key] 2] eq "0"} {
      lappend bounded "$group $check"
      set verdict bound
      continue
    }
    set worst_difference [expr {max($worst_difference, abs($difference))}]
    if {abs($difference) > $tolerance} {
      set verdict FAIL
      fail [format "%s (%s) %s: model %.1f ps, layout %.1f ps, %+.1f ps against %s" $group $direction $check \
        $theirs $ours $difference $tolerance]
    }
  }
  lappend lines [format "%-22s %-3s  %9s %9s %7s  %9s %9s %7s  %s" $group $direction {*}$cells $verdict]
}
dict set figures tolerance_ps $tolerance
dict set figures worst_difference_ps [format %.1f $worst_difference]
dict set figures model_only_checks [llength $model_only]
dict set figures unjudged_bounds [llength $bounded]

set header [list "model check of $level, mode $mode, corner $corner" \
  "  model       $model" "  layout      [file dirname $layout_slacks]" "  constraints $sdc" \
  "  budgets count from the layout's mean register clock arrival:[join [lmap {name mean} $means {format " %s %.1f ps" $name $mean}] ,]" \
  "  tolerance $tolerance ps" ""]
set report [concat $header $lines [list "" [format "worst difference %.1f ps over %d port groups" $worst_difference [llength $keys]]]]
if {[llength $bounded]} {
  lappend report "bounds without a port clock, not judged: [join $bounded {, }]"
}
if {[llength $model_only]} {
  lappend report "timed through the model alone (turned off by case analysis in the layout): [join $model_only {, }]"
}
if {[llength $failures]} {
  lappend report "" "failed:" {*}[lmap failure $failures {string cat "  " $failure}]
}
set out [open $out_dir/report.txt w]
puts $out [join $report \n]
close $out
puts [join $report \n]

finish
