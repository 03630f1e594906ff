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
together it has about 530,000 placed cells and 48 SRAMs, and the final
layout has 556,764 placed cells (record r09). The rules at its ports and
registers, with every figure a testbench needs, are given in the interface
specification.


Levels and copies
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 18 18

   * - Level
     - Module
     - Instances
     - Synthesized cells
     - Placed cells
   * - partition
     - ``tsn_port``
     - ``u_port0`` to ``u_port7``
     - 58,424 each
     - 65,973 each
   * - copy
     - ``port_sched``
     - ``u_copy_a``, ``u_copy_b``
     - in the partition
     - in the partition
   * - top
     - ``tropicbird_tsn``
     -
     - 14,008 of its own
     - 28,980 of its own

All four counts come from the sign-off runs of record r09, on the partition
layout of commit 7aeb34c and the top of commit 70f61ce. The placed counts are
those of the routed layouts, with the clock tree, repair and hold buffers.

The sizing parameter ``NUM_QUEUES`` is a constant of the package ``tsn_pkg``
and is 8. We had planned 16 queues and 32,000 cells per partition. The first
synthesis (record r01) gave 80,437 cells per partition at 16 queues and 58,218
at 8, so 8, the accepted value nearest the plan, was chosen. Queue numbers are 5 bits wide
at every value of the parameter, and queues 8 to 31 are dropped as out of
range.


A copy
======

A copy, ``port_sched``, schedules one port on its own. It holds four units and
the glue between them.

* ``queue_mgr`` keeps the queues as rings in a 512-slot descriptor store of
  two 256x64 SRAMs. Slot s lies in bank s[0] at address s[8:1], so consecutive
  slots alternate banks. Each queue's head descriptor is cached in flops with
  its wire cycles and wire time, so selection never waits for an SRAM. The
  queue manager's own figures are given below.
* ``gate_exec`` walks the gate lists in one 256x64 SRAM. A look-ahead walker
  reads one entry a cycle until it is one horizon (4096 ns) ahead of the
  current time, keeps the walked entries, and derives for each queue whether
  its gate is open and when it next closes, starting from the applied entry.
  A walk starts at each entry boundary from the entry after the applied one.
  Where entries are shorter than a walk, the new walk continues the one in
  progress from the first entry that it had not read, with its closes moved
  to the new start. A walk delivers its first entry about eight cycles after
  it starts, so the entry after a shorter run is taken from the previous
  walk's look-ahead entry.
  A position calculation (a divider and a walk) finds the place in a list
  after a reload, a time step or a change that is too close or already past.
  Its rules are given in the interface specification under Gate lists.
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

Queue manager
-------------

* A descriptor that reaches the copy's input register in cycle c is accepted
  or dropped in cycle c + 2, and both copies report the outcome to the
  comparator.
* A drop has one reason, checked in this order: queue number out of range,
  frame longer than ``MAX_FRAME``, queue full.
* A descriptor accepted into an empty queue is loaded straight into the head
  cache and is valid there from cycle c + 5. It is not written to the SRAM,
  although its ring slot is reserved. Every later descriptor of the queue is
  written to its slot.
* After a decision in cycle e the next head of that queue is read, decoded
  and cached by cycle e + 12, with or without a correction. The port cannot
  decide again before e + 84, so a refill never holds up a grant.
* Writes to the SRAMs wait in a write buffer of 8 entries shared by both
  banks. One entry leaves each cycle, except in a cycle in which a refill
  read takes its bank or a refill is served from the buffer. Refills come at
  most once per grant, one every 84 cycles or more, so at one enqueue a cycle
  the buffer holds only a few entries. A refill of a slot whose word is still
  in the buffer reads it from there, with the SRAM's latency.
* The copy lowers its ``enq_ready`` while the occupied entries plus the
  descriptors already in its enqueue stages exceed four. The remaining four
  entries take the descriptors that can still arrive after the fall, so the
  buffer cannot overflow.


The partition
=============

``tsn_port`` holds the two copies and what joins them to the top.

* ``port_ingress`` registers every input once at the boundary, in a separate
  register for each copy, so the copies share no register at all. These
  registers are the copies' input registers and sit under the pins.
* ``port_ingress`` also holds the partition's reset stage. The ``rst_n`` pin
  drives only three registers, one for each copy and one for the comparator,
  and each of these drives the synchronous reset of its part, so the reset
  has a whole cycle to spread over the flops.
* ``lockstep_cmp`` registers the decision outputs of both copies (grants,
  enqueue results and ``enq_ready``, uncorrectable errors, reload completion
  and register answers), compares each field while its valid is set, and
  forwards copy A's grant one stage later if the two agree. A difference
  suppresses the grant and raises ``ctl_mismatch``, and every grant stays
  suppressed while ``ctl_mismatch`` is set, until a reload starts. Every
  register that reaches the comparator is reset. Corrected single-bit errors
  are not compared and leave each copy on a path of its own to counters in
  the top.
* A register answer is never suppressed, because the bus waits for it. When
  the two copies' answers differ, the partition returns ``cfg_error`` with zero
  data, which the top turns into ``apb_pslverr``, and the difference counts as
  a mismatch like any other.
* The partition's ``enq_ready`` is the AND of both copies' ``enq_ready``.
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
     - four chains, stitched after placement, copy A's flops on chains 0
       and 1 and copy B's on 2 and 3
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
     - compared answer, 5 cycles after the request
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

The top sends a descriptor only while it last saw ``enq_ready`` at 1. After the
partition's ``enq_ready`` falls, up to four descriptors still arrive: two
already on their way and two that the top sends before the fall reaches its
skid buffer. This is why each copy lowers it with four entries left.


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
       data and strobes. An access starts in its setup phase (``PSEL`` with
       ``PENABLE`` low), and ``PREADY`` and ``PSLVERR`` come from registers.
     - west band
   * - ``global_regs``
     - identification, port enables, quarantine status and release, counters,
       global settings, error injection
     - west band
   * - ``cfg_dist``
     - register requests to the bands with a port select, broadcast of shadow
       writes, read data return
     - amid its loads
   * - ``port_band`` (``u_band0`` to ``u_band7``)
     - the last stage of every register request, descriptor, time value and
       control signal into one partition, the first stage of everything back,
       and the partition's reset stage
     - a slice on the partition's north edge, in the north band for the top
       row and the middle band for the bottom row
   * - ``enq_ingress``
     - skid buffer at the north pins, port decode, drops for ports that are
       disabled, quarantined or reloading, one valid per port, and the local
       reset synchronizer that forces ``enq_ready`` low
     - centre of the north edge
   * - ``time_dist``
     - time input register and one row register for each row of partitions
     - input register at the centre of the north edge
   * - ``quarantine_ctrl``
     - mismatch to quarantine, reloads and release, per port
     - amid its loads
   * - ``mac_egress``
     - output register that holds a grant until ready, ready capture,
       protocol error count and a local reset synchronizer that forces
       ``mac_grant_valid`` low, in one slice per port
     - south band, in port order under the port's pins
   * - ``shift_clock_ctrl``
     - four-phase ring, group clock gates, test clock mux, ``scan_phase``
     - west band, group gates amid their loads
   * - ``reset_ctrl``
     - reset synchronizers, first and second stages of the core reset
       pipeline, test bypass, the force of ``safety_quarantine``
     - west band

The first placement of the top, recorded as First placement of both levels,
missed timing by 2.5 ns, because resets and control signals crossed the die
from the west band in one cycle and fanned out inside the partitions. The
band slices fix this. Every signal between the west band or the north centre
and a partition now crosses the die in a cycle of its own and is registered
again beside the partition. The time path keeps its depth, because the band
register is the last of its three top stages, and the ready path does not
pass the bands.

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
     - top input, row register, band register, copy input, offset adder
     - 5
   * - descriptor at the north pins to the partition's pins
     - skid buffer, port valid, band register
     - 3
   * - register request at the partition's pins to its answer there
     - copy input, the copy's answer (2 cycles), comparator capture,
       comparator output
     - 5
   * - APB access, ``PREADY``
     - request toggle and its synchronizer, the register path in the core,
       acknowledge toggle and its synchronizer, ``PREADY`` register
     - 4th ``clk_apb`` cycle of the access phase for a global register, 5th
       for a port register and for a write of ``TUNNEL_OVERHEAD``,
       ``MAX_FRAME`` or ``TIME_OFFSET``

The APB figures hold with ``clk_apb`` at 100 MHz. No stage may be added to
the ready path. Eligibility is computed each cycle from registered state, so
selection is a single stage. The partition decides only while the pipelined
ready is 1, and the MAC holds ready until a grant transfers, so a transfer
always comes 4 cycles (3.2 ns) after its decision. The fit check adds 4 ns
for that. Both rows of partitions get the time through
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
``scan_en`` is 1. Each SRAM's clock gate passes only the cycles in which the
SRAM is accessed, and passes none in test mode, which keeps the SRAMs' shift
power at 0.4 mW each. In test mode the functional outputs are held inactive.

OpenSTA passes no edge through a clock gate whose enable a case analysis holds
at 1. The flow's SDC therefore leaves ``test_mode`` and ``scan_en`` free, so that
every register is clocked, timed and repaired in both modes, and only
sign-off's mode SDCs set them. The partition's timing views are written with
the test pins free too, so that they keep their scan arcs.


Shift groups
============

All flops are scan flops except these, which stay out of the chains: the
reset synchronizers (core, APB and the local ones that force ``enq_ready`` and
``mac_grant_valid``), the four flops of the ring that makes the group enables,
and the ``scan_phase`` register. Each partition has four chains and the top
four, 36 in all. A chain stays within one group, because a chain that runs
from one group into a later one loses a bit each shift.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Group
     - Contains
     - ``scan_in`` and ``scan_out`` bits
     - Clock
   * - 0
     - ``u_port0``, ``u_port1``, the top's own flops
     - 7:0, 35:32
     - ``clk_shift_g0``
   * - 1
     - ``u_port2``, ``u_port3``
     - 15:8
     - ``clk_shift_g1``
   * - 2
     - ``u_port4``, ``u_port5``
     - 23:16
     - ``clk_shift_g2``
   * - 3
     - ``u_port6``, ``u_port7``
     - 31:24
     - ``clk_shift_g3``

Partition p takes ``scan_in[4p+3:4p]`` and drives ``scan_out[4p+3:4p]``. The
top's own chains are bits 35 to 32.

The ring is a one-hot register of four flops on ``clk_core`` that runs while
``test_mode`` is 1 and recovers from any start state. While the core reset pin
is low it holds group 0 and every gate passes every pulse, so a pattern
simulation that starts from an unknown state in test mode sees known group
clocks after reset (the four-state check found them unknown before). Its bit g enables the
clock gates of group g, so they pass the pulse of each cycle whose number
modulo 4 is g. Each group then shifts at 312.5 MHz, 800 ps after the group
before it, which spreads the shift current over four edges. Outside test mode
the gates' test enable is 1 and every group gate passes every pulse. The shift
SDC creates ``clk_shift_g0`` to ``clk_shift_g3`` on the gate outputs with
``-edges`` of ``clk_core`` ({1 2 9}, {3 4 11}, {5 6 13} and {7 8 15}), so
that a path between groups is timed at its real 800 ps offset.

A test clock mux puts the APB domain on the group 0 clock in test mode, so the
APB flops shift with the rest of the top. ``scan_phase`` shows the ring phase
at the boundary. It is registered on ``clk_core`` beside the ring and is high
in exactly the cycles that begin with an edge of group 0. From it the tester
finds which edge clocks group 0 and lines up each chain's scan data with its
group.

In shift the scan ports are timed against the group clock of their chain,
with 40% of the 3.2 ns period (1,280 ps) outside the block on each side. The
APB pins get the same 1,280 ps against ``clk_shift_g0``, and the other
functional pins keep their functional budgets against that clock.
``scan_phase`` is timed against ``clk_core`` in both modes, with 320 ps
outside, 40% of the core period. Outside shift the scan ports carry nothing
and are timed at the core clock with 10 ps outside (the flow allows none).
In ``func`` the setup of paths from ``scan_in`` is declared false, because
with ``scan_en`` at 0 a chain input reaches no register, and their hold
stays timed. In shift the chains of the far partitions cross about 750 um of
the die from the west pins, within the 1.92 ns that the budget leaves inside.


Resets
======

``rst_core_n`` and ``rst_apb_n`` assert asynchronously and release through
two-stage synchronizers in their own domain, both in the west band. In test
mode each synchronizer passes its reset straight through. The core domain is
reset synchronously through a registered pipeline:

#. the core synchronizer,
#. ``rst_far_n`` in the west band, which crosses the die in a cycle of its
   own,
#. one register beside each group of loads: the west units, each band slice
   (which also drives its partition's ``rst_n``), each egress slice, and the
   enqueue unit,
#. each partition's own reset registers in ``port_ingress``, one per copy and
   one for the comparator, and a matching third stage in the enqueue unit.

``enq_ready`` first rises at the fourth edge after the core synchronizer
releases, after the last partition stage has left reset. The pipeline would
leave ``enq_ready`` and ``mac_grant_valid`` accepting for several cycles after
the reset pin falls, so each is also forced low at once by a reset
synchronizer of its own beside its pins (``u_force_sync`` in the enqueue unit
and in each egress slice). These are local, because a force from the west band
would cross the die without a register. ``safety_quarantine`` is forced by the
core synchronizer, which stands beside its pins.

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

The partition's core is 1.6 times as wide as it is tall. The routed partition
of the run recorded as Top clock from the north centre has a die of 194.0 um
by 122.0 um (derived below). Signals route on M2 to M6.

* Copy A's logic is placed in the west half and copy B's in the east half,
  each in a fence of its own. A strip down the middle, sized from the area of
  the boundary registers and the comparator, stays open for them and for the
  port buffers. ``port_ingress`` sits in the centre under the north pins, and
  ``lockstep_cmp`` in the centre above the MAC pins. Buffers that the layout
  adds join the fence in which they stand, and repair does not rebuild logic
  across the copies.
* Each copy's three SRAMs stand as columns in a row along the south edge of
  its half. Their pins, all on one side on M4, face the centre, so copy A's
  SRAMs are mirrored (MY) and copy B's are not. Each SRAM has a pin channel of
  6.48 um of its own, which carries wires only.
* The 66 ``mac_*`` pins sit in a 48 um span in the middle of the south edge,
  between the two rows of SRAMs. The other 228 pins are on the north edge,
  the clock pin at its centre.
* The grid has M1 and M2 rails, M5 straps that also cross the SRAMs' M4 supply
  stripes, and M6 straps, which are the partition's supply pins. The vias
  from M5 to the SRAMs' 0.096 um supply stripes have one row of cuts and no
  M4 enclosure, since the SRAM has no layout and a via's M4 filling the whole
  stripe would stand alone at an even multiple of the minimum width.

Top
---

The routed top of the run recorded as Top clock from the north centre has a
die of 819.3 um by 303.8 um. Signals route on M2 to M7.

* Two rows of four partitions. Column c holds port 2c in the bottom row and
  port 2c+1 in the top row, so the south pins run in port order 0 to 7 from
  west to east, and each column is one shift group. The top row is mirrored
  (MX), so that both rows turn their north edge, which carries the clock pin
  and every partition pin but the MAC pins, to the middle band.
* The middle band holds every partition's band slice (``u_bandP``) along that
  partition's edge, the bottom row's on its south side and the top row's on
  its north side, with a lane between them for the wires along the band and
  the clock hub at its centre.
* The enqueue and time pins, the skid buffer and the time input register sit
  at the centre of the north edge. ``clk_core`` stands at the centre of the
  north edge, between them. The south band holds the grant stages in port
  order, each under its port's 66 pins.
* The west band holds the APB, register, reset and quarantine logic and the
  test clock mux beside their pins. The register distribution and the time
  row registers are not fenced, so that placement puts them amid their loads.
  ``rst_core_n`` stands at the south end of the west edge, because it clears
  the grant stages' synchronizers along the south band.
* Channels between the partitions of a row are 6.48 um wide and carry no
  logic.
* The top row's MAC signals run south on M7, over their own partition, across
  the middle band and over the bottom-row partition, which route only up to
  M6. The grant stage under the pins is the register at the top end of each.
* VDD and VSS bumps stand at a 50 um pitch for each rail over the whole top.
  They feed M9 and M8 straps, M7 straps join M8 to the M6 straps of every
  partition, and the bands have their own rails. The power grid section of
  the integration notes derives the sizes.

Clock distribution
------------------

The core clock reaches every register of the top and every partition's
clock pin through the same kind of stage, a ``BUFx12f`` cell over a leg of
wire in a band, so that the arrivals track between the corners by
construction.

* A root buffer under the pin drives one wire down the channel between
  columns 1 and 2 to the hub buffer in the middle of the middle band.
* The hub buffer clocks the nine group clock gates (``ICGx4`` cells), and
  through a buffer and pad of its own the four-flop phase ring and
  ``scan_phase``. The ring and the gates' enables thus stay within the hub.
* Each partition's gate drives six equal legs of about 50 um along the middle
  band to its partition's clock pin at the centre of the north edge: out to
  the mouth of the channel beside its column pair and back to its column. The
  eight trunks are mirror images of one another.
* ``u_gate_top`` drives, through one buffer, the tree that the tree builder
  builds over the top's registers, a trunk to the test clock mux in the west
  band, and the grant stages' trunks. Each grant stage's trunk has four equal
  legs along the middle band (going past its column and back where it lies
  nearer the hub), one leg down over the bottom row on M7, and a buffer and
  four leaf buffers in the stage.
* Pads of the same buffer, set on extracted wires after each routing, bring
  the top's register mean to the partitions' pins plus the partition's own
  mean latency (190.6 ps at SS in the timing view of record r09's
  partition), and the ring and the APB registers to that mean. The grant stages' pad is a hold cell chosen from
  both corners for the MAC inputs' window.

.. list-table:: Clock aims
   :header-rows: 1

   * - quantity
     - aim
   * - top's share of the insertion delay, pin to partition clock pin
     - about 300 ps at SS
   * - spread of the eight partition clock pins
     - under 15 ps at each corner
   * - skew over all core registers, flat
     - at most 120 ps at each corner and mode
   * - hold cells
     - under 7% of cell area at each level

The measured figures are in record r09 and in the targets table of the
README.

Sizes and margins
=================

Figures measured by a run name the run record. The others are estimates from
the plan and the kit's Liberty tables, and are marked as such.

Cells and area
--------------

The partition's cells follow the queues. The run recorded as First synthesis
and the queue count gave 80,437 cells and 19,209 registers at 16 queues, and
58,218 cells and 13,977 registers at 8. Each queue thus adds about 2,800 cells
and 650 registers to a partition, mostly in the head cache, the credit with
its four 24-bit settings, and the gate executor's close distances. Synthesis
keeps every register, because two equal copies would otherwise be merged.

Up to release 1.1 the flow derived the partition's outline from its
synthesized netlist on every run (release 1.2 holds it, see Outlines at RTL
freeze below). It starts from the scanned cell area, because the cells grow at the scan
swap and again with the clock tree, repair and hold buffers. For the netlist
of the first synthesis at 8 queues:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Partition
     - Area (um²)
   * - synthesized cells, 58,218
     - 8,672
   * - scan swap of every flop (``DFFHQNx`` to ``SDFHx`` of the same size)
     - +1,014
   * - tree, repair and hold buffers still to come, 15% (later 8%, and
       6.7% at RTL freeze)
     - +1,453
   * - taps, two end caps a row and one every 25 um
     - +134
   * - six SRAMs, 16.72 um by 42.0 um each
     - +4,213
   * - cells and SRAMs
     - 15,486
   * - core at 63% utilization
     - 24,582

At 1.6:1 that is a core of 198.3 um by 124.0 um. Rounded up to whole sites and
rows, with a margin of four rows (1.08 um) on each side, the die is 200.5 um
by 126.4 um, which is what the run recorded as First placement of both levels
placed, at 58.0% utilization. The later netlist of the run recorded as Band
slices and fences was a little smaller and gave 200.3 um by 126.1 um.
Utilization is counted on the final layout as standard cells (taps, tree and
repair buffers included, fill and decap excluded) plus SRAMs, over the core
area, and is to reach 63% there. With 15% for buffers the later routed
partition of record r04 came to 59.6%, because the tree, repair and hold
buffers took 8% of the scanned cell area. The flow then counted 8%, which gave a core of
23,300 um² and 62.1% on the routed partition of record r06. At RTL freeze it
counts the growth of the routed layout, as below.

The top's outline follows from the partitions, the channels and the bands.
The flow derived it for the top layout of record r09 as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Top
     - um
   * - west band
     - 21.65
   * - four partitions of 194.02 um
     - 776.09
   * - three channels of 6.48 um
     - 19.44
   * - margins
     - 2.16
   * - width
     - 819.34
   * - two partitions of 122.04 um
     - 244.08
   * - north band: halo, lane, centre block
     - 9.72
   * - middle band: two halos, both rows of band slices, lane
     - 40.23
   * - south band: grant stages, lane, halo
     - 7.56
   * - margins
     - 2.16
   * - height
     - 303.75

The flow sizes each band's lane for the wires that run along it, on M4 and
M6 with half of their tracks taken (611 wires and 33.52 um in the middle
band), and gives every lane at least 4.32 um for the repeaters of long wires.
A band slice is eight rows (2.16 um). The west band is at least 21.6 um, so
that its rows keep room for taps beside the partitions' halos. The eight
partitions take 189,428 um² of the 248,875 um² die. The top's own logic,
14,008 cells at synthesis and 28,980 on the routed layout in record r09, is
small against the bands, which are set by pins, band registers and wires
rather than by cell area. The first top with band slices (record r03) kept
the top row's slices in the north band and placed at 844.7 um by 313.2 um.

Outlines at RTL freeze
----------------------

Both outlines are derived by the flow from the frozen RTL, the partition's at
63% utilization from the cell growth of its routed layout (6.7% over the
scanned cells), and measured on the routed layouts of the run recorded as Top
clock from the north centre:

.. list-table::
   :header-rows: 1

   * - level
     - die width
     - die height
     - die area
     - placed cells
     - utilization
   * - ``tsn_port``
     - 194.022 um
     - 122.040 um
     - 23,678 um²
     - 65,973
     - 63.0%
   * - ``tropicbird_tsn``
     - 819.342 um
     - 303.750 um
     - 248,875 um²
     - 28,980 of its own, 556,764 with the partitions
     -

Release 1.2's mended RTL, with the first version of the walker's carry,
synthesized to 60,072 cells in the partition. With the scan
swap, the buffers to come, taps and SRAMs that was 14,695 um², and at 63%
its outline would have grown to a die of 24,014 um², over the limits'
23,700 um². From release 1.2 the flow therefore holds the partition's core
at 192.024 um by 119.880 um (3,556 sites by 444 rows), which gives a die of
194.184 um by 122.040 um (23,698 um²) and a top of 820.044 um by 303.750 um.
That is three sites wider than the outline above. With the outline above
exactly, the tree builder gave the top's registers a tree of 32 levels and
845 to 913 ps, and the top missed setup by 597 ps (record r19). The
floorplan still reports the core that 63% would need, and fails if the
netlist's estimate on the held core exceeds 64%. The RTL as it stands
synthesizes to 59,602 cells, 63.7% of the held core by that estimate
(record r20).

The limits set a ceiling of 64,000 cells for a partition and 48,000 for the
top, twice the planned estimates of 32,000 and 24,000. The partition at 8
queues stays under its ceiling, at 58,424 synthesized cells in record r09.
The planned size is corrected here rather than the design padded or cut to
reach it.

MAC timing
----------

The MAC has 520 ps of each 800 ps cycle outside the block, in both directions,
which leaves 280 ps inside, or 256 ps after the 24 ps setup uncertainty. Port
budgets count from the mean clock arrival at the registers, so the output path
spends on the clock only its flop's lateness against that mean. The south band
meets the budget with one flop and one buffer per pin, and one gate more on
each valid pin for its reset force. From the slow Liberty
tables (20 ps input slew), a scan flop driving the buffer takes about 55 ps in
SLVT and 90 ps in RVT, and a ``BUFx4`` into the 10 fF pin load about 35 ps in
SLVT and 52 ps in RVT. With 5% OCV that leaves about 160 ps (SLVT) or 105 ps
(RVT) for the flop's lateness and the wire to the pin. The 120 ps of skew
allowed over the block would use most of the RVT figure, so the output flops
are SLVT and the grant stages have trunks of their own.

The input side is bound by its window rather than its delay. The budget
counts from the late mean arrival and the capture from the early one, so the
5% derates on the clock path take its share twice, about 90 ps at SS and
55 ps at FF once the edges' slopes are counted, with the top's registers
494 ps behind the clock pin at SS (record r09). The ready inputs' hold at FF
then needs about 35 ps of delay there. Repair gives it with four HB1 cells
a path, which take 128 ps at SS on the routed top (record r09). A chain of
RVT ``BUFx2`` in their place, sized at 9 ps a cell at FF, took 28.5 ps a cell
at SS (record r10), so no choice of hold cell opens the window. The grant
stages' trunk is made so that their registers come on the
top's mean at SS and a little early at FF. This is the tightest budget of the
block, on 528 pins along one edge. On the final layout the ready inputs still
miss setup by 35.9 ps at SS on 16 endpoints (top sign-off, record r09), and
the miss stands in the pending list.

Partition port budgets
----------------------

Each budget is the outside share of a boundary path through the top, and the
two shares of every such path add up to no more than one period. Every
partition port is a register near its pin, and the top end of every such path
is a register in the port's band slice or egress slice, beside the partition.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition ports
     - Outside
     - Inside
     - Outside share
   * - ``rst_n``
     - 260 ps
     - 540 ps
     - 33%
   * - north inputs (``cfg_``, ``enq_``, ``time_now``, ``ctl_``)
     - 500 ps
     - 300 ps
     - 63%
   * - north outputs (``cfg_``, ``enq_ready``, ``ctl_``)
     - 440 ps
     - 360 ps
     - 55%
   * - ``mac_grant_ready``
     - 400 ps
     - 400 ps
     - 50%
   * - ``mac_grant_valid``, ``mac_grant_data``
     - 360 ps
     - 440 ps
     - 45%
   * - ``scan_in``, ``scan_out`` in ``func``
     - 500 ps
     - 300 ps
     - 63%
   * - ``scan_in``, ``scan_out`` in shift (3.2 ns)
     - 1,700 ps
     - 1,500 ps
     - 53%

Inside, ``rst_n`` drives only the three reset registers of ``port_ingress``,
which in turn spread the reset over the partition with a whole cycle to do
it. Every partition output is loaded with 20 fF, a run of about 125 um on M7
over a partition, where no repeater can stand; the top row's MAC outputs make
two such runs with a repeater between them in the middle band. In shift
the tester has 40% of the 3.2 ns period (1,280 ps) before the top's scan pins,
which leaves the top 420 ps to carry a chain's scan input from the west pins
to its partition, up to about 700 um for ports 6 and 7.

``test_mode`` and ``scan_en`` are not timed as data. The flow bounds them to
half the 3.2 ns shift period inside the partition and to the whole period from
the top's pins, since ``test_mode`` changes only in reset and ``scan_en`` only
between shift and capture.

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
gives for the workload, so ``macro_mw`` is the difference between the two. The
Liberty charges 1.345 pJ on each clock edge (3.36 mW if clocked every cycle)
and 0.13 mW of leakage. Each SRAM's clock is gated by its chip enable, and at
full load a descriptor bank is accessed about once in 84 cycles, 0.04 mW, so
``macro_mw`` is 3.83 mW in ``func``. In ``shift`` the clock is stopped, the
Liberty gives its leakage and the input pins' own energy, and ``macro_mw`` is
0.27 mW. A busier SRAM therefore counts above 4 mW. The SRAM figures rest on
an abstract model with one set of values for every corner, so they are
estimates.

The top's grid is sized from the current. At full load each partition draws
51.5 mW in its sign-off run of record r09, 73.6 mA on each rail, which
sign-off feeds in at the middle of each of its 11 M6 pin straps of a net
(6.7 mA each), so a partition enters the top on a line down its centre. The top's share of 12.6 mV is split as follows for
the worst partition on VDD (model of M6 to M9 with sign-off's sheet and cut
resistances):

.. list-table::
   :header-rows: 1

   * - element
     - size
     - drop
   * - bump
     - 16 um pad over three M9 straps of its net
     - 0 (ideal source)
   * - M9
     - 1.6 um straps, nine of each net in a 50 um bump pitch
     - 1.5 mV
   * - V8
     - 15 by 14 cuts at 0.114 um
     - 0.03 mV
   * - M8
     - 1.7 um rows 1.0 um apart, the nets alternating every 2.7 um
     - 5.2 mV
   * - V7
     - 15 by 5 cuts at 0.114 um
     - 0.1 mV
   * - M7
     - groups of six 0.544 um straps, three of each net, on each
       partition's centre line, every 22.4 um
     - 2.0 mV
   * - V6
     - 4 by 7 cuts at 0.078 um
     - 0.6 mV
   * - partition M6 entry
     - 0.288 um pin strap, 0.322 um from its middle to the nearest cut
     - 3.3 mV
   * - total
     -
     - 12.8 mV

Sign-off's IR check of record r09 finds less than the model, 9.0 mV
(1.29%) on VDD and 11.9 mV (1.70%) on VSS in ``func``, and 5.1 mV and 6.8 mV
in ``shift``.

M7 groups take 17% of the layer, which leaves the MAC wires about 290 of
every 350 tracks. The partitions' own pin straps take a quarter of the share;
wider straps (0.576 um) would give back 2 mV.

Clock skew, hold and threshold mix
----------------------------------

* Skew across all core registers is at most 120 ps, measured flat through the
  hierarchy. The top's tree reaches each partition's clock pin earlier by the
  partition's own insertion delay.
* Hold buffers stay under 7% of cell area. The SRAM inputs need 50 ps of hold
  at every corner in the model. Each partition has 444 such pins (74 on each
  of six SRAMs), and one hold buffer of about 0.07 um² on each is about 0.4%
  of the partition's synthesized cell area (8,672 um² in the first
  synthesis, record r01). The SRAM clock pins hang on the register tree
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
compared, so an error in one copy becomes a mismatch. A stored error is
reported on every read of its word, and the gate executor reads an entry each
time a walk passes it. A double-bit error in a gate entry makes that entry's
mask 0, so every gate is closed while it runs. Error injection reaches one
chosen copy and flips bits of the next word it writes, which lets the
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

Each copy counts its own uncorrectable reads in ``UNCORRECTABLE``, and the
register is read through the comparator. After an error in one copy the two
counts differ, so a read of the register ends with ``apb_pslverr`` and zero
data and is itself a new mismatch. Software therefore clears it, with any
write, while the port is quarantined and before it releases the port.
Otherwise the first read after the release would quarantine the port again.

Time steps
----------

Network time can step, and software can request a list whose change time is
already past. Walking a list one entry a cycle from an old position could then
take minutes. Any change of a copy's time other than 0 or 1 ns from one cycle
to the next is a time step, and a step, a reload, or a change requested less
than 16 ns ahead or already past starts the position calculation in both
copies. The calculation divides the elapsed time by the cycle time, walks at
most one list length, and places the executor 384 ns ahead of the time at its
start. It blocks selection for 480 to 482 cycles (about 386 ns) and leaves the
queues alone. The exact rules are in the interface specification under Gate
lists.
