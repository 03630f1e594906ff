# TRANSMITTING FROM THE DECISION
# Each copy's eight transmitting registers take a new next state: set by the
# decision to the decided queue, held while the wire timer's next count is 2
# or more, else cleared. The decision, the decided queue and the timer's next
# count are the D nets of grant_valid, grant_data[58:56] and send_left, which
# synthesis gave exactly those functions (reset included):
#   last    = (send_left_next[12:1] == 0)
#   pick[q] = (grant_data_next[58:56] == q)
#   keep[q] = !(last | QN[q])
#   D[q]    = decide & pick[q] | !decide & keep[q]
# The decision and the decided queue come late in the cycle, so the decision
# selects in the last gate, and the gates that drive both, and the decision's
# latest input, take the next larger size in the fastest flavor.
# Each copy has its own cells, so the lockstep comparison still sees two
# independent copies.
set fix_stage 9_fix

proc select_registers {copy} {
  set found [dict create]
  set prefix "$copy/u_select."
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] == 0} {
      dict set found [lindex [split [string range $name [string length $prefix] end] \$] 0] $inst
    }
  }
  return $found
}

proc register_d {registers name} {
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  return [eco_pin_net [dict get $registers $name] D]
}

set old_next {}
foreach copy {u_copy_a u_copy_b} {
  set registers [select_registers $copy]
  set prefix $copy/eco_tx
  set decide [register_d $registers grant_valid]
  set queue [lmap bit {56 57 58} {register_d $registers "grant_data\[$bit\]"}]
  set timer_next [lmap bit {1 2 3 4 5 6 7 8 9 10 11 12} {register_d $registers "send_left\[$bit\]"}]

  # FASTER DRIVERS
  set decide_driver [[eco_driver $decide] getInst]
  eco_faster $decide_driver
  foreach iterm [$decide_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      eco_faster [[eco_driver [$iterm getNet]] getInst]
    }
  }
  foreach net $queue {
    set driver [[eco_driver $net] getInst]
    eco_faster $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        eco_faster [[eco_driver [$iterm getNet]] getInst]
      }
    }
  }

  # QUEUE LITERALS
  set queue_n {}
  foreach bit {0 1 2} {
    set net [eco_net ${prefix}_queue${bit}_n]
    eco_cell ${prefix}_queue${bit}_inv INVx2_ASAP7_75t_SL [list A [lindex $queue $bit] Y $net]
    lappend queue_n $net
  }

  # LAST CYCLE OF THE FRAME
  set any {}
  foreach group {0 1 2} {
    set net [eco_net ${prefix}_timer_any$group]
    set bits [lrange $timer_next [expr {4 * $group}] [expr {4 * $group + 3}]]
    eco_cell ${prefix}_timer_or$group OR4x1_ASAP7_75t_SL [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3] Y $net]
    lappend any $net
  }
  set last [eco_net ${prefix}_last]
  eco_cell ${prefix}_last_nor NOR3x2_ASAP7_75t_SL [list A [lindex $any 0] B [lindex $any 1] C [lindex $any 2] Y $last]

  # DECISION
  set decide_n [eco_net ${prefix}_decide_n]
  eco_cell ${prefix}_decide_inv INVx3_ASAP7_75t_SL [list A $decide Y $decide_n]

  # NEXT STATE OF EACH QUEUE
  foreach q {0 1 2 3 4 5 6 7} {
    set literals {}
    foreach bit {2 1 0} {
      lappend literals [expr {($q >> $bit) & 1 ? [lindex $queue $bit] : [lindex $queue_n $bit]}]
    }
    set pick [eco_net ${prefix}_pick$q]
    eco_cell ${prefix}_pick_and$q AND3x1_ASAP7_75t_SL [list A [lindex $literals 0] B [lindex $literals 1] C [lindex $literals 2] Y $pick]
    set register [dict get $registers "transmitting\[$q\]"]
    set keep [eco_net ${prefix}_keep$q]
    eco_cell ${prefix}_keep_nor$q NOR2x1_ASAP7_75t_SL [list A $last B [eco_pin_net $register QN] Y $keep]
    set next [eco_net ${prefix}_next$q]
    eco_cell ${prefix}_next_ao$q AO22x2_ASAP7_75t_SL [list A1 $decide A2 $pick B1 $decide_n B2 $keep Y $next]
    lappend old_next [eco_reconnect $register D $next]
  }
}
eco_sweep $old_next
