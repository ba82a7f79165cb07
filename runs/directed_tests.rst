Directed chip tests
===================

Seven directed tests were added to the chip testbench, each on a case of its
own from ``model/directed_cases.py``. Sign-off allows the bench twelve runs,
so ``+test`` and ``+case`` now take comma-separated lists, and the bench runs
the tests of a list one after another, each after its own ``rst_n``. The
former runs ``test=basic`` and ``test=resets`` are now one run, and the
directed tests are another. Any test can still be run alone, for example
``+test=overflow +case=overflow``. Every test prints its own verdict
(``test overflow: pass``) before the run's ``BENCH PASS`` or ``BENCH FAIL``.

Two checks now run in every test. The PCR chunk's third word is the arrival
time of the packet's sync byte in periods of ``ts_out_clk`` (specification,
section Chunks), where the model had written zero. The model counts time in
input lines, one period of ``ts_out_clk`` each, from the first line of the
case, so it now writes the line of the sync byte, and ``arrivals.hex`` names,
for each output packet with a PCR, the input packet that the model stamps. The
chip counts from reset and writes its word as a 22-bit base and a 9-bit
extension modulo 300, where the specification speaks only of a count of
periods. The two forms differ only in how the word wraps, which takes over 46
seconds, so the pins cannot tell them apart. The bench finds that packet
at the input pins and holds PCR' - PCR, which is departure less the chip's
arrival word, to its pin-to-pin time by the restamp rule. Every existing
test compares between 5 and 23 PCRs this way and still passes. The second
check takes ``irq_n`` 1 ns after each edge of ``core_clk`` and at every
change, and fails when it changes other than just after a rising edge or
as ``rst_n`` falls.

Results on the RTL of commit 134ac21
------------------------------------

Each test was run once, alone, on the unchanged RTL.

.. list-table::
   :header-rows: 1

   * - test (case)
     - what it checks
     - result
     - first error line
   * - ``matrix_full`` (``matrix_full``)
     - both inputs flood pass-through packets until the packet FIFO drops
       them, and program 0 on input A then loads both matrices in four
       sequence headers; its output must match the model
     - fail
     - ``PID 00000100 packet 7: byte 4 is 20, expected 1e``
   * - ``matrix_pair`` (``matrix_pair``)
     - programs 0 and 1 of input A collect their loaded matrices at once,
       each sequence header cut inside a matrix
     - pass
     -
   * - ``irq`` (``irq_events``)
     - lost sync bytes on both inputs raise ``irq_n`` 12 times, and the host
       clears the flags each time
     - pass
     -
   * - ``context_reads`` (``context_reads``)
     - 81 reads (16 of them four-word frames) of ``CONFIG`` and context words
       while both inputs bring four video programs each at 27 Mbyte/s
     - pass
     -
   * - ``table_clear`` (``table_reset``)
     - reads of engine 0's code table in soft reset and during the clear that
       follows
     - pass
     -
   * - ``table_both`` (``table_reset``)
     - ``CODE_TABLE_BOTH`` writes while input A and then input B are held in
       soft reset, checked then for the write to stay pending until the
       reset ends
     - pass
     -
   * - ``overflow`` (``overflow``)
     - input A clocked at 16 ns (62.5 MHz) for seven packets in groups of one
       to three
     - pass
     -

The runs take 0.2 to 0.9 ms of simulated time each. The directed run takes
about 22 s of wall time, the joined basic and resets run about 9 s.

Matrix loads with the packet FIFO full
--------------------------------------

To find which matrices the engine used, the model was run with the matrices of
each subset of the four sequences left out, and the chip's output was compared
with each (scratch cases, not kept). It matches exactly the model without the
matrices of sequences 1, 2 and 4, and in that run the drop counters read 2 on
input A and 13 on input B, so the flood had filled the FIFO. Three of the four
loads found no free slot and were not collected, as the interface specification
says in section Shared resources, while the specification requires that every
sequence header sends both matrices. The test follows the specification, so it
stays a listed miss until the design and the interface specification agree.
Each packet start of B's flood is placed 10 bytes ahead of a sequence's first
weight, and A's idle lines move that point by 37 bytes from sequence to
sequence, so the loads meet the full FIFO at different points of the output's
packets.

Context reads under contention
------------------------------

Each read frame is started so that its request reaches the core between the
end of a packet of input A and byte 8 of the next, sweeping 20 bytes and four
core cycles. No word read differs from what was written, and none reads
zero. Four scratch variants of the case (more audio, loaded matrices in every
sequence, input B one to three lines behind input A) gave 324 more reads, none
of them wrong.

The scratch monitor described under Rate controller and switch waits shows why.
The host never waited more than 7 cycles at ``u_contexts`` in these runs, where
the interface specification allows 16. A read frame's request toggles 320 ns
(eight SCLK periods) before the first word is loaded, and the answer must be
back two SCLK edges earlier, so about 240 ns are available. The longest time
from request to answer was 141 ns, and about 83 ns without a wait, so the first
word is lost only at a wait of about 16 cycles. The units' requests at
``u_contexts`` never lasted more than 8 cycles in a row, in this run as in
``test=workload``, so no host read of these runs could wait longer. The case
does not reach the worst case, and the test passes on the unchanged RTL without
showing whether the design meets it.

Code table clear
----------------

The order of the clear is free, so an entry read during the clear must read
as written or as zero, and never as written after it has read as zero. Of
seven words read in the 15 us after the soft reset of input A ended, four
still held their written value. A read of the engine while in reset returns
zero, and every entry reads zero 20 us after the reset.

``CODE_TABLE_BOTH`` across a soft reset
---------------------------------------

With input A held in soft reset, the write stays pending (``STATUS`` bit 0)
for 20 us, engine 0 reads zero and engine 1 the new entry, and a second write
is lost and sets ``IRQ_STATUS`` bit 8. After the reset ends, both engines hold
the entry. The same is then done with input B once its traffic has left.

Input FIFO overflow
-------------------

Five of the seven fast packets left whole and two were lost. ``IRQ_STATUS``
reads exactly 0x040, both drop counters read zero, ``irq_n`` is low with bit
6 enabled and rises when the bit is cleared, and every packet of input A
after the fast groups left. The specification gives only the flag for an
overflow, so the test takes no other flag as correct.

Checks seen to fail
-------------------

* Arrival words 120 lines late in a scratch copy of case ``basic``:
  ``error: 76835.8 ns: PID 00000100 packet 0: no input packet on A line 308,
  the model's arrival word``.
* ``irq_n`` registered on the falling edge of ``clk`` in a scratch copy of
  ``host_regs``: ``error: 40665.5 ns: irq_n changed to 0 4.630 ns after the
  rising edge of core_clk``.
* A first version of ``table_clear`` read past the end of the table and
  failed on its own check.

Rate controller and switch waits
--------------------------------

Sign-off does not let the bench reach inside the design, so the waits inside
the rate controller were measured once with a scratch copy of the bench (not
kept) that watched ``u_rate_control``, each engine's ``u_control``, and for the
context reads ``u_host_regs`` and ``u_spi``. A wait
runs from the cycle in which a request or switch enters its slot's queue to
the cycle in which it leaves it. A message that found its queue full (16 counts,
or 4 requests and switches) would have been counted as lost. The engine's own
switch, at most 32 cycles, is already held by an assertion in
``engine_control``, and its worst count is listed too. Figures are the worst of
both slots and both engines.

.. list-table::
   :header-rows: 1

   * - run
     - request (cycles)
     - switch (cycles)
     - switch waiting for the other slot
     - switch waiting for a grant
     - deepest count queue
     - lost messages
     - engine switch (cycles)
   * - ``test=basic,resets``
     - 9
     - 14
     - 1
     - 0
     - 5
     - 0
     - 28
   * - ``test=beyond``
     - 9
     - 23
     - 1
     - 3
     - 8
     - 0
     - 28
   * - ``test=faults``
     - 9
     - 11
     - 1
     - 0
     - 4
     - 0
     - 28
   * - ``test=full``
     - none
     - 11
     - 1
     - 0
     - 3
     - 0
     - 28
   * - ``test=reserve``
     - none
     - 14
     - 7
     - 0
     - 1
     - 0
     - 28
   * - ``test=reset_sending``
     - 3
     - 13
     - 5
     - 0
     - 2
     - 0
     - 28
   * - ``test=slow_stop``
     - none
     - 10
     - 3
     - 0
     - 7
     - 0
     - 28
   * - ``test=soft_reset``
     - 7
     - 16
     - 1
     - 0
     - 5
     - 0
     - 28
   * - ``test=state``
     - 7
     - 13
     - 1
     - 1
     - 4
     - 0
     - 28
   * - ``test=toggles``
     - 7
     - 23
     - 1
     - 0
     - 8
     - 0
     - 28
   * - ``test=workload``
     - 3
     - 15
     - 7
     - 2
     - 2
     - 0
     - 28
   * - directed tests, up to the stop in ``matrix_full``
     - 7
     - 17
     - 7
     - 6
     - 4
     - 0
     - 28

No message was lost, no request waited more than the 16 cycles of the
interface specification, and no switch waited more than 7 cycles for the other
slot or 6 for a grant. A switch's whole time in the queue includes the counts
that it applies first, up to 23 cycles. These figures rest on the scratch
monitor alone. An assertion in ``rate_control`` that no message meets a full
queue would keep the check in every run.

Sign-off runs
-------------

``signoff run signoff/similaun_tr.toml -j 3 --only design,bench,coverage,mutants``
on the branch:

.. list-table::
   :header-rows: 1

   * - check
     - before (commit 134ac21)
     - after
   * - design
     - pass
     - pass, 12 runs
   * - bench
     - pass, 12 of 12 runs, 70 s of runs
     - 11 of 12 runs pass, the directed run fails in ``matrix_full``; 80 s of runs
   * - coverage, mutants
     - not run here
     - not judged, because the directed run fails with no mutant on

With ``matrix_full`` taken out of the directed run in a scratch copy of the
design file, the same command passes: line coverage 99.14%, branch coverage
98.53%, and 28 of 30 mutants over all modules and 19 of 20 in control logic
caught. The survivors (the encoder's offset at a context clear, input B's
``start_q`` stuck at 1, and the comparison in ``diff_base`` of ``ts_output``)
are those of the chip mutant record. The gate-level runs were not made.

Code table writes in soft reset
-------------------------------

The interface specification now states that an input held in soft reset takes
no code table write, since its table is cleared when the reset ends. A
``CODE_TABLE_BOTH`` write completes on the running input alone, and a write
to the table of the input in reset is dropped without setting ``IRQ_STATUS``
bit 8. The test ``table_both`` was rewritten to this outcome: after each
write it expects ``STATUS`` bit 0 clear, zero in the table of the input in
reset before and after the reset, and the value in the running input's table.
The version above, which expected the write to stay pending, failed on the new
RTL with 9 errors.

Program packets dropped in matrix_full
--------------------------------------

With the dispatcher's reserve slot, every load of ``matrix_full`` is collected
and every output packet matches the model, but the run still failed::

   input A: 32 of 34 packets by rule left, drop counter 4, IRQ_STATUS 00000003
   error: input A: drop counter 4, but 2 of 34 packets by rule never left
   error: PID 00000100: 26 of 27 expected packets

The flood holds the packet FIFO full for 445 us, so the multiplexer gets no
slot, engine 0's ring fills, and the program's engine queue fills behind it.
The specification drops a program packet that finds fewer than 96 credits,
whole, and counts it in the same drop counter (specification, section Queue
and credit). The two extra drops were the program's last two input packets,
so its output ended one packet short. The check had taken every counted drop
for a pass-through drop. It now lets the counter exceed the pass-through
losses in ``matrix_full`` alone, and lets the program's output miss at most
that many packets at its end, each packet that leaves still compared with the
model. On the RTL of commit 029970d with the packet FIFO's pipelining, the run
passes with 10 pass-through packets and 2 program packets dropped on input A.

