set out $::env(VIEW_OUT)
set kind [string range [file extension $out] 1 end]

# DESIGN
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set top [[ord::get_db_block] getName]
if {[info exists ::env(VIEW_CASE)] && $::env(VIEW_CASE) ne ""} {
  source $::env(VIEW_CASE)
}

# PARASITICS
# Sign-off's extraction of this corner. The top's holds the top-level nets
# alone, with each partition a macro. Without one, the model carries the
# wire estimate of the placement, or no wires at all.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} elseif {[info exists ::env(VIEW_ESTIMATE)] && $::env(VIEW_ESTIMATE) ni {"" 0}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# CONSTRAINTS
# The mode's constraints with propagated clocks, so that the port budgets
# count from the registers' mean clock arrival as in sign-off. A timing model
# is written without the input driver, which write_timing_model would
# otherwise count into every arc, the clock's included.
if {$kind in {lib sdc}} {
  set mode $::env(VIEW_MODE)
  set clock_tree_built 1
  if {$kind eq "lib"} {
    set without_driver 1
  }
  set sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints ${top}_$mode.sdc]
  if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    set sdc $::env(VIEW_SDC)
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# VIEWS
switch $kind {
  lib {
    write_timing_model -library_name ${top}_${mode}_$::env(VIEW_CORNER) $out
  }
  sdc {
    write_sdc $out
  }
  lef {
    # Each supply must have its pins on the top layer of its straps, where
    # the level above connects (the partition's M6, the top's M9 under the
    # bumps).
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      set strap_level 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            set strap_level [expr {max($strap_level, [[$box getTechLayer] getRoutingLevel])}]
          }
        }
      }
      set pin_levels {}
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend pin_levels [[$box getTechLayer] getRoutingLevel]
          }
        }
      }
      if {$strap_level ni $pin_levels} {
        error "views: [$net getName] has no pin on its top strap layer (routing level $strap_level)"
      }
    }
    write_abstract_lef -bloat_occupied_layers $out
  }
  default {
    error "views: no view is written to a .$kind file"
  }
}
