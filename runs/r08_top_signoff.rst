Top sign-off, workloads func and shift
======================================

Runs: three whole runs of ``signoff run signoff/tropicbird_tsn.toml``:

- workload func on the layout of commit 2274c48 (58 minutes, ``-j 8``);
- workload func on the layout of commit b1be94a (57 minutes, ``-j 10``);
- workload shift on the layout of commit b1be94a;

and ``--only power,ir`` in workload func on the layout of commit b1be94a
once the bump list had been mended (commit 517e93c).

First run and what it changed
-----------------------------

The first run failed six checks. Four were mended before the second:

- ``structure``: five APB inputs that the design never reads
  (``apb_paddr[1:0]``, ``apb_pprot``) had no ``[[allow]]`` entry. They are
  listed now, with the reason.
- ``sdc``: the functional mode gave the chain ports no share outside, and
  the check wants one above zero. They get 10 ps.
- ``power``: the workload ran clk_apb at 4 ns while it loaded the registers,
  faster than the constraints' 10 ns. The power workloads now pass
  ``+apb_fixed``, which keeps the APB clock at 10 ns.
- ``drc``: 4,738 markers of M4.W.3. The tree's double-width rule was taken
  for their cause, and the top's tree now keeps the plain width; the second
  run showed the markers to lie inside the partitions instead (below).

Second run (layout of commit b1be94a, workload func)
----------------------------------------------------

``SIGNOFF FAIL``: 26 checks pass; ``slack`` is open; ``ir`` and ``drc``
fail.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS
     - -83.6 ps (``mac_grant_ready[1]`` to ``u_mac_egress/port_ready[1]``), 169 endpoints
   * - hold, func, SS / FF
     - +23.1 / +7.9 ps
   * - setup, shift, SS
     - -34.3 ps (phase ring to the top's group gate enable)
   * - hold, shift, SS / FF
     - -79.3 / -73.4 ps (``scan_in`` to the partitions' chain pins)
   * - register clock skew, port skew, clock slew
     - 85.0 ps, 39.9 ps, 25.3 ps
   * - clock latency at SS
     - 741 ps
   * - power, workload func at TT
     - 424.0 mW, of which the eight partitions 412.4 mW
   * - placed cells, cell area, die
     - 29,509, 3,637 um2, 824.4 x 306.7 um
   * - coverage, mutants
     - 98.3 % of lines, 96.7 % of branches; 86.7 %, 70 % of control mutants
   * - levels
     - passes: the partition's runs say PASS

- ``ir``: VSS dropped 8.59 % (60.1 mV at ``u_port2``) against the top's
  share of 1.8 %. VDD could not be judged, because one point of the bump list
  lay outside the die, whose outline had shrunk with the partition. The list
  is now generated from the routed straps (``make bumps``).
- ``drc``: 4,830 markers of M4.W.3 in the 515 windows that the deck drew,
  every one inside a partition, 10 to 40 um above its south edge, over and
  beside its SRAMs. The partition's own run drew 52 of its 260 windows and
  met none of them, so its DRC pass does not cover these rows. The shapes
  are 0.096 um tall on M4, four times the minimum width.

Flat timing of the same layout (``make flat-timing``): skew 95.7 ps (slow)
and 83.1 ps (fast) over 112,104 registers; func setup -100.1 ps (slow), hold
-16.2 ps (slow) and -11.1 ps (fast); shift hold -34.9 ps (slow) and -42.5 ps
(fast). The partitions' register means lie 701 to 751 ps at the slow corner,
and the top's own 716 ps.

A trial that repaired hold once more under each mode's own constraints
mended the shift-mode hold misses, and cost the chain ports 587 ps of setup
in functional mode (their path through the partition has 300 ps there), and
took the hold cells to 7.3 % of cell area. It was not kept.

Third run (workload shift, bumps from the routed straps)
--------------------------------------------------------

Every check but ``slack``, ``ir`` and ``drc`` passes; those three are open
under their pending rows. Slack is that of the second run. IR in shift:
VDD 6.12 % (42.8 mV at ``u_port0``), VSS 4.84 % (33.9 mV at ``u_port2``).
With the mended bump list, the second run's layout gave VDD 10.84 % (75.9 mV
at ``u_port0``) and VSS 8.59 % in workload func (``--only power,ir``).

Not run: any fix of the MAC ready setup, of the IR drop or of the partition's
M4 markers; each needs a new layout and new runs of both levels.
