Design review
=============

The plan was reviewed twice before the RTL, by readers who had only the
requirements and the plan, and who worked concrete cases through it. Each row
gives the failing case, its severity, the fix now in the specification, and
the test or run that covers it. A bench run is named as ``bench
+test=NAME`` of the chip (``similaun_tr_tb``) or of the engine
(``slice_engine_tb``). The status of each run is in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A pass-through packet owned the head slot of the packet FIFO while it
       arrived. With input A slow or stopped mid-packet the output sent only
       nulls, and input B's packets were lost once the other slots filled.
     - Slots come from a free list and are queued in completion order. A
       packet cut short frees its slot.
     - ``similaun_tr_tb +test=slow_stop``
   * - R2
     - high
     - The SPI domain's reset synchronizer needed SCLK edges to release, so
       the first frame after reset lost bits. A chip select that cleared the
       request toggle could turn one access into two.
     - The request toggle and held registers are reset by ``rst_n`` alone.
       The bit counter and shift register are held by ``spi_cs_n``.
     - ``similaun_tr_tb +test=resets``
   * - R3
     - high
     - A transrating enable that changed mid-slice decoded later macroblocks
       at the wrong scale. Disabling a program mid-PES mixed renumbered and
       original continuity counters.
     - The enable takes effect at the next slice start. Program table
       changes take effect at a packet with payload_unit_start_indicator
       set, after a flush.
     - ``similaun_tr_tb +test=toggles``
   * - R4
     - high
     - Merged runs over 31 folded into the code table's five-bit run index.
     - Escape for a run over 31, a level over 16 or an entry of length zero.
     - ``slice_engine_tb +test=escape``
   * - R5
     - high
     - A soft reset of input A left engine 0's queue, rings and saved state
       mid-chunk, and the next packet resumed a stale slice.
     - A soft reset covers the engine, the rate controller slot and the
       multiplexer's state, and sets each program's resynchronize flag. The
       first chunk after it carries the initialize mark.
     - ``similaun_tr_tb +test=soft_reset``
   * - R6
     - high
     - Keeping the first coefficient of a block that lost every level could
       only be decided at end_of_block, 17 cycles or more after it entered
       the decoder.
     - The last original coefficient is kept at level 1 and sent with
       end_of_block.
     - ``slice_engine_tb +test=lost_levels``, latency assertion in the RTL
   * - R7
     - high
     - An average macroblock rate that the input queue cannot smooth made
       the queue overflow on small macroblocks.
     - Budget per input bit at a stated design point. Beyond it the engine
       copies whole slices above a high mark.
     - ``similaun_tr_tb +test=workload`` and ``+test=beyond``
   * - R8
     - high
     - About 330 nets at engine 1's corner against 284 tracks in a 60 um
       channel.
     - The engine boundary has 153 signals and no context port. A strip of
       top logic at least 100 um tall under engine 1 holds its port
       registers.
     - top global route, recorded in runs/
   * - R9
     - high
     - The top's grid left its own cells and SRAMs unconnected.
     - The top region gets Metal1 rails, Metal5 straps over its SRAMs and
       TopMetal1 straps.
     - CI placement check and sign-off grid of the top
   * - R10
     - medium
     - Nine stages did not fit the SRAM reads and the divide.
     - Thirteen stages, requantization in stages 2 to 8.
     - placed timing of the engine, latency assertions
   * - R11
     - medium
     - A 2,100 um core at 52% needed larger cells than IHP gives.
     - The outline is computed from the netlist at RTL freeze.
     - doc/floorplan.rst
   * - R12
     - low
     - Pads spread evenly put core supply pads opposite the notch.
     - Pads are placed one by one.
     - CI floorplan check
   * - R13
     - medium
     - Engine switches and dispatcher saves on the one context memory port
       needed 26 cycles against a 24-cycle switch.
     - Engine contexts live in the engine's own input buffer, and the switch
       budget is 32 cycles.
     - ``slice_engine_tb +test=switch``
   * - R14
     - medium
     - An eight-entry input FIFO gave too little slack, and a full
       destination stalled the other input.
     - The dispatcher never stalls; it drops a packet whose destination is
       full. The FIFO holds 32 entries.
     - ``similaun_tr_tb +test=full``
   * - R15
     - medium
     - The north side had no I/O supply pair, and the east had one pair for
       eleven 16 mA outputs.
     - I/O supply pair on the north, two pairs on the east.
     - pad list, sign-off grid and LVS
   * - R16
     - low
     - The slice header's quantiser_scale_code reached the encoder before the
       rate controller's answer.
     - The slice header asks for an offset like a macroblock, under the same
       step rule.
     - ``slice_engine_tb +test=basic``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - With the packet FIFO and rings congested, both queues passed the high
       mark and both engines copied slices, offering twice the output rate.
       The queues never drained and the chip stayed overloaded.
     - Copy mode is entered only while the rings and the packet FIFO have
       room, and left at a slice start when either is congested.
     - ``slice_engine_tb +test=congested``
   * - S2
     - high
     - A lost packet left the engine decoding from a wrong bit position, and
       the renumbered continuity counters hid the loss.
     - Breaks on a continuity gap, a transport error, a drop or an illegal
       code. The engine discards data to the next region start, and the
       multiplexer skips one continuity value.
     - ``similaun_tr_tb +test=faults``, ``slice_engine_tb +test=break``
   * - S3
     - high
     - Holding each macroblock for the rate controller cost 13 cycles a
       macroblock, so 60-bit macroblocks fell behind at 65 M codes/s.
     - No hold. A count applies to a macroblock that starts more than 24
       steps after the counted one, in the model too.
     - ``slice_engine_tb +test=short_mb``
   * - S4
     - high
     - The resynchronize flag was cleared by the dispatcher before the
       engine, the rate controller and the multiplexer loaded their saved
       state, so they resumed from stale words.
     - The initialize mark travels in the chunk header to the engine, in the
       switch message to the rate controller and in a ring record to the
       multiplexer.
     - ``similaun_tr_tb +test=soft_reset``
   * - S5
     - medium
     - Video could take every packet slot, so pass-through packets were
       dropped.
     - Six slots are reserved for pass-through packets.
     - ``similaun_tr_tb +test=reserve``
   * - S6
     - high
     - A soft reset freed slots that were queued or being sent, so a slot got
       two owners.
     - A soft reset frees only slots that are still being filled.
     - ``similaun_tr_tb +test=reset_sending``

Changes after RTL freeze
------------------------

Each row gives the case that required a change to the frozen RTL and the
fix. Setup figures come from the chip's detail placement at the slow corner,
with wires estimated at sign-off's scaling, at commit 134ac21. With all five
changes (commit b4b15a2) every path of the dispatcher meets setup, the worst
by 0.009 ns, and the chip's only misses are the stream output pins
(-1.578 ns). Rows T1 to T9 change the packet FIFO, the output stage and the
multiplexer. With them (run top_fifo_detail, before the dispatcher's changes)
every path of these units meets setup, the worst by 0.025 ns. The two sets
have not been placed together. These rows have not been reviewed by readers
outside the change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - Each engine's ready flag drove 395 registers across the 1.2 mm
       dispatcher, and setup into the parsers' header and queue registers
       missed by 2.095 ns (commit 134ac21; 1.637 ns in a second placement
       of the same RTL).
     - Each parser takes its input's soft reset into two registers of its
       own, one stored inverted so that synthesis keeps both, and so sees
       the soft reset one cycle after the engine does.
     - chip detail placement, ``similaun_tr_tb +test=soft_reset`` and
       ``+test=reset_sending``
   * - F2
     - medium
     - The head of each engine queue was placed toward the engine port, and
       its paths from the byte registers missed by 1.473 ns.
     - One more register on the engine command port. Commands reach the
       engine a cycle later, and credits are unchanged.
     - chip detail placement, every chip bench run
   * - F3
     - medium
     - Slot releases reached the packet FIFO's free map straight from the
       parse logic, 1.522 ns short.
     - Releases leave the parser through a register and take effect a cycle
       later.
     - chip detail placement, ``similaun_tr_tb +test=slow_stop`` and
       ``+test=full``
   * - F4
     - low
     - The payload position compare and the credit update came late in the
       byte step (0.966 ns and 1.236 ns short).
     - The payload position is a flag kept with the byte index, and the
       credit count after a returned credit is formed before the push count
       is known.
     - chip detail placement, ``similaun_tr_tb +test=faults``
   * - F5
     - high
     - A quantiser matrix load that found no free packet FIFO slot was not
       collected, so the engine requantized the program with its previous
       matrix and nothing reported the loss.
     - The dispatcher holds one reserve slot for loads. A load without a
       slot of its program takes it, and a load that finds it taken waits,
       with its input stopped, until a new reserve is held. This is the one
       case in which an input waits for a full destination (R14).
     - chip bench runs with loaded matrices (``+test=basic``,
       ``+test=workload``, ``+test=state``) and ``+test=matrix_full``, in
       which four loads take the reserve with the packet FIFO full and every
       output packet matches the model. At commits c4f0e65 and 029970d that
       run still fails, because the flood holds off the multiplexer for
       445 us and the program then needs about 870 queue words, so its last
       two packets are dropped for lack of credit (counted, as the interface
       specification gives in section Shared resources). No case reaches
       the wait for a taken reserve
   * - H1
     - medium
     - A read of ``CONFIG`` or ``CONTEXT`` whose host access waited more
       than 16 cycles at the context memory returned 0 as its first word,
       since its answer had to cross back within the dummy clocks.
     - The first word is taken from the answer register as its first bit
       leaves, one SCLK later, which covers a wait of 20 cycles.
     - ``similaun_tr_tb +test=basic`` (context word reads); no run drives
       the longest wait yet
   * - H2
     - medium
     - A rate controller message that found its queue full was dropped,
       and switches that waited behind each other could fill the queue of
       4 requests and switches.
     - Queues of 16 counts and 8 requests and switches, sized from the
       engine's pipeline, with an assertion on each.
     - the assertions in every chip testbench run
   * - H3
     - medium
     - A switch of one engine could wait behind several switches of the
       other, far beyond the 12 cycles stated for it.
     - The context port goes to the other engine's waiting switch after
       each switch. A switch completes within 55 cycles of reaching the
       head of its queue, and an engine switch takes at most 74 cycles
       with chunk writes.
     - derived in the specification; no run drives the longest wait yet
   * - H4
     - low
     - During a code table clear, an entry that the clear had not reached
       read back its old content.
     - Host reads of the table return zero from the reset until the clear
       is over.
     - ``similaun_tr_tb +test=soft_reset``
   * - H5
     - medium
     - A ``CODE_TABLE_BOTH`` write stayed pending while either input was
       held in soft reset, and every later code table write was lost.
     - An input in soft reset takes no table write, and its part of a
       pending write is dropped.
     - no testbench run yet
   * - H6
     - medium
     - The host's request address reached the context port registers, the
       answer and the program table through its whole decode
       (-0.869 ns after detailed placement), and the rate controller's
       owner select reached the context memory's input registers
       (-0.611 ns).
     - The address is decoded into registered flags a cycle ahead of use,
       and the context port registers load on bit 12 alone. The rate
       controller's context port leaves registers. Cycle timing at the
       ports is unchanged apart from one cycle more for registers other
       than ``CONFIG`` and ``CONTEXT``.
     - chip placement and its timing
   * - T1
     - high
     - Paths from the parsers' slot requests into the free map and the
       multiplexer's slot registers also passed the packet FIFO's search for
       the lowest free slot and its count of free slots (``free_map``
       -1.522 ns, 21 endpoints, with F3).
     - The slot on offer and the congestion flag are registers, searched a
       cycle ahead from the registered map. A released slot can be given
       out from the second cycle after its release.
     - ``similaun_tr_tb +test=full``, ``+test=reserve``, placement run
       top_fifo_detail
   * - T2
     - high
     - The multiplexer's slot grant came through the packet FIFO's arbiter
       from both inputs' requests in the same cycle (``u_mux.scan_limit``
       -1.340 ns, ``u_mux.state`` -1.217 ns, ``u_mux.close_pending``
       -1.184 ns, the multiplexer's slot -1.437 ns).
     - The multiplexer takes the slot on offer with each request and learns
       of its grant in the next cycle. It asks only while the FIFO is not
       congested and its engine is out of reset.
     - ``similaun_tr_tb +test=workload``, ``+test=reserve``, placement run
       top_fifo_detail
   * - T3
     - high
     - The completion queue was written in the cycle of the grant, behind the
       output stage's request (``queue`` -1.120 ns, 105 endpoints).
     - A slot is queued in the cycle after the grant of its last write.
     - ``similaun_tr_tb +test=reset_sending``, ``+test=workload``
   * - T4
     - high
     - The output stage formed its read request and word from its fetch
       state, and the packet FIFO added the slot base after the grant
       (``packets_address`` -1.273 ns).
     - The output stage's request, word and release are registers. The
       packet FIFO forms each requester's address before the grant selects
       one.
     - ``similaun_tr_tb +test=workload``, ``+test=basic``
   * - T5
     - medium
     - The ring counters took commits from the engine ports and releases from
       registers placed toward the engines (``g_ring[].counter`` -0.830 ns
       from the releases, -0.514 ns from the commits).
     - Commits are registered once more in the multiplexer, decoded to their
       ring, so it sees them a cycle later. A counter is picked by its ring's
       one-hot flag, and the engines get each release a cycle after the ring
       counters.
     - ``similaun_tr_tb +test=workload``, ``+test=soft_reset``
   * - T6
     - medium
     - The multiplexer saw each engine's reset through the register that
       also feeds the dispatcher's many loads, far from the multiplexer
       (``table_read_data`` -0.855 ns).
     - The multiplexer has its own copy of that register.
     - ``similaun_tr_tb +test=soft_reset``, ``+test=resets``
   * - T7
     - high
     - The ring number chose a counter, a fresh flag and a PID in the cycle
       that used them (``context_write_data`` -1.021 ns, ``context_address``
       -0.784 ns).
     - The ring number is also kept one-hot, and each ring has its own
       ready flag. The fresh flag is kept with the grant, the program's PID
       is read a cycle ahead, and the request, write flag and address toward
       the context memory are registers.
     - ``similaun_tr_tb +test=state``, ``+test=soft_reset``
   * - T8
     - high
     - The packet builder decoded its state and compared its byte position
       with the payload start in every step (``u_mux.position`` -1.108 ns,
       the multiplexer's write data -0.572 ns).
     - Flags mark the build state and the payload, set as the position
       passes the header.
     - ``similaun_tr_tb +test=workload``, ``+test=basic``
   * - T9
     - medium
     - The output stage's request reached the multiplexer's ring bookkeeping
       through the packet FIFO's arbiter, in the cycle of the trailer's
       grant (``ring_release_words`` -0.726 ns, ``ring_release_program``
       -0.511 ns).
     - The multiplexer closes a packet's ring bookkeeping in the cycle after
       its trailer is granted, and gives up the slot with the grant.
     - ``similaun_tr_tb +test=workload``, ``+test=reset_sending``
   * - C1
     - high
     - The builder's tree spread the chip's core clock registers from 3.0 to
       4.1 ns at the slow corner, and engine 1's pin, 2.9 mm of wire from the
       pad, could not be reached in time to level its registers with the
       top's (runs/top_clock_trunk.rst).
     - A designed trunk from the pad, ten region taps delayed to the latest,
       and a branch of its own to each engine's pin, which sets the level.
     - clock tree stage of top_pipelined_cts; the chip is not routed with it
   * - C2
     - medium
     - The routed engine's packer write data missed the output buffer's
       hold by 0.047 ns at the typical and fast corners.
     - The engine runs the chip's hold stage on its routed wires.
     - sign-off of engine_rtl
   * - C3
     - low
     - On the routed engine the registers behind the requantizer's
       third-stage clock gate came 0.1 ns before the rest, and the engine's
       clock spread was 0.322 ns at the slow corner.
     - A stage on the routed wires puts a buffer ahead of each clock gate
       whose registers come early, before the hold stage.
     - sign-off and ``clock_tree`` of engine_skew
   * - C4
     - high
     - On the routed chip the trunk's taps lay 0.45 ns apart at the slow
       corner, and setup missed by 0.753 ns on a path from the middle of the
       west block to the east (runs/top_routed.rst).
     - The balance stage on the routed wires delays early taps and leaves,
       then balances the engines, and makes slow gates on failing paths
       stronger; the hold stage repeats the last step.
     - flat timing and sign-off of top_routed
   * - C5
     - medium
     - The routed chip's GDS broke the kit's M4Fil.h: Metal4 with its fill
       lay under 25% in four 800 um windows, since the chip's own fill left
       Metal4 to the kit's fill script (runs/top_routed.rst).
     - Metal4 joins the layers of the chip's own fill (flow/backend.mk), as
       Metal2, Metal3 and Metal5 already had.
     - drc-only sign-off of the refilled GDS of top_routed, then the whole
       sign-off of top_signoff (runs/top_signoff.rst)

Faults found at the pins
------------------------

The chip with the dead zone ECO was driven at its pins against the
specification and the interface. Each row gives a fault of the design, the
mend at its cause, and the chip or engine bench test that fails without it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - Below about 20 MHz of SCLK the first word of a read returned the next
       register's answer, because its prefetch left with the last dummy
       clock.
     - The prefetch of the second word leaves on the edge that takes the
       first.
     - ``similaun_tr_tb +test=spi_rates``
   * - P2
     - high
     - A program switch between macroblock_type and the place of
       quantiser_scale_code left the other program's quant flag, so the code
       was sent twice or not at all.
     - The encoder's quant flag is saved in bit 27 of context word 4.
     - ``slice_engine_tb +test=switch_points``
   * - P3
     - high
     - A break threw away the picture parameters and matrices that its
       region had already extracted.
     - A break keeps them for the region's end.
     - ``similaun_tr_tb +test=header_break``
   * - P4
     - low
     - An adaptation-only PCR packet after a break took the skipped counter
       value.
     - It repeats the counter of the last packet with payload.
     - ``similaun_tr_tb +test=pcr_after_break``
   * - P5
     - medium
     - A packet cut inside its PES header left a PES start with the partial
       header, and a cut inside a PCR put the engine's queue out of step.
     - The partial header goes out as a discard chunk (kind 10), which the
       engine skips, and the break follows at once.
     - ``similaun_tr_tb +test=pes_cut``
   * - P6
     - low
     - Output PES headers kept data_alignment_indicator set, though the
       previous slice's last bytes follow them.
     - The dispatcher clears the flag in every PES start chunk.
     - ``similaun_tr_tb +test=alignment``
   * - P7
     - medium
     - A program moved to the other input could send its new ring's first
       packet before the old ring's last.
     - A ring's initialize record waits while the program's ring on the
       other engine is open.
     - ``similaun_tr_tb +test=move_order``
   * - P8
     - high
     - Copied slices sent counts without requests and overflowed the rate
       controller's count queue, and a run of more than 255 of them stopped
       the engine once transrating resumed.
     - A run of copied slices sends one count, their sum.
     - ``similaun_tr_tb +test=copy_run`` and ``+test=copy_resume``
   * - P9
     - medium
     - A PROGRAM write within five cycles of the application of the previous
       entry was applied at once, with its flag cleared.
     - Such a write leaves the flag set, and the packet is handled by the
       previous entry.
     - ``similaun_tr_tb +test=program_race``
   * - P10
     - high
     - When the packet that applied a change was not taken, the program's
       next packet went on with the old stream's state, PID and counters.
     - The entry in use stays disabled until a packet of the new PID and
       input starts the program with the initialize mark.
     - ``similaun_tr_tb +test=pid_change`` and ``+test=input_move``
   * - P11
     - medium
     - A host write to a program's multiplexer context words could stall
       every program of the input, send packets on PID 0, and outlast the
       program's next initialization.
     - Each ring's read pointer, split record and PID are kept in registers
       of ``ts_mux``, cleared by an engine reset.
     - ``similaun_tr_tb +test=context_writes``
   * - P12
     - high
     - After a PROGRAM change, a program whose first packet closed no chunk
       (an adaptation field without a PCR, or a payload held back for a
       start code) left the input's initialize mark to the next chunk of
       any program, which restarted that program's counters and cut its
       slice, while the changed program went on with its old PID and
       counters.
     - The mark is saved with the program's parse words (bit 47 of word 2)
       and comes back with its next packet.
     - ``similaun_tr_tb +test=pid_change_adaptation``, ``+test=pid_change_held``,
       ``+test=input_move_adaptation`` and ``+test=input_move_held``
   * - P13
     - high
     - Arrival was stamped when the dispatcher took the sync byte, so its
       waits at a region's matrix chunks counted and a restamped PCR fell up
       to 825 ns short, beyond the 500 ns of ISO/IEC 13818-1, 2.4.2.2.
     - Arrival is the time of the byte clock edge that sampled the sync
       byte, seen through a toggle on every edge.
     - ``similaun_tr_tb +test=pcr_after_matrices`` and the restamp rule of
       every run
