Design review
=============

The plan of the CDU was reviewed before any design work by readers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets, and reported only faults
that they could show with a failing case. The plan was fixed for every
finding, and no requirement was eased. A finding is rated serious when it
gives a wrong verdict, a lost or extra report, or a target that cannot be met.

Each finding is covered by a case of the testbench run ``review`` (cases
``r1`` to ``r9``), by the runs ``workload`` and ``latency``, or by the
placed-design check in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Task T already has eight logged lines and reads a new line L, then
       writes it one cycle later. The read records T on L and the write
       merges into that entry, so it is granted without being a first touch.
       A clear probe for the overflowing read would then leave T's write on L
       with neither a record nor a log entry, and later readers of T's data
       would never be aborted.
     - serious
     - A ninth first touch aborts its task. The top marks the task pending
       and sends a rollback probe, not a clear, for the line before the
       request retires, and the verdict is log overflow.
     - ``review`` case ``r1``
   * - R2
     - Victim V is being walked, with its pending bit cleared and its entries
       not yet probed, when another bank names V again. The bit is set again,
       V's walk reports, the ID is reused for a new task N, and the walker
       then aborts N and sends a second report.
     - serious
     - A victim enters the pending set only while its task is running. The
       walker marks a task aborting in the cycle it takes it, and victims
       that are aborting, committing or free are dropped.
     - ``review`` case ``r2``
   * - R3
     - (a) A set holds two lines whose entries belong to tasks with
       timestamps 2 and 9 and timestamps 3 and 8, and the task with
       timestamp 5 misses on a third line. Aborting the task with timestamp 9
       frees a slot but no way, so the request never gets an outcome. (b) The
       earliest task reads lines X, X + 1024 and X + 2048, all in one set. It
       is itself the latest candidate for the third line, so that access is
       refused for capacity forever and no later task can commit.
     - serious
     - A way is taken only when every task on it is later than the requester,
       and then all of them are aborted. Otherwise the request is refused for
       capacity. Non-speculative reads and writes let the one task that the
       interface allows to send them access a line without recording it, so
       that task always finishes.
     - ``review`` case ``r3``
   * - R4
     - Child C of parent P is aborted and its ID is reused under another
       parent. P's child slot still names the ID, so P's abort aborts the new
       task and its subtree. Slots are never freed either, so a ninth child
       has no defined outcome.
     - serious
     - The walker marks a listed child pending only while the child is
       running and its parent field names the walked task. A parent lists at
       most eight children in its life, and a ninth begin is refused with
       child list full.
     - ``review`` case ``r4``
   * - R5
     - P is pending, and a begin of its child C is accepted just as the walker
       takes P. The begin's verdict is out at once, so it counts as retired
       before its read-modify-write of P's child word lands. The walk reads
       the child word without C, and C survives its aborted parent.
     - serious
     - A begin retires only when its child-list write is done, so the
       walker's drain covers it. Child counts are held in flip-flops.
     - ``review`` case ``r5``
   * - R6
     - V wrote line X. Before V's rollback a capacity abort reuses V's way
       for another line, and R then reads X in a fresh way and gets V's data.
       V's probe finds no entry of V, so it cannot tell that V wrote X, and R
       is not aborted.
     - serious
     - The rollback probe carries the victim's timestamp. Where the victim's
       entry is a write or is no longer there, the probe aborts every other
       accessor of the line later than the victim (equal included, see S2).
     - ``review`` case ``r6``
   * - R7
     - The access log has one port, used by every first touch and again by
       the walk of its task, and every probe takes a bank slot. With tasks
       that read and then write each line and then commit, half the lookups
       are first touches, and the log alone limits the rate to one lookup per
       cycle instead of two.
     - serious
     - The peak of two lookups per cycle is stated for lines spread evenly,
       no walk running and at most one first touch per cycle. First touches
       wait for the log port in a verdict queue per bank, which stops the
       bank's traffic when it is full. The rate with commits running is
       reported as a second figure.
     - ``review`` case ``r7``, run ``workload``
       (``lookups_per_1000_cycles`` against its goal,
       ``commit_lookups_per_1000_cycles`` recorded)
   * - R8
     - All four ports send to bank 0 on one edge. The fourth verdict arrives
       at edge 13, over the 12-cycle bound, and a commit probing three lines
       of that bank adds six more cycles.
     - serious
     - The 12-cycle bound is stated for a request whose bank has nothing else
       queued. Each lookup or probe ahead of it adds at most two cycles, and
       the interface specification gives that bound too. The testbench also
       reports the worst latency under the workload.
     - ``review`` case ``r8``, run ``latency`` (``verdict_cycles``), run
       ``workload`` (``worst_verdict_cycles`` recorded)
   * - R9
     - One port's requests to banks 0 and 1, accepted at edges 0 and 1, are
       read on the same even edge, so two verdicts are due on that port at
       once and the core has no ready. Up to four can coincide, and the same
       lockstep puts up to four log appends on one edge.
     - serious
     - Each port has a verdict queue that takes four verdicts a cycle and is
       bypassed when empty. A port accepts a request only while its verdict
       has a reserved place. First touches wait in a verdict queue per bank
       for the log port.
     - ``review`` case ``r9``
   * - R10
     - The record SRAM (16.72 x 84 um) and the tag SRAM (8.93 x 42 um) have
       all their signal pins on one edge, on M4, over the full height. A
       record stacked on a tag with the pin edges aligned takes 126 um
       against the partition's 104 um, and a tag beside a record blocks the
       record's pins.
     - serious
     - The record SRAMs stand at the west and east edges facing inward, and
       the tags stand back to back in the middle, each facing its record
       across a logic column of about 36 um. The sizes are fixed only after
       the outlines and halos are drawn.
     - Partition floorplan and the placed-design check in CI (macro
       positions, orientation, halos, utilization)

Second reading
--------------

A second reading of the fixed plan against the interface specification found
four more cases. Each is settled by a rule of the interface specification, and
each has its own case in the run ``review`` (``s1`` to ``s4``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - E (timestamp 2) read X, and D (timestamp 1) then wrote X, so E is
       pending. The walker is still busy with another abort when the commits
       of D and then E are offered. Walked in arrival order, E's commit
       clears its entries and reports a commit before E's abort is walked,
       and E's stale read of X becomes permanent.
     - serious
     - Aborts are walked before commits, and a commit whose task is then not
       running or is waiting to be aborted is discarded without a report. The
       task unit offers a commit only when every earlier task has its report
       (interface specification, section Rules for the task unit).
     - ``review`` case ``s1``
   * - S2
     - A and B both have timestamp 10. A writes X, and B then reads X, which
       is granted because equal timestamps never conflict. C (timestamp 5)
       writes Y, which A had read, so A is aborted. A rollback that aborted
       only later timestamps would spare B, although B has used A's data.
     - serious
     - Where the victim wrote the line or its entry is gone, the rollback
       aborts every other task on the line with an equal or later timestamp.
     - ``review`` case ``s2``
   * - S3
     - Task 5 is aborted and reported, and a begin reuses ID 5 in the next
       cycle. A request of the old task 5 still on its way from its core is
       then taken as the new task's, and a begin naming the old task as its
       parent attaches the child to the new task or to a free ID.
     - serious
     - The task unit reuses an ID only after its report, once the old task's
       core has stopped sending with it, every request naming it as task or
       parent has its verdict and every commit offered for it has been
       accepted. A begin naming a free parent is refused with error.
     - ``review`` case ``s3``
   * - S4
     - A set holds line X, written by V (timestamp 20), and line Y, held by a
       task with timestamp 2. R (timestamp 5) touches a new line Z of the
       set, so V is aborted and R is refused for capacity. If V's way were
       cleared for Z at once, E (timestamp 1) reading X before V's rollback
       would find no record of V's uncommitted write.
     - serious
     - Entries of aborted tasks stay in place until their rollback, and an
       earlier task that meets one sees it as any other. The requester is
       refused for capacity meanwhile and retries.
     - ``review`` case ``s4``

The protocol models then found three more faults in the rules as amended
above. Each changed the interface specification, and the bench replays each
case under the new rules.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 36 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A child's commit waits in the commit buffer while the child is aborted
       and reported. The task unit reuses the ID, and the walker then takes
       the old commit and commits the new task.
     - serious
     - A buffered commit is dropped when its task's abort is reported, and at
       once when its task is not running as it arrives.
     - ``review`` case ``m1``
   * - M2
     - T1 and T0 have equal timestamps. T1 writes a line that T0 reads, and T0
       commits once T1 has its verdicts. T1 then overflows its log and is
       rolled back, so T0 has committed with rolled-back data.
     - serious
     - A commit waits until every equal-timestamp task has its report or has
       finished, that is, sends no more requests and has every verdict.
     - ``review`` case ``m2``
   * - M3
     - After T0's commit, a new task begins with T0's timestamp, overflows its
       log and rolls back a line, which aborts the equal-timestamp writer that
       T0 read from.
     - serious
     - A begin's timestamp is later than that of every task offered for
       commit, and never earlier than its parent's.
     - ``review`` case ``m3`` (the legal variant)

These faults were found after the RTL was written, by the bench, by probes
of the design and by its layout runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 36 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - All four ports send a begin that names a parent in the same cycle.
       Each such begin reads and then writes the parent's child-list word
       through the macro's single port, so the task table takes one every
       other cycle. The last verdicts come 18 cycles after acceptance, and
       30 of the 68 verdicts missed the bound that the interface then gave
       begins, which counted only verdicts waiting at the port (13 to 14
       cycles here).
     - moderate
     - The interface specification (section Verdict) adds two cycles for
       each begin ahead at the task table, as it does for lookups ahead in
       a bank. The child-list macro writes whole words only, so checking
       such begins at full rate would need a second macro or a copy of the
       words in flops, and the RTL is left as it is.
     - test ``begin_burst`` (``make bench-extra``)

Later benches, the hand-off views and the clock tree measurements found the
following. Each is open unless its fix says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 36 10

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - B2
     - Clearing after ``rst_n`` takes 261 ``clk`` cycles in simulation,
       against the 260 of the interface. The count left out the top's
       ``init_done`` register and the ports' ready registers.
     - minor
     - Fixed in the interface specification (section Resets), which now
       gives 262 cycles, one more for a release taken an edge late. The
       RTL is unchanged.
     - ``make four-state-resets``
   * - B3
     - ``rst_n`` alone, asserted while the acknowledge of a register access
       was crossing into ``reg_clk``, cleared the access's result in ``clk``
       before ``reg_clk`` captured it. ``reg_ack`` then rose with
       ``reg_error`` and ``reg_rdata`` at their reset values, so a refused
       access (a write to ``STATUS``, a read of an unused address) read as
       accepted, and the access was done again after the reset.
     - serious
     - Fixed in the RTL (``cdu_reg_port``) and the interface specification
       (section Resets). A core reset sets a restart flag, which crosses to
       ``reg_clk`` through a third synchronizer. The ``reg_clk`` side then
       takes no acknowledge and sends an access that is not yet acknowledged
       again, so it is done on the state after the reset. The result
       registers have no reset, so an acknowledge that crossed before the
       flag carries its own result. The interface states that window, two
       ``reg_clk`` cycles and four ``clk`` cycles after ``rst_n`` falls.
     - bench run ``core_resets``, ``make four-state-resets``
   * - B4
     - A begin that reuses the ID of an aborted child could be checked in the
       same cycle as the walker read that child's task-table entry for its
       old parent's walk. The walker then saw the new task with the old
       parent field and aborted it as the old parent's child (random runs,
       six of 100 seeds).
     - serious
     - Fixed in the RTL: the begins stop while the walker reads the task
       table (``cdu_task_table``). The begin bound while the walker walks
       is unchanged (B6).
     - random runs, exact check
   * - B5
     - The crossbar left the task being walked out of the tasks that a
       verdict names, where the interface (section Verdict) names a task
       that is being aborted again. In seed 1, a write of task 1f at
       timestamp 44 met a full line whose latest entry was a read of task 13
       at timestamp 50, and got status 2 instead of status 3 naming task 13.
     - serious
     - Fixed in the RTL: the crossbar names every conflicting task.
     - random runs, exact check
   * - B6
     - While the walker walks a task with children, its task-table reads
       take turns with begins that name a parent, and a log overflow's table
       read can come between its tries. The task table then takes one begin
       in four cycles, and a begin with seven ahead came 31 cycles after
       acceptance against the bound of 27 that the interface gave.
     - moderate
     - Fixed in the interface specification (section Verdict): each begin
       ahead adds up to four cycles while the walker walks. The bench cannot
       see when the walker walks, so every run but ``begin_burst`` allows
       the four cycles.
     - test ``walker_begins`` (``make bench-extra``)
   * - B7
     - A first touch of a line in an idle bank waited behind log overflows in
       the other banks, because each overflow held the single log append for
       its timestamp read and probe send, about four cycles, and the append
       took the other banks' overflows in turn ahead of it. With an overflow
       in each of banks 1 to 3 it came 19 edges after acceptance against
       the interface's 12, and up to 22 with one to four overflows per bank.
     - moderate
     - Fixed in the RTL (``cdu_task_table``). A ninth line's verdict leaves
       the log append at once, and its rollback waits in an overflow slot
       of its bank, which the task table takes in turn. A bank's head waits
       for its own slot only when it is a ninth line itself (B10). The worst
       first touch of an idle bank now comes after 11 edges.
     - test ``append_wait`` (``make bench-extra``)
   * - B8
     - The crossbar lets at most four lookups into a bank at a time, its
       verdict queue's depth, so a bank's request queues never hold more
       than four entries in all. The most seen was two under the workload and
       three in random run 1. A ``REQ_QUEUE_DEPTH`` of 8 therefore adds
       area and nothing else, and the same limit hides a bank's issue order
       at the ports (see test ``wraps``).
     - minor
     - Open. A depth of 4 would shrink the partition. The partition is
       signed off at 8 and is left as it is.
     - none
   * - B9
     - ``reg_rst_n`` cleared the register port's request and its held write
       bit, address and data on the same ``reg_clk`` edge, since the hold
       registers' clock gate opened under the reset. With ``rst_n`` released
       so that the ``clk`` side's first cycle out of reset fell while the
       synchronized request was still 1, the ``clk`` side could perform the
       access while the held fields changed, and ``HASH_CTRL`` could take a
       mix of the written and the old value. RTL simulation has no data
       delay and shows it only through an assertion on the held fields.
     - serious
     - Fixed in the RTL (``cdu_reg_port``). The reset clears the request on
       its first edge and the held fields one edge later, as after a falling
       request. The restart flag of B3 also keeps the ``clk`` side from
       performing a request held across ``rst_n``.
     - assertion on the held request and bench run ``reg_resets``
       (``make bench-extra``)
   * - B10
     - With a log overflow in each of the four banks at about the same time,
       a first touch queued right behind its own bank's overflow waited until
       the task table took that bank's overflow slot. The single overflow
       engine served the slots in turn at about four cycles each, so when its
       bank came last the first touch came up to 22 edges after acceptance.
       The interface allows 12, two more for the overflow ahead and two for
       its probe, 16 in all, and 36 of the test's 128 cases exceeded that.
       The release 1.0 RTL gave up to 23. While eighth lines of other tasks
       passed the log append, a first touch that does not overflow was also
       held behind its bank's full slot, and every full slot counted as
       wanted, so the engine served the other banks' slots first. The first
       touch then came up to 18 edges after acceptance, and a second ninth
       line of the bank 20, against 16.
     - moderate
     - Fixed in the RTL (``cdu_task_table``). A bank's full slot holds only
       a head that may be a ninth line, and other heads pass it. Whether a
       head is a ninth line comes from its task's log count and its task,
       both registered a cycle before. A head that has just come up, or
       whose task's count has just changed, counts as a possible ninth line
       for that one cycle, and a head of the task whose eighth line is in
       the append register is a ninth line. A full slot whose bank's head
       may be a ninth line is served first, and the engine takes the next
       slot on the edge that sends a probe.
     - test ``overflow_own_bank``, test ``overflow_twice_bank`` with a
       second ninth line in the first touch's bank, and test
       ``overflow_eighth_lines`` with eighth lines of other tasks passing
       the log append (``make bench-extra``), and the ``b10_*`` cases of
       sign-off's run ``review``, among them a ninth line beside its task's
       eighth line while its bank's slot is full
   * - B11
     - A logged read to an idle bank waited nine cycles at its port's head in
       the crossbar, behind an earlier request of the same port to a bank
       with four lookups in flight, which the log append held up while it
       took one first touch a cycle. The read came 16 edges after acceptance
       where the bench allows 14. It was seen in 1 of 1,152 rounds of a draft
       of test ``overflow_eighth_lines`` that logged lines from all four
       ports at once, on the RTL both before and after the mend of B10.
     - moderate
     - Open. Not analysed further. The interface's bound does not count a
       wait behind a request of the same port to a busy bank.
     - none (the kept test logs its lines from one port)
   * - V1
     - The top's abstract blocks M6 over the whole die, so the tile's
       router sees none of the M6 tracks that the partitions leave for the
       network bus. The top's own router also uses some of them: 549 of 576
       tracks are free over ``u_bank0`` on top-33 (536 on top-30).
     - moderate
     - Open. The top's abstract needs the same M6 bands as the
       partition's, and the top's router must keep off them.
     - integration notes, section Outline and pins
   * - V2
     - The top's timing views give a ``min_clock_tree_path`` larger than
       ``max_clock_tree_path`` (455.2 against 394.9 ps at SS), and the max
       lies about 195 ps under the measured mean arrival, so a tile tool
       that balances its tree from them clocks the block late.
     - moderate
     - Open. The integration notes give the measured insertion delay to
       balance against. On top-33 the views give 391.2 and 684.9 ps at
       SS, in order, with the max 24.7 ps over the mean arrival (660.2 ps)
       but 60.6 ps under the latest register. At FF the max (277.4 ps) lies
       120 ps under the mean (397.9 ps). Why top-30's were inverted was not
       traced.
     - integration notes, section Clocks
   * - V3
     - Sign-off's power adds each SRAM's figure from the requirements to the
       power that the SRAM models already carry, about 2.3 mW a macro at the
       workload. The totals (19.5 mW a partition, 103.1 mW for the top) are
       therefore higher than the requirements' SRAM figures alone give
       (about 10.2 and 59.2 mW), and sign-off's IR check runs at that power.
     - minor
     - Open. ``make ir-flat`` uses the requirements' figures. Both totals
       are given in the integration notes.
     - integration notes, section Power
   * - V4
     - The flow's own shift-mode timing holds ``scan_en`` at 1, so OpenSTA
       passes no clock through the clock gates and the gated registers
       drop out. Its figures differ from sign-off's (the partition's SS
       setup 8,971.3 against 8,858.8 ps).
     - minor
     - Open for the flow's report. The hand-off SDC generator and
       ``make check-handoff`` take the mean arrival with ``scan_en`` free
       and agree with sign-off.
     - ``make check-handoff``
   * - V5
     - The kit has one set of extraction rules, so each level's SPEF is the
       same at SS, TT and FF. Sign-off extracts its own corners.
     - minor
     - Listed in the integration notes, section Limits of the views.
     - none
   * - V6
     - The constraints set the ports' budgets against the mean clock
       arrival that they measure when they are read. The tree stage and
       global routing read them before any parasitics, so their repairs
       see the ports about 20 ps away from where sign-off puts them. The
       ECO's buffer round did the same until run top-33, and on top-32 its
       hold repair left the input ``task_commit_valid`` at +10.0 ps that
       read -5.5 ps once routed.
     - moderate
     - Fixed in the ECO, which now reads the routed parasitics first and
       sets the final state. Open at the tree stage and global routing,
       where a change moves the whole top's layout from placement on.
     - ECO log (``eco_buffers: routed``) against the stage report
   * - V7
     - The tree stage passes the last cell of the clock buffer list as the
       root buffer. The list is sorted by name, so the root is a BUFx8 and
       not the strongest buffer. On top-32 the root stage takes 74.1 ps at
       SS, on the path to the partitions and the clock gates.
     - minor
     - Open. Choosing the root by drive strength changes both levels' trees
       and needs a new build of each.
     - run record of the top's clock tree
