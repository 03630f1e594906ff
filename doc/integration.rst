================================
Tropicbird-TSN integration notes
================================

Tropicbird-TSN is delivered as one hard block, ``tropicbird_tsn``, with its
eight port partitions placed inside it. It sits between the switch core and
gPTP block to the north, the eight egress MACs to the south, and the APB
interconnect, reset and clock sources, safety island and tester to the west.
Its routed layout, recorded as Top sign-off, is 824.4 um by 306.7 um
(252,849 um²), with each partition 195.3 um by 122.9 um.

These notes give what chip integration needs beyond the port and register
rules, which are in the interface specification.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Connects to
   * - north
     - ``enq_valid``, ``enq_ready``, ``enq_data[63:0]``, ``ptp_time[63:0]``,
       ``clk_core``
     - 131
     - switch core, gPTP block, core clock source
   * - south
     - ``mac_grant_valid[7:0]``, ``mac_grant_ready[7:0]``,
       ``mac_grant_data[511:0]``
     - 528
     - the eight MACs
   * - west
     - APB4 (``apb_*``), ``safety_quarantine[7:0]``,
       ``rst_core_n``, ``clk_apb``, ``rst_apb_n``, ``test_mode``, ``scan_en``,
       ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_phase``
     - 178
     - interconnect, safety island, clock and reset sources, tester

The south pins come in port order from west to east, 66 for each port. Ports
2c and 2c+1 leave from the block's column c, so the MACs of two ports share
each quarter of the south edge. The north pins sit together at the centre of
the north edge, with ``clk_core`` at the very centre. ``rst_core_n`` stands at
the south end of the west edge.

``safety_quarantine[p]`` is the registered quarantine flag of port p. It is 0
after reset.


Clocks
======

``clk_core`` runs at 1.25 GHz, one byte time of a 10 Gb/s line, and is timed
at the slow corner (SS, 0.63 V, 100 C). The block builds its own tree from the
pin at the centre of the north edge, with at most 120 ps of skew over all its
registers. Port budgets count from the mean clock arrival at the block's
registers, about 500 ps after the pin at SS. The chip's tree must deliver the
clock to the pin earlier by that amount.

``clk_apb`` runs at 100 MHz, asynchronous to ``clk_core``. No phase relation
is needed. Both clocks must run while the resets are asserted, because the
core's resets are synchronous.


Resets and start-up
===================

Both resets are active low and may come from any source. Each asserts
asynchronously and is released inside the block through its own synchronizer.
The minimum lengths are 3.2 ns for ``rst_core_n`` (four ``clk_core`` cycles) and
10 ns for ``rst_apb_n`` (one ``clk_apb`` cycle). Their derivation, and what a
reset of one domain alone does, are given in the interface specification
under Resets.

A start-up goes as follows:

#. Assert both resets with both clocks running, and set ``test_mode`` for the
   mode wanted while both are asserted.
#. Release the resets in either order.
#. APB accesses end with ``apb_pslverr`` for up to about 8 ``clk_apb`` cycles
   after the release, until both ends of the bridge agree. Software retries
   them.
#. ``enq_ready`` rises once every partition has left reset. Until software
   enables a port, the block takes that port's descriptors and drops them, and
   counts them.
#. Software sets up each port's queue rings, shapers and gate lists, requests
   the first list change, and then sets the port's bit in ``PORT_ENABLE``.

``rst_core_n`` alone resets the whole schedule and every counter, while
``rst_apb_n`` alone leaves the schedule running.


Modes
=====

============ ============== ============ ===================================
Mode         ``test_mode``  ``scan_en``  Use
============ ============== ============ ===================================
``func``     0              0            normal operation
``shift``    1              1            loading and unloading the chains
============ ============== ============ ===================================

``test_mode`` changes only while both resets are asserted, because it moves
the APB domain onto the group 0 clock. In test mode the block holds
``enq_ready``, ``mac_grant_valid``, ``safety_quarantine``, ``apb_pready`` and
``apb_pslverr`` at 0, so the chip's neighbours see no transfer. The SRAMs are
not clocked in test mode and are not tested through the chains. Capture
(``test_mode`` 1 and ``scan_en`` 0) is not one of the modes we time.


Shift groups and scan_phase
===========================

In shift the tester drives ``clk_core`` at 1.25 GHz. The block passes every
fourth pulse to each of four groups in turn, so each group shifts at
312.5 MHz, 800 ps after the group before it. This spreads the shift current
over four edges.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Group
     - Contains
     - ``scan_in`` and ``scan_out`` bits
     - Shifts in cycles
   * - 0
     - ports 0 and 1, the top
     - 7:0 and 35:32
     - 0 modulo 4
   * - 1
     - ports 2 and 3
     - 15:8
     - 1 modulo 4
   * - 2
     - ports 4 and 5
     - 23:16
     - 2 modulo 4
   * - 3
     - ports 6 and 7
     - 31:24
     - 3 modulo 4

``scan_phase`` tells the tester where the ring stands. Sampled at a rising
edge of ``clk_core``, it is 1 when the edge before clocked group 0. Group g
shifts g edges after group 0, and every four edges after that.

For a chain of group g, the tester may change ``scan_in`` up to 1.28 ns after
an edge of group g and must hold it until the group's next edge. The block's
``scan_out`` for that chain is valid from 1.92 ns after an edge of group g
until the group's next edge. Both figures are 40% of the 3.2 ns group period,
taken outside the block. In shift the APB pins have the same 1.28 ns against
group 0's edges, and ``scan_phase`` has 320 ps against ``clk_core``.

The chain lengths and the flops on each chain come with the chain and group
map at hand-off.


Budgets at the boundary
=======================

Timing
------

The budgets are the time outside the block, from the clock edge at the mean
arrival to the pin for inputs and from the pin to the next edge for outputs.
The chip's own path, including its flop's setup or clock-to-output, must fit
in them. Every pin assumes a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load. A
stronger load or a weaker driver takes its difference out of the budget.

========================== =============== ==================================
Interface                  Outside         Clock
========================== =============== ==================================
MAC grant, ready, data     520 ps          ``clk_core``
enqueue                    360 ps          ``clk_core``
``ptp_time``               320 ps in       ``clk_core``
``safety_quarantine``      440 ps out      ``clk_core``
APB                        4 ns            ``clk_apb``
scan ports (shift)         1.28 ns         group clock of the chain
``scan_phase``             320 ps out      ``clk_core``
========================== =============== ==================================

The MAC budget is the tightest, with 280 ps left inside the block. The MAC's
flops should sit close to the south pins of their port.

The MAC must hold ``mac_grant_ready[p]`` at 1 from the cycle it raises it until
a grant has transferred. The block then delivers every grant 4 cycles after
its decision, which its gate timing relies on. A MAC that lowers ready early
still gets its grant, but ``PROTOCOL_ERR[p]`` counts it and the frame may end
after its gate has closed.

Power and IR drop
-----------------

VDD and VSS bumps stand over the whole block at a 50 um pitch for each rail,
VSS half a pitch from VDD in x and y, on the block's M9 straps; the array is
in ``signoff/tropicbird_tsn_bumps.toml``, which ``scripts/bump_sources.py``
writes from the routed straps. The block keeps its own static drop, from the
bumps to any cell, within 3% of each rail at 1.25 times the workload power,
which is 2.4% at the workload power (0.6% inside the partitions and 1.8% in
the top). The drop in the package and bumps is the chip's.

The SRAMs take 192 mW in ``func`` and 19.2 mW in ``shift`` (48 SRAMs at 4 mW
and 0.4 mW). At the typical corner each partition takes 51.5 mW under the
full load and 29.2 mW in shift at 50% toggle.

The top's grid is sized from that current. The specification's IR section
gives the split of the top's 12.6 mV over bumps, M9, M8, M7, the vias and the
partitions' M6. In short: a group of six M7 straps lies on each partition's
centre line, where sign-off feeds the partition's current in; M8 rows of both
nets alternate every 2.7 um and carry it to the bump columns, 9 to 15 um from
those centre lines; nine M9 straps of each net in a bump pitch take it to the
bumps.

The static drop under each workload, from the sign-off runs of the record
Top clock from the north centre (partition at commit 7aeb34c, top at commit
70f61ce):

.. list-table::
   :header-rows: 1

   * - level
     - workload
     - VDD
     - VSS
     - share
   * - partition
     - func
     - 0.37%
     - 0.34%
     - 0.6%
   * - partition
     - shift
     - 0.30%
     - 0.24%
     - 0.6%
   * - top
     - func
     - 1.29%
     - 1.70%
     - 1.8%
   * - top
     - shift
     - 0.73%
     - 0.97%
     - 1.8%
   * - sum
     - func
     - 1.66%
     - 2.04%
     - 2.4%
   * - sum
     - shift
     - 1.03%
     - 1.21%
     - 2.4%

The partitions' own 0.288 um pin straps take about a quarter of the top's
share, since the current must reach the nearest M7 cut from the middle of a
strap.

Layers
------

The block routes signals on M2 to M7 and supplies on M8 and M9, over its whole
area. The chip should not route over it.


Hand-off views
==============

The Makefile builds the partition's views (LEF and a Liberty model for each
corner) from its final layout, and the top's GDS, netlist and SPEF (in the
sign-off run's folder) from the top's. The top's own LEF and Liberty are not
built yet, and the block is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the block's layout, merged with the SRAM and partition layouts
   * - LEF
     - the abstract, with pins, blockages and supply pins
   * - Liberty
     - timing models at the slow and fast corners, with the clock's insertion
       delay and the port arcs
   * - netlist
     - the final Verilog netlist of the top, with the partitions as instances
   * - SPEF
     - the parasitics of the final layout
   * - SDC
     - the constraints of ``func`` and ``shift``
   * - chain and group map
     - each chain's scan pins, group and flops in shift order
   * - IR results
     - the static drop of each rail in each mode, under both workloads
