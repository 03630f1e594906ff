set top tropicbird_tsn

# FLOORPLAN
set partition_master tsn_port
set channel_width 6.48            ;# between partitions of a row, no logic, 12 um at most
set band_utilization 0.5          ;# the bands' own logic with its buffers
set buffer_growth 0.15
set least_band 10.8               ;# 40 rows
set least_west_band 21.6          ;# rows beside the partitions keep 14 um past the halo, for taps
set core_margin 1.08
set tap_distance 25.0
set utilization_range {0.5 0.95}  ;# partitions count in full

# BANDS
# The first pattern that matches a cell's name gives its band. The middle band
# is left open: distribution stages of the bottom row, the group clock gates
# and every buffer that no band takes go there.
set band_patterns {
  middle {u_time_dist.time_row\[0\]* u_shift_clock.g_group*}
  north  {u_enq_ingress.* u_time_dist.* u_cfg_dist.*}
  south  {u_mac_egress.*}
  west   {u_apb_bridge.* u_global_regs.* u_quarantine.* u_reset.* u_shift_clock.*}
}
set closed_bands {north south west}

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4

# ROUTING
# The top row's MAC wires run south over the bottom row on M7.
set signal_layers M2-M7
set top_signal_layer M7

# POWER
# VDD and VSS bumps stand 50 um apart for each net, so the M9 and M8 straps
# alternate every 25 um; M7 straps join M8 to every partition's M6 straps.
set rail_width 0.018
set m5_strap {width 0.216 spacing 0.24 pitch 5.4}
set m6_strap {width 0.288 spacing 0.32 pitch 10.8}
set m7_strap {width 0.544 spacing 0.576 pitch 10.8}
set m8_strap {width 1.6 spacing 23.4 pitch 50.0}
set m9_strap {width 1.6 spacing 23.4 pitch 50.0}

# SCAN
# The reset synchronizers have asynchronous flops, which no scan flop replaces.
# The four-phase ring makes the shift clocks and stays out of the chains.
set non_scan_patterns {u_shift_clock.ring* u_reset.u_*_sync.*}

# PLACEMENT
set place_density 0.6

# OUTLINE
proc band_of {name} {
  foreach {band patterns} $::band_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $band
      }
    }
  }
  return middle
}

# Two rows of four partitions with narrow channels, a west band for the
# register, reset and test logic, and bands south, between and north of the
# rows, each sized from the area of the units it holds.
proc core_size {} {
  global partition_master channel_width band_utilization buffer_growth least_band least_west_band partition_width partition_height band_size
  set master [[ord::get_db] findMaster $partition_master]
  set partition_width [ord::dbu_to_microns [$master getWidth]]
  set partition_height [ord::dbu_to_microns [$master getHeight]]
  set area [dict create west 0.0 north 0.0 middle 0.0 south 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set area [band_of [$inst getName]] [expr {[dict get $area [band_of [$inst getName]]] + [master_area [$inst getMaster]]}]
  }
  set row_width [expr {4 * $partition_width + 3 * $channel_width}]
  set band_size [dict create]
  foreach band {north middle south} {
    dict set band_size $band [expr {max($least_band, [dict get $area $band] * (1.0 + $buffer_growth) / ($band_utilization * $row_width))}]
  }
  set height [expr {2 * $partition_height + [dict get $band_size north] + [dict get $band_size middle] + [dict get $band_size south]}]
  dict set band_size west [expr {max($least_west_band, [dict get $area west] * (1.0 + $buffer_growth) / ($band_utilization * $height))}]
  set width [expr {$row_width + [dict get $band_size west]}]
  foreach band {north middle south west} {
    dict set band_size $band [expr {ceil([dict get $band_size $band] / 0.27) * 0.27}]
  }
  set height [expr {2 * $partition_height + [dict get $band_size north] + [dict get $band_size middle] + [dict get $band_size south]}]
  set width [expr {ceil($row_width / 0.054) * 0.054 + [dict get $band_size west]}]

  write_report floorplan_size.txt [format {core size of %s
  partition            %8.2f um x %.2f um
  channels             %8.2f um, three in a row
  west band            %8.2f um wide for %.1f um2 of cells
  north band           %8.2f um high for %.1f um2
  middle band          %8.2f um high for %.1f um2
  south band           %8.2f um high for %.1f um2
  bands at %.0f%% with %.0f%% buffers to come
  core                 %8.2f um x %.2f um} \
    [[ord::get_db_block] getName] $partition_width $partition_height $channel_width \
    [dict get $band_size west] [dict get $area west] [dict get $band_size north] [dict get $area north] \
    [dict get $band_size middle] [dict get $area middle] [dict get $band_size south] [dict get $area south] \
    [expr {100 * $band_utilization}] [expr {100 * $buffer_growth}] $width $height]
  return [list $width $height]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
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
  global partition_master
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    regexp {(\d+)$} [$inst getName] -> port
    place_macro -macro_name [$inst getName] -orientation R0 -location [partition_origin $port]
    $inst setPlacementStatus FIRM
  }

  # Channels between partitions carry wires only.
  global partition_width partition_height channel_width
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

# Enqueue and time north, each port's MAC pins south under its column, all else west.
proc pin_side_wanted {name} {
  if {[regexp {^(enq_|ptp_)} $name]} {
    return north
  } elseif {[string match mac_* $name]} {
    return south
  }
  return west
}
set pin_sides 1

proc place_ports {} {
  global partition_width pin_layer_vertical pin_layer_horizontal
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
  set_io_pin_constraint -pin_names [dict get $groups north] -region top:*
  set_io_pin_constraint -pin_names [dict get $groups west] -region left:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# Closed regions for the north, south and west bands.
proc make_regions {} {
  global closed_bands core_llx core_lly core_urx core_ury band_size
  set block [ord::get_db_block]
  set west_edge [expr {$core_llx + [dict get $band_size west]}]
  set boxes [dict create \
    west [list $core_llx $core_lly $west_edge $core_ury] \
    south [list $west_edge $core_lly $core_urx [expr {$core_lly + [dict get $band_size south]}]] \
    north [list $west_edge [expr {$core_ury - [dict get $band_size north]}] $core_urx $core_ury]]
  foreach band $closed_bands {
    set region [odb::dbRegion_create $block $band]
    odb::dbBox_create $region {*}[lmap value [dict get $boxes $band] {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $band]
    set count 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [band_of [$inst getName]] eq $band} {
        $group addInst $inst
        incr count
      }
    }
    puts "band $band: $count cells in [join [dict get $boxes $band] { }]"
  }
}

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
