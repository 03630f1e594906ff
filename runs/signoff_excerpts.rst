Excerpts of the sign-off reports
================================

Partition, whole run (variant func, first routed layout)
--------------------------------------------------------

One line per check from the run's report, the first failing item where there
is one. The rows that say "remove the row" failed only because the pending
list still held rows from before the layout existed; their own items passed.

.. code-block:: text

   verdict: FAIL
   PASS  lock         files: 0 of 2 locked files are missing or changed
   PASS  design       keys: 0 keys missing from the design's JSON
   PASS  bench        run/test=workload: BENCH PASS
   PASS  coverage     pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
   FAIL  mutants      all: 56.667 % (at least 85), 17 of 30 caught (4 others proved equivalent); see build/signoff/tsn_port-func/mutants/mutants.csv
   OPEN  gatesim      final/test=gates: fails from seed1, seed2, seed3, ones: BENCH FAIL 18590.8 ns cycle 23238: queue 1 kept a 75-byte frame that fits its window exactly; see /var/cache/...
   OPEN  gatesim      final/test=apb: fails from seed1, seed2, seed3, ones: BENCH FAIL 6464.0 ns cycle 8080: port 2 offset 00000110 read 005a3c69, expected ff5a3c69; see /var/cache/trop...
   PASS  size         mapped: 0 cell types with no Liberty and no [[macro]] entry
   FAIL  equiv        pending/*: nothing fails under the pending row tsn_port:equiv: remove the row
   FAIL  rtl          pending/*: nothing fails under the pending row tsn_port:rtl: remove the row
   FAIL  structure    pending/*: nothing fails under the pending row tsn_port:structure: remove the row
   FAIL  crossings    pending/*: nothing fails under the pending row tsn_port:crossings: remove the row
   N/A   frozen       the configuration freezes nothing
   FAIL  placement    pending/*: nothing fails under the pending row tsn_port:placement: remove the row
   FAIL  macros       pending/*: nothing fails under the pending row tsn_port:macros: remove the row
   FAIL  grid         pending/*: nothing fails under the pending row tsn_port:grid: remove the row
   FAIL  routing      pending/*: nothing fails under the pending row tsn_port:routing: remove the row
   FAIL  antenna      pending/*: nothing fails under the pending row tsn_port:antenna: remove the row
   FAIL  power        pending/*: nothing fails under the pending row tsn_port:power: remove the row
   OPEN  ir           drop/VDD: 2.2866 % (at most 0.6), 16 mV at clkbuf_leaf_2262_clk (97.2, 73.71)
   OPEN  ir           drop/VSS: 2.1767 % (at most 0.6), 15.2 mV at clkbuf_leaf_1812_clk (96.93, 62.64)
   FAIL  drc          pending/*: nothing fails under the pending row tsn_port:drc: remove the row
   FAIL  lvs          pending/*: nothing fails under the pending row tsn_port:lvs: remove the row
   FAIL  corners      pending/*: nothing fails under the pending row tsn_port:corners: remove the row
   FAIL  parasitics   pending/*: nothing fails under the pending row tsn_port:parasitics: remove the row
   FAIL  slack        pending/*: nothing fails under the pending row tsn_port:slack: remove the row
   OPEN  clocks       slew/func/TT: 79.28 ps (at most 60), u_copy_a/u_gate.written[174]$_SDFFE_PP0P_/CLK; 39 of 13516 pins over
   OPEN  clocks       slew/shift/TT: 79.28 ps (at most 60), u_copy_a/u_gate.written[174]$_SDFFE_PP0P_/CLK; 39 of 13516 pins over
   FAIL  electrical   pending/*: nothing fails under the pending row tsn_port:electrical: remove the row
   FAIL  sdc          pending/*: nothing fails under the pending row tsn_port:sdc: remove the row
   FAIL  constrained  pending/*: nothing fails under the pending row tsn_port:constrained: remove the row
   FAIL  exceptions   pending/*: nothing fails under the pending row tsn_port:exceptions: remove the row
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       run: runs/signoff.csv has no row for tsn_port-func: run once with --record, and commit it

CI, clean clone of commit 193dc1d (26 min 40 s)
-----------------------------------------------

The clone had no lock folder beside it, so lock was not applicable there;
the lock check passes in the working checkout (``make lock``).

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        13 of 13 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 416 s
   SIGNOFF PARTIAL tsn_port-func (not signed off): 3 passed; not applicable: lock; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        14 of 14 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 569 s
   SIGNOFF PARTIAL tropicbird_tsn-func (not signed off): 3 passed; not applicable: lock; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   PASS  placement    2 of 2 items passed, 7 s
   PASS  exceptions   3 of 3 items passed, 105 s
   PASS  constrained  19 of 19 items passed, 105 s
   PASS  sdc          20 of 20 items passed, 105 s
   SIGNOFF PARTIAL tsn_port-func (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record
   PASS  placement    2 of 2 items passed, 6 s
   PASS  constrained  19 of 19 items passed, 36 s
   PASS  exceptions   3 of 3 items passed, 36 s
   PASS  sdc          21 of 21 items passed, 36 s
   SIGNOFF PARTIAL tropicbird_tsn-func (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record
   the bad floorplan failed, as it must
   SCAN PASS: 4 chains
   SCAN FAIL: 1 of 4 chains
   the broken chain failed, as it must
   10 passed, 0 failed
