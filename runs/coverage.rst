Coverage
========

Line and branch coverage is measured by the coverage check of ``signoff``
(``--only coverage``), over all runs of a level's bench, with a bar of 90% for
lines and for branches. Code that no legal input reaches is left out by
``[[coverage.exclude]]`` entries in ``signoff/slice_engine.coverage.toml`` and
``signoff/similaun_tr.coverage.toml``, each with its reason. Both files are
included by the level's configuration after its limits file.

Results
-------

The first run was made on the benches and cases as they stood, without
exclusions. Both levels were already above the bar, and the uncovered lines
were read one by one against the specification.

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - branches before
     - lines after
     - branches after
   * - ``slice_engine``
     - 97.69% (1522 of 1558)
     - 97.37% (889 of 913)
     - 99.94% (1542 of 1543)
     - 99.78% (890 of 892)
   * - ``similaun_tr``
     - 96.95% (3593 of 3706)
     - 95.32% (1650 of 1731)
     - 99.07% (3632 of 3666)
     - 98.45% (1656 of 1682)

The chip's figures after the change are those of its eleven passing runs. With
the twelfth run (``test=state``) in the list, the coverage and mutant checks of
``similaun_tr`` stop with an error, because that run fails on the RTL (see
Faults found). The mutant results did not move: 28 of 30 and 19 of 20 on the
engine, 26 of 30 and 19 of 20 on the chip's passing runs, with the same
survivors as in the engine and chip mutant records.

New stimulus
------------

The engine case ``engine_break`` gained the chunks of two more programs:

* Program 6 starts again with an initialize mark in the middle of a slice,
  without a flush, so that its open record is dropped.
* Its second stream holds a slice cut inside a block, whose missing bits read
  as an illegal code after the region ends, and a slice followed by six zero
  bytes of stuffing, whose end is found while the engine waits for the next
  chunk header.
* After a break it sends empty continuation, copy start and PES start chunks.
* Program 7 sends one copied slice of 17,004 bytes at ratio 0, whose count
  saturates at the 26 bits of the rate controller port.

The chip cases gained the following traffic, all checked byte for byte
against the reference model:

.. list-table::
   :header-rows: 1

   * - case
     - addition
   * - ``basic``
     - Two PCR packets without payload on PID 0x0100. Program 4 at ratio
       255, with quantiser_scale_codes that the output drops, so that its
       excess goes below zero. Program 3 with sequence headers that load only
       one of the two matrices. Twelve code table reads during traffic.
   * - ``toggle``
     - Program 2 moves from input B to a new PID on input A. Program 0 ends
       with a held start code prefix and then changes its PID.
   * - ``faults``
     - An audio packet cut after two bytes, and a null packet cut before an
       audio packet.
   * - ``soft_reset``
     - A code table read while input A is held in reset, which must read
       zero.
   * - ``full_destination``
     - The bench clears both drop counters by a write and reads zero back.

Each addition was seen to fail once on a changed copy of the RTL that breaks
the logic it exercises (18 changes, one at a time, in the build area).

Exclusions
----------

.. list-table::
   :header-rows: 1

   * - module
     - code
     - reason
   * - ``engine_control``
     - skip of chunk kinds above 9
     - no such kind is defined or written
   * - ``engine_control``
     - ``default`` of the chunk kind cases
     - table writes and undefined kinds leave earlier
   * - ``engine_control``
     - ``default`` state
     - every transition names one of the 19 states
   * - ``engine_decoder``, ``engine_encoder``
     - if arms that return from inside a case
     - Verilator counts no pass through them, although both arms run
   * - ``engine_decoder``
     - blocks without coded_block_pattern in a non-intra macroblock
     - the pattern step comes first
   * - ``engine_decoder``
     - coded_block_pattern 0
     - not allowed with 4:2:0 (ISO/IEC 13818-2, table B.9)
   * - ``engine_packer``
     - input bit count saturation at 2^21
     - a Main Level picture fits the VBV buffer of 1,835,008 bits
   * - ``engine_rate``
     - negative count saturation
     - a macroblock has under 10,000 input bits
   * - ``input_parser``
     - PES header still open at the packet end
     - not supported
   * - ``input_parser``
     - chunk open at a PES header, PCR chunk open past byte 11, coding
       extension past its eighth byte
     - each is closed or left one step earlier
   * - ``input_parser``
     - byte outside both adaptation field and payload
     - only with adaptation_field_control 00 or a short adaptation field,
       which ISO/IEC 13818-1 reserves and forbids
   * - ``spi_slave``
     - dummy byte of a write frame
     - the dummy byte follows only a read command
   * - ``reset_sync``, ``similaun_core``
     - the pad reset in test mode
     - the functional bench runs no scan
   * - ``ts_mux``
     - record headers over 32 bytes
     - no record carries more
   * - ``ts_mux``
     - a packet's payload full at 176 or 184 bytes
     - 48 ring words carry at most 172 payload bytes
   * - ``engine_control``, ``engine_packer`` (chip only)
     - empty chunks, and an initialize mark that meets an open record
     - the dispatcher writes neither, and the engine bench covers both

The Verilator exclusions rest on a small module, simulated with
``--coverage-line``, whose function returns from inside a case in both arms
of an if. The function ran 21 times with both values of the condition, and
both arms counted zero. With assignments in place of the returns the same arms
counted 10 and 11.

Not reached
-----------

Two engine points stay uncovered. The decoder fails in exactly the cycle after
the feed has taken a chunk's last word (``engine_control.sv``, the
``C_HEADER`` arm of the failure in ``C_FEED``), which no case times. The
``C_MATRIX`` and ``C_TABLE`` states never begin without a word, but their test
shares its text with two covered lines, so an exclusion would hide those too.

On the chip, besides the engine points that only the engine bench reaches, the
following are reachable and not reached:

* a soft reset while a pass-through packet or a matrix is being collected, or
  while ``ts_mux`` builds a packet from that engine
* an input FIFO overflow and a matrix chunk waiting for credits, which need a
  packet with several sequence headers while the engine queue is full
* the stall of byte 3 behind a context save, and a flush that meets a packet
  in ``STATE_PRE``, which depend on timing
* a packet with payload_unit_start_indicator and no payload that applies a
  table change
* the excess saturating at -2^23, which needs about 6,500 macroblocks of
  negative counts
* an SPI read answered after its dummy byte
* a ``ts_mux`` packet that releases no word

Faults found
------------

The run ``test=state`` (case ``program_state``) fails on three faults of the
dispatcher, each against a rule of the specification. Its output, from the
bench log::

  error: 146463.5 ns: PID 00000110 packet 1: byte 4 is 1c, expected 18
  error: 341421.0 ns: output packet starts with 00
  error: 341421.0 ns: unexpected PID 00000000
  error: 418011.4 ns: PID 00000200 packet 13: byte 4 is 4a, expected 47

* Each input collects a loaded matrix in one packet FIFO slot. When the
  matrix of one program spans two of its packets and a packet of another
  program of the same input starts a loaded matrix in between, the second
  program takes the slot and the first program's matrices are never sent, so
  its engine requantizes with the old ones (PID 0x0110 above). The same
  stream with the two packets in the other order passes.
* A flush that releases held bytes uses the packing register that holds the
  first word of the current packet. When that packet then passes through (a
  program disabled at its next unit start), it leaves with its sync byte and
  PID cleared (the packet at 341 us).
* When a program moves to the other input, its flush is sent through its old
  engine without the bytes that its last packet left held, so up to three
  bytes of its last region are lost (PID 0x0200 above).
