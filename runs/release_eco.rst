Release run with the crossings fixed, and the ECO routed in place (runs bank-14, top-24)
=======================================================================================

Runs bank-14 and top-24 are ``make signoff`` at twelve threads in a fresh
clone of commit 696dfdd, started at 23:32. That commit carries the cover
layer, the driver sizes and the scan bands of ``partition_crossings.rst``,
which until then had been tried only to global route.

The partition
-------------

Bank-14 gave SIGNOFF PASS (28 checks passed) at 00:02, with the same figures
as bank-13 at eight threads: setup +108.8 ps at SS, hold +4.3 ps at FF,
11,090 placed cells, 53.0% utilization and 19.49 mW.

The top to detailed route
-------------------------

The global route repeated run top-23's figures to the tenth of a picosecond
(setup, hold, 5 slew misses, 819 drivers resized, 668,492 um of wire), at
twelve threads where top-23 used six.

.. list-table::
   :header-rows: 1

   * - Stage (top-24)
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Slew and capacitance misses
   * - placement, ideal clocks
     - +7.7
     - not timed
     - not read
   * - tree and repair
     - -41.7
     - +9.8 / +9.0
     - not read
   * - global route, before its repair
     - -33.1
     - -6.5 / -6.5
     - not read
   * - global route
     - +10.9
     - -7.0 / -5.7
     - 5 and 0
   * - detailed route, extracted
     - +23.2
     - -5.7 / -17.3
     - 2 and 0

The detailed route took 74 minutes and ended with one marker. Routed and
extracted, the top gained 12.3 ps of setup over its global route (top-17
gained 8.6 ps), and it had 2 slew misses (worst 350 ps on ``place6931/A``),
where top-17's ECO estimated 344 at the same point. No register clock pin was over the ECO's 54 ps
clock slew target at the typical corner, against 62 over sign-off's 60 ps on
top-17.

The marker is an M3 spacing of 3 nm between ``net9239`` and ``VDD`` at
(147.42, 6.19) um, in the bottom rows. The net runs from ``_46080_`` to the
output port buffer ``output9240``, whose input pin stands at (147.51, 6.08)
um, beside the M5 ``VDD`` strap at 147.31 to 147.43 um. The strap's via
stack puts M3 pads at 147.327 to 147.417 um on every rail, and the router
reached the pin on the next M3 track, at 147.429 um, whose 18 nm wire ends
3 nm from the pad. Top-17's marker was of the same kind, 15 nm from a ``VSS``
stack's M3 pad, on a hold buffer's net at (141.8, 4.3) um. The router kept
each marker through its last iterations.

The ECO
-------

The ECO's first pass read the routed top and sent it to the buffer round for
hold. Hold repair inserted 562 ``BUFx2`` cells named ``hold*``, though its
own message (RSZ-0032) counts 5, and took hold to +10.0 ps and setup to
+28.3 ps by its estimate. The incremental global route of the 1,118 nets on
their pins then ended with 2 overflows on M6 and stopped the stage
(GRT-0116) at 02:45. The run went on to the own checks. The four that need
the top's final layout (scan shift, flat timing, layout and flat IR) each
ran the ECO again and stopped the same way, the four-state simulation
passed, test ``begin_burst`` failed as before, and the SLVT check found no
SLVT cell in 69 files.

Commit 36205d2 lets that global route finish with its overflows and routes
in detail only the nets that it rerouted, keeping every other wire. Where
the router stops on a pin without an access point (DRT-1231), the nets on
the pins that it names lose their wires too and it runs again, and after
three stops every net is routed afresh as before. The retry path was tried
on a stand-in router that raises those errors, not on a real stop. The
clone was moved to 36205d2 at 03:11 and the top's ECO and later stages were
run by ``make -k -o build/cdu_bank/eco.sha THREADS=12 signoff-cdu``. The
option keeps the partition's ECO stamp as it was, since the new buffer round
is also an input of that stage and its views would otherwise be rebuilt.

The ECO's detailed route started from the kept wires, as the router's log
shows: its first iteration found 561 violations at 20% of the die, against
16,378 at the end of the main route's first iteration. Its repair can still
move wires of other nets near a violation (546 such nets on run top-25,
below). It ended with no
marker after 20 minutes, at 31.1 GB at its peak, against 78 minutes for
top-17's full route of the ECO. The main route's marker at ``output9240`` is
gone too. Routed and extracted, the buffered top reads +1.0 ps of setup at
SS and +5.2 ps of hold at FF (+12.6 ps at SS), with the same 2 slew misses,
so the swap pass had nothing to do. Two of the hold buffers went on the
input ``task_report_ready``, which also feeds the register port's clock gate
enables, and cost that path 57 ps of setup.

The route also left 153 um of signal wire on M8. The buffer round routes
globally on the cover layer's list of layers (M2 to M8), and its detailed
route took the signal layers from that list, where the main route stage sets
M2 to M7 before it routes. Commit 247209c sets M2 to M7 before the ECO's
detailed route.

Sign-off of top-24
------------------

``signoff run`` on top-24 ended at 04:12 with SIGNOFF FAIL: 25 checks
passed, drc and clocks failed, and routing, ir, electrical and record stayed
open.

.. list-table::
   :header-rows: 1

   * - Check
     - Top-17
     - Top-24
   * - setup at SS, func
     - +7.3 ps
     - +0.1 ps
   * - hold at SS / FF
     - +6.0 / +3.5 ps
     - +12.6 / +5.2 ps
   * - slew and capacitance misses
     - 347 and 7
     - 2 and 0
   * - register clock pins over 60 ps at TT
     - 62
     - 0
   * - routing markers
     - 1 (M3 spacing)
     - 0, but 68 nets above M7
   * - DRC
     - clean
     - 8 M8 spacing markers
   * - placed cells, power
     - 56,566, not read
     - 56,712, 103.1 mW

.. code-block:: text

   fail top_layer: 68 nets above M7: _03050_ on M8 at 150.416 9.156 um, ...
   fail rule/M8.S.5: 7 of 'Min. spacing between two M8' edges ... at (157.80, 0.32) in cdu, ...
   fail slew/func/SS: 2 pins over; worst place6931/A 0.3497 ns (at most 0.32), ...
   fail pending/*: nothing fails under the pending row cdu:clocks: remove the row

The clock row was removed. The DRC and routing misses come from the M8 wires
above. The worst slew is on a 166 um net along the south band, from the
BUFx5 ``place6932`` at (268.1, 35.0) um to ``place6931`` at (101.9, 67.4) um,
which the ECO keeps as routed with the nets across a partition. The IR check
read 2.5457% and 2.7371%, as on the earlier runs.

Own checks of top-24
--------------------

The own checks ran on bank-14 and top-24 by their make recipes, called
directly in the clone from 04:13, since ``make`` does not pass ``-o`` to the
sub-makes of ``own-checks`` and began to rebuild the partition's ECO stage.
That first attempt was stopped, and ``make`` removed the partition's
``5_2_eco.odb`` in the clone. The partition's final database and views,
which the checks read, were not touched.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - FAIL, setup -11.0 ps at SS in func mode on ``task_report_ready`` to ``u_reg_port.u_commit_gate.u_icg`` (sign-off: +0.1 ps), -9.1 ps to the abort gate (sign-off: +2.0 ps); hold +12.6 ps at SS and +5.1 ps at FF; shift mode met
   * - layout
     - FAIL, clk skew 194.8 and 203.9 ps against 100 ps, insertion 651.1 and 413.8 ps against 400 ps, highest signal layer M8; aspect 1.480, widest channel 11.97 um, partition 78.0% of its M6 tracks free
   * - flat IR drop
     - PASS, 1.64% on VDD and 1.63% on VSS against 3%, 0.83% and 0.93% up to the partitions' straps
   * - scan shift
     - PASS, partition 2 chains of 1,617 flops (3,298 shift cycles), top 11 chains (6,902 shift cycles), in Icarus
   * - SLVT
     - PASS, no SLVT cell in 86 files (netlists, DEFs, GDS files, LEFs, Liberty views, databases and SPEFs) of the kit's set-up and both levels
   * - four-state, ``begin_burst``
     - PASS and FAIL, from the release run's own checks after the ECO's stop, on the same RTL

The ECO with the signal layers set (run top-25)
-----------------------------------------------

Run top-25 took top-24's routed database (``5_route.odb``, extracted again)
through the buffer round of commit 247209c and its timing pass, at eight
threads, in a work tree of that commit, from 04:10.

.. list-table::
   :header-rows: 1

   * - After the ECO, routed and extracted
     - Top-24 (36205d2)
     - Top-25 (247209c)
   * - setup at SS / hold at SS / hold at FF (ps)
     - +1.0 / +12.6 / +5.2
     - +1.0 / +12.6 / +5.2
   * - slew misses
     - 2
     - 2
   * - signal wire on M8
     - 153 um
     - 0
   * - markers after the detailed route
     - 0
     - 0
   * - detailed route, time and peak memory
     - 20 minutes, 31.1 GB
     - 31 minutes, 30.3 GB

Its first iteration began with 1,646 violations, against 561 at 20% of
top-24's, since the guides on M8 were no longer usable, and it was clean by
its seventh. Of the 56,839 nets that both databases hold, 1,102 have a
different wire: 556 of the 1,118 nets that the round rerouted, and 546
others that the router's repair moved. Top-25 went no further than this
stage, so sign-off has not read it. A first try of it, started beside the
top's sign-off run, was stopped by the kernel for memory at 03:56.

Slew repair at the drivers of nets kept as routed (run top-26)
--------------------------------------------------------------

The ECO keeps every net with pins on both sides of a partition as routed,
with its cells, so slew repair had left top-24's two misses in place. Both
nets start in the 12 um channel between ``u_bank0`` and ``u_bank1`` and run
about 200 um round ``u_bank0`` to its west side:

.. list-table::
   :header-rows: 1

   * - Load pin
     - Driver
     - Wire capacitance
     - Slew at SS, routed
   * - ``place6931/A``
     - ``place6932``, BUFx5, at (267.7, 34.8) um
     - 35.3 fF
     - 349.7 ps
   * - ``u_crossbar.victim_task[42]$_DFF_P_/D``
     - ``place8741``, BUFx4, at (264.7, 44.6) um
     - 34.2 fF
     - 320.9 ps

The buffer round now takes each pin that still misses its slew limit after
slew repair, and steps the buffer that drives its net up its threshold
voltage's drive ladder until the pin meets the limit, timed on the net's
routed parasitics. A pin driven by a partition or by a cell other than a
buffer is listed as left. The step stops with an error when the timer counts
slew misses that it cannot read from the report: on bank-15's final database
with a 20 ps slew limit it read all 31,060 pins, and with the report's
format replaced it stopped with that error. Run top-26 took top-24's routed database
(``5_route.odb``, extracted again) through that buffer round and its timing
pass, at eight threads, in a work tree of the commit that adds the step,
from 05:46.

.. code-block:: text

   eco_buffers: slew miss at place6931/A: its driver place6932 from BUFx5_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   eco_buffers: slew miss at u_crossbar.victim_task[42]$_DFF_P_/D: its driver place8741 from BUFx4_ASAP7_75t_R to BUFx5_ASAP7_75t_R
   eco_buffers: 2 drivers upsized for slew, 0 slew misses left:
   eco_buffers: 564 new or resized cells, 1122 nets routed again globally
   eco_buffers: 0 DRC markers after detailed routing
   eco: routed setup 1.0 ps, hold 5.1 ps

Read in OpenROAD's timer on the result, routed and extracted, no pin is
over its slew or capacitance limit. ``place6931/A`` reads 313.5 ps at SS,
6.5 ps inside the limit, since most of that slew comes from the wire's own
resistance; ``victim_task[42]`` reads 296.5 ps. The buffer round took 37
minutes at a peak of 30.6 GB. Top-26 went no further than this stage, so
sign-off has not read it.

Hold repair's estimates beside a new buffer
-------------------------------------------

Three probes ran the buffer round of top-24's routed database up to hold
repair, without the route: as it stands, with hold repair given the setup
margin of 20 ps, and with the input ports' nets kept from hold buffers. The
setup margin changed nothing. Keeping the port nets moved the buffers behind
the input buffer and cost the register port's clock gate enables more
(+21.3 ps estimated, against +44.0 ps). The probes and top-25's routed result show
where the setup of that path goes:

.. list-table::
   :header-rows: 1

   * - ``task_report_ready`` path
     - Estimated in hold repair
     - Routed after top-25's ECO
   * - setup to ``u_reg_port.u_commit_gate`` ENA at SS, before hold repair
     - +61.1 ps
     - (+61.1 ps, routed before the ECO)
   * - the same, after hold repair
     - +44.0 ps
     - +8.0 ps
   * - hold to ``u_abort_walker.task_report_valid`` at FF, after hold repair
     - +13.0 ps
     - +41.9 ps
   * - capacitance of net ``net9235`` (``input9236/Y``, four loads)
     - 2.1 fF
     - 22.6 fF

Hold repair put two BUFx2 between the port and its input buffer
``input9236``, and three more on the branch to ``task_report_valid``. From
then on the resizer timed ``net9235``, which it had not changed, on its pin
capacitance alone, without the 113 um of wire that the routed database gives
it and that a fresh placement estimate of the same layout gives it (24.0
fF). So it took the two buffers to cost 17 ps of setup where they cost 53
ps, and stopped adding delay on the hold path 29 ps beyond its 10 ps margin.

A fourth probe ran hold repair with its debug messages on. For endpoint
``task_report_valid`` it inserted ``hold16181`` at the port, with 61.1 ps of
setup on the clock gate path, then ``hold16182`` on ``input9236/Y`` for one
of its loads, which it later took back, since that buffer is not in the
result. ``net9235`` carried 20.81 fF of routed wire before hold repair and
0.00 fF after it. So a hold buffer that the resizer tries and takes back
leaves the net that it stood on without its routed parasitics, and every
later decision times that net on its pins alone. No fix was made in the
flow.

Setup margin from the ECO's swaps (run top-27)
----------------------------------------------

The ECO's timing pass swaps cells on the paths that miss setup to their LVT
twins, which share their layout, so no wire moves. It used to stop at 0 ps,
and top-24 went to sign-off with +0.1 ps on the register port's clock gate
path, which flat timing reads 11.1 ps lower for the reason above. The pass
now goes on until the worst path has the level's margin, 15 ps at the top:
11.1 ps for flat timing's reference, 0.9 ps between the ECO's figure and
sign-off's on top-24, and 3 ps to spare. Clock gates keep their cells, since
their delay is part of their registers' clock.

Run top-27 ran that timing pass on top-26's buffered layout, at two threads,
from 06:51:

.. code-block:: text

   eco: routed setup 1.0 ps, hold 5.1 ps
   eco: round 0, 2 cells to LVT, setup 14.8 ps
   eco: 2 cells swapped to LVT

The two cells are the hold buffers ``hold16191`` and ``hold16181`` on
``task_report_ready``. Setup went from +1.0 to +14.8 ps at SS, and hold stayed
at +12.6 ps at SS and +5.1 ps at FF. The worst path is still the clock gate
path, whose other cells were LVT already, so the second round found nothing
to swap and the pass stopped 0.2 ps short of its margin. Flat timing and
sign-off have not read this layout.
