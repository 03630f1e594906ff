Two short runs in a row
=======================

Cause
-----

The gate executor holds one entry beyond the walk in progress. A walk
started at an entry boundary delivers its first entry about eight cycles
later, so the entry after a shorter run is applied from the walker's peek
registers (the spare). When a second run ends before that walk has
delivered, ``underrun`` finds neither the walk's entry nor a spare, and the
executor restarts with a full position calculation, during which every gate
reads closed. Two intervals, entry n-1 with entry 0 of the next cycle, and
a short run followed by an entry that a change time cuts all end that way
when together they last less than about 7 ns.

Bench
-----

The new run ``short_run_pair`` (test plan) holds each form: four lists
with the pair between entries of 600 and 700 ns, one with the pair across
the cycle end, and fifteen changes whose change time falls 1 to 5 ns after
a run of 1, 3 or 5 ns. On the RTL of commit 86ee560, which the layouts of
release 1.2 carry, it fails in every form, with 14 failure lines:

.. code-block:: text

   short run pair on port 3, list 600 1 2 700 ns, cycle 1303 ns: 5 gaps of 534 to 560 cycles between decisions, at most 84 expected
   short run pair on port 3, list 1 600 700 2 ns, cycle 1303 ns: 5 gaps of 511 to 535 cycles between decisions, at most 84 expected
   short run pair on port 3, list 600 1 700 ns changed 1 ns after its 1 ns run: a gap of 634 cycles between decisions, at most 174 expected
   short run pair on port 3, list 600 5 700 ns changed 1 ns after its 5 ns run: a gap of 597 cycles between decisions, at most 174 expected

All five lists fail on each of their five passes, and nine of the fifteen
changes fail, the ones where the two runs together last 6 ns or less. The
run is a listed miss in ``tb/misses.txt``, and ``make bench-misses`` holds
it to its failure.

Candidate mends
---------------

Two mends of ``rtl/gate_exec.sv`` were written and simulated. Neither is in
the RTL. Each is kept as a patch beside this record, against the RTL of
commit 86ee560 (``git apply``).

* ``r22_held_entry.patch``: when 16 ns or less of the applied entry are left
  and the next entry is shorter than 16 ns, the executor holds the next
  entry in registers of its own and starts the walk for the entry after it
  at once. The held entry applies at its boundary, with each close either
  beyond the horizon or at its own end, and the walk in progress is then
  for its successor. A change that lies in the entry after a short next
  entry is prepared the same way once it is 96 ns ahead, with the cut entry
  behind the held one.
* ``r22_held_entry_cut_registers.patch``: the same hold for lists without a
  pending change, kept in the cut registers and ``pend_gap``, which are idle
  then. It adds two flip-flops to each copy and leaves the change form
  open.

The testbench was built from the same sources in Verilator with
``-CFLAGS -O0`` for these runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``short_run_pair`` first / lists / change
     - the 23 runs of ``tb/runs.txt``
   * - commit 86ee560
     - fail / fail / fail
     - pass
   * - held entry
     - pass / pass / pass
     - pass
   * - held entry in the cut registers
     - pass / pass / fail (the same nine changes, gaps of 587 to 620 cycles)
     - pass

Area
----

The flow holds the partition's core at 192.02 um by 119.88 um and refuses a
netlist that needs more than 64% of it. Release 1.2's netlist needs 63.7%
by that estimate and filled 63.9% after routing (record r21). Synthesis and
the floorplan estimate at 4 threads gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - synthesized cells (um2)
     - registers
     - share of the held core
   * - commit 86ee560
     - 8,744.2
     - 13,660
     - 63.7%
   * - held entry
     - 9,015.5
     - 13,704
     - 65.0%
   * - held entry with every close kept (104 more registers a copy, 8 threads)
     - 9,110.0
     - 13,952
     - 65.5%
   * - held entry in the cut registers
     - 8,815.9
     - 13,662
     - 64.1%
   * - the same, with its start condition registered
     - 8,820.5
     - 13,664
     - 64.1%
   * - commit 86ee560 with one bound changed (follow walk restart at 64 ns
       left instead of 32)
     - 8,925.6
     - 13,660
     - 64.6%

The last row adds no register and only widens one compare, yet moves the
estimate by 0.9%. Two other settings of synthesis were tried in a scratch
folder, outside the flow. Keeping the best of four draws gave 64.3% for the
held entry and 63.8% for commit 86ee560, and a build aimed at area gave
65.0% and 63.9%, so neither setting makes room. Synthesis maps the partition for timing, and its area
moves by that much with small changes, so release 1.2's netlist sits near
the low end of that spread. No change of the partition's RTL can be laid
out reliably until area is recovered in the partition or synthesis lands
lower with margin.

Not run
-------

Neither candidate was laid out or signed off, and sign-off's coverage and
mutant checks were not run on them. The walk for the entry after a short
one still starts only once the walk before it has delivered, so three runs
that end within about 8 ns would still start a calculation with either
candidate. That case was reasoned, not simulated.
