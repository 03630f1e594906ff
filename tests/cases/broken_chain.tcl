# The scan input of the tenth flop of the first chain taken back to the flop's
# own data input, as before stitching, so that chain no longer shifts through.
set block [ord::get_db_block]
set net [[$block findBTerm scan_in\[[lindex $scan_chain_ports 0]\]] getNet]
for {set position 0} {$position < 10} {incr position} {
  set flop ""
  set nets [list $net]
  while {$flop eq "" && [llength $nets] > 0} {
    set nets [lassign $nets next]
    foreach iterm [$next getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set flop $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  set net [[$flop findITerm QN] getNet]
}
set si [$flop findITerm SI]
$si disconnect
$si connect [[$flop findITerm D] getNet]
puts "broken_chain: [$flop getName] takes its own data input at SI"
