Runs
====

Each row is one flow run that reached placement or went further. Setup is
at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), with
5% OCV, 40 ps setup and 10 ps hold uncertainty, and scan flops and clock
gates in. Placed runs have ideal clocks. Routed runs are timed by
``signoff run`` on extracted parasitics with propagated clocks, and a run that
stopped at global route by the flow, on estimated parasitics. The SRAM
timing rests on the fakeram models' single typical view, so every slack here
is an estimate.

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
   * - bank-5 (02:30)
     - RTL 0edcb94, flow work tree before 2764eab
     - ``cdu_bank``
     - GDS, signed off
     - +93.1
     - 0
     - +7.7
     - 0
     - 0
     - 11,158
     - 53.1%
   * - top-7 (04:05)
     - RTL 0edcb94, flow work tree before 2764eab
     - ``cdu``
     - global route; detailed route stopped
     - -177.1
     - -15,500
     - -17.5
     - 0
     - not run
     - 56,179
     - 57.7% placed
   * - bank-6 (10:12)
     - clean clone, RTL 0edcb94, flow af45fea to routing, 7d2a534 from the ECO on
     - ``cdu_bank``
     - GDS, signed off
     - +93.1
     - 0
     - +7.7
     - 0
     - 0
     - 11,157
     - 53.1%
   * - top-8 (09:38)
     - clean clone, RTL 0edcb94, flow be4a253
     - ``cdu``
     - global route; detailed route not finished
     - -109.0
     - -4,900
     - -25.0
     - 0
     - not run
     - 55,909
     - 57.7% placed
   * - top-9 (14:48)
     - clone, RTL 0edcb94, flow 1009962 (hold margin 30 ps), partition views of bank-6
     - ``cdu``
     - tree; global route stopped with overflow
     - -27.1
     - -46
     - -52.1
     - not cleared
     - not run
     - 65,172
     - 57.7% placed
   * - top-10 (15:55)
     - clone, RTL 0edcb94, flow 2aa2931, partition views of bank-6
     - ``cdu``
     - tree before repair; stopped
     - -179.2
     - -14,402
     - -85.0
     - not run
     - not run
     - 49,090
     - 57.7% placed
   * - bank-7 (17:03)
     - clone, RTL 0edcb94, flow ad03437 (routing cap), six threads
     - ``cdu_bank``
     - GDS, signed off
     - +93.1
     - 0
     - +7.7
     - 0
     - 0
     - 11,157
     - 53.1%
   * - top-11 (18:16)
     - clone, RTL 0edcb94, flow 92451d8 to the tree, global route by 0cab983's script, then ``make -o``; partition views of bank-7
     - ``cdu``
     - GDS, ``signoff run`` FAIL
     - -52.1
     - -299
     - -27.5
     - 0
     - 0
     - 55,744
     - 58.6%
   * - top-12 (18:56)
     - clone, RTL 0edcb94, flow 3337db6, global route 0cab983; partition views of bank-7
     - ``cdu``
     - global route
     - -6.4
     - -72
     - -24.3
     - 0
     - not run
     - 55,576
     - 57.7% placed
   * - bank-8 (20:50)
     - clone, RTL 0edcb94, flow 0cab983, four threads
     - ``cdu_bank``
     - GDS, signed off
     - +75.2
     - 0
     - +6.1
     - 0
     - 0
     - 11,154
     - 53.1%
   * - top-13 (21:02)
     - clone, stage scripts outside ``make``, flow 6f4ed30 on top-11's placement
     - ``cdu``
     - global route
     - -1.0
     - -2
     - -11.8
     - 0
     - not run
     - 55,738
     - 57.7% placed
   * - bank-9 (03:11)
     - ``make signoff`` in a fresh clone of e2271b8, eight threads
     - ``cdu_bank``
     - GDS, signed off
     - +75.2
     - 0
     - +6.1
     - 0
     - 0
     - 11,154
     - 53.1%
   * - bank-10 (05:37)
     - ``make`` in a fresh clone of 7fe9e8d (ECO buffer round), four threads
     - ``cdu_bank``
     - GDS, signed off
     - +75.2
     - 0
     - +6.1
     - 0
     - 0
     - 11,154
     - 53.1%
   * - top-14 (07:15)
     - ``make signoff`` in a fresh clone of e2271b8, eight threads (the top built by the own checks, its route once killed for lack of memory, views and ``signoff run`` started by hand); partition views of bank-9
     - ``cdu``
     - GDS, ``signoff run`` OPEN
     - -68.2
     - -539
     - -23.1
     - 0
     - 0
     - 56,455
     - 58.7%
   * - bank-11 (09:29)
     - ``make signoff`` in a fresh clone of f7b137f, eight threads
     - ``cdu_bank``
     - GDS, signed off
     - +75.2
     - 0
     - +6.1
     - 0
     - 0
     - 11,154
     - 53.1%
   * - top-16 (12:31)
     - work tree of f7b137f: ``reg_`` pins below ``u_bank3``, fitted layer capacitance and setup repair at global route, half-spacing rule on the upper tree; placement of its own
     - ``cdu``
     - global route
     - -50.1
     - -561
     - -19.7
     - 0
     - not run
     - 55,885
     - not read
   * - top-15 (13:28)
     - ``make signoff`` in a fresh clone of f7b137f, moved to 3edccf2 before the top's ECO stage, eight threads
     - ``cdu``
     - GDS, ``signoff run`` FAIL (one routing marker)
     - -176.6
     - -1,921
     - -4.0
     - 0
     - 1
     - 57,344
     - 58.6%
   * - top-18 (17:00)
     - ECO stage of 57ad5c7's buffer round on top-15's routed database, in a work tree of 3edccf2, eight threads
     - ``cdu``
     - ECO, routed and extracted
     - -34.7
     - -233
     - -1.2
     - not read
     - 0
     - not read
     - not read
   * - top-19 (17:20)
     - tree stage and global route of d2c8201 (far leaf drivers moved) on top-17's placement, in a work tree of top-17's files, eight threads
     - ``cdu``
     - global route
     - +0.8
     - 0
     - -6.4
     - 0
     - not run
     - 56,014
     - not read
   * - bank-12 (15:30)
     - ``make signoff`` in a fresh clone of e634d9f, eight threads
     - ``cdu_bank``
     - GDS, signed off
     - +75.2
     - 0
     - +6.1
     - 0
     - 0
     - 11,153
     - 53.1%
   * - top-17 (19:58)
     - ``make signoff`` in a fresh clone of e634d9f, moved to 57ad5c7 and ad7cb8e during the top's tree stage, eight threads
     - ``cdu``
     - GDS, ``signoff run`` FAIL (a stale pending row; setup and hold met)
     - +7.3
     - 0
     - +3.5
     - 0
     - 1
     - 56,566
     - not read
   * - bank-13
     - ``make signoff`` in a fresh clone of 45c4806, eight threads; its log was lost with the machine, so its end time is not known
     - ``cdu_bank``
     - GDS, signed off
     - +108.8
     - 0
     - +4.3
     - 0
     - 0
     - 11,090
     - 53.0%
   * - top-20 (22:44)
     - the same ``make signoff`` as bank-13; the machine was shut down during the top's detailed route, so the figures are the global route stage's
     - ``cdu``
     - global route
     - +0.7
     - 0
     - -5.3
     - 0
     - not run
     - 56,041 at the tree stage
     - not read
   * - top-21 (22:00)
     - global route stage with the M8 cover layer on top-17's tree-stage database, in a work tree of 45c4806's files, two threads
     - ``cdu``
     - global route
     - +38.3
     - 0
     - -19.8
     - 0
     - not run
     - 55,866
     - not read
   * - top-22 (22:01)
     - as top-21, and the drivers of nets across a partition resized up to drive 4
     - ``cdu``
     - global route
     - +15.5
     - 0
     - -24.9
     - 0
     - not run
     - 55,871
     - not read
   * - top-23 (23:22)
     - global placement to global route of commit 881b652's flow (cover layer, drive 4, scan bands) on top-20's floorplan, six threads
     - ``cdu``
     - global route
     - +10.9
     - 0
     - -5.7
     - 0
     - not run
     - 56,083
     - not read
   * - bank-14 (00:02)
     - ``make signoff`` in a fresh clone of 696dfdd, twelve threads
     - ``cdu_bank``
     - GDS, signed off
     - +108.8
     - 0
     - +4.3
     - 0
     - 0
     - 11,090
     - 53.0%
   * - top-24 (02:45)
     - the same ``make signoff`` as bank-14, to the ECO's stop on GRT-0116
     - ``cdu``
     - detailed route, extracted by the ECO
     - +23.2
     - 0
     - -17.3
     - 0
     - 1
     - 56,083
     - not read
   * - top-24 (04:12)
     - the ECO and later stages of top-24 after moving the clone to 36205d2, by ``make -o build/cdu_bank/eco.sha THREADS=12 signoff-cdu``
     - ``cdu``
     - GDS, ``signoff run`` FAIL (68 nets on M8, stale clock row)
     - +0.1
     - 0
     - +5.2
     - 0
     - 8 (DRC), 0 (router)
     - 56,712
     - 58.8%
   * - top-25 (04:51)
     - the ECO's buffer round and timing pass of 247209c on top-24's routed database, in a work tree of that commit, eight threads
     - ``cdu``
     - ECO, routed and extracted
     - +1.0
     - 0
     - +5.2
     - not read
     - 0
     - 56,645
     - not read
   * - top-26 (06:25)
     - the ECO's buffer round with slew repair at the drivers of nets kept as routed, and its timing pass, on top-24's routed database, in a work tree of that change, eight threads
     - ``cdu``
     - ECO, routed and extracted
     - +1.0
     - 0
     - +5.1
     - not read
     - 0
     - not read
     - not read
   * - top-27 (06:55)
     - the ECO's timing pass with LVT swaps up to a 15 ps setup margin, on top-26's buffered layout, in a work tree of that change, two threads
     - ``cdu``
     - ECO, routed and extracted
     - +14.8
     - 0
     - +5.1
     - not read
     - not read
     - 56,645
     - not read
   * - bank-15 (05:51)
     - ``make signoff THREADS=12`` in a fresh clone of 0f7d308, run through without a stop
     - ``cdu_bank``
     - GDS, signed off
     - +108.8
     - 0
     - +4.3
     - 0
     - 0
     - 11,090
     - 53.0%
   * - top-28 (08:30)
     - the same ``make signoff`` as bank-15
     - ``cdu``
     - GDS, ``signoff run`` FAIL (2 slew pins, stale routing and DRC rows)
     - +0.0
     - 0
     - +5.2
     - 0
     - 0 (DRC), 0 (router)
     - 56,712
     - 58.8%
   * - top-29 (10:12)
     - top-28's clone moved to 87a8dac, the top's ECO and later stages run again with the earlier stages kept by ``make -o``
     - ``cdu``
     - GDS, ``signoff run`` FAIL (stale electrical row only)
     - +13.7
     - 0
     - +5.1
     - 0
     - 0 (DRC), 0 (router)
     - 56,712
     - 58.8%

   * - bank-16 (11:21)
     - ``make signoff THREADS=12`` in a fresh clone of 49d3b77, run through without a stop
     - ``cdu_bank``
     - GDS, signed off
     - +108.8
     - 0
     - +4.3
     - 0
     - 0
     - 11,090
     - 53.0%
   * - top-30 (14:16)
     - the same ``make signoff`` as bank-16; ``signoff run --record`` at d3bcb4e on its build at 14:45, and ``signoff run`` at bdc0681 at 15:17 (OPEN on IR alone)
     - ``cdu``
     - GDS, ``signoff run`` OPEN (IR, a fault of the command, and record; IR alone after ``--record``)
     - +13.7
     - 0
     - +5.1
     - 0
     - 0 (DRC), 0 (router)
     - 56,712
     - 58.8%
   * - top-31 (18:30, 2026-12-25)
     - 3_place.odb of top-30, its tree with BUFx12 relays on the macros' clock feeds (5936ad9); tree and global route only
     - ``cdu``
     - global route
     - +24.3
     - 0
     - -4.9
     - 0
     - not run
     - 56,084
     - not measured
   * - bank-17 (18:49, 2026-12-25)
     - ``make signoff THREADS=12`` from a fresh clone of 5936ad9
     - ``cdu_bank``
     - GDS, ``signoff run`` PASS
     - +108.8
     - 0
     - +4.3
     - 0
     - 0 (DRC), 0 (router)
     - 11,090
     - 53.0%
   * - top-32 (21:35, 2026-12-25)
     - the same ``make signoff`` as bank-17, with the fix of B4 and B5 and the BUFx12 relays
     - ``cdu``
     - GDS, ``signoff run`` FAIL (slack; IR and record open)
     - -11.4
     - -23.6
     - -5.8
     - 0
     - 0 (DRC), 0 (router)
     - 56,524
     - 58.7%
   * - top-32b (23:27, 2026-12-25)
     - ECO only, on top-32's routed database, with the buffer round reading the routed parasitics before the constraints
     - ``cdu``
     - ECO, the ECO's own timing
     - -11.5
     - not recorded
     - +4.4
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - top-32c (00:34, 2026-12-26)
     - as top-32b, two registers' clocks delayed by a BUFx4 before hold repair
     - ``cdu``
     - ECO, the ECO's own timing
     - -13.6
     - -27.4
     - +1.0
     - 0
     - 0 (router)
     - 56,472
     - not recorded
   * - top-32d (00:51, 2026-12-26)
     - as top-32b, two registers' clocks delayed after hold repair, taken back where hold fell under 5 ps
     - ``cdu``
     - ECO, the ECO's own timing
     - -13.8
     - not recorded
     - +4.3
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - bank-18 (00:07, 2026-12-26)
     - ``make signoff THREADS=12`` from a fresh clone of 289a142, the release build
     - ``cdu_bank``
     - GDS, ``signoff run`` PASS
     - +108.8
     - 0
     - +4.3
     - 0
     - 0 (DRC), 0 (router)
     - 11,090
     - 53.0%
   * - top-33 (02:59, 2026-12-26)
     - the same ``make signoff`` as bank-18, the release build
     - ``cdu``
     - GDS, ``signoff run`` OPEN (IR, slack and record open)
     - -11.5
     - -23.6
     - +4.4
     - 0
     - 0 (DRC), 0 (router)
     - 56,536
     - 58.7%
   * - bank-19 (17:48, 2026-12-26)
     - ``make flow THREADS=12`` from a fresh clone of 3aee4d2, the RTL with the
       fixes of B3, B7 and B9, signed off at 9478761 with ``--record``
     - ``cdu_bank``
     - GDS, ``signoff run`` PASS
     - +108.8
     - 0
     - +4.3
     - 0
     - 0 (DRC), 0 (router)
     - 11,090
     - 53.0%
   * - top-34 (20:42, 2026-12-26)
     - the same ``make flow`` as bank-19, signed off at 0ecaab3 with ``--record``
     - ``cdu``
     - GDS, ``signoff run`` FAIL (slack and electrical failed, IR open)
     - +8.4
     - 0
     - -3.5
     - 0
     - 0 (DRC), 0 (router)
     - 59,812
     - 58.8%
   * - bank-20 (23:24, 2026-12-26)
     - ``make signoff THREADS=12`` from a fresh clone of 581c644, the first
       form of the fix of B10, on the files of a6ba373
     - ``cdu_bank``
     - GDS, ``signoff run`` PASS
     - +108.8
     - 0
     - +4.3
     - 0
     - 0 (DRC), 0 (router)
     - 11,090
     - 53.0%
   * - top-35 (00:49, 2026-12-27)
     - the same ``make signoff`` as bank-20; the figures are its global
       route's, since its detailed route was stopped after 23 of its 31
       passes (43 markers left)
     - ``cdu``
     - global route, flow's estimate
     - -128.5
     - -2,609.4
     - -6.9
     - 0
     - not run
     - 59,681
     - not recorded
   * - top-36p (03:04, 2026-12-27)
     - trial placement of 7a7ca25's top, its stage commands run by hand
       beside bank-20's views
     - ``cdu``
     - placed
     - -30.7
     - -160.8
     - not timed
     - not run
     - not run
     - 49,198
     - 57.8%
   * - bank-21 (04:37, 2026-12-27)
     - ``make signoff THREADS=12`` from a fresh clone of ecfd01f, the final
       fix of B10 (RTL of 86af781)
     - ``cdu_bank``
     - GDS, ``signoff run`` PASS
     - +108.8
     - 0
     - +4.3
     - 0
     - 0 (DRC), 0 (router)
     - 11,090
     - 53.0%
   * - top-37 (07:18, 2026-12-27)
     - the same ``make signoff`` as bank-21; the figures are its routed
       layout's before the ECO, as the ECO stage reads them, since the ECO's
       detailed route was stopped in its second attempt (9,459 markers in
       its seventh pass)
     - ``cdu``
     - detailed route, flow's extraction
     - +28.6
     - 0
     - -36.2 (SS), -18.6 (FF)
     - 0
     - 0 (router, before the ECO)
     - 59,005
     - not recorded
   * - top-37t (10:43, 2026-12-27)
     - the ECO of f1a32e6 on top-37's routed database, its ECO and final
       stages run by their commands in the build's clone and the views and
       ``signoff run`` by ``make signoff-cdu`` with the earlier stages held;
       not a clean build
     - ``cdu``
     - GDS, ``signoff run`` FAIL (slack and electrical only on the stale hold
       and slew rows, record against top-34, IR open)
     - +13.2
     - 0
     - +3.6
     - 0
     - 0 (DRC), 0 (router)
     - 60,005
     - 58.8%
   * - bank-22 (12:06, 2026-12-27)
     - ``make signoff THREADS=12`` from a fresh clone of 69b3956, the final
       fix of B10 with the ECO of f1a32e6
     - ``cdu_bank``
     - GDS, ``signoff run`` PASS
     - +108.8
     - 0
     - +4.3
     - 0
     - 0 (DRC), 0 (router)
     - 11,090
     - 53.0%
   * - top-38 (16:45, 2026-12-27)
     - the same ``make signoff`` as bank-22, signed off with ``--record``
     - ``cdu``
     - GDS, ``signoff run`` OPEN (IR open)
     - +13.2
     - 0
     - +3.6
     - 0
     - 0 (DRC), 0 (router)
     - 60,005
     - 58.8%
   * - top-38b (16:23, 2026-12-27)
     - the ECO of 7a4f415, with the clock balance, on top-37's routed
       database, whose figures top-38 repeats, by its stage command in a
       scratch folder; killed by the kernel for want of memory in the first
       pass of its detailed route, beside top-38's sign-off; the figures are
       the ECO's estimate before the route
     - ``cdu``
     - ECO, before its detailed route
     - +29.9
     - not recorded
     - +10.0
     - not recorded
     - not reached
     - 1,138 new or resized
     - not recorded
   * - bank-23 (08:05, 2026-12-28)
     - ``make signoff THREADS=12`` from a fresh clone of 42f32e9, the ECO's
       hold rounds
     - ``cdu_bank``
     - GDS, ``signoff run`` PASS
     - +108.8
     - 0
     - +4.3
     - 0
     - 0 (DRC), 0 (router)
     - 11,089
     - 53.0%
   * - top-39 (14:32, 2026-12-28)
     - the same ``make signoff`` as bank-23; stopped in the ECO's first hold
       round when the session ended; the figures are the ECO's buffered
       layout on its own parasitics (``runs/clock_balance_routes.rst``)
     - ``cdu``
     - ECO, after the buffer round
     - +37.2
     - 0
     - -19.5 (FF), +5.9 (SS)
     - not recorded
     - 0 (router, after the buffer round)
     - 60,137
     - not recorded
   * - top-39t (19:25, 2026-12-28)
     - the ECO of b72a7a1 with the balance of 7dacf73, on a copy of top-39's
       routed database, by its stage command in a scratch folder; the
       figures are the ECO's last pass on its own parasitics, after the
       buffer round and one hold round
     - ``cdu``
     - ECO
     - +30.0
     - 0
     - +5.0 (FF), +10.3 (TT), +8.5 (SS)
     - not recorded
     - 0 (router)
     - 60,128
     - not recorded
   * - bank-24 (17:07, 2026-12-28)
     - ``make signoff THREADS=12`` from a fresh clone of e69300a, moved to
       6259de3 before any stage read a changed file, but for the top's
       synthesis, which read the top's settings before one comment in them
       changed
     - ``cdu_bank``
     - GDS, ``signoff run`` PASS
     - +108.8
     - 0
     - +4.3
     - 0
     - 0 (DRC), 0 (router)
     - 11,089
     - 53.0%
   * - top-40 (20:02, 2026-12-28)
     - the same ``make signoff`` as bank-24; stopped after the global
       route, before the detailed route; the figures are the flow's
       estimate at global route
     - ``cdu``
     - global route
     - -18.8
     - -59.9
     - -6.8 (FF), -3.1 (SS)
     - 0
     - not reached
     - 58,130
     - not recorded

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
* ``partition_route.rst``: the partition taken to GDS and signed off (bank-5).
* ``top_route.rst``: the top's clock tree and routing (top-7), and its misses.
* ``top_tree.rst``: the top's tree balanced and its root rule dropped (trials on
  top-7's placement), the ECO stage, and run top-8.
* ``top_hold.rst``: a tie cell for each constant load, the hold margin of the
  tree stage (run top-9), and the balancing's overshoot (run top-10).
* ``top_signoff.rst``: resistance-aware global routing, the first routed top
  and its full sign-off (run top-11), and the tree measured before
  legalization (runs top-12 and top-13).
* ``make_signoff.rst``: a clean ``make signoff`` (runs bank-9 and top-14), the
  ECO's buffer round tried on the partition (bank-10), and the top's IR drop
  with the partitions placed in.
* ``top_parasitics.rst``: where top-14 lost setup between global and detailed
  routing, the ECO's estimates of the nets it changes, and a trial of fixes to
  global route (run top-16).
* ``one_piece_signoff.rst``: ``make signoff`` run in one piece (runs bank-11
  and top-15), where the ECO's buffer round loses setup and the fix tried on
  top-15's routed top (run top-18), and where the top's clock slew misses
  come from.
* ``top_crossings.rst``: the register port's pins, the fitted capacitance and
  setup repair at global route (run top-17), and far leaf clock drivers moved
  to their registers (run top-19).
* ``partition_crossings.rst``: why the nets across the partitions went round
  them at global route, and the cover layer, driver sizes and scan bands that
  take them over (runs top-21 to top-23).
* ``release_eco.rst``: ``make signoff`` with those changes (runs bank-14 and
  top-24), the ECO's stop, its detailed route limited to the nets that it
  changes, and the M8 wires that this left; the ECO kept to M2 to M7
  (top-25), slew repair at the drivers of nets kept as routed (top-26), hold
  repair's estimates beside a new buffer, and LVT swaps up to a setup margin
  (top-27).
* ``release_clean.rst``: a clean ``make signoff`` from a fresh clone of
  0f7d308, run through without a stop (runs bank-15 and top-28), and the
  later ECO on its routed database (top-29).
* ``release_clean_eco.rst``: a clean ``make signoff`` from a fresh clone of
  49d3b77 with the ECO's slew and swap steps (runs bank-16 and top-30), and
  the top's first recorded figures.
* ``limits_outline.rst``: the corrected cell limits and the outline goals,
  checked on bank-16 and top-30.
* ``top_clock_tree.rst``: the top's clock latency by sink group on top-30,
  the clock tree reworks judged at the tree stage, the relay change judged
  at global route (run top-31), top-38's skew by branch, and the ECO's
  balance of the routed clock (run top-38b).
* ``handoff_views.rst``: the standalone hand-off constraints of bank-16 and
  top-30 against sign-off.
* ``release_fixes.rst``: a clean ``make signoff`` after the fix of design
  review B4 and B5 (runs bank-17 and top-32), whose top misses timing.
* ``release_1_0.rst``: the ECO's port budgets and the ECO trials on top-32's
  routed database (top-32b to top-32d), and release 1.0, a clean
  ``make signoff`` from a fresh clone of 289a142 (runs bank-18 and top-33)
  with the ``--record`` and ``--release`` runs.
* ``reset_overflow_fixes.rst``: the register port's restart across a core
  reset, its held request under ``reg_rst_n`` and the log overflow slots
  (design review B3, B9 and B7), their tests on the release 1.0 RTL and on
  the fix, the probe that found B10, and the build of the fix (runs bank-19
  and top-34).
* ``overflow_engine_fix.rst``: the fix of design review B10 in the task
  table, its tests, the path that its first form put in front of the log
  append's choice, the stopped build of that first form (runs bank-20 and
  top-35), the build of the final form, stopped in the top's ECO (runs
  bank-21 and top-37), the ECO's narrower hold step run through on top-37's
  routed database (top-37t), and the clean build of that flow (runs bank-22
  and top-38).
* ``clock_balance_routes.rst``: the hold and skew that the ECO's balance of
  the routed clock lost on top-39 when it routed a long leaf net again, the
  balance kept off such nets (run top-39t), and the estimate of flat
  timing's clock reference.

``signoff.csv`` holds the figures of the last full ``signoff run --record`` of
each level, bank-22's and top-38's, against which the sign-off check
``record`` compares later runs. It is written by the sign-off command.

Pictures: ``cdu_bank_placed.png`` (bank-18, placed), ``cdu_bank_routed.png``
(bank-18, routed), ``cdu_placed.png`` (top-40, placed, of the RTL of
e69300a) and ``cdu_routed.png`` (top-38, routed), drawn by ``flow/image.py``. The partition's files are the
same as bank-16's, and bank-19 repeats bank-18 exactly. Orange cells are LVT,
blue RVT, red pins, grey boxes macros or partitions, hatched bands the M6
tracks kept free for the top.
