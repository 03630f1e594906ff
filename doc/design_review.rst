=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported the faults they could show. Every finding below held, and the
plan now carries its fix. Rows 1 to 17 come from the first review. Rows 18 to
23 come from a second review of the revised plan. Row 24 is a fault that we
found during implementation. Rows 25 to 31 come from a third review, of the
changed top floorplan, clock distribution, scan entry and timing views, made
before they were built. Row 32 is a gap in our own checking that the top's
sign-off of record r08 showed. Rows 33 to 40 come from a fourth review, of
the port path trim that closes the MAC ready inputs (record r12), made on its
first trial and before the release was built from it. Rows 41 to 49 come from
a fifth review, of the functional change of release 1.2 (the APB answer held
in test mode, and transmitting from the cycle after the decision) and of its
ECO on the released layouts, made from the requirements, the interface
specification's sections on the credit shaper, the APB and test mode, the
RTL change and the planned patch, before the ECO was built (record r17).

Runs named ``test=NAME`` are runs of the top-level testbench. The test plan
says what each one drives and checks. The floorplan check, the early sign-off
check, equivalence and the flow's placed timing run in CI at both levels.
Checks marked "at sign-off" need the routed layout. They ran in the whole
sign-off runs of record r09 and again in the release run of record r10,
which pass at the partition in both workloads and leave only the top's setup
at the MAC ready inputs failing.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The guard band looked one gate entry ahead. A queue open through four
       500 ns entries never got a 1,522-byte frame (1,234 ns), and a frame
       judged against a 50 us entry ran into a list change 300 ns away.
     - serious
     - A look-ahead walker finds each queue's next close up to the horizon, and
       a pending list change counts as a close. The look-ahead is exact for
       entries of 64 ns or more.
     - ``test=gates``
   * - 2
     - MAC ready to grant took seven registers, which met the limit of seven
       with no margin.
     - serious
     - The partition boundary register is also the copy's input register, one
       per copy, which gives six. No stage may be added to this path.
     - ``test=latency`` (``ready_to_grant_cycles``, limit 7)
   * - 3
     - The comparator compared unqualified and unreset state. Runs from random
       start states mismatched at once, a corrected single-bit error
       quarantined a port, and merging a gate entry read an unwritten word.
     - serious
     - Fields are compared under their valid, every register reaching the
       comparator is reset, only uncorrectable errors are compared, decode
       latency is fixed, and gate entries are written whole.
     - ``test=safety``, gate-level runs from random starts at sign-off
   * - 4
     - Release and reload were not sequenced. A flipped slope in copy B survived
       the reload and diverged again, and a release 20 ns after quarantine
       opened the port before its reload had finished.
     - serious
     - Software rewrites the configuration, and its release starts a second
       reload. The port opens only when both copies report it done and agree.
     - ``test=safety`` (a double-bit gate entry that survives a reload until
       rewritten, a release written during the first reload)
   * - 5
     - The APB handshake did not survive a reset of one domain. A write cut by
       a core reset ended with an error but was performed after the reset, and
       an APB reset after an odd number of transfers made a phantom request.
     - serious
     - Each domain's reset clears both ends of the handshake, the bridge
       answers with an error until the ends agree, and an access that ends
       with an error has no effect.
     - ``test=resets`` (each reset in each ``clk_apb`` cycle of a transfer)
   * - 6
     - Port handshakes lagged the reset pipeline. ``enq_ready`` took descriptors
       for several cycles after the reset fell and lost them, and at release an
       enqueue could reach a copy still in reset.
     - serious
     - The asynchronously asserted reset forces ``enq_ready`` and
       ``mac_grant_valid`` low, and ``enq_ready`` rises after the last
       partition stage leaves reset.
     - ``test=resets`` (core reset in mid-traffic, an enqueue in the first
       cycle after release)
   * - 7
     - A grant held across a fall of MAC ready could overrun its gate. A frame
       that fitted with 3 cycles to spare went out ten cycles late.
     - serious
     - The MAC holds ready until a transfer, so the transfer comes a fixed delay
       after the decision and the fit check adds it. A later transfer counts as
       a protocol error.
     - ``test=latency`` (a late transfer counted once), the grant check of
       every run (no frame ends after its gate closes)
   * - 8
     - Clock gates held open by case analysis left every top register and
       partition clock pin unclocked in the flow, and registers behind
       functional gates in shift.
     - serious
     - The flow's SDC leaves ``test_mode`` and ``scan_en`` free, and the
       partition's timing views are written with them free.
     - early sign-off check (``constrained``) in CI, both modes, both levels
   * - 9
     - The outline was sized from the unscanned cell area (4,800 um² for
       32,000 cells), so a core at 63% after synthesis ended at 72 to 78% on
       the final layout.
     - serious
     - The flow sizes the outline from the scanned area plus the buffers
       still to come (15% at first, 6.7% from the routed growth at RTL
       freeze) and the taps, plus the SRAMs, on every run. The routed layouts
       of record r09 give a partition of 194.0 um by 122.0 um at 63.0% and a
       top of 819.3 um by 303.8 um.
     - floorplan check in CI (utilization of the placed design),
       utilization of the final layout at sign-off
   * - 10
     - SRAM shift power could not come to 0.4 mW. The Liberty charges 1.345 pJ
       an edge, about 1 mW at 312.5 MHz, and ``macro_mw`` can only add to it.
     - serious
     - A clock gate stops the SRAM clocks in test mode, and ``macro_mw`` is the
       specified power less the Liberty power.
     - power report per SRAM in each mode at sign-off
   * - 11
     - Global settings had no path into the copies. A 64-byte CAN XL frame with
       16 bytes of overhead took 100 cycles but was timed as 84, and error
       injection could not reach one copy.
     - serious
     - Global settings are broadcast to shadow registers in every copy, and
       injection carries a copy select.
     - ``test=queues`` (64-byte CAN XL frames with 16 bytes of overhead take
       100 cycles), ``test=apb`` (shadows in every port), ``test=safety``
   * - 12
     - A queue number at or above ``NUM_QUEUES`` could address an SRAM with an
       unknown value.
     - minor
     - Such a descriptor is dropped and counted.
     - ``test=queues``
   * - 13
     - Changing ``test_mode`` moves the APB domain between two asynchronous
       clocks and can glitch it.
     - minor
     - ``test_mode`` changes only while both resets are asserted.
     - ``test=shift`` (``test_mode`` set and cleared under both resets)
   * - 14
     - A positive credit cleared whenever the queue emptied would also clear
       during the queue's own transmission.
     - minor
     - A positive credit is cleared only when the queue is empty and not
       transmitting.
     - ``test=shapers``
   * - 15
     - The plan did not say whether the time offset or the fit check carries
       the decision delay, so a frame could be judged with the delay counted
       twice or not at all.
     - minor
     - The fit check uses 0.8 ns a byte plus the fixed decision delay, and the
       offset covers only the time distribution.
     - the grant check of every run (close no nearer than 4 ns plus the wire
       time, to the ns), ``test=gates``
   * - 16
     - A separate macro clock tree would put its offset on every SRAM input
       path and cost hold buffers beyond 7%.
     - minor
     - The SRAM clock pins hang on the register tree.
     - hold-buffer share in the flow's routing reports, and at sign-off
   * - 17
     - At 16 queues the partition may exceed 32,000 cells, and the top may come
       well under 24,000.
     - minor
     - ``NUM_QUEUES`` is set from the first synthesis, and an estimate still
       missed is corrected in the specification. It is 8, and the partition
       has about 58,000 cells (58,218 in record r01, 58,424 in record r09).
     - the first synthesis run record, the specification's corrected sizes
   * - 18
     - Sign-off's mode SDCs set ``test_mode`` and ``scan_en`` by case analysis,
       so clock gates held open pass no edge and the registers behind them go
       unclocked in the analysis.
     - serious
     - The flow's SDC leaves the test pins free, and the sign-off timer times
       registers behind gates held open by case analysis.
     - early sign-off check in CI, whose ``constrained`` item must pass in
       both modes at both levels
   * - 19
     - One stored close time per queue lost closes that the walker had passed.
       With open, closed, open, closed entries of 200 ns and a 1.2 us horizon,
       the second close was gone once the first had passed.
     - serious
     - The executor keeps the walked entries over the horizon and derives each
       queue's next close from the applied entry onward.
     - ``test=gates`` (open, closed, open, closed entries of 200 ns)
   * - 20
     - Counting the horizon's end and cycle ends as closes blocked legal frames
       for good. A 1,522-byte CAN XL frame with 60 bytes of overhead never fitted
       the horizon, and no long frame fitted an always-open list with a
       1,000 ns cycle.
     - serious
     - The horizon (4096 ns) covers the longest wire time with overhead, the
       decision delay and the walk latency. A cycle end is not a close.
     - ``test=gates`` (long frames on an always-open list with a 1,000 ns
       cycle)
   * - 21
     - A quarantined port could stop enqueue for all eight ports, by holding its
       back-pressure on the shared enqueue interface.
     - serious
     - Descriptors for a disabled, quarantined or reloading port are taken,
       dropped and counted at the top, whatever that partition's
       back-pressure.
     - ``test=safety`` (an enqueue for a quarantined port while the others
       run), ``test=apb`` (a disabled port)
   * - 22
     - A step in network time, or a change time already past, left the
       executor walking entry by entry for minutes (a change time a few hours
       back with 64 ns entries).
     - serious
     - Any change of the time other than 0 or +1 ns in a cycle, or a change
       time less than 16 ns ahead or already past, blocks selection and
       reruns the position calculation in both copies, for about 386 ns,
       without flushing queues.
     - ``test=steps``
   * - 23
     - The scan ports run on divided clocks whose phase was not visible at the
       boundary, so a tester could not tell which edge clocks a chain.
     - serious
     - The new output ``scan_phase`` shows the ring phase, and the scan ports
       are specified and timed against the group clocks.
     - ``test=shift`` (``scan_phase`` every fourth cycle), the shift-mode SDC
       (chains timed against their group clocks)
   * - 24
     - The first placement of the top (record r02) missed by 2.5 ns. Resets
       and control signals crossed the die from the west band in one cycle
       and fanned out to every flop inside the far partitions, and the output
       forces ran from the west band to the north and south pins.
     - serious
     - A band slice beside each partition holds the last stage of every
       signal into it and the first stage back. The partition registers its
       reset once per copy, and the output forces come from reset
       synchronizers beside their pins.
     - placed timing in CI's flow run, both levels
   * - 25
     - The phase ring and ``scan_phase`` are core registers. Clocked straight
       from the hub, they would come about 300 ps before the mean of the
       top's registers, far outside the 120 ps skew over all core
       registers.
     - serious
     - The ring and ``scan_phase`` take a buffer of their own at the hub with
       a pad of buffers behind it that brings them to the top's mean. The
       gates' enables then leave the ring late and are taken early at the
       hub, which leaves most of the period.
     - flat timing (``make flat-timing``, ring registers in the skew),
       sign-off ``clocks`` and ``slack`` in shift
   * - 26
     - Top and partition registers share one mean at the slow corner only.
       With one set of wire values, wire delay does not scale between
       corners while cell delay halves, so a wire-heavy branch comes late at
       the fast corner and costs hold cells.
     - serious
     - Every trunk is made of one buffer cell over legs of equal length, the
       pads are set on extracted wires after each routing, and the grant
       stages, whose registers face the MAC pins, have trunks of their own
       whose pad is chosen from both corners.
     - flat timing at both corners, the pad reports of the routed ECO
   * - 27
     - The router moves clock wires, so trunks drawn equal can route unequal.
     - minor
     - The trunks are set after the tree, pads are measured again after each
       routing of the ECO, and the partitions' pin spread is reported.
     - the ECO's pad report (spread of the eight partition pins)
   * - 28
     - A gate enable held at 1 by case analysis hides every register behind
       it from the flow.
     - minor
     - The flow's constraints leave ``test_mode`` and ``scan_en`` free, as
       before; only sign-off's modes hold them.
     - the flow's check of unconstrained endpoints in CI
   * - 29
     - The chain inputs' hold delay sized at one corner could cost shift
       setup, and two corners in one session mix a gated clock's latency.
     - minor
     - The chain inputs of ports 2 to 7 are timed for hold in the flow from
       their group gate's output, as in shift, and their setup is bounded by
       the shift period less its 40 % outside.
     - sign-off ``slack`` in shift at SS, TT and FF, and the scan shift
       simulation of all 36 chains
   * - 30
     - The APB registers follow the test clock mux from a leaf of the top's
       tree, about 130 ps after the other registers of group 0 in shift.
     - minor
     - The mux's core clock input takes a trunk of its own from the top's
       gate at the hub, with a pad that brings the APB registers to the
       top's mean, and the APB inputs' hold is timed in the flow against the
       core clock's mean as in shift.
     - sign-off ``slack`` (hold in shift), flat timing in shift
   * - 31
     - Mirrored partitions land off the routing tracks unless placed with the
       macro placement command, and the floorplan check must judge each
       instance's orientation.
     - minor
     - The top row is placed mirrored (MX) by the macro placement command,
       and the floorplan check wants MX for ports 1, 3, 5 and 7 with their
       band slices along their lower edge.
     - the floorplan check in CI, sign-off ``drc``
   * - 32
     - The partition's own DRC drew 52 of its 260 windows, and none over its
       SRAMs, where pdngen had drawn 0.096 um of M4 in every SRAM supply via.
       The top's run of record r08, whose windows cover all eight instances,
       found 4,830 M4.W.3 markers, so the partition's pass did not cover
       those rows.
     - serious
     - The SRAM grid's vias are made again with one row of cuts and no
       enclosure. The rule's lines were run on the whole partition as a
       stand-in (3,960 markers before, none after, record r09), and the
       top's sign-off judges all eight instances.
     - sign-off ``drc`` of the top
   * - 33
     - In a session with both corners loaded, the top's flow read the
       partition's slow view at the fast corner too, so a path from a
       partition output (``mac_grant_valid`` of a partition, 342 ps slow
       clock-to-output for 187 ps fast) read about 155 ps too much hold at
       FF. A trim step on a gate that such a path passes could cut its hold
       unseen.
     - serious
     - Every top session loads the partition's view of each corner it
       times (slow, typical or fast), so the routed ECO's hold repair and the
       trim see the fast clock-to-output.
     - sign-off ``slack`` (hold at FF) in both workloads, flat timing at FF
   * - 34
     - The trim's hold margin rested on one layout's offset between the flow
       and sign-off, and the trim times neither the typical corner nor shift
       mode, while sign-off picks its reference register in each mode and
       corner.
     - serious
     - With each corner's partition view (row 33), the flow reads hold on
       all 16 ready endpoints 0.1 to 0.4 ps below sign-off and setup 0.7 to
       1.0 ps above it (record r12). The margin of 3 ps covers that offset,
       and the release is judged by sign-off in both workloads at SS, TT
       and FF.
     - sign-off ``slack`` at SS, TT and FF in func and shift, record r12
   * - 35
     - The reset synchronizers that force ``enq_ready`` and
       ``safety_quarantine`` lie on output paths that the trim may take up.
     - minor
     - The trim never changes a synchronizer or a clock gate (names
       ``*_sync*`` and ``*u_icg*``), besides clock cells, partitions and
       cells held against change.
     - the trim report lists each endpoint's cells
   * - 36
     - The trim took each endpoint's path once, from whichever input reached
       it last, and read at most 64 paths from each input, so it could work
       a path that was no longer the worst or miss an endpoint.
     - minor
     - The endpoint's worst path is found again before every step, and up
       to 1,000 endpoints are read from each input.
     - the trim report, sign-off ``slack``
   * - 37
     - A swap that the tool refused, or an endpoint left short, ended
       silently.
     - minor
     - The trim report lists every refused swap and counts the endpoints
       still short of setup, and sign-off judges the layout.
     - the trim report, sign-off ``slack``
   * - 38
     - The output loads in the constraints count only once the parasitics
       are read again, so the flow read the outputs 20 to 40 ps better than
       the timing of sign-off.
     - minor
     - The trim reads the extracted parasitics again after the constraints.
     - the trim report against sign-off ``slack`` on the grant outputs
   * - 39
     - Trial figures taken on a build that the trials had since rewritten
       cannot be traced to a layout.
     - minor
     - Each figure in record r12 names its folder and command, and the
       release figures come from the one ``make signoff`` of the release.
     - record r12, the release run
   * - 40
     - A change made as an ECO leaves the frozen design's scripts as they
       are, but the trim changes the flow.
     - minor
     - The change is not made as an ECO. It is part of the flow of release
       1.1, which ``make`` rebuilds from a clean checkout.
     - the release run of ``make signoff``
   * - 41
     - The planned top patch replaced the inverter between each APB answer
       register's QN and the pin's output buffer with NOR2(QN, test_mode).
       That inverter also feeds the register's own next state (an OA211 and
       an AO332 of the hold term), so in capture with test_mode at 1 a
       register loaded with pready_q = 1 in IDLE would load 0, where the
       RTL holds it.
     - major
     - The inverters stay for their own loads. A new NOR2 of QN and
       test_mode drives only the output buffer of each pin.
     - the equivalence check of the ECO'd top against the changed RTL, with test_mode
       free (``make equiv-fix``); sign-off ``equiv`` and ``rtl``
   * - 42
     - The new next state of the transmitting registers starts from the
       D nets of grant_valid and grant_data[58:56], the latest nets of the
       decision (94.6 to 139.2 ps of SS slack at release 1.1). An inverter,
       an OR4 and an OAI21 after them, on weak drivers and 35 to 45 um from
       the registers, would miss setup at SS.
     - major
     - The decision selects in the last gate (an AO22 beside each register,
       placed by its load), the decode of the queue and the end-of-frame
       term come before it, the drivers of the tapped nets and of the
       decision's inputs take the fastest flavor and the next larger size,
       and a repair runs where the patch's own paths miss the flow's
       margins.
     - the ECO stage's report (patch paths at SS and FF), sign-off
       ``slack``
   * - 43
     - The QN of each transmitting register starts the partition's worst
       setup paths (22.3 ps at SS, into the credit registers). The patch
       adds a load to each, and the stage routes every net whose pins
       changed again, so these wires change.
     - minor
     - Unchanged: the router gives a net no new branch without routing it
       again. Sign-off times the credit paths on the new wires.
     - sign-off ``slack`` at SS in both workloads
   * - 44
     - The RTL change was first made in rtl/, so ``make`` could no longer
       rebuild release 1.1's database from the checkout.
     - major
     - rtl/ and the testbench stay release 1.1's. The change is a patch in
       eco/ that ``make eco-src`` applies to a copy. The ECO has its own
       sign-off configuration per level (the same limits and a [frozen]
       table against release 1.1's DEF), and release 1.1's DEFs are kept in
       base/ with their digests.
     - ``make eco-src``, sign-off ``frozen``
   * - 45
     - Both former listed misses pass on the changed RTL but stayed listed,
       so ``bench-misses`` fails, and neither run is a regular bench run, so
       the bench and the mutants do not run them.
     - major
     - Both runs join the regular runs of the changed testbench, and the
       listed misses of the changed design follow the rule of the test plan.
     - the bench, ``bench-misses`` on the changed design, sign-off
       ``bench`` and ``mutants``
   * - 46
     - The changed RTL names the answer registers pready_q and pslverr_q,
       while the ECO'd netlist keeps release 1.1's names. A check that pairs
       registers by name would leave both unpaired.
     - minor
     - Unchanged: the equivalence checker and sign-off pair registers by
       function.
     - the equivalence check of the ECO'd top (``make equiv-fix``), sign-off
       ``equiv`` and ``rtl``
   * - 47
     - test_mode to apb_pready and apb_pslverr is a new combinational path.
     - minor
     - Unchanged: both modes hold test_mode by case analysis and the flow's
       constraints declare paths from it false, so the path is not timed.
       The integration notes name it.
     - the integration notes, sign-off ``exceptions``
   * - 48
     - apb_prdata still follows the bridge's register in test mode.
     - minor
     - The integration notes tell the chip to ignore it while test_mode is 1.
     - the integration notes
   * - 49
     - An APB access held across the reset that leaves test mode ends with
       apb_pslverr, but no bench run drives it.
     - minor
     - Listed as not covered in the test plan.
     - not run
