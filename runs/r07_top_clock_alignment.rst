Top routed: clock sinks aligned against sign-off's extraction
=============================================================

Runs: the top from floorplan to GDS with the flow of commit 2274c48
(``make layout-tropicbird_tsn``, 6 minutes at 8 threads), against the
partition views of the same commit; ``signoff run --only slack,clocks`` on two
earlier top layouts; the flat timing of both levels' sign-off outputs.

Cause
-----

The tree builder reaches the group clock gates, the phase ring and
``scan_phase`` from a ladder of buffers in the west band, about 25 ps a step,
and picks each gate's tap from its own estimates. After routing, the
partitions' clock pins lay 280 to 580 ps and the ring about 200 ps after the
top's other registers, so the flat skew and every path across a partition's
edge were wrong by up to 170 ps.

Two estimates misled every step that came before routing:

- at the tree and at global route the top's registers were put at 876 and
  776 ps, against 499 ps once extracted;
- the router's own extraction takes no via resistance. On one routed layout
  it gave the top's registers a mean clock arrival of 421 ps, where OpenROAD's
  extraction with the kit's via resistance, as sign-off runs it, gave 736 ps.

Hold cells placed before routing therefore went to paths that the later
clock did not need them on: 12 to 14 % of the top's cell area against the
7 % limit.

Fix
---

- After routing, the ECO moves each partition's clock gate, the ring and
  ``scan_phase`` to the ladder tap that brings the partition's registers (by
  the latency that its view gives) or the ring to the mean of the top's own
  registers, in two rounds, each routed from scratch and extracted in
  OpenROAD as sign-off does.
- The top repairs hold only in the ECO, and frees the kit's HB hold cells.
- The partition's timing views come from the same extraction.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, sign-off's extraction)
     - before the alignment
     - after
   * - partition clock pins, spread about their aim
     - 280 to 580 ps (flow extraction)
     - -10 to +5 ps
   * - ``scan_phase`` against the top's mean
     - -222 ps (sign-off ``port_skew``)
     - passes ``clocks``
   * - hold cells, share of cell area
     - 12.0 to 13.5 %
     - 6.3 %
   * - flat clock skew over all 112,104 registers
     - 107.5 ps (an earlier tree, estimated top wires)
     - 77.9 ps (SS), 79.4 ps (FF)

The routed top: die 824.4 x 306.7 um, 29,258 cells (SLVT 15.3 %), 0 router
markers, global routing with 5 edges over the adjusted capacity, routed
timing on sign-off's extraction of -77.4 ps setup at the slow corner and
+7.8 ps hold at the fast one.

Flat timing (``make flat-timing``, both levels' sign-off outputs):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - skew
   * - func
     - slow
     - -87.7 ps
     - -8.3 ps
     - 77.9 ps
   * - func
     - fast
     - +80.8 ps
     - -12.7 ps
     - 79.4 ps
   * - shift
     - slow
     - -33.5 ps
     - -35.7 ps
     - 77.9 ps
   * - shift
     - fast
     - +314.9 ps
     - -47.0 ps
     - 79.4 ps

What is still failing
---------------------

- Setup at the MAC ready inputs, by up to 77 ps at the slow corner. With the
  top's registers 740 ps behind the clock pin, the 5 % derates alone cost the
  port paths about 75 ps at the slow corner and 45 ps of hold at the fast
  one, and the window between them is narrower than the cells' spread
  between the corners. A shorter clock at the top (the clock pin nearer the
  partitions, or a trunk of its own to each column) is the remedy; it is not
  done.
- Hold from a partition's outputs to the egress registers, flat and at
  sign-off (about -12 ps at the fast corner): the alignment is made at the
  slow corner, and at the fast one the near partitions' registers come up
  to 20 ps before the top's.
- In shift mode, hold from the chain inputs to the partitions' chain pins and
  setup from the ring to the top's group gate.

Not run: a second pass of the top with any of these fixes.
