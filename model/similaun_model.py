from collections import deque

from es_parser import (KIND_BREAK, KIND_FLUSH, KIND_PCR, KIND_PES_START, ProgramParser, chunk_header,
                       pack_words, table_write_chunk)
from slice_engine_model import (RECORD_BREAK, RECORD_DATA, RECORD_FLUSH, RECORD_INITIALIZE, RECORD_PCR,
                                RECORD_PES_START, RateControl, SliceEngine)
from ts_stream import NULL_PID, PACKET_BYTES, PAYLOAD_BYTES, START_FLAG, SYNC_BYTE, VALID_FLAG

CHIP_ID = 0x53545201
PROGRAMS = 16

REGISTER_ID = 0x0000
REGISTER_CONTROL = 0x0001
REGISTER_IRQ_STATUS = 0x0002
REGISTER_IRQ_ENABLE = 0x0003
REGISTER_DROP_COUNT_A = 0x0004
REGISTER_DROP_COUNT_B = 0x0005
REGISTER_STATUS = 0x0006
REGISTER_PROGRAM = 0x0010
REGISTER_CONFIG = 0x0020
REGISTER_CONTEXT = 0x1000
REGISTER_CODE_TABLE0 = 0x2000
REGISTER_CODE_TABLE1 = 0x2400
REGISTER_CODE_TABLE_BOTH = 0x2800

PROGRAM_ENABLE = 1 << 31
PROGRAM_INPUT = 1 << 30
PROGRAM_RESYNCHRONIZE = 1 << 29
PROGRAM_PID = 0x1FFF
CONFIG_MASK = 0x7FFF

IRQ_SYNC_LOST = 0x004
IRQ_BREAK = 0x010

PACKET_RING_WORDS = 48
ARRIVAL_MASK = 0x7FFFFFFF


def split_packets(lines):
    """Packets of one input as (first line, last line, bytes, state); state is whole, cut,
    bad_sync or unfinished."""
    packet = None
    first = 0
    last = 0
    for index, line in enumerate(lines):
        if not line & VALID_FLAG:
            continue
        byte = line & 0xFF
        if line & START_FLAG:
            if packet is not None:
                yield first, last, bytes(packet), 'cut'
            packet = None
            if byte != SYNC_BYTE:
                yield index, index, bytes([byte]), 'bad_sync'
                continue
            packet = bytearray([byte])
            first = last = index
            continue
        if packet is None:
            continue
        packet.append(byte)
        last = index
        if len(packet) == PACKET_BYTES:
            yield first, last, bytes(packet), 'whole'
            packet = None
    if packet is not None:
        yield first, last, bytes(packet), 'unfinished'


def pcr_offset(packet):
    """Offset of the PCR in a packet whose adaptation field carries one, else None."""
    if len(packet) >= 12 and packet[3] & 0x20 and packet[4] >= 7 and packet[5] & 0x10:
        return 6
    return None


def expect_bytes(packet):
    """Packet bytes with the compare flag, cleared on the PCR that the chip restamps."""
    offset = pcr_offset(packet)
    flags = [0x100] * len(packet)
    if offset is not None:
        for index in range(offset, offset + 6):
            flags[index] = 0
    return [flag | byte for flag, byte in zip(flags, packet)]


class Entry:
    __slots__ = ('enable', 'input', 'pid')

    def __init__(self, enable=False, input=0, pid=0):
        self.enable = enable
        self.input = input
        self.pid = pid

    def word(self):
        return (PROGRAM_ENABLE if self.enable else 0) | (PROGRAM_INPUT if self.input else 0) | self.pid

    def matches(self, input, pid):
        return self.enable and self.input == input and self.pid == pid

    def same(self, other):
        return self.word() == other.word()


class Program:
    def __init__(self):
        self.current = Entry()
        self.pending = Entry()
        self.resynchronize = False
        self.config = 0
        self.parser = None
        self.continuity = None
        self.break_pending = False
        self.initialize_pending = False


class MuxProgram:
    """ts_mux state of one program: unread committed records and the output counter."""

    def __init__(self):
        self.records = deque()
        self.consumed = 0
        self.continuity = 0
        self.skipped = False
        self.pid = None
        self.pids = deque()
        self.arrival = None
        self.arrivals = []

    def reset(self):
        self.records.clear()
        self.consumed = 0
        self.continuity = 0
        self.skipped = False
        self.pids.clear()

    def add(self, kind, data):
        self.records.append((kind, bytes(data)))

    def packets(self):
        """Every output packet that the committed records determine, in order. The arrival word of
        each, or None for a packet without a PCR, goes to arrivals."""
        packets = []
        self.arrivals = []
        while True:
            packet = self._next_packet()
            if packet is None:
                return packets
            if packet:
                packets.append(packet)
                self.arrivals.append(self.arrival)

    def _head_markers(self):
        while self.records and self.consumed == 0:
            kind = self.records[0][0]
            # several breaks between two packets with payload skip one counter value only
            if kind == RECORD_BREAK:
                if not self.skipped:
                    self.continuity = (self.continuity + 1) & 0xF
                self.skipped = True
            elif kind == RECORD_INITIALIZE:
                self.continuity = 0
                self.skipped = False
                if self.pids:
                    self.pid = self.pids.popleft()
            elif kind != RECORD_FLUSH:
                return
            self.records.popleft()

    def _next_packet(self):
        self._head_markers()
        if not self.records:
            return None

        # offset counts the words of a record already read, its header word included
        record = 0
        offset = self.consumed
        used = 0
        payload = bytearray()
        pcr = None
        unit_start = False
        while used < PACKET_RING_WORDS:
            if record == len(self.records):
                return None
            kind, data = self.records[record]
            words = 1 + (len(data) + 3) // 4
            if offset == 0:
                if kind == RECORD_PCR and not payload and pcr is None:
                    pcr = data
                    used += words
                    record += 1
                    continue
                if kind == RECORD_PES_START and not payload:
                    unit_start = True
                elif kind != RECORD_DATA:
                    break
            else:
                payload += data[4 * (offset - 1):4 * offset]
            used += 1
            offset += 1
            if offset == words:
                record += 1
                offset = 0

        for _ in range(record):
            self.records.popleft()
        self.consumed = offset
        if not payload and pcr is None:
            return []
        self.arrival = int.from_bytes(pcr[8:12], 'big') if pcr is not None else None
        return self._build(payload, pcr, unit_start)

    def _build(self, payload, pcr, unit_start):
        space = PAYLOAD_BYTES - len(payload)
        adaptation = []
        if pcr is not None:
            base = int.from_bytes(pcr[:4], 'big') << 1 | pcr[4] >> 7
            extension = int.from_bytes(pcr[4:8], 'big') >> 16 & 0x1FF
            field = [base >> 25 & 0xFF, base >> 17 & 0xFF, base >> 9 & 0xFF, base >> 1 & 0xFF,
                     (base & 1) << 7 | 0x7E | extension >> 8, extension & 0xFF]
            adaptation = [space - 1, 0x10] + field + [0xFF] * (space - 8)
        elif space == 1:
            adaptation = [0]
        elif space > 1:
            adaptation = [space - 1, 0x00] + [0xFF] * (space - 2)

        # an adaptation-only packet repeats the counter of the packet before it, also after a break,
        # whose skip shows on the next packet with payload (ISO/IEC 13818-1, 2.4.3.3)
        if payload:
            continuity = self.continuity
            self.continuity = (self.continuity + 1) & 0xF
            self.skipped = False
        else:
            continuity = (self.continuity - 1 - int(self.skipped)) & 0xF
        control = (2 if adaptation else 0) | (1 if payload else 0)
        pid = self.pid or 0
        header = [SYNC_BYTE, (0x40 if unit_start else 0) | pid >> 8, pid & 0xFF, control << 4 | continuity]
        packet = bytes(header + adaptation) + bytes(payload)
        assert len(packet) == PACKET_BYTES
        return packet


class SimilaunModel:
    """The chip from its pins: register writes and reads, both inputs, the output packets of every PID.

    copy_mode is handed to the slice engines, or a pair of them, one for each input."""

    parser_class = ProgramParser

    def __init__(self, copy_mode=None, rate_control=None):
        self.copy_mode = copy_mode
        self.programs = [Program() for _ in range(PROGRAMS)]
        self.mux = [MuxProgram() for _ in range(PROGRAMS)]
        self.control = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.code_tables = [[0] * 1024, [0] * 1024]
        self.rate_control = rate_control or RateControl()
        self.engines = [self._new_engine(0), self._new_engine(1)]
        self.chunks = [[], []]
        self.taken = [0, 0]
        self.output = {}
        self.arrivals = {}
        self.timeline = []
        self.now = 0
        self.arrival = 0
        self.input = 0

    def _new_engine(self, input):
        copy_mode = self.copy_mode[input] if isinstance(self.copy_mode, tuple) else self.copy_mode
        return SliceEngine(rate_control=self.rate_control, slot=input, copy_mode=copy_mode)

    # host registers

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REGISTER_CONTROL:
            for input in (0, 1):
                if data >> input & 1 and not self.control >> input & 1:
                    self._soft_reset(input)
            self.control = data & 3
        elif address == REGISTER_IRQ_STATUS:
            self.irq_status &= ~data
        elif address == REGISTER_IRQ_ENABLE:
            self.irq_enable = data & 0x1FF
        elif REGISTER_PROGRAM <= address < REGISTER_PROGRAM + PROGRAMS:
            self._program_write(address - REGISTER_PROGRAM, data)
        elif REGISTER_CONFIG <= address < REGISTER_CONFIG + PROGRAMS:
            self.programs[address - REGISTER_CONFIG].config = data & CONFIG_MASK
        elif REGISTER_CODE_TABLE0 <= address < REGISTER_CODE_TABLE_BOTH + 1024:
            window = (address - REGISTER_CODE_TABLE0) >> 10
            table_address = address & 0x3FF
            for engine in ((0,), (1,), (0, 1))[window]:
                self.code_tables[engine][table_address] = data
                self._send(engine, *table_write_chunk(table_address, data))

    def read(self, address):
        if address == REGISTER_ID:
            return CHIP_ID
        if address == REGISTER_CONTROL:
            return self.control
        if address == REGISTER_IRQ_STATUS:
            return self.irq_status
        if address == REGISTER_IRQ_ENABLE:
            return self.irq_enable
        if address in (REGISTER_DROP_COUNT_A, REGISTER_DROP_COUNT_B, REGISTER_STATUS):
            return 0
        if REGISTER_PROGRAM <= address < REGISTER_PROGRAM + PROGRAMS:
            program = self.programs[address - REGISTER_PROGRAM]
            return program.pending.word() | (PROGRAM_RESYNCHRONIZE if program.resynchronize else 0)
        if REGISTER_CONFIG <= address < REGISTER_CONFIG + PROGRAMS:
            return self.programs[address - REGISTER_CONFIG].config
        if REGISTER_CONTEXT <= address < REGISTER_CONTEXT + 512:
            word = address - REGISTER_CONTEXT
            if word % 32 == 0:
                return self.programs[word // 32].config
            if word % 32 == 1:
                return 0
            raise ValueError('context word %d holds saved state that the model does not keep' % (word // 2))
        if REGISTER_CODE_TABLE0 <= address < REGISTER_CODE_TABLE_BOTH:
            return self.code_tables[(address - REGISTER_CODE_TABLE0) >> 10][address & 0x3FF]
        return 0

    def _program_write(self, index, data):
        program = self.programs[index]
        entry = Entry(bool(data & PROGRAM_ENABLE), int(bool(data & PROGRAM_INPUT)), data & PROGRAM_PID)
        if entry.enable and (not program.pending.enable or program.pending.pid != entry.pid
                             or program.pending.input != entry.input):
            program.resynchronize = True
        program.pending = entry

    def _soft_reset(self, input):
        self.engines[input] = self._new_engine(input)
        self.taken[input] = 0
        self.code_tables[input] = [0] * 1024
        for index, program in enumerate(self.programs):
            if program.current.enable and program.current.input == input:
                program.resynchronize = True
                program.parser = None
                self.mux[index].reset()

    # dispatcher

    def _send(self, input, header, payload):
        engine = self.engines[input]
        self.chunks[input].append((header, list(payload)))
        engine.process(header, list(payload))
        records = engine.records[self.taken[input]:]
        self.taken[input] = len(engine.records)
        for program, kind, data in records:
            mux = self.mux[program]
            mux.add(kind, data)
            for packet, arrival in zip(mux.packets(), mux.arrivals):
                if arrival is not None:
                    self._arrival(mux.pid, input, arrival)
                self.output.setdefault(mux.pid, []).append(packet)
                self.timeline.append((self.now, mux.pid))

    def _send_program(self, index, header_kind, count, payload):
        program = self.programs[index]
        header = chunk_header(header_kind, index, count, program.config, program.initialize_pending)
        program.initialize_pending = False
        self._send(program.current.input, header, payload)

    def _send_parsed(self, index, chunks):
        program = self.programs[index]
        for header, payload in chunks:
            if program.initialize_pending:
                header |= 0x8000
                program.initialize_pending = False
            self._send(program.current.input, header, payload)

    def _match(self, input, pid, unit_start, error):
        """The program that takes the packet, 'drop' for a program waiting to resynchronize, or None."""
        for index, program in enumerate(self.programs):
            current = program.current.matches(input, pid)
            changing = program.resynchronize or not program.current.same(program.pending)
            if not changing:
                if current:
                    return index
                continue
            pending = program.pending.matches(input, pid)
            if (current or pending) and unit_start and not error:
                self._apply(index)
                if program.current.matches(input, pid):
                    return index
                return None
            if current:
                return 'drop' if program.resynchronize else index
        return None

    def _apply(self, index):
        program = self.programs[index]
        if program.current.enable:
            if program.parser is not None:
                self._send_parsed(index, program.parser.flush_held(program.config))
            self._send(program.current.input, chunk_header(KIND_FLUSH, index, 0, program.config), [])
        program.current = Entry(program.pending.enable, program.pending.input, program.pending.pid)
        program.resynchronize = False
        if program.current.enable:
            program.parser = self.parser_class(index)
            program.continuity = None
            program.break_pending = False
            program.initialize_pending = True
            self.mux[index].pids.append(program.current.pid)

    def _arrival(self, pid, input, arrival):
        """Arrival word of the next output packet of pid, which carries a PCR."""
        self.arrivals.setdefault(pid, []).append((len(self.output.get(pid, [])), input, arrival))

    def _pass_through(self, packet):
        pid = (packet[1] & 0x1F) << 8 | packet[2]
        if pcr_offset(packet) is not None:
            self._arrival(pid, self.input, self.arrival)
        self.output.setdefault(pid, []).append(packet)
        self.timeline.append((self.now, pid))

    def packet(self, input, packet, state):
        if state == 'bad_sync':
            self.irq_status |= IRQ_SYNC_LOST << input
            return
        if state == 'cut':
            self.irq_status |= IRQ_SYNC_LOST << input
        if len(packet) < 4 or state == 'unfinished':
            return
        pid = (packet[1] & 0x1F) << 8 | packet[2]
        error = bool(packet[1] & 0x80)
        unit_start = bool(packet[1] & 0x40)
        if pid == NULL_PID:
            return
        index = self._match(input, pid, unit_start, error)
        if index == 'drop':
            return
        if index is None:
            if state == 'whole':
                self._pass_through(packet)
            return
        self._program_packet(index, input, packet, state == 'whole', unit_start, error)

    def _program_packet(self, index, input, packet, whole, unit_start, error):
        program = self.programs[index]
        if error:
            program.break_pending = True
            return

        control = packet[3] >> 4 & 3
        has_payload = bool(control & 1)
        if has_payload:
            continuity = packet[3] & 0xF
            if program.continuity is not None and continuity != (program.continuity + 1) & 0xF:
                program.break_pending = True
            program.continuity = continuity

        position = 4
        pcr = None
        if control & 2:
            position = 5 + packet[4]
            offset = pcr_offset(packet)
            if offset is not None:
                pcr = packet[offset:offset + 6]
        if program.break_pending:
            program.parser.discontinuity()
            self._send_program(index, KIND_BREAK, 0, [])
            self.irq_status |= IRQ_BREAK << input
            program.break_pending = False
        if has_payload and unit_start:
            self._send_parsed(index, program.parser.release_held(program.config))
        if pcr is not None and len(pcr) == 6:
            base = int.from_bytes(pcr[:5], 'big') >> 7
            extension = (pcr[4] & 1) << 8 | pcr[5]
            words = [base >> 1, (base & 1) << 31 | extension << 16, self.arrival]
            self._send_program(index, KIND_PCR, 12, words)

        if has_payload and unit_start and position < len(packet):
            header_length = 9 + packet[position + 8] if position + 8 < len(packet) else PAYLOAD_BYTES
            if whole and position + header_length > len(packet):
                raise ValueError('PES header of PID 0x%04x continues in the next packet' % program.current.pid)
            if position + header_length <= len(packet):
                header = bytearray(packet[position:position + header_length])
                header[4:6] = bytes(2)

                # data_alignment_indicator is cleared, because the last bytes of the slice before can
                # follow the header
                header[6] &= ~0x04
                self._send_program(index, KIND_PES_START, len(header), pack_words(header))

            # a header cut short by an early start is lost data, which the break marks
            position += header_length

        if has_payload and position < len(packet):
            self._send_parsed(index, program.parser.feed(packet[position:], program.config, False))
        if not whole:
            program.break_pending = True

    # whole runs

    def run(self, lines_a, lines_b, operations=()):
        """Runs both inputs from line 0; operations are (line, op, address, data) with op 1 write
        and 2 read, applied before the packets that start after that line. Returns the read data."""
        resets = self._reset_windows(operations)
        packets = []
        for input, lines in enumerate((lines_a, lines_b)):
            for first, last, data, state in split_packets(lines):
                if any(start <= last and first <= end for start, end in resets[input]):
                    continue
                packets.append((first, last, input, data, state))
        packets.sort(key=lambda item: (item[0], item[2]))

        pending = deque(sorted(operations, key=lambda item: item[0]))
        reads = []
        for first, last, input, data, state in packets:
            while pending and pending[0][0] <= first:
                reads.extend(self._operation(pending.popleft()))
            self.now = last
            self.input = input
            self.arrival = first & ARRIVAL_MASK
            self.packet(input, data, state)
        while pending:
            self.now = max(self.now, pending[0][0])
            reads.extend(self._operation(pending.popleft()))
        return reads

    def _operation(self, operation):
        line, op, address, data = operation
        if op == 1:
            self.write(address, data)
            return []
        return [self.read(address)]

    @staticmethod
    def _reset_windows(operations):
        windows = [[], []]
        control = 0
        since = [None, None]
        for line, op, address, data in sorted(operations, key=lambda item: item[0]):
            if op != 1 or address != REGISTER_CONTROL:
                continue
            for input in (0, 1):
                if data >> input & 1 and not control >> input & 1:
                    since[input] = line
                elif not data >> input & 1 and control >> input & 1:
                    windows[input].append((since[input], line))
            control = data & 3
        for input in (0, 1):
            if control >> input & 1:
                windows[input].append((since[input], 1 << 62))
        return windows

    def expected(self, pid):
        """Expect entries of one PID: bit 8 compare, bits 7:0 byte."""
        entries = []
        for packet in self.output.get(pid, []):
            entries.extend(expect_bytes(packet))
        return entries
