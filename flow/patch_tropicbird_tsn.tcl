# APB ANSWER HELD IN TEST MODE
# apb_pready and apb_pslverr leave the bridge's answer registers through an
# inverter on the register's QN and the port's output buffer. The inverter
# also feeds the register's own next state, so it stays; a NOR2 of QN and
# test_mode takes its place at the output buffer only:
#   pin = !(QN | test_mode) = answer & !test_mode
# test_mode comes from its port net or the buffer of it nearest the register.
set fix_stage 10_fix

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The port's net and every net that a chain of buffers drives from it
proc buffered_nets {port} {
  set found {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc distance {inst net} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e30
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getBBox]
    set nearest [expr {min($nearest, abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y))}]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set other [$pin getBBox]
      set nearest [expr {min($nearest, abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y))}]
    }
  }
  return $nearest
}

set test_nets [buffered_nets test_mode]
foreach port {apb_pready apb_pslverr} {
  # Back from the port through its output buffers to the inverter
  set net [[$block findBTerm $port] getNet]
  set buffer ""
  set driver [[eco_driver $net] getInst]
  while {[is_buffer $driver]} {
    set buffer $driver
    set net [eco_pin_net $driver A]
    set driver [[eco_driver $net] getInst]
  }
  if {$buffer eq "" || ![regexp {^INV} [[$driver getMaster] getName]]} {
    error "eco: $port is not driven by an inverter and an output buffer"
  }
  set answer_n [eco_pin_net $driver A]
  set register [[eco_driver $answer_n] getInst]
  if {![string match "u_apb_bridge/p*" [$register getName]]} {
    error "eco: $port comes from [$register getName], not from the bridge's answer register"
  }

  set test [lindex $test_nets 0]
  foreach candidate $test_nets {
    if {[distance $driver $candidate] < [distance $driver $test]} {
      set test $candidate
    }
  }
  set held [eco_net u_apb_bridge/eco_${port}_held]
  eco_cell u_apb_bridge/eco_${port}_nor NOR2x1_ASAP7_75t_R [list A $answer_n B $test Y $held]
  eco_reconnect $buffer A $held
  puts "eco: $port from [$register getName] through [$buffer getName], test_mode from [$test getName]"
}
