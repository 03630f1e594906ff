Excerpts of the sign-off reports
================================

One line per check, from each run's report: the first failing item where
there is one, else the first item.

Partition, workload func (layout of commit 5e3f44c)
---------------------------------------------------

.. code-block:: text

   verdict: PASS
   PASS  lock         files: 0 of 2 locked files are missing or changed
   PASS  design       keys: 0 keys missing from the design's JSON
   PASS  bench        run/test=workload: BENCH PASS
   PASS  coverage     pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
   PASS  mutants      all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent); see build/signoff/tsn_port-func/mutants/mutants.csv
   PASS  gatesim      synth/test=workload: passes from seed1, seed2, seed3, ones
   PASS  size         mapped: 0 cell types with no Liberty and no [[macro]] entry
   PASS  equiv        ports: the same port bits as the synthesised netlist
   PASS  rtl          ports: the same port bits as the RTL
   PASS  structure    latch: 0 unlisted latches
   PASS  crossings    clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
   N/A   frozen       the configuration freezes nothing
   PASS  placement    placed: 0 instances are not placed
   PASS  macros       inside: 0 macros are not placed inside the die
   PASS  grid         nets: 0 kinds of supply net are missing
   PASS  routing      inside: 0 signal nets have a wire or pin wholly outside the die
   N/A   antenna      the kit has no antenna rules
   PASS  power        annotated: 100 % (at least 95), of 281150 pins
   PASS  ir           drop/VDD: 0.35314 % (at most 0.6), 2.47 mV at clkbuf_leaf_80_clk (16.848, 120.15)
   PASS  drc          gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   PASS  lvs          gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   PASS  corners      typical: a typical corner is needed for power and clock slew
   PASS  parasitics   SS: 0 of 67060 loaded nets have no or partial parasitics (unrouted or open?)
   PASS  slack        setup/func/SS: 0.012618 ns (at least 0), u_copy_b/u_queue.u_store.read_word[20]$_DFFE_PP_/QN to u_copy_b/u_queue.err_uncorrectable$_SDFF_...
   PASS  clocks       tree/func: 13522 clock pins
   PASS  electrical   slew/func/SS: 0 pins over; worst u_copy_b/_45662_/B1 0.2378 ns (at most 0.32)
   PASS  sdc          read/func: holds at 3 corners
   PASS  constrained  views: 0 cells or macros on signal nets have no Liberty view
   PASS  exceptions   reasons: 0 of 4 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Partition, workload shift (same layout)
---------------------------------------

.. code-block:: text

   verdict: PASS
   power 29.01 mW, IR drop 0.270 %

Top, workload func (layout of commit b1be94a)
---------------------------------------------

The ``ir`` item of this run could not judge VDD, because the bump list of the
earlier, wider die had a point outside this one. With the list generated from
the routed straps, ``--only power,ir`` gave:

.. code-block:: text

   fail drop/VDD: 10.841 % (at most 1.8), 75.9 mV at u_port0 (120.384, 66.328)
   fail drop/VSS: 8.5869 % (at most 1.8), 60.1 mV at u_port2 (322.128, 65.72)

.. code-block:: text

   verdict: FAIL
   PASS  lock         files: 0 of 2 locked files are missing or changed
   PASS  design       keys: 0 keys missing from the design's JSON
   PASS  bench        run/test=workload: BENCH PASS
   PASS  coverage     pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
   PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent); see build/signoff/tropicbird_tsn-func/mutants/mutants.csv
   PASS  gatesim      synth/test=workload: passes from seed1, seed2, seed3, ones
   PASS  size         mapped: 0 cell types with no Liberty and no [[macro]] entry
   PASS  equiv        ports: the same port bits as the synthesised netlist
   PASS  rtl          ports: the same port bits as the RTL
   PASS  structure    latch: 0 unlisted latches
   PASS  crossings    clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
   N/A   frozen       the configuration freezes nothing
   PASS  placement    placed: 0 instances are not placed
   PASS  macros       inside: 0 macros are not placed inside the die
   PASS  grid         nets: 0 kinds of supply net are missing
   PASS  routing      inside: 0 signal nets have a wire or pin wholly outside the die
   N/A   antenna      the kit has no antenna rules
   PASS  power        annotated: 100 % (at least 95), of 90324 pins
   FAIL  ir           drop/VDD: power.sources: ['M9', 838.58, 32.58] lies on no wire of VDD
   FAIL  drc          rule/M4.W.3: 4830 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (24.72, 156.66) in tropicbird_tsn, (...
   PASS  lvs          gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   PASS  corners      typical: a typical corner is needed for power and clock slew
   PASS  parasitics   SS: 0 of 30603 loaded nets have no or partial parasitics (unrouted or open?)
   OPEN  slack        setup/func/SS: -0.083572 ns (at least 0), mac_grant_ready[1] to u_mac_egress/port_ready[1]$_DFF_P_/D; 169 of 9589 endpoints miss, by 3.28...
   PASS  clocks       tree/func: 4080 clock pins
   PASS  electrical   slew/func/SS: 0 pins over; worst u_port7/cfg_addr[0] 0.2321 ns (at most 0.3197)
   PASS  sdc          read/func: holds at 3 corners
   PASS  constrained  views: 0 cells or macros on signal nets have no Liberty view
   PASS  exceptions   reasons: 0 of 10 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  levels       tsn_port: build/signoff/tsn_port-func/report.json says PASS
   PASS  goals        bench_grant_gap_cycles/min: 84 (at least 84)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Top, workload shift (layout of commit b1be94a)
----------------------------------------------

.. code-block:: text

   verdict: OPEN
   PASS  lock         files: 0 of 2 locked files are missing or changed
   PASS  design       keys: 0 keys missing from the design's JSON
   PASS  bench        run/test=workload: BENCH PASS
   PASS  coverage     pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
   PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent); see build/signoff/tropicbird_tsn-shift/mutants/mutants.csv
   PASS  gatesim      synth/test=workload: passes from seed1, seed2, seed3, ones
   PASS  size         mapped: 0 cell types with no Liberty and no [[macro]] entry
   PASS  equiv        ports: the same port bits as the synthesised netlist
   PASS  rtl          ports: the same port bits as the RTL
   PASS  structure    latch: 0 unlisted latches
   PASS  crossings    clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
   N/A   frozen       the configuration freezes nothing
   PASS  placement    placed: 0 instances are not placed
   PASS  macros       inside: 0 macros are not placed inside the die
   PASS  grid         nets: 0 kinds of supply net are missing
   PASS  routing      inside: 0 signal nets have a wire or pin wholly outside the die
   N/A   antenna      the kit has no antenna rules
   PASS  power        annotated: 100 % (at least 95), of 90324 pins
   OPEN  ir           drop/VDD: 6.1196 % (at most 1.8), 42.8 mV at u_port0 (120.384, 66.328)
   OPEN  drc          rule/M4.W.3: 4830 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (24.72, 156.66) in tropicbird_tsn, (...
   PASS  lvs          gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   PASS  corners      typical: a typical corner is needed for power and clock slew
   PASS  parasitics   SS: 0 of 30603 loaded nets have no or partial parasitics (unrouted or open?)
   OPEN  slack        setup/func/SS: -0.083572 ns (at least 0), mac_grant_ready[1] to u_mac_egress/port_ready[1]$_DFF_P_/D; 169 of 9589 endpoints miss, by 3.28...
   PASS  clocks       tree/func: 4080 clock pins
   PASS  electrical   slew/func/SS: 0 pins over; worst u_port7/cfg_addr[0] 0.2321 ns (at most 0.3197)
   PASS  sdc          read/func: holds at 3 corners
   PASS  constrained  views: 0 cells or macros on signal nets have no Liberty view
   PASS  exceptions   reasons: 0 of 10 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  levels       tsn_port: build/signoff/tsn_port-shift/report.json says PASS
   PASS  goals        bench_grant_gap_cycles/min: 84 (at least 84)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

CI, clean clone of commit b1be94a (60 min 17 s)
-----------------------------------------------

The clone had no lock folder beside it, so lock was not applicable there;
the lock check passes in the working checkout (``make lock``).

.. code-block:: text

   ==== lock
   ==== ci-signoff-tsn_port
   SIGNOFF PARTIAL tsn_port-func (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ==== ci-signoff-tropicbird_tsn
   SIGNOFF PARTIAL tropicbird_tsn-func (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ==== place
   ==== early
   SIGNOFF PARTIAL tsn_port-func (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL tropicbird_tsn-func (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record
   ==== check-floorplan
   the bad floorplan failed, as it must
   ==== equiv
   ==== layout-tsn_port
   ==== layout-tropicbird_tsn
   ==== targets
   slvt PASS
   hold PASS
   utilization PASS
   channels PASS
   size PASS
   ==== targets-bad
   14 of 14 bad cases failed as they must
   ==== reset-x
   ==== reset-x-bad
   reset-x-bad: every run without its reset failed, as it must
   ==== scan-sim-tsn_port
   SCAN PASS: 4 chains
   ==== scan-sim-broken-tsn_port
   SCAN FAIL: 1 of 4 chains
   the broken chain failed, as it must
   15 passed, 0 failed

Power of each SRAM (from ``power/instances.tsv``)
-------------------------------------------------

The table holds each instance's power from its Liberty view; ``macro_mw``
adds 3.83 mW to each SRAM in workload func and 0.27 mW in workload shift, as
signoff/tsn_port_func.toml and _shift.toml derive. The partition's figure
``macro_power_mw`` is the sum: 23.92 mW (func) and 2.43 mW (shift), so each
SRAM stands at 3.96 to 4.00 mW and 0.40 to 0.41 mW. At the top each
partition counts with the 51.55 mW (func) of its own run.

.. code-block:: text

   partition, workload func, Liberty power in W
   u_copy_a/u_gate.u_memory.u_macro           fakeram_256x64  total 0.000129
   u_copy_a/u_queue.u_store.u_bank0.u_macro   fakeram_256x64  total 0.000169
   u_copy_a/u_queue.u_store.u_bank1.u_macro   fakeram_256x64  total 0.000170
   u_copy_b/u_gate.u_memory.u_macro           fakeram_256x64  total 0.000129
   u_copy_b/u_queue.u_store.u_bank0.u_macro   fakeram_256x64  total 0.000169
   u_copy_b/u_queue.u_store.u_bank1.u_macro   fakeram_256x64  total 0.000171
   partition, workload shift
   u_copy_a/u_gate.u_memory.u_macro           fakeram_256x64  total 0.000133
   u_copy_a/u_queue.u_store.u_bank0.u_macro   fakeram_256x64  total 0.000137
   (the other four alike)
