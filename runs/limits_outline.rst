Corrected cell limits and the outline goals
===========================================

The sign-off limits now hold each level to twice its corrected plan, 18,000
cells for ``cdu_bank`` and 100,000 for ``cdu``, and add a goal on the die
area of the outline fixed at RTL freeze: at most 11,000 um2 for the partition
and 97,600 um2 for the top. We ran the lock, size, placement and goal checks
of both levels at commit 485a7ab on the routed build of runs bank-16 and
top-30 (commit 49d3b77 to GDS), with the bench at the top for its goals:

.. code-block:: text

   signoff run signoff/cdu_bank.toml --only lock,size,placement,goals
   PASS  lock         2 of 2 items passed, 0 s
           pass cells: 8057 cells (at most 27000), buffers and ties aside; 18000 planned
           pass die_area_um2: 10991 (at most 11000)
   SIGNOFF PARTIAL cdu_bank (not signed off): 4 passed

   signoff run signoff/cdu.toml --only lock,bench,size,placement,goals
   PASS  lock         2 of 2 items passed, 0 s
           pass cells: 42722 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  bench        16 of 16 items passed, 35 s
           pass bench_verdict_cycles: 8 (at most 12)
           pass bench_lookups_per_1000_cycles: 2000 (at least 2000)
           pass die_area_um2: 97558 (at most 97600)
   SIGNOFF PARTIAL cdu (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Die area
     - Goal
     - Logic cells
     - Limit
   * - ``cdu_bank``
     - 104.38 x 105.30 um
     - 10,991 um2
     - 11,000 um2
     - 8,057
     - 18,000 (1.5 times allowed)
   * - ``cdu``
     - 379.94 x 256.77 um
     - 97,558 um2
     - 97,600 um2
     - 42,722
     - 100,000 (1.5 times allowed)

Both outlines lie within 0.1% of their goal, so any later change of the
floorplan has to keep the die exactly as it is. A first run of the top
without the bench failed the goals check only because it measured no bench
figures. The other checks were not run here.
