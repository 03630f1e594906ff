Release 1.2 with the mended RTL
===============================

Cause
-----

Nine cases at the top's ports broke the interface specification with legal
inputs on the RTL of commit 29fd416 (the APB bridge under either reset, the
gate executor around position calculations, replacements and steps back,
the gate walker with entries under 64 ns, and the queue manager's full
check). Each mend is in its own commit, with the cause it removes. Every
change goes into one layout of both levels from the RTL and one sign-off.

Bench
-----

Nine runs, each seen failing on commit 29fd416 with the case's symptom,
pass on the mended RTL, as do the twelve runs before them. They joined
``tb/runs.txt`` (commit 76e61a5), and ``tb/misses.txt`` holds ``none``. The
Verilator bench of commit 76e61a5 (2026-12-28, one run after the other):

.. code-block:: text

   test=workload        4.63 s  BENCH PASS
     test=workload: FIGURE grant_gap_cycles 84.00
   test=latency         1.21 s  BENCH PASS
     test=latency: FIGURE ready_to_grant_cycles 6
   test=replace_at_prepare   9.30 s  BENCH PASS
   test=full_queue_pop   2.50 s  BENCH PASS
   test=apb_core_reset   4.50 s  BENCH PASS
   test=apb_reset_alone   5.27 s  BENCH PASS
   test=change_after_block   5.04 s  BENCH PASS
   test=step_before_change  11.14 s  BENCH PASS
   test=replace_early   4.67 s  BENCH PASS
   test=step_back_before_base   4.53 s  BENCH PASS
   test=short_entries   8.47 s  BENCH PASS

The twenty-one runs took 116 s together. The run ``replace_at_change``
(merged after it, commit ee54ca8) failed on commit 29fd416 with 62 errors,
the first

.. code-block:: text

   port 5 queue 1 frame of 210 ns granted at 4294906876 ns in entry 3 of list 0, which closes it

and passes on the mended RTL, where all twenty-two runs of ``make bench``
took 1 min 45 s.

First layout: the outline grew
------------------------------

``make layout-tsn_port layout-tropicbird_tsn`` at 8 threads on the merged
RTL, in a development build folder (2026-12-28, 20:46 to 20:56 UTC). The
mended partition synthesizes to 60,072 cells (8,768.7 um2), and the flow, which derived the partition's
outline from the netlist at 63%, gave a die of 195.48 um by 122.85 um:

.. code-block:: text

   core size of tsn_port
     sum                    14695.3 um2
     core at 63%           23325.5 um2
     core                    193.27 um x 120.69 um (1.60:1)

That is 24,014 um2, over the limits' partition die area of 23,000 to
23,700 um2, so sign-off's goal would fail. The top grew with it to
825.174 um by 305.370 um, and its layout did not close:

.. code-block:: text

   routed ECO of tropicbird_tsn at the slow and fast corners, extracted wires
     setup slack           -35.4 ps (-53.7 ps before)
     hold slack            -14.0 ps (-87.2 ps before)
     router markers            2
   port path trim of tropicbird_tsn at the slow and fast corners, extracted wires
     setup slack            -0.6 ps (-31.5 ps before)
     hold slack            -12.9 ps (-12.9 ps before)

Both markers are metal spacing between the top's VSS and ``u_port7`` on M5
and M6, at (628.59, 294.54) um, where the new outline moved the partition's
north edge against the top's supply straps. The hold misses are enqueue
inputs (``enq_data[32]`` to ``u_enq_ingress/entry[32]``, -13.8 ps at FF).

Fix
---

The top's floorplan, its pins and the chip's outline rest on the partition
outline of release 1.1, so the flow now holds the partition's core instead
of deriving it. The floorplan still reports the core that 63% would need
and the netlist's estimate on the held core, and fails above 64%. Three
cores were laid out before one passed.

A first version held the core at 191.862 um by 120.150 um (commit 6d174c6),
the core of the development layout of record r18, one row taller than
release 1.1's. Its layouts closed, but sign-off's goal on the partition's
die (run with ``--only`` on that build to renew the recorded figures) failed:

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2/max: 23731 (at most 23700)

Record r18's layout had that die too, and no sign-off read it.

Release 1.1's exact core, 191.862 um by 119.880 um, gave the right die, but
the top then did not close:

.. code-block:: text

   routed ECO of tropicbird_tsn at the slow and fast corners, extracted wires
     setup slack          -596.6 ps (-623.1 ps before)
     hold slack            -18.9 ps (-533.7 ps before)
     hold cells         7577 (15.8 % of cell area)

The tree builder built the tree of the top's 3,972 registers 32 levels deep
(``Path depth 30 - 32``, latency 844.6 to 912.6 ps), where the layouts of
commits 29fd416 and a23a11e had 9 to 14 levels and 369 to 430 ps. Its first
16 levels have one branch each: the tree runs from the hub to the west band
at x = 45 um and only there splits, so that the branches to the middle band
come back east through the same chain. The pads that align the partitions'
pins with the top's registers then grew to 30 buffers a trunk. The top's
registers lie where they did in commit a23a11e's layout (1,091 of 4,072 in
the west band, mean x 294 um). The same outline with the tree builder told
to leave the data paths out (``-no_timing``) gave the same 32 levels, so we
left the tree builder's settings as they were.

The core is now 192.024 um by 119.880 um, three sites wider, which gives a
die of 194.184 um by 122.040 um (23,698 um2, within the limits) and a top of
820.044 um by 303.750 um. There the same tree has 12 levels and 329.8 to
379.9 ps. The layouts of this outline repeat to the byte at 8 threads (two
runs, the same ``final.def`` of both levels).

.. code-block:: text

   routed ECO of tsn_port at the slow and fast corners, extracted wires
     setup slack            13.6 ps (41.7 ps before)
     hold slack             10.1 ps (-20.8 ps before)
     router markers            0
     standard cells        67521
   port path trim of tropicbird_tsn at the slow and fast corners, extracted wires
     setup slack             0.2 ps (-14.8 ps before)
     hold slack              0.6 ps (0.6 ps before)

.. list-table::
   :header-rows: 1

   * - figure
     - commit 29fd416 (r18)
     - first layout
     - release 1.1's core
     - held core (commit f86dae5)
   * - partition die (um)
     - 194.022 x 122.310
     - 195.48 x 122.85
     - 194.022 x 122.040
     - 194.184 x 122.040
   * - partition cells, placed and routed
     - 66,200
     - 67,912
     -
     - 67,521
   * - partition utilization (``make targets``)
     - 62.8 %
     -
     -
     - 63.7 %
   * - partition setup / hold after the routed ECO (ps)
     - +11.7 / +10.6
     - +12.4 / +10.4
     - +15.5 / +10.0
     - +13.6 / +10.1
   * - top's register tree, levels
     - 14 (commit a23a11e)
     -
     - 32
     - 12
   * - top setup / hold after the trim (ps)
     - +4.2 / +4.4
     - -0.6 / -12.9
     - -596.1 / -11.2
     - +0.2 / +0.6
   * - top router markers
     - 0
     - 2
     - 0
     - 0

The top's margins after the trim are thin; the trim keeps 3 ps of hold
where a cell may, and the flow reads hold within 0.4 ps of sign-off.
``make targets`` passes on these layouts, and ``make scan-map`` traced the
chain map from them (commit f86dae5).

Sign-off checks on the development layout
-----------------------------------------

Sign-off's recorded figures (``runs/signoff.csv``) were release 1.1's, and
the partition's synthesized cells alone moved 2.8 %, so its record check
would fail a release run. We renewed them on the development build with
``signoff run signoff/LEVEL.toml -D workload=W --only
bench,size,placement,routing,power,slack,exceptions,constrained,goals
--record -j 4`` at both levels and in both workloads (2026-12-28 and 29).
Every check named passed at the partition in both workloads:

.. code-block:: text

   figures: ... synth_cells=60072 die_area_um2=23698 core_area_um2=23020 cell_area_um2=10383
            wire_length_um=3.7188e+05 power_mw=51.763 period_ns=0.8 setup_slack_ns=0.01569
            hold_slack_ns=0.010053 timed_endpoints=55278 exceptions=4 excepted_endpoints=0

At the top, the slack check on the layout of commit f86dae5 failed:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 274 s
           fail setup/func/SS: -2.7e-05 ns (at least 0), mac_grant_ready[3] to u_mac_egress/port_ready[3]$_DFF_P_/D; 1 of 9553 endpoints miss, by 2.7e-05 ns in all

The port path trim had taken no flavor step on that path: every step cost
more than the 1.6 ps of hold that stood above its margin of 3 ps. The flow
reads hold within 0.4 ps of sign-off, so the margin is now 1.5 ps (commit
b6cf89d). The trim then ends at +1.2 ps of setup in the flow, and sign-off's
checks above pass at the top in both workloads, with setup +9.1 ps and hold
+0.6 ps. Only the trim's flavors changed; the partition's ``final.def`` and
the chain map are as before (``make scan-map-check`` passes).

The top's power in these runs counts no power for the partitions, since no
whole partition run stood in ``build/signoff`` (``note: the power of
tsn_port is only what Liberty and power.macro_mw state``), so the top's
``power_mw`` rows in ``runs/signoff.csv`` (13.0 and 13.4 mW) are the top's
own cells only. They must be recorded again after the partition's whole
runs before a release run, or its record check fails on them.

Sign-off's crossings and structure checks at the top (``--only
crossings,structure``) pass on the top's final netlist: 10 of 10 and 7 of 7
items, with the rewritten reasons of ``u_apb_bridge.answer_*`` and
``u_apb_bridge.hold_*``.

Mutants
-------

CI's sign-off checks on commit e7c46c2 (the mended RTL) passed at the
partition (27 of 30 mutants, 17 of 20 control mutants) and failed at the
top:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 797 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The control survivors are 90 (``gate_exec.sv:744``, the change step or
restart condition of ``after_gap`` stuck at 0, in port 1's copy A), 94
(``gate_walker.sv:380``, the load of ``peek_mask`` never taken, port 6), 95
(``gate_walker.sv:130``, the jump of a carried walk never taken, port 2), 98
(``gate_walker.sv:129``, a zero interval never seen as zero, port 3), and
99, 103 and 108 in the APB bridge and the global registers. By our reading
99, 103 and 108 change no output: the answer's flag is cleared or set only
while no request is pending, the release mask is read only in the cycle
after a write of ``RELEASE``, and the held address is stable for two core
cycles before the request is taken. 90 looks equivalent too, since every
reader of ``after_gap`` is gated off for two cycles after a change step or a
restart. None of this is proved.

The nine new runs are not in sign-off's bench check, which takes at most
twelve runs, so they add no catch there; ``short_entries`` with mutant 95
passes.

A probe for mutant 95, and the walker's carry withdrawn
-------------------------------------------------------

To catch mutant 95 we wrote a segment for the ``gates`` run: port 2 runs a
2,600 ns cycle of one hundred 24 ns entries open for queue 7, with queue 5
open in every fourth entry so that walks start inside the window and are
carried at the next boundary, then a closed entry of 200 ns. Queue 7 holds
one 2,976-byte frame (MAX_FRAME 4,095), which needs 2,401 ns with the
decision and so fits no window of 2,400 ns. By the interface specification
(Closes and the fit) it must never be granted; with entries under 64 ns the
executor may see a close early, never late. On the mended RTL with the
carry (commit b6cf89d) sign-off's bench check failed on it:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 163 s
           fail run/test=gates: BENCH FAIL 48152.8 ns cycle 60191: port 2 queue 7 frame of 2397 ns granted at 4294949969 ns, close at 4294952258

The carried walk reported queue 7's close later than it is, and the frame
ran 108 ns into the closed gate. That breaks the rule that case 7's mend
was to serve, so we withdrew the mend (``git revert ac050db``) rather than
land a grant past a close. ``short_entries`` is a listed miss again. The
segment itself did not land: it is not yet seen passing on any RTL, and
the session ended before a mend of the carry. It is described here so that
the next mend is held to it.

Without the carry
-----------------

Commit 6ae5f85 (the revert, ``short_entries`` back in ``tb/misses.txt``,
the chain map traced again) laid out from the RTL at 8 threads
(2026-12-29, 01:40 to 01:53 UTC). The partition synthesizes to 58,243
cells and is at 62.6% on the held core; the top's register tree has 14
levels.

.. code-block:: text

   routed ECO of tsn_port at the slow and fast corners, extracted wires
     setup slack            13.4 ps (34.6 ps before)
     hold slack             10.1 ps (-17.4 ps before)
     router markers            0
     standard cells        65244
   port path trim of tropicbird_tsn at the slow and fast corners, extracted wires
     setup slack            10.3 ps (-28.4 ps before)
     hold slack              1.5 ps (4.1 ps before)

``make targets`` passes on it (22 checks). CI's sign-off checks on the same
commit (``signoff run ... --only lock,design,bench,coverage,mutants``) pass
at the top, with 28 of 30 mutants and 14 of 20 control mutants caught,
exactly the bar:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 810 s
           note: survivor 90 (control): rtl/gate_exec.sv:739: 'change_step || restart' stuck at 0 ...
           note: survivor 94 (control): rtl/gate_walker.sv:300: u_port6.u_copy_a.u_gate.u_walker.peek_ready stuck at 1 ...
           note: survivor 108 (control): rtl/gate_exec.sv:284: '~probe_near' inverted, in the logic of u_port0.u_copy_a.u_gate.request_far

with 97, 101 and 106 (the APB bridge and global registers, read above as
changing no output) as the other control survivors. At the partition the
same checks pass, with 28 of 30 and 20 of 20 mutants caught.

On commit 6ae5f85 ``make bench-misses`` passed (``MISS short_entries: still
fails as listed: port 2 left frames waiting 270 cycles on a free port
through 20 entries of 40 ns``) and ``make bench`` passed all twenty-one
runs (104 s of run time in Verilator).

What was not run
----------------

* ``make signoff``: no release run of the mended RTL. The sign-off checks
  above ran with ``--only`` on development builds; the top's power figure
  and the record of the final layout are still to be taken.
* The layouts of the final commit (without the carry) were built once with
  the flow; sign-off has not read them.
