Excerpts of the sign-off reports
================================

The check lines of each whole run as it printed them, with the first
failing item of a check that fails.

Partition, workload func (layout of commit 7aeb34c)
---------------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  crossings    3 of 3 items passed, 201 s
   PASS  parasitics   3 of 3 items passed, 232 s
   PASS  electrical   13 of 13 items passed, 236 s
   PASS  slack        33 of 33 items passed, 242 s
   PASS  corners      11 of 11 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  macros       7 of 7 items passed, 452 s
   PASS  bench        13 of 13 items passed, 454 s
   PASS  routing      6 of 6 items passed, 495 s
   PASS  coverage     3 of 3 items passed, 821 s
   PASS  rtl          7 of 7 items passed, 877 s
   PASS  exceptions   3 of 3 items passed, 1061 s
   PASS  constrained  19 of 19 items passed, 1061 s
   PASS  clocks       10 of 10 items passed, 1061 s
   PASS  sdc          20 of 20 items passed, 1062 s
   PASS  drc          3 of 3 items passed, 1188 s
   PASS  gatesim      20 of 20 items passed, 1337 s
   PASS  mutants      2 of 2 items passed, 1620 s
   PASS  power        3 of 3 items passed, 1681 s
   PASS  ir           2 of 2 items passed, 1764 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsn_port-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Partition, workload shift (same layout)
---------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  lvs          7 of 7 items passed, 201 s
   PASS  crossings    3 of 3 items passed, 245 s
   PASS  electrical   13 of 13 items passed, 369 s
   PASS  parasitics   3 of 3 items passed, 370 s
   PASS  slack        33 of 33 items passed, 372 s
   PASS  corners      11 of 11 items passed, 372 s
   PASS  macros       7 of 7 items passed, 419 s
   PASS  bench        13 of 13 items passed, 431 s
   PASS  coverage     3 of 3 items passed, 657 s
   PASS  rtl          7 of 7 items passed, 853 s
   PASS  routing      6 of 6 items passed, 1080 s
   PASS  exceptions   3 of 3 items passed, 1103 s
   PASS  constrained  19 of 19 items passed, 1104 s
   PASS  clocks       10 of 10 items passed, 1104 s
   PASS  sdc          20 of 20 items passed, 1104 s
   PASS  gatesim      20 of 20 items passed, 1260 s
   PASS  drc          3 of 3 items passed, 1266 s
   PASS  power        3 of 3 items passed, 1364 s
   PASS  ir           2 of 2 items passed, 1447 s
   PASS  mutants      2 of 2 items passed, 1565 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsn_port-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, workload func (layout of commit 70f61ce, GDS of commit e63b494)
--------------------------------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 95 s
   PASS  electrical   13 of 13 items passed, 95 s
   OPEN  slack        41 of 42 items passed, 96 s
     fail setup/func/SS: -0.035862 ns (at least 0), mac_grant_ready[1] to u_mac_egress/g_slice[1].grant_valid_q$_DFF_P_/D; 16 of 9553 endpoints miss, by 0.3465 ns in all [open: pending row]
   PASS  corners      11 of 11 items passed, 99 s
   PASS  crossings    10 of 10 items passed, 115 s
   PASS  rtl          6 of 6 items passed, 119 s
   PASS  clocks       16 of 16 items passed, 364 s
   PASS  constrained  19 of 19 items passed, 376 s
   PASS  bench        14 of 14 items passed, 392 s
   PASS  exceptions   3 of 3 items passed, 395 s
   PASS  sdc          21 of 21 items passed, 417 s
   PASS  grid         7 of 7 items passed, 464 s
   PASS  coverage     3 of 3 items passed, 482 s
   PASS  power        4 of 4 items passed, 491 s
   PASS  gatesim      20 of 20 items passed, 495 s
   PASS  macros       7 of 7 items passed, 515 s
   PASS  routing      6 of 6 items passed, 622 s
   PASS  lvs          7 of 7 items passed, 858 s
   PASS  ir           2 of 2 items passed, 877 s
   PASS  mutants      2 of 2 items passed, 1495 s
   PASS  drc          3 of 3 items passed, 3336 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tropicbird_tsn-func (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Top, workload shift (same layout)
---------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 39 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 91 s
   PASS  electrical   13 of 13 items passed, 92 s
   OPEN  slack        41 of 42 items passed, 93 s
     fail setup/func/SS: -0.035862 ns (at least 0), mac_grant_ready[1] to u_mac_egress/g_slice[1].grant_valid_q$_DFF_P_/D; 16 of 9553 endpoints miss, by 0.3465 ns in all [open: pending row]
   PASS  corners      11 of 11 items passed, 94 s
   PASS  crossings    10 of 10 items passed, 94 s
   PASS  grid         7 of 7 items passed, 215 s
   PASS  clocks       16 of 16 items passed, 334 s
   PASS  exceptions   3 of 3 items passed, 384 s
   PASS  rtl          6 of 6 items passed, 394 s
   PASS  bench        14 of 14 items passed, 394 s
   PASS  constrained  19 of 19 items passed, 400 s
   PASS  sdc          21 of 21 items passed, 425 s
   PASS  macros       7 of 7 items passed, 440 s
   PASS  power        4 of 4 items passed, 482 s
   PASS  coverage     3 of 3 items passed, 506 s
   PASS  gatesim      20 of 20 items passed, 533 s
   PASS  routing      6 of 6 items passed, 670 s
   PASS  lvs          7 of 7 items passed, 882 s
   PASS  ir           2 of 2 items passed, 924 s
   PASS  mutants      2 of 2 items passed, 1733 s
   PASS  drc          3 of 3 items passed, 3589 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tropicbird_tsn-shift (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

CI, clean clone of commit e63b494 (37 min 37 s)
-----------------------------------------------

The clone had no lock folder beside it, so lock was not applicable there;
the whole runs above compared it.

.. code-block:: text

   steps: lock, ci-signoff-tsn_port, ci-signoff-tropicbird_tsn, place, early,
     check-floorplan, equiv, layout-tsn_port, layout-tropicbird_tsn, targets,
     targets-bad, reset-x, reset-x-bad, scan-sim-tsn_port,
     scan-sim-broken-tsn_port
   15 passed, 0 failed

Power of each SRAM (from ``power/instances.tsv``)
-------------------------------------------------

The table holds each instance's power from its Liberty view; ``macro_mw``
adds 3.83 mW to each SRAM in workload func and 0.27 mW in workload shift, as
signoff/tsn_port_func.toml and _shift.toml derive. The partition's figure
``macro_power_mw`` is the sum: 23.92 mW (func) and 2.43 mW (shift), so each
SRAM stands at 3.96 to 4.00 mW and 0.40 to 0.41 mW. At the top each
partition counts with the 51.48 mW (func) of its own run.

.. code-block:: text

   partition, workload func, Liberty power in W
   u_copy_a/u_gate.u_memory.u_macro           fakeram_256x64  total 0.000129
   u_copy_a/u_queue.u_store.u_bank0.u_macro   fakeram_256x64  total 0.000169
   u_copy_a/u_queue.u_store.u_bank1.u_macro   fakeram_256x64  total 0.000170
   u_copy_b/u_gate.u_memory.u_macro           fakeram_256x64  total 0.000129
   u_copy_b/u_queue.u_store.u_bank0.u_macro   fakeram_256x64  total 0.000169
   u_copy_b/u_queue.u_store.u_bank1.u_macro   fakeram_256x64  total 0.000171
   partition, workload shift
   u_copy_a/u_gate.u_memory.u_macro           fakeram_256x64  total 0.000133
   u_copy_a/u_queue.u_store.u_bank0.u_macro   fakeram_256x64  total 0.000137
   (the other four alike)
