set top tsn_port

# FLOORPLAN
set aspect_ratio 1.6              ;# core width over height
set target_utilization 0.63       ;# on the final layout, SRAMs included
set buffer_growth 0.067           ;# tree, repair and hold buffers after the scan swap, as routed
set core_margin 1.08              ;# die edge to core, four rows
set utilization_ceiling 0.64      ;# on a held core, the target's upper bound

# The core is held at release 1.1's 444 rows, with three sites more than its
# width, since the top's floorplan and the chip's outline are built on it and
# the die may not exceed 23,700 um2. On release 1.1's exact core the top's
# tree builder gave its registers a tree of 32 levels (record r19). A later
# netlist only reports the core that 63% would give, and its estimate on the
# held core must stay within one point of the target.
set held_core {192.024 119.880}
set tap_distance 25.0

# SRAMS
set sram_master fakeram_256x64
set copy_sides {u_copy_a west u_copy_b east}
set sram_pin_channel 6.48         ;# routing only, 139 signal pins on M4
set sram_halo 1.08

# PINS
set south_pins {mac_grant_valid mac_grant_ready mac_grant_data*}
set south_span 48.0               ;# middle of the south edge
set pin_layer_vertical M5
set pin_layer_horizontal M4

# ROUTING
set signal_layers M2-M6
set top_signal_layer M6
set clock_layers M4-M6

# POWER
set rail_width 0.018
set m5_strap {width 0.216 spacing 0.24 pitch 5.4}
set m6_strap {width 0.288 spacing 0.32 pitch 10.8}

# SCAN
# Partition flops are all scan flops: its reset comes synchronous from the top.
set non_scan_patterns {}
set sync_first_stages {}
set scan_test_clock_pins {}
set scan_group_names {}
set scan_chain_ports {0 1 2 3}

# Copy A's flops take chains 0 and 1, copy B's chains 2 and 3, so no chain
# joins the copies. The shared flops between them fill the west chains first,
# by their place from west to east, and all four chains come out equal.
proc scan_sets {flops} {
  set sides [dict create u_copy_a {} u_copy_b {}]
  set shared {}
  foreach inst $flops {
    if {[regexp {^(u_copy_[ab])/} [$inst getName] -> copy]} {
      dict lappend sides $copy $inst
    } else {
      lappend shared [list $inst [lindex [scan_centre $inst] 0]]
    }
  }
  set half [expr {([llength $flops] + 1) / 2}]
  foreach item [lsort -integer -index 1 $shared] {
    set side [expr {[llength [dict get $sides u_copy_a]] < $half ? "u_copy_a" : "u_copy_b"}]
    dict lappend sides $side [lindex $item 0]
  }
  return [list [lrange $::scan_chain_ports 0 1] [dict get $sides u_copy_a] [lrange $::scan_chain_ports 2 3] [dict get $sides u_copy_b]]
}

proc scan_partition_ports {} {
  return {}
}

# OUTLINE
# Scanned cell area, plus the buffers still to come, plus taps and SRAMs, at
# the target utilization and aspect ratio.
proc core_size {} {
  global aspect_ratio target_utilization buffer_growth tap_distance sram_master sram_pin_channel sram_halo copy_sides
  global held_core utilization_ceiling
  set cells 0.0
  set scan_growth 0.0
  set srams 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set srams [expr {$srams + $area}]
      continue
    }
    set cells [expr {$cells + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} {
      set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavor]
      set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
      incr flops
    }
  }
  set final_cells [expr {($cells + $scan_growth) * (1.0 + $buffer_growth)}]

  # SRAM rows
  set sram [[ord::get_db] findMaster $sram_master]
  set srams_per_copy [expr {round($srams / [master_area $sram] / ([llength $copy_sides] / 2))}]
  set sram_span [expr {2 * $srams_per_copy * ([ord::dbu_to_microns [$sram getWidth]] + $sram_pin_channel)}]
  set sram_rows [expr {ceil(([ord::dbu_to_microns [$sram getHeight]] + $sram_halo) / 0.27)}]

  # Taps: an end cap at each end of a row and, with alternate rows offset,
  # one tap each two tap distances along it. Rows beside the SRAMs run only
  # between the two SRAM rows. The taps follow the outline, so a second pass.
  # The height is whole rows, so the width takes what rounding leaves.
  set tap_area [master_area [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]]
  set taps 0.0
  for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($final_cells + $taps + $srams) / $target_utilization}]
    set rows [expr {round(sqrt($core_area / $aspect_ratio) / 0.27)}]
    set height [expr {$rows * 0.27}]
    set width [expr {$core_area / $height}]
    set row_length [expr {$rows * $width - $sram_rows * $sram_span}]
    set taps [expr {(2 * $rows + $row_length / (2 * $tap_distance)) * $tap_area}]
  }

  # Both rows of SRAMs, with their channels and a channel's width of logic
  # between them, must fit side by side.
  set least_width [expr {$sram_span + 2 * $sram_pin_channel}]
  if {$width < $least_width} {
    puts "core width held at $least_width um, the width of the SRAM rows"
    set width $least_width
    set height [expr {$core_area / $width}]
  }

  set report [format {core size of %s
  synthesized cells    %9.1f um2
  scan swap            %9.1f um2 (%d flops)
  buffers to come      %9.1f um2 (%.1f%%)
  taps                 %9.1f um2
  SRAMs                %9.1f um2
  sum                  %9.1f um2
  core at %.0f%%         %9.1f um2
  core                 %9.2f um x %.2f um (%.2f:1)} \
    [[ord::get_db_block] getName] $cells $scan_growth $flops \
    [expr {$final_cells - $cells - $scan_growth}] [expr {100 * $buffer_growth}] \
    $taps $srams [expr {$final_cells + $taps + $srams}] \
    [expr {100 * $target_utilization}] $core_area $width $height $aspect_ratio]

  if {[info exists held_core]} {
    lassign $held_core width height
    set estimate [expr {($final_cells + $taps + $srams) / ($width * $height)}]
    append report [format "\n  held core            %9.2f um x %.2f um, %.1f%% by the same estimate" \
      $width $height [expr {100 * $estimate}]]
  }
  write_report floorplan_size.txt $report
  if {[info exists held_core]} {
    if {$estimate > $utilization_ceiling} {
      error [format "the netlist needs %.1f%% of the held core, over %.0f%%" [expr {100 * $estimate}] [expr {100 * $utilization_ceiling}]]
    }
  }
  return [list $width $height]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Each copy's SRAMs stand side by side along the south edge of its half, with
# their pin edge towards the middle, and a routing channel beside each pin edge.
# Copy A's are mirrored so that their pins, on the west edge of the cell, face east.
proc place_macros {} {
  global copy_sides sram_master sram_pin_channel core_llx core_lly core_urx
  foreach {copy side} $copy_sides {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $sram_master && [string match $copy/* [$inst getName]]} {
        lappend srams [$inst getName]
      }
    }
    set index 0
    foreach name [lsort $srams] {
      set inst [[ord::get_db_block] findInst $name]
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      set step [expr {$index * ($width + $sram_pin_channel)}]
      if {$side eq "west"} {
        place_macro -macro_name $name -orientation MY -location [list [expr {$core_llx + $step}] $core_lly]
      } else {
        place_macro -macro_name $name -orientation R0 -location [list [expr {$core_urx - $width - $step}] $core_lly]
      }
      $inst setPlacementStatus FIRM
      incr index
    }
  }
}

# Rows stop a pin channel short of every SRAM side, so the channels hold
# wires only, and a halo short of their north edge.
set row_halo_x $sram_pin_channel
set row_halo_y $sram_halo

# MAC pins in the middle of the south edge, in bit order, and the clock in
# the middle of the north edge; all others north.
proc place_ports {} {
  global south_pins south_span core_llx core_urx pin_layer_vertical pin_layer_horizontal
  set south {}
  foreach pattern $south_pins {
    foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_name $object}]] {
      lappend south $port
    }
  }
  set north {}
  foreach port [lmap object [get_ports *] {get_name $object}] {
    if {$port ni $south && $port ne "clk"} {
      lappend north $port
    }
  }
  set middle [expr {($core_llx + $core_urx) / 2.0}]

  # The top feeds all eight copies from one balanced tree to this point.
  set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle $die_top] -force_to_die_boundary

  set from [expr {$middle - $south_span / 2.0}]
  set to [expr {$middle + $south_span / 2.0}]
  set_io_pin_constraint -pin_names $south -region bottom:$from-$to
  set_io_pin_constraint -pin_names $south -group -order
  set_io_pin_constraint -pin_names $north -region top:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# Each copy's cells stay in their half. The regions are fences, as
# legalization treats them anyway, so a strip down the middle, sized from the
# area of the boundary registers and the comparator, stays open for them and
# for the buffers of the ports.
proc make_regions {} {
  global copy_sides core_llx core_lly core_urx core_ury buffer_growth target_utilization sram_pin_channel
  set block [ord::get_db_block]
  set shared 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set in_copy 0
    foreach {copy side} $copy_sides {
      if {[string match $copy/* [$inst getName]]} {
        set in_copy 1
      }
    }
    if {!$in_copy} {
      set shared [expr {$shared + [master_area $master]}]
    }
  }
  set height [expr {$core_ury - $core_lly}]
  set strip [expr {max(2 * $sram_pin_channel, $shared * (1.0 + $buffer_growth) / ($target_utilization * $height))}]
  set strip [expr {ceil($strip / 0.054) * 0.054}]
  set middle [expr {round(($core_llx + $core_urx) / 2.0 / 0.054) * 0.054}]
  write_report floorplan_regions.txt [format {middle strip for %.1f um2 of shared cells: %.2f um wide} $shared $strip]

  foreach {copy side} $copy_sides {
    if {$side eq "west"} {
      set box [list $core_llx $core_lly [expr {$middle - $strip / 2.0}] $core_ury]
    } else {
      set box [list [expr {$middle + $strip / 2.0}] $core_lly $core_urx $core_ury]
    }
    set region [odb::dbRegion_create $block $copy]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $copy]
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $copy/* [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
    puts "region $copy: $count cells in [join $box { }]"
  }
}

# Rails on M1 and M2, M5 straps that also cross the SRAMs' M4 supply
# stripes, and M6 straps, which are the partition's supply pins.
proc define_grid {} {
  global rail_width m5_strap m6_strap sram_master sram_halo
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
    -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] -offset 1.0
  add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] \
    -spacing [dict get $m6_strap spacing] -pitch [dict get $m6_strap pitch] -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [lrepeat 4 $sram_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# pdngen fills the whole SRAM supply pin, 0.096 um tall, with the M4 of its
# M4-M5 vias. The SRAM has no layout, so that M4 stands alone in the GDS and
# breaks M4.W.3, which forbids an even multiple of the 0.024 um minimum
# width. Each such via is made again with one row of cuts and no enclosure,
# which leaves 0.024 um of M4 as on the core straps.
proc finish_grid {} {
  set block [ord::get_db_block]
  set one_row [dict create]
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || ![$via hasParams]} {
          continue
        }
        set params [$via getViaParams]
        if {[[$params getBottomLayer] getName] ne "M4" ||
            ([$params getNumCutRows] == 1 && [$params getYBottomEnclosure] == 0)} {
          continue
        }
        set name [$via getName]
        if {![dict exists $one_row $name]} {
          $params setNumCutRows 1
          $params setYBottomEnclosure 0
          $params setYTopEnclosure 0
          set trimmed [odb::dbVia_create $block ${name}_one_row]
          $trimmed setViaGenerateRule [$via getViaGenerateRule]
          $trimmed setViaParams $params
          dict set one_row $name $trimmed
        }
        odb::dbSBox_create $swire [dict get $one_row $name] {*}[$box getViaXY] [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr count
      }
    }
  }
  puts "M4-M5 vias made again with one row of cuts: $count"

  # An M5 strap that crosses an SRAM at its pin edge gets vias onto the
  # SRAM's M4 supply stripes right beside the signal pins, 0.024 um from
  # them (M4.S.2 wants 0.040). The stripes are joined by the straps that
  # cross the SRAM further in, so those vias are removed.
  global sram_master
  set keepout 0.2
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set rect [$iterm getBBox]
      if {$pins eq {}} {
        set pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      } else {
        set pins [list [expr {min([lindex $pins 0], [$rect xMin])}] [expr {min([lindex $pins 1], [$rect yMin])}] \
          [expr {max([lindex $pins 2], [$rect xMax])}] [expr {max([lindex $pins 3], [$rect yMax])}]]
      }
    }
    set bloat [ord::microns_to_dbu $keepout]
    lappend edges [list [expr {[lindex $pins 0] - $bloat}] [lindex $pins 1] [expr {[lindex $pins 2] + $bloat}] [lindex $pins 3]]
  }
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        foreach edge $edges {
          lassign $edge x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  puts "M4-M5 vias removed beside SRAM signal pins: $removed"
}

# PLACEMENT
set place_density 0.66

# CLOCK TREE
# LVT buffers on M5, whose resistance is a third of the platform's clock wire
# estimate. The skew bound is the share of the 120 ps hierarchy budget that
# the partition keeps, and the hold margin covers the few ps that flat timing
# with the top adds.
set tree_root BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_layer M5
set tree_skew 30                  ;# ps
set tree_slew 45                  ;# ps at the slow corner, for 60 ps at the typical one
set tree_cluster_span 20          ;# um
set clock_gate_cell ICGx4_ASAP7_75t_R
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set hold_margin 10                ;# ps
