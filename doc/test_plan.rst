=========
Test plan
=========

We verify Tropicbird-TSN with one self-checking testbench at the top, written
from the interface specification by someone other than the RTL's authors. It
drives the switch core, the gPTP time, the eight MACs, APB and the test pins,
and checks every grant, register answer and counter against a reference model
of the ports. It sees only the top's ports. The same bench checks the partition
with its instance set to ``dut.u_port0``.

Sign-off runs every run of the bench on the RTL and on the synthesized and
final netlists, from random start states, and measures coverage and mutants.
Our own scripts cover what sign-off does not measure.


Bench runs
==========

Each run is selected with ``+test=NAME``. All runs together stay under 40
seconds, so long schedules are compressed by time steps rather than simulated
in full. Every run checks the MAC rule with assertions, and the conservation
of descriptors (each one granted, held, or counted once in a drop counter).

.. list-table::
   :header-rows: 1
   :widths: 12 60 12 16

   * - Run
     - Drives and checks
     - Review rows
     - Figure
   * - ``workload``
     - Full load, with every port granting minimum frames and all queues
       shaping.
       Checks every grant, and gives the activity for the ``func`` power and IR
       workload.
     -
     - ``grant_gap_cycles`` (84.0 to 84.4)
   * - ``latency``
     - Ready raised with a queue eligible, on each port. Ready lowered before a
       transfer, which must deliver the grant once and count it in
       ``PROTOCOL_ERR``.
     - 2, 7
     - ``ready_to_grant_cycles`` (at most 7)
   * - ``gates``
     - Multi-entry open windows, list changes that close a queue, change times
       ahead and already past, truncated and extended entries, an always-open
       list with a 1,000 ns cycle, 200 ns open and closed entries, entries at
       64 ns and shorter, long CAN XL frames, backward and forward time steps
       on both sides of 65,536 ns, ``TIME_OFFSET`` writes, gate enable off.
       Checks that no frame ends after its gate closes and that a frame that
       fits is granted.
     - 1, 7, 15, 19, 20, 22
     -
   * - ``shapers``
     - Shaped queues at several slopes and limits, with gates closing while
       they wait and queues emptying while transmitting. Checks the credit
       in ``Q_STATUS`` and each queue's share of the line.
     - 14
     -
   * - ``queues``
     - Ring sizes up to full, ``Q_SIZE`` 0, queue numbers at or above
       ``NUM_QUEUES``, frames longer than ``MAX_FRAME``, strict priority,
       enqueues that meet refills on one bank, back-pressure of one port
       stalling the shared interface, the last bit.
     - 12
     -
   * - ``canxl``
     - CAN XL frames with a nonzero tunnel overhead, overhead and maximum
       frame changes, the shadows in every port. Checks wire time and grant
       spacing.
     - 11
     -
   * - ``ecc``
     - Single and double injections in each copy and each memory. Checks the
       per-copy corrected counts, that a single error leaves the port running,
       and that a double error quarantines it.
     - 3
     -
   * - ``lockstep``
     - Mismatches by injection and by configuration faults that survive a
       reload until rewritten, release before and after the reload ends,
       register writes during a reload, and enqueue for quarantined,
       reloading and disabled ports while the other ports run at full rate.
     - 4, 11, 21
     -
   * - ``apb``
     - Every register's reset value and access type, byte strobes, the
       full-word rule of the port windows, every error case, write-clear
       counters, write-only reads, ``apb_pprot`` values, and random wait
       states.
     -
     -
   * - ``resets``
     - Each reset alone and both together, in mid-traffic, at the minimum
       lengths, from random start states, in each cycle of an APB transfer,
       and an access in the first cycle after each reset ends. Checks
       ``enq_ready`` and ``mac_grant_valid`` during reset, the rise of
       ``enq_ready``, and the schedule running through an APB reset.
     - 5, 6
     -
   * - ``shift``
     - ``test_mode`` set under both resets, the group clocks against
       ``scan_phase``, functional outputs held inactive, and random data
       shifted through the staggered groups. Gives the activity for the
       ``shift`` power and IR workload.
     - 13, 23
     -

In the RTL the scan outputs are tied low, because the chains are stitched
after placement. On the RTL the ``shift`` run therefore checks the ring, the
group clocks, ``scan_phase`` and the held outputs. The chains themselves are
checked by our scan shift simulation on the final netlist.

Sign-off covers the rest of the review rows: gate-level runs from random
starts (row 3), ``constrained`` and ``slack`` in both modes (rows 8 and 18),
the power report per SRAM (row 10) and the ``size`` check (row 17). The
floorplan check covers row 9 and the hold-buffer check row 16.


Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Check
     - What it does
     - Runs in
   * - floorplan
     - Holds the placed design and the flow's settings to the floorplan and
       scan targets: utilization, keep-outs, pin sides, macro orientation,
       chains within their groups, routing layers.
     - CI
   * - scan shift
     - Simulates the final netlist in shift with the stagger applied, and
       shifts random data through every chain and back.
     - ``make signoff``
   * - four-state reset
     - A short four-state simulation in which no control output is unknown
       after reset.
     - ``make signoff``
   * - flat timing
     - Times the top with the partitions' own parasitics, in both modes at
       both corners, for setup, hold and the 120 ps skew over all core
       registers.
     - ``make signoff``
   * - SLVT share
     - SLVT cells at most 35% of all cells, per level.
     - ``make signoff``
   * - hold buffers
     - Hold buffers under 7% of cell area, per level.
     - ``make signoff``
   * - utilization
     - 63% per partition on the final layout, counting standard cells and
       SRAMs over the core area.
     - ``make signoff``
   * - channels
     - Plain channels between partitions at most 12 um wide.
     - ``make signoff``
   * - IR per mode
     - The partition's and the top's static drops, added, within 2.4% at
       workload power on each rail, in each mode and workload.
     - ``make signoff``
   * - clock-pin slew
     - At each corner and mode, the slew at every pin of the clock tree
       (buffers, gates, muxes and clock pins) against the SDC's clock-path
       limit. ``make signoff`` fails where one is over.
     - ``make signoff``


Not covered yet
===============

None of the runs or checks above has been made yet. Their results go into the
run records as they come.

* The SRAM arrays are not tested through the chains, and there is no memory
  test.
* Capture (``test_mode`` 1, ``scan_en`` 0) is not timed and no patterns are
  generated for it.
* The ``resets`` run needs the minimum reset lengths, which are still to be
  confirmed.
* Until the enqueue latency and the length of the position calculation are
  fixed, the bench checks them against bounds rather than exact figures.
* For entries shorter than 64 ns we check only that no frame overruns its
  close, not which frames are held back.
* Two corrections in one copy in the same cycle, and counters reaching
  saturation, are not forced by any run.
* The frame end is checked against the time at the pins in whole
  nanoseconds, not against a finer time.
* The workload powers and the IR results are not measured, and the SRAM
  figures rest on an abstract model.
