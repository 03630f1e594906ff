Release 1.2 laid out from the RTL
=================================

Cause
-----

Release 1.2's two changes (the APB answer held in test mode and the
shaper's transmitting cycles) were first built as a functional ECO of
release 1.1's layouts (record r17). Nine cases at the top's ports in which
the RTL breaks the interface specification need RTL changes in the APB
bridge, the gate executor, the gate walker and the queue manager, far more
than an ECO on the routed databases can take. Release 1.2 is therefore
built from the RTL again, with every change in one layout.

Change
------

Commit 29fd416 applies ``eco/rtl.patch`` and ``eco/tb.patch`` to ``rtl/``,
``tb/`` and ``designs/``, and the Makefile's last stages are again the
partition's routed ECO and the top's port path trim, with sign-off reading
``signoff/LEVEL.toml``. The functional ECO's scripts and patches stay in the
tree outside the build and CI; they run at commit 0b90b07.

Run
---

``make layout-tsn_port`` and then ``make layout-tropicbird_tsn`` at 8 threads
on commit 29fd416, in a development build folder (2026-12-28, 10:36 to
11:39 UTC; the partition's synthesis took 27 min, its stages from the
floorplan to GDS 2 min, and the top 8 min). The flow's own summaries, on
extracted wires at the slow and fast corners:

.. code-block:: text

   routed ECO of tsn_port at the slow and fast corners, extracted wires
     setup slack            11.7 ps (28.7 ps before)
     hold slack             10.6 ps (-22.0 ps before)
     router markers            0
     standard cells        66200
     hold cells         2993 (2.4 % of cell area)
   port path trim of tropicbird_tsn at the slow and fast corners, extracted wires
     setup slack             4.2 ps (-38.4 ps before)
     hold slack              4.4 ps (6.9 ps before)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r13)
     - commit 29fd416
   * - partition cells, placed and routed
     - 65,973
     - 66,200
   * - partition cell area (``make targets``)
     - 10,211 um2
     - 10,208 um2
   * - partition utilization
     - 63.0 %
     - 62.8 %
   * - top's own cells after the trim
     - 28,410
     - 27,551

On the same build, ``make targets``, ``targets-bad``, ``reset-x``,
``reset-x-bad``, ``views-bad``, ``scan-sim-tsn_port`` and
``scan-sim-broken-tsn_port`` passed, and ``scan-sim-tropicbird_tsn`` shifted
all 36 chains of the top's final netlist (``SCAN PASS: 36 chains``). ``scan-map-check`` failed, since
the committed chain map was release 1.1's and the stitch follows the new
placement. ``make scan-map`` traced the map again (commit a23a11e), after
which ``scan-map-check`` and ``scan-map-check-bad`` passed.

Listed misses
-------------

Three runs of the bench check cases at the top's ports that the RTL of
commit 29fd416 breaks. Each failed there as the case describes, and each
stands in ``tb/misses.txt`` until the RTL is mended (``make bench-misses``
on the merge of the three runs, 2026-12-28):

.. code-block:: text

   MISS replace_at_prepare: still fails as listed: port 6 queue 2 decided 37 ns into the cycle, before the third entry opens it
   MISS full_queue_pop: still fails as listed: port 1 queue 3 of size 1, descriptor judged in cycle e+1: DROP_FULL 1, 1 of 2 sent, expected 0 dropped
   MISS apb_core_reset: still fails as listed: read of ID across a core reset 0.10 ns into its access phase, 3.2 ns long, after 1 accesses, ended with PSLVERR 0 and 00000000
   MISS apb_reset_alone: still fails as listed: MISMATCH_COUNT[5] reads 3 after an APB reset alone, expected 2
   MISSES PASS: all 4 listed misses fail as listed

``apb_core_reset`` ends 32 of its 40 reads across a core reset OKAY with
data 0, and 12 of its 36 accesses around a short core reset break the APB
rules. ``apb_reset_alone`` counts one mismatch too many in 8 of its 16
trials, those with an odd number of accesses since the link came up.
``full_queue_pop`` drops the descriptor that the copies judge in cycle
e + 1 or e + 2 after the head's decision. The model of a port now judges a
full queue in cycle t + 6, as the copies do; the twelve regular runs pass
with it. Cases 3, 4, 5, 7 and 8 have no run yet.

Not run
-------

No sign-off run has read these layouts, and neither flat timing nor the
model check has. The flow's hold figure of the partition's routed timing
report counts the flow constraints' scan input paths, which sign-off times
in the shift mode's own constraints.
