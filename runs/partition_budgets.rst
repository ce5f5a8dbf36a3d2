Partition port budgets from the placed top
==========================================

Runs: placed ``cdu`` of 21:20 and 23:08 in the work tree that became commits
a70752a (RTL) and cf85f56 (flow), with the partition views written from the
placed ``cdu_bank``.

The first partition SDC split each boundary path evenly, 350 ps outside the
partition and the rest inside. The placed top showed two faults in that split.

.. code-block:: text

   u_bank3/lookup_timestamp[24]   arrival 602 ps, of which 165 ps is one INVx1
                                  driving a 17 fF partition input (16 queue flops)
   crossbar flop to far partition 120 ps clock to output + about 300 ps of wire

The partition's inputs fanned out to every queue entry straight from the pin,
so the top's driver saw the whole load. The flow now puts a buffer at every
port of both levels (0.83 fF at the pin), and the input budget outside the
partition became 450 ps.

The run of 23:08 measured the other direction. The worst partition output
reached the crossbar's verdict queue 540 ps after the pin, so the output
budget outside the partition became 600 ps.

.. list-table::
   :header-rows: 1

   * - Boundary
     - First budget outside
     - Measured in the top
     - Budget outside now
     - Left inside the partition
   * - Inputs
     - 350 ps
     - 402.5 ps (``u_bank3/lookup_port[1]``)
     - 450 ps
     - 760 ps
   * - Outputs
     - 350 ps
     - 540 ps
     - 600 ps
     - 610 ps

The partition met both at placement with +154.9 ps. The budgets are
estimates until the clock trees of both levels are built, because these runs
use ideal clocks, and the partition's views carry 262 ps of clock gate delay
as negative clock-to-output figures.
