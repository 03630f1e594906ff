Release 1.2
===========

Run: ``make signoff THREADS=8 SIGNOFF_JOBS=10`` once, as one command, on a
clean checkout of commit 86ee560 in a folder of its own, with an empty build
folder and an empty HOME (2026-12-30, 02:42:10 to 06:24:17 UTC, 3 h 42 min 7 s at 8 threads). It
built both levels from the RTL to GDS, ran ``signoff run --release`` on the
partition and the top in workloads ``func`` and ``shift``, built the
hand-off views of both levels, and ran the own checks. CI ran on a clean
clone of the same commit beside it (``20 passed, 0 failed``, 104 min 30 s, 03:45:19 to 05:29:50 UTC).

Cause
-----

Sign-off's DRC at the top failed in record r20 with 200 markers (46 of
M4.S.2, minimum spacing 0.040 um; 154 of M4.W.3, no M4 of an even multiple
of the 0.024 um minimum width) at x = 175.96 to 176.14 um, and at the same
places 200.7 um further east, in the windows that the release draw judged.
They were reported in the top's cell, which holds the partitions' GDS.

Diagnosis
---------

The final GDS of the top was read at (176.0, 278.0) um with KLayout's
Python module, down through the hierarchy:

.. code-block:: text

   40/0 ['tsn_port']                         M4 wire (169.668,277.959;175.960,277.983)
   40/0 ['tsn_port', 'VIA_VIA45_1_2_58_58']  M4     (175.984,277.935;176.140,278.031)
   45/0 ['tsn_port', 'VIA_VIA45_1_2_58_58']  V4 cuts at 176.021 and 176.079

Both shapes are the partition's, at its x of 153.2 um: the left edge of
copy B's first queue-store SRAM (``u_copy_b/u_queue.u_store.u_bank0``, placed
at x 153.184 um with its pins on the west edge). A core M5 strap of the
partition's grid (5.4 um pitch, x 153.172 to 153.388 um) crosses that SRAM
just inside its pin edge, and pdngen put 55 M4-M5 vias onto the SRAM's VSS
stripes there. The SRAM's LEF draws each supply stripe from 0.048 um, and
its signal pins from 0 to 0.024 um at the same height (``rd_out[48]`` at
y 13.872 to 13.896 um beside a VSS stripe at 13.824 to 13.920 um). The
vias' M4, 0.096 um tall, stood 0.024 um from the wire into the read-data
pin. These vias were of a fixed via definition that the grid's finishing
step, which makes the SRAM vias again with one row of cuts, did not touch
(1,980 others were remade). The SRAM is a black box in the GDS, so only the
vias drew M4 there. In release 1.1's final DEF of the partition (``base/``)
the SRAM stood 0.162 um further west, the strap crossed it 0.150 um inside
its pin edge, and no via of that definition was made. The partition's own
DRC, with its draw of 52 of 260 windows, passed in record r20.

Fix
---

The partition grid's finishing step removes every M4-M5 via within 0.2 um
of an SRAM's signal pins (``flow/tsn_port.tcl``, commit 86ee560): 55 in this
floorplan. The SRAM's stripes there stay joined to the grid by the straps
that cross it further in. The partition's placement, routing, timing and
cell count came out as before; only the GDS of the partition and the
top's merged GDS changed.

Before the release run, on the layouts built from commit 86ee560 in the
development build folder, sign-off's DRC passed alone at the top with the
release draw (``--only drc``, 515 of 2,573 windows, 4,399 s) and at the
partition with ``--seed 7`` (52 of 260 windows). The GDS showed no M4-M5
via left at any SRAM's pin edge.

Sign-off
--------

The release run rebuilt both levels with the flow figures of record r20
(partition after the routed ECO +13.8 / +10.2 ps, 67,005 cells; top after
the port path trim +1.3 / +1.0 ps, 27,638 cells) and gave:

.. code-block:: text

   SIGNOFF PASS tsn_port-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsn_port-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tropicbird_tsn-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tropicbird_tsn-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: 10 passed, 0 failed
   own checks: 7 passed, 0 failed
   sign-off: 0 of 7 steps failed

Among the figures (the README's table of targets gives them all):

* partition: setup +19.5 ps (SS), hold +5.6 ps (FF); IR drop 0.443% (func,
  VSS); power 52.0 mW (func) and 30.1 mW (shift); mutants 27 of 30 and 18
  of 20; the rtl check rests 14 of 41,540 compare points on 20,000 random
  cycles;
* top: func setup +2.7 ps (SS), hold +1.5 ps (FF, a MAC ready input);
  shift setup +13.4 ps (SS), hold +4.1 ps (FF); IR drop 1.544% (func, VSS);
  power 429.4 mW (func) and 254.5 mW (shift) with the partitions; mutants
  28 of 30 and 15 of 20; DRC on 515 of 2,573 windows, no marker;
* flat timing: func setup +1.0 ps (SS), hold +3.5 ps (FF), skew 59.9 ps
  over 113,256 registers; model check worst difference 1.3 ps; IR sum at
  1.25 times the workload power at most 2.485%; every one of the 36 chains
  shifts on the final netlist.

Excerpts of the reports are in ``runs/signoff_excerpts.rst``.
