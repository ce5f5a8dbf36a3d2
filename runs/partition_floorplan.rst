Partition floorplan at 50% utilization
======================================

Runs: bank-3 and top-5 (the old floorplan), bank-4 and top-6 (the new one),
all on the RTL of commit a70752a.

The plan sized each logic column of the partition at 36 um from an estimate of
24,000 cells. The partition has 8,744 placed cells, and bank-3 came out at
42.2% with the upper half of both columns empty. The requirements ask for a
near-square partition at 50%.

The floorplan script now keeps the height at the record SRAM plus room for the
pins and takes the width from the netlist's area:

.. code-block:: text

   (1,823 + 3,559) / 0.50 / 104.22 = 103.3 um core width
   (103.3 - 2 x 16.72 - 2 x 8.93) / 2 = 26.0 um per logic column

The two partitions of a row give back 2 x 20.04 um, which the top adds to its
west column (105 to 145 um), so the top keeps its die and aspect.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition core
     - 123.34 x 104.22 um
     - 103.30 x 104.22 um
   * - Partition utilization
     - 42.2%
     - 50.3%
   * - Partition WNS
     - +154.9 ps
     - +177.0 ps
   * - Top die, aspect
     - 380.0 x 256.8 um, 1.48
     - 379.9 x 256.8 um, 1.48
   * - Top utilization, partitions as macros
     - 66.4%
     - 57.6%
   * - Top WNS / TNS
     - -8.2 / -8.2 ps
     - +2.4 / 0 ps
   * - Worst arrival at a partition input
     - 402.5 ps
     - 332.4 ps
   * - Partition output to the crossbar's verdict queue
     - 527.1 ps
     - 497.2 ps

A run of the old flow files on the same RTL in a separate folder reproduced
the before column exactly, so the gain is the floorplan's. The shorter wires
to the partitions gave the top its last 10 ps. The logic still gathers at the
south pins, and the upper 40 um of each column stays nearly empty.
``make check-floorplan`` holds the new die and macro windows; the old targets
fail on the new layout.
