Runs
====

Each row is one flow run that reached placement. All are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 40 ps setup uncertainty, scan flops and clock
gates in, and ideal clocks. No run has reached clock tree synthesis or
routing yet, so hold, global-route overflow and DRC are not measured. The
SRAM timing rests on the fakeram models' single typical view, so every slack
here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - bank-1 (20:20)
     - work tree, depth 4
     - ``cdu_bank``
     - placed
     - +247.6
     - 0
     - not run
     - not run
     - not run
     - 6,795
     - 37.2%
   * - bank-2 (21:25)
     - work tree, port buffers, 450 ps budgets
     - ``cdu_bank``
     - placed
     - +162.0
     - 0
     - not run
     - not run
     - not run
     - 7,035
     - 37.5%
   * - bank-3 (23:30)
     - RTL bc91da2 (depth 8), flow cf85f56
     - ``cdu_bank``
     - placed
     - +154.9
     - 0
     - not run
     - not run
     - not run
     - 8,811
     - 42.2%
   * - top-1 (20:50)
     - work tree, first top RTL
     - ``cdu``
     - global placement
     - -1,075
     - -415,000
     - not run
     - not run
     - not run
     - about 50,000
     - 67.0%
   * - top-2 (21:10)
     - work tree, all RVT
     - ``cdu``
     - placed
     - -268.9
     - -104,300
     - not run
     - not run
     - not run
     - 54,115
     - 67.0%
   * - top-3 (21:45)
     - work tree, LVT units
     - ``cdu``
     - placed
     - -156.4
     - -21,200
     - not run
     - not run
     - not run
     - 47,155 logic
     - 67.0%
   * - top-4 (22:37)
     - work tree, RVT mapping retyped to LVT
     - ``cdu``
     - placed
     - -76.0
     - -14,700
     - not run
     - not run
     - not run
     - 53,470
     - 67.0%
   * - top-5 (23:30)
     - RTL a70752a, flow cf85f56
     - ``cdu``
     - placed
     - -8.2
     - -8.2
     - not run
     - not run
     - not run
     - 46,972
     - 66.4%
   * - bank-4 (23:42)
     - RTL a70752a, flow 05457df (26 um columns)
     - ``cdu_bank``
     - placed
     - +177.0
     - 0
     - not run
     - not run
     - not run
     - 8,744
     - 50.3%
   * - top-6 (00:01)
     - RTL a70752a, flow 05457df (145 um west column)
     - ``cdu``
     - placed
     - +2.4
     - 0
     - not run
     - not run
     - not run
     - 46,772
     - 57.6%

Utilization counts cells, taps and macros over the core; at the top the
partitions count as macros. The cell counts are placed cells, except where a
row says logic.

Records
-------

* ``queue_depth.rst``: trial synthesis of the partition and the choice of
  ``REQ_QUEUE_DEPTH``.
* ``protocol_model.rst``: the Murphi runs and the three rules they changed.
* ``partition_budgets.rst``: the partition's port budgets, measured in the
  placed top.
* ``top_timing.rst``: the top's placement timing, from -1,075 ps to -8.2 ps.
* ``partition_floorplan.rst``: the partition narrowed to 50% utilization.

Pictures: ``cdu_bank_placed.png`` (bank-4) and ``cdu_placed.png`` (top-6),
drawn by ``flow/image.py`` from the placed databases. Orange cells are LVT,
blue RVT, red pins, grey boxes macros or partitions, hatched bands the M6 tracks kept
free for the top.
