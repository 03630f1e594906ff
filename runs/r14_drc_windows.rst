DRC over more windows
=====================

Runs: ``make drc-seeds-tsn_port`` (``signoff run --only drc --seed N`` for
seeds 1 to 18, each in ``build/drc_seeds/tsn_port_sN``, two at a time at
4 threads) on the partition's final layout, which is that of release 1.0 and
release 1.1 (DEF ``a15cd219``, GDS ``f5f178b8``); the same for the top with
seeds 1 and 2 on the final layout of release 1.1 (DEF ``624e8a33``); and
``make drc-windows-LEVEL``, which reads each draw's window files and counts
the windows judged over every draw.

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
     - seeds 1 and 2; the release draw apart
     - 798 of 2,542 (31.4 %); the release draw 509
     - 0
     - 383,828 to 400,910 in the same 15 rules

The draw is not uniform: it favours windows with more signal wires. Over the
partition's 19 draws, 48 of the 50 windows never drawn lie in its four
southern rows, over and beside the six SRAMs along the south edge (y up to
37.5 um, x 0 to 67.9 um and 126.1 to 194.0 um), of whose 56 windows only 8
were drawn. More seeds add about one new window a draw, so those rows stay
judged by the router's own check alone. Each partition draw took 8 to 12
minutes at 4 threads beside other runs; each top draw took about 95 minutes.

Not run
-------

* The partition's 50 remaining windows and the top's undrawn windows.
* A top draw with seeds beyond 2 (seed 3 was stopped unfinished).
* The top's seeds ran on the working build, whose DEF equals the release's
  byte for byte but whose GDS files differ from the release's in their bytes
  (not examined further), so the count refuses to add the release draw to
  them; it is given apart.
