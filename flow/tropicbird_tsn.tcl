set top tropicbird_tsn
set final_stage 9_trim

# FLOORPLAN
set partition_master tsn_port
set channel_width 6.48            ;# between partitions of a row, no logic, 12 um at most
set band_utilization 0.5          ;# the bands' own logic with its buffers
set buffer_growth 0.15
set least_slice 2.16              ;# 8 rows of registers along a partition edge
set least_lane 4.32               ;# 16 rows for the repeaters of the long wires
set least_west_band 21.6          ;# rows beside the partitions keep 14 um past the halo, for taps
set core_margin 1.08
set tap_distance 25.0
set utilization_range {0.5 0.95}  ;# partitions count in full

# A lane carries every wire that runs along its band on M4 and M6, the
# horizontal layers above the cells, with half of their tracks taken.
set lane_layers {M4 M6}
set lane_track_use 0.5

# GROUPS
# Each port's band registers (u_bandP) stand in a slice of the band directly
# north of partition P: the north band for the top row (odd ports), the middle
# band for the bottom row (even ports). Each port's grant stage (a generate
# slice of u_mac_egress, or a bit of its output registers) stands in the south
# band under the port's pins. The enqueue buffer and the time input register
# sit under their pins at the centre of the north edge. The APB, register,
# reset and test logic goes to the west band, beside its pins. The register
# distribution and the quarantine control talk to all eight bands, and stay
# free with the time row registers and the repeaters, so that placement puts
# them amid their loads: fenced in the west band, the request bus missed by up
# to 180 ps at the eastern ports.
# The phase ring, scan_phase and every group clock gate stand together at the
# clock hub in the middle of the middle band, so that the ring and the gates'
# enables are on one branch of the tree. The test clock mux stays west with
# the APB registers that it clocks.
set west_units {u_apb_bridge[/.]* u_global_regs[/.]* u_reset[/.]* u_shift_clock[/.]u_apb_mux*}
set hub_units {u_shift_clock[/.]*}
set free_units {}

proc group_by_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_band(\d)[/.]} $name -> port]} {
    return band$port
  }
  if {[regexp {^u_mac_egress[/.]g_slice\[(\d)\]} $name -> port]} {
    return egress$port
  }
  if {[regexp {^u_mac_egress[/.](port_ready|protocol_error_event)\[(\d)\]} $name -> register port]} {
    return egress$port
  }
  if {[regexp {^u_mac_egress[/.]mac_grant_data\[(\d+)\]} $name -> bit]} {
    return egress[expr {$bit / 64}]
  }
  if {[string match {u_enq_ingress[/.]*} $name] || [string match {u_time_dist[/.]time_in*} $name]} {
    return centre
  }
  foreach unit $::free_units {
    if {[string match $unit $name]} {
      return ""
    }
  }
  foreach unit $::west_units {
    if {[string match $unit $name]} {
      return west
    }
  }
  foreach unit $::hub_units {
    if {[string match $unit $name]} {
      return hub
    }
  }
  return ""
}

# The grant stage's gates carry no port in their names. Each takes the slice of
# a neighbour a few gates away: first the MAC pin or register that it feeds,
# then one that feeds it. Nets that reach several slices (test_mode, the reset
# pin) say nothing about the port and are passed over.
proc port_of_pin {name} {
  if {[regexp {^mac_grant_(valid|ready)\[(\d)\]$} $name -> kind port]} {
    return $port
  }
  if {[regexp {^mac_grant_data\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit / 64}]
  }
  return ""
}

proc neighbour_slice {inst groups outputs} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal] != $outputs} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set port [port_of_pin [$bterm getName]]
      if {$port ne ""} {
        return egress$port
      }
    }
    set slices {}
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[dict exists $groups $name] && [string match egress* [dict get $groups $name]]} {
        lappend slices [dict get $groups $name]
      }
    }
    if {[llength [lsort -unique $slices]] == 1} {
      return [lindex $slices 0]
    }
  }
  return ""
}

proc assign_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set group [group_by_name [$inst getName]]
    if {$group ne ""} {
      dict set groups [$inst getName] $group
    } elseif {[string match u_mac_egress* [$inst getName]]} {
      lappend open $inst
    }
  }
  foreach outputs {1 1 1 1 0 1 0} {
    set left {}
    foreach inst $open {
      set found [neighbour_slice $inst $groups $outputs]
      if {$found ne ""} {
        dict set groups [$inst getName] $found
      } else {
        lappend left $inst
      }
    }
    set open $left
  }
  set ::group_of $groups
  return $groups
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# OUTLINE
# Two rows of four partitions with narrow channels, and bands south, between
# and north of the rows and west of them. The middle band holds a row of
# slices along each row's partition edge, sized from the area of the largest
# slice, and a lane sized from the wires that run along it. The south band
# holds the grant stages, and the north band the centre block under the
# enqueue and time pins.
proc lane_height {nets} {
  set tracks_per_um 0.0
  foreach layer $::lane_layers {
    set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
  }
  return [expr {max($::least_lane, $nets / ($tracks_per_um * $::lane_track_use))}]
}

proc core_size {} {
  global partition_master channel_width band_utilization buffer_growth least_slice least_west_band
  global partition_width partition_height band_size centre_width north_span
  set master [[ord::get_db] findMaster $partition_master]
  set partition_width [ord::dbu_to_microns [$master getWidth]]
  set partition_height [ord::dbu_to_microns [$master getHeight]]
  set row_width [expr {4 * $partition_width + 3 * $channel_width}]

  # Area of each group
  set groups [assign_groups]
  set area [dict create west 0.0 centre 0.0 hub 0.0 free 0.0]
  for {set port 0} {$port < 8} {incr port} {
    dict set area band$port 0.0
    dict set area egress$port 0.0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set group free
    if {[dict exists $groups [$inst getName]]} {
      set group [dict get $groups [$inst getName]]
    }
    dict set area $group [expr {[dict get $area $group] + [master_area [$inst getMaster]]}]
  }
  set grow [expr {(1.0 + $buffer_growth) / $band_utilization}]

  # Wires along each band: nets that reach a slice of the band and anything
  # that is not in that slice.
  set along [dict create middle 0 south 0]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set seen {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]
      lappend seen [expr {[dict exists $groups $name] ? [dict get $groups $name] : "free"}]
    }
    set seen [lsort -unique $seen]
    if {[llength $seen] < 2} {
      continue
    }
    foreach {band pattern} {middle band* south egress*} {
      if {[llength [lsearch -all -glob $seen $pattern]] > 0} {
        dict incr along $band
      }
    }
  }

  # Slices and lanes
  set slice_area 0.0
  set egress_area 0.0
  for {set port 0} {$port < 8} {incr port} {
    set slice_area [expr {max($slice_area, [dict get $area band$port])}]
    set egress_area [expr {max($egress_area, [dict get $area egress$port])}]
  }
  set slice [expr {max($least_slice, $slice_area * $grow / $partition_width)}]
  set egress_slice [expr {max($least_slice, $egress_area * $grow / ($partition_width / 2.0))}]

  # Centre block: as wide as its pins at least, as high as a lane.
  set north_pins [llength [lsearch -all -regexp [lmap port [get_ports *] {get_name $port}] {^(enq_|ptp_)}]]
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $::pin_layer_vertical] getPitch]]
  set north_span [expr {$north_pins * $::north_pin_tracks * $pitch}]
  set centre_height $::least_lane
  set centre_width [expr {max($north_span, [dict get $area centre] * $grow / $centre_height)}]

  # The north band holds the centre block and a lane for its repeaters. The
  # middle band holds both rows' slices, and the lane between them the clock
  # hub and the wires along the band.
  set band_size [dict create \
    north_slice 0.0 north_lane $::least_lane north_centre $centre_height \
    middle_slice $slice middle_lane [lane_height [dict get $along middle]] \
    south_slice $egress_slice south_lane [lane_height [dict get $along south]]]
  set halo $::row_halo_y
  dict set band_size north [expr {$halo + [dict get $band_size north_lane] + $centre_height}]
  dict set band_size middle [expr {2 * $halo + 2 * $slice + [dict get $band_size middle_lane]}]
  dict set band_size south [expr {$egress_slice + [dict get $band_size south_lane] + $halo}]
  foreach band {north middle south} {
    dict set band_size $band [expr {ceil([dict get $band_size $band] / 0.27) * 0.27}]
  }
  set height [expr {2 * $partition_height + [dict get $band_size north] + [dict get $band_size middle] + [dict get $band_size south]}]
  set west [expr {max($least_west_band, [dict get $area west] * $grow / $height)}]
  dict set band_size west [expr {ceil($west / 0.054) * 0.054}]
  set width [expr {ceil($row_width / 0.054) * 0.054 + [dict get $band_size west]}]

  set lines [list "core size of [[ord::get_db_block] getName]" \
    [format "  partition        %8.2f um x %.2f um, channels %.2f um" $partition_width $partition_height $channel_width]]
  foreach band {north middle south} {
    lappend lines [format "  %-6s band      %8.2f um: slices %.2f um, lane %.2f um for %s wires along it" \
      $band [dict get $band_size $band] [dict get $band_size ${band}_slice] [dict get $band_size ${band}_lane] \
      [expr {[dict exists $along $band] ? [dict get $along $band] : "no"}]]
  }
  lappend lines [format "  centre block     %8.2f um x %.2f um for %.1f um2, %d pins over %.2f um" \
    $centre_width $centre_height [dict get $area centre] $north_pins $north_span]
  lappend lines [format "  west band        %8.2f um wide for %.1f um2" [dict get $band_size west] [dict get $area west]]
  lappend lines [format "  largest slice    %8.1f um2 (band), %.1f um2 (grant stage)" $slice_area $egress_area]
  lappend lines [format "  free cells       %8.1f um2" [dict get $area free]]
  lappend lines [format "  groups at %.0f%% with %.0f%% buffers to come" [expr {100 * $band_utilization}] [expr {100 * $buffer_growth}]]
  lappend lines [format "  core             %8.2f um x %.2f um" $width $height]
  write_report floorplan_size.txt [join $lines \n]
  return [list $width $height]
}

# Column c holds port 2c in the bottom row and port 2c+1 in the top row, so the
# MAC pins run in port order from west to east. The top row is mirrored, so
# that both rows turn their north edge, with the clock and every pin but the
# MAC pins, to the middle band.
proc partition_origin {port} {
  global core_llx core_lly band_size partition_width partition_height channel_width
  set column [expr {$port / 2}]
  set x [expr {$core_llx + [dict get $band_size west] + $column * ($partition_width + $channel_width)}]
  set y [expr {$core_lly + [dict get $band_size south]}]
  if {$port % 2} {
    set y [expr {$y + $partition_height + [dict get $band_size middle]}]
  }
  return [list $x $y]
}

proc place_macros {} {
  global partition_master partition_width partition_height channel_width
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    regexp {(\d+)$} [$inst getName] -> port
    place_macro -macro_name [$inst getName] -orientation [expr {$port % 2 ? "MX" : "R0"}] \
      -location [partition_origin $port]
    $inst setPlacementStatus FIRM
  }

  # Channels between partitions carry wires only.
  foreach port {0 1 2 3 4 5} {
    lassign [partition_origin $port] x y
    set x [expr {$x + $partition_width}]
    odb::dbBlockage_create [ord::get_db_block] {*}[lmap value [list $x $y [expr {$x + $channel_width}] [expr {$y + $partition_height}]] {ord::microns_to_dbu $value}]
  }
}

# Rows stop a channel's width beside each partition, so the channels hold
# no rows at all, and a halo short of its north and south edges.
set row_halo_x $channel_width
set row_halo_y 1.08

# PINS
# Enqueue and time at the centre of the north edge, each port's MAC pins south
# under its column, all else west. The north pins stand four tracks apart, so
# the centre block's span follows from their count.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set north_pin_tracks 4

proc pin_side_wanted {name} {
  if {[regexp {^(enq_|ptp_|clk_core$)} $name]} {
    return north
  } elseif {[string match mac_* $name]} {
    return south
  }
  return west
}
set pin_sides 1

proc north_centre {} {
  global core_llx core_urx band_size
  return [expr {round(($core_llx + [dict get $band_size west] + $core_urx) / 2.0 / 0.054) * 0.054}]
}

# The clock hub stands in the middle of the middle band, under the channel
# between columns 1 and 2.
set hub_width 12.96

proc clock_hub {} {
  set x [expr {([lindex [placed_box u_port2] 2] + [lindex [placed_box u_port4] 0]) / 2.0}]
  set y [expr {([lindex [placed_box u_port0] 3] + [lindex [placed_box u_port1] 1]) / 2.0}]
  return [list [expr {round($x / 0.054) * 0.054}] [expr {round($y / 0.27) * 0.27}]]
}

proc place_ports {} {
  global partition_width pin_layer_vertical pin_layer_horizontal north_span core_lly band_size
  set groups [dict create north {} west {}]
  foreach port [lmap object [get_ports *] {get_name $object}] {
    set side [pin_side_wanted $port]
    if {$side ne "south"} {
      dict lappend groups $side $port
    }
  }
  for {set port 0} {$port < 8} {incr port} {
    set pins [list mac_grant_valid\[$port\] mac_grant_ready\[$port\]]
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend pins mac_grant_data\[[expr {64 * $port + $bit}]\]
    }
    lassign [partition_origin [expr {$port & 6}]] x y
    set from [expr {$x + ($port % 2) * $partition_width / 2.0}]
    set to [expr {$from + $partition_width / 2.0}]
    set_io_pin_constraint -pin_names $pins -region bottom:$from-$to
    set_io_pin_constraint -pin_names $pins -group -order
  }
  # The core clock pin stands at the centre of the north edge, over the
  # channel that takes the clock's root wire down to the hub.
  set middle [north_centre]
  set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $middle $die_top] -force_to_die_boundary
  set from [expr {$middle - $north_span / 2.0}]
  set to [expr {$middle + $north_span / 2.0}]
  set_io_pin_constraint -pin_names [lsearch -all -inline -not [dict get $groups north] clk_core] -region top:$from-$to
  # The core reset pin clears the grant stages' synchronizers along the south
  # band asynchronously, so it stands at the south end of the west edge. Mid
  # way up, its tree ran along the bands twice and missed by 850 ps.
  set south [list $core_lly [expr {$core_lly + [dict get $band_size south]}]]
  set_io_pin_constraint -pin_names rst_core_n -region left:[join $south -]
  set_io_pin_constraint -pin_names [lsearch -all -inline -not [dict get $groups west] rst_core_n] -region left:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# REGIONS
# Every group is fenced. The band slices lie along the partitions' north
# edges, the grant stages along the south pins, the clock hub in the middle of
# the middle band's lane, and the lanes stay open for the repeaters of the
# wires that pass.
proc region_boxes {} {
  global core_llx core_lly core_urx core_ury band_size partition_width partition_height centre_width
  set boxes [dict create]
  set west_edge [expr {$core_llx + [dict get $band_size west]}]
  dict set boxes west [list $core_llx $core_lly $west_edge $core_ury]
  set slice [expr {$::row_halo_y + [dict get $band_size middle_slice]}]
  for {set port 0} {$port < 8} {incr port} {
    lassign [placed_box u_port$port] x0 y0 x1 y1
    if {$port % 2} {
      dict set boxes band$port [list $x0 [expr {$y0 - $slice}] $x1 $y0]
    } else {
      dict set boxes band$port [list $x0 $y1 $x1 [expr {$y1 + $slice}]]
    }
    lassign [placed_box u_port[expr {$port & 6}]] x0 y0 x1 y1
    set middle [expr {round(($x0 + $x1) / 2.0 / 0.054) * 0.054}]
    set south [expr {$core_lly + [dict get $band_size south_slice]}]
    if {$port % 2} {
      dict set boxes egress$port [list $middle $core_lly $x1 $south]
    } else {
      dict set boxes egress$port [list $x0 $core_lly $middle $south]
    }
  }
  set middle [north_centre]
  set half [expr {round($centre_width / 2.0 / 0.054) * 0.054}]
  dict set boxes centre [list [expr {$middle - $half}] [expr {$core_ury - [dict get $band_size north_centre]}] \
                              [expr {$middle + $half}] $core_ury]
  lassign [clock_hub] hub_x hub_y
  set half [expr {$::hub_width / 2.0}]
  dict set boxes hub [list [expr {$hub_x - $half}] [expr {$hub_y - $half}] [expr {$hub_x + $half}] [expr {$hub_y + $half}]]
  return $boxes
}

proc placed_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc make_regions {} {
  set block [ord::get_db_block]
  set members [dict create]
  dict for {name group} [assign_groups] {
    dict lappend members $group $name
  }
  set report {}
  dict for {group box} [region_boxes] {
    set region [odb::dbRegion_create $block $group]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set dbgroup [odb::dbGroup_create $region $group]
    set count 0
    if {[dict exists $members $group]} {
      foreach name [dict get $members $group] {
        $dbgroup addInst [$block findInst $name]
        incr count
      }
    }
    lappend report [format "%-8s %5d cells in %s" $group $count [join [lmap value $box {format %.2f $value}] { }]]
  }
  write_report floorplan_regions.txt [join $report \n]
}

# SCAN
# The reset synchronizers have asynchronous flops, which no scan flop replaces.
# The four-phase ring and the scan_phase register make the shift clocks and
# stay out of the chains.
set non_scan_patterns {u_shift_clock*ring* u_shift_clock*scan_phase* u_reset*u_*_sync* *u_force_sync*}
set sync_first_stages {*_sync.meta*}

# Every flop of the top shifts on group 0's clock, the APB flops through the
# test input of the clock mux. The partitions' chains run through their ports.
set scan_test_clock_pins {AO22* A1}
set scan_group_names {*u_gate_top* 0}
set scan_chain_ports {32 33 34 35}

proc scan_sets {flops} {
  return [list $::scan_chain_ports $flops]
}

proc scan_partition_ports {} {
  set ports {}
  for {set port 0} {$port < 8} {incr port} {
    lappend ports u_port$port [list [expr {4 * $port}] [expr {4 * $port + 1}] [expr {4 * $port + 2}] [expr {4 * $port + 3}]]
  }
  return $ports
}

# ROUTING
# The top row's MAC wires run south over the bottom row on M7, the one layer
# that the partitions leave free.
set signal_layers M2-M7
set top_signal_layer M7
# Clock nets keep to M6 and M7, whose resistance is two thirds of M4's and
# M5's. The south band's registers hang on wires of 125 um down the
# channels, where no buffer can stand, and on M4 and M5 those wires made them
# 37 ps later than the top's mean at the fast corner while on it at the slow
# one, which the MAC ready inputs paid for in hold cells.
set clock_layers M4-M7
set partition_layers {M1 M2 M3 M4 M5 M6}

# POWER
# Sign-off feeds each partition's current in at the middle of each of its M6
# pin straps, so the whole partition enters the top on a line down its centre.
# A group of six M7 straps, three of each net, lies on that line with a VSS
# and a VDD strap 0.322 um either side of it. The group repeats every ninth
# of a partition column, so all four columns see the same pattern and every
# pin strap is fed along its length. M8 rows of both nets alternate every
# 2.7 um and carry the current sideways to the bump columns. The power grid
# section of the integration notes derives the sizes.
set rail_width 0.018
set m5_strap {width 0.216 spacing 0.24 pitch 5.4}
set m6_strap {width 0.288 spacing 0.32 pitch 10.8}
set m7_width 0.544
set m7_gap 0.1                 ;# within a group
set m7_per_column 9
set m8_strap {width 1.7 spacing 1.0 pitch 5.4}
set m9_width 1.6
set m9_per_bump 9              ;# M9 straps of a net in one bump pitch

# VDD and VSS bumps stand 50 um apart for each net, VSS half a pitch from VDD
# in x and y, and their columns 10 to 15 um either side of the partitions'
# centre lines. Keep in step with scripts/bump_sources.py.
set bump_pitch 50.0
set bump_column_vdd 11.0

# Centre of a net's pin straps along x, and the y of each strap
proc partition_pins {master net} {
  set rows {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend rows [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [list $x [lsort -real $rows]]
}

proc strap_offset {position origin pitch} {
  set offset [expr {fmod($position - $origin, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# Rails in the bands, M5 and M6 straps that bring them up, M7 straps over the
# whole core, which also meet each partition's M6 straps, and M8 and M9 straps
# under the bumps. Each set of straps starts with VSS, then VDD.
proc define_grid {} {
  global rail_width m5_strap m6_strap m8_strap partition_master
  global m7_width m7_gap m7_per_column m9_width m9_per_bump bump_pitch bump_column_vdd
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]

  # Partition columns, rows and pin straps
  set master [[ord::get_db] findMaster $partition_master]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lassign [$inst getLocation] x y
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  lassign [partition_pins $master VDD] pin_x vdd_rows
  lassign [partition_pins $master VSS] pin_x vss_rows
  set pair [expr {([lindex $vdd_rows 0] + [lindex $vss_rows 0]) / 2.0}]
  set m7_step [expr {$m7_width + $m7_gap}]
  set m7_pitch [expr {([lindex $xs 1] - [lindex $xs 0]) / $m7_per_column}]
  set m7_first [expr {[lindex $xs 0] + $pin_x - 2.5 * $m7_step}]   ;# first VSS of a group

  # The rows sit 0.54 um above the places where the bottom partitions' pin
  # pairs would fall in the gaps between them. Every pin of both partition
  # rows then lies on, or within 0.74 um of, a row of its own net.
  set m8_first [expr {[lindex $ys 0] + $pair + 0.54 \
    - 0.5 * ([dict get $m8_strap width] + [dict get $m8_strap spacing])}]

  # A VDD M9 strap on every bump column
  set m9_pitch [expr {round(1000.0 * $bump_pitch / $m9_per_bump) / 1000.0}]
  set m9_first [expr {$bump_column_vdd - $m9_pitch / 2}]

  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  foreach {layer strap offset} [list M5 $m5_strap 1.0 M6 $m6_strap 2.0] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
      -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset $offset
  }
  add_pdn_stripe -grid core -layer M7 -nets {VSS VDD VSS VDD VSS VDD} -width $m7_width \
    -spacing $m7_gap -pitch $m7_pitch -offset [strap_offset $m7_first $core_x $m7_pitch]
  add_pdn_stripe -grid core -layer M8 -width [dict get $m8_strap width] \
    -spacing [dict get $m8_strap spacing] -pitch [dict get $m8_strap pitch] \
    -offset [strap_offset $m8_first $core_y [dict get $m8_strap pitch]]
  add_pdn_stripe -grid core -layer M9 -width $m9_width \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
    -offset [strap_offset $m9_first $core_x $m9_pitch]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Cut pitches keep the via arrays above M6 to the deck's spacing.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# PLACEMENT
set place_density 0.6

# CLOCK TREE
# The flat budget is 120 ps over every register of the core. A partition's
# registers spread over about 60 ps behind its pin at the slow corner, so the
# top's own registers get 40 ps, centred on the partitions' mean.
# With the smaller buffers as well, the tree took 17 levels and 500 ps to
# reach the top's registers from the hub; with BUFx12f alone, clusters of
# 20 um and buffers at most 90 um apart it takes about 350 ps.
set tree_root BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx12f_ASAP7_75t_L}
set tree_cluster_span 20          ;# um
set tree_buffer_distance 90       ;# um
set tree_layer M5
set tree_skew 40                  ;# ps
set tree_slew 45                  ;# ps at the slow corner, for 60 ps at the typical one
set hold_margin 5                 ;# ps, what the routed ECO's extraction may differ by

# With blocks over most of the core the tree gave every level of its nets a
# double-width rule, and the double-width M4 wires of the root broke the
# deck's rule against even multiples of the minimum width (M4.W.3, 4,738
# markers). The top's tree keeps the plain width.
set tree_rule_levels none

# The tree's estimates put the top's registers 280 ps later than extraction
# does after routing, and the partitions' pins by up to 170 ps apart, so
# hold cells placed before routing went to the wrong paths (12% of the cell
# area). Hold, and setup on routed wires, are repaired in the ECO only, once
# the clock sinks have moved, on wires routed from scratch.
set open_extraction 1
set cts_hold_repair 0
set groute_hold_repair 0
set route_repair 0
set eco_fresh_wires 1

# Hold cells at the top pay for about 25 ps of on-chip variation on each
# port and partition path, over a tree of 290 ps at the fast corner. The
# kit's hold buffers, which the platform bars with every *xp* cell, give that
# delay in less area than BUFx2.
set freed_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# The ECO's last hold cells go on port paths whose window between setup at
# the slow corner and hold at the fast one is narrow. An HB3 cell gives 78 ps
# at the slow corner for about 20 at the fast one, and BUFx2 17 for 9.
set hold_cell BUFx2_ASAP7_75t_R
set hold_cell_delay 9.0           ;# ps at the fast corner, with a short wire

# CLOCK DISTRIBUTION
# The core clock comes down from the north pin to the hub, whose one net
# clocks the phase ring, scan_phase and the nine gates. Each partition's gate
# drives a trunk of three equal buffers and three equal legs to its
# partition's clock pin: half a column along the band, on to the mouth of the
# channel beside its column pair, and back to its column's centre. The eight
# trunks are mirror images of one another, so the partitions' pins line up at
# every corner. u_gate_top drives a pad of the same buffer and then the tree
# of the top's registers. The pad is set so that the mean of the top's
# registers comes the partition's own mean latency after the partition pins.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_legs 6                  ;# about 50 um each
set grant_legs 4                  ;# about 88 um each
# The grant stages' pad is of hold cells, whose delay at the fast corner is
# 40% of that at the slow one, against 70% for the trunk's buffers. With the
# pad in place of half the legs, a grant stage is clocked on the top's mean
# at the slow corner and about 10 ps before it at the fast one, which is
# where the MAC ready inputs' setup and hold windows lie.
set grant_pad_cell HB1xp67_ASAP7_75t_R
set hub_gate_cell ICGx4_ASAP7_75t_R
set partition_clock_pin clk
set partition_clock_skip {^(u_apb_bridge|u_reset/u_apb_sync)}   ;# on the APB clock

proc hub_group_add {inst group_name} {
  set group [[ord::get_db_block] findGroup $group_name]
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $group addInst $inst
}

proc clock_cell {name} {
  return [[ord::get_db_block] findInst $name]
}

proc gate_output_net {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  error "gate_output_net: nothing matches $pattern"
}

proc build_clock_trunks {} {
  global trunk_cell partition_clock_pin
  set block [ord::get_db_block]
  lassign [clock_hub] hub_x hub_y

  # GATES
  # An ICGx1 took 76 ps to drive the top's tree and 45 ps to drive a trunk,
  # so every gate takes the x4 cell of the same function.
  foreach inst [$block getInsts] {
    if {[string match u_shift_clock/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      replace_cell [$inst getName] $::hub_gate_cell
    }
  }

  # ROOT
  set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set hub [get_full_name [insert_buffer -buffer_cell $trunk_cell -net [get_nets clk_core] \
    -location [list $hub_x $hub_y] -buffer_name clock_hub -net_name clock_hub]]
  hub_group_add [clock_cell $hub] hub
  set root [get_full_name [insert_buffer -buffer_cell $trunk_cell -net [get_nets clk_core] \
    -location [list $hub_x [expr {$die_top - 3.0}]] -buffer_name clock_root -net_name clock_root]]
  hub_group_add [clock_cell $root] centre

  # The root's wire runs 150 um down the channel between columns 1 and 2,
  # where no buffer can stand, so it keeps to M7.
  if {[llength [info procs tool_net_layers]] > 0} {
    tool_net_layers [list [get_full_name [get_nets -of_objects [get_pins $root/Y]]]] M7
  }
  set trunk_cells [list $hub $root]

  # RING BRANCH
  # The ring and scan_phase are registers of the core like the others, so a
  # buffer of their own at the hub, with a pad behind it, brings them to the
  # top's register mean. The gates' enables then leave the ring late and are
  # taken early, at the hub, which the period easily allows.
  set ring_pins [lsearch -all -inline -regexp [lmap pin [all_registers -clock_pins] {get_full_name $pin}] {^u_shift_clock/(ring|scan_phase)}]
  set ring [get_full_name [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $ring_pins] \
    -location [list $hub_x $hub_y] -buffer_name clock_ringbuf -net_name clock_ringbuf]]
  hub_group_add [clock_cell $ring] hub
  lappend trunk_cells $ring

  # PARTITION TRUNKS
  set pitch [expr {[lindex [placed_box u_port2] 0] - [lindex [placed_box u_port0] 0]}]
  for {set port 0} {$port < 8} {incr port} {
    set side [expr {$port < 4 ? -1 : 1}]
    set pin [get_pins u_port$port/$partition_clock_pin]
    set box [[[[ord::get_db_block] findInst u_port$port] findITerm $partition_clock_pin] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set points [points_along [list [list $hub_x $hub_y] [list [expr {$hub_x + $side * $pitch}] $hub_y] \
      [list $pin_x $hub_y]] $::trunk_legs]
    lset points 0 0 [expr {$hub_x + $side * (0.54 + 0.54 * ($port % 4))}]
    set load $pin
    set index [llength $points]
    foreach point [lreverse $points] {
      incr index -1
      set name [expr {$index ? "clock_trunk${port}_$index" : "clock_trunk${port}_head"}]
      set cell [get_full_name [insert_buffer -buffer_cell $trunk_cell -load_pins $load -location $point \
        -buffer_name $name -net_name $name]]
      lappend trunk_cells $cell
      set load [get_pins $cell/A]
    }
    hub_group_add [clock_cell $cell] hub
  }
  set_dont_touch [get_cells $trunk_cells]
  foreach cell $trunk_cells {
    set_dont_touch [get_nets -of_objects [get_pins $cell/Y]]
  }

  # The test clock mux's input on the top's gated clock, for its own trunk
  # once the tree stands
  set mux [lindex [named_cells u_apb_mux] 0]
  set top_clock [gate_output_net u_shift_clock/u_gate_top.u_icg]
  foreach iterm [[clock_cell $mux] getITerms] {
    if {[$iterm getNet] eq $top_clock} {
      set ::apb_mux_pin $mux/[[$iterm getMTerm] getName]
    }
  }
  write_report clock_trunks.txt [join [lmap cell $trunk_cells {
    lassign [[clock_cell $cell] getLocation] x y
    format "%-24s %8.2f %8.2f" $cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
  }] \n]

  # The tree builder builds the top's registers' tree behind u_gate_top and
  # the APB registers' behind the test clock mux, and nothing else.
  return [list [[gate_output_net u_shift_clock/u_gate_top.u_icg] getName] \
               [[gate_output_net u_shift_clock/u_apb_mux.u_mux] getName]]
}

# APB TRUNK
# In test mode the test clock mux puts the APB registers on the top's gated
# clock. Fed from a leaf of the top's tree, they came 130 ps after the top's
# other registers. Once the tree stands, the mux's core clock input takes a
# trunk of its own from u_gate_top at the hub instead, with a pad that brings
# the APB registers to the top's mean.
proc build_apb_trunk {} {
  global trunk_cell
  lassign [clock_hub] hub_x hub_y
  set mux [lindex [named_cells u_apb_mux] 0]
  set top_clock [get_nets [[gate_output_net u_shift_clock/u_gate_top.u_icg] getName]]

  set load [get_pins $::apb_mux_pin]
  set leaf [get_nets -of_objects $load]
  disconnect_pin $leaf $load
  connect_pin $top_clock $load
  lassign [[clock_cell $mux] getLocation] mux_x mux_y
  set step [expr {($hub_x - [ord::dbu_to_microns $mux_x]) / 4.0}]
  set cells {}
  for {set index 0} {$index < 4} {incr index} {
    set cell [get_full_name [insert_buffer -buffer_cell $trunk_cell -load_pins $load \
      -location [list [expr {$hub_x - (3 - $index) * $step}] $hub_y] -buffer_name clock_apb$index -net_name clock_apb$index]]
    lappend cells $cell
    set load [get_pins $cell/A]
  }
  hub_group_add [clock_cell $cell] hub
  set_dont_touch [get_cells $cells]
  foreach cell $cells {
    set_dont_touch [get_nets -of_objects [get_pins $cell/Y]]
  }
}

# Once the tree stands, each grant stage's registers leave it for a trunk of
# their own, and the tree's buffers left with no load go.
proc build_grant_trunks {} {
  global trunk_cell
  set block [ord::get_db_block]
  lassign [clock_hub] hub_x hub_y
  set top_clock [get_nets [[gate_output_net u_shift_clock/u_gate_top.u_icg] getName]]
  set trunk_cells {}
  # GRANT STAGE TRUNKS
  # The grant stages face the MAC pins, whose inputs leave 280 ps inside for
  # setup and hold. Hung on the tree's own long hops, their registers came on
  # the top's mean at the slow corner and 20 to 35 ps after it at the fast
  # one, which cost the ready inputs about 80 ps of hold cells. Each grant
  # stage takes a trunk of its own instead: a buffer at the hub, four legs of
  # equal length along the middle band (going past its column and back where
  # it lies nearer the hub), one leg straight down over the bottom row, a
  # buffer in the middle of the stage and four leaf buffers, each among a
  # quarter of its registers. The tree builder balances every tree of the
  # core clock against the others, so it builds none of these.
  set stages {}
  set longest 0.0
  for {set port 0} {$port < 8} {incr port} {
    set box [lindex [[[$block findGroup egress$port] getRegion] getBoundaries] 0]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend stages [list $port $x $y]
    set longest [expr {max($longest, abs($x - $hub_x))}]
  }
  set descents {}
  foreach stage $stages {
    lassign $stage port x y
    set side [expr {$x < $hub_x ? -1 : 1}]
    set far [expr {$x + $side * ($longest - abs($x - $hub_x)) / 2.0}]
    set points [points_along [list [list $hub_x $hub_y] [list $far $hub_y] [list $x $hub_y]] $::grant_legs]
    lset points 0 0 [expr {$hub_x + $side * (0.54 + 0.54 * ($port % 4))}]
    set points [concat [list [list $x $y] [list $x $hub_y]] [lreverse $points]]
    set sinks {}
    foreach inst [$block getInsts] {
      set group [$inst getGroup]
      if {$group ne "NULL" && [$group getName] eq "egress$port" && [[$inst getMaster] isSequential]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isClocked]} {
            lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] [ord::dbu_to_microns [lindex [$inst getLocation] 0]]]
          }
        }
      }
    }
    set sinks [lsort -real -index 1 $sinks]
    foreach sink $sinks {
      set pin [get_pins [lindex $sink 0]]
      set net [get_nets -of_objects $pin]
      if {[get_full_name $net] ne [get_full_name $top_clock]} {
        disconnect_pin $net $pin
        connect_pin $top_clock $pin
      }
    }
    set leaves {}
    for {set quarter 0} {$quarter < 4} {incr quarter} {
      set members [lrange $sinks [expr {$quarter * [llength $sinks] / 4}] [expr {($quarter + 1) * [llength $sinks] / 4 - 1}]]
      set centre [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set name clock_grant${port}_leaf$quarter
      set cell [get_full_name [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
        -location [list $centre $y] -buffer_name $name -net_name $name]]
      hub_group_add [clock_cell $cell] egress$port
      lappend trunk_cells $cell
      lappend leaves $cell/A
    }
    set load [get_pins $leaves]
    set index 0
    foreach point $points {
      set name [expr {$index == [llength $points] - 1 ? "clock_grant${port}_head" : "clock_grant${port}_$index"}]
      set cell [get_full_name [insert_buffer -buffer_cell $trunk_cell -load_pins $load -location $point \
        -buffer_name $name -net_name $name]]
      if {$index == 0} {
        hub_group_add [clock_cell $cell] egress$port
      } elseif {$index == 1} {
        lappend descents [get_full_name [get_nets -of_objects [get_pins $cell/Y]]]
      }
      lappend trunk_cells $cell
      set load [get_pins $cell/A]
      incr index
    }
    hub_group_add [clock_cell $cell] hub
  }

  # The leg down over the bottom row has no room for a buffer, so it keeps to
  # M7, whose resistance is two thirds of the lower layers'.
  if {[llength [info procs tool_net_layers]] > 0} {
    tool_net_layers $descents M7
  }

  # Tree buffers that drive nothing now
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1)} {
          lappend idle $inst
        }
      }
    }
    if {[llength $idle] == 0} {
      break
    }
    foreach inst $idle {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      if {$output ne "" && $output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
  puts "grant stage trunks: $removed tree buffers left idle and removed"

  # One buffer drives the eight trunk heads, so that their pad leaves the
  # load on the other branches as it is.
  lassign [clock_hub] hub_x hub_y
  set heads [get_pins [lmap port {0 1 2 3 4 5 6 7} {string cat [lindex [named_cells clock_grant${port}_head] 0] /A}]]
  set cell [get_full_name [insert_buffer -buffer_cell $trunk_cell -load_pins $heads \
    -location [list $hub_x $hub_y] -buffer_name clock_grant_root -net_name clock_grant_root]]
  hub_group_add [clock_cell $cell] hub
  lappend trunk_cells $cell
  set_dont_touch [get_cells $trunk_cells]
  foreach cell $trunk_cells {
    set_dont_touch [get_nets -of_objects [get_pins $cell/Y]]
  }

  # The gate drove the tree's root and ten trunk heads with a 115 ps edge,
  # which the late and early timing of every top register then drew apart.
  # One buffer beside it drives them all.
  set cell [get_full_name [insert_buffer -buffer_cell $trunk_cell -net $top_clock \
    -location [list $hub_x $hub_y] -buffer_name clock_top -net_name clock_top]]
  hub_group_add [clock_cell $cell] hub
  set_dont_touch [get_cells $cell]
}

proc gate_net_name {pattern} {
  return [get_nets [[gate_output_net $pattern] getName]]
}

# CLOCK PAD
# Means at the slow corner: the top's own registers on the core clock, apart
# from the grant stages or of them alone, and the partitions' clock pins.
proc top_register_mean {{grant_stages 0} {property arrival_max_rise}} {
  global partition_clock_skip
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
        || [regexp $partition_clock_skip [$inst getName]] || [string match u_shift_clock/* [$inst getName]]} {
      continue
    }
    set group [$inst getGroup]
    set in_stage [expr {$group ne "NULL" && [string match egress* [$group getName]]}]
    if {$in_stage == $grant_stages} {
      lappend arrivals [get_property $pin $property]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc partition_pin_mean {} {
  global partition_clock_pin
  set arrivals [lmap port {0 1 2 3 4 5 6 7} {get_property [get_pins u_port$port/$partition_clock_pin] arrival_max_rise}]
  set sorted [lsort -real $arrivals]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / 8.0}] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

proc partition_inside_mean {} {
  global partition_master
  foreach lef [split $::env(MACRO_LEFS)] {
    if {[file rootname [file tail $lef]] eq $partition_master} {
      set in [open [file join [file dirname $lef] ${partition_master}_latency_slow.txt]]
      regexp -line {^mean ([0-9.]+)} [read $in] -> inside
      close $in
      return $inside
    }
  }
  error "partition_inside_mean: no view of $partition_master"
}

# Points that split a path of straight legs into equal parts, its start first
proc points_along {waypoints parts} {
  set lengths {}
  set total 0.0
  foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set points {}
  for {set part 0} {$part < $parts} {incr part} {
    set along [expr {$total * $part / $parts}]
    set index 0
    while {$index < [llength $lengths] - 1 && $along > [lindex $lengths $index]} {
      set along [expr {$along - [lindex $lengths $index]}]
      incr index
    }
    lassign [lindex $waypoints $index] x0 y0
    lassign [lindex $waypoints [expr {$index + 1}]] x1 y1
    set length [lindex $lengths $index]
    set fraction [expr {$length > 0 ? $along / $length : 0.0}]
    lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
  }
  return $points
}

# Cells by the start of their name within their module
proc named_cells {prefix} {
  return [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match ${prefix}* [file tail [$inst getName]]] ? [$inst getName] : [continue]}
  }]]
}

# A pad buffer at the hub, before the given load pins
proc add_pad {prefix loads {cell_type ""}} {
  if {$cell_type eq ""} {
    set cell_type $::trunk_cell
  }
  lassign [clock_hub] hub_x hub_y
  set kept [lsearch -all -inline -glob [lmap pin $loads {get_full_name [get_cells -of_objects $pin]}] *clock_*]
  set kept_nets [lsort -unique [lsearch -all -inline -glob [lmap pin $loads {get_full_name [get_nets -of_objects $pin]}] *clock_*]]
  foreach name $kept {
    unset_dont_touch [get_cells $name]
  }
  foreach name $kept_nets {
    unset_dont_touch [get_nets $name]
  }
  set cell [get_full_name [insert_buffer -buffer_cell $cell_type -load_pins $loads \
    -location [list $hub_x $hub_y] -buffer_name $prefix -net_name $prefix]]
  foreach name $kept {
    set_dont_touch [get_cells $name]
  }
  foreach name $kept_nets {
    set_dont_touch [get_nets $name]
  }
  hub_group_add [clock_cell $cell] hub
  set_dont_touch [get_cells $cell]
}

# The resizer keeps buffers on clock nets, so a pad is taken out by hand: its
# loads go back to its input net.
proc remove_pad {cell} {
  set input [get_nets -of_objects [get_pins $cell/A]]
  set output [get_nets -of_objects [get_pins $cell/Y]]
  set kept_input [string match *clock_* [get_full_name $input]]
  if {$kept_input} {
    unset_dont_touch $input
  }
  unset_dont_touch $output
  foreach pin [get_pins -of_objects $output -filter "direction == input"] {
    set load [get_full_name [get_cells -of_objects $pin]]
    set kept [string match *clock_* $load]
    if {$kept} {
      unset_dont_touch [get_cells $load]
    }
    disconnect_pin $output $pin
    connect_pin $input $pin
    if {$kept} {
      set_dont_touch [get_cells $load]
    }
  }
  unset_dont_touch [get_cells $cell]
  delete_instance [get_cells $cell]
  delete_net $output
  if {$kept_input} {
    set_dont_touch $input
  }
}

# Register clock pins that a cell's output reaches through buffers
proc clock_sinks_behind {cell} {
  set sinks {}
  set nets [list [[lindex [lmap iterm [[clock_cell $cell] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# One pad buffer more or less at a time, until the top's register mean lies
# within half a buffer of the partition pins plus the partition's own mean
# latency, and the ring within half a buffer of the top's mean. The top's
# pad sits behind u_gate_top; where the top is late with no pad to take
# away, each trunk takes a pad instead.
proc align_clock_sinks {round} {
  set inside [partition_inside_mean]
  set ring_pins [get_pins [lsearch -all -inline -regexp [lmap pin [all_registers -clock_pins] {get_full_name $pin}] \
    {^u_shift_clock/(ring|scan_phase)}]]
  set apb_pins [get_pins [clock_sinks_behind [lindex [named_cells u_apb_mux] 0]]]
  set lines {}
  set step 17.0                   ;# ps, one pad buffer
  for {set pass 0} {$pass < 40} {incr pass} {
    lassign [partition_pin_mean] pins spread
    set mean [top_register_mean]
    set ring [mean_arrival $ring_pins]
    set apb [mean_arrival $apb_pins]
    set grant [top_register_mean 1]
    set grant_gap [expr {$mean - $grant}]
    set gap [expr {$pins + $inside - $mean}]
    set ring_gap [expr {$mean - $ring}]
    set apb_gap [expr {$mean - $apb}]
    set top_pads [named_cells clock_pad]
    set trunk_pads [named_cells clock_trunk_pad0]
    set ring_pads [named_cells clock_ring_pad]
    set apb_pads [named_cells clock_apb_pad]
    set grant_pads [named_cells clock_grant_pad]
    lappend lines [format "pass %2d: partition pins %6.1f ps (spread %4.1f), top registers %6.1f ps, aim %6.1f ps, ring %6.1f ps, APB registers %6.1f ps, grant stages %6.1f ps; pads: top %d, trunk %d, ring %d, APB %d, grant %d" \
      $pass $pins $spread $mean [expr {$pins + $inside}] $ring $apb $grant [llength $top_pads] [llength $trunk_pads] [llength $ring_pads] [llength $apb_pads] [llength $grant_pads]]
    if {$gap >= $step / 2.0 && [llength $trunk_pads] > 0} {
      foreach port {0 1 2 3 4 5 6 7} {
        remove_pad [lindex [named_cells clock_trunk_pad$port] end]
      }
    } elseif {$gap >= $step / 2.0} {
      add_pad clock_pad [get_pins -of_objects [gate_net_name u_shift_clock/u_gate_top.u_icg] -filter "direction == input"]
    } elseif {$gap <= -$step / 2.0 && [llength $top_pads] > 0} {
      remove_pad [lindex $top_pads end]
    } elseif {$gap <= -$step / 2.0} {
      foreach port {0 1 2 3 4 5 6 7} {
        add_pad clock_trunk_pad$port [get_pins [lindex [named_cells clock_trunk${port}_head] 0]/A]
      }
    } elseif {$ring_gap >= $step / 2.0} {
      add_pad clock_ring_pad [get_pins [lindex [named_cells clock_ringbuf] 0]/A]
    } elseif {$ring_gap <= -$step / 2.0 && [llength $ring_pads] > 0} {
      remove_pad [lindex $ring_pads end]
    } elseif {$apb_gap >= $step / 2.0} {
      add_pad clock_apb_pad [get_pins [lindex [named_cells clock_apb3] 0]/A]
    } elseif {$apb_gap <= -$step / 2.0 && [llength $apb_pads] > 0} {
      remove_pad [lindex $apb_pads end]
    } else {
      break
    }
    if {[info exists ::pad_estimate] && $::pad_estimate} {
      estimate_parasitics -placement
    }
  }

  # GRANT STAGE PAD
  # A MAC ready input's setup at the slow corner gains what its register's
  # clock comes later there, and its hold at the fast corner costs about 2.3
  # times at the slow corner what the clock comes later there. The pad count
  # that scores best, with the grant stages within 30 ps of the top's mean at
  # both corners, stays.
  set scores {}
  foreach pads {0 1 2 3} {
    while {[llength [named_cells clock_grant_pad]] > $pads} {
      remove_pad [lindex [named_cells clock_grant_pad] end]
    }
    while {[llength [named_cells clock_grant_pad]] < $pads} {
      add_pad clock_grant_pad [get_pins [lindex [named_cells clock_grant_root] 0]/A] $::grant_pad_cell
    }
    if {[info exists ::pad_estimate] && $::pad_estimate} {
      estimate_parasitics -placement
    }
    set slow [expr {[top_register_mean 1] - [top_register_mean 0]}]
    set fast [expr {[top_register_mean 1 arrival_min_rise] - [top_register_mean 0 arrival_min_rise]}]
    set score [expr {$slow - 2.3 * $fast}]
    set within [expr {abs($slow) <= 30.0 && abs($fast) <= 30.0}]
    lappend lines [format "grant stage pad of %d: %+.1f ps from the top's mean at the slow corner, %+.1f ps at the fast one, score %.1f%s" \
      $pads $slow $fast $score [expr {$within ? "" : ", outside 30 ps"}]]
    if {$within} {
      lappend scores [list $pads $score]
    }
  }
  set best [expr {[llength $scores] ? [lindex [lsort -real -decreasing -index 1 $scores] 0 0] : 0}]
  while {[llength [named_cells clock_grant_pad]] > $best} {
    remove_pad [lindex [named_cells clock_grant_pad] end]
  }
  lappend lines "grant stage pad of $best kept"
  write_report clock_pad_$round.txt [join $lines \n]
}
