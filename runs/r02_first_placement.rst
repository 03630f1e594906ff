First placement of both levels
==============================

Run: floorplan, grid, scan swap and placement with repair at the slow corner,
8 threads, seed 7. Partition on the RTL of commit 975160e; top against that
partition's abstract.

Partition
---------

.. list-table::
   :header-rows: 1

   * - queues
     - worst setup slack
     - TNS
     - placed cells
     - utilization
     - die
   * - 16
     - -141.5 ps
     - -60.0 ns
     - 88,303
     - 57.9 %
     - 226.4 x 142.3 um
   * - 8
     - +0.9 ps
     - 0
     - 63,728
     - 58.0 %
     - 200.5 x 126.4 um

At 16 queues the worst path was the gate executor's 64-bit add
(``u_gate.alu_low[32]`` to ``u_gate.alu_result[63]``, 879 ps) and the credit
loop close behind it. At 8 queues every path met.

Top
---

The top placed with a worst setup slack of -2,517 ps (TNS -245 ns), 29,236
cells of which 18,000 were repair buffers, and 50% SLVT. The worst paths:

- ``rst_apb_n`` to ``apb_pready`` through gates, -2,517 ps;
- the partition reset into ``u_port6`` and ``u_port5``, -2,429 and -1,174 ps,
  leaving the west band unregistered and fanning out to every flop inside;
- ``ctl_inject`` into ``u_port7`` and ``u_port5``, -1,847 and -1,204 ps;
- ``enq_valid`` into the enqueue skid buffer spread over a band as wide as
  the die, about -850 ps;
- and, by inspection, the reset force of ``enq_ready`` and ``mac_grant_valid``
  from the west band to the north and south pins.

Fix (commit 238fa96): a band slice ``port_band`` next to each partition holds
the last stage of every signal out to it and the first stage back, the
partition registers its reset once per copy, the output forces come from
reset synchronizers beside those pins, and the APB bridge answers from
registers qualified by ``PENABLE``.
