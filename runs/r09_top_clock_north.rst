Top clock from the north centre, partition at 63 %, grid from the current
==========================================================================

Runs: the flow at full size for both levels (``make gds`` at 8 threads, each
top layout about five minutes), ``signoff run --only slack,clocks`` on each
top layout that looked closed (build/so_try/top_t1 to top_t5), the whole
sign-off of the partition in both workloads on the layout of commit 7aeb34c,
the whole sign-off of the top in workload func on the layout of commit
70f61ce, and ``make flat-timing`` and the top's scan shift simulation on that
layout.

Cause
-----

The record Top sign-off left the top's clock 741 ps behind its pin at SS:
500 ps of top tree, a ladder of buffer taps along the west band, in front of
the partition's own 205 ps. The port budgets count from the late mean clock
arrival and the capture from the early one, so the 5 % derates on that
latency took about 75 ps of the MAC ready inputs' 280 ps, and the hold cells
that the fast corner then asked for took the rest. The partitions' gates
were aligned to ladder taps at the slow corner only, the ring and the gates
were clocked from opposite ends of the tree, and the top's grid carried each
partition's current through one M7 strap 5 to 6 um from the line on which
sign-off feeds it in. Inside the partition, pdngen had filled each SRAM
supply stripe with 0.096 um of M4, which the partition's own DRC sample
never drew.

Fix
---

* The top row is mirrored, so that both rows turn their clock pin to the
  middle band, where all eight band slices and a clock hub now stand.
  ``clk_core`` moves to the centre of the north edge.
* The hub clocks the nine group gates, and through a pad the ring and
  ``scan_phase``. Each partition's gate drives six equal legs to its pin, the
  grant stages and the test clock mux have trunks of their own from the top's
  gate, and the tree builder builds only the top's register tree, with
  ``BUFx12f`` alone (17 levels and 500 ps before, about 350 ps now). Pads set
  on extracted wires after each routing align the partitions, the ring, the
  APB registers and the grant stages with the top's register mean.
* Chain inputs are false for setup in functional mode (``scan_en`` at 0) and
  timed for hold from their group gate's output in the flow, as in shift.
* The top's grid is sized from the current: groups of six M7 straps on each
  partition's centre line, M8 rows every 2.7 um, nine M9 straps of each net
  in a bump pitch, and a fixed bump array.
* The partition's SRAM grid vias have one row of cuts and no M4 enclosure,
  its outline is set at 63 % from its routed cell growth, and its clock pin
  stands at the centre of its north edge.
* The GDS merge found no abstract for the partition, placed each mirrored
  instance one partition height low, and the first functional sign-off's LVS
  showed it; the merge now moves such instances to their DEF places.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - record Top sign-off
     - this record
   * - partition sign-off, func and shift
     - PASS (die 23,988 um2, 62.1 %)
     - PASS, both (die 23,678 um2, 63.0 %)
   * - partition setup / hold at SS, hold at FF
     - +12.6 / +19.3 / +10.0 ps
     - +15.6 / +27.5 / +10.3 ps
   * - partition IR, func and shift (VDD / VSS)
     - 0.35 / 0.45 %, 0.24 / 0.27 %
     - 0.37 / 0.34 %, 0.30 / 0.24 %
   * - top clock, pin to the top's register mean, SS late / FF early
     - 741 ps / not measured
     - 494 ps / 267 ps
   * - pin to partition clock pin, SS late / FF early (spread)
     - 280 to 580 ps
     - 301 ps (15.2 ps) / 164 ps (10.3 ps)
   * - top setup, func, SS
     - -83.6 ps, 169 endpoints
     - -35.9 ps, 16 endpoints (MAC ready inputs)
   * - top hold, func and shift, every corner
     - shift -79.3 ps (SS), -73.4 ps (FF)
     - every item passes
   * - top setup, shift
     - -34.3 ps (ring to gate enable)
     - passes
   * - top IR, func (VDD / VSS), share 1.8 %
     - 10.84 / 8.59 %
     - 1.29 / 1.70 %
   * - top IR, shift (VDD / VSS)
     - 6.12 / 4.84 %
     - 0.73 / 0.97 %
   * - top DRC
     - 4,830 M4.W.3 markers inside the partitions
     - none judged (509 windows)
   * - flat skew, func SS / FF, shift SS / FF
     - 95.7 / 83.1 ps (func)
     - 66.2 / 44.2 ps, 58.2 / 38.8 ps
   * - flat hold, func SS / FF, shift SS / FF
     - -16.2 / -11.1 ps, -34.9 / -42.5 ps
     - +19.8 / +6.4 ps, +19.8 / +3.7 ps
   * - flat setup, func SS
     - -100.1 ps
     - -38.0 ps (MAC ready inputs)
   * - hold cells, top
     - 6.92 %
     - 3.6 %
   * - top die
     - 824.4 x 306.7 um, 252,849 um2
     - 819.3 x 303.8 um, 248,875 um2
   * - scan shift of all 36 chains on the final netlist
     - pass
     - pass

Lines from the top's slack check (top_t5):

.. code-block:: text

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.035862 ns (at least 0), mac_grant_ready[1] to
         u_mac_egress/g_slice[1].grant_valid_q$_DFF_P_/D; 16 of 9553 endpoints miss

Attempts at the MAC ready inputs
--------------------------------

The ready inputs' window is what is left of 280 ps at SS after the derates
on the late reference and early capture clocks and the hold cells that the
fast corner asks for. Three attempts, each measured on routed and extracted
wires:

1. The new distribution, 741 ps to 494 ps of clock: -83.6 ps to -24 to -48 ps
   between layouts, with the grant stages on the tree's long hops, 20 to 35
   ps after the mean at FF.
2. Grant stages on trunks of their own, aligned with the mean at SS: -14 to
   -37 ps; the stages still came 15 to 30 ps late at FF.
3. One buffer after the top's gate (its 115 ps edge drew the late and early
   arrivals of every top register apart), and the grant stages' pad chosen
   from both corners, with hold cells for the pad: -4.7 to -36 ps between
   layouts; a hold cell's delay scales between the corners as the data
   path's hold cells do, so the pad trades setup and hold at par.

A partition tree of ``BUFx12f`` alone was tried too, in a separate build: its
latency stayed at 193 ps, so it was not taken. The miss stays in
``signoff/pending`` with its figure.

Not run
-------

* The first whole functional run of the top stopped at its DRC once its LVS
  had shown the mirrored partitions out of place in the GDS; the figures
  above come from the second functional run, on the mended GDS, and the
  shift run. Both end ``SIGNOFF OPEN`` with slack the one open check.
* ``make signoff`` was not run as one command; its parts were run one by one.
* ``signoff run --only drc`` on the partition with every window was not
  possible (no such setting); the rule's own lines were run on the whole
  partition GDS instead (3,960 markers before, none after).
