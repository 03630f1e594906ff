Release 1.1
===========

Run: ``make signoff THREADS=8`` once, as one command, on a clean checkout of
commit 995b559 in a folder of its own, with an empty build folder
(2026-12-27, 04:00:41 to 06:58:22 UTC, 2 h 57 min 41 s at 8 threads). It built both levels
from the RTL to GDS, ran ``signoff run --release`` on the partition and the
top in workloads ``func`` and ``shift``, built the hand-off views of both
levels, and ran the own checks. CI ran on a clean clone of the same commit
beside it (``18 passed, 0 failed``, 43 min 7 s).

A first start on commit e055d9b was stopped after 46 minutes, once CI on
that commit had failed the chain map check: the committed map's summary
line still counted 215 hold cells between registers on the scan paths, as
in release 1.0, where the trimmed top's netlist has 190 (the chains
themselves were unchanged). Commit 995b559 traced the map again; nothing
else differs.

Cause
-----

Release 1.0 left the top's MAC ready inputs 35.9 ps short of setup at SS.
Record r12 closed them with the port path trim and the fast partition view
at the fast corner, and record r11 gave the bench tests for the mutants
that survived release 1.0. This run shows both from a clean checkout.

Results
-------

The run's final DEFs equal those of record r12 byte for byte at both levels
(top ``624e8a33``, partition ``a15cd219``, the partition's also that of
release 1.0), so the layouts come back from a clean checkout at 8 threads.
The run ended ``sign-off: 0 of 7 steps failed``, and sign-off's record and
lock checks pass in all four runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (record r10)
     - this record
   * - partition sign-off, func and shift
     - PASS, both (29 passed each)
     - PASS, both (29 passed each)
   * - top sign-off, func and shift
     - FAIL, slack (29 passed each)
     - PASS, both (30 passed each)
   * - top setup, func, SS / TT / FF
     - -35.9 / +53.7 / +102.8 ps
     - +11.4 / +85.1 / +121.9 ps
   * - top hold, func, SS / TT / FF
     - +19.8 / +11.7 / +6.4 ps
     - +11.5 / +6.3 / +3.9 ps
   * - top setup at SS, hold at FF, shift
     - +15.9 / +3.7 ps
     - +41.6 / +6.1 ps
   * - MAC ready inputs, setup at SS / hold at FF
     - -35.9 / +12.4 ps
     - +11.4 / +3.9 ps
   * - flat timing, func SS setup / FF hold
     - -38.0 / +6.4 ps
     - +3.0 / +2.9 ps
   * - flat timing, shift SS setup / FF hold
     - +16.0 / +3.7 ps
     - +41.7 / +3.2 ps
   * - mean clock arrival at the top's registers, SS / TT / FF
     - 460.5 / 351.1 / 289.6 ps
     - 464.9 / 355.0 / 293.1 ps
   * - top IR, func, VDD / VSS
     - 1.288 / 1.701 %
     - 1.288 / 1.701 %
   * - top IR, shift, VDD / VSS
     - 0.732 / 0.966 %
     - 0.732 / 0.966 %
   * - top power, func / shift
     - 425.0 / 247.5 mW
     - 425.0 / 247.4 mW
   * - coverage, top bench, lines / branches
     - 98.3 / 96.7 %
     - 98.4 / 96.8 %
   * - mutants, partition (all / control)
     - 27 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - mutants, top (all / control)
     - 26 of 30 / 14 of 20
     - 27 of 30 / 15 of 20
   * - top cells, hold cells
     - 28,980, 1,777
     - 28,410, 1,418
   * - model check, worst difference (top func SS / TT / FF)
     - 1.0 / 0.7 / 0.6 ps
     - 3.8 / 1.2 / 0.7 ps
   * - own checks on the layouts / on the sign-off results
     - 10 passed / 6 passed, 1 failed
     - 10 passed / 7 passed, 0 failed
   * - elapsed
     - 3 h 8 min 39 s
     - 2 h 57 min 41 s

Lines from the top's sign-off reports (the rest are in
``runs/signoff_excerpts.rst``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 333 s
   PASS  clocks       16 of 16 items passed, 400 s
   PASS  ir           2 of 2 items passed, 836 s
   PASS  drc          3 of 3 items passed, 3166 s
           note: the deck ran on 509 of the die's 2542 windows; --seed draws others
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tropicbird_tsn-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tropicbird_tsn-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run
-------

* The rest of each die's windows in sign-off's DRC (record r14 counts the
  windows that other draws judged).
* A second draw of mutants in the release run; record r11 ran one at the
  top (seed 2), which catches 20 of 30, under the bar.
* Capture mode, test patterns and SRAM tests, as in release 1.0.
