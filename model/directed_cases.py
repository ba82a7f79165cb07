#!/usr/bin/env python3
import random
import shutil
import os
import sys

import ts_stream as ts
from es_parser import KIND_MATRIX
from mpeg2_video import (build_sequence, generate_elementary_stream, sequence_extension, sequence_header,
                         write_regions)
from review_cases import backlogged, case_module
from similaun_model import REGISTER_CONTEXT, SimilaunModel

FAST_FLAG = 0x400
SEQUENCE_HEADER = b'\x00\x00\x01\xb3'

# bytes from a sequence header's start code to its first intra weight
FIRST_WEIGHT = 11

# a sequence header that loads both matrices
HEADER_BYTES = 140


class MatrixDroppingModel(SimilaunModel):
    """The chip model without some matrix chunks, given as (program, number of its matrix chunk)."""

    def __init__(self, dropped):
        super().__init__()
        self.dropped = dropped
        self.matrices = {}

    def _send(self, input, header, payload):
        if header >> 28 == KIND_MATRIX:
            program = header >> 24 & 0xF
            number = self.matrices.get(program, 0)
            self.matrices[program] = number + 1
            if (program, number) in self.dropped:
                return
        super()._send(input, header, payload)


def check_matrices_matter(case, pid, program, numbers):
    """Each group of matrix chunk numbers of the program changes its output when the engine misses it,
    so the bench sees a matrix that does not reach the engine."""
    _, model, _ = case.run_model()
    _, operations = case.schedule()
    for group in numbers:
        other = MatrixDroppingModel({(program, number) for number in group})
        other.run(case.lines[0], case.lines[1], operations)
        if other.output.get(pid) == model.output.get(pid):
            raise RuntimeError('%s: matrix chunks %s of program %d leave its output unchanged'
                               % (case.name, group, program))


def sequence_packets(packetizer, seeds, rng, **options):
    """Transport packets of one PES for each seed, a whole sequence that loads both matrices."""
    units = []
    for number, seed in enumerate(seeds):
        es = generate_elementary_stream(seed, matrices='sequence', **options)
        pes = ts.pes_packet(ts.VIDEO_STREAM_ID, es, 90000 + 3003 * number)
        units.append(packetizer.pes_packets(pes, number % 2 == 0, rng))
    return units


def first_weight(packet):
    """Byte of a packet that carries the first weight of its sequence header, or None."""
    position = bytes(packet.data).find(SEQUENCE_HEADER)
    return None if position < 0 else position + FIRST_WEIGHT


def matrix_full():
    base = case_module()

    # Both inputs flood pass-through packets until the packet FIFO is full and drops them. Input A then
    # sends four sequences of program 0, each loading both matrices, while input B keeps flooding. A packet
    # of B starts just ahead of each sequence's first weight, so that it takes any slot that the output
    # has freed. The idle lines before each sequence on input A move that point against the output's
    # packets by 37 bytes a time. Program 0 transrates at a low ratio, so every matrix shapes its output
    case = backlogged(40)('matrix_full', 31)
    case.code_tables()
    case.program(0, 0x0100, 0, base.config_word(16))
    rng = case.rng
    units = sequence_packets(ts.PidPacketizer(0x0100), range(310, 315), rng, width=4, height=2,
                             pictures=('I', 'P'))
    flood_a = ts.AudioSource(0x0102, 1.0, random.Random(316))
    flood_b = ts.AudioSource(0x0202, 1.0, random.Random(317))
    case.by_rule |= {0x0102, 0x0202}
    fill = 22

    packets_a = units[0] + [ts.null_packet() for _ in range(6)] + [flood_a.take() for _ in range(fill)]
    idle_a = {}
    for number, unit in enumerate(units[1:]):
        packets_a += [flood_a.take() for _ in range(3)]
        idle_a[len(packets_a)] = 37 * number
        packets_a += unit
    packets_a += [ts.null_packet() for _ in range(30)]
    case.lines[0] = ts.write_lines(packets_a, pcr_origin=31 << 28, idle_before=idle_a)

    # B's packet starts, aligned 10 bytes ahead of each first weight on A
    starts = ts.packet_starts(case.lines[0])
    targets = [starts[index] + first_weight(packet) - 10 for index, packet in enumerate(packets_a)
               if packet.pid == 0x0100 and first_weight(packet) is not None and starts[index] > 188 * 20]
    lead = len(units[0]) + 6
    packets_b = [ts.null_packet() for _ in range(lead)]
    idle_b = {}
    line = lead * ts.PACKET_BYTES
    end = starts[-30]
    while line < end:
        target = next((target for target in targets if line <= target < line + ts.PACKET_BYTES), None)
        if target is not None:
            idle_b[len(packets_b)] = target - line
            line = target
        packets_b.append(flood_b.take())
        line += ts.PACKET_BYTES
    packets_b += [ts.null_packet() for _ in range(30)]
    case.lines[1] = ts.write_lines(packets_b, pcr_origin=32 << 28, idle_before=idle_b)
    if len(idle_b) != len(units) - 1:
        raise RuntimeError('matrix_full: %d of %d sequence headers have a packet of B ahead'
                           % (len(idle_b), len(units) - 1))

    # matrix chunks 2k and 2k+1 come from sequence k
    check_matrices_matter(case, 0x0100, 0, [(2 * number, 2 * number + 1) for number in range(1, len(units))])
    return case


def matrix_pair():
    base = case_module()

    # Programs 0 and 1 of input A load both matrices in every sequence header. The first header of each
    # is cut inside a matrix at the end of its first packet, and the first packets of both programs come
    # before the rest of either, so both collect matrices at once
    case = base.Case('matrix_pair', 32)
    case.code_tables()
    case.program(0, 0x0100, 0, base.config_word(16))
    case.program(1, 0x0110, 0, base.config_word(24))

    def split(pid, es, cut):
        pes = ts.pes_packet(ts.VIDEO_STREAM_ID, es, 90000)
        header = len(ts.pes_packet(ts.VIDEO_STREAM_ID, b'', 90000))
        first = header + cut
        parts = [pes[:first]] + [pes[position:position + ts.PAYLOAD_BYTES]
                                 for position in range(first, len(pes), ts.PAYLOAD_BYTES)]
        return [ts.build_packet(pid, number, part, number == 0) for number, part in enumerate(parts)]

    options = dict(width=4, height=2, pictures=('I', 'P', 'B'), matrices='sequence')
    first = split(0x0100, base.elementary_stream(321, 1200, **options), 40)
    second = split(0x0110, base.elementary_stream(322, 1200, **options), 110)
    packets_a = [first[0], second[0], first[1], second[1]]
    packets_a += ts.interleave([ts.Source(first[2:], 1.0), ts.Source(second[2:], 1.0), ts.NullSource(0.5)])
    packets_a += [ts.null_packet() for _ in range(4)]
    case.lines[0] = ts.write_lines(packets_a, pcr_origin=33 << 28)
    sources_b = [ts.AudioSource(0x0201, 0.3, case.rng, pcr=True), ts.NullSource(1.0)]
    case.lines[1] = ts.write_lines(ts.interleave(sources_b, len(packets_a)), pcr_origin=34 << 28)

    # the first two matrix chunks of each program come from the headers cut at the packet end
    check_matrices_matter(case, 0x0100, 0, [(0, 1)])
    check_matrices_matter(case, 0x0110, 1, [(0, 1)])
    return case


def irq_events():
    base = case_module()

    # every sixth packet on A and every seventh on B loses its sync byte, so the sync flags are set again
    # and again while the host clears them
    case = base.Case('irq_events', 33)
    case.writes.append((base.REGISTER_IRQ_ENABLE, 0x1FF))
    lines = []
    for input, every in ((0, 6), (1, 7)):
        audio = ts.AudioSource(0x0101 + 0x100 * input, 1.0, case.rng)
        packets = ts.interleave([audio, ts.NullSource(0.5)], 36)
        for index in range(every - 1, len(packets), every):
            packets[index] = ts.TsPacket(bytearray(packets[index].data))
            ts.break_sync(packets[index])
        lines.append(ts.write_lines(packets, pcr_origin=(35 + input) << 28))
    case.lines = lines
    return case


def context_reads():
    base = case_module()

    # both inputs bring four video programs each at the full rate, as in the workload, while the host
    # reads CONFIG and context words of programs that no unit uses. Programs 8 to 15 get configuration
    # words, and words 1 to 7 of programs 12 to 15 get patterns, written low half only
    case = base.Case('context_reads', 34)
    case.code_tables(level_one_runs=16)
    count = 90
    for input in (0, 1):
        sources = []
        for number in range(4):
            index = 4 * input + number
            pid = (0x0100 if input == 0 else 0x0200) + 0x10 * number
            case.program(index, pid, input, base.config_word(90 + 6 * index))
            sources.append(base.video_source(case, pid, int(count * 0.24 * 190), 0.24, 340 + index,
                                             pcr_every=2, width=22, height=2, pictures=('I', 'B', 'P'),
                                             design_point=True, quantiser_scale_codes=(1, 12))[0])
        sources.append(ts.AudioSource(0x0101 + 0x100 * input, 0.04, case.rng, pcr=True))
        case.lines[input] = ts.write_lines(ts.interleave(sources, count), pcr_origin=(37 + input) << 28)
    for program in range(8, 16):
        case.writes.append((base.REGISTER_CONFIG + program, 0x4000 | 0x2A5 * program & 0x7FFF))
    for program in range(12, 16):
        for word in range(1, 8):
            address = 16 * program + word
            case.writes.append((REGISTER_CONTEXT + 2 * address, 0x5A000000 | address * 0x010203))
    return case


def table_reset():
    base = case_module()

    # input A stays idle, so its soft reset changes no output, while input B brings one video program
    # and audio. Engine 0 gets entries at the top of its table, which no slice of this case looks up.
    # Program 0 codes with intra_vlc_format 0, so table 1 of either engine is never read
    case = base.Case('table_reset', 35)
    case.code_tables()
    for address in range(0x3F0, 0x400):
        case.writes.append((base.REGISTER_CODE_TABLE0 + address, (address & 0xF) + 1 << 16 | address * 0x9E5 & 0xFFFF))
    case.program(0, 0x0200, 1, base.config_word(100))
    sources_b = [
        base.video_source(case, 0x0200, 7000, 1.0, 350, width=8, height=4, pictures=('I', 'P', 'B'),
                          intra_vlc_format=0)[0],
        ts.AudioSource(0x0201, 0.3, case.rng, pcr=True),
        ts.NullSource(1.0),
    ]
    case.lines[1] = ts.write_lines(ts.interleave(sources_b, 40), pcr_origin=39 << 28)
    return case


def overflow():
    base = case_module()

    # input A sends packets of PID 0x0102 at FAST_BYTE_PERIOD_NS of the bench, beyond what the core
    # drains, in groups of one, two and three separated by 300 idle lines at the normal rate, between
    # packets of PID 0x0101 at the normal rate. Which bytes are lost depends on timing, so PID 0x0102 is
    # checked by rule
    case = base.Case('overflow', 36)
    case.writes.append((base.REGISTER_IRQ_ENABLE, 0x040))
    audio = ts.AudioSource(0x0101, 1.0, case.rng)
    burst = ts.AudioSource(0x0102, 1.0, case.rng)
    case.by_rule.add(0x0102)
    packets = [audio.take() for _ in range(4)]
    fast = []
    idle = {}
    for group in (1, 2, 1, 3):
        idle[len(packets)] = 300
        fast += range(len(packets), len(packets) + group)
        packets += [burst.take() for _ in range(group)]
    idle[len(packets)] = 300
    packets += [audio.take() for _ in range(8)] + [ts.null_packet() for _ in range(4)]
    lines = ts.write_lines(packets, pcr_origin=40 << 28, idle_before=idle)
    starts = ts.packet_starts(lines)
    for index in fast:
        for line in range(starts[index], starts[index] + ts.PACKET_BYTES):
            lines[line] |= FAST_FLAG
    case.lines[0] = lines
    sources_b = [ts.AudioSource(0x0201, 0.6, case.rng, pcr=True), ts.NullSource(1.0)]
    case.lines[1] = ts.write_lines(ts.interleave(sources_b, 24), pcr_origin=41 << 28)
    return case


def matrix_pictures(seed, **options):
    """An elementary stream in which every picture follows a sequence header that loads both matrices and
    a sequence extension."""
    sequence = build_sequence(seed, matrices='sequence', **options)
    header = sequence_header(sequence) + sequence_extension(sequence)
    if len(sequence_header(sequence)) != HEADER_BYTES:
        raise RuntimeError('sequence header of %d bytes' % len(sequence_header(sequence)))
    data = b''
    previous = None
    for _, _, region in write_regions(sequence):
        if region[:4] == b'\x00\x00\x01\x00' and previous != 0xB8:
            data += header
        data += region
        previous = region[3]
    return data


def matrix_units(pid, es, rng):
    """Packets of one PES for each picture. The first packet of each ends with the start code of the
    sequence extension, whose last byte ends the sequence header's region, and the next one carries a
    PCR."""
    packetizer = ts.PidPacketizer(pid)
    units = []
    for pes in ts.video_pes_list(es, rng, True):
        start = 9 + pes[8]
        if pes[start:start + 4] != SEQUENCE_HEADER:
            raise RuntimeError('PID 0x%04x: a PES packet does not begin with a sequence header' % pid)
        end = start + HEADER_BYTES + 4
        packets = [packetizer._packet(pes[:end], True), packetizer._packet(pes[end:end + 176], False, True)]
        packets += [packetizer._packet(pes[position:position + ts.PAYLOAD_BYTES])
                    for position in range(end + 176, len(pes), ts.PAYLOAD_BYTES)]
        units.append(packets)
    return units


def pcr_after_matrices():
    base = case_module()

    # One program on each input, every picture behind a sequence header that loads both matrices. The
    # packet that completes the start code after such a header is followed at once by a packet of the same
    # program with a PCR, so the dispatcher takes the sync byte of the PCR's packet only after the region's
    # end has sent both matrices. Input B's packet of the same kind comes 0 to 3 packets after or before
    # input A's, and the packets on each input run back to back
    case = base.Case('pcr_after_matrices', 37)
    case.code_tables()
    case.program(0, 0x0300, 0, base.config_word(80))
    case.program(1, 0x0310, 1, base.config_word(100))
    pictures = ('I', 'P', 'B', 'P', 'B', 'P', 'B', 'P')
    units = [matrix_units(0x0300, matrix_pictures(370, width=4, height=2, pictures=pictures), case.rng),
             matrix_units(0x0310, matrix_pictures(371, width=4, height=2, pictures=pictures), case.rng)]
    offsets = (0, 1, -1, 2, -2, 3, -3, 0)
    packets = [[], []]
    for number, offset in enumerate(offsets):
        first = max(len(packets[0]), len(packets[1]) - offset)
        for input, slot in ((0, first), (1, first + offset)):
            packets[input] += [ts.null_packet() for _ in range(slot - len(packets[input]))]
            packets[input] += units[input][number]
        length = max(map(len, packets)) + 4
        for input in (0, 1):
            packets[input] += [ts.null_packet() for _ in range(length - len(packets[input]))]
    case.lines[0] = ts.write_lines(packets[0], pcr_origin=37 << 28)
    case.lines[1] = ts.write_lines(packets[1], pcr_origin=38 << 28)
    case.end_reads(base.REGISTER_IRQ_STATUS, base.REGISTER_DROP_COUNT_A, base.REGISTER_DROP_COUNT_B)
    return case


BUILDERS = [matrix_full, matrix_pair, irq_events, context_reads, table_reset, overflow, pcr_after_matrices]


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
