Hold and skew of the routed clock balance
=========================================

Run top-39 is the top of ``make signoff THREADS=12`` from a fresh clone of
42f32e9, with bank-23 as its partition. Bank-23 gave SIGNOFF PASS with the
figures of bank-22 (setup +108.8 ps at SS, hold +4.3 ps at FF). The top's
ECO balanced the routed clock, ran its buffer round and was stopped in its
first hold round, when the session ended. The build of 40966aa had failed
hold in ``signoff run`` by 10.2 ps at TT and 19.5 ps at FF, and top-39's
buffered layout shows the same miss, so we read it there.

The hold miss
-------------

The worst path at FF on the buffered layout runs between two of the
crossbar's bank-0 probe registers, from ``bank_probe_timestamp[20]`` to the
scan input of ``bank_probe_timestamp[29]``. The routed layout had read it at
+28.9 ps, and only the capture clock changed. Its leaf buffer
``clkbuf_3_6__f`` of the probe gate's tree sits 168 um from its parent
``clkbuf_2_3_0`` (timed with the ECO's parasitics of each layout, FF):

.. list-table::
   :header-rows: 1

   * - Layout
     - Net from ``clkbuf_2_3_0``
     - Stage to ``clkbuf_3_6__f``
     - Hold slack
   * - routed (before the ECO)
     - two loads, 32.3 fF, M6 76.8 um and M7 121.9 um, 20 vias
     - 48.6 ps
     - +28.9 ps
   * - buffered (after the buffer round)
     - one load, 35.2 fF, M4 73.4 um, M5 90.2 um and M6 5.5 um, 72 vias
     - 97.7 ps
     - -19.5 ps

The balance had moved ``wire9500/A`` to an earlier net. The two buffers
above it, ``wire9503`` and ``clkbuf_3_7__f``, were then left unloaded and
removed, so the long net from ``clkbuf_2_3_0`` lost a load and was routed
again. Its new guides lay on M5 and M6, but the ECO's detailed route put
its horizontal run on M4. The buffer round timed the net on a placement
estimate and saw none of this, and the probe registers on that leaf came
49 ps later at FF than the estimate.

The same leaf set the skew. Measured as ``make check-layout`` measures it,
on each layout's own parasitics:

.. list-table::
   :header-rows: 1

   * - Layout
     - Skew at SS
     - Skew at FF
   * - routed (top-39, before the ECO)
     - 205.2 ps
     - 117.6 ps
   * - balance, as estimated
     - 150.6 ps
     - 97.3 ps
   * - buffered (top-39, after the buffer round)
     - 151.4 ps
     - 110.8 ps

Fix
---

The balance kept its moves to nets under 40 um, but only the net that a pin
moved to was held to that. Now the net that a pin leaves is held to it too,
unless the pin was its only load, and the removal of unloaded buffers stops
below a longer net, whose buffer stays as a dummy load. So no clock net over
40 um is routed again by the ECO. The ECO also times TT now, since the top's
sign-off does, and the balance still judges skew at SS and FF.

Run top-39t is the ECO of this flow on a copy of top-39's routed database,
run by its stage command in a scratch folder. The balance made 5 moves and 7
delay buffers and estimated 150.6 ps at SS and 101.6 ps at FF. The stricter
first form of the rule, which also refused a pin that left a long net
unloaded, had stopped at 163.8 ps and 109.4 ps. The buffer round then put
264 hold buffers at endpoints, and its detailed route of 2,145 nets ended
with no marker. On its own parasitics the buffered layout reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-39, buffered
     - top-39t, buffered
   * - Setup at SS
     - +37.2 ps
     - +30.0 ps
   * - Hold at SS
     - +5.9 ps
     - +8.5 ps
   * - Hold at TT
     - not timed
     - +10.3 ps
   * - Hold at FF
     - -19.5 ps
     - +4.7 ps
   * - Skew at SS, as ``make check-layout`` measures it
     - 151.4 ps
     - 149.2 ps
   * - Skew at FF, likewise
     - 110.8 ps
     - 100.7 ps

Both skews now lie under the release 1.0 figures of 167.7 ps and 103.2 ps,
though not under the specification's 100 ps at either corner. The hold of
4.7 ps at FF lies under the ECO's floor of 5 ps, so the first hold round
followed. It put 4 buffers at endpoints, and its detailed route of 7 nets
ended with no marker after a pass over the whole top. The ECO's last pass
then read, on the layout's own parasitics:

.. code-block:: text

   stage 5_2_eco
   setup_ss_wns_ps 30.0
   hold_ss_wns_ps 8.5
   setup_tt_wns_ps 176.5
   hold_tt_wns_ps 10.3
   setup_ff_wns_ps 247.6
   hold_ff_wns_ps 5.0
   eco: paths from the inputs swapped to 17.7 ps of setup, paths to the outputs to 15.0 ps
   eco: 0 cells swapped to LVT

The flat reference there lay 9.7 ps after the top's own at SS, as
estimated. No path from an input was under 17.7 ps, so no cell was swapped.
The whole trial took 3 hours 35 minutes at 10 threads, beside the build
below and the test runs. Its final stage (``flow/final.tcl``) and the
flow's final timing, one corner and mode a session as sign-off times them
(``flow/final_timing.tcl``), were then run on it by their commands:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - func
     - +30.0 ps
     - +8.5 ps
     - +10.3 ps
     - +5.0 ps
   * - shift
     - +1,011.0 ps
     - +23.8 ps
     - +13.3 ps
     - +6.1 ps

``make check-layout`` and ``make flat-timing``, run by their scripts on the
trial's final stage with bank-23 as the partition, read:

.. code-block:: text

   cdu       ss     clk skew ps                           149.2             <= 100  FAIL
   cdu       ss     clk insertion ps                      727.7             <= 400  FAIL
   cdu       ff     clk skew ps                           100.7             <= 100  FAIL
   cdu       ff     clk insertion ps                      457.0             <= 400  FAIL

   mode   corner    setup WNS      setup TNS     hold WNS       hold TNS  unannotated
   func   ss             30.0            0.0          8.5            0.0            0
   shift  ss            606.0            0.0          8.5            0.0            0
   func   ff            237.9            0.0          3.1            0.0            0
   shift  ff            935.7            0.0          3.1            0.0            0
   flat_timing: PASS

The skew and insertion still miss the specification's targets, but lie
under release 1.0's 167.7/103.2 ps and 745.5/457.6 ps. Flat timing passes.
Its worst hold, +3.1 ps at FF, runs out of bank 0 into the crossbar. The
trial carries top-39's RTL, that of 42f32e9, and not the task table of this
commit, and ``signoff run`` was not run on it.

Flat timing's reference
-----------------------

Flat timing misses setup by 1.6 ps on top-38, on ``task_report_ready``,
where sign-off reads +13.2 ps. Flat timing counts the port budgets from the
mean clock arrival over every register and SRAM of the hierarchy, and
sign-off from the mean over the top's own registers. The ECO's swap margin
of 15 ps had allowed 11.1 ps between the two, as read on top-24. The ECO now
estimates the flat mean, with each partition's sinks at its clock pin plus
the mean latency of its own tree (``flow/partition_clock.tcl``), and swaps
the paths from the inputs until they have that difference with 8 ps to
spare, and those to the outputs likewise. On top-39's routed layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers (ECO)
     - Hierarchy, ECO's estimate
     - Hierarchy, flat sta session
   * - SS
     - 625.5 ps
     - 634.8 ps
     - 637.5 ps
   * - TT
     - 467.0 ps
     - 474.4 ps
     - not run
   * - FF
     - 376.2 ps
     - 382.9 ps
     - 384.3 ps

The flat session read the partition's and the top's netlists with their
own parasitics, as ``make flat-timing`` does. The four partitions hold
12,952 of the hierarchy's 19,985 sinks, 3,238 each. The estimate lies
2.7 ps under the flat mean at SS and 1.4 ps under it at FF.

Not measured
------------

Sign-off has not timed top-39t, though on top-38 the flow's final timing
and ``signoff run`` read the same hold at FF (+3.6 ps). The build of this flow, runs bank-24
and top-40, stopped after the top's global route (see ``README.rst`` of
this folder). So the hold at TT and FF, the skew and flat timing of a whole
build of this flow are not measured yet.
