=========
Test plan
=========

We verify Tropicbird-TSN with one self-checking testbench at the top, written
from the interface specification by someone other than the RTL's authors. It
drives the switch core, the gPTP time, the eight MACs, APB and the test pins,
and checks every grant, register answer and counter against a reference model
of a port, one model for each of the eight ports. It sees only the top's
ports. Sign-off runs the same bench, with the partition's instance set to
``dut.u_port0``, and CI runs it through sign-off at both levels.

Our own checks cover the layout: the floorplan check, the early sign-off
check, equivalence and the placed timing run in CI at both levels.


Bench runs
==========

Each run is selected with ``+test=NAME``. The twelve runs of sign-off's
bench check took 55 seconds there at the top on commit 3394bc7, and every
one of the twenty-three runs of ``tb/runs.txt`` passes in the bench (record
r20). Every run checks
each grant at the MAC pins and the MAC rule, and ends by comparing the
counters with the model. Most runs
load their registers with a 4 ns APB clock to save simulated time. The
``apb`` and ``resets`` runs, and the measured window of ``workload``, use the
specified 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 12 60 12 16

   * - Run
     - Drives and checks
     - Review rows
     - Figure
   * - ``workload``
     - Full load: every queue of every port shaped to an equal share, idle
       slopes adding up to the line rate, minimum frames. Checks every grant,
       that every queue is granted and that ``GRANT_COUNT`` matches, and
       gives the window for the ``func`` power and IR workload.
     -
     - ``grant_gap_cycles`` (84.0 to 84.4), ``steady_from_ns``,
       ``steady_to_ns``
   * - ``latency``
     - Ready raised with a frame cached, on each port. Ready lowered while a
       grant is on its way, which must hold the grant, deliver it once and
       count it in ``PROTOCOL_ERR``. Random ready, held until a transfer,
       under load on every port.
     - 2, 7
     - ``ready_to_grant_cycles`` (at most 7)
   * - ``gates``
     - A 1,522-byte frame through four open 500 ns entries, an always-open
       list with a 1,000 ns cycle and long frames, a list change that closes
       a queue, a list of 64 ns entries, open and closed entries of 200 ns,
       and the operational registers after each change. A request that
       replaces a pending change, sent in fifteen cycles in a row around the
       point where the copies prepare that change, 92 ns before it.
     - 1, 7, 15, 19, 20
     -
   * - ``steps``
     - Traffic through a three-entry list across a backward step of 3,000 ns,
       a forward step of 100,000 ns, and a change whose base lies ten cycles
       in the past, on port 1 with a 500 ns cycle and on every other port
       with a 380 ns cycle, so that a cycle start always falls within the
       position calculation's lead. ``PORT_STATUS`` of every port must then
       show the new list operational and no change pending. A request that
       replaces a pending change, sent in fifteen cycles in a row around the
       end of a time step's position calculation.
     - 22
     -
   * - ``shapers``
     - Shaped queues at several slopes and limits. Checks each queue's share
       of the line, the credit frozen while a gate is closed, and the credit
       in ``Q_STATUS`` after draining. A positive send slope and a negative
       idle slope on port 0, so that a queue empties with positive credit
       that its idle slope would take below 0: both copies must answer alike
       while the credit runs down, and it must end at ``LO_CREDIT``. A
       credit that stops at a ``LO_CREDIT`` that is no multiple of 32, and
       the grant that follows once it is back at 0.
     - 14
     -
   * - ``shaper_cycle``
     - A shaped queue sends from credit 0 down to a ``LO_CREDIT`` that is no
       multiple of 32, then waits. Its next frame must be decided in the
       first free cycle in which the model's credit, with the transmitting
       cycles e + 1 to e + wire_bytes, is back at 0, to the cycle.
     - 14
     -
   * - ``queues``
     - A full queue, a ring that wraps through slot 511, a burst to four
       queues while grants run, refills served from the write buffer, queue
       numbers at or above ``NUM_QUEUES``, frames over ``MAX_FRAME`` and a
       changed ``MAX_FRAME``, and CAN XL frames with 16 bytes of tunnel
       overhead.
     - 11, 12
     -
   * - ``safety``
     - Single-bit injection in copy A's descriptor store and copy B's gate
       list (corrected, counted, no quarantine). Double-bit injection in copy
       A's descriptor store (quarantine, flush counted, an enqueue dropped at
       the top, release during or after the first reload). Double-bit
       injection in copy B's gate list, which survives the reload and keeps
       the port quarantined until the entry is rewritten and the port
       released.
     - 3, 4, 11, 21
     -
   * - ``apb``
     - Reset values and access types, byte lanes on a global register, the
       settings and their shadows in every port, unmapped global and port
       addresses, read-only and partial-strobe port writes, write-clear
       counters, and a disabled port that drops at the top while the others
       run. ``ENQ_DROP[4]`` must count five drops with no access between its
       clearing write and its read.
     - 11, 21
     -
   * - ``test_mode_apb``
     - Test mode entered under both resets, with ``scan_en`` at 1 and then at
       0. Five APB accesses on group 0's clock in each, each cut by a reset
       of both domains. ``apb_pready`` and ``apb_pslverr`` must stay 0 in
       every core cycle. Then functional mode, where an access completes.
     - 13, 23
     -
   * - ``resets``
     - A core reset alone in mid-traffic with an enqueue and an access in the
       first cycle after release, an APB reset alone in mid-traffic, both
       together, each reset at seven points of an APB write, and traffic
       afterwards. Checks that an access ended with ``apb_pslverr`` had no
       effect, and that the schedule and settings run through an APB reset.
     - 5, 6
     -
   * - ``shift``
     - ``test_mode`` and ``scan_en`` set under both resets, random scan data,
       functional outputs held at 0, ``scan_phase`` high every fourth cycle
       and low outside test mode. Gives the activity for the ``shift`` power
       and IR workload.
     - 13, 23
     -
   * - ``replace_at_prepare``
     - The replacing request of ``gates`` on a list whose third entry alone
       opens queue 2, with the restart three cycles later. After each
       request the running list must go on, so queue 2 may be decided only
       in its third entry.
     -
     -
   * - ``replace_at_change``
     - Port 5 runs four 250 ns entries or four 300 ns entries, every queue
       backlogged. Fifteen times a restart of the running list at X, 1.6 us
       ahead, is replaced by a request for the other list based 1,000 to
       2,490 ns after X, whose access phase begins 110, 130 or 150 ns before
       X and which reaches the copies from two cycles before to two after
       the entry boundary before X. Each grant is judged against the running
       list until the new base and the requested list from it.
     -
     -
   * - ``replace_early``
     - Four open entries of 200, 300, 250 and 250 ns with minimum frames on
       port 4. A change to a time X 290 ns into the 300 ns entry, 1.2 to
       2.2 us ahead, replaced by a request that reaches the copies 107 to
       198 ns before X, before the change is prepared. Grants must follow
       every 84 cycles.
     -
     -
   * - ``change_after_block``
     - One open 85 ns entry for queues 2, 3 and 7 with frames of 100 to 400
       bytes, and eleven requests for a list that closes them for 300 ns with
       a base 50 cycles in the past, so that the position calculation finds
       the change time 0 to 190 ns after its block. The first decisions
       after the block must count the change time as a close.
     -
     -
   * - ``step_before_change``
     - Port 3 alternates between a list that opens queues 0 to 3 and one
       that opens 4 to 7, each change requested about 1.2 us ahead, and the
       time stepped 3 ns forward 384 to 399 ns before it. The first decision
       must come as the step's block ends or at the change time, grants must
       then follow every 84 cycles, only the requested list's queues may go
       from the change time, and ``PORT_STATUS`` and ``OPER_BASE`` must show
       the change made.
     -
     -
   * - ``step_back_before_base``
     - Time steps back to 1 to 4 us before the base of a running two-entry
       list. No grant may be decided before the base.
     -
     -
   * - ``short_entries``
     - Ethernet frames of 2,300 to 4,095 bytes through lists of 20 and 128
       entries of 40 ns, CAN XL frames of 1,522 bytes with an overhead of 60
       through 32 ns entries and 700-byte frames through 24 ns entries,
       every mask open. A free port may hold a frame for at most two walks
       to the horizon and 64 cycles (270 to 406 cycles). Last, a frame that
       needs 2,401 ns in a window of one hundred 24 ns entries open for
       queue 7 (queue 5 open in every fourth) before a closed 200 ns entry
       must stay queued through two cycles of the list.
     -
     -
   * - ``short_run``
     - Port 3 with every queue backlogged by minimum frames on open lists
       with one run of 1, 3 or 5 ns: a short interval, an entry truncated by
       the cycle end to 5 ns, a last entry of interval 0 running 3 ns to the
       cycle end, and a 2 ns entry 0. Decisions must follow every 84 cycles.
       Then a change requested 976 ns ahead, 332 ns after the start of a
       5 ns run, must be made at its time without a block.
     -
     -
   * - ``short_run_pair``
     - Port 3 as in ``short_run``, with two runs in a row: 1 and 2, 2 and 1,
       3 and 3, and 1 and 5 ns between entries of 600 and 700 ns, and a last
       entry of 2 ns before an entry 0 of 1 ns. Decisions must follow every
       84 cycles through five passes of each list. Then fifteen changes of a
       600, t, 700 ns list (t of 1, 3 or 5) to another of that form,
       requested 1 us ahead of a change time 1 to 5 ns after the t ns run,
       must be made at their time without a block. A frame that does not fit
       before the change time may wait for it, so one gap there may reach
       174 cycles. ``+form=first``, ``lists`` or ``change`` runs one part.
       It is a listed miss.
     -
     -
   * - ``full_queue_pop``
     - A queue of ``Q_SIZE`` 1 to 4 filled to its size, and one more
       descriptor judged by the copies from two cycles before to four after
       the head's decision. Judged in or after the decision cycle it must be
       taken and granted.
     -
     -
   * - ``apb_core_reset``
     - Reads of ``ID`` and writes of ``SCRATCH`` and ``ADMIN_CYCLE`` with
       ``rst_core_n`` low from 0 to 20 ns into the access phase for 3.2 to
       100 ns, and accesses that begin during a short core reset or up to
       15 ns after it, after an odd and an even number of accesses. Each
       must end with ``apb_pslverr``, or OKAY with the right data and effect.
     -
     -
   * - ``apb_reset_alone``
     - A quarantined port's ``UNCORRECTABLE`` read (which counts one
       mismatch), then ``rst_apb_n`` low for 10 to 20 ns. No access may be
       performed after it, so ``MISMATCH_COUNT`` and the reloads stay as
       they were.
     -
     -

The last eleven runs check cases at the ports in which release 1.2's RTL
before its mends broke the interface specification. Each failed on the RTL
before its mend with the case's symptom (commit 29fd416, and for
``short_run`` commit 2484b17), and each passes on the mended RTL (records
r19 and r20). Sign-off's bench check takes at most twelve runs, so it runs
the first twelve, which the design descriptions list; CI runs the others
with ``make bench``. ``short_run_pair`` was written from the specification
after them and fails on the present RTL in each of its parts (record r22),
so ``tb/misses.txt`` lists it as the one miss.

In the RTL the scan outputs are tied low, because the chains are stitched
after placement. On the RTL the ``shift`` run therefore checks the ring's
phase, ``scan_phase`` and the held outputs, and not the chains.

Tolerances
----------

The bench judges each grant as exactly as the pins allow:

* Each grant is matched against the head of its queue in the model, in order
  within the queue, with the queue number, shaped and reserved bits exactly.
  The last bit is compared only where the enqueue latency bounds leave one
  answer.
* The decision cycle is taken as 4 cycles before the grant's first cycle at
  the pins, and the copy's time then as ``ptp_time`` of 5 cycles earlier plus
  ``TIME_OFFSET``. At that time the gate must be open and the close no nearer
  than 4 ns plus the frame's wire time, to the ns. No decision may come sooner
  than the previous frame's wire cycles, to the cycle.
* The model keeps each credit as an interval. It is exact except while a new
  descriptor's arrival in the copy is known only within the enqueue latency
  bounds. A shaped grant fails if the whole interval is negative. A missing
  decision, or a lower queue granted, fails only where a queue was eligible
  for certain.
* The model takes a descriptor as held by the copies from 1 to 40 cycles after
  its transfer at the pins, and the next head as cached at most 32 cycles
  after a decision.
* Gate state is not judged from 400 cycles before to 600 after a register
  write that changes it (gate enable, a change whose base has passed), nor
  for 1,000 cycles after a time step, because the moment it acts inside the
  copy is not known from the pins.

Review rows 8, 9, 10, 16, 17, 18 and 24 are covered by the checks below and by
sign-off, as the design review says.


Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Check
     - What it does
     - Runs in
   * - floorplan
     - Holds each placed level to the floorplan and scan targets:
       utilization, macro grid and orientation, keep-outs, pin sides and
       layers, routing layers, scan flops and chains within their groups,
       copy fences and separation, partition placement, empty channels and
       band slices. It must also fail on a known bad partition.
     - CI
   * - early sign-off
     - Sign-off's early items on each level's placed layout, among them
       ``constrained`` in both modes.
     - CI
   * - equivalence
     - The RTL against each level's placed netlist.
     - CI
   * - placed timing
     - Setup at the slow corner after placement and repair, at both levels.
     - CI
   * - scan shift
     - Simulates a level's latest netlist in shift and passes a pattern
       through every chain. It must also fail on a netlist with a broken
       chain.
     - CI (partition), ``make signoff`` (both levels)
   * - four-state reset
     - Simulates the top and one partition in the simulator's four-state
       mode from an unknown start, with both resets at their minimum length
       and longer, from functional and from test mode, and checks that no
       control output is unknown after reset. It must also fail when a reset
       is never asserted.
     - CI
   * - layout targets
     - SLVT share of cells, hold-buffer share of cell area, partition
       utilization, plain channels, placed cells and SRAMs, and whether any
       SDC limits clock-path slew, on each level's final DEF; each check must
       fail on its own bad input.
     - CI
   * - IR table
     - The static drop of each level, workload and rail from the four
       sign-off runs, and their sum per workload at 1.25 times the power
       against 3%.
     - ``make signoff``
   * - flat timing
     - Links both levels' final netlists with their own parasitics (the
       partition's for each instance) and times them flat in both modes at
       the slow and fast corners, with the flat clock skew over every core
       register. It must also fail when one partition's clock is late.
     - ``make signoff``
   * - chain map
     - Traces every chain through both final netlists, from its
       ``scan_in`` to its ``scan_out``, and holds the committed chain map to
       the result. It must also fail, at the right register, on a partition
       netlist whose chains 0 and 1 trade scan inputs.
     - CI, ``make signoff``
   * - hand-off abstract
     - Writes each level's abstract only where every supply has pins on the
       top layer of its straps (the partition's M6, the top's M9 under the
       bumps). It must also refuse a top whose VDD pins were moved off M9.
     - CI, ``make views``
   * - model check
     - Times each level's boundary paths at every corner from its routed
       netlist and sign-off's parasitics and through its timing model in a
       wrapper, and fails on a difference of over 10 ps. It must also fail on
       a top model written from the database before routing.
     - ``make signoff``
   * - listed misses
     - Runs each listed miss of ``tb/misses.txt`` (a run of the bench that
       fails on the design) and holds it to its listed failure. A run that
       passes, fails otherwise, times out, crashes or ends without a verdict
       fails the check. With nothing listed, the file must hold the single
       line ``none``, and the check then runs nothing and passes. A missing
       or empty file, ``none`` beside other lines, and a line that is neither
       ``none`` nor plusargs, a bar and the expected text fail it. It
       failed on each of these and on a list that named the two former
       misses, which now pass (record r16).
     - CI
   * - bump currents
     - Takes the current of every supply bump from the top's static IR
       solution of each workload, and fails unless each rail's total equals
       the workload power over 0.7 V within 0.1%. It must also fail when the
       totals are held to a 0.8 V supply.
     - ``make signoff``


Not covered yet
===============

* The SRAM arrays are not tested through the chains, and there is no memory
  test. Capture (``test_mode`` 1, ``scan_en`` 0) is not timed and no patterns
  are generated for it.
* The bench checks the enqueue and refill latencies, and the length of the
  position calculation, against bounds rather than the exact figures.
* For entries shorter than 64 ns we check that no frame overruns its close
  and that a frame on a free port goes within the bound of
  ``short_entries``, not which frames are held back.
* Three or more runs of 5 ns or less in a row are held by no run of the
  bench. Pairs are held by ``short_run_pair``, a listed miss.
* A configuration fault held in a copy's registers, a read and the clearing
  of ``UNCORRECTABLE`` before a release, two corrections in one copy in the
  same cycle, and counters reaching saturation are not forced by any run.
* The frame end is checked against the time at the pins in whole
  nanoseconds, not against a finer time.
* The bench adds 0.5 ps before it rounds the core clock's period, so
  ``clk_core`` runs at 801 ps with ``+period_ns=0.8`` and ``ptp_time`` gains
  about 1 ns every 640 ns on the APB clock. The runs measure times from the copies' time, so
  no check depends on it, but it stays unmended.
* ``replace_at_change`` places its request to the core cycle from two
  latencies measured on this RTL (25 core cycles from the APB edge to the
  request at the copies, and the applied entry 2 ns ahead of the copies'
  time) and from 12.5 core cycles an APB period. A change of either pipeline
  can move the request out of the one-cycle window that it aims at, and the
  run would then pass without checking it; its sweep of two cycles either
  side gives little slack.
* No run holds an APB access across the reset that leaves test mode; the
  bridge then ends it with ``apb_pslverr`` (design review, row 49).
* The four-state reset check leaves the APB reset alone unproven: with
  ``rst_apb_n`` never asserted the RTL still passes, because the bridge's
  state machine takes its known branch from an unknown state.
* The SRAM figures of power and IR rest on an abstract model of the SRAM.
* The top's timing models are checked against the layout in ``func`` only,
  because its ``shift`` clocks are generated on gates inside the block.
* The bump currents follow sign-off's IR model, which loads each partition
  at one point, so the bumps over the partitions' centres read high.
* With the changed RTL of release 1.2 and the bench of record r16, sign-off's
  default draw catches 28 of the partition's 30 and 20 of its 20 control
  mutants, and 28 of the top's 30 and 16 of its 20. The second draw
  (``--seed 2``) catches 28 of 30 and 20 of 20 at the partition, and 23 of
  30, below the bar of 26, and 19 of 20 at the top. Records r11, r15 and r16
  argue every survivor left to change no output that the specification
  defines. Sign-off tried no proof at the top, and the arguments are not
  proofs.
* The mutants of the partition's ``track`` and of the walker's look-ahead at
  the entry after the next are caught only by a request that reaches the
  copies in a few particular cycles. The ``gates`` and ``steps`` runs send it
  in fifteen cycles in a row, which covered them in every build that we ran.
  The partition's ``next_ok`` mutant is caught only through a shift of
  timing in ``steps`` (record r11).
