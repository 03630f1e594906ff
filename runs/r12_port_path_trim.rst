Port path trim at the top
=========================

Runs: probes of flat timing (``scripts/flat_timing.tcl`` with a test case
that swaps cells) on the release 1.0 layout of record r10; the top's flow from
floorplan to GDS three times at 8 threads, each followed by ``signoff run
--only slack,clocks,electrical`` in both workloads, each in a folder of its
own (``build/so_trim``, ``build/so_trim2``, ``build/so_trim3``); flat timing of
the last layout in both modes at SS and FF; ``signoff run --only
slack,placement,routing,power,constrained,clocks --record`` in both workloads
on the last layout (``build/so_record``). The partition did not change (its
final DEF is byte for byte that of record r10).

Cause
-----

Release 1.0 missed setup at SS by 35.9 ps from ``mac_grant_ready`` to the
grant stage's capture registers (16 endpoints). The worst path, routed and
extracted at SS, spends 124.6 ps in four ``HB1xp67`` RVT hold cells, 33.4 ps
in the input buffer, 39.1 ps in an inverter and an ``AO32x1`` and 26.1 ps in
the setup time of an ``SDFHx1`` LVT register, out of the 280 ps that the
520 ps input budget leaves inside. The hold cells are there for the fast
corner, where the same paths kept 12 to 15 ps more hold than sign-off asks.

Swapping the cells of the 16 paths in flat timing, one kind at a time,
showed what each ps of hold at FF buys at SS:

.. list-table::
   :header-rows: 1

   * - swap on all 16 paths
     - setup gained at SS, median (range)
     - hold lost at FF, median (range)
   * - hold cells RVT to LVT
     - 32.4 ps (18.7 to 37.4)
     - 8.6 ps (5.0 to 9.8)
   * - hold cells RVT to SLVT
     - 50.8 ps (29.5 to 57.4)
     - 13.6 ps (8.0 to 15.5)
   * - capture registers to SLVT
     - 4.4 ps (0.0 to 12.8)
     - -1.5 ps (a gain)
   * - other gates to SLVT
     - 10.8 ps (1.8 to 17.1)
     - 3.1 ps (0.6 to 4.8)

A flavor step of a hold cell gains about 3.7 ps at SS for each ps lost at
FF, against about 2.5 for removing an RVT hold cell, and a faster capture
register gains setup at no cost in hold. The flavors share footprint and
pins, so the step moves no wire.

The flow's multi-corner sessions also read the partition's slow view at the
fast corner (design review row 33). That hid the partitions' faster
clock-to-output from hold repair at FF and added hold to the partition
inputs that the fast view does not ask for.

Fix
---

* A stage after the routed ECO (``flow/trim.tcl``, database ``9_trim``)
  finds every endpoint of the port paths (ready, enqueue and time inputs,
  grant, enqueue and safety outputs) short of a 20 ps setup aim. Worst setup
  first, on the endpoint's worst path as it stands, the register, then each
  hold cell, then the other gates take the next faster flavor, one step at a
  time, and a step is kept only if every path through the cell keeps 3 ps of
  hold at both corners. Synchronizers, clock gates, clock cells and the
  partitions are never changed. The stage writes the final DEF and netlist
  and a report of every endpoint before and after
  (``reports/trim_port_paths.txt``).
* Every top session loads the partition's view of each corner it times, so
  hold repair and the trim read the fast clock-to-output at FF.
* The trim reads the parasitics again after the constraints, since the
  output loads count only then (design review row 38).

Trials
------

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off func setup SS
     - sign-off func hold FF
     - sign-off shift setup SS / hold FF
   * - release 1.0 (record r10)
     - -35.9 ps
     - +6.4 ps
     - +15.9 / +3.7 ps
   * - 1: release layout, trim with 6 ps, slow view at FF (``build/so_trim``)
     - +11.5 ps
     - +5.4 ps (ready paths)
     - not run
   * - 2: fast view at FF, trim with 6 ps (``build/so_trim2``)
     - +3.6 ps
     - +6.1 ps
     - +28.0 / +6.1 ps
   * - 3: fast view at FF, trim with 3 ps (``build/so_trim3``)
     - +11.4 ps
     - +3.9 ps
     - +41.6 / +6.1 ps

With the fast view the routed ECO places 1,418 hold cells in place of 1,777
(3.1 % of the top's cell area in place of 3.6 %), the flow reads hold on all
16 ready endpoints 0.1 to 0.4 ps below sign-off and setup 0.7 to 1.0 ps above
it, and the trim runs to 159 flavor steps on 101 endpoints. The margin of
3 ps covers that offset. Trial 2 shows that a layout can change the limit
from one port to another: there, port 3's two endpoints took the whole 6 ps
margin, and the ready paths kept 3.6 ps. The trim measures each layout anew,
and the flow gives the same layout from a clean checkout at 8 threads (the
probe and the stage gave the same report byte for byte on the release
layout).

Results (trial 3)
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (record r10)
     - this record
   * - top setup at the MAC ready inputs, SS, worst of 16
     - -35.9 ps
     - +11.4 ps (``port_ready[3]``)
   * - top hold at the MAC ready inputs, FF, worst of 16
     - +12.4 ps
     - +3.9 ps
   * - top func setup at SS / TT / FF
     - -35.9 / +53.7 / +102.8 ps
     - +11.4 / +85.1 / +121.9 ps
   * - top func hold at SS / TT / FF
     - +19.8 / +11.7 / +6.4 ps
     - +11.5 / +6.3 / +3.9 ps
   * - top shift setup at SS, hold at FF
     - +15.9 / +3.7 ps
     - +41.6 / +6.1 ps
   * - flat timing, func SS setup / FF hold
     - -38.0 / +6.4 ps
     - +3.0 / +2.9 ps
   * - flat timing, shift SS setup / FF hold
     - +16.0 / +3.7 ps
     - +41.7 / +3.2 ps
   * - top cells, hold cells
     - 28,980, 1,777
     - 28,410, 1,418
   * - top cells by flavor (RVT / LVT / SLVT)
     - not counted
     - 17,132 / 5,877 / 5,401

Sign-off's clock arrival at each register lies midway between its early and
late arrival. Against the mean of the top's registers, the 16 capture
registers of the ready inputs sit as follows (trial 3, ``sink`` and
``reference`` lines of sign-off's timing tables):

.. list-table::
   :header-rows: 1

   * - corner
     - mean of the top's registers
     - capture registers against it, least / mean / most
   * - SS
     - 464.9 ps
     - +4.7 / +17.7 / +26.3 ps
   * - TT
     - 355.0 ps
     - -0.8 / +11.3 / +19.5 ps
   * - FF
     - 293.1 ps
     - -4.1 / +7.4 / +15.3 ps

They were within 1 to 3 ps of these places in release 1.0. They sit after the
mean at SS, where it helps setup, and about 7 ps after it at FF, where it
costs hold. Moving them earlier at FF alone would need a change of the clock
structure, which was not made; the trim closed the window without it.

Not run
-------

* A whole sign-off of the top on this layout; the release run gives it.
* The latency attempt (a shorter tree at both levels) was not needed and not
  tried.
* The trim was not tried on layouts from other seeds or thread counts.
