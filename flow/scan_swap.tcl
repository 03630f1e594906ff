source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pdn
set block [ord::get_db_block]

# SWAP
# DFFHQN and SDFH both drive QN as the complement of the stored D, so the swap
# keeps polarity. SE goes to scan_en and SI to the flop's own D, which keeps the
# function in both modes until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor]} {
    continue
  }
  set scan_exempt 0
  foreach pattern $non_scan_patterns {
    if {[string match $pattern $name]} {
      set scan_exempt 1
    }
  }
  if {$scan_exempt} {
    lappend kept $name
    continue
  }
  # The scan flop has two more pins, so it takes the old flop's place and nets.
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
global_connect

# The rest are flops that no scan flop can replace.
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    lappend others "[$inst getName] $master"
  }
}
write_report scan_swap.txt "scan swap of $top
  swapped to SDFH   $swapped
  kept by pattern   [llength $kept]
  other flops       [llength $others]
[join [concat $kept $others] \n]"

save_stage 3_scan
