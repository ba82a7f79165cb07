#!/usr/bin/env python3
import os
import shutil
import sys

import ts_stream as ts
from es_parser import ProgramParser, chunk_header
from mpeg2_video import START_EXTENSION, START_SEQUENCE, is_slice_code
from review_cases import case_module
from similaun_model import PROGRAM_ENABLE, PROGRAM_INPUT, SimilaunModel, split_packets

PICTURE_CODING_EXTENSION = 8


class LostHeaderParser(ProgramParser):
    """The parser that forgets the current region's parameters and matrices at a break."""

    def discontinuity(self):
        self.held.clear()
        self.region_parsed = True


class LostHeaderModel(SimilaunModel):
    parser_class = LostHeaderParser


def check_header_kept(case, pid):
    """The PID's output differs when the parameters or matrices of the cut region are lost."""
    _, model, _ = case.run_model()
    _, operations = case.schedule()
    other = LostHeaderModel()
    other.run(case.lines[0], case.lines[1], operations)
    if other.output.get(pid) == model.output.get(pid):
        raise RuntimeError('%s: PID 0x%04x does not depend on the region cut by the loss' % (case.name, pid))


def split_pes(packetizer, pes, bounds, pcr=False):
    """Packets of one PES whose payloads end at the given offsets and otherwise hold 184 bytes."""
    packets = []
    position = 0
    for bound in sorted(set(bounds) | {len(pes)}):
        while position < bound:
            reserve = 8 if position == 0 and pcr else 0
            take = min(bound - position, ts.PAYLOAD_BYTES - reserve)
            packets.append(packetizer._packet(pes[position:position + take], position == 0, position == 0 and pcr))
            position += take
    return packets


def pes_units(es, rng):
    """Video PES packets of an elementary stream, one for each access unit."""
    return ts.video_pes_list(es, rng, True, stuffing=0)


def with_nulls(packets, every, tail=4):
    """Packets with a null packet after every given number of them, and null packets at the end."""
    mixed = []
    for index, packet in enumerate(packets):
        mixed.append(packet)
        if index % every == every - 1:
            mixed.append(ts.null_packet())
    return mixed + [ts.null_packet() for _ in range(tail)]


def nulls(count):
    return [ts.null_packet() for _ in range(count)]


def payload_offset(packet):
    control = packet.data[3] >> 4 & 3
    return 4 if not control & 2 else 5 + packet.data[4]


def header_break():
    base = case_module()

    # program 0 on input A loses the packet that begins with the first slice start code after a
    # picture coding extension that differs from the picture before. Program 1 on input B loses the
    # short packet that holds only the sequence extension after its second sequence header, which
    # loads matrices other than the first one's. What the cut regions extracted whole must reach the
    # engine, so the slices after the loss are transrated with them
    for seed in range(400, 440):
        case = base.Case('header_break', seed)
        case.code_tables()
        case.program(0, 0x0100, 0, base.config_word(40))
        case.program(1, 0x0200, 1, base.config_word(16))

        es = base.elementary_stream(seed, 1, width=8, height=6, pictures=('I', 'P', 'B', 'P'), slices_per_row=2)
        units = pes_units(es, case.rng)
        packetizer = ts.PidPacketizer(0x0100)
        packets_a = []
        lost = None
        for number, pes in enumerate(units):
            codes = list(ts.start_codes(pes))
            extension = [position for position, code in codes
                         if code == START_EXTENSION and pes[position + 4] >> 4 == PICTURE_CODING_EXTENSION]
            if number != 2 or not extension:
                packets_a += packetizer.pes_packets(pes, number == 0)
                continue
            first = next(position for position, code in codes if position > extension[0] and is_slice_code(code))
            later = [position for position, code in codes if position > first + ts.PAYLOAD_BYTES
                     and is_slice_code(code)]
            if not later:
                break
            lost = len(packets_a) + -(-first // ts.PAYLOAD_BYTES)
            packets_a += split_pes(packetizer, pes, [first])
        if lost is None:
            continue
        del packets_a[lost]

        # two sequences, each loading both matrices, with the second sequence extension alone in its packet
        first_sequence = base.elementary_stream(seed + 50, 1, width=6, height=2, pictures=('I', 'P'),
                                                matrices='sequence')
        second_sequence = base.elementary_stream(seed + 60, 1, width=6, height=2, pictures=('I', 'P', 'B'),
                                                 matrices='sequence')
        packetizer = ts.PidPacketizer(0x0200)
        packets_b = [packet for pes in pes_units(first_sequence, case.rng) for packet in packetizer.pes_packets(pes)]
        units = pes_units(second_sequence, case.rng)
        pes = units[0]
        codes = [position for position, code in ts.start_codes(pes)]
        header = next(position for position, code in ts.start_codes(pes) if code == START_SEQUENCE)
        extension = codes[codes.index(header) + 1]
        after = codes[codes.index(header) + 2]
        lost_b = len(packets_b) + -(-extension // ts.PAYLOAD_BYTES)
        packets_b += split_pes(packetizer, pes, [extension, after])
        del packets_b[lost_b]
        for pes in units[1:]:
            packets_b += packetizer.pes_packets(pes)

        case.lines[0] = ts.write_lines(with_nulls(packets_a, 2), pcr_origin=42 << 28)
        case.lines[1] = ts.write_lines(with_nulls(packets_b, 2), pcr_origin=43 << 28)
        case.end_reads(base.REGISTER_IRQ_STATUS)
        try:
            check_header_kept(case, 0x0100)
            check_header_kept(case, 0x0200)
        except RuntimeError:
            continue
        return case
    raise RuntimeError('header_break: no seed gives a loss that the cut regions decide')


def pes_cut():
    base = case_module()

    # four PES packets of program 0 are each preceded by a copy cut short after 1, 4, 8 and 12 bytes of
    # its PES header, so the cut falls inside the PES header. The whole packet follows with the same
    # continuity counter
    case = base.Case('pes_cut', 44)
    case.code_tables()
    case.program(0, 0x0100, 0, base.config_word(60))
    es = base.elementary_stream(441, 1, width=8, height=4, pictures=('I', 'P', 'B', 'P', 'B', 'P'))
    packetizer = ts.PidPacketizer(0x0100)
    units = [packetizer.pes_packets(pes) for pes in pes_units(es, case.rng)]
    if len(units) < 5:
        raise RuntimeError('pes_cut: %d PES packets' % len(units))
    packets_a = []
    for number, unit in enumerate(units):
        if 1 <= number <= 4:
            first = unit[0]
            packets_a.append(ts.cut(first, payload_offset(first) + (1, 4, 8, 12)[number - 1]))
        for packet in unit:
            packets_a += [packet, ts.null_packet()]
    packets_a += nulls(4)
    sources_b = [ts.AudioSource(0x0201, 0.3, case.rng, pcr=True), ts.NullSource(1.0)]
    case.lines[0] = ts.write_lines(packets_a, pcr_origin=44 << 28)
    case.lines[1] = ts.write_lines(ts.interleave(sources_b, 24), pcr_origin=45 << 28)
    case.end_reads(base.REGISTER_IRQ_STATUS)
    return case


def alignment():
    base = case_module()

    # one picture a PES packet, each with data_alignment_indicator set. PID 0x0110 carries the same
    # kind of stream without a program and passes unchanged
    case = base.Case('alignment', 46)
    case.code_tables()
    case.program(0, 0x0100, 0, base.config_word(50))
    sources_a = [
        base.video_source(case, 0x0100, 1, 1.0, 461, pcr_every=2, stuffing_rate=0.0, width=6, height=4,
                          pictures=('I', 'P', 'B', 'B', 'P'))[0],
        base.video_source(case, 0x0110, 1, 0.4, 462, pcr_every=0, width=4, height=2, pictures=('I', 'P'))[0],
        ts.NullSource(0.6),
    ]
    case.lines[0] = ts.write_lines(ts.interleave(sources_a), pcr_origin=46 << 28)
    case.lines[1] = ts.write_lines(nulls(4), pcr_origin=47 << 28)
    return case


def copy_stream(case, pid, seed, pictures):
    base = case_module()
    es = base.elementary_stream(seed, 1, width=4, height=4, pictures=pictures)
    return ts.video_packets(es, pid, case.rng, 2, True, stuffing_rate=0.0)


def copy_run():
    base = case_module()

    # transrating is off, so each of the 40 slices is copied and sends a count without a request
    case = base.Case('copy_run', 48)
    case.program(0, 0x0100, 0, base.config_word(100, False))
    packets = copy_stream(case, 0x0100, 481, ('I', 'P', 'B', 'B', 'P', 'B', 'B', 'P', 'B', 'P'))
    case.lines[0] = ts.write_lines(with_nulls(packets, 1), pcr_origin=48 << 28)
    case.lines[1] = ts.write_lines(nulls(4), pcr_origin=49 << 28)
    case.end_reads(base.REGISTER_IRQ_STATUS)
    return case


def copy_resume():
    base = case_module()

    # six pictures of 4 slices are copied, then the host sets transrating enable in a pause of
    # program 0, and the last six pictures are requantized
    case = base.Case('copy_resume', 49)
    case.code_tables()
    case.program(0, 0x0100, 0, base.config_word(60, False))
    pictures = ('I', 'P', 'B', 'P', 'B', 'P')
    copied = copy_stream(case, 0x0100, 491, pictures)
    transrated = copy_stream(case, 0x0100, 492, pictures)
    continuity = copied[-1].data[3] & 0xF
    for number, packet in enumerate(transrated):
        packet.data[3] = packet.data[3] & 0xF0 | (continuity + 1 + number) & 0xF
    pause = 12
    packets = with_nulls(copied, 1, pause) + with_nulls(transrated, 1)
    case.lines[0] = ts.write_lines(packets, pcr_origin=50 << 28)
    case.lines[1] = ts.write_lines(nulls(4), pcr_origin=51 << 28)
    starts = ts.packet_starts(case.lines[0])
    case.at(starts[2 * len(copied) + pause // 2], base.OP_WRITE, base.REGISTER_CONFIG, base.config_word(60))
    case.end_reads(base.REGISTER_CONFIG, base.REGISTER_IRQ_STATUS)
    return case


def change_packets(case, old_pid, new_pid, seed):
    """The old PID's packets before its third PES packet, that PES packet's first packet, and the new
    PID's packets from the middle of its second PES packet on."""
    base = case_module()
    old = base.video_source(case, old_pid, 1, 1.0, seed, pcr_every=2, width=6, height=2,
                            pictures=('I', 'P', 'B', 'P'))[0].packets
    starts = [index for index, packet in enumerate(old) if packet.data[1] & 0x40]
    applying = starts[2]
    new = base.video_source(case, new_pid, 1, 1.0, seed + 1, pcr_every=2, width=6, height=2,
                            pictures=('I', 'P', 'B', 'P', 'B'))[0].packets
    new_starts = [index for index, packet in enumerate(new) if packet.data[1] & 0x40]
    middle = new_starts[1] + 1
    if middle >= new_starts[2] or new[middle].data[1] & 0x40:
        raise RuntimeError('%s: no packet inside the second PES packet of PID 0x%04x' % (case.name, new_pid))
    return old[:applying], old[applying], new[middle:]


def pid_change():
    base = case_module()

    # the host changes program 0 from PID 0x0100 to 0x0120 in a pause of the old PID. The next packet
    # with payload_unit_start_indicator is the old PID's, which passes through, and the new PID's
    # stream follows from the middle of a PES packet
    case = base.Case('pid_change', 52)
    case.code_tables()
    case.program(0, 0x0100, 0, base.config_word(70))
    before, applying, after = change_packets(case, 0x0100, 0x0120, 521)
    pause = 12
    packets = with_nulls(before, 1, pause) + [applying] + nulls(4) + with_nulls(after, 1)
    case.lines[0] = ts.write_lines(packets, pcr_origin=52 << 28)
    case.lines[1] = ts.write_lines(nulls(4), pcr_origin=53 << 28)
    starts = ts.packet_starts(case.lines[0])
    case.at(starts[2 * len(before) + pause // 2], base.OP_WRITE, base.REGISTER_PROGRAM, PROGRAM_ENABLE | 0x0120)
    case.end_reads(base.REGISTER_PROGRAM, base.REGISTER_IRQ_STATUS)
    return case


def input_move():
    base = case_module()

    # program 0 with PID 0x0100 starts on input B, whose stream stops after a packet that leaves bytes
    # held, and moves to input A at the first packet there, so that input B's saved parse state is
    # stale. It then moves back to input B in a pause of its stream. The next packet with
    # payload_unit_start_indicator comes on input A and passes through, and input B then carries the
    # PID from the middle of a PES packet. Each input is idle while the other takes the program, so the
    # flush leaves before the new ring's first packet
    case = base.Case('input_move', 54)
    case.code_tables()
    case.program(0, 0x0100, 1, base.config_word(70))
    first = base.video_source(case, 0x0100, 1, 1.0, 540, pcr_every=2, splits=6, width=6, height=2,
                              pictures=('I', 'P', 'B', 'P'))[0].packets
    last = next(index for index in range(4, len(first)) if base.ends_held(first[index]))
    first = first[:last + 1]
    before, applying, after = change_packets(case, 0x0100, 0x0100, 541)
    pause = 12
    lead = 2 * len(first) + pause
    packets_a = nulls(lead) + with_nulls(before, 1, pause) + [applying] + nulls(4)
    case.lines[0] = ts.write_lines(packets_a, pcr_origin=54 << 28)
    packets_b = with_nulls(first, 1, 0) + with_nulls(after, 1)
    case.lines[1] = ts.write_lines(packets_b, pcr_origin=55 << 28,
                                   idle_before={2 * len(first): (len(packets_a) + 2 - 2 * len(first)) * ts.PACKET_BYTES})
    starts = ts.packet_starts(case.lines[0])
    case.at(starts[2 * len(first) + pause // 2], base.OP_WRITE, base.REGISTER_PROGRAM, PROGRAM_ENABLE | 0x0100)
    case.at(starts[lead + 2 * len(before) + pause // 2], base.OP_WRITE, base.REGISTER_PROGRAM,
            PROGRAM_ENABLE | PROGRAM_INPUT | 0x0100)
    case.end_reads(base.REGISTER_PROGRAM, base.REGISTER_IRQ_STATUS)
    return case


class InputMarkModel(SimilaunModel):
    """The chip model with one initialize mark for each input in place of one for each program. The mark is
    set by a program's first packet after a table change and taken by the next chunk of any program on
    that input."""

    def __init__(self):
        super().__init__()
        self.marks = [False, False]

    def _program_packet(self, index, input, packet, whole, unit_start, error):
        program = self.programs[index]
        if program.initialize_pending:
            self.marks[input] = True
            program.initialize_pending = False
        super()._program_packet(index, input, packet, whole, unit_start, error)

    def _send_program(self, index, header_kind, count, payload):
        program = self.programs[index]
        input = program.current.input
        header = chunk_header(header_kind, index, count, program.config, self.marks[input])
        self.marks[input] = False
        self._send(input, header, payload)

    def _send_parsed(self, index, chunks):
        input = self.programs[index].current.input
        for header, payload in chunks:
            if self.marks[input]:
                header |= 0x8000
                self.marks[input] = False
            self._send(input, header, payload)


START_PROGRAM = 2
OTHER_PROGRAM = 5
OLD_PID = 0x0E10
NEW_PID = 0x0E11
OTHER_PID = 0x0E20

# 80 us with both inputs idle, so that a host write in the middle lands in the pause however the host
# timing moves
START_PAUSE = 2160


def alternate(first, second):
    """Packets of two lists taken in turn, the longer list's rest at the end."""
    mixed = []
    for index in range(max(len(first), len(second))):
        mixed += first[index:index + 1] + second[index:index + 1]
    return mixed


def without_pids(lines, pids):
    """Byte clock lines with the packets of the given PIDs replaced by null packets."""
    lines = list(lines)
    null = ts.null_packet().data
    for first, last, data, state in split_packets(lines):
        if state != 'whole' or (data[1] & 0x1F) << 8 | data[2] not in pids:
            continue
        position = 0
        for index in range(first, last + 1):
            if lines[index] & ts.VALID_FLAG:
                lines[index] = lines[index] & ~0xFF | null[position]
                position += 1
    return lines


def inside_slice(packets, es, index):
    """Whether a packet without payload_unit_start_indicator carries only bytes of one slice."""
    base = case_module()
    offset = sum(len(base.es_payload(packet.data)) for packet in packets[:index])
    end = offset + len(base.es_payload(packets[index].data))
    return (not packets[index].data[1] & 0x40 and base.in_slice(es, offset + 4)
            and es.find(b'\x00\x00\x01', offset - 2, end) < 0)


def starting_stream(pid, es, rng, held):
    """A program's new stream: its first packet ends without a chunk, and the stream then runs from the
    first sequence header on. The first packet is either an adaptation field without a PCR, or stuffing
    and the first three bytes of the sequence header's start code, which are held back. Returns the
    first packet and the packets after it."""
    units = pes_units(es, rng)
    if not held:
        packetizer = ts.PidPacketizer(pid, 0)
        return ts.build_packet(pid, 15, b''), [packet for pes in units for packet in packetizer.pes_packets(pes)]
    packetizer = ts.PidPacketizer(pid, 15)
    first = units[0]
    data = first[9 + first[8]:]
    if data[:4] != b'\x00\x00\x01\xb3':
        raise RuntimeError('PID 0x%04x: the stream does not begin with a sequence header' % pid)
    start = packetizer._packet(data[:3])
    packets = [packetizer._packet(data[position:position + ts.PAYLOAD_BYTES])
               for position in range(3, len(data), ts.PAYLOAD_BYTES)]
    return start, packets + [packet for pes in units[1:] for packet in packetizer.pes_packets(pes)]


def closed(packets, least):
    """The packets up to a packet with payload_unit_start_indicator, at least least of them before it,
    so that the records before its PES start leave."""
    close = next(index for index, packet in enumerate(packets) if index >= least and packet.data[1] & 0x40)
    return packets[:close], packets[close]


def check_start(case, moved, applying, start):
    """The model's output is what the specification gives for a program whose first packet after a table
    change makes no chunk, and the model with one initialize mark for each input gives another."""
    _, model, _ = case.run_model()
    _, operations = case.schedule()
    output = model.output
    new_pid = OLD_PID if moved else NEW_PID

    # the other program's output as without the change
    alone = SimilaunModel()
    alone.run(*[without_pids(lines, {OLD_PID, NEW_PID}) for lines in case.lines], operations)
    if alone.output.get(OTHER_PID) != output.get(OTHER_PID):
        raise RuntimeError('%s: the change moves the output of PID 0x%04x' % (case.name, OTHER_PID))

    # the applying packet passes through, and the new stream's packets count from 0
    old = output.get(OLD_PID, [])
    if bytes(applying.data) not in old:
        raise RuntimeError('%s: the applying packet does not pass through unchanged' % case.name)
    new = old[old.index(bytes(applying.data)) + 1:] if moved else output.get(NEW_PID, [])
    if not moved and old[-1] != bytes(applying.data):
        raise RuntimeError('%s: PID 0x%04x goes on after the applying packet' % (case.name, OLD_PID))
    if len(new) < 2 or [packet[3] & 0xF for packet in new] != [number & 0xF for number in range(len(new))]:
        raise RuntimeError('%s: PID 0x%04x does not count from 0 after the change' % (case.name, new_pid))
    if bytes(start.data) in new:
        raise RuntimeError('%s: the first packet of the new stream leaves' % case.name)

    faulty = InputMarkModel()
    faulty.run(case.lines[0], case.lines[1], operations)
    for pid in (OTHER_PID, new_pid):
        if faulty.output.get(pid) == output.get(pid):
            raise RuntimeError('%s: PID 0x%04x does not depend on the initialize mark' % (case.name, pid))


def program_start(name, seed, moved, held):
    """Program 2 changes its PID, or moves to the other input, in a pause of both inputs. The old PID's
    next packet with payload_unit_start_indicator passes through, and the program's first packet after it
    makes no chunk. Program 5, on the input where program 2 then starts, sends a packet from inside a
    slice right after it, and both streams go on packet by packet."""
    base = case_module()
    old_input = 1 if held else 0
    new_input = 1 - old_input if moved else old_input
    case = base.Case(name, seed)
    case.code_tables()
    case.program(START_PROGRAM, OLD_PID, old_input, base.config_word(70))
    case.program(OTHER_PROGRAM, OTHER_PID, new_input, base.config_word(90))

    old = base.video_source(case, OLD_PID, 1, 1.0, seed, pcr_every=0, stuffing_rate=0.0, width=6, height=2,
                            pictures=('I', 'P', 'B', 'P'))[0].packets
    unit_starts = [index for index, packet in enumerate(old) if packet.data[1] & 0x40]
    before, applying = old[:unit_starts[2]], old[unit_starts[2]]
    other_source, other_es = base.video_source(case, OTHER_PID, 9000, 1.0, seed + 1, pcr_every=0,
                                               stuffing_rate=0.0, width=8, height=2,
                                               pictures=('I', 'P', 'B', 'P', 'B', 'P'))
    other = other_source.packets
    new_es = base.elementary_stream(seed + 2, 1, width=6, height=2, pictures=('I', 'P', 'B', 'P'))
    start, new = starting_stream(OLD_PID if moved else NEW_PID, new_es, case.rng, held)
    new_body, new_close = closed(new, 6)

    # the other program's packet after the first packet of the new stream lies inside a slice
    middle = next(index for index in range(len(before), len(other)) if inside_slice(other, other_es, index))
    other_body, other_close = closed(other[middle + 1:], len(new_body))
    after = [start, other[middle]] + alternate(new_body, other_body) + [new_close, other_close] + nulls(4)

    if moved:
        lead = [with_nulls(before, 1, 0), with_nulls(other[:middle], 1, 0)]
        length = max(map(len, lead))
        lead = [packets + nulls(length - len(packets)) for packets in lead]
        packets = [None, None]
        packets[old_input] = lead[0] + [applying] + nulls(4)
        packets[new_input] = lead[1] + after
        idle = [None, None]
        idle[old_input] = {length: START_PAUSE}
        idle[new_input] = {length: START_PAUSE + 2 * ts.PACKET_BYTES}
    else:
        length = len(before) + middle
        packets = [None, None]
        packets[old_input] = alternate(before, other[:middle]) + [applying] + after
        packets[1 - old_input] = nulls(4)
        idle = [{length: START_PAUSE}, {length: START_PAUSE}]
    for input in (0, 1):
        case.lines[input] = ts.write_lines(packets[input], idle_before=idle[input])

    line = length * ts.PACKET_BYTES + START_PAUSE // 2
    entry = PROGRAM_ENABLE | (PROGRAM_INPUT if new_input else 0) | (OLD_PID if moved else NEW_PID)
    case.at(line, base.OP_WRITE, base.REGISTER_PROGRAM + START_PROGRAM, entry)
    case.at(line + 200, base.OP_READ, base.REGISTER_PROGRAM + START_PROGRAM)
    case.end_reads(base.REGISTER_PROGRAM + START_PROGRAM, base.REGISTER_PROGRAM + OTHER_PROGRAM,
                   base.REGISTER_IRQ_STATUS)
    check_start(case, moved, applying, start)
    return case


def pid_change_adaptation():
    return program_start('pid_change_adaptation', 56, False, False)


def pid_change_held():
    return program_start('pid_change_held', 57, False, True)


def input_move_adaptation():
    return program_start('input_move_adaptation', 58, True, False)


def input_move_held():
    return program_start('input_move_held', 59, True, True)


BUILDERS = [header_break, pes_cut, alignment, copy_run, copy_resume, pid_change, input_move,
            pid_change_adaptation, pid_change_held, input_move_adaptation, input_move_held]


def main(names=()):
    failed = []
    for builder in BUILDERS:
        if names and builder.__name__ not in names:
            continue
        try:
            builder().write()
        except RuntimeError as error:
            print('FAILED %s' % error)
            shutil.rmtree(os.path.join(case_module().CASES, builder.__name__), ignore_errors=True)
            failed.append(builder.__name__)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
