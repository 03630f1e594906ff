Tests for the release run's surviving mutants
=============================================

Runs, all from the project's root at 4 threads:

* ``signoff run signoff/tsn_port.toml -D workload=func --only
  bench,coverage,mutants -j 4 --out build/mut_work/tsn_port`` (768 s of
  mutants). It ran the bench before the last change, the model's pause of
  judgement around port 1's request in ``steps``, which changes no stimulus
  and no check that caught a mutant;
* ``signoff run signoff/tropicbird_tsn.toml -D workload=func --only
  bench,coverage,mutants -j 4 --out build/mut_work/top``, three times. The
  first failed its bench (below) and was stopped. The second ran the bench
  without the ``PORT_STATUS`` read of ``steps`` and gave 27 of 30 and 14 of
  20, with survivor 107 still alive; its log and
  ``mutants.csv`` are kept in ``build/mut_work/scratch/top_first``, since the
  third run emptied the folder. The third is the one in the table;
* the same top command with ``--seed 2 --out build/mut_work/top_seed2``,
  after the changes (841 s of mutants);
* ``make -f tb/bench.mk bench`` with ``BENCH_DIR`` at
  ``build/mut_work/bench_before`` (the bench of the release) and
  ``build/mut_work/bench_final``, and ``make -f tools/sim.mk sim
  SIM_DIR=build/mut_work/sim SIM_THREADS=2``;
* each mutant that a new check was aimed at, alone, in a build of the bench
  on the release run's mutated netlist (``+signoff_mutant=N``, as
  ``mutants/runs/N.log.cmd`` runs it), with the mutant and without it
  (``build/mut_work/mbench_port3``, ``mbench_top3`` and ``mbench_top4``,
  logs in ``build/mut_work/mlogs``).

The figures before are those of the release run (record r10, mutant checks
in ``build/signoff/tsn_port-func`` and ``build/signoff/tropicbird_tsn-func``).
A run draws the same mutants as the release run, since no ``--seed`` was
given.

Cause
-----

The release run left 5 survivors of 50 in the partition and 10 of 50 in the
top. Three of them lacked a test of behaviour that the specification
states, and the rest are taken one by one below:

* A shaped queue that empties with positive credit must drop it to 0, even
  where its idle slope would take it below 0. No run used a negative idle
  slope with a positive credit, so the clear of a positive credit was never
  distinguished from the general rule (partition survivor 15).
* With the mutant, ``ENQ_DROP[4]`` counts only while the last register
  access had an address whose bits 4:2 are not 4, and a clearing write does
  not clear it. No run dropped descriptors with no
  access between the counter's clearing write and its read (top survivor
  15).
* A change whose base has passed is applied by the position calculation
  when a cycle start lies within its 384 ns lead. Only port 1 ever made such
  a change, with a 500 ns cycle, and the top's mutant sat in port 4 (top
  survivor 107).

Fix
---

* ``shapers``: port 0 sends a 1,522-byte frame from a queue with send slope
  +1, and the idle slope turns to -4096 while the frame is on the wire. The
  queue empties with about +1,670, which must go to 0 and then run down to
  ``LO_CREDIT`` by the idle slope. Both copies must answer alike on three
  reads of ``Q_STATUS`` during the run-down, and the credit must read
  ``LO_CREDIT`` at the end.
* ``apb``: with port 4 disabled, ``ENQ_DROP[4]`` is cleared, five
  descriptors for port 4 follow with no access in between, and the next
  access reads 5.
* ``steps``: every port other than port 1 loads a list of 300 ns and 80 ns
  entries and requests it with a 380 ns cycle and a base ten cycles in the
  past. The last request of the run names list 0 on every port, and every
  port then reads list 1 as operational and the change pending. Each port's
  ``PORT_STATUS`` is read once the changes have been applied, and must show
  list 1 operational and nothing pending. The first top run had no such read,
  and mutant 107 survived it: the last request of the run sets the pending
  flag in both copies, so the stale flag never showed. The copies
  block selection as soon as the request reaches them, before the bench has
  the write's answer, so the model stops judging each port's gates from
  just before that write, for port 1's request as well. Without that,
  sign-off's bench failed the first try on port 7 (``made no decision while
  queue 1 was eligible``). The same race on port 1 already failed the
  unchanged ``steps`` run in the simulator of ``tools/sim.mk`` (``port 1 made
  no decision while queue 2 was eligible``, at cycle 19464, with the bench of
  the release), which now passes.

.. list-table:: Partition (``tsn_port``)
   :header-rows: 1

   * - bar
     - release run (r10)
     - after, ``build/mut_work/tsn_port``
   * - all, 26 of 30
     - 27 of 30
     - 28 of 30
   * - control, 14 of 20
     - 18 of 20
     - 19 of 20

.. list-table:: Top (``tropicbird_tsn``)
   :header-rows: 1

   * - bar
     - release run (r10)
     - after, ``build/mut_work/top``
   * - all, 26 of 30
     - 26 of 30
     - 27 of 30
   * - control, 14 of 20
     - 14 of 20
     - 15 of 20

Survivors
---------

Partition, release draw:

* 13, ``secded_dec.sv:47``, syndrome bit 3 inverted in the compare of
  ``check_flip[7]``, in copy A's walker decoder. The mutated row fires on
  syndrome 0x88 instead of 0x80. Every word in a gate-list SRAM is written
  whole by the encoder from the staging registers, and error injection flips
  word bit 0, or bits 0 and 1, of the next word written and nothing else.
  An entry not written since reset is never read (the executor keeps a
  written flag for each entry). The syndromes that can reach a decoder are
  therefore 0 (no flip), 0x07 (bit 0, column 0) and 0x0C (bits 0 and 1,
  columns 0x07 and 0x0B). Neither 0x80 nor 0x88 is among them, so ``check_flip[7]`` is 0 in both designs under every
  input sequence, and no output differs. **Argued, stays.** A test would need
  a bit upset that the ports cannot make, such as a fault hook in the SRAM
  model, which the bench does not have.
* 15, ``credit_shaper.sv:171``, ``credit_positive`` of queue 0 stuck at 0 in
  copy B. **Killed** by the new check in ``shapers`` (run ``test=shapers``
  failed with the mutant: ``read of port 0 offset 11c ended with PSLVERR 1``
  and the port quarantined).
* 18, ``gate_exec.sv:402``, ``~g_change_next`` stuck at 1 in ``cut_step``.
  The mutant differs only in a cycle with ``boundary``, ``g_change_next`` and
  ``cut_valid`` all 1. Both flags are 0 after reset, and they are never 1
  together: ``cut_valid`` is set only by ``chain_cut`` and ``cut_now``, which
  need ``track`` and so ``~integrated``, while ``g_change_next`` is 1 only
  with ``integrated`` 1 (``cut_step``, ``chain_trunc`` and ``trunc_now`` set
  both, and ``integrated`` is cleared only where ``g_change_next`` is
  cleared, at the applied change or a restart). ``g_change_next`` is set only
  by ``cut_step``, which clears ``cut_valid`` in the same cycle, or by
  ``chain_trunc`` and ``trunc_now``, which need ``~integrated`` and so
  ``cut_valid`` 0 (``cut_valid`` is also set only with ``integrated``). The
  induction holds in the mutant as well, since ``cut_step`` still clears
  ``cut_valid`` and sets ``g_change_next``. So ``cut_step`` has the same value
  in both designs in every cycle, and no output differs. **Argued, stays.**
* 90, ``gate_exec.sv:404``, ``pc_active`` stuck at 0 in ``track``, copy B.
  ``track`` then also holds while a position calculation runs. Its other
  terms need ``g_live`` and ``after_ok``, which are 0 during the calculation
  until ``PC_SYNC`` ends, so the mutant acts only in the last cycles of
  ``PC_PRIME``, and only with a pending change less than 96 ns after the
  calculation's target time. It then prepares the new list one or two cycles
  earlier than the design. This is reachable from the ports (a time step
  about 384 ns before a pending change), but we found no check that the
  specification gives for that difference of one or two cycles.
  **Open.**
* 96, ``gate_exec.sv:715``, ``next_ok`` stuck at 0, copy A. A change that
  falls in the entry after the applied one is then prepared only once that
  entry applies (``trunc_now``) instead of up to 96 ns before (``cut_now``),
  and the close at the change is not taken in the first cycle of that entry.
  A trial in ``gates``, in which queue 3 opens 64 ns before a change, too
  short for its frames, while the running list would keep it open 336 ns
  longer, passed with the mutant and was taken out again. The partition run
  caught the mutant in ``steps`` all the same: port 1 quarantined with no
  fault injected, at cycle 26106, in the time step that follows a change
  request. The new requests on the other ports move that part of the run
  later, and port 1's change then meets the early preparation that the
  mutant lacks. **Caught, but by a shift of timing** rather than by a check
  aimed at it, so it may survive a changed run.

Top, release draw:

* 3, ``apb_bridge.sv:124``, ``pslverr`` set at the start of every access
  instead of only while the link is down. ``apb_pslverr`` is then 1 during
  the wait states of an access that ends without error, and correct in the
  cycle with ``apb_pready``. The interface specification, like APB4, defines
  ``apb_pslverr`` only in the cycle with ``apb_pready``, so no check of the
  bench can stand on it. It would need a rule in the specification that
  ``apb_pslverr`` is 0 outside that cycle. **Open.**
* 15, ``global_regs.sv:216``, the clear term of ``ENQ_DROP[4]`` inverted.
  The counter is reset to each cycle's event whenever the last address had
  word bits 2:0 at 4, and a clearing write does not clear it. **Killed** by
  the new check in ``apb`` (``test=apb`` failed with the mutant:
  ``offset 000000b0 read 00000000, expected 00000005``); the top run caught
  it there too.
* 16, ``quarantine_ctrl.sv:103``, reset value of ``inject_copy_q[0]`` 1
  instead of 0. The register reaches port 0 through the band register
  ``ctl_inject_copy``, beside ``ctl_inject`` from ``inject_q[0]``, and
  ``port_ingress`` uses it only as ``ctl_inject & ctl_inject_copy`` and
  ``ctl_inject & !ctl_inject_copy``. ``inject_q[0]`` is 0 from reset until the
  first ``inject_valid`` for port 0, and ``inject_copy_q`` is loaded at that
  same edge, and both pass one band register. While ``ctl_inject`` is 0 both
  terms are 0 in both designs, and when it is 1 the copy bit is the written
  one in both. No output differs. **Argued, stays.**
* 20, ``secded_dec.sv:44``, ``COLUMNS[22]`` with bit 2 inverted (0x12
  instead of 0x16), in port 0's copy B walker decoder. The mutant differs
  only on syndromes 0x12 and 0x16, a double error and a single error of data
  bit 22. As for partition survivor 13, only syndromes 0, 0x07 and 0x0C can
  reach a decoder. **Argued, stays.**
* 90, ``gate_exec.sv:716``, ``change_step || restart`` stuck at 0 in port 1's
  copy A. At an applied change or a restart, ``in_entry``, ``after_ok`` and
  ``capped`` are then taken from the general branch for one cycle. The
  ``gates`` run on port 1 applies many changes, and a trial in which frames
  wait behind a closed list for the change that opens their queue passed
  with the mutant, so it was taken out. **Open.**
* 94, ``gate_walker.sv:300``, ``peek_ready`` stuck at 1 in its own load
  condition, port 6 copy A. The walker then never reports the entry after
  the next one, and ``chain_cut`` never fires: a change that falls in the
  entry after the next one is prepared later, by ``cut_now``. Port 6 runs
  only the lockstep faults of the ``safety`` run, and we found no check
  within the time. **Open.**
* 98, ``apb_bridge.sv:241``, ``answer_due`` set instead of cleared on
  ``rsp_valid``. ``answer_due`` is read only in ``rsp_valid & busy &
  answer_due & core_linked``. ``busy`` rises only with ``request_new``, which
  sets ``answer_due`` to 1 in both designs (``request_new`` needs
  ``core_linked``, so the clear for a lost link does not act then). While
  ``busy`` is 1 the only updates of ``answer_due`` are the clear for a lost
  link, the same in both, and the one on ``rsp_valid``, which clears ``busy``
  at the same edge. So in every cycle with ``busy`` at 1 both designs hold the
  same ``answer_due``, and no output differs. **Argued, stays.**
* 102, ``global_regs.sv:171``, the load enable of ``release_mask`` stuck at
  1. ``release_mask`` is read only in ``quarantine_ctrl`` as
  ``{8{release_valid}} & release_mask``. ``release_valid`` is 1 in the cycle
  after a write of ``RELEASE``, and the mutant loads ``release_mask`` in that
  write's cycle from the same ``req_wdata`` and ``req_strb`` as the design,
  since both hold the request's values from ``req_valid`` on. Both reset to
  0. No output differs. **Argued, stays.**
* 107, ``gate_exec.sv:852``, ``pending`` kept at 1 when the position
  calculation applies a change, port 4 copy A. **Killed** by the new
  requests in ``steps`` and the ``PORT_STATUS`` read after them
  (``test=steps`` failed with the mutant: ``port 4 quarantined with no fault
  injected``, then ``read of port 4 offset 00000004 ended with PSLVERR 1``).
* 108, ``apb_bridge.sv:221``, the load condition of ``req_addr`` and
  ``req_wdata`` inverted. Every reader of these (``global_regs`` writes,
  commands, counters and answers, and ``cfg_dist``'s port issue) is qualified
  by ``req_valid``. In the cycle with ``req_valid``, the design holds the
  held fields sampled in the cycle of ``request_new`` and the mutant those of
  the cycle before. The held fields are loaded in the APB domain at the same
  edge that flips the request toggle, and the toggle passes a two-stage
  synchronizer before ``request_new`` can follow, so both samples come after
  the load. The fields change again only at the next access's setup, which
  needs the APB end back in ``IDLE``: after the acknowledge, which follows
  the request, or after its own reset, during which the bench's master, as
  APB requires, drives no setup. No output differs. **Argued, stays.**

Another draw
------------

With ``--seed 2`` the top fails the first bar: 20 of 30 caught (sign-off's
line: ``fail all: 66.667 % (at least 85), 20 of 30 caught``), and 17 of 20
control mutants, which passes. The ten survivors over all modules are in the
test and reset paths (a functional clock gate's enable stuck at 1, the
``test_mode`` term of ``mac_grant_valid``, a force synchronizer's bypass,
``rst_cfg_n`` stuck at 1, the reset term of the test bypass in
``shift_clock_ctrl``), in a count bit of the position divider, in the
counter increment of ``global_regs`` (bit 5), in the wire-time product of a
refill, in ``peek_ready`` of port 6 and in the flush count's pending
condition. The control survivors are a refill time load, ``~cut_valid`` in
``chain_step`` and a walker load condition. None of them was analysed within
the time. The default draw is therefore above both bars at both levels, but
the bench is not yet strong enough to hold the top's first bar under
another draw.

Bench time
----------

The ten runs took 26.11 s with the bench of the release and 26.16 s with
the new one in Verilator, run one after the other, each run of the old
bench beside the same run of the new, on a loaded machine
(``build/mut_work/bench_before`` and ``build/mut_work/bench_final``). The
simulated time went from 168 us to 173 us (``steps`` 32 to 34 us,
``shapers`` 18 to 21 us), 3 % more. All ten runs pass in Verilator, in sign-off's bench check at both levels
and in the simulator of ``tools/sim.mk`` (``build/mut_work/sim``).

Not run, and open
-----------------

* The partition was not run with ``--seed 2``; the time went to the
  second and third top runs. The top's run with ``--seed 2`` failed its
  first bar, as above.
* Five survivors stay open: partition 90 and top 3, 90 and 94, which the
  ports can reach, and partition 96, whose kill rests on a shift of timing.
  Top 3 needs a rule in the interface specification first.
* Seven are argued above to change no output. Sign-off did not try to
  prove them at the top, where its note says the design is too large, and
  its proofs for partition 13 and 18 did not finish within their minute.
* The two survivors of the SEC-DED decoders (partition 13, top 20) could be
  reached only by bit upsets that the ports cannot make.
