Trial synthesis of cdu_bank and the queue depth
===============================================

Run: Yosys on the first complete ``cdu_bank`` RTL (commit bc91da2 and its
parent), each depth synthesized alone with the ASAP7 RVT and LVT slow-corner
Liberty, before scan insertion. Commit bc91da2 set the result.

The plan asks for ``REQ_QUEUE_DEPTH`` between 2 and 8, chosen to come nearest
to 24,000 cells per partition.

.. list-table::
   :header-rows: 1

   * - ``REQ_QUEUE_DEPTH``
     - Cells
     - Area (um2)
     - Flip-flops
     - Clock gates
   * - 2
     - 4,322
     - 688
     - 1,191
     - 14
   * - 4
     - 5,296
     - 933
     - 1,871
     - 22
   * - 8
     - 7,489
     - 1,451
     - 3,231
     - 38

Every depth lands far below the plan. The flip-flops of the queues are most of
the partition, and the lookup loop itself is only about 1,500 cells. We set
the depth to 8, the nearest to the plan, and corrected the planned size in the
specification rather than add logic. The flow's synthesis of the depth-8 RTL
gave 8,811 cells (8,057 logic, 3,234 flip-flops) once scan flops and port
buffers were in.

The peak rate does not depend on the depth. The bench's workload run gave
2,000 lookups per 1,000 cycles at depth 4 and again at depth 8.
