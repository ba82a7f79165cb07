Faults found at the pins
========================

The chip with the dead zone ECO was driven at its pins against the
specification and the interface, and eleven faults of the design were found
(design review, section Faults found at the pins). Each got a test in the
chip or engine testbench, written from the specification and the fault's
description, and run on the RTL before its mend, where it failed. The mends
were then made at their causes, and the tests were run again on the merged
RTL with ``signoff run signoff/similaun_tr.toml --only design,bench`` and the
same for ``slice_engine``.

Before and after
----------------

The lines before are the first error lines of each test on the RTL of commit
d28fe7e, the last commit before the mends. After the mends every test prints
``test NAME: pass`` and each bench ends ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - test
     - before the mend
   * - ``spi_rates``
     - ``SCLK 16.7 MHz: register 0000, word 1 of 1 of a read frame, reads
       00000000, expected 53545201``, the same at 12.5, 10, 5 and 2 MHz
   * - ``switch_points`` (engine)
     - ``error: cycle 51606: ring word 1086: ring 3 data 609cc090, expected
       ring 3 data 60981201``
   * - ``header_break``
     - ``PID 00000200 packet 8: byte 69 is 01, expected 00``
   * - ``pcr_after_break``
     - ``PID 00000300 packet 7: byte 3 is 27, expected 26``
   * - ``pes_cut``
     - ``PID 00000100 packet 9: byte 3 is 39, expected 3a``, then an extra PES
       start (``packet 10: byte 1 is 41, expected 01``)
   * - ``alignment``
     - ``PID 00000100 packet 0: byte 63 is 84, expected 80``, once for each
       PES start
   * - ``move_order``
     - ``PID 00000900 packet 8: byte 1 is 49, expected 09``: the new ring's
       first packet left before the old ring's last
   * - ``copy_run``, ``copy_resume``
     - ``rate_control.sv:323: Assertion failed in
       ...u_rate_control.g_slot[0]``
   * - ``program_race``
     - ``round 1: PROGRAM 0013 reads 80000a04 after a write of 80000a04 that
       started 2095 ns before the sync byte``
   * - ``pid_change``, ``input_move``
     - ``PID 00000100: packet 10 beyond the 9 expected``; ``PID 00000100 packet
       16: byte 3 is 38, expected 30``
   * - ``context_writes``
     - ``unexpected PID 00000000``, ten times

The first mend of the multiplexer's context words kept the ring's PID in its
context word, and ``context_writes`` still failed with ``unexpected PID
00000000``. The PID then joined the read pointer in the ring's own registers.
The model followed the specification where it differed from the RTL: the
data_alignment_indicator of output PES headers, the counter of an
adaptation-only packet after a break, a PES header cut short, and the
parameters that a break keeps. A cut packet also sets ``IRQ_STATUS`` bit
2/3, as the specification's error table gives, which the model had left out.

Timing of the mends
-------------------

The first layout run of the mended RTL (commit a3ad7c0) missed setup by
4.046 ns at the engine's global route, from the packer's count registers
through the subtraction, the saturation and the sum of a run of copied slices
into ``u_rate.held``, where repair had strung 40 buffers. The run was stopped,
and the count is now registered before it joins a run (commit 4e8d434). The
chip's detail placement of commit 446a4b2, with ideal clocks and both corners
in one session, met the core clock by 0.014 ns (``u_mux.ring`` to
``ring_pid``) with 39,559 cells after synthesis, 2,693 more than before the
mends, most of them the multiplexer's ring registers.

Not checked
-----------

The item 9 test sweeps the frame's start in 10 ns steps over 80 ns, so it
relies on the bench's byte timing against the sync byte's sampling edge. The
item 11 test writes one pattern of zeros and one of fixed pseudo-random
values. The engine bench's copy check accepts a count that equals the sum of
consecutive copied slices, so it would also pass one count for each slice;
the chip tests ``copy_run`` and ``copy_resume`` are the ones that fail on
that.
