Release 1.0
===========

Run: ``make signoff THREADS=8`` once, as one command, on a clean checkout of
commit 678426a in a folder of its own, with an empty build folder (2026-12-26,
16:23 to 19:32 UTC, 3 h 8 min 39 s at 8 threads). It built both levels from
the RTL to GDS, ran ``signoff run --release`` on the partition and the top
in workloads ``func`` and ``shift``, built the hand-off views of both levels, and ran the own checks:
those that need only the layouts beside the sign-off runs, and those that need
the sign-off results after them.

Cause
-----

The release is the first commit with the hand-off views, the model check,
the chain map from the final netlists, the bump currents and the shift
simulation at the tester's timing, all built by ``make signoff`` itself. The
RTL, constraints and layout flow are those of record r09, so the run also
shows that the layouts come back from a clean checkout.

Fourth attempt at the MAC ready inputs
--------------------------------------

Before the release, one more attempt at the top's ready inputs was made in a
separate build and not kept. Chains of RVT ``BUFx2`` ahead of hold repair,
sized at 9 ps a cell at FF, were to give the fast corner its hold with less
delay at SS than the four HB1 cells a path. At placement the flow's estimate
went from -24.0 ps to -6.0 ps, but repair upsized the chains to SLVT
``BUFx6f``; with the chains held against repair, each ``BUFx2`` took 28.5 ps
at SS on routed wires and the ready inputs missed by 123.7 ps. A hold cell
scales between the corners as the data path does, so no choice of cell opens
the window; only a longer budget or a clock that reaches the block's
registers sooner would. The release keeps the layout of record r09.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - record r09
     - this record
   * - partition sign-off, func and shift
     - PASS, both
     - PASS, both, with ``--release`` (29 passed each)
   * - partition setup / hold at SS, hold at FF
     - +15.6 / +27.5 / +10.3 ps
     - +15.6 / +27.5 / +10.3 ps
   * - partition IR, func and shift (VDD / VSS)
     - 0.37 / 0.34 %, 0.30 / 0.24 %
     - 0.371 / 0.345 %, 0.297 / 0.240 %
   * - top sign-off, func and shift
     - OPEN, slack the one open check
     - FAIL with ``--release``, slack the one failing check (29 passed each)
   * - top setup, func, SS
     - -35.9 ps, 16 endpoints
     - -35.9 ps, 16 endpoints, -0.3465 ns in all
   * - top hold, worst of both modes and all corners
     - +3.7 ps (shift, FF)
     - +3.7 ps (shift, FF)
   * - top IR, func and shift (VDD / VSS)
     - 1.29 / 1.70 %, 0.73 / 0.97 %
     - 1.288 / 1.701 %, 0.732 / 0.966 %
   * - power at TT, func (partition / top)
     - 51.5 / 425.0 mW
     - 51.5 / 425.0 mW
   * - mean clock arrival at the top's registers, SS / TT / FF
     - not recorded
     - 460.5 / 351.1 / 289.6 ps
   * - flat setup / hold, func SS; hold, shift FF
     - -38.0 / +19.8 ps; +3.7 ps
     - -38.0 / +19.8 ps; +3.7 ps
   * - flat skew, func SS / FF, shift SS / FF
     - 66.2 / 44.2 ps, 58.2 / 38.8 ps
     - 66.2 / 44.2 ps, 58.2 / 38.8 ps
   * - hand-off views
     - partition LEF and models only
     - every view of both levels, 18 sessions
   * - model check, worst difference (top func SS / TT / FF)
     - not run
     - 1.0 / 0.7 / 0.6 ps (tolerance 10 ps); stale model fails by 298.2 ps
   * - chain map, scan shift of all 36 chains at the tester's timing
     - map from the scan stitch; shift at the flow's timing
     - map traced from the final netlists, unchanged; all chains pass
   * - bump current, func (VDD / VSS maximum)
     - not run
     - 26.03 / 21.96 mA, 607.1 mA a rail
   * - IR sum at 1.25 times, worst rail
     - 2.56 %
     - 2.557 % (func, VSS)
   * - own checks
     - run one by one
     - 16 of 17 pass; flat timing fails on the MAC ready inputs
   * - layout pictures
     - committed
     - byte for byte the same from the release run's final DEFs

Sign-off's record check found every figure recorded in ``runs/signoff.csv``
for these layouts unchanged, in all four runs. The verdict lines:

.. code-block:: text

   SIGNOFF PASS tsn_port-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsn_port-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tropicbird_tsn-func (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL tropicbird_tsn-shift (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults
   own checks: 10 passed, 0 failed
   own checks: 6 passed, 1 failed
   sign-off: 3 of 7 steps failed

The report lines of each run are in the excerpts of the sign-off reports.
CI on a clean clone of commit 6357706, which adds only the pending row's
new text and the excerpt generator to the release commit, ended
``18 passed, 0 failed`` in 42 min 9 s, beside the release run.

Not run
-------

* An earlier start of the same run, in a folder with no lock beside it, was
  stopped by hand after 13 minutes, since its lock check could compare
  nothing; the run above started again from an empty build folder in a
  folder that has the lock beside it, and its lock check passes.
* DRC in sign-off ran on a sample of windows: 509 of the top's 2,542 and 52
  of the partition's 260.
* The top's models were compared with its layout in ``func`` only.
* No capture patterns were generated or simulated.
