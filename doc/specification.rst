Specification of the conflict detection unit
=============================================

The conflict detection unit (CDU) is the speculative-access ordering table of
one accelerator tile. Each of the tile's four cores sends it the reads and
writes of its speculative tasks, and the CDU compares each access with the
tasks that have already touched the same cache line. An access that breaks
timestamp order aborts the later task, and the CDU then walks that task's
logged lines and children to remove its records and abort the tasks that
depended on it. A commit walks the same way and clears the task's records.

The interface specification defines everything that can be seen at the ports
and registers, and it decides all questions of behaviour. This document
describes how the block is built to meet it, and derives the sizes and margins
that the implementation and its checks rely on. Figures that rest on the
fakeram SRAM models are marked as estimates, because those models have one
typical timing view and an abstract layout.

Levels and names
----------------

The block is built in two levels. The bank partition ``cdu_bank`` holds one
quarter of the line records and is hardened once, then placed four times. The
top level ``cdu`` holds everything else.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - Top level
     - ``cdu``
     - Core ports, crossbar, task tracking, abort walker, register port and
       three SRAMs
   * - Partition
     - ``cdu_bank``
     - Placed as ``u_bank0`` to ``u_bank3``, four SRAMs each
   * - Core clock
     - ``clk``
     - 1.25 ns in ``func``
   * - Register clock
     - ``reg_clk``
     - 10 ns in ``func``, asynchronous to ``clk``
   * - Modes
     - ``func``, ``shift``
     - In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - Active low, one per clock domain
   * - Port prefixes
     - ``core_``, ``task_``, ``reg_``, ``scan_``
     - The constraints and the locked limits match on these
   * - Sizing parameter
     - ``REQ_QUEUE_DEPTH``
     - Queue entries per core port in each bank

Units
-----

Each unit is one module in a file of the same name. The bank's units run in a fixed
order along its pipeline, and the top's units sit around the crossbar.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``cdu_bank_ingress``
     - bank
     - One queue of ``REQ_QUEUE_DEPTH`` entries per core port and one probe
       queue of four entries, with a credit back to the top for each entry
       freed
   * - ``cdu_bank_issue``
     - bank
     - Read and write phase, the memory sweep after reset, and the choice of
       one probe or lookup per read cycle (probes first, then the core queues
       round-robin)
   * - ``cdu_bank_lookup``
     - bank
     - The read, compare, merge and write-back loop over both ways of a set
   * - ``cdu_bank_egress``
     - bank
     - Verdict, probe completion and victim outputs, all from registers
   * - ``cdu_port``
     - top
     - One per core port. Request register, task state check, refusals at
       the port, verdict queue and verdict output
   * - ``cdu_crossbar``
     - top
     - Bank hash, credits per port and bank, at most one lookup per bank per
       cycle, and the return of bank verdicts to their ports
   * - ``cdu_task_table``
     - top
     - Begins, task state, log count and child count in flip-flops, log
       appends, log overflow, the child list and the drain counters
   * - ``cdu_abort_walker``
     - top
     - Pending set, one walk at a time for aborts and commits, probes and
       reports
   * - ``cdu_reg_port``
     - top
     - Four-phase handshake between ``reg_clk`` and ``clk`` and the registers
   * - ``cdu_sram_*``
     - both
     - Wrappers of the four SRAM macros
   * - ``cdu_sync``, ``cdu_clock_gate``
     - both
     - Wrappers of the two-stage synchronizer and of the kit's clock gate

Partition boundary
------------------

``cdu_bank`` is hardened once and placed four times (``u_bank0`` to
``u_bank3``). All its ports are in the ``clk`` domain. ``rst_n`` of the bank is
the top's synchronized reset, used as data. A line is carried as its bits
36:2. Bits 9:2 select the set and bits 36:10 are the tag. Bits 1:0 follow from
the bank and the hash, so they are not stored.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's synchronizer
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Two scan chains
   * - ``lookup_valid``
     - in
     - 1
     - A read or write for this bank, at most one per cycle
   * - ``lookup_port``
     - in
     - 2
     - Core port of the request, which selects the queue
   * - ``lookup_write``
     - in
     - 1
     - 1 for write and nswrite
   * - ``lookup_nonspec``
     - in
     - 1
     - 1 for nsread and nswrite
   * - ``lookup_tag``
     - in
     - 4
     - Request tag
   * - ``lookup_task``
     - in
     - 8
     - Task ID
   * - ``lookup_timestamp``
     - in
     - 32
     - Task timestamp
   * - ``lookup_line``
     - in
     - 35
     - Line address bits 36:2
   * - ``lookup_epoch``
     - in
     - 1
     - Drain epoch, returned with the verdict
   * - ``lookup_credit``
     - out
     - 4
     - One pulse per freed queue entry, per core port
   * - ``probe_valid``
     - in
     - 1
     - A rollback or clear probe, at most one per cycle
   * - ``probe_rollback``
     - in
     - 1
     - 1 rollback, 0 clear
   * - ``probe_task``
     - in
     - 8
     - Task whose entry is removed
   * - ``probe_timestamp``
     - in
     - 32
     - That task's timestamp
   * - ``probe_line``
     - in
     - 35
     - Line address bits 36:2
   * - ``probe_credit``
     - out
     - 1
     - One pulse per freed probe queue entry
   * - ``verdict_valid``
     - out
     - 1
     - A lookup has completed
   * - ``verdict_port``
     - out
     - 2
     - Its core port
   * - ``verdict_tag``
     - out
     - 4
     - Its tag
   * - ``verdict_status``
     - out
     - 4
     - Status 0 to 3 of the interface
   * - ``verdict_other``
     - out
     - 8
     - Lowest aborted ID, else 0
   * - ``verdict_first``
     - out
     - 1
     - A new entry was recorded, so the top appends the line to the log
   * - ``verdict_task``
     - out
     - 8
     - The request's task
   * - ``verdict_line``
     - out
     - 35
     - The request's line bits 36:2
   * - ``verdict_epoch``
     - out
     - 1
     - The request's drain epoch
   * - ``probe_done``
     - out
     - 1
     - A probe has completed
   * - ``victim_valid``
     - out
     - 3
     - Tasks aborted by the lookup or probe that completes in this cycle
   * - ``victim_task``
     - out
     - 24
     - Their IDs, victim i at bits 8i+7 to 8i
   * - ``ready``
     - out
     - 1
     - The memories are cleared after reset

The bank has one queue of ``REQ_QUEUE_DEPTH`` entries for each core port and
one probe queue of four entries. The crossbar holds a credit for each entry
and sends only when it has one. Credits start full after reset. Victims come
out in the same cycle as the verdict or ``probe_done`` that they belong to.

Each bank input goes straight into a register in the bank, and each bank
output comes straight from one. The top registers the signals on its side
too, so a whole cycle is left for the wire between the partition pins and the
crossbar.

Bank pipeline
-------------

Each bank reads its SRAMs on even cycles and writes them on odd cycles, by a
phase register that starts after reset. A lookup reads the tag and record
words of both ways of its set in a read cycle. In the following write cycle
the request is compared with the two tags and six entries straight from the
SRAM outputs, the slot or way is chosen, the new words are merged, and the
words that changed are written at the end of that cycle. The next lookup of
the same set reads on the following even cycle and sees the new words, so no
bypass is needed. The fakeram models give defined read data only in the cycle
right after a read, which is the cycle in which we use it.

This SRAM-to-SRAM path is the block's critical loop. It is built in LVT, with
all compares in parallel and one-hot selects. The budget below is an
estimate, since the macros have one typical view, which the constraints derate
by 10%.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 1250
   * - Setup uncertainty
     - -40
   * - SRAM clock to output, 218 ps with 10% derate
     - -240
   * - SRAM setup of the write data, 50 ps with 10% derate
     - -55
   * - Left for logic, wires and skew
     - 915

We plan for about 850 ps of logic and keep the rest for the wires across a
way's logic column and for skew between the macros' clock pins.

A probe takes a bank slot like a lookup. A rollback removes the
victim's entry. Where that entry is a write, or is no longer on the line, the
probe also aborts all other entries whose timestamp is equal to or later than
the victim's. A clear removes the entry and aborts nobody. A line left with no
valid entry has its tag invalidated.

Latency
-------

An uncontended request is counted in ``clk`` edges after the edge that
accepts it at the port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Step
   * - 0
     - ``cdu_port``
     - Request captured
   * - 1
     - ``cdu_crossbar``
     - Bank chosen, credit taken, request registered toward the bank
   * - 2
     - ``cdu_bank_ingress``
     - Queue entry written at the partition input
   * - 3 or 4
     - ``cdu_bank_issue``
     - SRAM read on the next even cycle
   * - 4 or 5
     - ``cdu_bank_lookup``
     - Write-back, and verdict registered at the partition output
   * - 5 or 6
     - ``cdu_crossbar``
     - Verdict captured at the top
   * - 6 or 7
     - ``cdu_port``
     - Verdict valid at the port
   * - 7 or 8
     - ``cdu_port``
     - Verdict of a first touch valid at the port

A first touch takes one edge more, because the top registers the log count
of the task before it decides between a grant and a log overflow. The
latency run of the testbench measures 8 edges. Begins take 3 edges and
requests refused at the port take 1, since they never enter a bank.

A begin that names a parent reads and then writes the parent's child-list
word through the macro's single port, so the task table takes one such begin
every other cycle. When all four ports send them together, later begins wait
their turn. In the testbench's burst of 64 such begins, with the walker idle,
the last verdicts come 18 edges after acceptance, each with two verdicts
ahead of it at its port.

The abort walker shares the task table and the child list with the begins. A
begin's table write goes before the walker's table read, and a log overflow's
table read does too. While the walker reads the table, the begins stop, so
that a begin that reuses the ID of a child being read is never seen with the
old parent (design review B4). The walker reads the table once for every child
of the task it walks, in a read and a wait cycle. With begins that name a
parent on every port, each read then costs three cycles: one lost to the
write of the begin before it, one to an overflow's read and one for the read
itself. Only the wait cycle that follows takes a begin, so the task table
takes one begin in four cycles instead of two. The walker's child-list read
stops the begins until the list is free, which is at most three cycles, and
its count read stops them for one. Each of these pauses lies between two begin
checks and is never longer than the four cycles above, so every begin ahead
adds at most four edges while the walker is busy, and the interface states
that bound. The testbench's run ``walker_begins`` moves a burst of 48 begins
from all four ports through a cascade of aborts whose tasks each list eight
children, with and without eight log overflows at the same time, and checks
that bound.

The interface specification (section Verdict) bounds the latency at 12 edges
for a request whose bank has nothing else queued or in progress and whose
port has no verdict waiting. That leaves 4 spare edges over the measured 8,
which the flow may spend on registers across the long wires to the two
northern partitions (see Floorplan) without touching the interface.

The banks run in lockstep, so verdicts of one port from several banks can
land on the same edge, and the port sends out one per cycle. Each port's
verdict queue has eight places, and a port accepts a request only while its
verdict has a reserved place. A request can therefore find up to seven
verdicts ahead of it, and each adds one edge. The interface states this term
separately, because it depends on the core's own traffic and not on the CDU.

Each lookup or probe ahead of a request in its bank adds at most two edges.
For example, when all four ports send to bank 0 on one edge, the last of them
has three lookups ahead, so its bound is 12 + 3 x 2 = 18 edges, and in the
pipeline above it arrives at edge 7 + 6 = 13. The latency run of the testbench
measures the uncontended case, and the workload run records the worst latency
that it sees.

Throughput
----------

Each bank completes one lookup every two cycles, so the four banks give a
peak of two lookups per cycle, 1.6 x 10^9 per second at 800 MHz. The workload
run counts lookups completed in 1,000 cycles of steady state, so its goal is
2,000. The peak holds only while lines spread evenly over the banks, no walk
is running, and first touches average at most one per cycle.

Two shared resources set these conditions. The access log has one port, and
each first touch uses it twice, once for the append and once more when its
task's walk reads it back. Each probe also takes a bank slot. With f first
touches per lookup and r lookups per cycle, the limits are as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - No walk running
     - Commits running
   * - Access log port
     - f r <= 1
     - 2 f r <= 1
   * - Bank slots
     - r <= 2
     - r (1 + f) <= 2

Take tasks that read and then write each of their l lines, and commit. Then f
is 1/2. With no walk running the log takes one append per cycle at r = 2, so
the peak holds. With commits running the log would allow r = 1/(2 f) = 1
lookup per cycle and the banks 2/(1 + f) = 1.33, but the abort walker binds
first. The task unit offers a commit only once every earlier task has its
report (interface specification, section Rules for the task unit), so commits
are walked one at a time, and each task brings at most 2 l lookups per commit.
With W cycles from the start of one commit's walk to the start of the next, r
is at most 2 l / W. A walk takes at least 9 cycles and sends one probe for each
logged line, and it first drains the requests in flight. The workload run,
whose tasks read and write eight lines each, records 380 lookups per 1,000
cycles with commits running (run top-38), so W is about 42 cycles there.
First touches wait for the log port in a four-place verdict queue per bank
at the top, and a lookup goes to a bank only while its verdict has a place
there, so a full queue stops that bank's traffic and then the ports. The
workload run reports the rate with commits running as a second, recorded
figure.

The verdict queues also bound the rate. Four ports with eight places each
keep at most 32 requests in flight, so by Little's law two lookups per cycle
need a mean latency of at most 16 edges. The uncontended path takes 6 to 8,
which leaves room for queueing in the banks. Each bank also keeps a verdict
queue of four places at the top, and a lookup is sent to a bank only while
its verdict has a place there. The workload run measures 2,000 lookups per
1,000 cycles, so neither bound binds at the peak.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Where
     - Use
     - Size (um)
   * - ``fakeram7_256x34``
     - 8
     - 2 per bank
     - Tag and line state, one per way
     - 8.93 x 42.0
   * - ``fakeram_256x128``
     - 8
     - 2 per bank
     - Three accessor entries, one per way
     - 16.72 x 84.0
   * - ``fakeram_256x64``
     - 2
     - top
     - Task table and child list
     - 16.72 x 42.0
   * - ``fakeram7_2048x39``
     - 1
     - top
     - Access log
     - 20.33 x 166.6

That is 19 macros. Each macro sits behind its ``cdu_sram_*`` wrapper. The
macros are single-port with no write mask, so a write always covers a whole
word and a change of part of a word is a read-modify-write.

.. list-table::
   :header-rows: 1

   * - Memory
     - Address
     - Word, high to low
   * - Tag, per way
     - Set, line bits 9:2
     - ``{6'b0, valid, line[36:10]}``
   * - Record, per way
     - Set
     - ``{2'b0, entry2, entry1, entry0}``
   * - Entry in a record
     -
     - ``{valid, write, task[7:0], timestamp[31:0]}``, 42 bits
   * - Task table
     - Task ID
     - ``{23'b0, has_parent, parent[7:0], timestamp[31:0]}``
   * - Child list
     - Task ID
     - Eight 8-bit slots, child i at bits 8i+7 to 8i
   * - Access log
     - Task ID x 8 + i
     - ``{2'b0, bank[1:0], line[36:2]}``, for the task's i-th line

A free entry and the record of a free way are all zeros. The log of task 5,
for example, takes addresses 40 to 47, filled in order of first touch. A
probe needs only the bank and line bits 36:2, so the log stores those.

The SRAM contents are random at power-up, so the top keeps all validity
bits in flip-flops instead. For each of the 256 tasks it holds the state (free,
running, aborting or committing), the log count and the child count (0 to 8
each), and a pending bit. That is 256 x (2 + 4 + 4 + 1) = 2,816 flip-flops,
which also lets the four ports check task states and the log take one append
per cycle without a read of the task table.

Initial sweep
-------------

After reset each bank writes zero words into all four of its SRAMs, one set
per cycle, and raises ``ready`` with the last write. The macros at the top need
no sweep because their validity is held in flip-flops. The reset release takes
four edges to reach the banks' registers (see Resets), the sweep takes 256
more, and the top's ``init_done`` register and the ports' ready registers one
edge each. That is 261 edges from the first edge after ``rst_n`` rises, and
one more where the release is taken an edge late, which gives the 262 cycles
of the interface specification (section Resets). The four-state simulation
measures 261. Until all four banks are ready, ``core_req_ready`` and
``task_commit_ready`` stay 0, and ``STATUS`` shows the block as not
initialised.

Task tracking and walks
-----------------------

A request retires when its verdict is out and its log append, child-list
write or overflow probe is done. Two counters track the requests in flight,
and each request carries an epoch bit that names the counter it belongs to. A
walk starts by flipping the epoch and waits until the old counter is empty, so
it covers every request accepted before it, begins included. A begin retires
only once its read-modify-write of the parent's child word has landed.

Victims from the banks go into a pending set of 256 bits, which takes up to
one victim list per bank per cycle and never stalls a bank. A victim is
accepted only while its task is running. The walker takes one pending task at
a time and works through these steps in order.

1. Mark the task aborting in the cycle it is taken, so the ports refuse its
   new requests.
2. Drain the requests accepted before that cycle.
3. Read the task's timestamp from the task table.
4. Send one rollback probe for each logged line to the line's bank.
5. Read the task's child word and mark pending each listed child that is
   running and whose parent field names the task.
6. Wait until every probe is done, then send the abort report.

A commit takes the same walk with clear probes and ends in a commit report.
It waits in a one-entry buffer and starts only when no abort is pending or
being walked.

A task's ninth distinct line has already been recorded in its bank when the
top sees that the log is full, and a later access of the same task may already
have merged into that entry. The top therefore marks the task pending and
sends a rollback probe for that line before the request retires, and the
verdict is log overflow. The verdict leaves the log append at once, and the
rollback waits in its bank's overflow slot. The task table takes the full
slots in turn, reads each task's timestamp and sends the probe, which takes
about three cycles a slot. A ninth line waits while its own bank's slot is
full or about to be filled, and such a slot is served first. Other first
touches pass a full slot, so an overflow never holds the log append of another
bank. The task table knows a head for a ninth line from its task's log count,
registered a cycle before. It takes a head that has just come up, or whose
task's count has just changed, for a possible ninth line for that cycle, and a
head of the task whose eighth line is in the append register for a ninth line.
A first touch that does not overflow therefore waits behind its own bank's
full slot only in the cycle after it comes up and in the cycle after each
change of its task's log count.


Counters and wrap-around
------------------------

The counters, pointers and phase bits below wrap in normal operation. None of
them has a flag or saturates, and each one is cleared only by ``rst_n``. The
three register counters are the only ones seen at the ports. The others are
internal, and their wraps show at the ports only as the right verdicts and
reports, so they are tested that way.

.. list-table::
   :header-rows: 1

   * - Name
     - Module
     - Width
     - Advanced by
     - At the wrap
   * - ``abort_count`` (``ABORT_COUNT``)
     - ``cdu_reg_port``
     - 32
     - One for each abort report taken by the task unit
     - Goes from FFFFFFFF to 0. A walk takes at least 10 cycles, so the
       count wraps after about 54 s at the earliest.
   * - ``commit_count`` (``COMMIT_COUNT``)
     - ``cdu_reg_port``
     - 32
     - One for each commit report taken
     - As ``ABORT_COUNT``. A commit walk takes at least 9 cycles, which gives
       about 48 s.
   * - ``conflict_count`` (``CONFLICT_COUNT``)
     - ``cdu_reg_port``
     - 32
     - The number of ports, 0 to 4, whose verdict in that cycle has status 1
       or 3
     - Counts modulo 2^32. One cycle can carry it across the wrap by up to
       four (FFFFFFFD + 4 = 1). It can wrap after 1.34 s.
   * - ``epoch``
     - ``cdu_abort_walker``
     - 1
     - Flips at the start of every walk, abort or commit
     - Each request carries the bit, and the walk that flips it away from a
       value drains that value's counter to zero before it goes on. A value
       is therefore reused only with its counter empty.
   * - ``read_pointer``, ``write_pointer``
     - ``cdu_port``
     - 3
     - One for each verdict taken from or put into the port's verdict store
     - Wrap from 7 to 0 in the store of eight places. The 4-bit
       ``store_count`` tells a full store from an empty one.
   * - ``write_pointer``, ``read_select``
     - ``cdu_crossbar``
     - 2, and one-hot of 4
     - One for each verdict of the bank, and for each verdict leaving its
       queue
     - Wrap in the queue of four places per bank, with a 3-bit ``count``
       beside them.
   * - ``write_pointer``, ``read_pointer``
     - ``cdu_bank_queue``
     - One-hot of 8 (core ports), of 4 (probes)
     - Push and pop of the bank's request and probe queues
     - Rotate from the last entry to the first. Each entry has its own
       occupied bit, and the credits keep a full queue from taking more.
   * - ``begin_priority``, ``append_priority``
     - ``cdu_task_table``
     - 2
     - Set to the winning port or bank plus one
     - After port or bank 3 wins, 0 has the first turn.
   * - ``priority_port`` (one per bank)
     - ``cdu_crossbar``
     - 2
     - Set to the winning port plus one
     - As above.
   * - ``round_robin``
     - ``cdu_bank_issue``
     - 2
     - Set to the winning port plus one
     - As above.
   * - ``sweep_set``
     - ``cdu_bank_issue``
     - 8
     - One each cycle of the initial sweep
     - Wraps from 255 to 0 on the edge that writes set 255 and ends the
       sweep, then holds 0 until the next reset.
   * - ``write_phase``
     - ``cdu_bank_issue``
     - 1
     - Every cycle
     - Alternates read and write cycles, starting with a read cycle after
       reset.

The other counters are bounded by the design and never wrap: the walker's
``index`` (4 bits) runs from 0 to 8 over the log entries and again over the
children. Only its low three bits address the log, and the last log read of a
walk, at the index equal to the count, is not used, so at a count of 8 it may
address entry 0 again. The per-task log and
child counts (4 bits) stop at 8, where a ninth line is a log overflow and a
ninth child is refused. ``live_count`` (9 bits) holds at most 256 tasks. The
drain counters ``epoch_count`` (7 bits) hold the requests in flight, at most
the 32 places that the ports reserve and a few still waiting for a log write
or an overflow probe. The credits, the verdict places of the crossbar and the
ports, and ``probes_out`` (6 bits, at most the 16 places of the four probe
queues and the probes on their way) are bounded by the queues they count.

Timestamps are never counted inside the CDU. They are compared as plain
32-bit unsigned numbers, so 0 is the earliest timestamp and FFFFFFFF the
latest, and a rollback at FFFFFFFF still aborts a reader with an equal
timestamp. The CDU keeps no timestamp once a task's report is out, so the rule
for begins (interface specification, section Rules for the task unit) lets
the task unit start its timestamps again from 0 once no task is live. No
bench run covers such a restart. Request
tags and task IDs are chosen outside the CDU and are only carried.

The bench run ``wraps`` takes each of these across its wrap and checks the
result at the ports. The register counters are set to FFFFFFFD to FFFFFFFF by
the bench (only in the runs of ``make bench-extra``, because sign-off also
runs the bench on netlists), and are then read before and after the wrap
through the register port. One cycle with a conflict verdict on each of the
four ports takes ``CONFLICT_COUNT`` across the wrap in one step. Forty-eight
requests of one port spread over the four banks wrap the port's verdict store
and every bank's verdict queue, 24 lookups from each port into one bank wrap
that bank's request queues and round-robin pointers, and bursts of first
touches and of begins wrap the pointers of the log append and the begin
check. Two tasks of eight lines, one with eight children, send eight probes
each into one bank and run the walker's index to 8. Four walks in a row, each
with a read of its victim still in flight, take the epoch through 0 and 1
twice, and a reset after records in sets 0 and 255 of both ways of every bank
shows that the sweep clears set 255 before its count wraps. Each of these
checks failed on a scratch copy of the RTL with that counter made to saturate
or skip, except two: a saturating or skipping round-robin pointer of a bank's
issue stage, and a saturating log-append pointer, went unseen, because the
crossbar lets only four lookups of a port's requests into a bank at a time,
which hides the bank's order at the ports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin edge
     - ``func``
     - ``shift``
     - Tree
   * - ``clk``
     - south
     - 1.25 ns
     - 10 ns
     - One tree in each partition, balanced at the top
   * - ``reg_clk``
     - east
     - 10 ns, asynchronous
     - 10 ns
     - Top only, for the register port

No clock is divided or generated inside the block, and all registers are on
one of these two clocks or on a gated branch of them. Each partition builds a
``clk`` tree of its own. The top builds its tree to the partitions' clock pins and
to its registers, and balances them using the insertion delay from each
partition's timing view. Flat timing across the hierarchy checks the result.

The tree builder would put the SRAMs and the partitions on a macro tree of
their own and delay the whole register tree to match it. The flow therefore
takes every macro clock pin off the clock while the tree is built. Afterwards
each SRAM gets a clock buffer of its own beside its pin, because the pins sit
at the far ends of the macros. In a partition that buffer is fed from the net
above the nearest leaf of the register tree. At the top, each partition and
SRAM buffer is fed from the tree net whose arrival, plus the latency inside
the macro, is closest to the mean arrival at the top's registers. The
partition's latency is read from the ``max_clock_tree_path`` of its timing
view, which the routed partition gives as 252 ps at the slow corner.

The register port crosses into ``clk`` by its four-phase handshake. The
request is synchronized into ``clk`` by ``cdu_sync``, and the request's data,
which the master holds while ``reg_req`` is 1, is sampled only once the
synchronized request has risen. The acknowledge goes back through a second
``cdu_sync`` in ``reg_clk``, and the core reset's restart flag through a third
(section Resets). The constraints bound these crossings by a maximum delay
that ignores clock latency, and waive only their hold check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``core_*``
     - 500 ps
     - 560 ps
   * - ``task_*``
     - 600 ps
     - 625 ps
   * - ``reg_*``
     - 5 ns
     - 5 ns

These budgets leave little of the cycle inside the block, so each core and
task port goes straight into or comes straight from a register, and
``core_req_ready`` does not depend on any input.

Clock tree targets
~~~~~~~~~~~~~~~~~~

Each level's ``clk`` and ``reg_clk`` trees are held to a skew and an insertion
delay, which the layout check measures on the routed layout at SS and at FF.
Arrivals are those of sign-off, with parasitics from the layout and the 5%
derates, so that a sink's early arrival is its fastest and its late arrival
its slowest rising edge.

Skew is the latest late arrival less the earliest early arrival over the
sinks that launch or capture data: the registers' clock pins, the SRAMs'
clock pins and, at the top, the partitions. The port budgets count from the
mean arrival at the registers, so a spread of 100 ps keeps every port
register within about 50 ps of that reference. Clock gates are not sinks. A
gate's clock pin leads its registers by the gate and its branch by design,
and sign-off times its enable with the clock-gating checks.

Insertion delay is the latest late arrival at any register of the level. A
bound of 400 ps keeps the derate on the part of the tree that two registers
do not share under 40 ps (2 x 5% x 400), the setup uncertainty.

At the top, a partition's registers are reached through the top's tree to the
partition's clock pin and then through the partition's own tree. The
partition's timing view gives that inner latency as ``min_clock_tree_path``
and ``max_clock_tree_path`` (run bank-16):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register
     - Latest register
     - Midway
   * - SS
     - 178.9 ps
     - 238.8 ps
     - 208.9 ps
   * - FF
     - 105.6 ps
     - 150.7 ps
     - 128.1 ps

The top counts it as follows:

- For skew, each partition is one sink, at its clock pin's arrival plus the
  midway latency. That is where the partition's registers lie on average, and
  its own port budgets count from there. The spread inside a partition, 60 ps
  at SS, is the partition's own skew, which its own check holds to 100 ps.
- For insertion delay, each partition counts at its pin's late arrival plus
  ``max_clock_tree_path``, its latest register. The bound stays 400 ps for the
  whole hierarchy, because the derate acts on the whole path between a top
  register and a partition register, the partition's part included.

The second rule leaves the top 400 - 238.8 = 161 ps at SS to reach a
partition's clock pin. The farthest pin, ``u_bank3``'s, lies 253 um from the
``clk`` pin along the routing grid, and the top's registers must be balanced
to the partitions' registers, because the crossbar exchanges data with every
partition each cycle. A buffered clock wire on M5 to M7 took about 0.7 ps a
um at SS on the routed top (run top-30), or 175 ps for that distance, so the
bound cannot be met at SS with this floorplan and this partition. It is kept
as it stands, and the miss is listed with its figure. At FF the top has
400 - 150.7 = 249 ps for the same reach.

Resets
------

Each domain has one reset. The raw ``rst_n`` and ``reg_rst_n`` pins go only
into one ``cdu_sync`` each, in their own domain. Everywhere else the
synchronized reset is used as data, because the kit has no scan flip-flop with
an asynchronous reset. Datapath storage such as queue entries has no reset,
and all valid bits, pointers, counters and state registers have one.

In the ``clk`` domain the synchronized reset goes through one distribution
register at the top, and from there to the banks, which register it once
more. The reset path is therefore four registers deep. Counting from the first
edge that samples ``rst_n`` low, the top's registers enter reset at edge 3 and
the banks' at edge 4. Until the reset takes hold inside it, a bank still sends
verdicts, victims, credits and ``ready`` = 1 from before the reset. The top
must still be in reset when those reach its capture registers at edge 4, and
it must leave reset only after it has captured ``ready`` = 0, which is there
from edge 5. An asynchronous edge can be sampled one cycle late, so a reset of
L cycles holds each register for at least L - 1 edges, and the top stays in
reset from edge 3 to edge L + 1. Leaving after edge 5 needs L >= 4. The
interface specification asks for 8 cycles, which keeps a margin of 4.

The ``reg_clk`` side works the same way with two synchronizer stages, and its
registers enter reset at edge 2. They clear the request toward ``clk``. The
``clk`` side sees the request fall and drops its acknowledge within three
``clk`` cycles (3.75 ns, under one ``reg_clk`` cycle), and the fall passes back
through two ``reg_clk`` stages, so the handshake is idle again at edge 5. The
``reg_clk`` side must still be in reset then, otherwise the master's first
access after the reset could be taken for the old one's acknowledge. It stays
in reset to edge L, which needs L >= 5 against the 8 cycles asked for.

.. list-table::
   :header-rows: 1

   * - Reset
     - Path in its domain
     - Needed
     - Minimum length
   * - ``rst_n``
     - 2 synchronizer stages, 1 at the top, 1 in each bank
     - 4 ``clk`` cycles
     - 8 ``clk`` cycles
   * - ``reg_rst_n``
     - 2 synchronizer stages, then the handshake's round trip
     - 5 ``reg_clk`` cycles
     - 8 ``reg_clk`` cycles

Each reset clears only its domain. ``rst_n`` alone leaves the ``reg_clk``
side as it is. The reset sets a restart flag in the register port's ``clk``
side, which then performs nothing until it sees the request low. The flag
crosses to ``reg_clk`` through a third ``cdu_sync``, and while it is up the
``reg_clk`` side takes no acknowledge and holds low a request that is not yet
acknowledged. Once the ``clk`` side has seen the request low, the flag clears,
the request rises again, and the access is performed on the state after the
reset. The result registers in ``clk`` have no reset, so an acknowledge that
reached ``reg_clk`` before the flag did is taken with the result it was sent
with. The flag is set at edge 3 and needs two ``reg_clk`` edges to cross,
which gives the window of the interface specification (section Resets): an
access acknowledged less than two ``reg_clk`` cycles and four ``clk`` cycles
after ``rst_n`` falls may return its outcome from before the reset.

``reg_rst_n`` alone leaves the ``clk`` registers as they are, and the ``clk``
side finishes its half of the handshake as usual. It clears the request on
its first edge and the held write bit, address and data one edge later, as
after a falling request, so the held fields never change while the ``clk``
side may still perform the access. No port accepts a transfer while the logic
behind it is in reset, since each ready is a register that the reset clears.

Scan
----

Scan is full. All flip-flops are scan flip-flops except the first stage of
each synchronizer, and the scan flops are swapped in after synthesis and
stitched after placement. Chains stay within one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Flops per chain
   * - 0 to 7
     - Bank b on chains 2b and 2b + 1
     - ``clk``
     - 1,617
   * - 8, 9
     - Top
     - ``clk``
     - 3,419
   * - 10
     - Top, register port
     - ``reg_clk``
     - 55

The flow orders the flops of each clock domain along vertical stripes of the
placed layout, down one stripe and up the next, and cuts the order into chains
of equal length. The scan flop has only an inverted output, so each flop
inverts the chain and every chain, being of odd length, delivers the
complement of its scan input. The flow writes the chain list, in shift order,
beside each level's reports, and the scan shift simulation reads it.

In ``func``, ``scan_en`` is held at 0. In ``shift`` it is 1 and both clocks run
at 10 ns.

Clock gating
------------

Each wide group of registers that loads under an enable is clocked through
``cdu_clock_gate``, the kit's ICG cell behind a wrapper. This covers the queue
entries, the request and verdict data registers and the flip-flop arrays of
the task table. Synthesis infers no further gates. The gate's test enable is
``scan_en``, so all gates are open in ``shift`` and the chains shift through
gated registers. The gate samples its enable before the rising edge, so an
enable should come from a register or a short cone of logic.

Floorplan
---------

The partition is sized from its cell and macro areas at 50% utilization.
The plan started from an estimate of 24,000 cells at 0.12 um2 each, which gave
a core of 12,878 um2. The synthesized partition is much smaller, so the core
is sized from the netlist at floorplan time, with each flip-flop counted at
the size of its scan twin.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - um2
   * - Cells, depth 8, flops at scan size
     - from the netlist
     - 1,823
   * - Record SRAMs
     - 2 x 16.72 x 84.0
     - 2,809
   * - Tag SRAMs
     - 2 x 8.93 x 42.0
     - 750
   * - Core at 50%
     - (1,823 + 3,559) / 0.5
     - 10,764

The macros decide the shape. All signal pins of these SRAMs lie on one
side edge, on M4, over the macro's whole height, so no macro may stand in
front of another's pin edge. A record SRAM on top of a tag SRAM would take
84 + 42 = 126 um, which is more than a near-square partition allows. The
record SRAMs therefore stand at the west and east edges with their pin edges
facing inward, and the two tag SRAMs stand back to back in the middle, each
facing its record SRAM across a logic column. Way 0 is on the west side and
way 1 on the east, and the lookup loop joins the two columns below the tags.
The height is the record SRAM's 84 um plus room for the logic at the pins,
104.22 um. The width follows from the area as 10,764 / 104.22 = 103.3 um, so
each logic column is (103.3 - 2 x 16.72 - 2 x 8.93) / 2 = 26.0 um. The placed
partition has a core of 103.30 x 104.22 um and a die of 104.38 x 105.30 um,
at 50.3% utilization.

All 267 pins of the partition (167 inputs, 100 outputs) are on its
south edge near the center, within a span of 64 um of the 104 um edge. Signals route on M1 to M6. A routing blockage covers one
third of the M6 tracks, and the partition's abstract leaves that third open,
so the top can route the tile's network bus over the partitions.

The top is about 380 x 257 um, which is close to 1.5:1. The four partitions
form a 2 x 2 block with 12 um channels in the east of the die, above a south
band of about 30 um that holds the core ports and the crossbar. A west column
of 145 um holds the access log, task table, child list and abort walker,
with the task unit pins on the north edge above it. The 166.6 um access
log fits the 225 um of height above the south band. The register port sits at
the east end of the south band, next to its pins.

.. list-table::
   :header-rows: 1

   * - Direction
     - Arithmetic
     - um
   * - Width
     - 145 + 12 + 104.4 + 12 + 104.4 = 377.8 of core, plus the margins
     - 380
   * - Height
     - 30 + 105.3 + 12 + 105.3 = 252.6, plus room at the north edge
     - 257

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - ``core_*``, ``clk``, ``rst_n``, ``scan_*``
   * - North
     - ``task_*``
   * - East
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``

The wires to the two northern partitions are the longest in the design. They
run about 130 um from the south band, over the southern partitions on M7 or
through the 12 um channel between them, and the spare registers of the
latency budget are kept for them. The top routes signals up to M7 and its
supply on M8 and M9, joined to the partitions' grids.

Power
-----

The static IR drop may be at most 3% of the supply on each rail. The drops of
the two levels add, so the limit is split as 1% inside a partition and 2% at
the top. The check runs at the typical corner, 0.7 V, so a partition may
drop 7 mV from its pins to its cells, and the top 14 mV from its supply to
the partitions' pins and its own cells.

The macros are taken at the power that the requirements give, since their
models have no power data. Logic power comes from the activity of the
workload run.

A partition is fed over its M6 supply pins, which the top's grid reaches
through M7. The top is fed from bumps, one lattice of 43.2 um pitch for each
rail with the VSS lattice offset by half a pitch, so the array has a nearest
pitch of 30.5 um. Each bump's pad lands on the nearest M9 strap of its net.
M9 is thin in the kit, so the M8 and M9 straps carry a VDD and VSS pair every
10.8 um. With pairs every 21.6 um the drop estimated on the placed top was
2.11% on VDD and 3.25% on VSS, and with 10.8 um it was 1.71% and 1.85%.
``make power-sources`` writes these feed points from the floorplan for the
sign-off IR check.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Macro power
     - Current at 0.7 V
   * - ``cdu_bank``
     - 2 x 3 mW (256x128) + 2 x 1.5 mW (256x34)
     - 9 mW
     - 12.9 mA
   * - ``cdu`` alone
     - 3 mW (2048x39) + 2 x 2 mW (256x64)
     - 7 mW
     - 10.0 mA
   * - ``cdu`` with four banks
     - 7 mW + 4 x 9 mW
     - 43 mW
     - 61.4 mA

Cell counts and queue depth
---------------------------

The requirements estimate 24,000 cells per partition and 15,000 at the top,
about 111,000 in all. Trial synthesis came out far from that estimate in both
directions, so the plan was corrected to the synthesized sizes, and the
sign-off configuration now holds each level to twice the corrected plan. The
figures below are from the sign-off size check of run top-30.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Corrected plan
     - Cell limit
     - Synthesized cells
     - Logic cells
     - Flip-flops
   * - ``cdu_bank``, depth 8
     - 24,000
     - 9,000
     - 18,000
     - 8,811
     - 8,057
     - 3,234
   * - ``cdu`` without the partitions
     - 15,000
     - 50,000
     - 100,000
     - 49,665
     - 42,722
     - 6,897
   * - Whole block
     - 111,000
     - 86,000
     -
     - 84,909
     -
     -

The partition is mostly its request queues, and the lookup loop itself is
about 1,500 cells. The top holds the state, log count and child count of 256
tasks in flip-flops, because four ports, the begin check and the walker read
them every cycle, and a 256-bit pending set that takes twelve victims a
cycle. Logic cells exclude buffers and ties, as the sign-off size check counts
them, and that check allows 1.5 times the limit's planned count.

``REQ_QUEUE_DEPTH`` moves the partition's size most. Trial synthesis of the
partition gave 4,322 cells at depth 2, 5,296 at 4 and 7,489 at 8, before scan.
The depth is set to 8, the nearest to the planned size. The peak rate does not
depend on it, because four ports share each bank, and the workload run gave
2,000 lookups per 1,000 cycles at both 4 and 8. Each entry holds 82 bits
(write, non-speculative, tag, task, timestamp, line and epoch).

Threshold-voltage mix
~~~~~~~~~~~~~~~~~~~~~

Synthesis maps the partition's lookup loop and the top's core-clock units
(ports, crossbar, task table and abort walker) in LVT, and everything else in
RVT. Repair may swap a cell to its LVT twin where timing needs it. No SLVT cell
is used. The table gives each level's placed standard cells by flavor, taps,
fill and decap left out, with their leakage at TT from the sign-off power
report of runs bank-22 and top-38 (``scripts/vt_mix.py``). The top's figures
exclude the partitions, whose timing views carry no leakage.

.. list-table::
   :header-rows: 1

   * - Level
     - Flavor
     - Cells
     - Cell area
     - Leakage at TT
   * - ``cdu_bank``
     - LVT
     - 2,721 (24.5%)
     - 404.2 um2 (19.2%)
     - 6.2 uW
   * - ``cdu_bank``
     - RVT
     - 8,369 (75.5%)
     - 1,705.9 um2 (80.8%)
     - 1.7 uW
   * - ``cdu``
     - LVT
     - 45,751 (76.2%)
     - 6,470.5 um2 (82.8%)
     - 65.7 uW
   * - ``cdu``
     - RVT
     - 14,254 (23.8%)
     - 1,348.7 um2 (17.2%)
     - 2.5 uW

LVT cells leak about 30 times as much as RVT cells of the same area here, so
the top's logic leakage is almost all LVT. With four partitions the block's
standard cells leak 99.9 uW at TT. The SRAM models add 128.9 uW each, a
figure of the generated models rather than of real macros.

Verification
------------

The ordering protocol is model-checked in Murphi before the bank and walker
RTL, in one model of the messages and one of the bank pipeline cycle by cycle,
as described in the protocol model document. A Python reference model gives
the expected verdicts and reports, and the self-checking top-level testbench
compares the RTL against it. The partition is tested where it stands, inside
the top's testbench. Each finding of the design review has a testbench case
or a run that covers it.

The random runs are checked exactly by a reference model in the testbench
that follows the Python model. The bench does not reach inside the design, so
after the run the model searches each set for an order of its lookups and
probes that the cycles of acceptance and verdict allow and that gives every
verdict seen. Each task's fate is taken from its report, each walk's probes
are placed after the report before it, and a task's log appends are taken in
the order of its verdicts. The start of a walk cannot be seen at the ports,
so a begin whose parent is being aborted may get either the running parent's
outcome or status aborting.

A four-state simulation in Icarus starts every register and memory at X and
checks that no control output is unknown after the power-up reset. A second
one then asserts both resets 36 times in mid-traffic: ``rst_n`` alone,
``reg_rst_n`` alone and both together, each at its minimum length and in every
``reg_clk`` cycle of a register access. From the end of the power-up reset to
the end of the run, no control output may be unknown, nor any valid, pointer,
counter or state register of the units, nor the enable of a clock gate or an
SRAM, because Icarus takes the else branch of an unknown condition and would
hide them. A register whose next value Icarus makes known through a case
default, such as the walker's state, can still hide a lost reset until a
mid-traffic reset finds it busy.
