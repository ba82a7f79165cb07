Dispatcher faults
=================

The chip run ``test=state`` (case ``program_state``) failed on three faults
of the dispatcher::

   error: 146463.5 ns: PID 00000110 packet 1: byte 4 is 1c, expected 18
   error: 230016.7 ns: PID 00000110 packet 2: byte 4 is 23, expected 0f
   error: 341421.0 ns: output packet starts with 00
   error: 341421.0 ns: unexpected PID 00000000
   error: 418011.4 ns: PID 00000200 packet 13: byte 4 is 4a, expected 47
   error: 765060.7 ns: PID 00000100: 15 of 16 expected packets
   error: 765060.7 ns: PID 00000110: 3 of 6 expected packets
   BENCH FAIL: 7 errors

The faults lie in ``input_parser``. ``dispatcher`` now keeps the stale flags
for each input and tells each parser which context words are its own.
``ts_mux`` and ``packet_fifo`` are unchanged. Each fix was checked alone in a scratch copy. With only that fix
taken out, the errors of its fault return.

Lost loaded matrix
------------------

Each input had one slot in which it collected a loaded matrix, and a
register named its owner. Program 2 (PID 0x0110) had the first weights of its
intra matrix in one packet. A packet of program 3 with its own sequence header
came before the rest, and its matrix request took the slot over. At program
2's next packet ``slot_owned`` was false. The parser stopped collecting and
skipped the matrix chunks, and the engine kept requantizing program 2 with the
matrices that it had.

Every program of an input now keeps its own slot. The slot number is saved
with the program's parse words (bits 47 to 43 of the first word, 31 for
none), and ``matrix_owned`` marks the slots that the input's programs hold. A
saved number counts only while the input owns that slot and the words do not
predate a soft reset. The slot is freed at the program's next region start or
at a flush of the program on that input, and a soft reset returns the owned
slots one a cycle after the pass-through slot. The rule is stated in the
interface specification, section Shared resources. The guards against a
matrix without a slot stay, because a host write to a context word can still
set the matrix flags.

Corrupted pass-through packet
-----------------------------

From byte 3 on, the first word of the packet (sync byte, PID and byte 3) is
kept only in ``pack``. ``STATE_FLUSH`` packs the released bytes in ``pack``,
and closing their chunk clears it. When the packet then passed through
(program 0 disabled at its next unit start), word 0 of its slot was written
from ``pack`` and left as 00 00 00 00. The word is now copied into
``write_data`` at byte 3 of a packet that takes the flush path, and the
pass-through after the flush writes it from there. Nothing else writes
``write_data`` before that packet's first packet FIFO write.

Held bytes dropped on an input move
-----------------------------------

A program that moves to the other input is applied by its new input, and
its old input sent the flush as one open and close pair from ``STATE_IDLE``,
``STATE_HEAD`` or ``STATE_PRE``. That flush never looked at the bytes held at
the end of the program's last packet (00 00 01 of program 1, PID 0x0200).
They were in context word 1, which both inputs used, and the new input could
have overwritten them before the old input read them.

Each input now keeps its own parse words of a program, words 1 and 2 for
input A and 3 and 4 for input B (specification, section Context memory). A
pending flush is taken only in ``STATE_IDLE`` once the last save is written.
The new state ``STATE_MOVED`` reads the program's first parse word alone,
which holds the held bytes and the matrix slot, then shares the release,
close and flush steps of ``STATE_FLUSH``, frees the slot and returns to
``STATE_IDLE``. One read after the two writes of a save keeps each input
within the three accesses of a packet's load, so the waits at ``u_contexts``
in the interface specification stand. The stale flag of a program is now
kept for each input, and a flush on an input that was soft reset since the
program's last packet there releases nothing. The flush check in
``STATE_PRE`` is gone, and a flush can no longer overtake the chunks of a
packet that was matched under the old entry. The two chunks carry a zero
configuration field (specification, section Chunks).

A first version kept a table of slot numbers and held bytes for every
program in each parser, which needs no context access for the flush. It
passed the same runs but added about 2,000 cells and 25,600 um2 to the top,
and it was dropped. In the version that replaced it, the bitmap first had 32
bits, of which bits 21 to 31 were only ever reset. In the RTL as Yosys reads
it those bits kept their random start values, and the run ``test=soft_reset``
failed, because a soft reset freed slot 0 while it was in use::

   error: 285718.9 ns: PID 00000210 packet 7: byte 3 is 38, expected 37

The bitmap now has exactly 21 bits, and a saved number is looked up by
comparison.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - ``test=state``
     - 7 errors
     - pass
   * - bench, 12 runs
     - 11 pass
     - 12 pass, 37.2 s of simulation
   * - mutants, all
     - 26 of 30 (11 runs)
     - 27 of 30
   * - mutants, control logic
     - 19 of 20 (11 runs)
     - 17 of 20
   * - coverage, lines and branches
     - not judged
     - 99.00% and 98.41%
   * - top synthesis, engines as black boxes
     - 34,485 cells, 536,052 um2
     - 35,396 cells, 545,560 um2

The bench time is the sum over the runs of one sign-off run on a busy
machine, where the last run before the change took 31.3 s. The best of
three runs of each case, for the old and the new RTL in one session, summed
to 29.3 and 24.3 s, so the difference lies within the machine's noise. The
synthesis figures come from the flow's synthesis script on both versions of
the RTL with the same other files: 60 more flip-flops and about 850 more
gates.

Three of the surviving mutants lie in the new lines, and each shows a gap in
the cases:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - case that would catch it
   * - 2
     - a released slot stays marked as owned (input A)
     - a soft reset of an input after its programs loaded matrices
   * - 93
     - the flush of a program that left input A is never taken
     - a copy of ``program_state`` with the inputs exchanged, kept outside
       the committed cases, which passes and catches it
   * - 101
     - the wait for a save also holds ``break_now`` at byte 3 (input B)
     - a break pending on input B that the continuity check does not find

Not checked: the chip was not placed with these changes, so the new paths
(the slot validity from the context read data, the context address in
``STATE_MOVED``, and the owned-slot bitmap with its priority encoder) are not
timed. No case runs out of free slots while several programs collect
matrices, holds a matrix slot through a flush or a soft reset, or has the
flush wait for a save of input B that input A holds back.
