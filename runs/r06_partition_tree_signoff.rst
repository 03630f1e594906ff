Partition clock tree, routed ECO and a passing sign-off run
===========================================================

Runs: the partition's layout from floorplan to GDS with the flow of commit
2274c48 (the layout is the same since commit 5e3f44c), and two whole runs
of ``signoff run signoff/tsn_port.toml -j 8 --record``: workload func (32
minutes) and workload shift.

Cause
-----

The first routed partition (record r04) failed the clock-pin slew at the
typical corner: 96.8 ps against 60 on 2,608 register clock pins. Half of the
697 leaf buffers stood 30 to 90 um from their registers:

::

  clkbuf_leaf_536_clk/Y    (105.8, 85.9)  slew 38.0 ps
  u_copy_b/u_gate.u_walker.open_run[1]$_SDFFE_PP0P_/CLK  (194.9, 86.7)  slew 74.1 ps

Legalization keeps every cell out of a region that its group does not own,
and the tree's buffers join no group, so the leaves of the copies' registers
went to the strip between the copies. A second cause of skew was the clock
gates: an ICGx1 drove its 24 credit registers directly, 25 to 75 ps after the
free registers of the tree.

Fix
---

- After the tree is built each leaf buffer moves to the middle of its
  registers and joins the group of their region (``place_tree_leaves``).
- Before the tree, every clock gate that drives registers takes ICGx4.
- The tree gets the slew as a limit at the registers and no skew to spend
  on purpose.
- The outline counts 8 % for buffers to come instead of 15 %, which had left
  the routed partition at 59.6 % against the 63 % target.
- A scripted ECO stage on the routed database resizes slow clock leaves,
  repairs setup and hold on extracted wires, routes again and writes the
  final DEF and netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (first routed layout)
     - this run
   * - register clock pins over 60 ps at TT
     - 2,608 (worst 96.8 ps)
     - 0 (sign-off: worst 25.1 ps)
   * - register clock skew (sign-off)
     - 82 ps
     - 46 ps
   * - clock power
     - 46.1 mW
     - 8.6 mW
   * - setup / hold at SS (func)
     - +2.8 / +5.3 ps
     - +12.6 / +19.3 ps
   * - hold at FF (func)
     - +6.7 ps
     - +10.0 ps
   * - utilization
     - 62.0 % (59.6 % on the later layout)
     - 62.1 %
   * - IR drop, func workload
     - 2.29 % (0.52 % after the regions were opened)
     - 0.35 % VDD, 0.45 % VSS

Results
-------

Workload func: ``SIGNOFF PASS tsn_port-func: 27 passed``. Die 195.3 x
122.9 um (24,000 um2), 65,744 placed cells, cell area 10,208 um2, 0 router
violations, 0 DRC violations beyond the stock markers, clock latency 234 ps at
SS, port skew 21 ps, power 51.5 mW (SRAMs 23.9 mW), coverage 97.7 % of lines
and 95.6 % of branches, mutants 90 % and 90 % of control mutants. The
workload shift run is reported in the runs table.

The partition's register clock arrivals behind the pin, as the views give
them at the slow corner (late arrival, sign-off's extraction): 181 to 233 ps,
mean 205 ps.

Not run here: flat timing across the hierarchy, which needs the top's run.
