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
