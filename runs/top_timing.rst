Placement timing of the top level
=================================

Runs: ``make cdu-place`` on the work tree at the times below; the last one is
on the RTL of commit a70752a and the flow of commit cf85f56. Slow corner, 5%
OCV, 40 ps setup uncertainty, scan flops and clock gates in, ideal clocks.

The first placed top missed the clock by over a nanosecond before repair, on
one-cycle paths through the verdict queues and the log append.

.. code-block:: text

   -1,075 ps  u_crossbar.g_verdict[1].read_pointer[0] -> g_port[1].u_port.core_verdict_data[1]
              33 cells: verdict queue head mux, first-touch test, append grant,
              port verdict store bypass, output register, all in one cycle

The RTL was restructured in three rounds, and the flow's Vt policy in two.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
     - Logic cells
   * - 21:10
     - all RVT, after a first RTL round on the verdict path
     - -268.9 ps
     - -104.3 ns
     - 44,288
   * - 21:45
     - core-clock units mapped in LVT
     - -156.4 ps
     - -21.2 ns
     - 47,155
   * - 22:37
     - units mapped in RVT and retyped to LVT; newer RTL
     - -76.0 ps
     - -14.7 ns
     - 47,863
   * - 23:30
     - log count read ahead, one-hot selects, counts updated once
     - -8.2 ps
     - -8.2 ps
     - 43,480

ABC maps into LVT with about 2,900 more cells than into RVT, so synthesis maps
everything in RVT and then swaps the cells of ``cdu_bank_lookup`` and the top's
core-clock units to their LVT twins. The register port stays RVT.

The remaining path ends on ``u_abort_walker.log_total[3]``:

.. code-block:: text

   Startpoint: u_crossbar.g_verdict[1].read_select[0]
   Endpoint:   u_abort_walker.log_total[3]
                                 -8.2   slack (VIOLATED)

``log_total`` loads only while the walker owns the log-count read, so the
path from the verdict queue heads cannot carry a transition that the register
takes. It is left as a miss rather than cut with an exception, because a
false path needs a proof or an assertion that we do not have yet. Giving the
walker its own read met it at synthesis with +179.7 ps but raised the logic
cells to 44,950, against 45,000 allowed.

The top has 43,480 logic cells against the plan's 15,000. Most of it is the
per-task state of 256 tasks in flip-flops, read 256 ways by four ports, the
begin check and the walker, and the 256-bit pending set, which takes twelve
victims a cycle. The specification's cell plan is corrected to these figures.
