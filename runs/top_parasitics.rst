Setup lost between global and detailed routing, and the ECO's estimates (run top-14)
=====================================================================================

Run top-14's top read -5.4 ps of setup at global route and -91.3 ps once
routed and extracted, on the same cells. We compared the two on its
databases (``5_1_grt.odb`` routed globally again as the flow does, against
``5_route.odb`` with its OpenRCX parasitics). Both baselines were reproduced
exactly. The worst routed path, ``u_crossbar.g_verdict[1].entry[44]`` to
``u_crossbar.g_verdict[0].count[2]``, had +34.0 ps in the global-route
estimate, so it lost 125 ps.

Where the worst path lost its time
----------------------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - ps
   * - coupling capacitance on three long nets in the channels
       (``append_grant[0]``, M6 and M7, 195 um; ``net6715``, M5, 119 um;
       ``u_task_table.append_load``, M6), C 35 to 39% over the estimate
     - -116 (wire -60, the cells they load -56)
   * - vias of the detailed route on M4 and M6 nets, R 23 to 33% over
     - -15
   * - short nets with less C than estimated
     - +16
   * - clock: launch 22.0 ps later, capture 11.9 ps later, on long delay-chain
       nets such as ``delaynet_23_clk`` (44 to 61 fF)
     - -10
   * - setup time and pessimism removal
     - -1

The routes themselves hardly changed. Over the 52 nets of 20 um or more on
the 20 worst paths, the routed length is 1.013 times the global route's, and
the layers match (``append_grant[0]`` has 80 um on M6 and 114 um on M7 in
both). The kit's resistance is never below the extraction's.

A fit of every routed signal net (14,242 nets) gives the extracted R and C per
unit length against the kit's estimate values:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - R, extracted / kit
     - 0.64
     - 0.86
     - 0.89
     - 0.98
     - 1.00
     - 1.00
   * - C, extracted / kit
     - 0.93
     - 1.02
     - 1.07
     - 1.12
     - 1.14
     - 1.37

With the kit's R and the fitted C, the global-route estimate of the same
database reads -44.3 ps (worst path -42.9 ps), and the mean error over the 20
worst paths falls from 83 to 54 ps. The rest is coupling inside particular
bundles, which no per-layer value follows. A flat 1.3 on the C of M4 to M7
matched the worst path but put ``bank_probe_timestamp[54]`` at -119 ps, where
it is -7.7 ps routed. The tree's non-default rules are defined in the
database, but no routed clock net carries one, so the long delay-chain nets
take coupling too. None of these changes has been through a route yet.

The ECO's buffer round on the same top
--------------------------------------

The buffer round of the ECO stage (hold and slew repair on the routed
parasitics, then a fresh detailed route) had taken this top's setup from
-91.3 to -156.2 ps. The resizer had no parasitics source of its own there
(EST-0027), so every net it changed was timed with no wire. Slew repair put a
BUFx2 on a route that came out at 52 fF (``wire16548``, 183 ps of cell and
wire delay once routed). Commit 3edccf2 keeps the routed parasitics on every
net that they name, estimates the changed nets from placement, and repairs
setup, with a margin of 20 ps, before hold.

.. list-table::
   :header-rows: 1

   * - Top-14 through the buffer round
     - Setup SS (ps)
     - Hold (ps)
     - Slew misses
   * - routed, before the round
     - -91.3
     - -32.9
     - 407
   * - round of f7b137f, routed and extracted, after 40 LVT swaps
     - -115.8
     - -1.6
     - not read
   * - round of 3edccf2, as estimated before the detailed route
     - -14.3
     - +10.0
     - 29
   * - round of 3edccf2, routed and extracted, after 58 LVT swaps
     - -109.5
     - -1.8
     - 143 pins in the stage's report

The estimate still misses by about 95 ps. The worst routed path now runs
through another of the round's wire buffers (``wire16473``, a BUFx12 on
``append_grant[0]``'s 50 fF), whose far load arrives 250 ps late. The
placement estimate of a split net leaves out the coupling shown above. Taking
the estimate from the global routes instead stopped the resizer with RSZ-0074
(a net whose global route reached one of its 26 pins), so that was left out.

A trial of fixes to global route
--------------------------------

Run top-16 rebuilt the top by ``make cdu-grt`` at six threads, in a clone of
commit f7b137f with four changes that are not committed: the register port's
pins kept below ``u_bank3`` (above the south band they were reached only
along the east edge, so ``reg_addr[2]`` took 500 um of wire for 22 um), the
fitted layer capacitance above for the global route's estimates, setup repair
at global route, and the tree's non-default rule on its upper half. Its
partition was rebuilt from the same flow and equals bank-9.

.. list-table::
   :header-rows: 1

   * - Global route, SS setup / SS hold / FF hold (ps)
     - Top-15 (flow of 3edccf2)
     - Top-16 (trial)
   * - after the tree stage
     - +1.6 / +14.1 / +7.3
     - -83.0 / -8.0 / -33.8
   * - after global route
     - -21.0 / -30.3 / -16.3
     - -50.1 / -19.0 / -19.7 (after setup repair from -107.9)

The trial's tree stage ended 83 ps short on an input port path
(``task_report_ready`` to the clock gate ``u_reg_port.u_abort_gate``), and
its global route stands on the more pessimistic capacitance, so the two
columns are not timed alike. It was not routed, and its changes were not
adopted.

The database analysis ran in OpenSTA and Python on the run's files. The ECO
trials ran the stage's scripts on a copy of top-14's routed database, outside
``make``.
