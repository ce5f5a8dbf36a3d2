Protocol models
===============

The ordering and abort protocol of the CDU is checked with two small Murphi
models before the bank and walker RTL is written. The rules they follow are
those of the interface specification. Both models are checked exhaustively
with rumur, each on one thread, by ``make model`` (``model/murphi/run.sh``),
which makes four runs at the sizes given below. A run fails when rumur or the
compiler is missing or fails, when a property fails, or when a model runs past
its limit of 300 seconds.

Message model
-------------

``cdu_messages.m`` has the cores, one bank, the task table, the pending set,
the abort walker, the commit buffer and the task unit. Every step is one
message handled at once: a request accepted at a port, a lookup, a probe, a
child list write, an overflow rollback, a walker step, a commit handshake or
a report. The bank takes probes before lookups and otherwise serves the ports
in any order. The task unit begins, accesses and commits only as the section
Rules for the task unit allows, and the cores react to every verdict and
report. A verdict or report that the receiving core does not expect in its
state is an error. The task unit may also decide at any time that a running
task has finished, after which its core sends no more requests for it.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
     - Full size
   * - Task IDs
     - 2, with 3 begins (one ID reused)
     - 256
   * - Lines
     - 3, all in one set of one bank
     - 2 per set
   * - Record
     - 2 ways of 1 entry
     - 2 ways of 3 entries
   * - Access log
     - 2 lines per task
     - 8
   * - Child list
     - 1 child per parent
     - 8
   * - Timestamps
     - 2 values
     - 32 bits
   * - Requests in flight
     - 2 per port, 2 accesses per task
     - ``REQ_QUEUE_DEPTH`` per bank
   * - Probe queue
     - 2
     - 4

One entry per way is the smallest record in which two tasks meet a full
record, so slot capacity and way eviction are reachable. A task makes at most
two accesses, so at this size its log never overflows. The second run of the
model (``cdu_messages_overflow``) covers overflow instead. It has a log of one
line, two entries per way, one request in flight per port and a single
timestamp value, so that every pair of tasks has equal timestamps. Conflicts
between different timestamps are not reachable in that run. It checks safety
only (``COMPLETION=false``), because its liveness proof does not finish within
the limit.

Pipeline model
--------------

``cdu_bank_pipeline.m`` follows one bank and the top cycle by cycle, one rule
per ``clk`` edge, with the inputs of the two core ports, the commit link and
``task_report_ready`` chosen freely on each edge. It contains the record of
one set at full size (two ways of three entries), one queue per core port, the
probe queue and the crossbar registers in front of them, the issue stage that
reads on even edges and takes probes first and then the ports round-robin,
the compare, merge and write-back on the following odd edge, the verdict
register, and at the top the port state check, the pending set, the log, the
overflow rollback, the two retirement counters with the epoch bit, the
walker and the one-entry commit buffer. The only stalls are the queue and
probe credits. A request takes one edge less between the port and the bank
queue than in the RTL, and a verdict reaches the core on the edge at which
the top captures it, because those stages are plain registers. The decision
that a task has finished is a step of its own between edges, because it
changes nothing in the CDU.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - Task IDs
     - 2, begun once each
   * - Lines
     - 3, all in one set
   * - Record
     - 2 ways of 3 entries
   * - Access log
     - 1 line per task
   * - Timestamps
     - 2 values
   * - Queues
     - 1 entry per port, 2 probe entries
   * - Accesses
     - 2 per task

At this size the safety properties take about 100 seconds, but the liveness
proof does not finish within the limit. The full-size run therefore checks
safety only (``COMPLETION=false``), and a second run with two lines
(``cdu_bank_pipeline_liveness``) adds the liveness property. Two lines fit in
the two ways, so way eviction is missing from the liveness run.

Properties
----------

Both models check the same properties. The data history used by the checks
records which task read or wrote each line and is cleared by that task's
probe of the line.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - No entry or access of a task survives its report
     - At the report, no record entry, no recorded access and no request of
       the task remain
   * - A write is never hidden from an earlier task
     - When an access is granted, every later task that wrote the line (or
       read it, for a write) is waiting to be aborted or being aborted, and
       the verdict has status 1
   * - A reader of an aborted task's data is aborted
     - At an abort report, every task that read a line the victim wrote,
       with a timestamp equal to or later than the victim's, is waiting to be
       aborted or being aborted, and no committed task read it
   * - Exactly one report per started task
     - The task unit rejects a report that it does not expect, and a begin
       that obeys its rules must not be refused with error
   * - One verdict per request
     - A verdict reaching a core with no request outstanding is an error
   * - IDs are reused only after the report
     - The task unit begins an ID only under the ID reuse rule, and the CDU
       must accept the begin
   * - A waiting commit belongs to its task
     - Invariant: the commit buffer holds only a running task, or the task
       whose abort is being walked
   * - No deadlock
     - In the message model a state with no enabled step is an error
       (rumur ``stuck`` mode). In the pipeline model an idle edge is always
       possible, so the liveness property below covers it
   * - Every request, abort and commit completes
     - Liveness: from every state a state is reachable in which every queue
       is empty, the walker is idle and every task is reported

Results
-------

The models follow the specification as amended after counterexamples 1, 2
and 3. The rules they replaced can be switched back on with constants, so that
both counterexamples can still be shown. ``KEEP_STALE_COMMIT=true`` keeps a
commit in its buffer whatever the state of its task, and ``EARLY_COMMIT=true``
offers a commit once every task with an equal timestamp has received its
verdicts, and ``LATER_BEGIN=false`` lets a begin take the timestamp of a task
whose commit was offered.
Other constants are set with ``model/murphi/run.sh -D NAME=VALUE``, and the
traces are written to ``build/murphi``. The first four runs are those of
``make model``, and a time includes the liveness proof where the run has one.

.. list-table::
   :header-rows: 1

   * - Run
     - Constants
     - States
     - Time
     - Result
   * - ``cdu_messages``
     - as specified
     - 1,258,802
     - 77 s
     - pass
   * - ``cdu_messages_overflow``
     - as specified
     - 4,391,041
     - 98 s
     - pass (weak, see counterexample 3)
   * - ``cdu_bank_pipeline``
     - as specified, safety only
     - 1,187,784
     - 88 s
     - pass
   * - ``cdu_bank_pipeline_liveness``
     - as specified
     - 359,914
     - 66 s
     - pass
   * - ``cdu_messages``
     - ``KEEP_STALE_COMMIT=true``
     - 2,298,691
     - 61 s
     - counterexample 1
   * - ``cdu_messages``
     - ``EARLY_COMMIT=true LOG_DEPTH=1 SLOT_COUNT=2 BEGIN_LIMIT=2``
     - 2,220,842
     - 50 s
     - counterexample 2
   * - ``cdu_bank_pipeline``
     - ``EARLY_COMMIT=true``, safety only
     - 1,438,561
     - 110 s
     - counterexample 2
   * - ``cdu_messages_overflow``
     - ``LATER_BEGIN=false``
     - 4,688,427
     - 92 s
     - counterexample 3

A run that stops on a counterexample reports the states it explored up to
then. The first four rows are from one ``make model`` run on the amended
rules, which exits 0.

Each counterexample becomes a bench case that drives the trace's sequence of
requests, commits and reports at the CDU's ports and checks the verdicts and
reports that the amended rules give. The bench names the first two m1 and m2.

Counterexample 1: a buffered commit lands on a reused ID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the earlier rules the commit buffer kept every commit it accepted, and
the walker discarded one only when it took it and found the task not running
or waiting to be aborted.
Task 0 (timestamp 1) begins task 1 (timestamp 0) as its child. Both read line
0, which has one entry per way, so task 1 is refused for capacity and aborts
task 0. Task 1 has all its verdicts and every earlier task is reported, so the
task unit offers its commit, which is accepted into the buffer. Aborts go
first, so the walker walks task 0, marks its child task 1 pending, and walks
task 1, which ends in an abort report. The commit of task 1 has been accepted,
so the task unit may reuse the ID and begins task 1 again. The walker then
takes the buffered commit, finds ID 1 running and not pending, and starts to
commit the new task, which never asked for it. The new task's next access is
refused with error. The same happens when the commit is accepted after the
abort report, because the ID reuse rule asks only that the commit has been
accepted.

The specification now discards a commit whose task is not running when it is
accepted, and a waiting commit when its task's abort is reported. With these
rules the message model passes, and the buffer invariant above holds. Bench
case m1 replays the trace and expects the abort reports of tasks 0 and 1, no
commit report, and a granted read by the reused task 1.

Counterexample 2: a commit beside a running task with an equal timestamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the earlier rules a commit could be offered once every other task with
an equal timestamp had received every verdict of its own. Tasks 0 and 1 both
have timestamp 0. Task 1 writes line 0 and task 0 reads it, so task 0 has used
task 1's data, and equal timestamps do not conflict. Task 1 has received every
verdict, so the rules allowed the commit of task 0, which is walked and
reported. Task 1 then touches a second line, overflows its log and is aborted.
Its rollback of line 0 aborts every task with an equal or later timestamp, but
task 0 is already committed with data that is now rolled back. The same
happens when task 1 is aborted through its parent. The pipeline model finds
the same sequence cycle by cycle (port 1 begins and writes line 0 on edges 2
and 3, port 0 begins and reads it on edges 4 and 5, and the commit of task 0
is offered on edge 10).

The specification now offers a commit only when every other task with an
equal timestamp has its report or has finished, that is, its core sends no
more requests for it and has every verdict. Statuses 1 and 3 also name a
conflicting task that is already waiting to be aborted or being aborted, so
an earlier task learns of every write that is still to be rolled back. Both
models pass with these rules at the sizes of the table. Bench case m2 replays
the trace with the commit of task 0 held back until task 1 has finished. Task
1's overflow then aborts task 0 as well, and both get abort reports.

Counterexample 3: an equal-timestamp begin after a commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This one is found against the amended rules, by ``cdu_messages_overflow``.
Tasks 0 and 1 both have timestamp 0. Task 1 writes line 0 and finishes, and
task 0 reads line 0, so it has used task 1's data. Task 1 has finished, so the
commit of task 0 is offered, walked and reported. The task unit reuses ID 0
for a new task, again with timestamp 0, which the rule that a begin is never
earlier than an offered commit allows. The new task reads line 1 and writes
line 0. Equal timestamps do not conflict, so the write is recorded beside
task 1's entry, and it is the new task's second line, so its log overflows.
The overflow rollback of line 0 removes a write, so it aborts every task on
line 0 with an equal or later timestamp, which includes task 1. Task 1's
write is rolled back although the committed task 0 has read it. Task 1 never
used the new task's data, but the CDU cannot tell, because equal timestamps
are not ordered.

A finished task can thus still be aborted by a task that begins after the
commit with the same timestamp. The specification now requires a begin's
timestamp to be later than that of every task whose commit has been offered,
and never earlier than its parent's (``LATER_BEGIN=true`` in the models). With a single timestamp value this forbids
every begin after the first commit offer, so the run in the table is a weak
check of the rule. The same run with two timestamp values explored 14.0
million states without an error and was stopped at the 300 s limit. The same race can also start from a parent with a later
timestamp than its child, because the specification does not say that a
child's timestamp is not earlier than its parent's. The specification now
closes it with the parent rule, but the models need a third live task for that
sequence, so it is not checked. The bench's case m3 replays the legal variant,
in which the reused ID begins later than the committed task, and checks that
its rollbacks spare the committed task's writer.

Decisions
---------

The interface specification leaves these points open, and the models take
the choices below.

* A victim that arrives on the edge at which the walker takes the same task
  is named in the verdict, and it is not sent on to be aborted, because the
  task is already aborting.
* When a record is full and several entries share the latest timestamp, the
  lowest slot is aborted.
* A way becomes empty when its last entry is removed, and a new line may
  then take it.
* A begin is checked for error first, then for an aborting parent, then for
  a full child list.
* In the pipeline model the commit link checks the task's state as it was
  before the accepting edge. A report or walker step on the same edge is
  seen one edge later.
* A core that has been told its task is aborted sends no more requests for
  it, so such a task counts as finished once it has every verdict.
* A child may have any timestamp, earlier than its parent's included.

What the models leave out
-------------------------

Non-speculative ops are in the message model behind ``NONSPEC`` but are off
in the runs above. An earlier run with them on explored 12.3 million states
without an error and was stopped at the 300 s limit, so they are not fully
checked. The message model sees log overflow only with a single timestamp
value, and the pipeline model sees way eviction only without the liveness
property. The pipeline model has no begins with a parent, no ID reuse, no log
append queue (an append is done when the verdict is captured) and no sweep
after reset, so counterexamples 1 and 3 cannot occur in it. Neither model has
more than one bank, so the order of probes to different banks and the
crossbar's verdict queues are not covered. Register writes, resets and the
latency bound are not modelled. The liveness property asks only that
completion is reachable, not that it happens under every schedule.
