DRC over more windows
=====================

Runs: ``make drc-seeds-tsn_port`` (``signoff run --only drc --seed N`` for
seeds 1 to 18, each in ``build/drc_seeds/tsn_port_sN``, two at a time at
4 threads) on the partition's final layout, which is that of release 1.0 and
release 1.1 (DEF ``a15cd219``, GDS ``f5f178b8``); the same for the top with
seeds 1 to 6 on the final layout of release 1.1 (DEF ``624e8a33``, GDS
``0ef73a2a``; seeds 3 to 6 with ``DRC_SEEDS=N``, two at a time at 4 threads,
``build/drc_seeds/tropicbird_tsn_sN``); and ``make drc-windows-LEVEL``, which
reads each draw's window files and counts the windows judged over every
draw. The top's count over the release draw and seeds 1 to 6 is
``scripts/drc_windows.py -j 12`` on the release run's folder and the six seed
folders (output ``build/drc_seeds/tropicbird_tsn_count.txt``).

Cause
-----

Sign-off's DRC runs the deck on a fifth of a die's windows in each run, 52
of the partition's 260 and 509 of the top's 2,542, and its note says that
``--seed`` draws others. The record Top clock from the north centre had
already shown one rule broken in windows that the partition's draw never
took, so one draw does not show a clean GDS.

Neither the report nor the drc folder says which windows a run drew. The
count places each window's GDS on the die's grid by the shapes it holds
(at least 91 % of each file's shapes fall in the window it is placed on),
and checks that every marker of the run lies in one of the placed windows.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows judged at least once
     - judged markers
     - stock markers (not judged), per draw
   * - ``tsn_port``
     - release draw and seeds 1 to 18
     - 210 of 260 (80.8 %)
     - 0
     - 22,849 to 25,178 in the same 10 rules
   * - ``tropicbird_tsn``
     - release draw and seeds 1 to 6
     - 1,664 of 2,542 (65.5 %)
     - 0
     - 383,828 to 405,702 in the same 15 rules

The draw is not uniform: it favours windows with more signal wires. Over the
partition's 19 draws, 48 of the 50 windows never drawn lie in its four
southern rows, over and beside the six SRAMs along the south edge (y up to
37.5 um, x 0 to 67.9 um and 126.1 to 194.0 um), of whose 56 windows only 8
were drawn. More seeds add about one new window a draw, so those rows stay
judged by the router's own check alone. Each partition draw took 8 to 12
minutes at 4 threads beside other runs; each top draw took 84 to 94
minutes of DRC (5,031 to 5,623 s in the reports).

At the top every draw takes the windows of the middle band and of the bands
along the partitions' pin edges (rows 0, 13 and 17 of the count's map are
drawn in nearly every run). The 878 windows never drawn lie scattered over
the partitions. Seeds 1 to 6 added 287, 234, 196, 166, 144 and 128 windows
to the release draw's 509, fewer with each draw, so about a third of the die
would still take many more draws.

The release run and the seeds read GDS files that differ in their bytes
(top ``d0aa2a72`` against ``0ef73a2a``, partition ``d3455622`` against
``f5f178b8``), written from the same DEFs. The 1,716 differing bytes of the
top's file all lie in the dates of the library and structure records. The
count now compares each GDS with those dates cleared (``d6721dce`` and
``2948d57d`` for both builds), after checking that the file on disk is still
the one the run read, so the release draw adds to the seeds. On three small
hand-made runs it added two GDS files that differ only in their dates, and
refused a pair in which one shape had moved (``the runs did not read the
same layout``) and a file changed after its run (``is no longer the GDS that
... read``).

Not run
-------

* The partition's 50 remaining windows and the top's 878 undrawn windows.
* Top draws with seeds beyond 6.
