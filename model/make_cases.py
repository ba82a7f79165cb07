#!/usr/bin/env python3
import math
import os
import random
import shutil
import subprocess
import sys

MODEL = os.path.dirname(os.path.abspath(__file__))

import ts_stream as ts
from mpeg2_video import (Macroblock, build_sequence, code_table_entries, generate_elementary_stream,
                         write_elementary_stream)
from similaun_model import (PROGRAM_ENABLE, PROGRAM_INPUT, REGISTER_CODE_TABLE0,
                            REGISTER_CODE_TABLE1, REGISTER_CODE_TABLE_BOTH, REGISTER_CONFIG,
                            REGISTER_CONTROL, REGISTER_DROP_COUNT_A, REGISTER_DROP_COUNT_B,
                            REGISTER_ID, REGISTER_IRQ_ENABLE, REGISTER_IRQ_STATUS,
                            REGISTER_PROGRAM, REGISTER_STATUS, SimilaunModel)

CASES = os.path.join(os.path.dirname(MODEL), 'tests', 'cases')

OP_WRITE = 1
OP_READ = 2
OP_WAIT = 3
OP_START = 4

# a write that the chip must lose: sent as op 1, kept from the model, and flagged in IRQ_STATUS
OP_LOST = 5
IRQ_WRITE_LOST = 0x100

# bench time of one SPI frame at 25 MHz, chip select margins included
LINE_US = 1 / 27.0
WRITE_US = 2.4
READ_US = 2.7
WORD_US = 1.28
BURST_WORDS = 64
DRAIN_US = 300
TIMING_SLACK_US = 20

# output slots that ts_mux may fill before it waits, with six reserved for pass-through packets and one for
# quantiser matrix loads
MUX_SLOTS = 14

PAT_PID = 0x0000


def config_word(ratio, transrating=True):
    return ratio << 1 | int(transrating)


def elementary_stream(seed, size, **options):
    """Whole generated sequences, one after another, until size bytes are reached."""
    data = b''
    while len(data) < size:
        data += generate_elementary_stream(seed, **options)
        seed += 1000
    return data


def tiny_macroblock_stream(seed, size):
    """Progressive sequences of one I picture and forty B pictures whose macroblocks all take
    both zero motion vectors without coefficients: seven bits in six steps each."""
    data = b''
    while len(data) < size:
        sequence = build_sequence(seed, width=44, height=3, pictures=('I',) + ('B',) * 40,
                                  small_macroblocks=True, quantiser_scale_codes=(31, 31), quant=0.0,
                                  intra=0.0, skip=0.0)
        for picture in sequence.pictures[1:]:
            for slice_ in picture.slices:
                slice_.macroblocks = [Macroblock(macroblock.increment, 'FB', motion=[('code', 0, 0)] * 4)
                                      for macroblock in slice_.macroblocks]
        data += write_elementary_stream(sequence)
        seed += 1000
    return data


def packet_payload(packet):
    control = packet[3] >> 4 & 3
    if not control & 1:
        return b''
    return bytes(packet[4 if not control & 2 else 5 + packet[4]:])


def es_payload(packet):
    data = packet_payload(packet)
    if packet[1] & 0x40 and data[:3] == b'\x00\x00\x01':
        data = data[9 + data[8]:]
    return data


def in_slice(es, offset):
    """Whether byte offset of an elementary stream lies inside a slice region."""
    position = es.rfind(b'\x00\x00\x01', 0, offset - 3)
    return position >= 0 and 0x01 <= es[position + 3] <= 0xAF


def setup_us(setup):
    """Bench time of the operations before the start, consecutive writes merged into burst frames."""
    total = 0.0
    burst = 0
    for index, (op, address, _) in enumerate(setup):
        if op == OP_WRITE and burst and burst < BURST_WORDS and address == setup[index - 1][1] + 1:
            total += WORD_US
            burst += 1
            continue
        burst = 1 if op == OP_WRITE else 0
        total += WRITE_US if op == OP_WRITE else READ_US
    return total


def output_backlog(timeline):
    """Largest number of packets waiting for the output, each sent in 188 byte clocks."""
    finish = []
    largest = 0
    last = 0
    for line, _ in sorted(timeline):
        finish = [time for time in finish if time > line]
        last = max(line, last) + ts.PACKET_BYTES
        finish.append(last)
        largest = max(largest, len(finish))
    return largest


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.writes = []
        self.reads = []
        self.timed = []
        self.final = []
        self.lines = [[], []]
        self.by_rule = set()
        self.programs = {}
        self.copy_mode_free = False
        self.read_values = {}

    def program(self, index, pid, input, config):
        self.programs[index] = pid
        word = PROGRAM_ENABLE | (PROGRAM_INPUT if input else 0) | pid
        self.writes.append((REGISTER_PROGRAM + index, word))
        self.writes.append((REGISTER_CONFIG + index, config))

    def code_tables(self, runs=2, levels=2, level_one_runs=0):
        # entries left out stay zero, so their pairs go out as escapes
        for address, entry in code_table_entries():
            table, run, level = address >> 9, address >> 4 & 31, (address & 15) + 1
            short = run < runs and level <= levels
            long = table == 0 and level == 1 and run < level_one_runs
            if entry and (short or long):
                self.writes.append((REGISTER_CODE_TABLE_BOTH + address, entry))

    def setup(self):
        # the ID read is the first frame after reset, and the writes go in address order so that
        # the bench merges consecutive addresses into burst frames
        writes = sorted(self.writes, key=lambda write: write[0])
        return ([(OP_READ, REGISTER_ID, 0)] + [(OP_WRITE, address, data) for address, data in writes]
                + [(OP_READ, address, 0) for address in self.reads])

    def at(self, line, op, address, data=0):
        self.timed.append((line, op, address, data))

    def end_reads(self, *addresses):
        for address in addresses:
            self.final.append((OP_READ, address, 0))

    # host operations and their lines

    def schedule(self, shift_us=0.0):
        """Host operations for host.hex and the model's (line, op, address, data) list."""
        setup = self.setup()
        host = setup + [(OP_START, 0, 0)]
        model = [(-1, op, address, data) for op, address, data in setup]
        now = 0.0
        for line, op, address, data in sorted(self.timed):
            wait = math.ceil(max(0.0, line * LINE_US - now))
            if wait:
                host.append((OP_WAIT, 0, wait))
            now += wait + (READ_US if op == OP_READ else WRITE_US)
            host.append((op, address, data))
            if op != OP_LOST:
                model.append((round((now + shift_us) / LINE_US), op, address, data))
        end = max(len(lines) for lines in self.lines) * LINE_US + DRAIN_US
        if self.final:
            host.append((OP_WAIT, 0, math.ceil(max(0.0, end - now))))
            now = max(now, end)
            for op, address, data in self.final:
                host.append((op, address, data))
                model.append((round(now / LINE_US), op, address, data))
        return host, model

    def run_model(self, shift_us=0.0, copy_mode=None):
        host, operations = self.schedule(shift_us)
        model = SimilaunModel(copy_mode=copy_mode)
        reads = model.run(self.lines[0], self.lines[1], operations)
        return host, model, reads

    def write(self):
        host, model, reads = self.run_model()

        # outputs must not depend on when the host operations land
        if self.timed:
            for shift in (-TIMING_SLACK_US, TIMING_SLACK_US):
                _, other, other_reads = self.run_model(shift)
                if other.output != model.output or other_reads != reads:
                    raise RuntimeError('%s: output depends on host timing (shift %d us)' % (self.name, shift))
        if self.copy_mode_free:
            for copy_mode in ((True, None), (lambda program, number: number % 3 == 0, None)):
                _, copied, _ = self.run_model(copy_mode=copy_mode)
                if copied.output != model.output:
                    raise RuntimeError('%s: copied and requantized slices differ' % self.name)

        backlog = output_backlog(model.timeline)
        if backlog > MUX_SLOTS and not self.by_rule:
            raise RuntimeError('%s: output backlog of %d packets' % (self.name, backlog))

        folder = os.path.join(CASES, self.name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)

        entries = []
        read = iter(reads)
        lost = False
        for op, address, data in host:
            if op == OP_LOST:
                op = OP_WRITE
                lost = True
            elif op == OP_WRITE and address == REGISTER_IRQ_STATUS and data & IRQ_WRITE_LOST:
                lost = False
            if op == OP_READ:
                data = self.read_values.get(address, next(read))
                if address == REGISTER_IRQ_STATUS and lost:
                    data |= IRQ_WRITE_LOST
            entries.append(op << 48 | address << 32 | data)
        ts.write_hex(os.path.join(folder, 'host.hex'), entries, 13)
        ts.write_hex(os.path.join(folder, 'input_a.hex'), self.lines[0], 3)
        ts.write_hex(os.path.join(folder, 'input_b.hex'), self.lines[1], 3)

        pids = sorted((set(model.output) | set(self.programs.values())) - self.by_rule)
        ts.write_hex(os.path.join(folder, 'pids.hex'), pids, 4)
        if self.by_rule:
            ts.write_hex(os.path.join(folder, 'pids_by_rule.hex'), sorted(self.by_rule), 4)
        for pid in pids:
            ts.write_hex(os.path.join(folder, 'expect_%04x.hex' % pid), model.expected(pid), 3)
        arrivals = [index << 48 | pid << 32 | input << 31 | arrival
                    for pid in pids for index, input, arrival in model.arrivals.get(pid, [])]
        ts.write_hex(os.path.join(folder, 'arrivals.hex'), arrivals, 16)

        packets = sum(len(model.output.get(pid, [])) for pid in pids)
        tables = sum(1 for address, _ in self.writes if address >= REGISTER_CODE_TABLE0)
        input_us = max(map(len, self.lines)) * LINE_US
        print('%-20s %6d + %6d lines (%4.0f us), setup %3.0f us with %2d table writes, %4d packets checked, '
              'backlog %d' % (self.name, len(self.lines[0]), len(self.lines[1]), input_us,
                              setup_us(self.setup()), tables, packets, backlog))


def video_source(case, pid, size, weight, seed, pcr_every=2, real_length='mixed', splits=0,
                 stuffing_rate=0.02, stream_id=ts.VIDEO_STREAM_ID, **options):
    es = elementary_stream(seed, size, **options)
    packets = ts.video_packets(es, pid, case.rng, pcr_every, real_length, splits, stuffing_rate,
                               stream_id=stream_id)
    return ts.Source(packets, weight), es


def af_only_pcr(source, fraction, count=2):
    """Packets with only a PCR in their adaptation field, put into a video source's packets."""
    index = int(fraction * len(source.packets))
    previous = source.packets[index - 1]
    pid = previous.pid
    packets = [ts.build_packet(pid, previous.data[3] & 0xF, b'', pcr=True) for _ in range(count)]
    source.packets[index:index] = packets


def redundant_quant_stream(seed):
    """Intra macroblocks without AC coefficients, nearly all carrying the slice's own quantiser_scale_code."""
    sequence = build_sequence(seed, width=6, height=2, pictures=('I',) * 6, quant=0.9, coefficients=0,
                              quantiser_scale_codes=(5, 5), matrices='default')
    for picture in sequence.pictures:
        for slice_ in picture.slices:
            for macroblock in slice_.macroblocks:
                if 'Q' in macroblock.kind:
                    macroblock.quantiser_scale_code = slice_.quantiser_scale_code
    return write_elementary_stream(sequence)


def one_matrix_stream(seed, **options):
    """Three sequences whose headers load only the intra, only the non-intra, and again only the intra
    matrix, so that each matrix goes back to its default after a loaded one."""
    data = b''
    for number, keep in enumerate(('intra', 'non_intra', 'intra')):
        sequence = build_sequence(seed + number, matrices='sequence', **options)
        if keep == 'intra':
            sequence.non_intra_matrix = None
        else:
            sequence.intra_matrix = None
        data += write_elementary_stream(sequence)
    return data


def basic():
    case = Case('basic', 1)
    case.code_tables()
    case.program(0, 0x0100, 0, config_word(128))
    case.program(1, 0x0110, 0, config_word(200, False))
    case.program(2, 0x0200, 1, config_word(200))
    case.program(3, 0x0210, 1, config_word(40))
    case.program(4, 0x0220, 1, config_word(255))
    case.writes.append((REGISTER_IRQ_ENABLE, 0x1FF))
    case.reads += [REGISTER_PROGRAM, REGISTER_CONFIG + 3, REGISTER_IRQ_ENABLE,
                   REGISTER_CODE_TABLE0 + 0x001, REGISTER_CODE_TABLE1 + 0x210]

    # a ratio of 255 and quantiser_scale_codes that the output drops drive the excess of program 4 below zero
    redundant = ts.video_packets(redundant_quant_stream(15), 0x0220, case.rng, 0)
    video = video_source(case, 0x0100, 4000, 1.0, 11, pcr_every=2, splits=2,
                         width=6, height=4, pictures=('I', 'P', 'B', 'B:top', 'B:bottom'), user_data=True)[0]
    af_only_pcr(video, 0.4)
    matrices_0210 = one_matrix_stream(14, width=4, height=2, pictures=('I', 'P'), intra_vlc_format=1,
                                      alternate_scan=1)
    sources_a = [
        video,
        video_source(case, 0x0110, 1000, 0.3, 12, pcr_every=0, real_length=True, stream_id=0xE1,
                     width=5, height=3, pictures=('I', 'B', 'P'), matrices='both')[0],
        ts.SectionSource(PAT_PID, ts.association_section(1, [(1, 0x1000), (2, 0x1001)]), 0.05),
        ts.SectionSource(0x1000, ts.program_map_section(1, 0x01FF, [(2, 0x0100), (2, 0x0110)]), 0.05),
        ts.AudioSource(0x01FF, 0.04, case.rng, pcr_only=True),
        ts.NullSource(1.1),
    ]
    sources_b = [
        video_source(case, 0x0200, 1000, 1.0, 13, pcr_every=0, stuffing=True,
                     width=6, height=4, pictures=('I', 'P:top', 'P:bottom', 'B'), q_scale_type=1)[0],
        ts.Source(ts.video_packets(matrices_0210, 0x0210, case.rng, 3, False, stream_id=0xEF), 0.8),
        ts.AudioSource(0x0201, 0.12, case.rng, pcr=True),
        ts.SectionSource(0x1010, ts.program_map_section(3, 0x0201, [(2, 0x0200), (2, 0x0210)]), 0.04),
        ts.NullSource(2.8),
    ]
    case.lines[0] = ts.write_lines(ts.interleave(sources_a), pcr_origin=1 << 30)
    packets_b = ts.interleave(sources_b)
    nulls = [index for index, packet in enumerate(packets_b) if packet.pid == ts.NULL_PID]
    for number, packet in enumerate(redundant):
        packets_b[nulls[(number + 1) * len(nulls) // (len(redundant) + 2)]] = packet
    case.lines[1] = ts.write_lines(packets_b, pcr_origin=5 << 30, gap_rate=0.03,
                                   gap_length=6, rng=case.rng, idle_before={0: 11})

    # loaded entries written again while both inputs run, each waiting for a packet boundary. The
    # values do not change, so the output does not depend on where a write lands
    loaded = [(address, data) for address, data in case.writes if address >= REGISTER_CODE_TABLE_BOTH]
    for number in range(12):
        address, data = loaded[number % len(loaded)]
        window = REGISTER_CODE_TABLE0 if number % 2 == 0 else REGISTER_CODE_TABLE_BOTH
        case.at(540 + 1200 * number, OP_WRITE, window + (address & 0x3FF), data)

    # reads of the same entries while the multiplexer reads the rings of both engines
    for number in range(12):
        address = loaded[(5 * number + 3) % len(loaded)][0] & 0x3FF
        window = REGISTER_CODE_TABLE0 if number % 2 == 0 else REGISTER_CODE_TABLE1
        case.at(1040 + 1200 * number, OP_READ, window + address)

    # two writes in quick succession to entries of engine 0 that no slice of input A looks up
    # (table 1, runs 31 and 30 at level 1). The bench sends them while one video packet of input A
    # passes, so the second finds the first pending and is lost
    entries = dict(code_table_entries())
    case.at(7140, OP_WRITE, REGISTER_CODE_TABLE0 + 0x3F0, entries[0x3F0])
    case.at(7140, OP_LOST, REGISTER_CODE_TABLE0 + 0x3E0, entries[0x3E0])
    case.at(7540, OP_READ, REGISTER_CODE_TABLE0 + 0x3F0)
    case.at(7540, OP_READ, REGISTER_CODE_TABLE0 + 0x3E0)
    case.end_reads(REGISTER_IRQ_STATUS, REGISTER_DROP_COUNT_A, REGISTER_DROP_COUNT_B, REGISTER_STATUS)
    return case


def workload():
    # one group of pictures of each program fits the run, so the mix of picture types is kept
    case = Case('workload', 2)
    case.code_tables(level_one_runs=16)
    count = 287

    # the ratios of input B are odd, so that bit 0 of engine 1's ratio shapes its output
    ratios = (96, 104, 112, 88, 101, 93, 109, 97)
    for input in (0, 1):
        sources = []
        for number in range(4):
            index = 4 * input + number
            pid = (0x0100 if input == 0 else 0x0200) + 0x10 * number
            case.program(index, pid, input, config_word(ratios[index]))
            size = int(count * 0.19 * 190)
            sources.append(video_source(case, pid, size, 0.19, 20 + index, pcr_every=4 if number else 2,
                                        width=22, height=2, pictures=('I', 'B', 'B', 'P', 'B', 'B', 'P'),
                                        design_point=True, quantiser_scale_codes=(1, 12),
                                        matrices='sequence' if number % 2 else 'default')[0])
        audio = 0x0101 if input == 0 else 0x0201
        sources.append(ts.AudioSource(audio, 0.03, case.rng, pcr=input == 1))
        if input == 0:
            sources.append(ts.SectionSource(PAT_PID, ts.association_section(1, [(1, 0x1000)]), 0.01))
        sources.append(ts.NullSource(0.20))
        case.lines[input] = ts.write_lines(ts.interleave(sources, count), pcr_origin=(3 + input) << 28)
    case.end_reads(REGISTER_IRQ_STATUS, REGISTER_DROP_COUNT_A, REGISTER_DROP_COUNT_B)
    return case


def beyond_design_point():
    # every quantiser_scale_code is 31, so no offset can change a slice, and the copied and
    # the requantized forms of a slice are equal whichever of them the engine chooses
    case = Case('beyond_design_point', 3)
    case.code_tables()
    case.copy_mode_free = True
    case.program(0, 0x0100, 0, config_word(64))
    case.program(1, 0x0110, 0, config_word(128))
    case.program(2, 0x0200, 1, config_word(100))

    # input A sends two bursts of video at the full rate, each long enough to fill the engine's
    # queue, with null packets between them so that the output keeps up
    count = 168
    sources_a = []
    for number in range(2):
        es = tiny_macroblock_stream(30 + number, 10000)
        packets = ts.video_packets(es, 0x0100 + 0x10 * number, case.rng, 1, sequence_units=True)
        sources_a.append(ts.Source(packets, 1.0))
    sources_a.append(ts.NullSource(0.01))
    holds = [ts.Hold(56, [0, 1], slot=56)]
    case.lines[0] = ts.write_lines(ts.interleave(sources_a, count, holds), pcr_origin=7 << 28)

    sources_b = [
        video_source(case, 0x0200, int(count * 0.05 * 184), 0.05, 32, width=8, height=4,
                     pictures=('I', 'P', 'B', 'P'))[0],
        ts.AudioSource(0x0201, 0.02, case.rng, pcr=True),
        ts.NullSource(0.93),
    ]
    case.lines[1] = ts.write_lines(ts.interleave(sources_b, count), pcr_origin=8 << 28)
    case.end_reads(REGISTER_IRQ_STATUS, REGISTER_DROP_COUNT_A, REGISTER_DROP_COUNT_B)
    return case


def faults():
    case = Case('faults', 4)
    case.code_tables()
    case.program(0, 0x0100, 0, config_word(120))
    case.program(1, 0x0110, 0, config_word(160))
    case.program(2, 0x0200, 1, config_word(140))
    sources_a = [
        video_source(case, 0x0100, 4000, 1.0, 41, width=6, height=4, pictures=('I', 'P', 'B', 'P'))[0],
        video_source(case, 0x0110, 1000, 0.4, 42, width=5, height=4, pictures=('I', 'P', 'P'))[0],
        ts.AudioSource(0x0101, 0.5, case.rng, pcr=True),
        ts.SectionSource(PAT_PID, ts.association_section(1, [(1, 0x1000)]), 0.03),
        ts.NullSource(0.9),
    ]
    sources_b = [
        video_source(case, 0x0200, 2000, 1.0, 43, width=6, height=4, pictures=('I', 'P', 'B', 'P'))[0],
        ts.AudioSource(0x0201, 0.2, case.rng),
        ts.NullSource(3.0),
    ]
    packets_a = ts.interleave(sources_a)
    packets_b = ts.interleave(sources_b)

    def pick(packets, pid, fraction, unit_start=False):
        matches = [index for index, packet in enumerate(packets)
                   if packet.pid == pid and bool(packet.data[1] & 0x40) == unit_start
                   and not packet.pcr and packet.data[3] >> 4 == 1]
        return matches[int(fraction * len(matches))]

    # continuity gaps: a lost video packet and a lost audio packet
    for pid, fraction in ((0x0100, 0.15), (0x0101, 0.2)):
        del packets_a[pick(packets_a, pid, fraction)]

    # transport errors, lost sync bytes and early starts, each on video and on audio
    damaged = [pick(packets_a, pid, fraction, bool(start))
               for pid, fraction, *start in ((0x0100, 0.3), (0x0101, 0.35), (0x0110, 0.5, True),
                                             (0x0100, 0.45), (0x0101, 0.5), (0x0100, 0.6), (0x0101, 0.7))]
    if len(set(damaged)) != len(damaged):
        raise RuntimeError('faults: two faults fall on one packet')
    for index in damaged[:3]:
        ts.mark_error(packets_a[index])
    for index in damaged[3:5]:
        ts.break_sync(packets_a[index])
    for index in damaged[5:]:
        packets_a[index] = ts.cut(packets_a[index], 100)

    # an audio packet cut before its PID is complete
    early = pick(packets_a, 0x0101, 0.85)
    packets_a[early] = ts.cut(packets_a[early], 2)
    ts.mark_error(packets_b[pick(packets_b, 0x0200, 0.4)])

    # a copy of a video packet with transport_error_indicator set, ahead of the intact packet. The
    # continuity counters show no gap, so only the pending break makes the engine discard the data
    # up to the next region start
    repeated = pick(packets_b, 0x0200, 0.7)
    packets_b.insert(repeated, ts.TsPacket(packets_b[repeated].data))
    ts.mark_error(packets_b[repeated])
    nulls = [index for index, packet in enumerate(packets_b) if packet.pid == ts.NULL_PID]
    ts.break_sync(packets_b[nulls[len(nulls) // 2]], 0x00)

    # a null packet cut short just before an audio packet
    shown = next(index for index in nulls[len(nulls) // 3:] if packets_b[index + 1].pid == 0x0201)
    packets_b[shown] = ts.cut(packets_b[shown], 60)

    case.lines[0] = ts.write_lines(packets_a, pcr_origin=9 << 28)
    case.lines[1] = ts.write_lines(packets_b, pcr_origin=10 << 28, gap_rate=0.01, rng=case.rng)
    case.end_reads(REGISTER_IRQ_STATUS, REGISTER_DROP_COUNT_A, REGISTER_DROP_COUNT_B)
    return case


def soft_reset():
    # input A carries only null packets around the reset, so the packets that the reset cuts
    # are known, while its programs stand in the middle of a slice
    window = 14
    for trigger in range(30, 80, 3):
        case = Case('soft_reset', 5)
        case.code_tables()
        case.program(0, 0x0100, 0, config_word(110))
        case.program(1, 0x0110, 0, config_word(150))
        case.program(2, 0x0200, 1, config_word(130))
        case.program(3, 0x0210, 1, config_word(90))
        case.rng = random.Random(5)
        video, es = video_source(case, 0x0100, 6000, 1.0, 51, width=8, height=4,
                                 pictures=('I', 'P', 'B', 'B', 'P'))
        sources_a = [
            video,
            video_source(case, 0x0110, 4000, 0.7, 52, width=6, height=4, pictures=('I', 'P', 'P'))[0],
            ts.AudioSource(0x0101, 0.1, case.rng, pcr=True),
            ts.SectionSource(PAT_PID, ts.association_section(1, [(1, 0x1000)]), 0.03),
            ts.NullSource(2.0),
        ]
        hold = ts.Hold(window, range(4), slot=trigger)
        packets_a = ts.interleave(sources_a, 92, [hold])

        before = [packet for packet in packets_a[:hold.start] if packet.pid == 0x0100]
        after = [packet for packet in packets_a[hold.start:] if packet.pid == 0x0100]
        offset = sum(len(es_payload(packet.data)) for packet in before)
        if not in_slice(es, offset) or not after or after[0].data[1] & 0x40:
            continue

        sources_b = [
            video_source(case, 0x0200, 5000, 1.0, 53, width=8, height=4, pictures=('I', 'P', 'B'))[0],
            video_source(case, 0x0210, 5000, 1.0, 54, width=8, height=4, pictures=('I', 'B', 'P'),
                         design_point=True)[0],
            ts.SectionSource(0x1010, ts.program_map_section(3, 0x0200, [(2, 0x0200), (2, 0x0210)]), 0.03),
            ts.NullSource(2.0),
        ]
        case.lines[0] = ts.write_lines(packets_a, pcr_origin=11 << 28)
        case.lines[1] = ts.write_lines(ts.interleave(sources_b, 92), pcr_origin=12 << 28)

        starts = ts.packet_starts(case.lines[0])
        line = starts[hold.start + 4]
        case.at(line, OP_WRITE, REGISTER_CONTROL, 1)
        case.at(line + 1, OP_READ, REGISTER_CODE_TABLE0 + 0x001)
        case.at(line + 80, OP_WRITE, REGISTER_CONTROL, 0)
        for address in (REGISTER_CONTROL, REGISTER_PROGRAM, REGISTER_PROGRAM + 1, REGISTER_PROGRAM + 2):
            case.at(line + 80, OP_READ, address)
        case.end_reads(REGISTER_PROGRAM, REGISTER_PROGRAM + 1, REGISTER_CODE_TABLE0 + 0x001,
                       REGISTER_CODE_TABLE1 + 0x001, REGISTER_IRQ_STATUS, REGISTER_DROP_COUNT_A,
                       REGISTER_DROP_COUNT_B)
        return case
    raise RuntimeError('soft_reset: no packet of program 0 ends inside a slice')


def input_stop():
    # transrating is off and no code table is loaded, because the case is about the packet FIFO
    case = Case('input_stop', 6)
    case.program(0, 0x0100, 0, config_word(120, False))
    case.program(1, 0x0200, 1, config_word(100, False))
    case.program(2, 0x0210, 1, config_word(150, False))
    sources_a = [
        video_source(case, 0x0100, 5000, 1.0, 61, width=6, height=4, pictures=('I', 'P', 'B', 'P'))[0],
        ts.AudioSource(0x0101, 0.5, case.rng, pcr=True),
        ts.SectionSource(PAT_PID, ts.association_section(1, [(1, 0x1000)]), 0.04),
        ts.NullSource(1.5),
    ]
    packets_a = ts.interleave(sources_a, 80)

    # slow down below the rate at which one stuck slot would block the output, then stop
    # inside an audio packet that carries a PCR. The audio packet before it is moved next to
    # it, so that the slow stretch holds one pass-through packet that completes
    stop = next(index for index in range(30, len(packets_a))
                if packets_a[index].pid == 0x0101 and packets_a[index].pcr)
    previous = max(index for index in range(stop) if packets_a[index].pid == 0x0101)
    packets_a.insert(stop - 1, packets_a.pop(previous))
    case.lines[0] = ts.write_lines(packets_a, pcr_origin=13 << 28, slow=(stop - 1, stop, 24),
                                   stop=(stop, 120))

    count = len(case.lines[0]) // ts.PACKET_BYTES + 20
    sources_b = [
        video_source(case, 0x0200, int(count * 0.4 * 184), 1.0, 62, width=8, height=4,
                     pictures=('I', 'P', 'B', 'P'))[0],
        video_source(case, 0x0210, int(count * 0.4 * 184), 1.0, 63, width=8, height=4,
                     pictures=('I', 'P', 'P'), design_point=True)[0],
        ts.AudioSource(0x0201, 0.15, case.rng, pcr=True),
        ts.NullSource(2.0),
    ]
    case.lines[1] = ts.write_lines(ts.interleave(sources_b, count), pcr_origin=14 << 28)
    case.end_reads(REGISTER_IRQ_STATUS, REGISTER_DROP_COUNT_A, REGISTER_DROP_COUNT_B)
    return case


def ends_held(packet):
    """Whether a packet's payload ends with bytes that the dispatcher holds back."""
    return packet.data[-1] == 0 or packet.data[-3:] == b'\x00\x00\x01'


def toggle():
    case = Case('toggle', 7)
    case.code_tables()
    case.program(0, 0x0100, 0, config_word(100))
    case.program(1, 0x0110, 0, config_word(140))
    case.program(2, 0x0200, 1, config_word(120))
    window = 12

    # program 0 ends its stream with a start code prefix, which stays held until its PID changes at the end
    es = elementary_stream(71, 3000, width=8, height=4, pictures=('I', 'P', 'B', 'P')) + b'\x00\x00\x01'
    video_0 = ts.Source(ts.video_packets(es, 0x0100, case.rng, 2), 1.0)
    video_1 = video_source(case, 0x0110, 4000, 0.8, 72, width=6, height=4, pictures=('I', 'P', 'P', 'B'))[0]
    unit_starts = [index for index, packet in enumerate(video_1.packets) if packet.data[1] & 0x40]
    middles = [index for index, packet in enumerate(video_1.packets) if not packet.data[1] & 0x40]
    disable = next(index for index in unit_starts if index > 0.5 * len(video_1.packets))
    enable = next(index for index in middles if index > 0.72 * len(video_1.packets))

    # program 2 moves to input A with a new PID, which starts there in a pause of its old PID on input B
    moved = 70
    video_3 = video_source(case, 0x0120, 600, 2.0, 74, width=4, height=2, pictures=('I', 'P'))[0]
    sources_a = [
        video_0,
        video_1,
        ts.AudioSource(0x0101, 0.1, case.rng, pcr=True),
        ts.SectionSource(PAT_PID, ts.association_section(1, [(1, 0x1000)]), 0.03),
        ts.NullSource(0.6),
        video_3,
    ]
    holds = [
        ts.Hold(window, [0], slot=15),
        ts.Hold(window, [0], slot=40),
        # the whole engine idles before the disable lands, so the flushed tail of program 1
        # leaves ahead of its first pass-through packet
        ts.Hold(window, [0, 1], source=1, packet=disable),
        ts.Hold(window, [1], source=1, packet=enable),
        ts.Hold(moved, [5], slot=0),
    ]
    packets_a = ts.interleave(sources_a, None, holds)
    changed = len(packets_a) + 1
    video_4 = video_source(case, 0x0104, 600, 1.0, 75, width=4, height=2, pictures=('I', 'P'))[0]
    packets_a += [ts.null_packet() for _ in range(5)] + video_4.packets
    case.lines[0] = ts.write_lines(packets_a, pcr_origin=15 << 28)
    starts = ts.packet_starts(case.lines[0])
    moments = [starts[hold.start + window // 2] for hold in holds[:4]]
    case.at(moments[0], OP_WRITE, REGISTER_CONFIG, config_word(100, False))
    case.at(moments[1], OP_WRITE, REGISTER_CONFIG, config_word(100))
    case.at(moments[2], OP_WRITE, REGISTER_PROGRAM + 1, 0x0110)
    case.at(moments[2] + 100, OP_READ, REGISTER_PROGRAM + 1)
    case.at(moments[3], OP_WRITE, REGISTER_PROGRAM + 1, PROGRAM_ENABLE | 0x0110)
    case.at(moments[3] + 100, OP_READ, REGISTER_PROGRAM + 1)
    case.at(starts[changed], OP_WRITE, REGISTER_PROGRAM, PROGRAM_ENABLE | 0x0104)

    # the old PID pauses after a packet that leaves no byte held and before one without
    # payload_unit_start_indicator, so the new PID's first packet applies the move
    video_2 = video_source(case, 0x0200, 5000, 1.0, 73, width=8, height=4, pictures=('I', 'B', 'P'))[0]
    pause = next(index for index in range(len(video_2.packets))
                 if index > 0.45 * len(video_2.packets) and not ends_held(video_2.packets[index - 1])
                 and not video_2.packets[index].data[1] & 0x40)
    hold = ts.Hold(window, [0], slot=35)
    move = ts.Hold(2 * window, [0], source=0, packet=pause)
    sources_b = [video_2, ts.AudioSource(0x0201, 0.1, case.rng, pcr=True), ts.NullSource(1.4)]
    packets_b = ts.interleave(sources_b, len(packets_a), [hold, move])
    case.lines[1] = ts.write_lines(packets_b, pcr_origin=16 << 28)
    starts_b = ts.packet_starts(case.lines[1])
    case.at(starts_b[hold.start + window // 2], OP_WRITE, REGISTER_CONFIG + 2, config_word(60))
    first_moved = next(index for index, packet in enumerate(packets_a) if packet.pid == 0x0120)
    if not move.start + 4 <= first_moved < move.start + 2 * window - 2:
        raise RuntimeError('toggle: the new PID of program 2 does not start inside the pause of its old PID')
    case.at(starts[first_moved] - 6 * ts.PACKET_BYTES, OP_WRITE, REGISTER_PROGRAM + 2, PROGRAM_ENABLE | 0x0120)
    case.end_reads(REGISTER_PROGRAM, REGISTER_PROGRAM + 1, REGISTER_PROGRAM + 2, REGISTER_CONFIG,
                   REGISTER_CONFIG + 2, REGISTER_IRQ_STATUS, REGISTER_DROP_COUNT_A, REGISTER_DROP_COUNT_B)
    return case


def full_destination():
    # input A alone asks for nearly the whole output and B's pass-through packets for more than half,
    # so A's engine queue fills and the dispatcher drops A's video packets. Which ones depends on
    # timing. Transrating is off, so no code table is loaded
    case = Case('full_destination', 8)
    count = 100
    case.program(0, 0x0200, 1, config_word(128, False))
    sources_a = []
    for number in range(4):
        pid = 0x0100 + 0x10 * number
        case.program(1 + number, pid, 0, config_word(255, False))
        case.by_rule.add(pid)
        sources_a.append(video_source(case, pid, int(count * 0.24 * 190), 0.24, 81 + number,
                                      width=10, height=4, pictures=('I', 'P', 'B', 'P'))[0])
    sources_a += [ts.AudioSource(0x0101, 0.03, case.rng, pcr=True), ts.NullSource(0.01)]
    sources_b = [
        video_source(case, 0x0200, int(count * 0.06 * 190), 0.06, 85, width=6, height=4,
                     pictures=('I', 'P', 'B'))[0],
        ts.AudioSource(0x0201, 0.55, case.rng, pcr=True),
        ts.SectionSource(0x1010, ts.program_map_section(3, 0x0201, [(2, 0x0200)]), 0.02),
        ts.NullSource(0.37),
    ]
    case.lines[0] = ts.write_lines(ts.interleave(sources_a, count), pcr_origin=17 << 28)
    case.lines[1] = ts.write_lines(ts.interleave(sources_b, count), pcr_origin=18 << 28)
    case.end_reads(REGISTER_IRQ_STATUS, REGISTER_DROP_COUNT_B)
    case.read_values = {REGISTER_IRQ_STATUS: 0x001}
    return case


BUILDERS = [basic, workload, beyond_design_point, faults, soft_reset, input_stop, toggle, full_destination]
BUILDERS += __import__('review_cases').BUILDERS
BUILDERS += __import__('directed_cases').BUILDERS
BUILDERS += __import__('stream_cases').BUILDERS
BUILDERS += __import__('host_fault_cases').BUILDERS


def main(names):
    failed = []
    for builder in BUILDERS:
        if names and builder.__name__ not in names:
            continue
        try:
            builder().write()
        except RuntimeError as error:
            print('FAILED %s' % error)
            shutil.rmtree(os.path.join(CASES, builder.__name__), ignore_errors=True)
            failed.append(builder.__name__)

    engine_cases = os.path.join(MODEL, 'make_engine_cases.py')
    if not names and os.path.exists(engine_cases):
        subprocess.run([sys.executable, engine_cases], check=True)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
