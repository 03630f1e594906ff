Release 1.2: functional ECO on the signed-off layouts
=====================================================

Cause
-----

Release 1.1 departs from the interface specification in two places, which
the bench showed as listed misses (record r15). An APB access in test mode
is answered, where the specification holds ``apb_pready`` and
``apb_pslverr`` at 0 (section Modes and case values), and a shaped queue is
transmitting in cycles e + 2 to e + wire_bytes + 1 after its decision cycle
e, one cycle later than the section Credit shaper gives. Both are corrected
as a functional ECO of release 1.1's layouts.

Change
------

The RTL and testbench of the checkout stay release 1.1's. The change is two
patches that ``make eco-src`` applies to a copy (``build/eco/src``):

* ``eco/rtl.patch``: ``apb_bridge`` takes ``test_mode`` and drives
  ``pready = pready_q & !test_mode`` and ``pslverr = pslverr_q & !test_mode``.
  ``tx_select`` sets ``transmitting`` with the decision to the decoded queue
  of the decided word and clears it once the wire timer's next count is 1 or
  less, so a queue transmits in cycles e + 1 to e + wire_bytes;
* ``eco/tb.patch``: ``shaper_cycle`` and ``test_mode_apb`` become regular
  runs (12 in all), the list of misses holds ``none``, and ``bench-misses``
  fails on an empty or missing list.

A review of the change and the planned ECO, before the ECO was built, gave
rows 41 to 49 of the design review. Two of its findings changed the plan:
the top's inverter after each answer register also feeds the register's own
next state, so it stays and a new NOR2 drives only the pin's buffer (row
41), and the partition's first patch would have missed setup at SS (row 42).

ECO
---

``make fix`` reads each level's release 1.1 DEF from ``base/`` after
checking its digest (partition ``a15cd219``, top ``624e8a33``, those of
record r13), applies ``flow/patch_LEVEL.tcl`` with every other cell locked,
places each new cell beside the cells that it connects to, routes only the
nets whose pins changed, repairs where the patch's own paths miss the
flow's margins, places fill again and writes the final DEF, netlist and GDS.
A digest that does not match stops the stage (seen with a changed
``base/SHA256SUMS``: ``digest 624e8a33..., base/SHA256SUMS has
'024e8a33...'``).

In each partition copy the eight transmitting registers take their next
state from the D nets of ``grant_valid`` (the decision), ``grant_data[58:56]``
(the decided queue) and ``send_left`` (the timer's next count), with the
decision selecting in an AO22 beside each register. The first form (an
inverter, an OR4 and an OAI21 after the decision) missed setup by 67.6 ps at
SS in the stage's own timing, and a form with the decision in two gates by
98.9 ps before repair, since the end-of-frame term came from a NOR3 driving
all eight registers. With the literals, the decode and the end-of-frame term
ahead of the last gate, the drivers of the tapped nets and of the decision's
inputs in the fastest flavor and the next larger size, and one repair round,
the patch's worst path (``now_ns[0]`` to ``transmitting[6]`` of copy A) has
+3.7 ps at SS in the stage and +4.0 ps in sign-off. No cell of the patch
serves both copies: each new cell is named for its copy and connects to
that copy's nets alone, and the four buffers without a copy's name that
took the faster flavor (``rebuffer4834`` and ``rebuffer5028`` drive copy B
alone, ``rebuffer7693`` and ``rebuffer8243`` copy A alone) were release
1.1's cells, resized in place. No register is added, so the scan chains are those of
release 1.1.

At the top a NOR2 of each answer register's QN and the ``test_mode`` net
drives the output buffer of ``apb_pready`` and ``apb_pslverr``.

.. list-table:: The ECO's size, sign-off ``frozen`` against release 1.1's DEF
   :header-rows: 1

   * - level
     - cells added
     - removed
     - resized
     - moved
     - nets routed again
   * - tsn_port
     - 64
     - 19
     - 32
     - 9
     - 252
   * - tropicbird_tsn
     - 2
     - 0
     - 0
     - 0
     - 7

The removed cells are the old next-state logic of the transmitting
registers. The moved cells are nine gates of the decision's paths that took
the next larger size and moved at most 1.95 um to a free site. Every other
cell, the clock tree, the pins and the outline are release 1.1's.
``scripts/eco_changes.py`` gives the same counts from the two DEFs
(its 233 changed nets count a net once whatever its wires, sign-off's 252
count its pieces).

Equivalence
-----------

``make equiv-fix`` proves each ECO'd netlist equal to the changed RTL with
the settings of the flow's equivalence step. With release 1.1's synthesis
stages alone as hints the equivalence checker gave no answer (exit 2) for
the 16
transmitting registers, also with the reset named and with a budget of
7,200 s; with the changed RTL's synthesis stages added, it proves both
levels in about a minute each (exit status 0). Release 1.1's routed
partition netlist against release 1.1's RTL passes with the same settings.
Sign-off's ``equiv`` (against the changed RTL's synthesis) and ``rtl``
(against the changed RTL) pass at both levels; at the partition 27 of
41,108 compare points of ``rtl`` rest on random cycles (24 at release 1.1),
all in the gate walker.

Timing through the change
-------------------------

On the partition's layout with sign-off's SS parasitics and the flow's
constraints, the credit path (transmitting to the credit registers) has
+15.9 ps at SS, against +21.7 ps at release 1.1: each transmitting QN net
has one more load and was routed again. The paths into the transmitting
registers have +3.7 ps (+144.4 ps at release 1.1).

Sign-off runs
-------------

``make signoff THREADS=8`` on a clean checkout of commit cc434be in a folder
of its own, with an empty build folder, started at 18:16:39 UTC. The ECO
stages of both levels, the abstract and both GDS took about six minutes.
Both partition runs passed:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``tsn_port-func``
     - ``SIGNOFF PASS``, 30 passed
     - +4.0 / +113.0 / +145.9 ps
     - +27.5 / +16.5 / +10.3 ps
   * - ``tsn_port-shift``
     - ``SIGNOFF PASS``, 30 passed
     - +1,250.9 ps at SS (shift paths)
     - +27.5 / +16.5 / +10.3 ps

Both pass ``frozen`` (the ECO's size above), the ECO's bounds (``goals``),
``record`` against ``runs/signoff.csv``, ``equiv``, ``rtl``, ``drc`` and
``lvs``; the bench of the changed design runs 12 runs, and the mutants of
the release draw are caught at 96.7 % (29 of 30) and 95 % of control
mutants (coverage 98.04 % of lines, 95.97 % of branches). The grant gap at
full load stays 84.00 cycles and MAC ready to compared grant 6 cycles.

The own checks beside sign-off failed the shift simulation of both levels:
``scripts/scan_chains.py`` reads the chain report of the scan stitch
(``build/LEVEL/reports/scan_chains.txt``), which a build from ``base/`` never
wrote (``FileNotFoundError``). The broken-chain check passed there for the
wrong reason, since its run failed before it simulated. The run was stopped
during the top's ``func`` sign-off. Commit fa04afa keeps release 1.1's chain
reports in ``base/`` with their digests and has the broken-chain check
require wrong bits in chain 0. With that commit on the same build, ``make
scan-sim-tsn_port scan-sim-tropicbird_tsn scan-sim-broken-tsn_port`` passes:
4 chains of the ECO'd partition and all 36 chains of the ECO'd top shift with
0 wrong bits, and the broken chain fails in chain 0, as it must.

A second ``make signoff`` on a clean checkout of commit fa04afa started at
19:43:58 UTC. Its final DEFs equal the first run's and the development
build's (partition ``5516b709``, top ``5cc8dd18``), and both partition runs
passed again (``SIGNOFF PASS``, 30 passed each). Its own checks beside
sign-off passed 11 of 12, the ECO's equivalence at both levels among them,
and failed ``scan-sim-tropicbird_tsn``: the top's chains run through the
partitions', so it reads the partition's chain report too, which make had
removed as an intermediate file after ``scan-sim-tsn_port`` (each own check
runs in a make of its own). The run was stopped in the top's ``func``
sign-off, at 21:21 UTC. Commits 3ae494f and e107846 keep the unpacked
reports and make both levels' reports prerequisites of either shift
simulation.
Before the release runs, a sign-off of the ECO'd top in ``func`` on the
development build (the same final DEF, ``5cc8dd18``) passed every check that
it reached: 27 checks, ``frozen`` among them, before it was stopped in
``drc``.

DRC over the ECO's windows
--------------------------

``make drc-windows-tsn_port`` places the ECO's changed cells and wires on
sign-off's window grid (``scripts/eco_changes.py --boxes``). They touch 96
of the partition's 260 windows. The draw of the second run's
``tsn_port-func`` and two more (``make drc-seeds-tsn_port``, seeds 1 and 2,
on that run's build) judged 56 of them, with no marker; 114 of the 260
windows in all. The draws of the development build's seeds could not be
added, since with the build given by an absolute path their reports name
no input. The window count now leaves the [frozen] start out of a run's
layout, which only that check reads. 40 of the ECO's windows at the
partition are not yet judged, and those at the top are not yet drawn.

Not run or open
---------------

* The one-command ``make signoff`` of release 1.2: the top's sign-off in both
  workloads on the ECO'd layout, the hand-off views, the IR table, the bump
  currents, the model check, flat timing and the shift simulation of all 36
  chains from the ECO'd layouts.
* DRC of the ECO's windows: 40 of the partition's 96 not yet judged, and
  none at the top.
* The mutant draws of the changed design with ``--seed 2``, and tests for the
  survivors that records r11 and r15 leave open.
