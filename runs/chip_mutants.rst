Chip mutants
============

The first mutant check of ``similaun_tr`` could not judge any mutant: with no
mutant on, the workload run failed on the RTL as Yosys reads it
(``PID 0x0100, packet 0, byte 4 is 0x33 where 0x31 is expected``). A
non-blocking write to an indexed part-select with a signal base
(``match_program[stage_input*4 +: 4]`` in the dispatcher, and two such writes
in the multiplexer) comes out of Yosys as a part-select with a negative base,
which Verilator reads as zero. The netlist itself was right. The writes now
use constant selects under an if, which Yosys proves equal to the old logic.

The next run (-j 4, 707 s) caught 25 of 30 mutants over all modules, one short
of the bar, and 17 of 20 in control logic. The survivors were read against the
RTL:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - outcome
   * - 4
     - ``context_high_staged[14]`` stuck at 1 (host_regs.sv)
     - killed: the basic run writes and reads back context words through
       ``CONTEXT_HIGH`` and ``CONTEXT_LOW`` with every bit set and clear
   * - 29
     - ``config_read`` stuck at 0 (host_regs.sv)
     - killed: the same run reads ``CONFIG[15]`` after writing its context
       word
   * - 106
     - a ``CONTEXT_HIGH`` write also starts a context write (host_regs.sv)
     - killed: ``CONTEXT_HIGH`` is written alone and the old word read back
   * - 105
     - the dispatcher's table-write state never entered (input_parser.sv)
     - killed: the basic case rewrites code table entries while both inputs
       run
   * - 10
     - ``previous_byte`` never reset (input_parser.sv)
     - no input can expose it: the byte is zeroed when a program initializes
       and loaded from its context at every later packet
   * - 11
     - constant bit inverted in the encoder's offset at a context clear
       (engine_encoder.sv)
     - no input can expose it: the offset is read only after a rate
       controller answer has replaced it
   * - 21
     - input B's ``start_q`` stuck at 1 (ts_input.sv)
     - no input defined by the specification exposes it: it only admits
       valid bytes after the 188th without a start, which the parser
       discards
   * - 94
     - the PCR difference base loads one byte later (ts_output.sv)
     - no input can expose it: the PCR bytes leave four bytes later still
   * - 15
     - ``frame_read`` in the SPI held-data logic (spi_slave.sv; drawn after
       the last RTL change)
     - no input can expose it: a frame is never both a read and a write

With the new tests the check catches 26 of 30 over all modules and 19 of 20
in control logic, and passes.

Dispatcher survivors
--------------------

After the dispatcher corrections (see Dispatcher faults) the check (-j 3,
728 s) caught 26 of 30 mutants over all modules and 17 of 20 in control logic.
Three survivors lay in the new parser logic. Each was followed through the
mutated netlist to the condition under which it changes an output, and an
existing case was extended to reach that condition.

.. list-table::
   :header-rows: 1

   * - survivor
     - change and what exposes it
     - stimulus added
   * - 2
     - ``matrix_slot == 5'(index)`` stuck at 0 for slot 7 only (input A).
       A released slot 7 stays marked as owned, and a soft reset of input A
       returns it a second time. This shows only when input A collected a
       matrix in slot 7, another packet holds slot 7 at the reset, and the
       slot is given out again before that packet leaves.
     - ``soft_reset_sending``: program 4 (PID 0x0120) loads both matrices at
       three points of the burst, the last one after a pause of 100 byte
       times on input A, and loads them again after the reset. Input B sends
       six audio packets (PID 0x0202) just after the reset.
   * - 93
     - the flush condition stuck at 0 in the logic of ``table_close_next``
       only (input A). The table chunk is then closed without having been
       opened, but only when the flush of a program that left input A and a
       code table write for engine 0 wait at the same packet boundary. The
       copy of ``program_state`` with its inputs exchanged has no such write
       and passes with this mutant.
     - ``program_state``: program 2 moves from input A to PID 0x0140 on input
       B while a null packet arrives on input A at one byte every 16 byte
       times. The move and a ``CODE_TABLE0`` write of an unchanged entry both
       land inside that packet, and the stream of program 2 ends with a held
       00 00 01.
   * - 101
     - the wait for a save stuck at 1 in the logic of ``break_now_next``
       (input B). A break left pending by an earlier packet is not taken at
       byte 3, and only a continuity gap still raises one.
     - ``faults``: a copy of a PID 0x0200 packet with
       transport_error_indicator set, just ahead of the intact packet, so
       the counters run on without a gap.

For survivor 101 a packet of PID 0x0200 cut by an early start was tried first.
Its missing bytes end the slice in an illegal code, and the engine writes the
same break record for it, so the output did not change and the cut was
replaced. Every expected output comes from the reference model, and ``make
cases`` gives identical files on a second run.

The mutant runs that now fail::

   2    test=reset_sending  error: 438899.7 ns: PID 00000210 packet 8: byte 6 is left out of the comparison but is no PCR byte
   93   test=state          error: 889780.7 ns: PID 00000110: 6 of 7 expected packets
   101  test=faults         error: 341421.0 ns: PID 00000200 packet 7: byte 4 is 19, expected b6

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - mutants, all
     - 26 of 30 (2, 11, 15, 21 survive)
     - 27 of 30 (11, 15, 21 survive)
   * - mutants, control logic
     - 17 of 20 (93, 95, 101 survive)
     - 19 of 20 (95 survives)
   * - bench, 12 runs
     - pass, 32.3 s
     - pass, 28.8 s
   * - simulated time, changed runs
     - 737, 659 and 483 us
     - 737, 750 and 590 us

The bench times are the sums of the runs' own wall times in one sign-off run
each, with a load of about 14 on 15 cores, and differ by more than the change.
The added simulated time (0.2 ms) costs about 0.5 s. Run one after another on
the same machine, the 12 runs took 35.6, 40.0 and 40.0 s, and the best time of
each run summed to 33.1 s. The mutant check took 562 s. Survivors 11, 15 and
21 are explained in the table above. Survivor 95 (``byte_index == 8'd0``
inverted in the logic of ``diff_base``, ts_output.sv) was not studied again.

Not checked: the catch of survivor 2 rests on the slot numbers that the packet
FIFO gives out, which follow from the exact timing of both inputs and the
output. Pauses of 90, 100, 110, 140 and 150 byte times catch it and a pause of
125 does not, so a change of the case's timing can lose it again.

Survivors after pipelining
--------------------------

The pipelined RTL changed both the draw and the timing of every case. The
mutant check on commit f5a08da caught 24 of 30 mutants over all modules, two
short of the bar, and 19 of 20 in control logic. Each survivor was followed
through the RTL to the point where its change stops or reaches a pin.

.. list-table::
   :header-rows: 1

   * - survivor
     - change and what exposes it
     - outcome
   * - ratio
     - ``ratio[0]`` of engine 1's packer stuck at 0 (engine_packer.sv). Every
       case gave the programs of input B an even ratio, so the bit never
       counted.
     - killed: in ``workload`` the programs of input B now have ratios of 101,
       93, 109 and 97. The reference model gives all four a different output
       when bit 0 is cleared.
   * - slot 7
     - ``matrix_slot == 5'(index)`` stuck at 0 for slot 7 of input A
       (input_parser.sv), as in Dispatcher survivors. With the added pipeline
       stages the three loads of ``soft_reset_sending`` took slots 3, 5 and 9,
       and slot 7 only after the reset.
     - killed: program 4 now loads its matrices four times in the burst, 15,
       9, 6 and 3 packets before its end, and the loads take slots 3, 6, 10
       and 7.
   * - answer bit 14
     - ``response_data[14]`` inverted on the hold path of host_regs.sv
     - no input can expose it. The hold path is taken only in cycles without
       an answer, and the SPI slave loads ``response_data`` only with
       ``response_valid``. The answers that keep the held word (a
       ``CONTEXT_HIGH`` write and a context write) end write frames, whose
       word never reaches ``spi_miso``.
   * - ring read bit 0
     - ``ring_read_data[0]`` of engine 1 cleared on the hold path
       (slice_engine.sv)
     - no input can expose it. The chip's port register takes the word
       through a clock gate enabled by ``ring_read_valid``, in the cycle
       right after the load, when the word is still whole. The run below did
       not draw it.
   * - encoder offset, ``start_q``, PCR difference
     - as in the first table (survivors 11, 21 and 94 there)
     - no input can expose them. A copy of the RTL with ``byte_index ==
       8'd0`` inverted in ts_output.sv passes the ``reserve`` and
       ``basic,resets`` runs.

Each new test was seen to fail on a mutated copy, and the unmutated RTL passes
both changed runs::

   ratio   hand copy, ratio <= {pack_token.data[16:10], 1'b0}
           error: 397123.1 ns: PID 00000200 packet 3: byte 4 is 0f, expected 10
   slot 7  mutant check bench, +signoff_mutant=2, test=reset_sending
           error: 501564.7 ns: PID 00000210 packet 8: byte 6 is left out of the comparison but is no PCR byte

A copy of the RTL that prints each matrix claim and release shows slot 7
returned a second time at the soft reset. Two packets of input B then share
the slot, and both leave damaged.

The check (-j 3, 1123 s, with a load of about 19 on 15 cores) then passed:

.. list-table::
   :header-rows: 1

   * - item
     - f5a08da
     - after
   * - mutants, all
     - 24 of 30
     - 27 of 30 (answer bit 14, encoder offset and ``start_q`` survive)
   * - mutants, control logic
     - 19 of 20
     - 19 of 20 (PCR difference survives)
   * - coverage
     - 29 of 29
     - 29 of 29
   * - bench, 12 runs
     - pass
     - pass, 114.5 s summed wall time under that load
   * - simulated time, ``reset_sending``
     - 750 us
     - 756 us

Not checked: the slot 7 catch still rests on the order in which the packet
FIFO gives out slots. Of twelve sets of load points tried, only 15, 9, 6 and
3 reached slot 7 before the reset, so a change of the case's timing can lose
it again. The bench's
wall time was not measured on an idle machine.

Survivors after the pin fault mends
-----------------------------------

The mends of the faults found at the pins (runs/pin_faults.rst) moved the
draw. The check on the merged RTL (-j 3, 1036 s) passed with 26 of 30
mutants over all modules and 19 of 20 in control logic, and its survivors
were 3, 11, 21, 22 and 96. Survivor 22 was new: the clock pin of ring 14's
position register gate stuck at 1 (ts_mux.sv), so that ring's read pointer,
split record and PID never left their reset value. No case ran program 14 on
input A. The case ``context_writes`` now keeps its undamaged program on
program 14, and the next check (914 s) caught survivor 22, with 27 of 30 and
19 of 20. Survivors 3, 11, 21 and 96 are the answer bit 14, encoder offset,
``start_q`` and PCR difference mutants of the table above, which no input
can expose. The engine's own check in the test command on commit 5b31b09
passed with 28 of 30 and 19 of 20. Its survivors are the three that
runs/engine_mutants.rst explains: the input buffer's idle reads, a count and
a pending switch that never meet, and the constant reset of ``steps``. The
chip's check there gave 27 of 30 and 19 of 20 with survivors 3, 11, 21 and
96.

Survivors after the mark and arrival mends
------------------------------------------

The initialize mark in the parse words and the arrival stamp from the byte
clock's edges (design review, P12 and P13) moved the draw again. The check on
the mended RTL with the five new tests (-j 6, 672 s, beside a chip layout)
passed with 26 of 30 mutants over all modules (the bar is 85%) and 19 of 20 in
control logic.
Survivors 3, 11, 21 and 96 are the four of the section above. Survivor 20 is
new: the scan enable stuck at 0 at the SCE pin of the clock gate of input A's
arrival stamp register (``u_input_a.u_start_arrival``). The functional bench
holds ``scan_en`` low, and the RTL has no scan chains, so no bench input can
tell this mutant apart. The pin carries the shift clock only in mode shift,
which ``scripts/scan_shift.py`` simulates on the netlist through every chain;
that script was not run against this mutant. A bench test that bound a
checker to every clock gate cell and held mode shift for 32 cycles caught it
(27 of 30), but the sign-off command's design check allows the bench no
``bind`` and no reference inside the design ("bench/inside"), so that test
was not kept.
