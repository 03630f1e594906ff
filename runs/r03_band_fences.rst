Band slices and fences: placed timing closed at both levels
===========================================================

Run: synthesis and placement of both levels at the slow corner, 8 queues,
seed 7, on the RTL of commit 238fa96 with the flow and constraints of commit
863c1cf.

Cause of the remaining misses after the band slices landed:

- The partition's repair put new buffers into the group of their net's module
  wherever they stood, moved cells towards their loads across the copy
  regions, and rebuilt logic so that one copy's loads hung on the other
  copy's inverter. Legalization then dragged cells up to 115 um.
- At the top, ``enq_ingress`` and the time input register were spread over a
  north band as wide as the die, and the reset pin stood midway up the west
  edge, so its buffer tree ran along the bands twice.

Fix: every top unit is fenced in its band slice, layout-made cells join the
region they stand in, regions are fences, pin swapping and logic rebuilds
are off in repair, the enqueue and time pins sit at the centre of the north
edge and the reset pin at the south end of the west edge.

.. list-table::
   :header-rows: 1

   * -
     - partition before
     - partition after
     - top before
     - top after
   * - worst setup slack
     - +0.9 ps
     - -1.1 ps
     - -2,516.9 ps
     - +4.8 ps
   * - TNS
     - 0
     - -1.1 ps
     - -245.5 ns
     - 0
   * - placed cells
     - 63,728
     - 63,214
     - 29,236
     - 20,533
   * - SLVT share
     - 9.0 %
     - 7.1 %
     - 50.4 %
     - 12.3 %
   * - largest legalization move
     - 49.9 um
     - 23.8 um
     - 573.8 um
     - 64.8 um
   * - die
     - 200.5 x 126.4 um
     - 200.3 x 126.1 um
     - 845.3 x 287.3 um
     - 844.7 x 313.2 um

The partition's last path is logic depth in the queue manager's wire-time
pipeline (14 gates over 11 um). The top's last path is the asynchronous
grant force from ``rst_core_n`` to ``mac_grant_valid[7]``, about 800 um from
the reset pin within its 1.6 ns bound.

Not checked in this run: hold, routing, and the fast corner.

Later (commit e271c6d and after): with the chains stitched the top's placed
slack fell to -203.7 ps, on ``scan_in`` bits into ``u_port6``, because the
flow's constraints timed the scan ports at the 800 ps core period. Scan data
moves only in shift, where a group clock has 3.2 ns and the shift-mode
constraints leave 60 % of it inside the top, so the flow now bounds the chain
ports to 1,920 ps. The top then placed at -14.6 ps (19,715 cells, 9.4 % SLVT,
die 841.9 x 312.7 um); before repair its worst paths were the one-cycle wires from the enqueue and register logic into the band slices of ports 6 and 7.
