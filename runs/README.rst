Runs
====

One row for each run that decided something. Setup slack is at the slow
corner and hold the worst of the slow and fast corners; hold, overflow and DRC
are blank until the stage that gives them. Each record tells the cause, the fix and the figures
before and after.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - First synthesis and the queue count (16 queues)
     - tsn_port
     - synthesis
     - -60 (estimate)
     -
     -
     -
     -
     - 16,139
     - 80,437
   * - First synthesis and the queue count (8 queues)
     - tsn_port
     - synthesis
     - 0 (estimate)
     -
     -
     -
     -
     - 8,672
     - 58,218
   * - First placement of both levels (16 queues)
     - tsn_port
     - placement
     - -141.5
     - -60,010
     -
     -
     -
     -
     - 88,303
   * - First placement of both levels (8 queues)
     - tsn_port
     - placement
     - +0.9
     - 0
     -
     -
     -
     -
     - 63,728
   * - First placement of both levels
     - tropicbird_tsn
     - placement
     - -2,516.9
     - -245,483
     -
     -
     -
     -
     - 29,236
   * - Band slices and fences
     - tsn_port
     - placement
     - -1.1
     - -1.1
     -
     -
     -
     -
     - 63,214
   * - Band slices and fences
     - tropicbird_tsn
     - placement
     - +4.8
     - 0
     -
     -
     -
     -
     - 20,533
   * - Partition routed to GDS and its first whole sign-off run
     - tsn_port
     - sign-off (routed)
     - +2.8
     - 0
     - +5.3
     - 0
     - 0
     - 10,876
     - 70,035
   * - Partition routed to GDS (current layout, trial tree at the top)
     - tropicbird_tsn
     - clock tree
     - -118.8
     - -10,100
     - +0.8
     -
     -
     -
     - 28,015
   * - Top placement with the scan ports bounded to the shift share
     - tropicbird_tsn
     - placement
     - -14.6
     - -14.6
     -
     -
     -
     -
     - 19,715
   * - Partition clock tree, routed ECO and a passing sign-off run
     - tsn_port
     - sign-off (routed)
     - +12.6
     - 0
     - +10.0
     - 0
     - 0
     - 10,208
     - 65,744
   * - Top routed: clock sinks aligned against sign-off's extraction
     - tropicbird_tsn
     - ECO (routed)
     - -77.4
     - -2,730
     - +7.8
     - 5
     - 0
     - 3,613
     - 29,258
   * - Top sign-off, workloads func and shift
     - tropicbird_tsn
     - sign-off (routed)
     - -83.6
     - -3,280
     - -79.3 (shift)
     - 5
     - 4,830 (M4.W.3, inside the partitions)
     - 3,637
     - 29,509
   * - Partition at 63 %, clock pin at the north centre, one-row SRAM vias
     - tsn_port
     - sign-off (routed)
     - +15.6
     - 0
     - +10.3
     - 0
     - 0
     - 10,211
     - 65,973
   * - Top clock from the north centre, grid from the current
     - tropicbird_tsn
     - sign-off (routed)
     - -35.9
     - -347
     - +3.7
     - 14 edges at the adjusted capacity
     - 0 (509 windows)
     - 3,633
     - 28,980
   * - Release 1.0 (``make signoff`` from a clean checkout)
     - tsn_port
     - sign-off (routed, ``--release``)
     - +15.6
     - 0
     - +10.3
     - 0
     - 0 (52 windows)
     - 10,211
     - 65,973
   * - Release 1.0 (``make signoff`` from a clean checkout)
     - tropicbird_tsn
     - sign-off (routed, ``--release``)
     - -35.9
     - -347
     - +3.7
     - 14 edges at the adjusted capacity
     - 0 (509 windows)
     - 3,633
     - 28,980
   * - Port path trim at the top (``slack,clocks`` in both workloads)
     - tropicbird_tsn
     - sign-off timing (routed, trimmed)
     - +11.4
     - 0
     - +3.9
     - 4 edges at the adjusted capacity
     - not run
     - 3,597
     - 28,410
   * - Release 1.1 (``make signoff`` from a clean checkout)
     - tsn_port
     - sign-off (routed, ``--release``)
     - +15.6
     - 0
     - +10.3
     - 0
     - 0 (52 windows)
     - 10,211
     - 65,973
   * - Release 1.1 (``make signoff`` from a clean checkout)
     - tropicbird_tsn
     - sign-off (routed, trimmed, ``--release``)
     - +11.4
     - 0
     - +3.9
     - 4 edges at the adjusted capacity
     - 0 (509 windows)
     - 3,597
     - 28,410
   * - DRC over more windows (release draw and seeds 1 to 18)
     - tsn_port
     - sign-off DRC (release 1.1 layout)
     -
     -
     -
     -
     - 0 (210 of 260 windows)
     - 10,211
     - 65,973
   * - DRC over more windows (release draw and seeds 1 to 6)
     - tropicbird_tsn
     - sign-off DRC (release 1.1 layout)
     -
     -
     -
     -
     - 0 (1,664 of 2,542 windows)
     - 3,597
     - 28,410
   * - Release 1.2 candidate: functional ECO, partition sign-off (commit cc434be)
     - tsn_port
     - sign-off, func and shift (ECO'd layout)
     - +4.0
     - 0
     - +10.3
     -
     - 0 (56 of the ECO's 96 windows, three draws)
     - 10,216
     - 66,018
   * - Release 1.2 from the RTL, development layout (commit 29fd416; record r18)
     - tsn_port
     - routed ECO (flow's summary)
     - +11.7
     - 0
     - +10.6
     -
     - 0 (router)
     - 10,208
     - 66,200
   * - Release 1.2 from the RTL, development layout (commit 29fd416; record r18)
     - tropicbird_tsn
     - port path trim (flow's summary)
     - +4.2
     - 0
     - +4.4
     -
     - 0 (router)
     -
     - 27,551
   * - Release 1.2 mended RTL, first layout, outline derived at 63 % (record r19)
     - tropicbird_tsn
     - port path trim (flow's summary)
     - -0.6
     -
     - -12.9
     -
     - 2 (router)
     -
     - 27,172
   * - Release 1.2 mended RTL, release 1.1's core (record r19)
     - tropicbird_tsn
     - port path trim (flow's summary)
     - -596.1
     -
     - -11.2
     -
     - 0 (router)
     -
     -
   * - Release 1.2 mended RTL, held core (commit f86dae5; record r19)
     - tsn_port
     - routed ECO (flow's summary); sign-off checks with ``--only``
     - +13.6 (sign-off +15.7)
     - 0
     - +10.1 (sign-off +10.1)
     -
     - 0 (router)
     - 10,383
     - 67,521
   * - Release 1.2 mended RTL, held core (commit f86dae5; record r19)
     - tropicbird_tsn
     - port path trim (flow's summary); sign-off slack with ``--only``
     - +0.2 (sign-off -0.03, shift run)
     -
     - +0.6
     -
     - 0 (router)
     -
     - 27,939
   * - Release 1.2 mended RTL, trim hold margin 1.5 ps (commit b6cf89d; record r19)
     - tropicbird_tsn
     - port path trim (flow's summary); sign-off slack with ``--only``
     - +1.2 (sign-off +9.1)
     -
     - +0.6 (sign-off +0.6)
     -
     - 0 (router)
     -
     -
   * - Release 1.2 mended RTL without the walker's carry (commit 6ae5f85; record r19)
     - tsn_port
     - routed ECO (flow's summary)
     - +13.4
     - 0
     - +10.1
     -
     - 0 (router)
     - 10,137
     - 65,244
   * - Release 1.2 mended RTL without the walker's carry (commit 6ae5f85; record r19)
     - tropicbird_tsn
     - port path trim (flow's summary)
     - +10.3
     -
     - +1.5
     -
     - 0 (router)
     -
     - 26,548
   * - Release 1.2 with short runs and the walker's carry (commit f0da724; record r20)
     - tsn_port
     - routed ECO (flow's summary); sign-off slack in the run of commit 3394bc7
     - +13.8 (sign-off +19.5)
     - 0
     - +10.2 (sign-off +5.6)
     -
     - 0 (router)
     - 10,428
     - 67,005
   * - Release 1.2 with short runs and the walker's carry (commit f0da724; record r20)
     - tropicbird_tsn
     - port path trim (flow's summary); sign-off slack with ``--only``
     - +1.3 (sign-off +2.7)
     -
     - +1.0 (sign-off +1.5)
     -
     - 0 (router)
     - 3,591
     - 27,638
   * - Release 1.2, the grid without vias beside an SRAM's pins (commit 86ee560; record r21)
     - tsn_port
     - release run, sign-off (flow's summary after the routed ECO +13.8 / +10.2)
     - +19.5
     - 0
     - +5.6
     -
     - 0 (52 of 260 windows)
     - 10,428
     - 67,005
   * - Release 1.2, the grid without vias beside an SRAM's pins (commit 86ee560; record r21)
     - tropicbird_tsn
     - release run, sign-off (flow's summary after the port path trim +1.3 / +1.0)
     - +2.7
     - 0
     - +1.5
     -
     - 0 (515 of 2,573 windows)
     - 3,591
     - 27,638
   * - Two short runs in a row, candidate mend of the gate executor held in registers of its own (record r22)
     - tsn_port
     - synthesis and floorplan estimate, 65.0% of the held core (refused)
     -
     -
     -
     -
     -
     - 9,015.5 (synthesized)
     - 61,867 (synthesized)
