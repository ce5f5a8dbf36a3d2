Specification of the conflict detection unit
=============================================

Partition boundary
------------------

``cdu_bank`` is hardened once and placed four times (``u_bank0`` to
``u_bank3``). All its ports are in the ``clk`` domain. ``rst_n`` of the bank is
the top's synchronised reset, used as data. A line is carried as its bits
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
     - Synchronous reset, active low, from the top's synchroniser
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
     - Core port of the request; selects the queue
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
     - A new entry was recorded: the top appends the line to the log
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
