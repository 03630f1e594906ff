Short runs, the walker's carry and release 1.2's sign-off
==========================================================

Cause
-----

Two cases at the top's ports were still open on commit 2484b17.

* An entry, or a run that the cycle end truncates, of 5 ns or less made the
  gate executor run a position calculation on every pass of the list. A
  walk starts at the entry boundary and delivers its first entry about
  eight cycles later, so the entry after such a run was not known when the
  run ended, and the executor restarted. Every gate read closed for about
  480 cycles, and a change whose time fell after the run was made by that
  calculation, with a block.
* Long frames through entries under 64 ns were never granted (the listed
  miss ``short_entries``), because each boundary started a new walk whose
  reach ended before the next boundary. The carry of the look-ahead that
  mended it (commit ac050db) had been withdrawn in record r19 after a probe
  reported a grant past a close.

Diagnosis of the withdrawn carry
--------------------------------

The probe was built again on the mended RTL with the carry, with a trace of
the executor and walker of port 2, copy a. The executor held the frame
through both cycles of the list, with queue 7's time to close counting
down from 1,008 ns through each 24 ns entry. The grant came in the cycle
after the probe cleared gate enable to let the frame out:

.. code-block:: text

   47809000 ttc7=997   now=4294949628 g_rem=12 g_rel7=984 ... en=1
   47810000 ttc7=65535 now=4294949629 g_rem=11 g_rel7=984 ... en=0

The testbench's model opens its window of unsure gate state only when it
takes the write, after the copies have applied it, so it judged that
grant with the enable still set. The carry was therefore correct, and it
is restored unchanged (commit 5b2206e).

Fix
---

* The executor keeps the walker's look-ahead entry (the entry after the
  next one) as a spare at each walk start that continues the list. When
  the next entry is not usable at a boundary, the spare is applied with
  its closes at its own end, and the walk in progress, whose first entry is
  that spare, is followed once it delivers (commit c570977).
* The walker's carry is restored (commit 5b2206e).
* With both, the partition's netlist needed 64.1% of the held core by the
  floorplan's estimate, over its ceiling of 64%, and the floorplan stopped.
  The spare's mask and length were a copy of the walker's peek registers,
  which hold the entry until the new walk reads its second entry. The
  executor now reads them there and keeps only a valid bit: 80 flops fewer
  and 63.7% (commit f0da724).
* The probe is the last segment of ``short_entries``, with its frame
  enqueued after the list is applied and the gate state left unjudged
  around the enable's write. Its first version used a frame of 2,936 bytes,
  whose 2,956 wire bytes fit the window, and its check failed as it must
  ("port 2 queue 7 sent a frame 1 ns too long"). The run ``short_run`` is
  new, ``short_entries`` is a run of ``tb/runs.txt`` again, and
  ``tb/misses.txt`` holds ``none``.
* Sign-off's mutant draw at the top then caught 13 of 20 control mutants,
  one under the bar. Two survivors sat in the new logic (94, the walker's
  peek registers never loaded, port 6; 95, the carried walk never jumping
  back to its reach, port 2). Both are killed by the gates run, which now
  ends with the probe on port 2 and a 3 ns entry on port 6 (commit
  3394bc7). Each was put by hand into its copy of a development bench, and
  the run failed with the port quarantined.

Bench
-----

Runs on the RTL before and after the mends, in a development build of the
bench (the design at -O1, the testbench's process at -O0):

.. list-table::
   :header-rows: 1

   * - run
     - RTL of commit 2484b17
     - mended RTL
   * - ``short_run``
     - fails: "port 3 decided 557 cycles after the previous decision,
       expected 84" in the first list (1 ns run)
     - passes (commit c570977 and later)
   * - ``short_entries``
     - fails: five lists leave frames waiting 270 to 406 cycles on a free
       port; the probe's frame stays queued
     - passes (commit 5b2206e and later)
   * - every run of ``tb/runs.txt``
     -
     - 23 of 23 pass (commit f0da724)

A probe with two runs in a row, 1 and 2 ns between entries of 600 and
700 ns, still starts a position calculation ("decided 560 cycles after the
previous decision"): the walk started at the first run has not delivered
when the second ends, and the spare is already used. It stays open.

Layouts
-------

Both levels were built from the RTL of commit f0da724 at 8 threads in
9 min 32 s, and again on the clean checkout of the sign-off run with the
same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - record r19 (commit 6ae5f85)
     - this record (commit f0da724)
   * - partition synthesized cells
     - 58,243
     - 59,602
   * - partition utilization
     - 62.6% (``make targets``)
     - 63.9% (sign-off, run of commit 3394bc7)
   * - partition after the routed ECO, setup / hold (flow)
     - +13.4 / +10.1 ps
     - +13.8 / +10.2 ps
   * - partition cells placed and routed
     - 65,244
     - 67,005
   * - top after the routed ECO, setup / hold (flow)
     -
     - -18.1 / -2.6 ps
   * - top after the port path trim, setup / hold (flow)
     - +10.3 / +1.5 ps
     - +1.3 / +1.0 ps (routed report: +1.3 ps SS, +1.9 ps FF)

The top's worst setup path after the trim runs from
``u_enq_ingress/port_data[9]`` through sixteen buffers to
``u_band6/enq_data[9]``, with the capture clock 79 ps earlier than the
launch. Sign-off's slack check alone (``--only slack,exceptions,constrained``,
func) read +2.7 ps of setup at SS and +1.5 ps of hold at FF on this layout,
and passed.

Sign-off
--------

The first ``make signoff THREADS=8`` on a clean checkout of commit 3394bc7
(an empty build folder and HOME) rebuilt both levels with the flow figures
above and ran ``tsn_port-func``, which passed 28 checks and failed one:

.. code-block:: text

   FAIL  record       15 of 18 items passed, 0 s
   cell_area_um2   10428, recorded as 10211 (within 204)
   synth_cells     59602, recorded as 58424 (within 1.17e+03)
   wire_length_um  3.8966e+05, recorded as 3.7338e+05 (within 7.47e+03)
   SIGNOFF FAIL tsn_port-func (not signed off): 28 passed; failed: record

Among its passes: slack +19.5 ps setup (SS) and +5.6 ps hold (FF), IR drop
0.443% (VSS, at most 0.6%), power 51.99 mW, coverage 97.7% of lines and
95.4% of branches, mutants 27 of 30 and 18 of 20, gatesim, equivalence of
104 outputs and 13,666 registers, DRC and LVS. Its rtl check rests 14 of
41,540 compare points on 20,000 random cycles.

The run was stopped there. The size, placement and routing checks of both
levels and workloads were run with ``--only`` and ``--record`` on the same
layouts, which renewed those figures in ``runs/signoff.csv`` (commit
7c8e1f5), and ``make signoff THREADS=8 SIGNOFF_JOBS=10`` was started on a
clean checkout of that commit. It rebuilt both layouts with the same flow
figures and gave:

.. code-block:: text

   SIGNOFF PASS tsn_port-func: 29 passed
   FAIL  record       ... power_mw 30.064, recorded as 29.199 (within 0.584)
   SIGNOFF FAIL tsn_port-shift (not signed off): 28 passed; failed: record
   FAIL  drc          3 of 5 items passed, 2914 s
     rule/M4.S.2  46 of 'Min. horizontal spacing between M4 : 40nm' at (175.96, 275.67) ... and 43 more
     rule/M4.W.3  154 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                  at (176.14, 279.52) ... and 151 more; stock blocks have none
   FAIL  record       excepted_endpoints 624, recorded as 516 (within 0.02)
   SIGNOFF FAIL tropicbird_tsn-func (not signed off): 28 passed; failed: drc, record

The top's func run passed slack (+2.7 ps setup at SS, +1.5 ps hold at FF),
crossings (10 of 10), structure, IR drop (1.544%, at most 1.8%), power
(429.4 mW with the partitions), coverage (98.2% of lines, 96.5% of
branches) and mutants (28 of 30, 15 of 20). The shift run of the top, the
views and the signed checks had not ended when this record was written.

The record's power figures (partition shift 30.064 mW, top func
429.373 mW and shift 254.458 mW) and the top's excepted endpoints were
then renewed with ``--only`` and ``--record`` on that run's layouts. The
excepted endpoints grew with the rewritten crossing entries of the APB
bridge. The DRC markers lie in the top's own M4 wiring near (176, 276 to
282) um, and were not diagnosed; they are open, with one more
``make signoff`` of release 1.2.
