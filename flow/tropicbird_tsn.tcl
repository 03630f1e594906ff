set top tropicbird_tsn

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
# The group clock gates stay beside the phase ring in the west band. Placed
# at their partitions, 600 um from the ring, their enables missed by 1.7 ns
# once the tree had put the gates early for the partitions' own tree delay.
set west_units {u_apb_bridge[/.]* u_global_regs[/.]* u_reset[/.]* u_shift_clock[/.]*}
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
# and north of the rows and west of them. A band holds a row of slices along
# the partition edge, sized from the area of the largest slice, and a lane
# sized from the wires that run along it. The north band also holds the
# centre block under the enqueue and time pins.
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
  set area [dict create west 0.0 centre 0.0 free 0.0]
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

  # Wires along each band: nets that reach a slice of the row and anything
  # that is not in that slice.
  set along [dict create north 0 middle 0 south 0]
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
    foreach {band pattern} {north {band[1357]} middle {band[0246]} south egress*} {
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

  set band_size [dict create \
    north_slice $slice north_lane [lane_height [dict get $along north]] north_centre $centre_height \
    middle_slice $slice middle_lane [lane_height [dict get $along middle]] \
    south_slice $egress_slice south_lane [lane_height [dict get $along south]]]
  set halo $::row_halo_y
  dict set band_size north [expr {$halo + $slice + [dict get $band_size north_lane] + $centre_height}]
  dict set band_size middle [expr {2 * $halo + $slice + [dict get $band_size middle_lane]}]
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
    lappend lines [format "  %-6s band      %8.2f um: slices %.2f um, lane %.2f um for %d wires along it" \
      $band [dict get $band_size $band] [dict get $band_size ${band}_slice] [dict get $band_size ${band}_lane] [dict get $along $band]]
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
# MAC pins run in port order from west to east.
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
    place_macro -macro_name [$inst getName] -orientation R0 -location [partition_origin $port]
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
  if {[regexp {^(enq_|ptp_)} $name]} {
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
  set middle [north_centre]
  set from [expr {$middle - $north_span / 2.0}]
  set to [expr {$middle + $north_span / 2.0}]
  set_io_pin_constraint -pin_names [dict get $groups north] -region top:$from-$to
  # The core reset pin clears the grant stages' synchronizers along the south
  # band asynchronously, so it stands at the south end of the west edge. Mid
  # way up, its tree ran along the bands twice and missed by 850 ps.
  set south [list $core_lly [expr {$core_lly + [dict get $band_size south]}]]
  set_io_pin_constraint -pin_names rst_core_n -region left:[join $south -]
  set_io_pin_constraint -pin_names [lsearch -all -inline -not [dict get $groups west] rst_core_n] -region left:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# REGIONS
# Every group is fenced. The band slices lie along the partition edges, the
# grant stages along the south pins, and the lanes between them stay open for
# the repeaters of the wires that pass.
proc region_boxes {} {
  global core_llx core_lly core_urx core_ury band_size partition_width partition_height centre_width
  set boxes [dict create]
  set west_edge [expr {$core_llx + [dict get $band_size west]}]
  dict set boxes west [list $core_llx $core_lly $west_edge $core_ury]
  for {set port 0} {$port < 8} {incr port} {
    lassign [placed_box u_port$port] x0 y0 x1 y1
    set band [expr {$port % 2 ? "north" : "middle"}]
    set top [expr {$y1 + $::row_halo_y + [dict get $band_size ${band}_slice]}]
    dict set boxes band$port [list $x0 $y1 $x1 $top]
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
set clock_layers M4-M7
set partition_layers {M1 M2 M3 M4 M5 M6}

# POWER
# VDD and VSS bumps stand 50 um apart for each net, so the M9 and M8 straps
# alternate every 25 um; M7 straps join M8 to every partition's M6 straps.
set rail_width 0.018
set m5_strap {width 0.216 spacing 0.24 pitch 5.4}
set m6_strap {width 0.288 spacing 0.32 pitch 10.8}
set m7_strap {width 0.544 spacing 0.576 pitch 10.8}
set m8_strap {width 1.6 spacing 23.4 pitch 50.0}
set m9_strap {width 1.6 spacing 23.4 pitch 50.0}

# Rails in the bands, M5 and M6 straps that bring them up, M7 straps over the
# whole core, which also meet each partition's M6 straps, and M8 and M9 straps
# under the bumps.
proc define_grid {} {
  global rail_width m5_strap m6_strap m7_strap m8_strap m9_strap partition_master
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  foreach {layer strap offset} [list M5 $m5_strap 1.0 M6 $m6_strap 2.0 M7 $m7_strap 3.0 M8 $m8_strap 12.5 M9 $m9_strap 12.5] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
      -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset $offset
  }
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
set tree_root BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_layer M5
set tree_skew 40                  ;# ps
set tree_slew 45                  ;# ps at the slow corner, for 60 ps at the typical one
set hold_margin 10                ;# ps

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

# Clock sinks that the ECO aligns, the nets of the core clock's own tree
# that it may tap, and the registers whose clock does not come from the core
# clock's tree when the mean is taken.
set partition_clock_pin clk
set direct_clock_sinks {^u_shift_clock/(ring|scan_phase)}
set tap_net_pattern {^clknet_.*clk_core$}
set tap_reach 80.0                ;# um
set partition_clock_skip {^(u_apb_bridge|u_reset/u_apb_sync)}

# CLOCK SINK ALIGNMENT
# The tree reaches the group clock gates, the phase ring and scan_phase from
# a ladder of buffers beside the gates in the west band, one tap per step of
# about 25 ps. It chose the taps on its own estimates, and after routing the
# partitions' clock pins lay 280 to 580 ps, and the ring 200 ps after the
# other registers. Against extracted wires at the slow corner each of these
# sinks moves to the tap that brings it closest to its aim:
# - a partition's clock gate, so that the pin comes the view's register
#   latency before the mean of the top's own registers;
# - the ring and scan_phase, to that mean, since scan_phase drives a port.
# Only taps near the sink are taken, so no long wire is made.
proc clock_sink_aims {} {
  global partition_master partition_clock_pin direct_clock_sinks
  set latency_file ""
  foreach lef [split $::env(MACRO_LEFS)] {
    if {[file rootname [file tail $lef]] eq $partition_master} {
      set latency_file [file join [file dirname $lef] ${partition_master}_latency_slow.txt]
    }
  }
  set in [open $latency_file]
  regexp -line {^mean ([0-9.]+)} [read $in] -> inside
  close $in

  # {sink iterm, pin whose arrival is aimed, offset before the mean}
  set aims {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set gate [clock_gate_of [$inst findITerm $partition_clock_pin]]
      lappend aims [list $gate [$inst getName]/$partition_clock_pin $inside]
    } elseif {[regexp $direct_clock_sinks [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
          lappend aims [list $iterm [$inst getName]/[[$iterm getMTerm] getName] 0.0]
        }
      }
    }
  }
  return $aims
}

# The clock input of the gate that drives a pin through buffers
proc clock_gate_of {iterm} {
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "clock_gate_of: no gate drives [[$iterm getInst] getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver findITerm CLK]
    }
    if {![string match BUF* $master]} {
      error "clock_gate_of: $master drives the clock of [[$iterm getInst] getName]"
    }
    set iterm [$driver findITerm A]
  }
}

proc top_register_mean {skip} {
  global partition_clock_skip
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
        || [regexp $partition_clock_skip [$inst getName]] || [lsearch -exact $skip [get_full_name $pin]] >= 0} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Nets of the core clock's own tree, ahead of every gate, with the arrival at
# their driver's output and its place
proc clock_taps {} {
  global tap_net_pattern
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp $tap_net_pattern [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set box [[$iterm getInst] getBBox]
        set output [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend taps [list $net [get_property $output arrival_max_rise] [$box xMin] [$box yMin]]
      }
    }
  }
  return $taps
}

proc align_clock_sinks {round} {
  global tap_reach
  set aims [clock_sink_aims]
  set aimed [lmap aim $aims {lindex $aim 1}]
  set top_mean [top_register_mean $aimed]
  set taps [clock_taps]
  set reach [ord::microns_to_dbu $tap_reach]
  set lines [list [format "round %s: top registers at %.1f ps on the mean, %d taps" $round $top_mean [llength $taps]]]
  foreach aim $aims {
    lassign $aim sink name offset
    set pin_arrival [get_property [get_pins $name] arrival_max_rise]
    set sink_pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    set sink_arrival [get_property $sink_pin arrival_max_rise]
    set wanted [expr {$sink_arrival - ($pin_arrival - ($top_mean - $offset))}]
    lassign [[$sink getInst] getLocation] x y
    set best ""
    set best_gap [expr {abs($sink_arrival - $wanted)}]
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} {
        continue
      }
      if {abs($arrival - $wanted) < $best_gap - 1.0} {
        set best $tap
        set best_gap [expr {abs($arrival - $wanted)}]
      }
    }
    set result "stays"
    if {$best ne "" && [lindex $best 0] ne [$sink getNet]} {
      disconnect_pin [get_nets -of_objects $sink_pin] $sink_pin
      connect_pin [get_nets [[lindex $best 0] getName]] $sink_pin
      set result [format "moves to %s at %.1f ps" [[lindex $best 0] getName] [lindex $best 1]]
    }
    lappend lines [format "%-36s %6.1f ps, aim %6.1f ps; its clock sink %6.1f ps, wanted %6.1f ps: %s" \
      $name $pin_arrival [expr {$top_mean - $offset}] $sink_arrival $wanted $result]
  }
  write_report eco_clock_sinks_$round.txt [join $lines \n]
}
