============================
Tropicbird-TSN specification
============================

Tropicbird-TSN is the egress scheduler of our zonal gateway. It schedules the
gateway's eight 10 Gb/s egress ports for Ethernet and tunneled CAN XL frames.
For each port it keeps queues of frame descriptors, runs an 802.1Qbv gate list
and 802.1Qav credit shapers, and tells the port's MAC which frame to send next.
Every port is scheduled twice, by two copies that run in lockstep, and a
comparator lets a grant out only when both copies agree.

The core clock is 1.25 GHz, so one cycle is one byte time on a 10 Gb/s line.
The block is built on ASAP7 in two levels, a port partition that is hardened
once and placed eight times, and a top that holds the common logic. All
together it has about 280,000 cells and 48 SRAMs. The rules at its ports and
registers, with every figure a testbench needs, are given in the interface
specification.


Levels and copies
=================

========== ================== ============================== ===============
Level      Module             Instances                      Planned cells
========== ================== ============================== ===============
partition  ``tsn_port``       ``u_port0`` to ``u_port7``     32,000 each
copy       ``port_sched``     ``u_copy_a``, ``u_copy_b``     in the partition
top        ``tropicbird_tsn``                                24,000 of its own
========== ================== ============================== ===============

The sizing parameter ``NUM_QUEUES`` (planned 16, accepted 8 to 20) is a constant
of the package ``tsn_pkg``. It is set after the first synthesis to the value
whose cell count comes nearest 32,000 per partition. Queue numbers are 5 bits
wide at every value of the parameter.


A copy
======

A copy, ``port_sched``, schedules one port on its own. It holds four units and
the glue between them.

* ``queue_mgr`` keeps the queues as rings in a 512-slot descriptor store of
  two 256x64 SRAMs. Slot s lies in bank s[0] at address s[8:1], so consecutive
  slots alternate banks. Each queue's head descriptor is cached in flops with
  its wire cycles and wire time, so selection never waits for an SRAM. An
  enqueue to an empty queue loads the cache directly. After a grant, the next
  head is read, decoded, corrected and cached in a fixed number of cycles,
  with or without a correction. Refill reads have priority over enqueue
  writes, which wait in a small write buffer.
* ``gate_exec`` walks the gate lists in one 256x64 SRAM. A look-ahead walker
  reads one entry a cycle until it is one horizon (4096 ns) ahead of the
  current time, keeps the walked entries, and derives for each queue whether
  its gate is open and when it next closes, starting from the applied entry.
  A divider and a walk find the position in a list after a reload, a time
  step or a change time already past.
* ``credit_shaper`` holds one 24-bit credit per queue. Each cycle a credit
  takes one add of its idle or send slope, saturates at its limits and is
  selected by the queue's state. This loop is one cycle and is not pipelined.
* ``tx_select`` computes every queue's eligibility from registered state,
  picks the highest eligible queue, forms the grant word and runs the wire
  timer that keeps the port busy for the frame's wire cycles.
* ``port_sched`` itself adds ``TIME_OFFSET`` to the distributed time,
  multiplexes register reads, holds the shadows of the global settings and
  sequences a reload.

Every SRAM word carries 8 check bits of a (64,56) SEC-DED code, and each copy
has its own encoders and decoders. Software writes a gate entry whole through
staging registers, so no entry is read back and merged, and no word is read
that was not written since reset.


The partition
=============

``tsn_port`` holds the two copies and what joins them to the top.

* ``port_ingress`` registers every input once at the boundary, in a separate
  register for each copy, so the copies share no register at all. These
  registers are the copies' input registers and sit under the pins.
* ``lockstep_cmp`` registers the decision outputs of both copies (grants,
  enqueue results, uncorrectable errors, reload completion and register
  answers), compares each field while its valid is set, and forwards copy A's
  grant one stage later if the two agree. A difference suppresses the grant and
  raises ``ctl_mismatch`` until a reload starts. Every register that reaches the
  comparator is reset. Corrected single-bit errors are not compared and leave
  each copy on a path of its own to counters in the top.
* Synthesis keeps both copies as separate hierarchies and keeps every
  register. Two identical copies with identical inputs would otherwise be
  merged, and the comparator would check a net against itself.

The partition's ports, all synchronous to ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, and the synchronous reset from the top's reset pipeline
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - four chains, stitched after placement
   * - ``cfg_valid``, ``cfg_write``, ``cfg_global``
     - in
     - 1 each
     - register request, its direction, and a broadcast write of a shadow
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 10, 32
     - word address within the port window, write data
   * - ``cfg_rvalid``, ``cfg_error``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - compared answer, a fixed number of cycles after the request
   * - ``enq_valid``, ``enq_data``
     - in
     - 1, 61
     - descriptor for this port, with the queue in bits 60:56 and the
       descriptor in 55:0
   * - ``enq_ready``
     - out
     - 1
     - at least four more descriptors can be taken
   * - ``time_now``
     - in
     - 64
     - distributed time before the offset
   * - ``ctl_block``, ``ctl_reload``
     - in
     - 1 each
     - no decisions, start a reload in both copies
   * - ``ctl_reload_done``, ``ctl_mismatch``
     - out
     - 1 each
     - reload complete in both copies, copies disagree
   * - ``ctl_inject``, ``ctl_inject_copy``, ``ctl_inject_target``,
       ``ctl_inject_double``
     - in
     - 1 each
     - error injection command
   * - ``ctl_corrected_a``, ``ctl_corrected_b``
     - out
     - 1 each
     - one pulse per corrected read in each copy
   * - ``mac_grant_valid``, ``mac_grant_data``
     - out
     - 1, 64
     - compared grant, a one-cycle pulse
   * - ``mac_grant_ready``
     - in
     - 1
     - MAC ready as registered in the top

The top sends a descriptor only while it last saw ``enq_ready`` at 1, and up to
three may still be on their way when it falls, which is why the partition
lowers it with four slots left.


The top
=======

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Unit
     - Job
     - Place
   * - ``apb_bridge``
     - APB4 slave in ``clk_apb``. Request and acknowledge toggles cross into
       ``clk_core`` and back through synchronizers, and qualify held address,
       data and strobes.
     - west band
   * - ``global_regs``
     - identification, port enables, quarantine status and release, counters,
       global settings, error injection
     - west band
   * - ``cfg_dist``
     - register requests to the partitions with a port select, broadcast of
       shadow writes, read data return
     - north and middle bands
   * - ``enq_ingress``
     - skid buffer at the north pins, port decode, drops for ports that are
       disabled, quarantined or reloading, one valid per port
     - north band
   * - ``time_dist``
     - time input register and two distribution stages to every partition
     - north and middle bands
   * - ``quarantine_ctrl``
     - mismatch to quarantine, reloads and release, per port
     - west band
   * - ``mac_egress``
     - output register that holds a grant until ready, ready capture and
       protocol error count, per port
     - south band, in port order
   * - ``shift_clock_ctrl``
     - four-phase ring, group clock gates, test clock mux, ``scan_phase``
     - west and middle bands
   * - ``reset_ctrl``
     - reset synchronizers, reset pipeline to the partitions, test bypass
     - west band

SRAMs, clock gates, clock muxes and synchronizers are used only through the
wrappers ``sram_256x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and
``reset_sync``.


Pipeline and latency
====================

Every port of both levels is a register or a short path to one. The paths
that set the latency are these:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Path
     - Registers
     - Cycles
   * - MAC ready to grant at the pins
     - top ready capture, copy input, selection, comparator capture,
       comparator output, top output
     - 6 (limit 7)
   * - decision to grant at the pins
     - selection, comparator capture, comparator output, top output
     - 4
   * - ``ptp_time`` to a copy's ``now_ns``
     - top input, two distribution stages, copy input, offset adder
     - 5
   * - register request to answer
     - copy input, the copy's fixed answer latency, two comparator stages
     - fixed per port

No stage may be added to the ready path. Eligibility is computed each cycle
from registered state, so selection is a single stage. The partition decides
only while the pipelined ready is 1, and the MAC holds ready until a grant
transfers, so a transfer always comes 4 cycles (3.2 ns) after its decision.
The fit check adds 4 ns for that. Both rows of partitions get the time through
the same number of stages, so all sixteen copies see the same time in the same
cycle, and ``TIME_OFFSET`` (reset value 4 ns) restores the 5 cycles.


Clocks and modes
================

============= ========== ===================================================
Clock         Frequency  Use
============= ========== ===================================================
``clk_core``  1.25 GHz   everything but the APB side of the bridge
``clk_apb``   100 MHz    APB side of the bridge, asynchronous to the core
============= ========== ===================================================

The only crossings between the two clocks are the bridge's request and
acknowledge toggles, its reset handshake, and the reset synchronizers. All
other core logic runs on ``clk_core`` with synchronous resets, because ASAP7's
scan flops have no asynchronous reset.

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1. Functional clock gates pass the clock whenever
``scan_en`` is 1. In test mode the SRAMs are disabled and a clock gate stops
their clocks, which keeps their shift power at 0.4 mW each, and the functional
outputs are held inactive.

OpenSTA passes no edge through a clock gate whose enable a case analysis holds
at 1. The flow's SDC therefore leaves ``test_mode`` and ``scan_en`` free, so that
every register is clocked, timed and repaired in both modes, and only
sign-off's mode SDCs set them. The partition's timing views are written with
the test pins free too, so that they keep their scan arcs.


Shift groups
============

All flops are scan flops except the reset synchronizers, the four flops of the
ring that makes the group enables, and the ``scan_phase`` register. Each partition has four chains and the
top four, 36 in all. A chain stays within one group, because a chain that runs
from one group into a later one loses a bit each shift.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Group
     - Contains
     - Chains
     - Clock
   * - 0
     - ``u_port0``, ``u_port1``, the top's own flops
     - 0 to 7, 32 to 35
     - ``clk_shift_g0``
   * - 1
     - ``u_port2``, ``u_port3``
     - 8 to 15
     - ``clk_shift_g1``
   * - 2
     - ``u_port4``, ``u_port5``
     - 16 to 23
     - ``clk_shift_g2``
   * - 3
     - ``u_port6``, ``u_port7``
     - 24 to 31
     - ``clk_shift_g3``

The ring is a one-hot register of four flops on ``clk_core`` that runs while
``test_mode`` is 1. Its bit g enables the clock gate of group g, so the gate
passes the pulse of each cycle whose number modulo 4 is g. Each group then
shifts at 312.5 MHz, 800 ps after the group before it, which spreads the shift
current over four edges. Outside test mode every group enable is 1. The shift
SDC creates ``clk_shift_g0`` to ``clk_shift_g3`` on the gate outputs with
``-edges`` of ``clk_core`` ({1 2 9}, {3 4 11}, {5 6 13} and {7 8 15}), so that a
path between groups is timed at its real 800 ps offset.

A test clock mux puts the APB domain on the group 0 clock in test mode, so the
APB flops shift with the rest of the top. ``scan_phase`` shows the ring phase at
the boundary. It is registered on ``clk_core`` beside the ring and, like the ring,
stays out of the chains, since it belongs to no group. From it the tester
finds which edge clocks group 0 and lines up each chain's scan data with its
group. The scan
ports are timed against the group clock of their chain, with 40% of the
3.2 ns period outside the block on each side.

Group g is one column of the top, so its gate sits in the middle band beside
the two partitions it drives.


Resets
======

``rst_core_n`` and ``rst_apb_n`` assert asynchronously and release through
two-stage synchronizers in their own domain. In test mode each synchronizer
passes its reset straight through. The core domain is reset through a
registered pipeline that reaches the partitions last. The asynchronously
asserted output of the core synchronizer also forces ``enq_ready`` and every
``mac_grant_valid`` low, because the pipeline would otherwise leave them
accepting for several cycles after the reset pin falls. ``enq_ready`` rises
only after the last partition stage has left reset.

Each domain's reset also clears the other end of the bridge's handshake,
through synchronizers in both directions, and the bridge answers with
``apb_pslverr`` until both ends agree. The outcome of each reset alone, and the
minimum lengths with their derivation, are given in the interface
specification under Resets. ``test_mode`` changes only while both resets are
asserted, because it moves the APB domain between two asynchronous clocks.


Floorplan
=========

Partition
---------

The partition is 1.6 times as wide as it is tall, first estimated at 165 um by
103 um (derived below). Signals use M1 to M6.

* Copy A's logic is placed in the west half and copy B's in the east half,
  each in a placement region of its own. ``port_ingress`` sits in the centre
  under the north pins, and ``lockstep_cmp`` in the centre above the MAC pins.
* Each copy's three SRAMs stand as columns in a row along the south edge of
  its half. Their pins, all on one side on M4, face the centre, so copy A's
  SRAMs are mirrored (MY) and copy B's are not. Each SRAM has a pin channel of
  its own.
* The 66 ``mac_*`` pins sit in the middle of the south edge, between the two
  rows of SRAMs. The other 228 pins are on the north edge.
* The grid has M1 and M2 rails, M5 straps that also cross the SRAMs' M4 supply
  stripes, and M6 straps, which are the partition's supply pins.

Top
---

The top is first estimated at 735 um by 250 um. Signals use M1 to M7.

* Two rows of four partitions, all unrotated. Column c holds port 2c in the
  bottom row and port 2c+1 in the top row, so the south pins run in port order
  0 to 7 from west to east, and each column is one shift group.
* The north band holds the enqueue and time input stages and feeds the top
  row. The middle band feeds the bottom row and carries the group clock gates.
  The south band holds ``mac_egress`` in port order. The west band holds the
  APB, register, reset, quarantine and test logic.
* Channels between the partitions of a row carry no logic and are at most
  12 um wide.
* The top row's MAC signals run south on M7 over the bottom row, which routes
  only up to M6.
* VDD and VSS bumps stand at a 50 um pitch for each rail over the whole top,
  about 14 by 5 of each. They feed M9 (vertical) and M8 (horizontal) straps,
  M7 straps join M8 to the M6 straps of every partition, and the bands have
  their own rails.


Sizes and margins
=================

The figures below are estimates from the plan and the kit's Liberty tables.
Each is replaced by its measured value once synthesis or the layout gives it.

Cells and area
--------------

The partition's flops follow the queues. Per queue and copy we count about
300: the cached head with its wire cycles and wire time (83), the ring's base,
size, head and count (38), the gate state and next close (65), and the credit
with its slopes and limits (121). Sixteen queues give about 4,900 a copy. With
the fixed registers of each copy and the boundary and comparator registers we
expect about 12,000 flops in a partition. Each queue more or less moves a
partition by about 600 flops.

The outline is derived from the scanned cell area, because the cells grow at
the scan swap and again with the clock tree, repair and hold buffers:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Partition
     - Area (um²)
   * - 32,000 cells before the scan swap, 0.15 um² on average
     - 4,800
   * - scan swap of 12,000 flops (``DFFHQNx1`` 0.292 to ``SDFHx1`` 0.365)
     - +875
   * - tree, repair and hold buffers, about 15%
     - +851
   * - six SRAMs, 16.72 um by 42.0 um each
     - +4,213
   * - cells and SRAMs
     - 10,739
   * - core at 63% utilization
     - 17,046

At 1.6:1 that is 165 um by 103 um. Sized from the unscanned area instead, the
same partition would end at 72 to 78% on the final layout. The outline is
resized from the first placement, and utilization is counted on the final
layout as standard cells (taps, tree and repair buffers included, fill and
decap excluded) plus SRAMs, over the core area.

The top's width is four partitions (660 um) and three channels of at most
12 um, which leaves about 39 um for the west band. Its height is two
partitions (206 um), which leaves 44 um for the north, middle and south bands.
The eight partitions take 136,000 um² of the 183,750 um² die. The top's own
24,000 cells need about 4,600 um² after the scan swap and buffering, so the
bands are set by pins, distribution registers and routing rather than by cell
area.

The limits set a ceiling of 64,000 cells for a partition and 48,000 for the top,
twice the estimates. If a level misses its estimate with ``NUM_QUEUES`` set,
the planned size is corrected here. Nothing is padded or cut to reach it.

MAC timing
----------

The MAC has 520 ps of each 800 ps cycle outside the block, in both directions,
which leaves 280 ps inside, or 256 ps after the 24 ps setup uncertainty. Port
budgets count from the mean clock arrival at the registers, so the output path
spends on the clock only its flop's lateness against that mean. The south band
meets the budget with one flop and one buffer per pin. From the slow Liberty
tables (20 ps input slew), a scan flop driving the buffer takes about 55 ps in
SLVT and 90 ps in RVT, and a ``BUFx4`` into the 10 fF pin load about 35 ps in
SLVT and 52 ps in RVT. With 5% OCV that leaves about 160 ps (SLVT) or 105 ps
(RVT) for the flop's lateness and the wire to the pin. The 120 ps of skew
allowed over the block would use most of the RVT figure, so the output flops
are SLVT and the tree reaches them at or before the mean arrival. The input
side has room to spare, since its buffer and setup take well under 100 ps. This
is the tightest budget of the block, on 528 pins along one edge.

Partition port budgets
----------------------

The two shares of a boundary path add up to one period. Inside the partition
every port is a register near its pin, so the partition keeps the smaller
share wherever the top has logic or a long wire before its own register.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition ports
     - Outside
     - Inside
     - Outside share
   * - north inputs (``cfg_``, ``enq_``, ``time_now``, ``ctl_``)
     - 450 ps
     - 350 ps
     - 56%
   * - north outputs (``cfg_``, ``enq_ready``, ``ctl_``)
     - 540 ps
     - 260 ps
     - 68%
   * - ``rst_n``
     - 330 ps
     - 470 ps
     - 41%
   * - ``mac_grant_ready``
     - 400 ps
     - 400 ps
     - 50%
   * - ``mac_grant_valid``, ``mac_grant_data``
     - 420 ps
     - 380 ps
     - 53%
   * - ``scan_in``, ``scan_out`` in shift (3.2 ns)
     - 1,700 ps
     - 1,500 ps
     - 53%

The north outputs feed logic in the top (the read data multiplexer and the
enqueue stall), hence the larger outside share. Every partition output is
loaded with 20 fF, the top row's 130 um run south on M7 over a bottom-row
partition, where no repeater can stand. In shift the tester has 40% of the
3.2 ns period (1,280 ps) before the top's scan pins, which leaves the top
420 ps to carry a chain's scan input from the west pins to its partition, up
to about 700 um for ports 6 and 7.

IR drop
-------

Static drop may reach 3% of each rail at 1.25 times the workload power. Static
drop scales with current, so that is 2.4% at the workload power. The drops of
the two levels add, so we give 0.6% to the partition and 1.8% to the top, at
workload power, and the limits carry those figures. Both workloads count:
full load (every port granting minimum frames with all queues shaping) and
shift at 50% flop toggle.

Each SRAM counts 4 mW in ``func`` and 0.4 mW in ``shift``, 192 mW and 19.2 mW
over the block. Sign-off adds ``macro_mw`` to the power that the SRAM's Liberty
gives for the workload, so ``macro_mw`` is the difference between the two. In
``func`` the Liberty charges 1.345 pJ on each clock edge, about 3.4 mW at
1.25 GHz, so ``macro_mw`` is about 0.6 mW less the pin power of the workload. In
``shift`` the clock is stopped, the Liberty gives almost nothing, and
``macro_mw`` is about 0.4 mW. The workload powers have not been measured, and
the SRAM figures rest on an abstract model with one set of values for every
corner, so they are estimates.

Clock skew, hold and threshold mix
----------------------------------

* Skew across all core registers is at most 120 ps, measured flat through the
  hierarchy. The top's tree reaches each partition's clock pin earlier by the
  partition's own insertion delay.
* Hold buffers stay under 7% of cell area. The SRAM inputs need 50 ps of hold
  at every corner in the model. Each partition has 444 such pins (74 on each
  of six SRAMs), and one hold buffer of about 0.07 um² on each is about 0.5%
  of the partition's cell area. The SRAM clock pins hang on the register tree
  rather than a separate macro tree, which would add its offset to every one
  of those paths. The rest of the budget covers hold in shift between groups
  and across partition boundaries.
* SLVT cells are at most 35% of all cells. We expect them on the MAC paths,
  the time distribution and the credit loop.


Special cases
=============

Errors
------

A single-bit error in an SRAM word is corrected on read, with the same
latency as a clean read, and counted per copy in the top. It does not affect
the schedule and is not compared. A double-bit error is uncorrectable and is
compared, so an error in one copy becomes a mismatch. Error injection reaches
one chosen copy and flips bits of the next word it writes, which lets the
testbench exercise both cases. A queue number at or above ``NUM_QUEUES`` is
dropped and counted, and never addresses an SRAM.

Quarantine
----------

On a mismatch the top quarantines the port. It raises the port's safety flag,
blocks its decisions and reloads both copies, which empty their queues, clear
their credits and recompute the gate position from the operational
configuration and the current time. A fault held in a copy's registers or
gate list survives a reload, so software rewrites the configuration before it
releases the port. The release starts a second reload, and the port opens only
when both copies report it done and agree. While a port is quarantined or
reloading, the top drops its descriptors itself, so the shared enqueue
interface keeps serving the other seven ports.

Time steps
----------

Network time can step, and software can request a list with a change time
already past. Walking a list one entry a cycle from an old position could then
take minutes. On a backward step, a forward step of more than 65,536 ns in one
cycle, or a change time already past, the executor blocks selection and reruns
the position calculation in both copies, without touching the queues. The
calculation divides the elapsed time by the cycle time and walks at most one
list length. The exact rules are in the interface specification under Gate
lists.
