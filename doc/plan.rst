Similaun-TR specification
=========================

Similaun-TR is a transrater for MPEG-2 video in transport streams. It takes two
DVB parallel transport streams, lowers the bit rate of up to 16 video programs
in the compressed domain, and sends one 27 Mbyte/s transport stream. Packets of
other PIDs pass unchanged apart from a new PCR. The chip is built in IHP SG13G2
with a 108 MHz core clock, two slice engines, ten single-port SRAMs and 68 pads.

This document is the specification. It fixes the function, the units and their
boundaries, the clocks, resets and modes, the memories, the floorplan, and the
derived sizes and margins. What is seen at the ports and registers is given in
the interface specification (doc/interface.rst). The bit-exact reference model
(model/similaun_model.py) follows this document, and where the two disagree
this document is corrected first.

Terms
-----

program
   A video PID that the host enables in the program table, together with the
   input (A or B) that carries it. Up to 16 programs are enabled at once.

chunk
   A unit of work that the dispatcher writes into an engine's input queue: one
   header word followed by payload words.

step
   One syntax element of the slice layer, decoded in one engine cycle (see
   Decoding steps). Steps are counted per program.

ring
   The output buffer region of one program in its engine: 64 words.

slot
   One 48-word packet buffer of the shared packet FIFO.

Data flow
---------

Each input is captured on its own byte clock by ``ts_input``, checked for the
0x47 sync byte and crossed into the core clock domain through an asynchronous
FIFO. The ``dispatcher`` serves both inputs, one byte a cycle, with a parse
state for each input and for each program. It matches the PID of each packet
against the program table:

* Packets of PID 0x1FFF (null) are dropped.
* Packets of an enabled program on that input are parsed: the adaptation field,
  the PES header and the elementary stream. Their payload becomes chunks in the
  queue of the input's engine (input A to ``u_engine0``, input B to
  ``u_engine1``).
* All other packets pass through. They are written whole into a packet FIFO
  slot.

Each ``slice_engine`` processes its queue in order. Slice data is decoded,
requantized, re-encoded and packed; every other chunk is copied or acted on.
The result goes into the program's ring. ``ts_mux`` builds output packets from
the rings and queues them with the pass-through packets. ``ts_output`` sends
queued packets in completion order, restamps PCRs, and sends null packets
when nothing is queued. ``rate_control`` keeps each program's rate state and
answers each engine's scale requests. The host reaches the registers over SPI.

Elementary stream parsing
-------------------------

Supported video
~~~~~~~~~~~~~~~

The engines handle MPEG-2 video (ISO/IEC 13818-2) of Main Profile at Main Level
or below: 4:2:0 chroma, no scalable extension, no data partitioning and a
vertical size of at most 2800 lines (so no
slice_vertical_position_extension). Frame and field pictures, both scans, both
intra VLC formats, both q_scale_types, dual prime and concealment motion
vectors are supported. A slice of a program whose sequence header has not been
seen since the program was initialized is copied unchanged.

Regions
~~~~~~~

The dispatcher splits each program's elementary stream at start codes into
regions. A region starts with its four-byte start code (0x000001xx) and ends
before the next start code. Slice regions (xx from 0x01 to 0xAF) are decoded;
all other regions are copied.

Because a start code can straddle two packets, the dispatcher holds back
trailing zero bytes of a region, up to two of them, and also a complete
prefix 00 00 01, because the kind of the new region depends on the byte after
it. When the next byte completes a start code, the held bytes begin the new
region; otherwise they are released into the current region before that
byte. A PES header that arrives while bytes are held closes the open chunk
but keeps the bytes held, so that a start code split by a PES header stays
whole and begins its region after the PES start chunk. A flush releases the
held bytes into the current region. When a program moves to the other input,
its flush is sent through the old input's engine between two packets of that
input, and it releases the bytes that the program's last packet there left
held. More than two consecutive zero bytes are stuffing, and the extra ones
stay in the region that they follow.

A region's chunks are at most 184 bytes long. The picture parameters and
matrix chunks of a region are sent when the region ends. Every sequence
header sends both matrices, loaded or default. Bytes before the first region
after initialization are sent as a continuation and copied.

Extracted parameters
~~~~~~~~~~~~~~~~~~~~

The dispatcher extracts, per program:

* from the sequence header: the intra and non-intra quantiser matrices, or the
  default matrices when the load flags are zero (the intra default from a ROM,
  the non-intra default of 16 everywhere);
* from the quant matrix extension: the intra and non-intra matrices when their
  load flags are set (chroma matrices are ignored, because 4:2:0 uses the luma
  matrices);
* from the picture header: picture_coding_type;
* from the picture coding extension: the four f_codes, picture_structure,
  frame_pred_frame_dct, concealment_motion_vectors, q_scale_type,
  intra_vlc_format and alternate_scan.

Matrices are sent to the engine in the order of the bitstream (zigzag order).
Picture parameters are sent once the picture coding extension has been read,
which is before the picture's first slice.

Chunks
------

Every chunk starts with a header word. Payload bytes follow, packed four to a
word with the first byte in bits 31 to 24. The last word is padded with zeros.

.. list-table:: Chunk header word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - kind (table below)
   * - 27:24
     - program
   * - 23:16
     - payload byte count (0 to 184)
   * - 15
     - initialize: the first chunk of the program since it was enabled or
       reset; saved state of the program is ignored
   * - 14:0
     - the program's host configuration word, bits 14 to 0

.. list-table:: Chunk kinds
   :header-rows: 1

   * - kind
     - name
     - payload
   * - 0
     - copy start
     - region bytes from a new non-slice start code, copied to the ring
   * - 1
     - slice start
     - region bytes from a slice start code, decoded
   * - 2
     - continuation
     - more bytes of the program's current region
   * - 3
     - picture parameters
     - one word: f_code[0][0], f_code[0][1], f_code[1][0], f_code[1][1]
       (4 bits each, bits 31 to 16), picture_coding_type (15:13),
       picture_structure (12:11), frame_pred_frame_dct (10),
       concealment_motion_vectors (9), q_scale_type (8),
       intra_vlc_format (7), alternate_scan (6), sequence seen (5)
   * - 4
     - matrix
     - 16 words of 64 weights in zigzag order; the byte count is 65 for the
       intra matrix and 64 for the non-intra matrix
   * - 5
     - PES start
     - the PES header bytes, with PES_packet_length already set to zero and
       data_alignment_indicator cleared
   * - 6
     - PCR
     - two words: the PCR base (33 bits) and extension (9 bits) as
       {base[32:1]} and {base[0], 6'b0, extension[8:0], 16'b0}, then one word
       of arrival time; byte count 12
   * - 7
     - break
     - none. Data of the program was lost before this point
   * - 8
     - table write
     - one word: the code table entry to write; the address is in bits
       9 to 0 of the header's configuration field
   * - 9
     - flush
     - none. The program's ring is closed before a program table change
   * - 10
     - discard
     - the bytes of a PES header or PCR that did not arrive whole. The engine
       skips them, and the break chunk that follows carries the initialize
       mark when the discarded chunk had it

The configuration field of a table write chunk carries the table address
instead of the configuration word, and its program field is zero. The flush
of a program that moved to the other input, and the continuation chunk that
releases its held bytes, carry a configuration field of zero.

Queue and credit
~~~~~~~~~~~~~~~~

The chunk queue is a circular buffer of 896 words in the engine's input
buffer. The dispatcher keeps a credit counter for each engine, set to 896 by
reset and lowered by one for each word written. The engine returns one credit
for each word that it has read and released. At the start of each packet of a
program, the dispatcher needs 96 credits (the largest number of words that one
packet can produce, with a break chunk); with fewer, the packet is dropped
whole, counted in the input's drop counter, flagged in the interrupt status,
and a break chunk is sent before the program's next accepted chunk.

Decoding steps
--------------

Each of the following is one step, and the decoder completes at most one step
a cycle. Elements that are absent from the stream are not steps.

.. list-table::
   :header-rows: 1

   * - layer
     - steps
   * - slice header
     - slice_start_code (32 bits); quantiser_scale_code; when the next bit is 1,
       intra_slice_flag with intra_slice and reserved_bits (9 bits); each
       extra_bit_slice of 1 with its extra_information_slice (9 bits); the final
       extra_bit_slice of 0
   * - macroblock
     - each macroblock_escape; macroblock_address_increment; macroblock_type;
       frame_motion_type or field_motion_type; dct_type; quantiser_scale_code;
       each motion_vertical_field_select; each motion_code; each
       motion_residual; each dmvector; the concealment marker_bit;
       coded_block_pattern
   * - block
     - dct_dc_size_luminance or dct_dc_size_chrominance; dct_dc_differential;
       each DCT coefficient code (an escape with its run and level is one
       step); end_of_block
   * - slice end
     - the test for 23 zero bits after a macroblock, when it finds them

The decoder takes a step only when the 32 bits from its start are in the
queue, or when its region has ended. The region's bytes after the byte that
holds the end of the slice's last macroblock are copied unchanged, in records
of up to 32 bytes: those received when the slice end is found first, then
each later chunk on its own. A bit pattern that matches no
code, a motion type of 00, a picture_coding_type outside 1 to 3 and a scan
position past 63 are illegal codes. A picture_structure other than 3 is a
field picture, and the width of motion_residual is f_code - 1.

A slice ends when the decoder finds 23 zero bits where a macroblock would
begin. When the region ends before that, the missing bits read as zeros, so a
slice also ends at the end of its region.

Requantization
--------------

Every DCT coefficient except the DC coefficient of an intra block is
requantized. For a coefficient of quantized level QF, weight W from the
program's matrix (intra or non-intra, at the coefficient's zigzag index),
original quantiser_scale qs and new quantiser_scale qs2:

#. If the macroblock's new quantiser_scale_code equals its original one, the
   level is kept: QF2 = QF.
#. Otherwise the coefficient is reconstructed as in ISO/IEC 13818-2, 7.4.2,
   without mismatch control: F = ((2 QF + k) W qs) / 32, with division
   truncated toward zero, k = 0 for intra blocks and k = sign(QF) otherwise,
   and F saturated to the range -2048 to 2047.
#. It is quantized at the new scale. For intra blocks
   ``QF2 = sign(F) ((32 |F| + W qs2) div (2 W qs2))``; for non-intra blocks
   ``QF2 = sign(F) ((32 |F|) div (2 W qs2))``. The magnitude of QF2 is
   saturated to 2047.

The quantiser_scale follows from quantiser_scale_code and q_scale_type as in
ISO/IEC 13818-2, table 7-6.

A coefficient whose QF2 is zero is dropped, and its run plus one is added to
the run of the next coefficient that is kept in the block. A coded block of a
non-intra macroblock that would lose every coefficient keeps its last original
coefficient, at level 1 with its original sign and with the run that reaches
its scan position. It is sent just ahead of the end_of_block code. So
coded_block_pattern never changes.

Dead zone (ECO)
---------------

The dead zone is the late change to the frozen design. It exists only in the
ECO database, whose sources are the frozen ones with the patches of ``eco/``;
the frozen database stores the field below and ignores it.

Each program has a dead zone start S, bits 14 to 9 of its configuration word
(``CONFIG[p]``, field ``DEAD_ZONE``). Like the ratio, S is taken from the
header of the slice start chunk and holds for the whole slice, across chunks
and program switches. A requantized coefficient at scan position S or later
whose QF2 is +1 or -1 is zeroed. It is then dropped exactly as a coefficient
whose QF2 is zero, and its run plus one is added to the run of the next
coefficient kept in the block. The rule applies to QF2 whether the
macroblock's quantiser_scale_code changed or was kept.

Scan positions count from 0 at the first coefficient of the block in the
block's own scan (zigzag or alternate), so the first AC coefficient of an
intra block is at position 1. A start of 1 therefore zeroes every
magnitude-one level except one at position 0 of a non-intra block, and a
start of 63 zeroes a magnitude-one level only at position 63.

The following cases complete the rule:

* S = 0 turns the dead zone off. The output is then bit for bit that of the
  frozen design, so a configuration word with bits 14 to 9 clear behaves as
  before the change.
* The DC coefficient of an intra block is not requantized and is never
  zeroed. An intra block may lose every AC coefficient and keep only its DC
  coefficient and end_of_block.
* A coded block of a non-intra macroblock that loses every coefficient,
  through requantization, the dead zone or both, keeps its last original
  coefficient as described under Requantization: level 1 with its original
  sign, at its own scan position, even where that position lies in the dead
  zone.
* A merged run can reach 63. A kept coefficient whose merged run exceeds 31,
  and a kept last coefficient beyond position 31, are sent as escapes, as
  under Re-encoding.
* The macroblock's count to the rate controller uses the output bits after
  the dead zone. Steps, requests and their order do not change.

The start travels to the requantizer in the picture parameters mark that the
control unit sends at every slice start and after every program switch, and
the control unit saves it in bits 31 to 26 of the program's context word 2.
The requantizer compares the scan position with S in stage 2, carries the
result with the coefficient, and zeroes the level in stage 9 with the zero
detection. The pipeline keeps its depth, so the latencies under Pipeline
hold.

Re-encoding
-----------

Header elements are copied bit for bit, except the following:

* The slice header's quantiser_scale_code is the slice's new code.
* macroblock_type gains or loses the quant flag, and quantiser_scale_code is
  inserted or removed. A macroblock carries quantiser_scale_code when it is
  intra or has coded_block_pattern, and its new code differs from the last
  code sent in the output slice. A macroblock that cannot carry the code
  keeps the last code sent, which does not matter because it has no
  coefficients.
* Each kept coefficient is encoded from the code table at address
  {table, run[4:0], level-1[3:0]}, where table is 1 for intra blocks with
  intra_vlc_format set and 0 otherwise. A pair with a run over 31, a level
  over 16, or an entry of length zero is sent as an escape (six-bit escape
  code, six-bit run, twelve-bit two's complement level). The sign bit follows
  the codeword. The first coefficient of a non-intra block at run 0 and level
  1 is sent as 1s, as table B.14 requires.
* end_of_block is 10 with table 0 and 0110 with table 1.

The output slice's last macroblock ends with zero bits up to the next byte
boundary, and the copied bytes of the region follow. A macroblock that an
illegal motion type (frame_motion_type or field_motion_type 00) cuts carries
its re-encoded macroblock_type and no quantiser_scale_code. Where the input's
type has the quant flag, the five bits at the place of its
quantiser_scale_code stand for the input's code.

.. list-table:: Code table entry
   :header-rows: 1

   * - bits
     - field
   * - 31:21
     - stored and read back, no effect
   * - 20:16
     - codeword length without the sign bit; 0 means no code
   * - 15:0
     - codeword, right-aligned

After reset each engine writes zeros to its whole code table (1024 cycles)
before it reads its queue, so an entry that the host never writes selects an
escape.

Rate control
------------

The rate state of a program is one signed number, the excess, in 1/256 bit.
It starts at zero when the program is initialized. For each requantized
macroblock of input bits Bin and output bits Bout, counted from its first
macroblock step to its last block's end_of_block, the engine sends the count
256 Bout - ratio Bin, where ratio is bits 8 to 1 of the configuration word
latched at the slice start. The rate controller adds it to the excess and
saturates the sum to the range -2^23 to 2^23-1.

For each slice header and each macroblock, the engine asks for an offset. The
answer is the excess divided by 2^14, rounded down and held to the range 0 to
31. The new quantiser_scale_code is the original code plus the offset, held to
at most 31. It is therefore never finer than the original.

Because a count reaches the rate controller later than the requests that
follow its macroblock, the order is fixed by steps, not by time. The count of
a macroblock is applied to the answer for a slice header or macroblock exactly
when that element's first step comes more than 24 steps after the counted
macroblock's last step, or when a switch message of the program lies between
them. The engine sends each count as soon as it is known, within 20 cycles of
the macroblock's last step. A run of copied slices sends one count (see Copying
slices). Its last step is the program's last step before the run, and the run
is closed by the first step after it or by a switch. Its count is sent within
20 cycles of the later of that closing step and the end of the run's last
slice. An answer that includes it belongs to an element whose first step comes
at least 24 steps after the closing step, so this count is not waited for
either. With each request the engine sends the number of counts of the
program, since the program's switch message, that the answer must include
(modulo 256). The rate controller keeps counts that arrived early in a queue
of 16, and applies them in order until it has applied that number, before it
answers. The 24-step distance covers the count's latency of at most 20 cycles
and the rate controller's own two cycles, since a step takes at least one
cycle, so the rate controller never waits in normal operation.

A switch message is sent when the engine begins a chunk whose program differs
from that of the last chunk it began; table write chunks do not count. Every
count of the old program is sent before it, and the rate controller applies
every queued count before it saves the old program's excess. The answers, and
therefore the output of every PID, depend only on the input and the register
settings. The order of counts relative to requests on the port depends on
timing; counts keep their order, requests keep theirs, and a switch follows
every message of the old program.

Queue sizes
~~~~~~~~~~~

For each engine the rate controller keeps a queue of 16 counts and a queue of
8 requests and switches. The port has no handshake, so neither queue may
fill, and the sizes follow from the engine's pipeline.

An engine asks for an offset as an element leaves stage 2 and takes the
answer in stage 4, at the element's first coefficient or at the start of the
next element, and stage 4 waits for an answer that has not come. A request is
therefore open only while its element's start is in stage 3 or 4, or while
stage 4 holds its answer back for the first coefficient, so at most 3
requests of an engine are open at once.

The engine sends a switch only with its pipeline empty, so every earlier
request has been answered when the switch arrives, and the queue then holds
switches alone. A second switch can wait behind the first only if the program
between them made no request, and such a switch has at most the one count of a
copied run to apply. The engine's switch states (a save takes four cycles, the
other states at least one each) put at least 17 cycles between two switch
messages of one engine. A switch with at most one count takes 8 cycles of its
own and waits for at most one switch of the other engine, 15 cycles in all
without context memory waits, so switches that wait behind each other drain.
The context memory waits come from the dispatcher, which makes two writes and
three reads for each input at a packet boundary and one read for each program
that it flushes, and a packet takes at least 376 cycles to parse. With one
flush on each input the waits add up to at most 12 cycles while the first
switch is served, which then completes within 2 x 10 + 11 + 12 = 43 cycles
(its counts, one switch of the other engine, its own accesses). Two more
switches can arrive meanwhile, and each later one completes within 15 cycles
of the one before. At most 3 switches and the 3 open requests of the newest
program are queued, 6 of the 8 entries.

Counts are applied when a request or a switch needs them. A copied slice takes
no step and makes no request, and every copied slice between two steps joins
one run with one count. Every count has at least three steps of its own, a
macroblock its own and a copied run the slice_start_code,
quantiser_scale_code and extra_bit_slice steps of the decoded slice before it.
At most 8 counts therefore end within 24 steps, which also bounds the
engine's queue of unit ends (8 entries, asserted never to overflow). A count
waiting in the queue belongs to a unit that ended within 24 steps of the first
step of the last answered element, to that element, to the element after it,
or to the one copied run that can follow them, at most 11 in all. When a
switch arrives, the old program has been answered to its last request, so at
most 10 of its counts wait. While a switch waits, stage 4 holds the new
program's first macroblock until the first answer, so the new program sends
at most the count of one copied run. With at most 3 switches waiting, the
queue therefore holds at most 13 of its 16 counts.

An assertion in ``rate_control`` fails when a message meets a full queue. With
the queues cut to 2 counts and to 1 request or switch, the chip testbench
stops on them in its runs ``beyond`` and ``basic``. At their real sizes,
counters added to a copy of ``rate_control`` find at most 6 counts and 2
requests and switches queued, and a switch at most 18 cycles at the head of
its queue, over the twelve runs of the chip testbench.

Copying slices
--------------

A slice is copied unchanged, at 32 bits a cycle, when the program's
transrating enable (configuration bit 0) is clear at the slice start, when the
program has no sequence header since initialization, or when the engine is in
copy mode. The engine enters copy mode at a slice start when its queue holds
more than 640 words and both its own rings and the packet FIFO have room (see
``ring_congested``), and leaves it at a slice start when the queue holds fewer
than 384 words or either is congested. A ring has room while it has 16 free
words. A copied slice is counted with Bin equal to Bout, the bits of its region
from the slice start code on, so its count is never negative, and it makes no
request. Copied slices with no step between them form a run, which sends one
count, the sum of theirs held to at most 2^25 - 1. The limit changes no answer,
because counts that are never negative saturate the excess alike whether they
are added one by one or together, and any sum from 2^24 up saturates it.

Dispatcher rules
----------------

For each packet of an enabled program the dispatcher sends, in order: a break
chunk when one is pending, a PCR chunk when the adaptation field carries a
PCR, a PES start chunk when payload_unit_start_indicator is set, then the
chunks of the elementary stream. A packet of the PID and input in use with
transport_error_indicator set is checked first: it is dropped and never
applies a pending program table change. Continuity is checked on packets with
payload only, and any counter other than the last plus one sends a break (the
packet is still used). A packet cut short by an early start keeps the chunks
already sent, the data chunk that it was filling included, and is followed by
a break; a pass-through packet cut short is dropped. A PES header or PCR that
did not arrive whole is lost data, so no PES start or PCR goes out for it. Its
chunk is closed as a discard chunk, and the break follows at once, so the
slice before it is whole up to the break. A packet with a lost sync byte is
dropped, and bytes are ignored until the next start. While a program's
resynchronize flag is set, packets of the PID and input in use without
payload_unit_start_indicator are dropped. A new PID or input is taken only by
the packet that applies the entry, and until then its packets pass through
unchanged. A PES header that does not fit in its packet is not supported.

Breaks
------

The dispatcher sends a break chunk before the next chunk of a program when a
packet of that program was dropped for lack of credit, when a packet of the
program arrived with transport_error_indicator set (the packet itself is
dropped), or when its continuity counter skipped. On a break, and when the
decoder meets a bit pattern that matches no code, the engine ends the current
output slice at the next byte boundary, discards the program's data up to its
next region start, and writes a break record into the ring. A break drops the
bytes held for a start code. ``ts_mux`` then
skips one continuity counter value on that PID, so that the loss stays
visible downstream.

A break keeps the picture parameters and matrices that the program's current
region had extracted whole before the loss, and they are sent when that
region ends. The rest of a header that the loss cuts is not parsed, so the
engine keeps the values that its missing fields and matrices would have
replaced. A sequence header counts as seen from its load flags. Weights that
the program has not received since its initialization are free, and so are
the levels and bit counts that they give.

Output rings
------------

Each program's ring holds records. A record is a header word and the words
that follow it.

.. list-table:: Ring record header
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - kind: 0 data, 1 PES start, 2 PCR, 3 break, 4 initialize, 5 flush
   * - 27:8
     - zero
   * - 7:0
     - byte count of the payload that follows (0 to 32)

A data record holds elementary stream bytes. A PES start record holds the PES
header bytes and marks where an output PES packet begins. A PCR record holds
the three words of the PCR chunk. Break, initialize and flush records have no
payload.

Records are made as follows:

* A chunk of kind copy start, continuation of a copied region, or PES start
  becomes records of 32 bytes, the last one shorter, and no record spans two
  chunks. The first record of a PES start chunk has kind PES start, the
  others kind data.
* A decoded slice becomes data records of exactly 32 bytes as its output
  grows, across chunks and program switches (the open record stays in the
  ring, and only the packer's partial word is saved in the context). At the
  slice end the output is padded with zero bits to a byte boundary and the
  remaining bytes, if any, form a shorter record.
* A copied slice goes through the packer like a decoded one, into records of
  exactly 32 bytes across chunks, so copy mode changes no record.
* A PES start or PCR chunk of a program whose slice is open closes the open
  record at its whole bytes (the packer keeps the remaining bits), and the
  slice goes on after the PES start or PCR record. Every PES start record
  therefore has data_alignment_indicator cleared in its header, while
  pass-through packets keep theirs.
* A slice ends at a new region start of its program, at a break or at an
  illegal code, in addition to the 23 zero bits. A break then writes a break
  record after the slice's last record.
* A chunk with the initialize mark writes an initialize record before any
  record of its own. A flush chunk writes a flush record, and a PCR chunk a
  PCR record of 12 bytes. Picture parameter, matrix and table write chunks
  write no record.

No record carries more than 32 bytes, so a record takes at most nine words;
longer data and PES headers are split into several records, the later ones of
kind data. Output packets
--------------

``ts_mux`` makes each program's output packets from its records alone, so
that their bytes do not depend on timing:

* Payload is the bytes of data and PES start records, in order. A packet takes
  up to 184 bytes, or 176 when it carries a PCR.
* A PES start record ends the packet before it if that packet already has
  payload, and its bytes begin a packet with payload_unit_start_indicator
  set. A PCR record does the same, and the PCR goes into the adaptation field
  of the packet that it begins. A PCR record followed by a PES start record
  makes one packet with both.
* A PCR with no payload before the next closing record becomes a packet with
  only an adaptation field, whose continuity counter repeats that of the last
  packet with payload, also when a break has come since.
* Break, initialize and flush records end the packet before them. At the head
  of a packet they are consumed without making a packet. One or more breaks
  between two packets make the next packet's continuity counter skip exactly
  one value; an initialize restarts it at zero.
* A program's ring is open from its initialize record to its flush record or
  its engine's reset. An initialize record waits while the program's ring on
  the other engine is open, so that a program moved to the other input sends
  the old ring's last packet first.
* A packet also ends when 48 ring words have been read for it.
* A packet that ends with fewer payload bytes than it can take is filled with
  adaptation field stuffing (0xFF).

The 48-word bound costs output rate. Slice data comes in records of 32 bytes
and one header word, so 48 words hold 42 or 43 payload words, and a video
packet carries at most 172 of its 184 payload bytes (168 where the packet
starts at a record header). A program's video then takes 184/172 = 1.070 to
184/168 = 1.095 times the packets that full packets would need, that is 7.0%
to 9.5% more output rate for the same elementary stream. The rate controller
weighs a macroblock's output bits against its input bits, not packets, so the
ratio that the host sets (section Rate control) must leave this overhead
free.

The engine publishes a record only when it is whole, with a commit
of its length to ``ts_mux``. ``ts_mux`` reads records, and releases their words
once read. It starts an output packet of a program only when at least 48
committed words are unread or a closing record (PES start, PCR, break, flush,
initialize) is committed, so that it never waits inside a packet. The engine
can always reach that point, because its open record needs at most nine of
the ring's 64 words.

Packet FIFO
-----------

The packet FIFO is the 1024x32 SRAM ``u_packet_fifo``, holding 21 slots of 48
words. Words 0 to 46 hold the 188 packet bytes, and word 47 holds a PCR flag
(bit 31) and the arrival time of the packet's sync byte in periods of
``ts_out_clk`` (bits 30 to 0). Slots come from a free list.
A slot is queued for sending when its last byte is written, so packets leave in
completion order. Six slots are reserved for pass-through packets: ``ts_mux``
takes a slot only while more than six are free. The reservation covers a burst
of pass-through packets on both inputs for the time that ``ts_output`` needs
to send three packets. The dispatcher also holds one slot in reserve for
quantiser matrix loads, so ``ts_mux`` fills at most 14 slots (interface
specification, section Shared resources).

A packet cut short by an early start, a lost sync byte or a soft reset frees
its slot. A soft reset frees only the input's slots that are still being
filled; queued packets leave normally.

Context memory
--------------

The 256x48 context memory ``u_contexts`` holds 16 words for each program, at
word addresses 16p to 16p+15. Word 0 is the host configuration word. Words 1
and 2 hold the parse state that the dispatcher keeps for the program on input
A, and words 3 and 4 the state for input B, so that the flush of a program
that moved to the other input never reads what the new input saved. Word 6
holds the rate controller's excess, and words 7 and 8 the continuity counter
of the program's packets from engine 0 and from engine 1. An initialize record
restarts the counter and loads the ring's PID from the entry in use. Each
ring's PID, read pointer and split record stay in registers of ``ts_mux``: the
PID because a ring's last packets leave after the dispatcher has applied the
next entry, and all three so that no write to a context word can put a ring
out of step with its engine or send its packets on another PID. The remaining
words are unused.

One port serves five clients at fixed priorities: the dispatcher's parsers of
input A and of input B, the rate controller, the multiplexer and the host. The
dispatcher reads and writes a program's words only at packet boundaries. The
outcome of requests that meet, and the longest waits, are given in the
interface specification (doc/interface.rst, section Shared resources).

Slice engine
------------

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - fetch
     -
     - input buffer read, registered beside the macro, into a four-word
       prefetch queue and a 96-bit byte buffer, so that the two-cycle SRAM
       read leaves no refill bubble at 32 bits a cycle
   * - decode
     - 1
     - 32-bit window by barrel shift, every VLC table matched at once, length
       selected by the syntax state, bit pointer advanced. This loop closes
       in one cycle, as in the single-code-per-clock decoder of
       'Development of a VLSI chip for video decoding conforming to MPEG-2',
       section 4.1
   * - requantize
     - 2 to 9
     - weighting matrix address and read, reconstruction, quantization at the
       new scale, zero detection and run merging
   * - encode
     - 10 to 12
     - code table read, escape and end-of-block codes, header elements
       re-encoded or copied, bit counts
   * - pack
     - 13 to 14
     - 32-bit packer with a 64-bit accumulator, records into the ring. A
       completed word stays in the accumulator's upper half for the next
       cycle, in which stage 14 writes it, so the accumulate loop ends at the
       accumulator and closes in one cycle

A code's re-encoded form reaches the packer at most 16 cycles after it
entered the decoder, and each macroblock's count leaves the engine at most 20
cycles after its last step. The decoder never waits for the rate controller
in normal operation, because the answers it needs were asked for 24 steps
earlier.

Program switch
~~~~~~~~~~~~~~

When the next chunk belongs to another program, the engine drains the
pipeline, sends the old program's pending counts, saves its eight context
words (remaining bits, syntax state, picture parameters, scale codes, the open
macroblock's quant flag, step count and the packer's partial word) into the
input buffer, and loads the new program's. The switch takes at most 32 cycles
of its own. Chunk writes go to the input buffer first, and every cycle in
which one holds it lengthens the switch by a cycle. A pair of matrix chunks
writes 34 words in a row, other payload words come at most one every 8 cycles,
since the two inputs share one byte a cycle, and at most two chunk closes fall
in one switch, so a switch takes at most 74 cycles besides pipeline stalls. A
chunk with the initialize mark loads initial values instead of the saved
words.

Reset
~~~~~

The top releases the engine's ``rst_n`` on the core clock. Each unit of the
engine (the port registers, fetch, chunk controller, decoder, requantizer,
encoder, packer and rate port) takes its reset from a register of its own,
which ``rst_n`` clears at once and which is set on the first clock edge after
``rst_n`` rises. Every unit thus leaves reset one cycle after ``rst_n``, and
the port registers ignore the cycle in which ``rst_n`` rises. The release
reaches each unit's registers from its reset register within one cycle, and
in operation ``rst_n`` itself reaches only the eight reset registers. In test
mode ``rst_n`` resets every unit directly, so that scan controls it.

Capacity
~~~~~~~~

At the full input rate of 27 Mbyte/s, 143,600 packets a second bring up to
211 Mbit/s of payload, so an engine has 108/211 = 0.511 cycles for each
payload bit. It spends one cycle a step and 32 cycles a chunk switch. At the
design point (coefficient codes of 3 bits on average, macroblocks of at least
240 bits with about 20 other steps each, one switch for each packet of 1,472
payload bits) that is 0.333 + 20/240 + 32/1472 = 0.44 cycles a bit, 14%
under the budget. Small macroblocks of 60 bits and 20 codes need 20 + 1.3
cycles against 30.7 available, so they keep up as well. A stream beyond that
(many escapes or very short codes at full rate) fills the queue, and the
engine then copies whole slices until it drains, as described under Copying
slices.

The queue of 896 words holds 136 us of full-rate input. The dispatcher drops
a packet when fewer than 96 words are free, that is above 800 words. The
copy marks of 640 and 384 words leave 160 words, about 24 us of input,
between the high mark and the first drop, in which the engine finishes the
slice that it is decoding.

Errors and overflows
--------------------

.. list-table::
   :header-rows: 1

   * - event
     - action
     - seen by the host
   * - sync byte not 0x47 at a packet start
     - packet dropped
     - ``IRQ_STATUS`` bit 2/3
   * - packet start before 188 bytes
     - the short packet is dropped, its slot freed, a break for a program
     - bit 2/3
   * - input FIFO full
     - byte lost, its packet dropped as cut short
     - bit 6/7
   * - engine queue without 96 credits at a packet start
     - packet dropped, break chunk later
     - bit 0/1, drop counter
   * - no free slot for a pass-through packet
     - packet dropped
     - bit 0/1, drop counter
   * - continuity gap or transport_error_indicator on a program
     - break chunk (a packet with the error indicator is dropped)
     - bit 4/5, set when the break chunk is sent
   * - bit pattern that matches no code
     - break inside the engine
     - none
   * - ring full
     - the engine waits, its queue fills
     - none
   * - second code table write while one is pending
     - write lost
     - bit 8

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``core_clk``
     - pin ``core_clk``
     - 9.259 ns
     - mode func. The core domain has no falling-edge registers, because the
       input pad can skew the duty cycle by about 1 ns
   * - ``ts_a_clk``, ``ts_b_clk``
     - pins
     - 37.037 ns
     - asynchronous to every other clock; may run slower or stop
   * - ``spi_sclk``
     - pin
     - 40 ns
     - asynchronous; runs only inside frames
   * - ``ts_out_clk``
     - ``core_clk`` divided by 4, generated on the output of the
       ``clock_mux`` that follows the divider register in ``ts_output``
     - 37.037 ns
     - clocks the stream output registers
   * - ``ts_out_pin``
     - ``ts_out_clk`` inverted, generated on the output pin ``ts_out_clk``
     - 37.037 ns
     - the forwarded clock. Its falling edge is the rising edge of
       ``ts_out_clk``
   * - ``scan_clk``
     - pin ``core_clk``
     - 40 ns
     - mode shift; ``test_mode`` selects it for every domain through
       ``clock_mux``

The stream output registers (``ts_out_data``, ``ts_out_valid`` and
``ts_out_start``) are the only registers on ``ts_out_clk``. Core registers
stage each byte in the cycle in which it is chosen, and ``ts_out_clk`` rises
one core cycle later, when none of the registers that the output registers
sample changes. The pin ``ts_out_clk`` is driven from the same mux output
through an inverter, so every data change leaves on the edge that makes the pin
fall. The output budget is checked against that same edge, with a multicycle of
0 for setup and -1 for hold, and an assertion in ``ts_output`` checks in every
bench run that the output pins change only as the pin ``ts_out_clk`` falls. In
test mode the mux passes ``core_clk``, and the output registers shift with the
rest of the top.

Crossings use two-stage synchronizers (``sync_cell``): the Gray-coded pointers
of the input FIFOs, a toggle on every edge of each byte clock, the SPI request
toggle and response handshake, the soft resets into the byte-clock domains,
and the reset releases.
Each input keeps the core time of the last two byte clock edges that its
toggle shows. A sync byte is written into the FIFO on the edge after the one
that sampled it, and that edge's toggle and the FIFO's write pointer reach the
core within a cycle of each other, while the next edge comes at least four
core cycles later. One cycle after the sync byte becomes visible at the
FIFO's read side, its sampling edge is therefore the newer of the two stored
edges if the writing edge shows in that cycle, and the older one otherwise.
That edge's time is the packet's arrival, however long the byte then waits to
be read.
The SPI request words change only on the SCLK rising edge that flips the
request toggle. The answer word is loaded in the core cycle in which the answer
toggle changes, and the SPI side takes it only after that toggle has passed
both synchronizer stages (bit 31 of a read's first word on a falling edge, the
other bits on the next rising edge). The rising edge that takes the last bits
of a word also flips the request toggle for the next one, so the answer word
changes again at the earliest five core cycles after it.

The scan chains' lockup latches open on the falling edge of the clock that
launches into them and act in mode shift only. The SPI slave's MISO register
is the one falling-edge register that serves a function. The skew of every
clock tree is bounded by the setup uncertainty, 0.3 ns at the slow corner. For
a clock from a pad it is measured from the pad's core-side pin, each edge from
its own arrival there, because the pad's duty-cycle skew is no skew between
the tree's sinks. Insertion delay is measured from the pin.

Modes and test
--------------

The modes are ``func`` and ``shift`` (scan shift at 25 MHz on ``scan_clk``).
Every register is scanned. There are four chains, each a segment of the top
followed by a segment of one engine: engine k carries chains 2k and 2k+1 on
its ``scan_in[1:0]`` and ``scan_out[1:0]``. Clock gates use the
``clock_gate`` wrapper around sg13g2_slgcp_1, with its test enable on
``scan_en``. In test mode every domain runs on ``core_clk`` and every reset
comes from ``rst_n`` directly.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - top module
     - contents
     - cells
   * - ``similaun_tr``
     - ``similaun_tr``
     - pads, ``similaun_core`` with the shared units, ``u_contexts``,
       ``u_packet_fifo``, and ``u_engine0`` (input A) and ``u_engine1``
       (input B)
     - 35,396 own
   * - ``slice_engine``
     - ``slice_engine``
     - one engine with its four SRAMs
     - 21,256

The counts are those of the synthesized netlists of the frozen RTL, with the
SRAMs, pads and engines as single cells (runs/synthesis.rst has the first
synthesis). The chip holds 77,908 cells, where the first estimate was 32,000.

Outline at RTL freeze
---------------------

The outline follows from a starting utilization of 52% of the L, counting the
standard cells and SRAMs of both levels at the start of placement, that is in
the databases after scan replacement and the power grid (``4_pdn.odb``) of
the frozen RTL. The engine is counted twice.

.. list-table::
   :header-rows: 1

   * - item
     - cells
     - area (um2)
   * - standard cells of one engine
     - 22,564
     - 348,319
   * - SRAMs of one engine (three 1024x32, one 512x32)
     - 4
     - 500,268
   * - standard cells of the top's own logic
     - 33,569
     - 612,699
   * - SRAMs of the top (1024x32, 256x48)
     - 2
     - 211,033
   * - total, both engines
     -
     - 2,520,907

At 52% the L covers 4,847,898 um2. The L is five sixths of its square box, so
the box covers 5,817,477 um2 and its side is 2,411.95 um, which is rounded up
to 2,412 um. With the 350 um from the box to the die's edge on every side
(doc/floorplan.rst, section Outline), the die is 3,112 um square, and the L
starts at 51.99%. The notch is the box's east half above two thirds of its
height. The layouts made before the freeze use a box of 2,410 um, where the L
starts at 52.08%; the next layout of the chip is made on the frozen outline.

The specification gives the starting utilization to two figures, so the
utilization check accepts a start that rounds to 52%, from 51.5% up to but
not including 52.5%. The outline stays as frozen while cells are added after
the freeze. The stream output's eleven pad drivers, placed beside the east
pads after the freeze, took the start from 51.99% to 52.01% (run top_rows).
One percent of the L is 48,479 um2, the area of about 760 scan flip-flops, which
bounds what later register stages may add before the outline would have to
change.
