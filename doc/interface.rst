Interface of ``cdu``
====================

The conflict detection unit (CDU) keeps, for every cache line that speculative
tasks of one tile have touched, which tasks read or wrote it and at what
timestamp. Each core sends every access of a speculative task to the CDU and
gets a verdict back. An access that breaks timestamp order aborts the later
task, and the abort is cascaded through everything that task touched and every
child it created. This page gives everything that can be seen at the ports and
registers. The internal organisation is in the specification.

Ports
-----

All ports but the register port are in the ``clk`` domain. The register port
is in the ``reg_clk`` domain, which is asynchronous to ``clk``. ``reg_clk`` may
run at any rate up to 100 MHz, and may stop while ``reg_req`` and ``reg_ack``
are both 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Reset of the ``clk`` domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     -
     - Reset of the ``reg_clk`` domain, active low
   * - ``core_req_valid``
     - in
     - 4
     - clk
     - Request valid, one bit per core port
   * - ``core_req_ready``
     - out
     - 4
     - clk
     - Request accepted when both valid and ready are 1
   * - ``core_req_data``
     - in
     - 336
     - clk
     - Request of port p at bits 84p+83 to 84p
   * - ``core_verdict_valid``
     - out
     - 4
     - clk
     - Verdict valid for one cycle; the core takes it, there is no ready
   * - ``core_verdict_data``
     - out
     - 64
     - clk
     - Verdict of port p at bits 16p+15 to 16p
   * - ``task_commit_valid``
     - in
     - 1
     - clk
     - Commit request from the task unit
   * - ``task_commit_ready``
     - out
     - 1
     - clk
     - Commit accepted when both valid and ready are 1
   * - ``task_commit_id``
     - in
     - 8
     - clk
     - Task to commit
   * - ``task_report_valid``
     - out
     - 1
     - clk
     - Report to the task unit
   * - ``task_report_ready``
     - in
     - 1
     - clk
     - Report taken when both valid and ready are 1
   * - ``task_report_data``
     - out
     - 16
     - clk
     - Report word
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Four-phase request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write; held while ``reg_req`` is 1
   * - ``reg_addr``
     - in
     - 4
     - reg_clk
     - Word address; held while ``reg_req`` is 1
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data; held while ``reg_req`` is 1
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is 1
   * - ``reg_error``
     - out
     - 1
     - reg_clk
     - Access refused, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 11
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 11
     -
     - Scan chain outputs

``scan_en`` is 0 in functional operation. Scan chains 0 to 7 run through the
banks (two each, bank b on chains 2b and 2b+1), chains 8 and 9 through the
top's ``clk`` registers and chain 10 through its ``reg_clk`` registers.

Request
-------

A core port transfers one request on each rising edge of ``clk`` at which
``core_req_valid`` and ``core_req_ready`` of that port are both 1. Once a core
raises valid it holds valid and data until the request is accepted.
``core_req_ready`` does not depend on ``core_req_valid``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 83:81
     - op
     - Operation, below
   * - 80:77
     - tag
     - Chosen by the core and returned in the verdict
   * - 76:69
     - task
     - Task ID, 0 to 255
   * - 68:37
     - timestamp
     - Task timestamp, unsigned
   * - 36:0
     - line
     - Cache line address

.. list-table::
   :header-rows: 1

   * - Code
     - Op
     - Meaning
   * - 0
     - read
     - Speculative read of the line
   * - 1
     - write
     - Speculative write of the line
   * - 2
     - begin
     - Start the task; line bit 8 is 1 when the task has a parent, and line
       bits 7:0 give the parent's ID
   * - 3
     - nsread
     - Non-speculative read: compared, never recorded or logged
   * - 4
     - nswrite
     - Non-speculative write: compared, never recorded or logged
   * - 5 to 7
     -
     - Refused with status error

The timestamp of a begin is the new task's timestamp. Line bits 36:9 of a
begin are ignored. Non-speculative ops are sent only under the rule for them
in section Rules for the task unit. They need no record slot, so a task that
sends them under that rule can always finish.

Verdict
-------

Every accepted request gets exactly one verdict on the same port. A verdict is
valid for exactly one cycle. Verdicts of one port that go to different banks
can return in any order, so the core matches them by tag. Verdicts of one port
to the same bank return in request order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:12
     - tag
     - The request's tag
   * - 11:8
     - status
     - Outcome, below
   * - 7:0
     - other
     - A task ID, as the status says, else 0

.. list-table::
   :header-rows: 1

   * - Code
     - Status
     - Meaning
     - other
   * - 0
     - granted
     - Access granted (begin: task started); no task aborted
     - 0
   * - 1
     - granted, aborted
     - Access granted; one or more later tasks were aborted
     - Lowest aborted ID
   * - 2
     - capacity
     - Refused, no slot or way free; nothing aborted
     - 0
   * - 3
     - capacity, aborted
     - Refused for capacity; later tasks were aborted, and their slots or
       way become free once their aborts are walked
     - Lowest aborted ID
   * - 4
     - aborting
     - Refused because the task (for a begin, its parent) is being aborted
     - Task ID, or parent ID for a begin
   * - 5
     - log overflow
     - The access was the task's ninth distinct line; the task is aborted
     - The task's own ID
   * - 6
     - child list full
     - Begin refused; the parent already created eight children
     - Parent ID
   * - 7
     - error
     - Bad op, access by a task that is free or committing, begin of an ID
       that is not free, or begin naming a parent that is free or committing
     - 0

"Aborted" in statuses 1 and 3 counts every task whose entry the lookup found
to conflict or chose to displace, whatever the task's state. A task that is
waiting to be aborted, or is being aborted, is named again, so that an earlier
task learns of a write that is still to be rolled back. Only a running task is
sent on to be aborted.
Refused requests leave no record. Statuses 2 to 7 never record or log
anything, except a log overflow, whose record is removed again by the abort.

Latency of a verdict is counted in ``clk`` edges from the edge that accepts the
request to the edge after which ``core_verdict_valid`` is 1. For a read or
write whose bank has nothing else queued or in progress, and whose port has
no verdict waiting, it is at most 12. Each lookup or probe that is ahead of
the request in its bank adds at most two cycles, and each verdict waiting
ahead of it at its port adds one. Requests refused at the port are not sent to
a bank and have the same bound. Begins have the same bound. Each begin ahead
of one at the task table adds at most two cycles while the abort walker is idle
(``STATUS`` walker busy is 0), and at most four while it walks an abort or a
commit, because the walker's reads of the task table and the child list then
take turns with the begins. The task table takes the ports' begins in turn, so
at most three begins from other ports go ahead of each begin from the same
port. For example, a begin with seven begins ahead of it has a bound of
12 + 7 x 2 = 26 cycles with the walker idle and 12 + 7 x 4 = 40 cycles while
it walks.

Ordering rules
--------------

The order of tasks is the order of their timestamps. Equal timestamps are
unordered: they never conflict, and the outcome of their race is free.

A line has a record of up to three entries, each with a task, its timestamp
and whether the task wrote the line. A set of the line's bank holds two lines.
A lookup of a speculative read or write by task T at timestamp t works as
follows, in this order.

1. Conflicts. Every entry of another task whose timestamp is later than t,
   and where either the entry or the request is a write, is a conflict. Its
   task is aborted. A read aborts later writers; a write aborts later readers
   and writers.
2. Merge. If T already has an entry on the line, the request merges into it
   (a write turns a read entry into a write entry) and is granted.
3. New entry. Otherwise T needs a free slot. If there is one, the entry is
   recorded there and the request is granted. If there is none, and the
   latest entry on the line is later than t, that entry's task is aborted and
   the request is refused for capacity. Otherwise the request is refused for
   capacity. Where several entries share the latest timestamp, which of them
   is aborted is free.
4. New line. If the line is not in its set and a way is empty, the line takes
   the lowest empty way and the request is granted. If both ways hold lines, a
   way whose every entry is later than t is chosen (way 0 before way 1), all
   its tasks are aborted, and the request is refused for capacity. Otherwise
   the request is refused for capacity.

Entries of aborted tasks stay in place until their abort is walked, so an
abort never hides an uncommitted write. An earlier task that meets such an
entry sees it as any other. A refused task retries. The task that may send
non-speculative ops (section Rules for the task unit) retries with them, and
they are compared as in step 1 and then granted without being recorded or
logged.

A lookup aborts at most three tasks. Conflicts are decided on the record as
it stands when the lookup reads it. Two lookups of one line from different
ports reach the bank in a free order. Lookups of one line from one port keep
their order.

Begins
------

A begin with an ID that is free starts a task with the given timestamp. A
begin with a parent appends the task to the parent's child list. A parent can
create at most eight children in its life. A begin is refused with error when
the ID is not free or the named parent is free or committing, then with
aborting when the parent is being aborted, and then with child list full when
the parent has eight children already. The first check that fails decides.
With aborting the task is started and aborted at once, and its abort report
follows. A begin whose parent is waiting to be aborted is
granted, and the parent's abort will abort the child.

A read or write for a task whose begin has no verdict yet is refused with
error or handled as the task's own, in a free order. The task unit avoids it.

Log and overflow
----------------

Each granted speculative access that records a new entry appends the line to
the task's access log, which holds eight lines. The ninth distinct line has
already been recorded in its bank when the log is found full. The task is then
aborted, the verdict is log overflow, and a rollback of that line follows.
Until it has run, the record is an entry of an aborted task, and a later
access of the same task may merge into it. A task that needs more than eight
lines can never commit speculatively, and its core must rerun it with
non-speculative ops once the rule for them allows it (section Rules for the
task unit).

Aborts
------

A task is aborted when a lookup or a rollback names it while it is running.
Aborts are walked one task at a time. When a task's abort starts, new requests
of the task are refused with aborting. The walk waits until every request
accepted before that point has completed, then rolls back each logged line
and aborts each running child that it created. The rollback of line L for task
V with timestamp v removes V's entry. Where V wrote L, or V's entry is no
longer there, it also aborts every other task on L whose timestamp is equal to
or later than v, because such a task may have used V's data. The walk ends
with an abort report, once every entry of V is gone.

Commits
-------

The task unit commits a task over the commit link. The commit is taken into a
one-entry buffer, so ``task_commit_ready`` is 0 while a commit waits there.
A commit whose task is not running when it is accepted is discarded at once.
Aborts are walked before commits: a waiting commit starts only when no abort
is waiting or being walked. A waiting commit is discarded when its task's
abort is reported, and when its task is waiting to be aborted at the moment
it would start. Otherwise every entry of the task is
removed, without aborting anyone, and a commit report follows. A discarded
commit gets no report of its own.

Reports
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:14
     - kind
     - 1 abort done, 2 commit done
   * - 13:8
     -
     - 0
   * - 7:0
     - task
     - Task ID

``task_report_valid`` and ``task_report_data`` hold until the report is taken.
A report is sent only when every record of the task is gone. The task's ID is
free from the edge that transfers the report, so a begin of the same ID can be
accepted in the next cycle. Exactly one report is sent for each task that
started, and none for a task that did not.

Rules for the task unit
-----------------------

The CDU is correct only when the task unit keeps to these rules. Each one
closes a race that the CDU cannot see.

* A commit of task T is offered only when T's core has received every verdict
  of T, every task with an earlier timestamp has its report, and every other
  task with an equal timestamp has its report or has finished. A task has
  finished when its core sends no more requests for it and has every verdict
  of it. Equal timestamps never conflict, so only a finished task can no
  longer start an abort that reaches T.
* Non-speculative ops are sent only by the live task whose timestamp is
  earlier than every other live task's, and no task begins at or before that
  timestamp until that task's report. Ops that are never recorded cannot be
  rolled back, so no task that could abort that task, or that could have seen
  its data out of order, may exist while it sends them.
* A begin's timestamp is later than that of every task whose commit has been
  offered since no task was last live, and never earlier than its parent's. A
  rollback aborts tasks with an equal timestamp, so a new task with the
  timestamp of a committed one could otherwise abort a task whose data the
  committed task used.
* An ID is reused only after its report, when the old task's core has stopped
  sending requests with the ID, every request naming the ID as task or parent
  has its verdict, and every commit offered for the ID has been accepted.
* A begin names a parent that is running or being aborted.

Registers
---------

A register access is a four-phase handshake in the ``reg_clk`` domain. The
master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, the CDU raises ``reg_ack`` with ``reg_rdata`` and ``reg_error`` valid,
the master lowers ``reg_req``, and the CDU lowers ``reg_ack``. The master
raises ``reg_req`` again only after ``reg_ack`` has fallen. An access takes at
most 12 ``reg_clk`` cycles from ``reg_req`` rising to ``reg_ack`` rising.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ``HASH_CTRL``
     - RW
     - 0
     - Bits 12:0 select bank hash pairs; bits 31:13 read 0
   * - 1
     - ``STATUS``
     - RO
     - 0
     - Bits 8:0 live tasks, bit 9 walker busy, bit 10 initialised
   * - 2
     - ``ABORT_COUNT``
     - RO
     - 0
     - Abort reports sent, wrapping
   * - 3
     - ``COMMIT_COUNT``
     - RO
     - 0
     - Commit reports sent, wrapping
   * - 4
     - ``CONFLICT_COUNT``
     - RO
     - 0
     - Verdicts with status 1 or 3, wrapping

Any other address, and a write to a read-only register, returns
``reg_error`` = 1 and ``reg_rdata`` = 0 and changes nothing. A read returns
``reg_error`` = 0. ``reg_rdata`` of an accepted write is free.

The bank of a line is ``line[1:0]`` XOR the 2-bit groups ``line[11+2k:10+2k]``
for each k from 0 to 12 whose ``HASH_CTRL`` bit k is 1. The set is
``line[9:2]``. A write to ``HASH_CTRL`` is refused with ``reg_error`` = 1 while
a task is live (running, aborting or committing) or any request or probe is
in flight, because lines already recorded would be looked up in the wrong
bank. The check is made in one ``clk`` cycle during the access, so a write
that races a begin, a request or a report may go either way. ``STATUS``
counts live tasks; walker busy is 1 while an abort or commit is waiting or
being walked, and until its report is taken; initialised is 1 once the banks
have cleared their memories after reset.

Resets
------

Both resets are active low and may be asserted at any time. Each is
synchronised in its own domain by two registers, so the clock of the domain
must run while it is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Every ``clk`` register: tasks, records, aborts, counters and
       ``HASH_CTRL``
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - The ``reg_clk`` side of the register port

From the fourth ``clk`` edge after ``rst_n`` falls, while it stays low, and
until the banks have cleared their memories after it, ``core_req_ready`` and
``task_commit_ready`` are 0 and ``core_verdict_valid`` and
``task_report_valid`` are 0. The first three edges are the synchronizer and
the reset's distribution register. All four request ports and the commit
port become ready on the same edge. Clearing takes 262
``clk`` cycles at most after ``rst_n`` rises. Requests and commits accepted before the reset are
lost, and so are their verdicts and reports.

From the third ``reg_clk`` edge after ``reg_rst_n`` falls, and while it
stays low, ``reg_ack`` is 0. The master must lower
``reg_req`` while it is reset, and may start an access in the first
``reg_clk`` cycle after ``reg_rst_n`` rises. A write interrupted by
``reg_rst_n`` may or may not have taken effect.

``rst_n`` alone leaves the ``reg_clk`` side as it is. A register access in
progress is then performed again after the reset ends, and the master sees
the outcome of that access, which acted on the state after the reset. An
access whose ``reg_ack`` rises less than two ``reg_clk`` cycles and four
``clk`` cycles after ``rst_n`` falls may instead return its outcome from
before the reset, and a write to ``HASH_CTRL`` acknowledged so has then been
cleared by the reset. The 12-cycle bound of an access does not hold across
``rst_n``. ``reg_rst_n`` alone leaves every ``clk`` register as it is.
