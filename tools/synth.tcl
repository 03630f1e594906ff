set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $out $reports

set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells come first, because the first library sets the units (ps, fF).
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Tiny xp and x1p cells are barred as in the kit's own flow (pin access).
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDF*}

# DESIGN
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)

foreach module $::env(SYNTH_KEEP) {
  set_keep_hierarchy $module
}
set_reset_inputs $::env(SYNTH_RESETS)

# Both lockstep copies see the same inputs from reset on, so every register is
# kept by name; otherwise the copies merge and the comparator becomes a constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each SLVT cell is priced as larger than its twin, so that the faster
# flavor goes only where a path needs it.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# The constraints source the sign-off procedures for port delays at the mean clock arrival.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$top.v
write_hints $out/hints

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cell_usage.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_cell_usage -flat > $reports/synth_cell_counts.txt
