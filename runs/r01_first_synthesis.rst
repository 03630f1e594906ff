First synthesis and the queue count
===================================

Run: synthesis of ``tsn_port`` at the slow corner, registers kept and both
copies as separate hierarchies, on the RTL of commit 975160e with
``NUM_QUEUES`` at 16 and then at 8 (the commit's value).

The specification plans 32,000 cells per partition and accepts 8 to 20 queues.
The first synthesis at 16 queues gave far more:

.. list-table::
   :header-rows: 1

   * - ``NUM_QUEUES``
     - cells
     - registers
     - cell area (um2)
     - estimated slack at 800 ps
   * - 16
     - 80,437
     - 19,209
     - 16,139
     - -60 ps
   * - 8
     - 58,218
     - 13,977
     - 8,672
     - 0 ps

Each copy at 16 queues held about 40,000 cells: the gate executor about
12,600, the queue manager about 12,500 and the credit shaper about 9,600.
Per queue, the head cache (81 bits with its load multiplexer), the credit
and its four 24-bit settings, and the executor's close distances dominate.
Registers are kept by the synthesis policy, because two equal copies are
otherwise merged and the comparator becomes a constant.

Decision: ``NUM_QUEUES`` is 8, the accepted value nearest to 32,000 cells.
A partition is still about 1.8 times its estimate, so the planned size is
corrected in the specification, not padded or cut. At 16 queues the
partition would also pass the locked ceiling of 64,000 cells.
