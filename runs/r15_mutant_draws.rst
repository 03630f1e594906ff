Tests for the surviving mutants of a second draw
================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. Its default draw passed both bars at both levels in the
release run of record r13, but the top's draw with ``--seed 2`` caught only 20
of 30 (record r11), and the partition had not been run with that seed. We ran
that draw at both levels, answered each survivor with a test or an argument,
and ran both draws again with the final bench.

Runs, all from the project's root, one sign-off run at a time at 4 threads:

* ``signoff run signoff/tropicbird_tsn.toml -D workload=func --only
  bench,coverage,mutants -j 4 --seed 2 --out build/mut15/top_seed2`` and the
  same for ``signoff/tsn_port.toml`` with ``--out build/mut15/port_seed2``,
  both on the bench of release 1.1;
* with the final bench, the same two commands with ``--out
  build/mut15/top_seed2_after`` and ``--out build/mut15/port_seed2_after``,
  and both without ``--seed``, with ``--out build/mut15/top_default`` and
  ``--out build/mut15/port_default``;
* each mutant that a new check is aimed at, alone, on the mutated netlist of
  its seed 2 run (``+signoff_mutant=N`` and the other options of
  ``mutants/runs/N.log.cmd``), with the mutant and without it
  (``+signoff_mutant=150``, which selects none).
  The final bench was built on the netlist in Verilator with the command of
  ``mutants/bench0/build.log.cmd`` (``build/mut15/mbench_top`` and
  ``build/mut15/mbench_port``, logs in ``build/mut15/mlogs``). While the
  tests were written, the same files ran in the simulator, two-state from all
  ones (``build/mut15/pm``);
* ``make -f tb/bench.mk bench-build BENCH_DIR=build/mut15/bench_after``, then
  each run of the new bench beside the same run of the bench of release 1.1
  (``build/mut_work/bench_final``), logs in
  ``build/mut15/bench_after/compare``;
* ``make -f tools/sim.mk sim SIM_DIR=build/mut15/sim SIM_THREADS=2``.

Cause
-----

The draw left 13 survivors at the top and 7 in the partition. Nine of them
lacked a test of behaviour that the specification states:

* ``MISMATCH_COUNT[5]`` was only checked to be nonzero, so an increment with
  bit 5 inverted, which reads 33 after one difference, passed.
* No run flushed a queue of port 3, so a copy whose ``DROP_FLUSH`` never
  counts went unseen.
* No head of 85 to 120 bytes, a multiple of 5, met an exact window. At these
  lengths a wrong fifth of the wire bytes shows as 1 ns of wire time.
* Every cycle time of the runs is a multiple of 4, so ``OPER_CYCLE`` bit 1
  stuck at 0 in one copy never showed.
* No frame too long for its queue reached a full queue.
* No run changed lists on port 6, so neither a head wire time of queue 5 taken
  from another refill nor a cut entry replaced by the new list's first entry
  was seen there.
* No change was requested while the look-ahead walk of the running list was
  under way.
* No ``LO_CREDIT`` was other than a multiple of 32, the only case in which a
  limit check with bit 4 of the sum inverted stops the credit elsewhere.

The other eleven change no output that the specification defines, or we
found no input that shows them (below).

Tests added
-----------

All in ``tb/tropicbird_tsn_runs.svh``. No run was added to ``tb/runs.txt``.

* ``gates``, ``refill_windows``: ports 0 and 6 each send, from two queues, a
  head loaded at its enqueue and a refilled one through windows exactly
  ``4 + wire_ns`` long, and keep a third frame through a window 1 ns short,
  with lengths from 64 to 1005 bytes, among them 85, 100 and 115. The
  list's cycle time is 2402 ns and ``OPER_CYCLE`` must read it. The change to
  an open list lands 50 ns into a closed entry that follows an open one.
* ``gates``, ``change_during_walk``: port 6 runs a list of a 200 ns entry and
  ten of 64 ns, all open for queue 5, so each walk runs about 50 entries. A
  change to a list that opens only queue 2 is requested as a 200 ns entry
  starts, about 100 ns before its change time inside that entry, and queue
  2's frame must leave at the change.
* ``shapers``: queue 5 of port 2 sends from credit 0 with a send slope of -7,
  an idle slope of 0 and a ``LO_CREDIT`` of -592, and then waits with an idle
  slope of +1. Both copies must grant the next frame in the same cycle.
* ``queues``: a 1523-byte frame for a full queue counts in ``DROP_LENGTH``
  and not in ``DROP_FULL``.
* ``safety``: ``MISMATCH_COUNT[5]`` must read exactly 1 for one bad
  descriptor. Port 3 then gets a double-bit error in copy B's descriptor
  store, in the first of four descriptors queued behind two others. Its
  ``DROP_FLUSH`` must read what the model held at the quarantine, and
  ``MISMATCH_COUNT[3]`` 1.

Each test was seen failing on its mutant and passing without it, in
Verilator on the mutated netlists (the same in the simulator):

.. list-table::
   :header-rows: 1

   * - level, mutant
     - run
     - first failure with the mutant
   * - top 7
     - ``safety``
     - ``port 5 counted 33 differences for one bad descriptor``
   * - top 29
     - ``safety``
     - ``read of port 3 offset 0000040c ended with PSLVERR 1``
   * - top 92
     - ``gates``
     - ``port 6 made no decision while queue 5 was eligible``, then
       quarantined
   * - top 103
     - ``gates``
     - ``port 6 made no decision while queue 5 was eligible``, then
       quarantined
   * - partition 7
     - ``gates``
     - ``port 0 made no decision while queue 0 was eligible``
   * - partition 22
     - ``shapers``
     - ``port 2 quarantined with no fault injected``
   * - partition 27
     - ``gates``
     - ``port 0 quarantined with no fault injected``
   * - partition 99
     - ``gates``
     - ``port 6 made no decision while queue 2 was eligible``
   * - partition 108
     - ``queues``
     - ``port 3 quarantined with no fault injected``

Survivors of the second draw
----------------------------

Top, ``build/mut15/top_seed2``:

* 1, ``gate_position_div.sv:28``, ``count[3]`` of port 7's copy B divider
  read inverted. ``count`` is read only by its own decrement and by
  ``count == 1``. Loaded with 64 and read with bit 3 inverted, the register
  runs 72, 79, 70, 77 and so on and reads 1 after exactly 64 steps, as the
  design does, and a new start loads 64 again. The shifts and remainders
  do not use ``count``, so no output differs. **Argued, stays.**
* 7, ``global_regs.sv:219``, bit 5 of the increment of ``MISMATCH_COUNT[5]``
  inverted. **Killed** in ``safety``.
* 9, ``queue_wire_time.sv:39``, bit 3 of ``{triple_2, 8'd0} + {4'd0,
  triple_2, 4'd0}`` inverted in port 0's copy B refill path. Both operands
  have bits 3:0 at 0, so the mutant adds 8 to ``product_3`` in every cycle,
  and 32 to ``scaled_3``, whose bits 24:14 are ``floor(bytes / 5)``. For
  ``bytes = 5k + j`` the bits below 14 hold ``k + 3277 j``, which stays below
  ``16384 - 32`` for every frame from 0 to 4350 bytes (4095 with 255 of
  overhead), so no fifth and no wire time changes. We checked every length of
  that range. **Argued, stays.**
* 11, ``gate_walker.sv:285``, ``peek_ready`` set instead of cleared at a walk
  start, port 6 copy B. ``peek_mask`` and ``peek_length`` then keep their
  reset value 0, so ``peek_holds`` is 0 whenever ``next_holds`` is 0, and
  ``chain_cut`` never fires, as with survivor 94 of the default draw. The
  change is then prepared by ``cut_now`` a few cycles later, once the
  restarted walk has reported the next entry again. For lists whose entries
  run at least 64 ns, both set the same cut entry in time, and only the new
  list's walk starts those cycles later. We found no list within the rules of
  the specification whose walk ends before the change in the design but not
  in the mutant. **Open.**
* 13, ``clock_gate.sv:9``, the enable of port 6 copy A's bank 1 SRAM gate
  stuck at 1. The bank is then clocked in every cycle, with its chip enable
  at 0 outside an access, which changes only the SRAM's read data outside the
  cycle after a read. ``read_word`` takes the bank's data only in that cycle
  (``read_valid_2``), at the same edge at which the extra clock arrives, so
  it takes the same word. In test mode no descriptor reaches the partition
  (see 19), so the bank is not accessed. No output differs. **Argued,
  stays.**
* 19, ``mac_egress.sv:47``, the ``!test_mode`` term of ``mac_grant_valid[2]``
  stuck at 1. The term acts only in test mode with ``grant_valid_q`` set.
  ``test_mode`` changes only while both resets are asserted, and a core reset
  of the minimum length clears ``grant_valid_q`` at its third edge, with
  every group clock passing each pulse while the pin is low. In test mode
  ``enq_ready`` is forced to 0 at the pin and the skid buffer pushes only on
  that forced ``enq_ready``, so no descriptor reaches a queue and no partition
  decides. ``grant_valid_q`` therefore stays 0 for as long as ``test_mode`` is
  1. The run ``shift`` checks these outputs in shift mode, but the RTL has no
  chains that could load the register. **Argued, stays.**
* 21, ``reset_sync.sv:29``, ``arst_n`` stuck at 1 at pin A1 of slice 6's
  force synchronizer bypass. A1 acts only with A2 (``test_mode``) at 1, and
  ``force_n`` is read only in ``grant_valid_q & force_n & !test_mode``, which
  is 0 then. No output differs. **Argued, stays.**
* 22, ``reset_ctrl.sv:50``, ``rst_cfg_n`` stuck at 1, so ``cfg_dist`` is never
  reset. ``rst_cfg_n`` is one of the four equal second stages of the core
  reset, and no input resets ``cfg_dist`` alone. ``cfg_dist`` holds only
  the request and answer path (no setting), and in every cycle it loads
  ``cfg_valid``, the answer and the ``seen_`` registers from its inputs. Its
  held state is ``pending``, ``broadcast`` and ``waiting``, which every new
  issue overwrites, and a stale pending request completes only on an answer
  that no new issue caused. The bands and the partitions are reset with it,
  so no such answer arrives after a reset. One arriving during the reset
  reaches the bridge while ``rst_bridge_n``, the equal register, holds it in
  reset, and the bridge takes no answer until it has linked again and sent a
  new request. No output differs. **Argued, stays.**
* 28, ``shift_clock_ctrl.sv:43``, the ``!rst_n`` term of ``test_bypass``
  stuck at 1. Outside test mode the term does not act. In test mode with the
  core reset pin high, every group clock then passes every pulse, the APB
  domain included. The outputs that the specification defines there are
  held at 0 by their own ``test_mode`` terms, ``scan_phase`` comes from the
  ring on ``clk_core``, and the RTL ties ``scan_out`` to 0. Only an APB access
  in test mode shows the difference, as the time at which ``apb_pready``
  rises, and the interface specification holds ``apb_pready`` and
  ``apb_pslverr`` at 0 in test mode, which the design does not (below). No
  check can stand on that until the two agree. **Argued, stays.**
* 29, ``queue_mgr.sv:653``, ``flush_pending`` stuck at 0 in port 3 copy B's
  ``DROP_FLUSH``. **Killed** in ``safety``.
* 92 (control), ``queue_mgr.sv:586``, ``refill_time_load[5]`` inverted for
  ``head_wire_ns`` in port 6 copy B. The head's wire time of queue 5 then
  follows the refill path's output in every other cycle, that is the wire
  time of the port's latest refill. **Killed** in ``gates``
  (``refill_windows``).
* 103 (control), ``gate_exec.sv:403``, ``~cut_valid`` stuck at 1 in
  ``chain_step``, port 6 copy B. At the boundary where the cut entry should
  apply, the walker's next entry, which is then the new list's entry 0,
  applies with its full length. **Killed** in ``gates`` (``refill_windows``).
* 107 (control), ``gate_walker.sv:290``, the load condition of
  ``peek_mask`` stuck at 1 in port 4 copy B. ``peek_mask`` then also loads
  ``mask_e`` in cycles without a valid entry while ``first`` and
  ``peek_ready`` are 0, and at the edge at which ``peek_ready`` rises both
  designs load the same ``mask_e``. It is read only as ``cut_mask <=
  peek_mask`` under ``chain_cut``, which needs ``peek_ready``, so no output
  differs. **Argued, stays.**

Partition, ``build/mut15/port_seed2`` (each mutant acts in all eight
partitions of the top bench):

* 7, ``queue_wire_time.sv:35``, ``product_3[3]`` stuck at 0 in copy A's
  enqueue path. Frames of 85 to 120 bytes in steps of 5 get a wire time 1 ns
  too long. **Killed** in ``gates`` (``refill_windows``, port 0's head of 100
  bytes).
* 11, ``secded_dec.sv:44``, bit 3 of the column constant 0x89 inverted in
  copy B's descriptor decoder, which then flips its data bit on syndrome 0x81
  instead of 0x89. As for the SEC-DED survivors of record r11, only the
  syndromes 0, 0x07 and 0x0C can reach a decoder, because every word is
  written whole by the encoder and error injection flips bit 0, or bits 0 and
  1, of the next word. **Argued, stays.**
* 22, ``credit_shaper.sv:152``, bit 4 of the credit plus slope inverted in
  queue 5's lower limit check, copy B. The credit then stops up to 16/256
  byte away from the design's near ``LO_CREDIT``, which only a limit that is
  no multiple of 32 can show. **Killed** in ``shapers``.
* 23, ``port_sched.sv:62``, ``cfg_valid`` stuck at 1 in copy A's
  ``global_write``. The shadows are then written whenever ``cfg_write`` and
  ``cfg_global`` are both 1. In the top these two are held from the last
  request, by ``cfg_dist`` and the band, and the band takes address and data
  with the same request, so after a broadcast copy A writes the broadcast
  value again in every cycle until the next port request clears
  ``cfg_global``. Every one of these registers is reset together, so a reset
  leaves no stale broadcast. No output differs through the top, which is the
  only way the bench reaches the partition. **Argued, stays.**
* 27, ``gate_exec.sv:648``, ``oper_cycle[1]`` stuck at 0 in copy A.
  **Killed** in ``gates`` (``refill_windows``, cycle time 2402 ns).
* 99 (control), ``gate_walker.sv:219``, ``~kill`` stuck at 1 in
  ``valid_a``, copy B. A read issued in the cycle of a walk start then enters
  the new walk as its first entry. **Killed** in ``gates``
  (``change_during_walk``).
* 108 (control), ``queue_mgr.sv:637``, ``!e1_too_long`` stuck at 1 in copy A's
  ``DROP_FULL``. **Killed** in ``queues``.

The default draw's survivors without a test (partition 90, top 3, 90 and 94)
are those of record r11, with the reasons given there. Top 94 has the same
effect as survivor 11 above.

Found on the way
----------------

* In test mode an APB access completes, with ``apb_pready`` high for one
  group 0 cycle and the register's data on ``apb_prdata``, whereas the
  interface specification holds ``apb_pready`` and ``apb_pslverr`` at 0 in
  test mode (Ports). The bridge's registers drive the pins with no
  ``test_mode`` term, so in shift mode the pins would also show scan data. A
  trial run in the simulator, not kept in the bench (sources in
  ``build/mut15/tbx``, log ``build/mut15/trials/test_mode_apb.log``), drove a
  read of ``ID`` in shift mode and saw ``apb_pready`` high in 4 of 400 core
  cycles and ``54534e01`` returned. Either the design or the specification
  has to change.
* The copies count a frame as transmitting from the second cycle after its
  decision cycle to the cycle ``wire_bytes + 1`` after it, one cycle later
  than the interface specification (Credit shaper), because ``tx_select``
  sets ``transmitting`` from the selection register. A credit therefore
  takes the rule of a waiting or empty queue in the cycle after the decision,
  and the send slope once more after the specification's last transmitting
  cycle. In the new ``shapers`` test the next frame leaves one cycle after the
  model's cycle (decision cycle 25316 against 25315 in
  ``build/mut15/trials/shapers_exact_cycle.log``, a trial with the cycle
  judged), so the model does not judge that cycle there. The other
  runs pass with it, and we did not look for a case in which it moves a
  grant by more than one cycle.

Listed misses
-------------

Both findings now stand in the bench as runs that fail on the design, exactly
as the interface specification states the rule. They are not runs of
``tb/runs.txt`` or of sign-off's bench check, so the signed-off bench is
unchanged. ``tb/misses.txt`` lists each of them with text that its failure
lines must hold.

* ``+test=test_mode_apb`` enters test mode while both resets are asserted,
  once in shift mode and once with ``scan_en`` at 0, since the Ports section
  holds the two pins at 0 in test mode as a whole. In each mode it drives five
  accesses on group 0's clock, aligned by ``scan_phase`` (reads of ``ID``, of
  port 0's ``PORT_STATUS`` and of the unmapped 0x9000, writes of ``SCRATCH``
  and ``ID``). Each access starts 64 group 0 cycles after a reset, is held
  for 100 group 0 cycles in its access phase and is then cut by a reset of
  both domains. ``apb_pready`` and ``apb_pslverr`` must be 0 in every core
  cycle from each reset on, and the first violation ends the accesses of its
  mode. The run ends in functional mode with a read of ``ID``.
* ``+test=shaper_cycle`` runs the limit case of ``shapers`` from reset. Queue 5
  of port 2 sends a 64-byte frame from credit 0 with a send slope of -7, an
  idle slope of 0 and a ``LO_CREDIT`` of -592, and then waits with an idle
  slope of +1. The model takes the transmitting cycles e + 1 to e +
  wire_bytes, and the second frame must be decided in the first free cycle in
  which the model's credit is back at 0. The bench's liveness check is off
  for that frame, so that the run fails only with both decision cycles.

``make -f tb/bench.mk bench-misses BENCH_DIR=build/miss16/bench`` runs each
listed miss on the bench binary of ``bench-build``. It passes only while each
one still ends with ``BENCH FAIL`` and every failure line holds its listed
text. A miss that passes, a time-out, a crash, a run without a verdict line
and a failure line without the listed text all fail the target. Its output,
logs in ``build/miss16/bench/misses``:

.. code-block:: text

   MISS test_mode_apb: still fails as listed: apb_pready is 1 in test mode with scan_en 1, group 0 cycle 8 of the access phase of the read of ID (apb_prdata 54534e01)
   MISS shaper_cycle: still fails as listed: port 2 queue 5 decided 1 cycle late, in decision cycle 1236 against the model's 1235
   MISSES PASS: all 2 listed misses fail as listed

``test_mode_apb`` fails the same way with ``scan_en`` at 0 (``group 0 cycle 8
of the access phase of the read of ID``, 343 cycles later). The simulator of
``tools/sim.mk`` gives the same lines, run with that target's own command and
file list on each of the two runs (``build/miss16/sim_misses``), because the
target itself takes only the runs of ``tb/runs.txt``.

On a scratch copy of the RTL with both pins gated by ``test_mode`` and
``transmitting`` set in cycles e + 1 to e + wire_bytes, both runs pass in the
simulator, and so do the ten runs of ``tb/runs.txt``
(``build/miss16/rtl_spec``). The copy is not part of the repository. It shows
that the two runs fail only on the findings.

The target fails on bad lists (``build/miss16/bad/bad.out``). With
``BENCH_MISSES=build/miss16/bad/misses_bad.txt``, which lists ``+test=apb``,
``shaper_cycle`` with the text ``decided 2 cycles late`` and the real
``test_mode_apb`` line:

.. code-block:: text

   MISS apb: FAIL, the run passes, so the miss is fixed and must come off the list
   MISS shaper_cycle: FAIL, the run fails for another reason: port 2 queue 5 decided 1 cycle late, in decision cycle 1236 against the model's 1235 (listed: port 2 queue 5 decided 2 cycles late)
   MISS test_mode_apb: still fails as listed: apb_pready is 1 in test mode with scan_en 1, group 0 cycle 8 of the access phase of the read of ID (apb_prdata 54534e01)
   MISSES FAIL: 1 of 3 listed misses fail as listed
   make: *** [tb/bench.mk:54: bench-misses] Error 1

A run name that the bench does not know ends with ``the run fails for another
reason: unknown test no_such_run``, and a line without expected text with
``the line has no expected text``. With ``BENCH_BIN`` pointed at a script that
crashes, or at one that prints a failure line but no verdict, every miss
fails with ``the run ended with exit status 139: Segmentation fault`` or
``the run ended without a verdict line``.

The ten runs still pass in Verilator (``make -f tb/bench.mk bench
BENCH_DIR=build/miss16/bench``) and in the simulator (``make -f tools/sim.mk
sim SIM_DIR=build/miss16/sim SIM_THREADS=2``).

Figures
-------

Before is the release run of record r13 for the default draw and the seed 2
runs on the bench of release 1.1 for the second draw. Coverage does not
depend on the draw, and each level's after figure is the same in both of its
runs.

.. list-table:: Partition (``tsn_port``)
   :header-rows: 1

   * - draw, bar
     - before
     - after
   * - default, all (26 of 30)
     - 28 of 30 (record r13)
     - 28 of 30 (``port_default``)
   * - default, control (14 of 20)
     - 19 of 20 (record r13)
     - 19 of 20 (``port_default``)
   * - seed 2, all (26 of 30)
     - 25 of 30 (``port_seed2``)
     - 28 of 30 (``port_seed2_after``)
   * - seed 2, control (14 of 20)
     - 18 of 20 (``port_seed2``)
     - 20 of 20 (``port_seed2_after``)
   * - coverage, lines
     - 97.892 % (``port_seed2``)
     - 98.038 %, 1,349 of 1,376
   * - coverage, branches
     - 95.766 % (``port_seed2``)
     - 95.968 %, 476 of 496

.. list-table:: Top (``tropicbird_tsn``)
   :header-rows: 1

   * - draw, bar
     - before
     - after
   * - default, all (26 of 30)
     - 27 of 30 (record r13)
     - 27 of 30 (``top_default``)
   * - default, control (14 of 20)
     - 15 of 20 (record r13)
     - 15 of 20 (``top_default``)
   * - seed 2, all (26 of 30)
     - 20 of 30 (``top_seed2``)
     - 22 of 30 (``top_seed2_after``)
   * - seed 2, control (14 of 20)
     - 17 of 20 (``top_seed2``)
     - 19 of 20 (``top_seed2_after``)
   * - coverage, lines
     - 98.419 % (``top_seed2``)
     - 98.528 %, 1,807 of 1,834
   * - coverage, branches
     - 96.842 % (``top_seed2``)
     - 96.992 %, 645 of 665

The lines of ``build/mut15/top_seed2_after``:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 193 s
   FAIL  mutants      1 of 2 items passed, 854 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The partition's second draw now passes both bars. The top's stays under its
first bar: of its eight survivors over all modules, six change no output, and
28 changes only the timing of an APB answer in test mode, which the
specification forbids altogether and the design gives all the same (below).
No bench that passes on the design can catch more than 23 of these 30.

The default draws keep their survivors of record r11 (partition 13 and 90,
top 3, 16, 20, 90, 94, 98, 102 and 108), except that sign-off now sets aside
partition 18 by its rule, without proof, and draws 33 in its place:
``gate_exec.sv:427``, ``pend_gap[2]`` stuck at 0 in the horizon compare of
``pend_ttc``, copy A. It differs only at a change 4,100 ns ahead, which it
reports as a close at 4,100 ns instead of none, and no frame needs more than
3,500 ns, so no fit changes (the same case as the horizon compare of record
r05).

Bench time
----------

In Verilator the ten runs simulate 183 us instead of 173 us (``gates`` 34 to
43 us, ``shapers`` 21 to 22 us, the others unchanged to the microsecond that
Verilator prints), 6 % more. Run one after the other on a loaded machine, they
took 23.56 s against 23.29 s for the bench of release 1.1. All ten pass in
Verilator, in sign-off's bench check at both levels (all four runs above),
and in the simulator of ``tools/sim.mk``.

Not run, and open
-----------------

* Top 11 of the second draw and top 94 of the default draw, which lose the
  early preparation of a change (``chain_cut``), stay open. So do partition 90
  and top 3 and 90 of the default draw, as in record r11.
* The arguments above are not proofs. Sign-off did not try the top's
  survivors (the design is too large), and its proofs of partition 11 and 23
  ended without an answer (``mutants/proofs`` of ``port_seed2``).
* The two findings above are left to a change of the design or of the
  specification. Until then they are the listed misses ``test_mode_apb`` and
  ``shaper_cycle``, which fail on the design, and the ``shapers`` test checks
  only that both copies agree on its one cycle.
* Sign-off's gate-level check (``gatesim``), which repeats every run on the
  synthesized and final netlists from random starts, ran afterwards with the
  final bench (whose ten runs it repeats, the listed misses not among
  them) on release 1.1's netlists:
  ``signoff run signoff/LEVEL.toml -D workload=func --only gatesim -j 4
  --out build/gatesim16/LEVEL`` passed 20 of 20 items at both levels (253 s
  at the top, 1,220 s at the partition).
* Only the ``func`` variants were run. The ``shift`` variants differ only in
  their power workload, not in the bench or the mutants.
