Protocol model runs
===================

Run: ``model/murphi/run.sh`` (rumur 2025.02.02, one thread a model) on the
models of commit e459b56 and their predecessors in the work tree.

The first runs, on the rules as first written in the interface
specification, failed twice.

.. code-block:: text

   cdu_messages        3,519,574 states   77 s   counterexample 1
   cdu_bank_pipeline   1,338,632 states  105 s   counterexample 2

Counterexample 1 left a commit in the one-entry commit buffer while its task
was aborted and reported. The task unit reused the ID, and the walker then
committed the new task. Counterexample 2 committed a task beside a running
task with an equal timestamp, which later overflowed its log and was rolled
back. The fix was in the specification: a buffered commit is dropped when its
task is not running on arrival or its abort is reported, and a commit waits
until every equal-timestamp task has finished. The walker RTL got the drop in
commit f15f7c8.

The next run on the amended rules found counterexample 3: a task that begins
after a commit with the committed task's timestamp can overflow and roll back
a write that the committed task had read. The task-unit rules now require a
begin to be later than every task offered for commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (first rules)
     - After (amended rules)
   * - ``cdu_messages``
     - counterexample 1
     - pass, 1,258,802 states, 77 s
   * - ``cdu_messages_overflow``
     - counterexample 3 (second rules)
     - pass, 4,391,041 states, 98 s
   * - ``cdu_bank_pipeline``
     - counterexample 2
     - pass, 1,187,784 states, 88 s
   * - ``cdu_bank_pipeline_liveness``
     - not run
     - pass, 359,914 states, 66 s

The overflow run holds a single timestamp value, so it checks the begin rule
only in a weak form. With two values it ran past the five-minute limit and is
not counted as a pass. Non-speculative ops are left out of every run.
