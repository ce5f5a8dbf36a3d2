Clock tree of the top against its targets
=========================================

The layout check now measures the targets as the specification derives them
(section Clock tree targets). On the routed top of run top-30 it gives:

.. code-block:: text

   level     corner item                  measured   target  result
   cdu_bank  ss     clk skew ps              84.4    <= 100  pass
   cdu_bank  ss     clk insertion ps        274.9    <= 400  pass
   cdu_bank  ff     clk skew ps              59.3    <= 100  pass
   cdu_bank  ff     clk insertion ps        167.9    <= 400  pass
   cdu       ss     clk skew ps             194.8    <= 100  FAIL
   cdu       ss     clk insertion ps        680.9    <= 400  FAIL
   cdu       ff     clk skew ps             121.4    <= 100  FAIL
   cdu       ff     clk insertion ps        420.8    <= 400  FAIL

Where the latency goes
----------------------

We broke the top's latency down by sink group at SS on the routed top-30
(arrivals midway between early and late, in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - Ungated registers
     - 3,512
     - 572.5
     - 593.8
     - 613.1
   * - Registers behind the 75 clock gates
     - 3,328
     - 555.5
     - 584.8
     - 605.7
   * - SRAM clock pins
     - 3
     - 484.9
     - 547.4
     - 583.1
   * - Partitions, pin plus midway latency inside
     - 4
     - 588.3
     - 606.7
     - 626.7

The registers themselves lie within 58 ps of each other. The skew comes from
three causes:

- The log SRAM's clock arrives 110 ps before the registers. The tree stage
  estimated 595.5 ps for it, with its buffer hung on a net 230 um away
  through a BUFx4 feed and a BUFx4 relay. Routed, that wire came out much
  faster than the tree's M5 estimate.
- The partitions' pins arrive 379 to 418 ps, where the tree stage estimated
  390 to 403 ps, for the same reason, so ``u_bank2``'s registers come 33 ps
  after the mean.
- The derates alone add about a tenth of the insertion delay to the skew
  (1.05 x late less 0.95 x early), 60 ps at 600 ps.

The insertion delay is long because every register is padded. A typical
ungated register's clock passes 18 buffers: the root buffer, five delay
buffers that the tree builder put ahead of the ungated tree to meet its
estimate of the gated branches (176 ps), the tree's own five levels, and
three to four more delay buffers that the balancing step adds up to the 98th
percentile of the leaves. Without that padding the ungated tree reaches its
registers in about 300 ps at SS, but the partitions' registers cannot come
before their pin's arrival plus 209 ps, and the clock gates' registers come
about 220 ps after the gate's own leaf, because each gate hangs on a leaf of
the ungated tree and drives a tree of its own.

Attempts
--------

Each attempt was judged at the tree stage on placement parasitics. The
figures use the layout check's definition, computed in the tree session. The
baseline is top-30's tree database measured the same way.

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew SS
     - Insertion SS
     - Skew FF
     - Insertion FF
     - Delay buffers
   * - top-30 (baseline)
     - 122.7
     - 681.0
     - 106.4
     - 435.3
     - 1,085
   * - 1: no builder delay buffers, late gates hung higher, strong feeds
     - 183.4
     - 603.9
     - 112.5
     - 373.1
     - 694
   * - 1b: as 1, small feeds and strong relays
     - 229.0
     - 670.6
     - 138.2
     - 412.5
     - 921

Attempt 1 took the tree builder's latency balancing out
(``-no_insertion_delay``), hung each clock gate whose registers came more
than 15 ps late on an earlier net of the ungated tree by a feed and a relay
buffer, and fed the partitions' pins with the strongest buffer. The ungated
registers came to 452 to 480 ps, 125 ps earlier, but 18 of the 38 gates that
were hung higher stayed more than 15 ps over the target, and the ports'
16-register store gates ended 90 ps after the ungated registers. The feeds of the partitions, strong buffers on the trunk's
nets, slowed everything below those nets after the balancing had measured
them. With small feeds (1b) fewer gates could be moved and the spread grew.
Neither attempt went on to global routing.

Attempt 2 keeps top-30's tree and takes on the largest cause at routing, the
long macro feeds whose routed delay differs from the tree's estimate: the
relay that drives the long half of each macro's clock wire is a BUFx12 in
place of a BUFx4. Its tree stage before repair is within 1 ps of top-30's
(setup -169.0 against -168.2 ps, hold at FF -71.1 against -70.3 ps).

Judged at global route, on the router's parasitics estimate for the same
placement (top-30's tree against attempt 2, run t2 of the tree and global
route only):

.. list-table::
   :header-rows: 1

   * - Global route
     - top-30
     - Attempt 2
   * - Setup at SS
     - +10.9 ps
     - +24.3 ps
   * - Hold at SS and FF
     - -7.0 and -5.7 ps
     - -3.5 and -4.9 ps
   * - SRAM clock pins at SS
     - 244.9 to 348.0 ps
     - 328.5 to 441.0 ps
   * - Registers at SS
     - 397.0 to 510.6 ps
     - 380.0 to 488.0 ps
   * - Skew at SS and FF
     - 312.8 and 179.5 ps
     - 209.9 and 118.5 ps
   * - Insertion at SS and FF
     - 565.0 and 322.4 ps
     - 533.9 and 317.0 ps
   * - Hold buffers at the tree stage
     - 3,775
     - 3,652

The global router's estimate puts every arrival lower than extraction does,
so only the comparison counts here. The strong relay brings the SRAMs' clocks
90 ps closer to the registers, and the partitions 10 to 30 ps, and the tree
stage is otherwise unchanged. Attempt 2 is taken into the flow. Both targets
stay missed by this estimate, the skew by the register spread and the
derates, and the insertion by the partitions' inner latency, so the routed
result of the next clean run decides what stands in ``signoff/pending``.

Routed with attempt 2
---------------------

Run top-32 (``runs/release_fixes.rst``) routed attempt 2's tree on the top
with the fix of design review B4 and B5, so its netlist and placement differ
from top-30's. The layout check on it:

.. code-block:: text

   cdu       ss     clk skew ps             167.6    <= 100  FAIL
   cdu       ss     clk insertion ps        745.6    <= 400  FAIL
   cdu       ff     clk skew ps             103.2    <= 100  FAIL
   cdu       ff     clk insertion ps        457.6    <= 400  FAIL

The skew fell by 27 ps at SS and 18 ps at FF against top-30, but the
insertion delay grew by 65 and 37 ps.

Where top-32's insertion went
-----------------------------

We broke both routed tops down again by sink group, with late arrivals from
the sign-off SPEF, as the layout check takes them (ps):

.. code-block:: text

   group                  sinks   top-30 SS latest   top-32 SS latest   top-30 FF   top-32 FF
   ungated registers       3512        651.2              745.6            413.9       455.2
   gated registers         3328        644.5              732.2            394.3       457.6
   SRAM clock pins            3        617.8              686.2            382.2       413.0
   partition pins             4        442.0              478.1            270.1       301.4
   pins + inner latency       4        680.9              716.9            420.8       452.0

In top-30 the partitions set the insertion figure (``u_bank2``). In top-32
the top's own registers overtake them. The chain to the latest ungated
register compares as follows at SS:

.. code-block:: text

   segment                        top-30   top-32
   clock port and its buffer        51.9     50.1
   tree builder's delay buffers    185.7    270.4   (5 BUFx8, now 8)
   ungated tree, 8 stages          286.4    285.6
   balancing buffers (cts_top)     123.6    135.7   (4, now 5)
   pin wire                          3.2      4.1
   total                           651.2    745.6

The wires are unchanged (about 91 to 96 ps of each chain). The growth lies
in the tree builder's latency balancing, which put 69 delay buffers on
``clk`` in top-32 against 38 in top-30 (CTS-0036 in the tree log). Every
ungated register now passes eight of them ahead of the tree. The fix of B4
and B5 moved the gated units' registers apart in placement (the append
registers now span 120 to 231 um in x against 119 to 152 um, and the
lookup stages' registers 12 to 140 um in y against 17 to 37 um). The
builder then estimates the gated branches later and delays the ungated
tree to meet them. This is inferred from the counts and the spans above.
The builder's own per-branch estimates were not read. The balancing step
of ``flow/cdu/cts_top.tcl`` then takes its target from the 98th percentile
of the leaves, which rose from 607.6 to 683.5 ps, and the partitions' and
SRAMs' taps follow it. The stronger relays made the macro feeds faster
(``u_bank2``'s feed, relay and buffer from 198.7 to 114.8 ps), but the taps
were moved later to meet the higher target.

The breakdown also found the tree's root buffer to be a BUFx8. The tree
stage passes the last entry of the clock buffer list as the root buffer,
and the list is sorted by name, so BUFx8 comes last, not the strongest
cell. On top-32 the root stage takes 74.1 ps at SS. It is not on the
ungated registers' path, so it does not set the SS figure, but it is on the
partitions' and the clock gates' paths. This is design review finding V7.

Both targets stay missed after the two attempts recorded here. The release
build top-33 has top-32's tree, and the layout check gives on it:

.. code-block:: text

   cdu       ss     clk skew ps                           167.7             <= 100  FAIL
   cdu       ss     clk insertion ps                      745.5             <= 400  FAIL
   cdu       ff     clk skew ps                           103.2             <= 100  FAIL
   cdu       ff     clk insertion ps                      457.6             <= 400  FAIL

Both stand in ``signoff/pending`` with these figures. The same skew costs
the top its setup (``release_1_0.rst``).

The top of the B10 fix
----------------------

The routed top of run top-37t (``runs/overflow_engine_fix.rst``) reads
205.7 ps of skew at SS and 117.8 ps at FF in the layout check, and its
insertion delay 735.8 ps and 456.9 ps. We broke it down by sink group again,
at SS from the sign-off SPEF (ps):

.. code-block:: text

   group                  sinks   earliest early   latest late
   ungated registers       3526        564.9          684.3
   gated registers         3504        534.9          735.8
   SRAM clock pins            3        530.1          653.5
   partitions, midway         4        614.4          697.5

Three branches set the figure, and each one is estimated well at the tree
stage and comes out differently once routed:

- The log SRAM's clock is the earliest sink (530.1 ps). Its feed and relay
  wires run 53 um on M6 and 108 um on M7, where the tree stage estimates
  them on M5, and each came out about a quarter faster. Its pin arrives 55 ps
  earlier than the tree stage's estimate of 584.9 ps.
- The latest sinks are 16 probe registers of bank 0 in the south band
  (735.8 ps). The tree builder left their leaf buffer at its H-tree point in
  the channel, 165 um away, and the tree's long-wire repair put two
  repeaters on the wire, so the leaf step of ``flow/cts.tcl``, which moves a
  leaf that drives registers directly, did not see it. The wire goes round
  bank 0 and came out 20 ps later than estimated.
- The crossbar's verdict and lookup gates hang on a leaf in the channel
  between the banks, behind three delay buffers of the tree stage's
  balancing. That feed is routed round the partitions (253 um of wire for a
  net whose pins span 70 um) and came out 36 ps later than estimated, so
  these gates' registers end 20 to 30 ps after the ungated ones.

The derates add about 80 ps of the 205.7 ps by themselves (1.05 x late less
0.95 x early at 600 to 700 ps).

Attempt 3: balance on the routed arrivals
-----------------------------------------

Attempts 1 and 2 worked at the tree stage on placement estimates, and the
three branches above show that those estimates, not the tree's structure,
now set the skew. Attempt 3 therefore balances the routed clock in the ECO,
on its extracted parasitics, before hold repair (``flow/eco_clock_balance.tcl``,
commit 3bdf81d). Each step takes the latest and the earliest sink at each
corner and tries a change at each pin on its clock path up to its clock
gate. A late branch takes its clock from an earlier net of the same clock
within 15 um, which also bypasses the delay buffers ahead of it, and an
early one gets a BUFx4 ahead of it. A change is judged as a shift of every
sink below the pin, and the best one is made only if it narrows the skew at
one corner and widens it at neither. It is undone if it then reads worse or
takes setup below the ECO's 20 ps margin.

On the ECO of top-37's routed database, stopped before its detailed route,
the step made 13 changes. Each read exactly as predicted:

.. code-block:: text

   eco_clock_balance: routed skew 205.2 ps at SS and 117.6 ps at FF over 7037 sinks, setup floor 20.0 ps, delay buffer 24.9 28.1 14.6 16.4
   eco_clock_balance: advance at wire9500/A, skew 184.4 ps at SS and 113.4 ps at FF, 184.4 and 113.4 expected
   eco_clock_balance: advance at u_crossbar.g_lookup\[2\].u_lookup_gate.u_icg/CLK, skew 184.4 ps at SS and 102.9 ps at FF, 184.4 and 102.9 expected
   eco_clock_balance: delay at cts_top_u_task_table_u_log_u_macro_clk_feed/A, skew 180.1 ps at SS and 98.6 ps at FF, 180.1 and 98.6 expected
   ...
   eco_clock_balance: delay at clkbuf_2_2_0_u_task_table.u_write_gate.gated_clk_split_7/A, skew 150.6 ps at SS and 97.3 ps at FF, 150.6 and 97.3 expected
   eco_clock_balance: 6 branches moved to an earlier net, 7 delay buffers
   eco_buffers: clock balanced, setup 29.9 ps, hold -41.0 ps, 1 slew and 0 capacitance misses

A net that a change touches is timed on a placement estimate from then on,
which for a long clock wire is as far from the routed delay as the tree
stage's. The step therefore connects no branch to a net whose pins span more
than 40 um and puts no delay buffer on one. The net that a moved branch
leaves is estimated too, and only the routed result shows what that costs.

Hold repair took more setup after the balance than before it. The input
``task_report_ready`` reaches the walker's ``task_report_valid`` with
-10.0 ps of hold on the routed top, with or without the balance. Hold repair
buffers such a path at the port and then times the input's net on its pins
alone (run top-27), so every path from the input pays more than it
estimates. Without the balance that took the register port's clock gate
from +57.1 to +21.8 ps of setup, as estimated, and with it to -11.4 ps. Hold
repair therefore now leaves the paths from the inputs to the ECO's endpoint
step, which puts a buffer at the endpoint alone (commit 7a4f415). With the
balance, the same stage then read +29.9 ps of setup after hold repair and
after the endpoint rounds, with hold at its 10 ps margin.

A run of that ECO through its detailed route on the same routed database
(run top-38b) added 1,138 new or resized cells and sent 2,173 nets to the
router, against 933 cells and 1,773 nets in top-38's ECO. Its endpoint step
put 269 hold buffers, against 157. The run ran
beside top-38's sign-off and was killed by the kernel for want of memory in
the first pass of its detailed route. It was not run again, so neither the
balance's routed skew nor its routed setup and hold are measured. The next
clean build of the flow gives them, and until then the skew stays listed
with top-38's figures.
