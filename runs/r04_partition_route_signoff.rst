Partition routed to GDS and its first whole sign-off run
========================================================

Runs: the partition's clock tree, global and detailed routing, GDS, and one
whole ``signoff run signoff/tsn_port.toml`` (variant func, 57 minutes with
mutants, ``-j 4``), on the RTL of commit 69cf0d8 and the flow of commit
e271c6d's parent stages. The whole run read the first routed layout.

What passed: lock, design, bench, coverage (lines 95.9 %), size (58,269
cells, at most 96,000), equivalence with the synthesized netlist and with the
RTL, structure, crossings, placement, macros, grid, routing (0 router
violations, 0 opens of 71,509 signal nets), antenna (the kit has no rules),
power (89.1 mW on the workload, corner TT), DRC, LVS, corners, parasitics,
slack, electrical, sdc, constrained and exceptions. Figures of that run
(its report, variant func):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (func)
     - hold (func)
     - setup (shift)
   * - SS
     - +2.8 ps
     - +5.3 ps
     - +1,202.8 ps
   * - TT
     - +93.3 ps
     - +12.6 ps
     - +1,293.3 ps
   * - FF
     - +137.8 ps
     - +6.7 ps
     - +1,338.5 ps

Other figures: 70,035 placed cells, cell area 10,876 um2, utilization 62.0 %,
die 199.6 x 125.8 um, register clock skew 82 ps, port skew 25 ps, clock
latency 261 ps at SS, power 89.1 mW (SRAMs 23.9 mW, clock 46.1 mW), 0 router
violations, 0 DRC violations beyond the stock markers.

What failed, with cause and fix:

- ``ir``: 2.29 % on VDD and 2.18 % on VSS, against 0.6 %, at clock leaf
  buffers in the middle of the partition. The copy regions were exclusive, so
  all 3,034 tree buffers were packed into the 13 um strip between them (197 mm
  of clock wire). The tree stage now opens the regions before the tree is
  built: clock wire 42 mm, IR 0.52 % on VDD and 0.50 % on VSS (rerun of ``ir``
  alone on the new layout).
- ``clocks``: slew at the typical corner 79 ps on 39 register clock pins
  (limit 60). With the regions opened it became 96.8 ps on 2,608 pins. Open.
- ``gatesim``: ``final/test=apb`` and ``final/test=gates`` failed on the routed
  netlist from every start, while the synthesized netlist passed and both
  equivalence checks prove the routed netlist. Cause: the testbench was being
  edited during the 57-minute run, and the final-netlist benches were built
  from a later version of it than the RTL and synthesized-netlist benches
  (their logs end at different source lines). That version expected bits
  31:24 of a 24-bit register to be set (apb) and held a new exact-fit check
  that the other benches never ran (gates). Rebuilt from one testbench with
  sign-off's own netlist, models and probe files, both runs pass on that
  routed netlist (seeds ones and 1). Fix: the testbench is committed and left
  alone while sign-off runs; gatesim is rerun on the next whole run.
- ``mutants``: 17 of 30 caught; see the record on mutants.
- ``record``: no run recorded yet.

Not run on the new layout: every check but ``ir`` and ``clocks``.

The current layout (regions opened for the tree) as the flow reports it:
global routing without overflow, 0 router markers, 66,337 cells of which
3,416 hold buffers (2.7 % of cell area), and at the top's trial a clock tree
with latency from 562 to 883 ps through the group gates, setup -118.8 ps and
hold +0.8 ps after it, 6.7 % hold buffers at global route. The top is not
detailed-routed: it was stopped at global route because setup still failed.
