Mutants and coverage
====================

Runs: ``signoff run --only mutants -j 6`` on each level, before and after the
testbench was strengthened (commits 69cf0d8 and 9244597), and
``--only bench,coverage`` on the top.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - control, before
     - all, after
     - control, after
   * - ``tsn_port``
     - 17 of 30
     - 18 of 20
     - 27 of 30
     - 18 of 20
   * - ``tropicbird_tsn``
     - 17 of 30
     - 10 of 20
     - 26 of 30
     - 14 of 20

The bars are 26 of 30 and 14 of 20. Survivors before the change showed that
the bench never checked that a port without an injected error stays out of
quarantine, never read counters and status at the end of a run, used no gate
window exactly as long as its frame, no change request with a zero length or
cycle, no zero-length entry across a time step, and no large slope or limit.
Each of these is now checked.

Survivors left and why they stay:

- the walker decoder's syndrome bit 3: injection flips only word bits 0 and 1,
  so the rows it reaches are not reachable from the ports;
- the credit shaper's positive-credit clear for an empty queue whose credit
  plus its idle slope is negative, which needs a negative idle slope;
  coverage also shows the branch unreached;
- the horizon compare for gaps of 4,100 to 4,103 ns, which changes no fit
  since no frame needs more than 3,500 ns;
- several registers that are always loaded before they are read (the APB
  bridge's answer flag, the injection copy select), whose mutants change no
  output;
- PSLVERR outside the cycle with PREADY, which the specification leaves free.

Coverage on the top (10 runs): lines 98.31 % (1,803 of 1,834), branches
96.69 % (643 of 665). Largest unreached areas: the position calculation for
a time before the operational base, the shaper branch above, a register
answer that differs between the copies, and counter saturation.
