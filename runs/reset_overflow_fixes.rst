Register port resets and log overflow slots
===========================================

Three faults of the release 1.0 RTL broke rules of the interface
specification. We mended them in one change of the RTL (commit 3aee4d2) and
laid it out once (runs bank-19 and top-34). The partition's RTL did not
change.

The faults and their tests
--------------------------

Design review B3. ``rst_n`` alone, asserted while a register access's
acknowledge was crossing into ``reg_clk``, cleared the result in ``clk``
before ``reg_clk`` captured it, so a refused access read as accepted. The
``clk`` side now sets a restart flag on a core reset, which crosses to
``reg_clk`` through a third synchronizer. While it is up, ``reg_clk`` takes no
acknowledge and drops a request that is not yet acknowledged, and the access
is sent again once the ``clk`` side has seen the request low. The result
registers have no reset, so an acknowledge that crossed before the flag is
taken with its own result. We first delayed the take by one more
``reg_clk`` edge as well, and took it out again, since the window in which a
before-reset outcome can come is set by the flag's synchronizer alone.

Design review B9. ``reg_rst_n`` cleared the request and its held fields on
the same edge, so the ``clk`` side could perform a request whose address and
data were changing. The held fields now clear one edge after the request.

Design review B7. A log overflow held the single log append for its
timestamp read and probe send, so a first touch of an idle bank waited
behind overflows in the other banks. The overflow's verdict now leaves the
append at once, and its rollback waits in an overflow slot of its bank.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.0 RTL (05af3fd)
     - 3aee4d2
   * - ``core_resets``, refused accesses with ``rst_n`` falling 0 to 42 ns
       after ``reg_req`` in 250 ps steps
     - fails for falls from 16.75 to 25.5 ns (70 errors), ``reg_error`` 0
     - passes
   * - ``reg_resets`` with the held-request assertion (``make bench-extra``)
     - fails at offsets 13 to 87 (75 errors)
     - passes
   * - ``make four-state-resets``
     - fails on 1 of 37 resets (``reg_error`` 0 for a ``STATUS`` write)
     - passes (37 resets, 7,561 verdicts, 331 reports)
   * - ``append_wait`` (``make bench-extra``), first touch of an idle bank
     - 19 edges with an overflow in each of banks 1 to 3, up to 22 in the
       sweep, 39 old cases at 18
     - worst 11, passes
   * - ``overflow_own_bank`` (``make bench-misses``), first touch behind its
       own bank's overflow
     - up to 23 edges, 176 errors
     - up to 22 edges against the bench's 18, 26 errors (B10, open)

The old ``core_resets`` check allowed a before-reset outcome within 30 ns
of a time taken one ``clk`` cycle before ``rst_n`` fell, and read
``reg_ack`` one ``reg_clk`` edge late. On 3aee4d2 it failed once, a read whose
``reg_ack`` rose 21.5 ns after ``rst_n`` fell with the value from before the
reset. The window of the interface, two ``reg_clk`` cycles and four ``clk``
cycles from the fall of ``rst_n`` to the rise of ``reg_ack``, now sets the
check, and the four-state reset bench takes the same window. On the bench,
``reg_ack`` rose at most 24.8 ns after the fall when it carried a
before-reset outcome.

The probe ``overflow_own_bank`` found that the overflow slots, served in turn
at about four cycles each, still hold a first touch queued right behind its
own bank's overflow when all four banks overflow at once. That is design
review B10, listed as open with its test in ``make bench-misses``.

Function checks on 3aee4d2 with the later test changes (``signoff run
--only lock,design,bench,coverage,mutants``): the bench's 16 runs pass.
Coverage is 99.9% of lines (854 of 855) and 99.0% of branches (311 of 314).
One of the three branches missed is new: an overflow probe that waits for
its grant, which no bench run brings about. The mutants are
caught 30 of 30, and 19 of 20 in control. The one survivor is the one known
before, bank 0's ready held at 1 during the sweep.

The build
---------

The build is one ``make flow THREADS=12`` from a fresh clone of 3aee4d2
(runs bank-19 and top-34). It started at 16:33 and wrote the top's views at
20:09. The clone was then brought up to 0ecaab3, whose later commits change
only tests, documents and the Makefile's test lists, and each level was
judged with ``signoff run --record`` there: the partition at 9478761 and the
top at 0ecaab3, with the own checks of ``make signoff`` on the same tree.

The partition's RTL and flow are unchanged, and bank-19 repeats bank-18 in
every figure and picture. The top's netlist grew by 510 cells to 49,815,
among them the 182 flops of the overflow slots and their round-robin
pointer.

.. list-table::
   :header-rows: 1

   * - Stage (ps)
     - top-33 setup SS
     - top-33 hold SS / FF
     - top-34 setup SS
     - top-34 hold SS / FF
     - top-34 cells
   * - Tree, after repair
     - -105.3
     - +10.9 / +8.9
     - -81.5
     - +8.9 / +8.0
     - 58,891 (7,901 hold buffers)
   * - Global route
     - -43.9
     - -50.2 / -18.7
     - +23.9
     - -46.5 / -24.3
     - 58,930
   * - Routed, before the ECO
     - -13.3
     - -23.4 / -14.5
     - -3.7
     - -29.1 / -26.1
     - 58,930
   * - After the ECO
     - -11.5
     - +10.7 / +4.4
     - +7.0
     - +9.5 / -3.5
     - 59,812

The detailed route took 66 minutes against 29 on top-33 (peak 30.8 GB) and
left 4 markers after its 30 iterations. The ECO routed its 1,756 nets again
incrementally, in 50 minutes on the last two markers, and left none. Its
hold repair inserted 10 buffers and its sizing took setup from -3.7 to +7.0
ps with one swap to LVT.

The one hold miss left is a scan path. The new overflow slot registers sit
behind their own clock gates, and on the chain one of them feeds the scan
input of the walker's ``task_report_data[5]``, whose clock comes about 60 ps
later at FF:

.. code-block:: text

   Startpoint: u_task_table.overflow_slot_line[56]$_DFF_P_
   Endpoint: u_abort_walker.task_report_data[5]$_SDFFE_PP0P_
      349.7 ^ u_task_table.overflow_slot_line[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      418.6 v u_abort_walker.task_report_data[5]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
      409.7 ^ u_abort_walker.task_report_data[5]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)

The ECO's hold repair estimated +7.7 ps before its route, and the routed
result reads -3.5 ps at FF in the functional mode. The stage runs one round,
so the miss stands.

Sign-off
--------

The sign-off lines of ``signoff run --record`` at each level, the top's with
the pending list of release 1.0, whose setup row no longer matched a miss:

.. code-block:: text

   SIGNOFF PASS cdu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   7 of 13 items passed, 211 s
           fail slew/func/SS: 1 pins over; worst u_crossbar.bank_probe_line[29]$_DFF_P_/D 0.3592 ns (at most 0.32)
   FAIL  slack        34 of 37 items passed, 215 s
           fail hold/func/FF: -0.003514 ns (at least 0), u_task_table.overflow_slot_line[56]$_DFF_P_/QN
           to u_abort_walker.task_report_data[5]$_SDFFE_PP0P_/SI; 2 of 15067 endpoints miss, by 0.005398 ns in all
           fail hold/shift/FF: -0.003514 ns (at least 0), the same path
           fail pending/setup/func/SS: nothing fails under the pending row cdu:slack:setup/func/SS: remove the row
   OPEN  ir           0 of 2 items passed, 531 s
           fail drop/VDD: 2.5467 % (at most 2), 17.8 mV at u_bank2 (210.303, 201.392)
           fail drop/VSS: 2.7391 % (at most 2), 19.2 mV at u_bank2 (210.303, 201.008)
   SIGNOFF FAIL cdu (not signed off): 27 passed; failed: slack, electrical; open: ir; not applicable: frozen, antenna, faults, record

The pending list now names the two hold items (``cdu:slack:hold/*/FF``) and
the six slew items (``cdu:electrical:slew/*``) that fail, each with its
figure and cause, and the setup row is gone. A plain ``signoff run`` of the
top with that list, after the record, ended at 21:07:

.. code-block:: text

   SIGNOFF OPEN cdu (not signed off): 28 passed; open: ir, slack, electrical; not applicable: frozen, antenna, faults

The slew miss sits on a net whose driver the placer put 113.7 um above one
of its three loads, the crossbar's probe line register of bank 0, beside the
other two. The ECO's slew repair upsized the driver from a BUFx4 to a BUFx24
and left the pin at 359.2 ps against 320 ps. A repeater on that branch would
mend it, and the ECO has no such step.

The own checks of ``make signoff`` on the same tree:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on bank-19 and top-34
   * - ``make scan-sim``
     - pass, every chain of both levels
   * - ``make flat-timing``
     - fail: hold -3.5 ps at FF in both modes, on the sign-off hold path;
       setup met (+2.3 ps at SS in func)
   * - ``make check-layout``
     - fail: the top's ``clk`` skew 195.6 and 116.4 ps, insertion 726.1 and
       449.9 ps at SS and FF, against 100 and 400 ps; every other item and
       the partition pass
   * - ``make ir-flat``
     - pass: 1.57% on VDD and 1.59% on VSS for both levels against 3%, 0.84%
       and 0.93% up to the partitions' straps
   * - ``make four-state``
     - pass
   * - ``make four-state-resets``
     - pass, 37 resets
   * - ``make bench-extra``
     - pass (``begin_burst``, ``walker_begins``, ``wraps``, ``append_wait``,
       ``reg_resets``)
   * - ``make bench-misses``
     - fail: ``overflow_own_bank``, 26 errors (B10)
   * - ``make check-slvt``
     - pass: 87 files, none with an SLVT cell
   * - ``make check-handoff``
     - pass: the hand-off views agree with sign-off to 0.05 ps at both levels
   * - ``make vt-mix``
     - recorded: the top has 45,110 LVT cells (6,383.6 um2, 66.4 uW of leakage
       at TT) and 14,769 RVT cells (1,384.1 um2, 2.5 uW); the partition is
       unchanged

Not run: ``signoff run --release`` on this build, since the top's open items
would fail it, and the protocol models (``make model``), whose inputs did not
change.
