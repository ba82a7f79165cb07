RTL freeze
==========

The RTL is frozen at commit e054d46. Every file under ``rtl/`` stands as it
was committed there, and a later change needs a reason from a report, a
review or a failing test, named in its commit.

The last changes before the freeze, each with the line that called for it:

.. list-table::
   :header-rows: 1

   * - change
     - called for by
   * - stream output registers on the divided clock, the forwarded clock
       from the same mux through an inverter cell (``clock_forward``)
     - the stream output's budget checked one core period loose with the
       default relation (runs/top_stream_output.rst)
   * - chain outputs gated by ``scan_en``
     - ``-2.861 slack (VIOLATED)`` on ``scan_out[3]``, from engine 1 through
       the north pad, after the chip's clock tree
   * - ``irq_n`` from a flop
     - ``-1.195 slack (VIOLATED)`` on ``irq_n`` after the chip's clock tree
   * - a matrix slot for every collecting program, the first word of a
       pass-through packet kept after a flush, held bytes released by the
       old input of a moved program
     - the chip bench's run ``test=state``:
       ``PID 00000110 packet 1`` and ``PID 00000200`` mismatches
       (runs/dispatcher_faults.rst)

The outline at the freeze is a box of 2,412 um and a die of 3,112 um
(doc/plan.rst, section Outline at RTL freeze). The synthesized netlists of the
frozen RTL hold 21,256 cells in the engine and 35,396 in the top's own logic.
After detailed placement at the slow corner the engine's worst setup slack is
-0.196 ns (engine_corners_placed) and the top's -0.277 ns on the core clock
and -0.347 ns on the stream outputs (top_frozen_placed), both within 5% of the
period.

What the freeze leaves open:

* The chip's first routed pass was made from an intermediate state of the
  last change to ``rtl/input_parser.sv``, before this commit, so its final netlist is not the
  frozen RTL (runs/top_backend.rst).
* The engine's routed timing misses (runs/engine_floorplan.rst).

Changes after the freeze
------------------------

Each change below names the report line or failing test that called for it.
Setup figures are the chip's detail placement at the slow corner with wires
estimated at sign-off's scaling, placed against a fixed copy of the engine's
views, or the engine's own sign-off.

.. list-table::
   :header-rows: 1

   * - change
     - called for by
   * - two registered copies of each input's soft reset in every parser,
       one stored inverted so that synthesis keeps both; ``busy`` no longer
       in the parser's step
     - ``u_core.engine_ready[0]`` to ``header_kind[0]``, ``-2.095 slack
       (VIOLATED)``, and 395 endpoints from the same register (``chunk_data``
       -1.980 ns, ``queue`` -1.533 ns)
   * - one more register on the dispatcher's engine command port
     - ``byte_value`` to ``u_core.chunk_data``, -1.473 ns, and ``byte_index``
       to ``chunk_data``, -1.271 ns
   * - slot releases from the parsers through a register
     - ``engine_ready`` to ``u_packet_fifo_control.free_map``, -1.522 ns
       (21 endpoints)
   * - the payload position kept as a flag with the byte index; the credit
       count after a returned credit formed before the push count
     - ``payload_start`` to ``pack``, -0.966 ns, ``byte_index`` to ``pack``,
       -0.960 ns, ``emit_intra`` to ``credits``, -1.236 ns
   * - a reserve slot of the dispatcher for quantiser matrix loads; a load
       that finds it taken waits
     - a matrix load that found no free packet FIFO slot was not collected,
       and the engine requantized with the old matrix; the chip bench's run
       ``test=matrix_full``: ``PID 00000100 packet 7: byte 4 is 20, expected
       1e`` (runs/directed_tests.rst)
   * - the packet FIFO's free-slot search and congestion flag a cycle ahead;
       the multiplexer's slot grant registered; the completion queue written
       a cycle after a slot's last write; each requester's address formed
       before the grant
     - ``-1.522`` ns into ``free_map``, -1.437 ns into the multiplexer's
       slot, -1.120 ns into ``queue[][]`` (105 endpoints), -1.273 ns into
       ``packets_address``
   * - the output stage's read request, word and release from registers
     - the ``u_output.fetch_index`` paths, -1.273, -1.120 and -0.726 ns
   * - the multiplexer: commits through a decoded stage, its own release
       registers and copy of the engines' ready flags, the ring number also
       one-hot, the context port from registers, build-state and payload
       flags
     - -0.830 ns and -0.514 ns into ``g_ring[].counter``, -0.855 ns into
       ``table_read_data``, -1.021 ns into the multiplexer's context words,
       -1.108 ns into ``position``
   * - the context arbiter's grant selects by AND-OR
     - -0.611 ns from the rate controller into ``contexts_write_data``
   * - the host request decoded into registered flags a cycle ahead; the
       rate controller's context port from registers and the head of its
       queue in a register of its own
     - -0.869 ns into ``context_address``, -0.745 ns into ``config_read``,
       -0.611 ns from ``g_slot[].owner`` into ``contexts_write_data``
   * - the SPI read's first word taken as its first bit leaves
     - a ``CONFIG`` or ``CONTEXT`` read returned 0 as its first word once the
       host's context access waited 17 cycles or more (simulated)
   * - rate controller queues of 16 counts and 8 requests and switches with
       an overflow assertion; the context port handed to the other engine's
       waiting switch after each switch
     - a message that found its queue full was dropped, and a switch could
       wait behind several switches of the other engine
   * - code table reads answered zero through the clear; an input in soft
       reset takes no table write
     - an entry not yet cleared read back its old content, and a
       ``CODE_TABLE_BOTH`` write stayed pending through a soft reset
   * - the engine packer's completed word written from the accumulator, its
       write buffer indexed in place
     - ``-1.177 slack (VIOLATED)``, ``packer_context[175]`` to
       ``u_packer.record_data[14]`` at the engine's sign-off; -0.312 ns from
       ``read_request`` to ``output_write_data[0]``
   * - one reset register per engine unit, released on the clock, bypassed in
       test mode
     - recovery -0.140 ns from ``rst_n`` at the engine's sign-off
   * - the mends of eleven faults found by driving the chip at its pins:
       the SPI prefetch, the encoder's quant flag in the engine context,
       breaks and cut headers in the parser, PROGRAM writes and changes in
       the dispatcher, the multiplexer's ring registers and order, and one
       count for a run of copied slices (design review, section Faults found
       at the pins)
     - the chip and engine bench tests named there, each failing on the RTL
       before its mend
   * - the initialize mark saved with a program's parse words, and arrival
       stamped from the byte clock edge that sampled the sync byte (design
       review, section Faults found at the pins, P12 and P13)
     - ``pid_change_adaptation``, ``pid_change_held``,
       ``input_move_adaptation``, ``input_move_held`` and
       ``pcr_after_matrices``, each failing on the RTL before its mend
