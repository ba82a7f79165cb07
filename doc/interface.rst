Similaun-TR interface
=====================

This document gives what is seen at the chip's pins, at the ports of the
``slice_engine`` partition, and in the host registers. The function behind
them is in the specification (doc/plan.rst).

Chip pins
---------

All signal pins are 3.3 V CMOS through the kit's pad cells.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - side
     - function
   * - ``ts_a_data[7:0]``
     - in
     - west
     - input A byte, sampled on the rising edge of ``ts_a_clk``
   * - ``ts_a_valid``
     - in
     - west
     - input A byte valid
   * - ``ts_a_start``
     - in
     - west
     - input A packet start, high with the sync byte
   * - ``ts_a_clk``
     - in
     - west
     - input A byte clock, up to 27 MHz
   * - ``core_clk``
     - in
     - west
     - 108 MHz core clock; the scan clock in test mode
   * - ``rst_n``
     - in
     - west
     - chip reset, active low, asynchronous
   * - ``ts_b_data[7:0]``, ``ts_b_valid``, ``ts_b_start``, ``ts_b_clk``
     - in
     - south
     - input B, as input A
   * - ``ts_out_data[7:0]``
     - out
     - east
     - output byte, changes at the falling edge of ``ts_out_clk``
   * - ``ts_out_valid``
     - out
     - east
     - output byte valid (always high after reset: null packets fill gaps)
   * - ``ts_out_start``
     - out
     - east
     - high with the sync byte of each output packet
   * - ``ts_out_clk``
     - out
     - east
     - 27 MHz, ``core_clk`` divided by four
   * - ``spi_sclk``
     - in
     - north
     - SPI clock, mode 0, up to 25 MHz
   * - ``spi_cs_n``
     - in
     - north
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - SPI data in, sampled on the rising edge of ``spi_sclk``
   * - ``spi_miso``
     - out
     - north
     - SPI data out, changes on the falling edge of ``spi_sclk``; low when
       ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - north
     - interrupt, active low, driven from a register on ``core_clk``: it
       changes only at a rising edge of ``core_clk``, and is high while the
       chip is in reset
   * - ``test_mode``
     - in
     - north
     - scan test mode; low in operation
   * - ``scan_en``
     - in
     - north
     - scan shift enable; low in operation
   * - ``scan_in[3:0]``
     - in
     - north
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - north
     - scan chain outputs, low while ``scan_en`` is low

slice_engine ports
------------------

Every port is registered inside the engine, and the top registers every port
that it uses on its own side too. The top leaves ``ring_commit_bytes`` open,
because ``ts_mux`` takes each record's byte count from its header word.
Transfers are single-cycle and have no handshake beyond the credit and commit
counts below.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - engine reset, active low, asynchronous assertion, released
       synchronously by the top; asserted by ``rst_n`` and by the soft reset of
       the engine's input. The engine's units leave reset on the first clock
       edge after it rises, and the first transfer is taken in the cycle
       after that edge
   * - ``test_mode``
     - in
     - 1
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs (chains 2k and 2k+1 of engine k)
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs
   * - ``chunk_command``
     - in
     - 2
     - 0 idle, 1 open a chunk (reserve its header word), 2 payload word,
       3 close the chunk (``chunk_data`` is the header word)
   * - ``chunk_data``
     - in
     - 32
     - payload or header word
   * - ``chunk_credit``
     - out
     - 1
     - one queue word released
   * - ``ring_read_request``
     - in
     - 1
     - read one word
   * - ``ring_read_table``
     - in
     - 1
     - the read is from the code table, not the output buffer
   * - ``ring_read_address``
     - in
     - 10
     - word address: {program, word[5:0]} in the output buffer, or the code
       table address
   * - ``ring_read_valid``
     - out
     - 1
     - read data is valid, in request order
   * - ``ring_read_data``
     - out
     - 32
     - read data
   * - ``ring_commit_valid``
     - out
     - 1
     - one whole record was added to a ring
   * - ``ring_commit_program``
     - out
     - 4
     - the ring
   * - ``ring_commit_words``
     - out
     - 4
     - number of words of the record, header included (1 to 9)
   * - ``ring_commit_bytes``
     - out
     - 6
     - payload bytes of the record (0 to 32)
   * - ``ring_commit_close``
     - out
     - 1
     - the record is a PES start, PCR, break, flush or initialize record
   * - ``ring_release_valid``
     - in
     - 1
     - words were read and may be reused
   * - ``ring_release_program``
     - in
     - 4
     - the ring
   * - ``ring_release_words``
     - in
     - 7
     - number of words released (1 to 64)
   * - ``ring_congested``
     - in
     - 1
     - the packet FIFO has six or fewer free slots
   * - ``rc_message_valid``
     - out
     - 1
     - a message to the rate controller
   * - ``rc_message_kind``
     - out
     - 2
     - 0 count, 1 request, 2 switch
   * - ``rc_message_data``
     - out
     - 26
     - count: the signed count (26 bits); switch: {initialize, program} in
       bits 4 to 0; request: the number of the program's counts, since its
       switch message, that the answer includes, modulo 256, in bits 7 to 0
   * - ``rc_answer_valid``
     - in
     - 1
     - an answer, in request order
   * - ``rc_answer_offset``
     - in
     - 5
     - the offset for the request

The engine has 153 signal ports.

Chunk port
~~~~~~~~~~

An open is followed by any number of payload words and one close. Chunks do
not interleave. The engine accepts a command in every cycle; the dispatcher
never sends more words than it holds credits for. While ``rst_n`` is low the
engine ignores the port, and the top does not send (see Resets).

Ring port
~~~~~~~~~

Reads are answered in order, at most 8 cycles after the request, one a cycle
at most. A code table read while the engine is encoding takes one code table
cycle, in which the encoder waits. ``ts_mux`` reads only words that have been
committed, and releases them in order. Commits and releases for one program
can meet in one cycle; both take effect.

Rate controller port
~~~~~~~~~~~~~~~~~~~~

Messages are taken in order. A switch message comes after every message of
the old program and before the first of the new one. Counts and requests of
one program can interleave in any order on the port; the request's count
number fixes which counts its answer includes. The rate controller answers
a request once the counts that it includes have arrived and every switch
ahead of it is done. The engine waits for an answer that it needs and has not
received. Each macroblock's count leaves the engine within 20 cycles of the
macroblock's last step.

The rate controller keeps, for each engine, a queue of 16 counts and a queue
of 8 requests and switches. Neither queue can fill (Similaun-TR specification,
section Queue sizes), and no message is lost. A request at the head of its
queue is answered within 2k + 2 cycles, where k is the number of counts that
it still needs applied (at most 10). A switch at the head of its queue first
applies the old program's remaining counts (at most 10, two cycles each), then
waits for at most one switch of the other engine, and then writes the old
excess and reads the new one. Each of these four context memory accesses waits
at most 6 cycles, so a switch completes within 55 cycles of reaching the head
of its queue, and within 7 cycles when it has no counts left and meets no
other access. The requests behind a switch wait for it, and the engine waits
for the first answer after a switch when the switch takes longer than the
engine's own.

Host registers
--------------

The host reaches 32-bit registers over SPI. Addresses are word addresses.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - function
   * - 0x0000
     - ``ID``
     - R
     - 0x53545201
   * - 0x0001
     - ``CONTROL``
     - RW
     - bit 0 soft reset of input A, bit 1 soft reset of input B; the input
       stays in reset while its bit is 1
   * - 0x0002
     - ``IRQ_STATUS``
     - R, W1C
     - bit 0/1 packet dropped on input A/B (no credit or no slot), bit 2/3
       sync byte lost on A/B, bit 4/5 break sent on A/B (continuity gap or
       transport error), set when the break chunk is sent, so an error after
       which the program sends no further chunk on that input sets no bit,
       bit 6/7 input FIFO overflow on A/B, bit 8 host
       write lost
   * - 0x0003
     - ``IRQ_ENABLE``
     - RW
     - ``irq_n`` is low while any enabled status bit is set, one core cycle
       after the bit changes
   * - 0x0004
     - ``DROP_COUNT_A``
     - R
     - packets dropped on input A, 16 bits, saturating; cleared by a write
   * - 0x0005
     - ``DROP_COUNT_B``
     - R
     - the same for input B
   * - 0x0006
     - ``STATUS``
     - R
     - bit 0 a host write to a code table is pending
   * - 0x0010 + p
     - ``PROGRAM[p]``
     - RW
     - bit 31 enable, bit 30 input (0 A, 1 B), bit 29 resynchronize (read
       only), bits 12:0 PID
   * - 0x0020 + p
     - ``CONFIG[p]``
     - RW
     - the host configuration word of program p, context word 16p: bit 0
       transrating enable, bits 8:1 ratio (output bits per 256 input bits),
       bits 14:9 reserved (stored, no effect); a write clears bits 47:15 of
       the word
   * - 0x1000 + 2w
     - ``CONTEXT_LOW[w]``
     - RW
     - bits 31:0 of context memory word w (0 to 255)
   * - 0x1001 + 2w
     - ``CONTEXT_HIGH[w]``
     - RW
     - bits 47:32 of context memory word w; a write loads one holding
       register for all words, and every later ``CONTEXT_LOW`` write, of any
       word, writes the held value into bits 47:32
   * - 0x2000 + a
     - ``CODE_TABLE0[a]``
     - RW
     - engine 0 code table entry a (0 to 1023)
   * - 0x2400 + a
     - ``CODE_TABLE1[a]``
     - RW
     - engine 1 code table entry a
   * - 0x2800 + a
     - ``CODE_TABLE_BOTH[a]``
     - W
     - writes entry a of both code tables

Register bits that no field defines read as zero. Other addresses read as
zero and ignore writes. A code table write goes
through the engine's queue, between the chunks of two packets, so it takes
effect at that point of the stream. It can wait up to one packet time of the
input (8 us at 27 Mbyte/s); a second code table write while one is pending
is lost and sets ``IRQ_STATUS`` bit 8. With the input idle it completes in
under 1 us. The other context words hold the units' saved state; the host
can read them, and a write to them during traffic corrupts that program's
output until its next initialization. A write to words 16p+7 and 16p+8 changes
only the continuity counters of program p's packets, and never stops another
program.

A write to ``PROGRAM[p]`` that sets enable, or changes the PID or the input
of an enabled program, sets its resynchronize flag. A write that leaves
enable, input and PID as they are has no effect. The dispatcher applies the
new entry at the next packet of the old or new PID with
payload_unit_start_indicator set, after a flush chunk has closed the program's
ring; the first chunk after it carries the initialize mark. The flag clears
when the entry is applied. When the new entry does not take that packet (a
program disabled, or moved to another PID or input), the packet passes through
unchanged, and the program starts, with the initialize mark, at the next
packet of its new PID and input, with or without
payload_unit_start_indicator. A program that moves to the other input sends
every packet of its old ring before the first of the new one.

Configuration word of the ECO (dead zone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO database gives bits 14:9 of ``CONFIG[p]`` a function. Address,
access, storage and read-back are as in the frozen design, where the same
bits are stored with no effect.

.. list-table:: ``CONFIG[p]`` in the ECO database
   :header-rows: 1

   * - bits
     - field
     - function
   * - 0
     - transrating enable
     - as in the frozen design
   * - 8:1
     - ratio
     - output bits per 256 input bits
   * - 14:9
     - ``DEAD_ZONE``
     - first scan position at which the requantizer zeroes levels of
       magnitude one; 0 turns the dead zone off (specification, section Dead
       zone (ECO))
   * - 31:15
     - none
     - read as zero

``CONFIG[p]`` has no reset value of its own, because it is a word of
``u_contexts``; the host writes it before it enables the program, and a host
that writes bits 14:9 as zero gets the frozen design's output. The engine
takes ``DEAD_ZONE`` from the header of each slice start chunk, that is from
the ``CONFIG[p]`` word that the dispatcher read at the start of the packet
that carries the slice start code. A write therefore never changes the dead
zone inside a slice, and takes effect from the first slice that starts in a
later packet of the program.

SPI frames
~~~~~~~~~~

A frame starts when ``spi_cs_n`` falls, in mode 0, most significant bit first.
The first byte is the command: 0x02 write or 0x03 read. Two address bytes
follow. A write then takes four bytes for each word; the address goes up by
one after each word. A read sends eight dummy clocks and then four bytes for
each word from incrementing addresses. A frame that ends inside a word drops
that word. The master leaves at least 40 ns from ``spi_cs_n`` falling to the
first rising edge of ``spi_sclk``, and at least 1 us between the end of a
write word and the end of the next one (at 25 MHz a word takes 1.28 us).

Each word of a read is fetched while the word before it is sent, and the first
word while the dummy clocks run. The first word is taken as its first bit
leaves, so its answer must have reached the first synchronizer stage by the
seventh rising edge of SCLK after the last address bit. The fetch of the
second word starts on the next rising edge, once the first word has been
taken, so every word of a read is correct at any SCLK rate up to 25 MHz. A
read of ``CONFIG`` or ``CONTEXT`` returns a correct first word when the host's
access to the context memory is granted within 20 core cycles of its request,
at 108 MHz and SCLK up to 25 MHz; the host waits at most 16 cycles there (see
Shared resources). Reads of the other registers and of the code tables use no
context memory and are always in time.

Output stream
-------------

``ts_out_clk`` runs from reset at a quarter of ``core_clk`` and is low while
the chip is in reset. At the pins, ``ts_out_data``, ``ts_out_valid`` and
``ts_out_start`` change within 3 ns of its falling edge, with 10 pF on every
pin, and a receiver samples them on its rising edge. A byte is sent
every clock, ``ts_out_valid`` high, with packets back to back. When no slot is
queued at a packet boundary, a null packet (0x47 0x1F 0xFF 0x10, then 184
bytes of 0xFF) is sent. A packet whose adaptation field carries a PCR leaves
with PCR' = PCR + (departure - arrival), in periods of ``ts_out_clk``; the
sum wraps as the PCR does (base modulo 2^33, extension modulo 300). Arrival is
the time of the rising edge of the byte clock that samples the sync byte at
the input pins, and departure the time at which the sync byte leaves the chip.
Both are whole periods of ``ts_out_clk``, so PCR' falls short of PCR plus the
sync byte's transit, from that byte clock edge to the falling edge of
``ts_out_clk`` that sends it, by more than 0 and less than 3 periods (111 ns)
at any byte clock rate up to 27 MHz, whatever the dispatcher waits for before
it takes the packet. This is within the 500 ns that ISO/IEC 13818-1, 2.4.2.2,
allows.

Video packets of a program carry its PID, continuity counters that count up
from 0 after initialization (skipping one value after a break), adaptation
field control 01, or 11 with an adaptation field, and
payload_unit_start_indicator set on the packet that starts with a PES
header. That header is the input's, with PES_packet_length 0 and
data_alignment_indicator 0. A PCR packet without payload has adaptation field
control 10 and repeats the counter of the program's last packet with payload,
also after a break. A packet is filled with up to 184 bytes (176 after a PCR)
of ring
payload, and ends early, with adaptation field stuffing, before a PES start,
PCR, break or flush record, or when 48 ring words have been read for it.

Shared resources
----------------

Several memories and registers have more than one user. Requests that meet in
one cycle are served one at a time in the priority order below, and a request
that is not served is held until it is, unless the table says that it is
dropped. Every memory is a single-port SRAM with registered read data, so a
read returns the data of every write granted in an earlier cycle, the cycle
just before included, and of no write granted later.

Core resources
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - requesters, by priority
     - outcome when they meet
     - longest wait
   * - ``u_contexts``
     - dispatcher for input A, dispatcher for input B, rate controller,
       multiplexer, host
     - One access is granted a cycle. A host write that meets a unit's access
       to the same word is applied after it, so the unit reads the old word
       and a unit's write is overwritten by the host's. A host read that
       meets a unit's write returns the new word. A ``CONFIG[p]`` write that
       meets the dispatcher's read of word 16p takes effect from the
       program's next packet.
     - input A none, input B 3 cycles, rate controller 6, multiplexer 10,
       host 16
   * - ``u_packet_fifo`` word port
     - output stage, input A, input B, multiplexer
     - One access is granted a cycle. Each requester reaches only slots that
       no other requester is using, so two requests never meet on one word.
       An input stops parsing, and the multiplexer stops building, until its
       word is written.
     - output stage none, input A 3 cycles, input B 20, multiplexer until
       the inputs have read out their matrices (up to two of 16 words each)
   * - slot allocation
     - input A, input B, the dispatcher's matrix reserve, multiplexer
     - One slot is given a cycle. The slot on offer is the lowest-numbered
       one that was free at the start of the previous cycle and was not given
       out in it. The inputs ask in alternate cycles, so they never meet. The
       matrix reserve is asked for only in input A's cycles, after input A,
       so it never takes a slot that an input asks for. The multiplexer is
       given a slot only while more than six are free (``ring_congested``
       low) and otherwise asks again in a later cycle. It learns of its grant
       in the cycle after its request. An input that finds no slot on offer
       drops its pass-through packet, which is counted in its ``DROP_COUNT``
       and flagged in ``IRQ_STATUS`` bit 0/1.
     - inputs none (they drop), matrix reserve until a slot is free,
       multiplexer until seven slots are free
   * - slot release
     - inputs, multiplexer, output stage
     - Every release takes effect, several in one cycle included, and a slot
       released in one cycle can be given out from the second cycle after
       it. The output stage releases a slot with the read of its last word,
       and that read reaches the SRAM before any write of the slot's next
       owner.
     - none
   * - completion order
     - input A, input B, multiplexer
     - A slot is queued in the cycle after the write of its word 47 is
       granted. Packets that complete in one cycle are therefore queued, and
       sent, in the order input A, input B, multiplexer.
     - none
   * - ring read port of an engine
     - host code table read, multiplexer
     - The host read goes first and the multiplexer's read follows in the
       next cycle. Answers come in request order. A host read of an engine
       in reset is answered with zero.
     - host none, multiplexer one cycle for each host read
   * - rate controller queues of an engine
     - the engine's messages, one a cycle
     - Messages are taken in order, and none is lost. Counts are applied
       one every other cycle. The switches of the two engines use the rate
       controller's context port one at a time, and after each switch the
       port goes to the other engine if a switch of it is waiting. A soft
       reset empties its engine's queues.
     - a switch: its remaining counts, one switch of the other engine, and
       its own write and read (see Rate controller port)

Each input holds, besides the slot of its pass-through packet, one slot for
every program of its own that is collecting a loaded quantiser matrix. The
slot is freed when the program's next region starts, at a flush of the program
on that input, or at a soft reset. The dispatcher also holds one reserve slot,
from reset on and through soft resets. A program that starts a load without a
slot of its own takes the reserve at the load's first weight, and the
dispatcher asks for a new reserve, which it holds within two cycles while the
packet FIFO has a slot free that no input asks for. A load that finds the
reserve taken waits at its first weight byte, with its input stopped, until
the new reserve is held. No load is dropped for want of a slot. While the
packet FIFO is full such a wait lasts until a slot is freed, and the input's
FIFO covers 32 bytes of it (1.2 us at 27 Mbyte/s). A longer wait overflows the
input's FIFO, with the outcome that the specification gives (section Errors
and overflows). The reserve and the programs' slots count as used when the
multiplexer asks for a slot, so the multiplexer fills at most 14 slots.

Pass-through packets that arrive faster than the output sends them fill the
packet FIFO, and while 15 or more slots are in use the multiplexer is given
none. The engines' rings then fill, an engine with a full ring reads no more
chunks, and its queue takes the program packets of its input until the credit
check of the specification (section Queue and credit) fails. Each packet of a
program on that input that starts while the check fails is dropped for lack of
credit, counted in the input's ``DROP_COUNT`` and flagged in ``IRQ_STATUS`` bit
0/1 like a drop for want of a slot. The drop counter of a flooded input can
therefore exceed the number of its pass-through packets that never left. Each
collected load adds two matrix chunks of 17 queue words to this backlog.

The waits at ``u_contexts`` follow from the access pattern of each client.
Each input reads three words at byte 3 of a packet of a program and writes two
at the packet's end. For the flush of a program that moved to the other input,
the old input reads one word, and only once its last two writes are done. Each
switch of the rate controller writes and reads one word, and the multiplexer
reads and writes one word for each packet that it builds. The waits at the
packet FIFO include the read-out of one matrix slot by each input, in 16
consecutive cycles for each matrix. At the ports these waits are seen only as
timing, in the credits, ring reads and answers of the engines and in the null
packets of the output.

Engine resources
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - requesters, by priority
     - outcome when they meet
     - longest wait
   * - input buffer
     - chunk writes, context save and restore, clear of the context words
       after reset, fetch reads
     - Payload and close commands write in the cycle in which they arrive. A
       chunk can be fetched from the cycle after its close. Context words,
       the clear and fetch reads wait, and a credit is returned in the cycle
       after a word is fetched. The engine starts on its queue only once its
       128 context words and its code table are cleared.
     - chunk writes none, context words 34 cycles (a pair of matrix chunks),
       fetch reads until the others pause
   * - output buffer
     - ring reads, packer data and record header writes
     - Ring reads are served in the cycle in which they arrive. Packer writes
       wait in order in a four-entry buffer, a record's header after its data
       words, and the engine stalls while three are waiting. A record is
       committed in the cycle after its header is written, so every committed
       word reads back as written. A word that has not been committed reads
       as undefined data.
     - ring reads none, packer writes until the reads pause (a ring holds
       64 words)
   * - code table
     - host read, clear after reset, table write chunks and encoder reads
     - The host read is served in its cycle. The clear, a table write or an
       encoder read that meets it waits one cycle, and the encoder's stages up
       to the code table hold for that cycle. A host read that meets a table
       write returns the old entry. Table writes and encoder reads come in
       queue order, so a table write applies to every code of the chunks that
       follow it. The clear takes the 1024 cycles after the engine's units
       leave reset, which is three cycles after its ``CONTROL`` bit returns
       to 0 (two in the chip's reset synchronizer, one in the unit's reset
       register). The
       register interface answers every host read of the table with zero,
       without reading it, while that bit is 1 and for 1040 cycles after it
       returns to 0 or after ``rst_n`` ends, so the table reads as cleared
       throughout its clear. A table write reaches the table only after the
       clear.
     - host read none, the others one cycle for each host read
   * - matrix SRAM
     - matrix chunk writes and requantizer reads
     - Both are made by stage 3 in queue order, one a cycle, so they never
       meet. A matrix chunk applies to every coefficient of its program in
       the chunks that follow it.
     - none

Host registers
~~~~~~~~~~~~~~

The register interface serves one SPI access at a time. A register that the
hardware also updates behaves as follows when both come in one cycle. A read
returns the value before that cycle's update.

.. list-table::
   :header-rows: 1

   * - register
     - requesters
     - outcome when they meet
     - longest wait
   * - ``IRQ_STATUS``
     - event, SPI write
     - A bit set by an event in the cycle in which the host writes 1 to it
       stays set.
     - none
   * - ``DROP_COUNT_A``, ``DROP_COUNT_B``
     - SPI write, drop
     - The write clears the counter, and a drop in the same cycle is not
       counted. Its ``IRQ_STATUS`` bit is still set.
     - none
   * - ``STATUS`` bit 0 and the code tables
     - pending code table write, SPI write
     - A code table write is lost, and sets ``IRQ_STATUS`` bit 8, while the
       previous one is pending, the cycle in which the dispatcher takes it
       included. A ``CODE_TABLE_BOTH`` write is pending until both inputs have
       taken it. An input held in soft reset takes no code table write, since
       its table is cleared when the reset ends: a write is dropped for an
       input whose ``CONTROL`` bit is 1, and setting the bit drops that
       input's part of a pending write. A ``CODE_TABLE_BOTH`` write then waits
       for the other input alone, and a write whose inputs are all in soft
       reset is dropped at once without setting ``IRQ_STATUS`` bit 8.
       The host loads the table again after the reset.
     - until the dispatcher takes the write
   * - ``PROGRAM[p]``
     - SPI write, dispatcher's change of the entry in use, soft reset
     - A soft reset of the input of an enabled program sets its
       resynchronize flag, whatever else comes in that cycle. A write that
       changes the entry while the dispatcher applies the previous one, from
       the cycle in which it takes the packet's third byte to the one in which
       the entry is applied, leaves the flag set. The packet is then handled
       by the previous entry, and the new entry is applied at a later packet.
       When packets of both inputs apply one change, the first application
       stands, and the later one acts only on its own packet.
     - none
   * - ``CONFIG[p]``, ``CONTEXT_LOW[w]``, ``CONTEXT_HIGH[w]``
     - units and host
     - As for ``u_contexts``.
     - 16 cycles

The order is free in the following cases, and a verifier must accept either
outcome:

* A host access to a context word and a unit's access to it in different
  cycles. The host reads the word before or after the unit's update, and a
  unit's later write replaces a host write.
* Output packets from different sources. Packets leave in completion order,
  which depends on timing, so only the order among input A's pass-through
  packets, among input B's, and among the packets of each program is fixed.
* A host read of a code table entry and a write to it that is still in the
  engine's queue. The read returns the new entry once the engine has
  processed the chunks queued ahead of the write, which can be later than
  the clearing of ``STATUS`` bit 0.
* Counts and requests on the rate controller port (see Rate controller
  port).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - effect
   * - ``rst_n`` low
     - all
     - every register to its reset value, the code tables cleared after
       release, every program disabled, the output restarts with a null
       packet
   * - ``CONTROL`` bit 0 or 1
     - one input
     - the input's byte clock logic, both sides of its FIFO, the dispatcher's
       state for it, its engine (queue, rings, contexts, code table), its
       rate controller slot and the multiplexer's state for its programs. Its
       slots that are being filled are freed; queued packets leave. Every
       program on that input gets its resynchronize flag set
   * - ``spi_cs_n`` high
     - SPI shift logic
     - the bit counter and shift register; the request toggle and held
       address and data keep their values

While a reset is asserted and for the cycle in which it ends, no port of the
reset logic accepts a transfer: the input ignores ``ts_x_valid``, the engine
ignores its chunk port and the top sends none. A stream input takes bytes
from the fourth rising edge of its byte clock after its reset ends (the fifth
when the first edge falls within the synchronizer's recovery time), and the
first packet start from then on is taken. A packet whose sync byte comes
earlier is lost without an ``IRQ_STATUS`` bit. A soft reset starts and ends
when the core applies the ``CONTROL`` write, within 6 core cycles of the
write's last rising SCLK edge. The register interface is not reset by a soft
reset and answers throughout.
