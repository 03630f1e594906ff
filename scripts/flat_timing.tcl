set started [clock milliseconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set top tropicbird_tsn
set partition [setting FLAT_PARTITION tsn_port]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set extraction_corner [dict get {slow SS typical TT fast FF} $corner]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/$top-func/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF build/signoff/$top-func/parasitics/$extraction_corner.spef]
set partition_netlist [setting FLAT_PARTITION_NETLIST build/signoff/$partition-func/layout/final.v]
set partition_spef [setting FLAT_PARTITION_SPEF build/signoff/$partition-func/parasitics/$extraction_corner.spef]
set sdc [setting FLAT_SDC constraints/${top}_$mode.sdc]
set libraries [setting FLAT_LIB_FILES ""]
set case [setting FLAT_CASE ""]
set skew_limit [setting FLAT_SKEW_LIMIT 120]          ;# ps, over every register of the core clock
set out_dir [setting FLAT_OUT build/flat_timing/${mode}_$corner]
file mkdir $out_dir

# RESULTS
# The summary says fail until the last step has passed, so a run that stops
# half way never leaves a pass behind.
set failures {}
set figures [dict create mode $mode corner $corner skew_limit_ps $skew_limit]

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

proc peak_memory_mb {} {
  if {![file readable /proc/self/status]} {
    return unknown
  }
  set in [open /proc/self/status]
  set text [read $in]
  close $in
  if {[regexp {VmHWM:\s+(\d+) kB} $text -> kilobytes]} {
    return [expr {$kilobytes / 1024}]
  }
  return unknown
}

proc finish {} {
  dict set ::figures runtime_s [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
  dict set ::figures peak_memory_mb [peak_memory_mb]
  set result [expr {[llength $::failures] ? "fail" : "pass"}]
  write_summary $result
  puts "flat timing $::mode $::corner: [string toupper $result]"
  exit [expr {$result eq "pass" ? 0 : 1}]
}

write_summary fail

# INPUT FILES
if {$libraries eq ""} {
  fail "no libraries given (FLAT_LIB_FILES)"
}
foreach file [concat $libraries [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc] \
                [expr {$case ne "" ? [list $case] : {}}]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $partition_netlist
if {![link_design -no_black_boxes $top]} {
  fail "link: cells that no library holds (see the log)"
  finish
}

# Each partition must come in as its netlist. A Liberty view of it, or an
# empty module in the top's netlist, would link and time without its registers.
set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {[llength $instances] == 0} {
  fail "no instance of $partition in $top"
  finish
}
set sizes {}
foreach instance $instances {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    fail "$instance is linked to a library cell, not to the netlist of $partition"
  }
  lappend sizes [llength [get_cells -quiet $instance/*]]
}
if {[lindex [lsort -integer $sizes] 0] == 0} {
  fail "a partition instance holds no cells: $sizes"
} elseif {[llength [lsort -unique $sizes]] != 1} {
  fail "partition instances hold different cell counts: $sizes"
}
dict set figures partitions [llength $instances]
if {[llength $failures]} {
  finish
}

# PARASITICS
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}

# A driver without a load (an unused input or a spare output of an adder
# cell) has no wire to extract. Every other driver must have parasitics.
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
set unloaded 0
set counted 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    incr counted
  } elseif {[regexp {^\s+(\S+)$} $line -> driver]} {
    if {[has_load $driver]} {
      incr unannotated
      if {$unannotated <= 20} {
        puts "unannotated driver $driver"
      }
    } else {
      incr unloaded
    }
  }
}
if {$counted != 2} {
  fail "parasitic annotation report not understood"
}
dict set figures unannotated_drivers $unannotated
dict set figures unloaded_drivers $unloaded
if {$unannotated > 0} {
  fail "$unannotated drivers with loads have no parasitics"
}

# CONSTRAINTS
# The mode's constraints as sign-off reads them, with the budgets of the ports
# counted from the propagated tree. The SRAM has a typical view only and keeps
# the partition's doubled derate.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

if {$case ne ""} {
  puts "test case $case"
  source $case
}

# SLACK
proc slack_figure {name value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "$name slack not found ($value)"
    return
  }
  dict set ::figures ${name}_slack_ps [format %.1f $value]
  if {$value < 0} {
    fail [format "%s slack %.1f ps" $name $value]
  }
}
slack_figure setup [sta::worst_slack -max]
slack_figure hold [sta::worst_slack -min]
dict set figures setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
dict set figures hold_failing_endpoints [sta::endpoint_violation_count min]
dict set figures setup_failing_endpoints [sta::endpoint_violation_count max]

set report $out_dir/report.txt
set paths $out_dir/paths.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths

# CLOCK ARRIVAL
# The arrival of each register's rising clock edge is the midpoint of its
# early and late arrival, less the time of the clock's own edge. Skew is the
# spread of that midpoint. The SRAMs are left out, and so are registers whose
# outputs are clocks, since neither is a sink of the register tree.
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [$path arrival]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

proc drives_clock {cell} {
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

set edge_time [dict create]
foreach clock [all_clocks] {
  dict set edge_time [get_name $clock] [lindex [$clock waveform] 0]
}

set part_of [dict create]
foreach instance $instances {
  dict set part_of $instance $instance
}

set arrivals [dict create]
set unclocked 0
set table [open $out_dir/arrivals.tsv w]
puts $table "pin\tpart\tclock\tearly_ps\tlate_ps\tarrival_ps"
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_macro] || [drives_clock $cell]} {
    continue
  }
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  set part [expr {[dict exists $part_of $first] ? $first : "top"}]
  set found [rise_arrivals $pin]
  if {[dict size $found] == 0} {
    incr unclocked
    continue
  }
  set clocks [lsearch -all -inline -regexp [dict keys $found] {^clk_(core|shift_g\d)$}]
  foreach clock $clocks {
    if {![dict exists $found $clock min] || ![dict exists $found $clock max]} {
      incr unclocked
      continue
    }
    set early [expr {1e12 * ([dict get $found $clock min] - [dict get $edge_time $clock])}]
    set late [expr {1e12 * ([dict get $found $clock max] - [dict get $edge_time $clock])}]
    set middle [expr {($early + $late) / 2}]
    dict lappend arrivals $clock [list $part $middle $early $late $name]
    puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name $part $clock $early $late $middle]
  }
}
close $table
dict set figures unclocked_registers $unclocked
if {$unclocked > 0} {
  fail "$unclocked register clock pins of the core clock have no propagated rising arrival"
}

# SKEW
proc spread {entries} {
  set sorted [lsort -real -index 1 $entries]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set sum 0.0
  set earliest Inf
  set latest -Inf
  foreach entry $entries {
    lassign $entry part middle early late
    set sum [expr {$sum + $middle}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  return [dict create count [llength $entries] min [lindex $low 1] max [lindex $high 1] \
    mean [expr {$sum / [llength $entries]}] skew [expr {[lindex $high 1] - [lindex $low 1]}] \
    earliest $earliest latest $latest first [lindex $low 4] last [lindex $high 4]]
}

proc spread_line {label figures} {
  return [format "  %-14s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label [dict get $figures count] \
    [dict get $figures min] [dict get $figures max] [dict get $figures mean] [dict get $figures skew] \
    [dict get $figures earliest] [dict get $figures latest]]
}

set skew_lines {}
set worst_skew -Inf
dict for {clock entries} $arrivals {
  set whole [spread $entries]
  lappend skew_lines "" "$clock" \
    [format "  %-14s %7s %8s %8s %8s %8s %8s %8s" part registers min max mean skew early late] \
    [spread_line all $whole]
  foreach part [concat top $instances] {
    set members [lsearch -all -inline -index 0 $entries $part]
    if {[llength $members]} {
      set figures_of_part [spread $members]
      lappend skew_lines [spread_line $part $figures_of_part]
      dict set figures skew_${clock}_${part}_ps [format %.1f [dict get $figures_of_part skew]]
    }
  }
  lappend skew_lines "  earliest register [dict get $whole first]" "  latest register   [dict get $whole last]"
  dict set figures skew_${clock}_ps [format %.1f [dict get $whole skew]]
  set worst_skew [expr {max($worst_skew, [dict get $whole skew])}]
  dict set figures mean_arrival_${clock}_ps [format %.1f [dict get $whole mean]]
  dict set figures registers_$clock [dict get $whole count]
  if {[dict get $whole skew] > $skew_limit} {
    fail [format "%s skew %.1f ps over %s ps, from %s to %s" $clock [dict get $whole skew] $skew_limit \
      [dict get $whole first] [dict get $whole last]]
  }
}

if {[dict size $arrivals]} {
  dict set figures skew_ps [format %.1f $worst_skew]
}

# Every partition and the top must have been measured: in func all on the
# core clock, in shift each group's members on that group's clock.
set expected {}
if {$mode eq "func"} {
  set expected [list clk_core [concat top $instances]]
} elseif {$mode eq "shift"} {
  set expected {}
  for {set group 0} {$group < 4} {incr group} {
    set members [list u_port[expr {2 * $group}] u_port[expr {2 * $group + 1}]]
    if {$group == 0} {
      set members [concat top $members]
    }
    lappend expected clk_shift_g$group $members
  }
}
foreach {clock members} $expected {
  foreach part $members {
    if {![dict exists $arrivals $clock] || [llength [lsearch -all -index 0 [dict get $arrivals $clock] $part]] == 0} {
      fail "no register of $part measured on $clock"
    }
  }
}

# REPORT
set lines [list "flat timing of $top, mode $mode, corner $corner" \
  "  top        $top_netlist" "             $top_spef" \
  "  partition  $partition_netlist" "             $partition_spef, at [join $instances { }]" \
  "  constraints $sdc" \
  [format "  case       %s" [expr {$case eq "" ? "none" : $case}]] "" \
  [format "worst setup slack  %8s ps" [expr {[dict exists $figures setup_slack_ps] ? [dict get $figures setup_slack_ps] : "none"}]] \
  [format "worst hold slack   %8s ps" [expr {[dict exists $figures hold_slack_ps] ? [dict get $figures hold_slack_ps] : "none"}]] \
  [format "setup TNS          %8s ps, %d failing endpoints" [dict get $figures setup_tns_ps] [dict get $figures setup_failing_endpoints]] \
  [format "hold failing endpoints %4d" [dict get $figures hold_failing_endpoints]] \
  [format "drivers without parasitics %d (and %d without loads)" $unannotated $unloaded] "" \
  "rising clock arrival at the register clock pins, ps (arrival is (early + late) / 2, skew max - min, limit $skew_limit ps)"]
set lines [concat $lines $skew_lines]
lappend lines "" "worst paths in [file tail $paths], every arrival in arrivals.tsv"
if {[llength $failures]} {
  lappend lines "" "failed:" {*}[lmap failure $failures {string cat "  " $failure}]
}
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

finish
