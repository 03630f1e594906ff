Bench on the changed RTL of release 1.2
=======================================

The RTL change of release 1.2 (``eco/rtl.patch``) gates ``apb_pready`` and
``apb_pslverr`` with ``test_mode`` in the APB bridge, and sets a shaped queue's ``transmitting`` with its
decision, so that it transmits in cycles e + 1 to e + wire_bytes. Both were
listed misses of the bench (record r15). We made the two runs regular runs,
ran the whole bench, coverage and both mutant draws at both levels on the
changed RTL, answered the open survivors, and measured the grant gap and
the ready to grant latency before and after the change.

The runs used a working copy with the patches applied to ``rtl/``, ``tb/``
and ``designs/`` in place. Its RTL took ``transmitting`` from ``pick`` at the
decision; the landed patch decodes the decided word's queue number, which
is the same function whenever a decision is taken (the equivalence checker
proves the
ECO'd netlists equal to the landed patch, record r17). The bench is named
by its stage: the first with the two runs made regular runs (``eco/tb.patch``
before the new checks), the second with the new checks and the listed miss
below (``eco/tb.patch`` as landed). Runs, all from the working copy's root
(build folder ``build/``), one at a time at 6 threads:

* ``make -f tb/bench.mk bench BENCH_THREADS=6``, first with the first bench
  (``build/bench_run.out``) and again with the second
  (``build/bench_run5.out``);
* ``make -f tb/bench.mk bench-misses`` with ``BENCH_MISSES`` pointing at
  good and bad lists, logs in ``build/r16/misses``;
* ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants
  -j 6 --out build/OUT``, with and without ``--seed 2``, with the first bench
  (``so_port``, ``so_top``, ``so_port_seed2``, ``so_top_seed2``) and with
  the second, after the new checks (the same names with ``_after``);
* each mutant that a new check is aimed at, alone, in a build of the bench
  on the mutated netlist of its draw (the command of
  ``mutants/bench0/build.log.cmd`` with another folder), with
  ``+signoff_mutant=N`` and with ``+signoff_mutant=150``, which selects none
  (``build/r16/mbench_*``, logs in ``build/r16/mlogs``);
* the ``workload`` and ``latency`` runs with the RTL of release 1.1
  (``rtl/`` of commit 995b559) and the first bench, built in
  ``build/r16/bench_rtl11`` from a scratch copy in ``build/r16/src11``.

Bench
-----

All twelve runs pass in Verilator, among them ``shaper_cycle`` and
``test_mode_apb``. The ``shapers`` run now also judges the grant that follows
its ``LO_CREDIT`` case, which it left out while the transmitting cycles
ran one cycle late. The new checks below add 27 us of simulated time to
``gates`` (43 to 70 us) and 23 us to ``steps`` (34 to 57 us). The twelve
runs took 34.0 s one after the other (``build/bench_run5.out``), and
sign-off counts 35.4 s of RTL simulation at the partition and 34.1 s at the
top (``rtl_simulation_s`` of ``so_port_after`` and ``so_top_after``), near
its advice of 40 s.

Listed misses
-------------

``make bench-misses`` now reads the list before it runs anything. With no
miss the list holds the single line ``none``. A missing list, one with no
entry (blank lines and comments only), ``none`` beside other lines, and a
line that is neither ``none`` nor plusargs, a bar and the expected text fail
the target, so an emptied or lost list no longer passes. The list held
``none`` from the first bench until the new miss below. The outputs, one
folder each under ``build/r16/misses``:

.. code-block:: text

   tb_misses:     MISSES PASS: no listed miss, tb/misses.txt says none
   missing:       MISSES FAIL: build/r16/misses/lists/missing.txt does not exist
   empty:         MISSES FAIL: build/r16/misses/lists/empty.txt lists no miss and does not say none
   comments_only: MISSES FAIL: build/r16/misses/lists/comments_only.txt lists no miss and does not say none
   none_and_line: MISSES FAIL: build/r16/misses/lists/none_and_line.txt says none but holds other lines as well
   none_capital:  MISS None: FAIL, the line has no ' | ' and no expected text
   no_separator:  MISS +test=shaper_cycle port 2 queue 5 decided 1 cycle late: FAIL, the line has no ' | ' and no expected text
   no_plus:       MISS test=shaper_cycle: FAIL, the line does not begin with plusargs
   no_text:       MISS shaper_cycle: FAIL, the expected text is empty
   passing:       MISS test_mode_apb: FAIL, the run passes, so the miss is fixed and must come off the list
                  MISS shaper_cycle: FAIL, the run passes, so the miss is fixed and must come off the list
   no_newline:    MISS shaper_cycle: FAIL, the run passes, so the miss is fixed and must come off the list

Each failing case ends with ``MISSES FAIL`` and make's error. The list of
record r15 still holds on the bench built with the RTL of release 1.1
(``rtl11_old_list``), so the target still passes a true miss:

.. code-block:: text

   MISS test_mode_apb: still fails as listed: apb_pready is 1 in test mode with scan_en 1, group 0 cycle 8 of the access phase of the read of ID (apb_prdata 54534e01)
   MISS shaper_cycle: still fails as listed: port 2 queue 5 decided 1 cycle late, in decision cycle 1236 against the model's 1235
   MISSES PASS: all 2 listed misses fail as listed

With the list of the second bench (``final``):

.. code-block:: text

   MISS replace_at_prepare: still fails as listed: port 6 queue 2 decided 37 ns into the cycle, before the third entry opens it
   MISSES PASS: all 1 listed misses fail as listed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure, goal
     - release 1.1 RTL (``build/r16/bench_rtl11``)
     - changed RTL (``build/bench_run5.out``)
   * - ``grant_gap_cycles`` (``workload``), 84.0 to 84.4
     - 84.00
     - 84.00
   * - ``ready_to_grant_cycles`` (``latency``), at most 7
     - 6
     - 6

The change moves neither figure: the wire timer, ``timer_ok`` and
``grant_valid`` are as before, and the workload's credits sum to a constant
while the port sends, so no queue waits for its credit. Sign-off gives the
same figures in all eight runs.

.. list-table:: Partition (``tsn_port``)
   :header-rows: 1

   * - draw, bar
     - before new checks
     - after
   * - default, all (26 of 30)
     - 28 of 30 (``so_port``)
     - 28 of 30 (``so_port_after``)
   * - default, control (14 of 20)
     - 19 of 20 (``so_port``)
     - 20 of 20 (``so_port_after``)
   * - seed 2, all (26 of 30)
     - 28 of 30 (``so_port_seed2``)
     - 28 of 30 (``so_port_seed2_after``)
   * - seed 2, control (14 of 20)
     - 20 of 20 (``so_port_seed2``)
     - 20 of 20 (``so_port_seed2_after``)
   * - coverage, lines
     - 98.038 %, 1,349 of 1,376
     - 98.692 %, 1,358 of 1,376
   * - coverage, branches
     - 95.968 %, 476 of 496
     - 97.177 %, 482 of 496

.. list-table:: Top (``tropicbird_tsn``)
   :header-rows: 1

   * - draw, bar
     - before new checks
     - after
   * - default, all (26 of 30)
     - 28 of 30 (``so_top``)
     - 28 of 30 (``so_top_after``)
   * - default, control (14 of 20)
     - 15 of 20 (``so_top``)
     - 16 of 20 (``so_top_after``)
   * - seed 2, all (26 of 30)
     - 22 of 30 (``so_top_seed2``)
     - 23 of 30 (``so_top_seed2_after``)
   * - seed 2, control (14 of 20)
     - 19 of 20 (``so_top_seed2``)
     - 19 of 20 (``so_top_seed2_after``)
   * - coverage, lines
     - 98.528 %, 1,807 of 1,834
     - 99.019 %, 1,816 of 1,834
   * - coverage, branches
     - 96.992 %, 645 of 665
     - 97.895 %, 651 of 665

Coverage is the same in both draws of a level. Before the new checks it
equals that of record r15, so the two runs that joined the bench reach no
line that the other ten left out.

The draws are those of record r15 but for the changed lines. The top's
default draw lost r11's survivor 3 (``pslverr`` set at the start of every
access), whose register is now ``pslverr_q``, and drew 17 instead
(``apb_bridge.sv:150``, a bit of ``state``, caught), so r11's 16 is now 15.
The top's second draw gained 10 (``!test_mode`` stuck at 1 in
``apb_pslverr``, caught by ``test_mode_apb``) and 12 (a bit of
``send_left_next``, caught), so r15's 11 and 13 are now 13 and 14. The
partition's default draw replaced 108 (the old ``send_left != 0``) by
``gate_exec.sv:166``, caught.

New checks
----------

No survivor of the four draws is new. Three of those left open by records
r11 and r15 change the cycle in which one copy prepares a pending change.
The interface specification leaves that cycle free within the last 96 ns
before the change (List change), but a request that replaces the change
blocks selection only once it is prepared, so the two copies disagree when
a request reaches them between their two preparations, and the port
quarantines. The second bench sends such requests:

* ``gates``: port 6 runs a list of 200, 72 and 300 ns, a change lands 20 ns
  into the third entry, and the copies prepare it where the second entry
  starts. A request for a restart of the running list then replaces it,
  sent in one of three APB cycles, and the APB clock's edges move one core
  cycle later before each of 15 attempts, so that the request reaches the
  copies in 15 cycles in a row around the preparation.
* ``steps``: port 3 runs one open entry, a change lands 50 ns after the
  target time of a time step's position calculation, and the replacing
  request reaches the copies in 15 cycles in a row around the end of the
  calculation, by moving the step one cycle and the request one APB cycle.

.. list-table::
   :header-rows: 1

   * - level, draw, mutant
     - run
     - first failure with the mutant
   * - partition, default, 90 (``track`` with ``pc_active`` stuck at 0,
       copy B)
     - ``steps``
     - ``port 3 quarantined with no fault injected`` (port netlist
       trials, ``build/r16/trial90``); caught by ``steps`` in
       ``so_port_after``
   * - top, default, 94 (``peek_ready`` stuck at 1 in its own load,
       port 6 copy A)
     - ``gates``
     - ``port 6 quarantined with no fault injected``
       (``top_gates_m94.log``); caught by ``gates`` in ``so_top_after``
   * - top, seed 2, 13 (``peek_ready`` set at a walk start, port 6 copy B)
     - ``gates``
     - ``port 6 quarantined with no fault injected``
       (``top2_gates_m13.log``); caught by ``gates`` in ``so_top_seed2_after``

Without a mutant (``+signoff_mutant=150``) both netlist builds pass
``gates``, and the port netlist passes the trials of the ``steps`` check.

Survivors and their arguments
-----------------------------

Top 90 of the default draw, ``gate_exec.sv:716``, is no longer open.
Sign-off places the stuck condition in the logic of ``after_gap`` alone
(the mutated netlist's multiplexer for ``after_gap`` takes the mutant's
select, those of ``in_entry``, ``after_ok`` and ``capped`` do not). At an
applied change or a restart the mutant loads ``after_diff`` into
``after_gap`` instead of holding it, while both designs clear ``after_ok``
and ``capped``. ``after_gap`` is read only by ``rel_used`` where ``capped``
is set and by ``next_diff``, which gives ``next_gap`` and ``next_holds``.
These are read only with ``next_ok`` set (``chain_trunc``, ``chain_cut``,
``cut_now``, and ``capped`` in a chain step), and ``next_gap`` also by a
chain step's ``after_gap``. By induction, in every cycle in which
``after_gap`` differs, ``after_ok`` and ``capped`` are 0, and in every cycle
in which ``next_gap`` or ``next_holds`` differs, ``next_ok`` is 0, because
it is loaded from ``after_ok`` of the cycle before. So no output differs.
**Argued, stays.**

Top 28 of the second draw, ``shift_clock_ctrl.sv:43`` (the ``!rst_n`` term
of ``test_bypass`` stuck at 1), now changes no output that the
specification defines: with ``apb_pready`` and ``apb_pslverr`` held at 0 in
test mode, it shows only as the time at which ``apb_prdata`` takes a
register's value during an access in test mode, and ``apb_prdata`` is not
defined there. **Argued, stays.**

The other survivors are those of records r11 and r15 with the same
arguments: partition 13 and 33 (default), 11 and 23 (second draw); top 15,
20, 98, 102 and 108 (default), 1, 9, 14, 19, 21, 22 and 107 (second draw).
Their mutated lines and the logic that reads them are unchanged by the RTL
change. The behaviour of r11's top 3, ``apb_pslverr`` high in wait states,
is still allowed by the specification and no longer drawn.

The top's second draw therefore stays under its first bar, with 23 of 30
caught and 26 needed: the seven survivors left are argued to change no output that the
specification defines.

Found on the way
----------------

A request that reaches the copies in the cycle in which they prepare a
pending change (``chain_cut`` at a boundary) is taken as meeting a change
not yet prepared, so no position calculation starts, but the preparation
stands: ``integrated`` and ``cut_valid`` stay set, and at the next
boundary the entry that holds the old change is applied with the new
change's distance, so it runs on to the new change time. In a trial with a
monitor in a scratch copy of the bench (``build/r16/trialsrc``, not in the
repository; a 672 ns list and a restart 4 us later), lines of
``build/r16/trial_rtl/o-12.log``:

.. code-block:: text

   TRACE cyc 3386 ... req 1 prep 1 (ccut 1 cnow 0 trunc 0) integ 0 restart 0 pc 0 boundary 1 ... pend_gap 93
   TRACE cyc 3387 ... req 0 prep 0 (ccut 0 cnow 0 trunc 0) integ 1 restart 0 pc 0 boundary 0 ... cut_valid 1 ... pend_load 1
   TRACE cyc 3476 ... integ 1 restart 0 pc 0 boundary 1 cut_step 1 change_step 0 cut_valid 1 pend_gap 4021
   TRACE cyc 8495 ... integ 1 restart 0 pc 0 boundary 1 cut_step 0 change_step 1 cut_valid 0 pend_gap 1

No boundary follows between cycles 3476 and 8495, where the list's next
entries should have run; with the request one APB cycle earlier
(``o-14.log``) they do (cycles 3976, 4225, 4315 and on). The interface
specification (List change) either replaces a change not yet prepared
without a block, with the running list going on to the new change time, or
starts a position calculation. The new run ``replace_at_prepare`` shows the
departure with a third entry that alone opens queue 2: queue 2 is then
decided in the first entry of the next cycle, and the run fails with
``port 6 queue 2 decided 37 ns into the cycle, before the third entry opens
it``. It is listed in ``tb/misses.txt``. The sign-off runs of a first
version of the ``gates`` check showed it too: on the mutated netlist
without a mutant, the stale preparation made a later request start a
position calculation that the model did not expect (``port 6 made no
decision while queue 1 was eligible``). The final checks restart the
running list at the natural end of that entry and keep every entry open for
queue 1, so that the departure changes nothing they judge. The gate
executor is unchanged since release 1.0, so every release has it. It needs
a change of the RTL or of the specification.

Not run, and open
-----------------

* Only the ``func`` variants ran. Sign-off's gate-level check
  (``gatesim``) did not run here: release 1.1's netlists have neither part
  of the change, so ``shaper_cycle`` and ``test_mode_apb`` fail on them.
  Sign-off's gatesim on the ECO'd partition, with the first bench, passes
  (record r17).
* The simulator of ``tools/sim.mk`` did not run the new bench.
* The top's second draw stays under its first bar, as above.
* The arguments are not proofs. Sign-off tried no proof at the top (the
  design is too large).
* The kills of partition 90 and top 94 and 13 rest on cycle-exact timing
  of the request, which the fifteen attempts cover on the RTL and on each
  mutated netlist that we ran. The attempt that catches each one was not
  traced inside the mutated netlists.
* The departure above stands as the listed miss ``replace_at_prepare``.
* The build folders' bench objects and mutated bench builds were deleted
  after use to keep the disk free, and the logs kept.
