#!/usr/bin/env python3
import os
import shutil
import sys

import ts_stream as ts
from review_cases import case_module
from similaun_model import REGISTER_CONTEXT, SimilaunModel

RACE_WRITE = 1
RACE_RACING = 2


def continuity(packet):
    return packet[3] & 0xF


def adaptation_only(packet):
    return packet[3] >> 4 & 3 == 2


def mix(sources, last):
    """Weighted fair interleave as ts.interleave, ending when the source last is empty."""
    credit = [0.0] * len(sources)
    packets = []
    while last.available():
        live = [index for index, source in enumerate(sources) if source.available()]
        total = sum(sources[index].weight for index in live)
        for index in live:
            credit[index] += sources[index].weight
        chosen = max(live, key=lambda index: (credit[index], -index))
        credit[chosen] -= total
        packets.append(sources[chosen].take())
    return packets


def spi_rates():
    base = case_module()

    # no traffic, so IRQ_STATUS stays clear while IRQ_ENABLE holds a value that differs from its neighbours
    case = base.Case('spi_rates', 41)
    case.writes.append((base.REGISTER_IRQ_ENABLE, 0x1A5))
    case.reads += [base.REGISTER_IRQ_ENABLE, base.REGISTER_IRQ_STATUS]
    return case


def pcr_after_break():
    base = case_module()

    # One program, two of whose payload packets inside a slice are lost upstream, the first as a
    # continuity gap, which the packet after it shows, the second with transport_error_indicator set.
    # Two packets with only a PCR follow each break, and then payload packets of the same slice, which
    # the break discards. The first PCR becomes an adaptation-only packet, whose counter must repeat
    # the one before the break, and the next packet with payload skips one value (ISO/IEC 13818-1,
    # 2.4.3.3)
    case = base.Case('pcr_after_break', 42)
    case.code_tables()
    case.program(0, 0x0300, 0, base.config_word(120))
    es = base.elementary_stream(421, 3000, width=22, height=2, pictures=('I', 'P'))
    packets = ts.video_packets(es, 0x0300, case.rng, 0)
    offsets = [0]
    for packet in packets:
        offsets.append(offsets[-1] + len(base.es_payload(packet.data)))

    def inside(index):
        return (not any(packet.data[1] & 0x40 for packet in packets[index:index + 3])
                and base.in_slice(es, offsets[index])
                and es.find(b'\x00\x00\x01', offsets[index] - 2, offsets[index + 4]) < 0)

    lost = [index for index in range(1, len(packets) - 4) if inside(index)]
    gap, error = lost[len(lost) // 4], lost[3 * len(lost) // 4]
    if error < gap + 4:
        raise RuntimeError('pcr_after_break: only %d packets lie inside a slice' % len(lost))

    def pcr_only(index):
        return [ts.build_packet(0x0300, continuity(packets[index].data), b'', pcr=True) for _ in range(2)]

    packets[error + 1:error + 1] = pcr_only(error)
    packets[error] = ts.TsPacket(packets[error].data)
    ts.mark_error(packets[error])
    packets[gap + 2:gap + 2] = pcr_only(gap + 1)
    del packets[gap]

    sources = [ts.Source(packets, 1.0), ts.AudioSource(0x0301, 0.1, case.rng, pcr=True), ts.NullSource(0.2)]
    case.lines[0] = ts.write_lines(ts.interleave(sources), pcr_origin=42 << 28)

    output = case.run_model()[1].output[0x0300]
    shown = [index for index in range(1, len(output) - 1) if adaptation_only(output[index])
             and continuity(output[index]) == continuity(output[index - 1])
             and continuity(output[index + 1]) == (continuity(output[index - 1]) + 2) & 0xF]
    if len(shown) != 2:
        raise RuntimeError('pcr_after_break: %d adaptation-only packets after a break' % len(shown))
    return case


def move_order():
    base = case_module()

    # Program 1 on PID 0x0900 moves from input A to input B with both inputs idle, and back again. Its
    # stream goes on on the new input from a PES packet, while the old input carries 12 null packets
    # from the same moment, so the flush on the old input meets a packet in progress there. Every packet
    # of the old ring must leave before the first of the new one
    case = base.Case('move_order', 43)
    case.code_tables()
    case.program(1, 0x0900, 0, base.config_word(110))
    es = base.elementary_stream(431, 3000, width=8, height=2, pictures=('I', 'P', 'B', 'P'))
    packets = ts.video_packets(es, 0x0900, case.rng, 2)
    starts = [index for index, packet in enumerate(packets) if packet.data[1] & 0x40]
    first = next(index for index in starts if index >= len(packets) // 3)
    second = next(index for index in starts if index >= 2 * len(packets) // 3)
    parts = [packets[:first], packets[first:second], packets[second:]]

    # 60 us of idle lines around each move, beyond the 20 us by which the host timing may move
    idle = 1620
    lines = [[], []]
    moves = []
    for number, part in enumerate(parts):
        input = number % 2
        if number:
            moves.append((len(lines[0]) - idle // 2, input))
        stream = ts.write_lines(ts.interleave([ts.Source(part, 1.0), ts.NullSource(0.3)]),
                                pcr_origin=(43 + number) << 28)
        lines[input] += stream
        if number:
            lines[1 - input] += ts.write_lines([ts.null_packet() for _ in range(12)])
        length = max(len(lines[0]), len(lines[1])) + idle
        for side in (0, 1):
            lines[side] += [0] * (length - len(lines[side]))
    case.lines = lines
    for line, input in moves:
        case.at(line, base.OP_WRITE, base.REGISTER_PROGRAM + 1,
                base.PROGRAM_ENABLE | (base.PROGRAM_INPUT if input else 0) | 0x0900)
    case.end_reads(base.REGISTER_PROGRAM + 1, base.REGISTER_IRQ_STATUS)
    return case


class RaceCase:
    """Case whose PROGRAM writes the bench sends itself, from races.hex, at lines of input A. The
    racing writes land either before or after the packet whose sync byte they aim at, so the model
    runs both ways."""

    @staticmethod
    def make(name, seed):
        base = case_module()

        class Racing(base.Case):
            def __init__(self):
                super().__init__(name, seed)
                self.races = []
                self.after = False

            def schedule(self, shift_us=0.0):
                setup = self.setup()
                host = setup + [(base.OP_START, 0, 0)]
                model = [(-1, op, address, data) for op, address, data in setup]
                for kind, program, line, data in self.races:
                    if kind == RACE_WRITE:
                        model.append((line + 150, base.OP_WRITE, base.REGISTER_PROGRAM + program, data))
                    else:
                        model.append((line + int(self.after), base.OP_WRITE, base.REGISTER_PROGRAM + program, data))
                return host, model

            def write(self):
                super().write()
                entries = [kind << 60 | program << 56 | line << 32 | data for kind, program, line, data in self.races]
                ts.write_hex(os.path.join(base.CASES, self.name, 'races.hex'), entries, 16)

        return Racing()


def program_race():
    base = case_module()

    # Program 3 on input A moves through PIDs 0x0A00, 0x0A01, ... Each round writes PROGRAM[3] with the
    # next PID X, which waits for X's packet with payload_unit_start_indicator, and then, aimed at that
    # packet's sync byte, with the PID Y after it. The bench starts the second frame 2.085 to 2.155 us
    # before the sync byte, so that its last SCLK edge lands 85 to 155 ns after it. Either X's packet
    # passes through and Y waits for its own, or X takes it and is flushed when Y's packet applies Y.
    # The model gives the second order, and the bench takes the first when X's first packet out is
    # its input packet
    case = RaceCase.make('program_race', 44)
    case.code_tables()
    program = 3
    first = 0x0A00
    rounds = 8
    case.program(program, first, 0, base.config_word(130))

    def stream(pid, seed):
        es = base.elementary_stream(seed, 1, width=1, height=1, pictures=('I',))
        return ts.video_packets(es, pid, case.rng, 0, real_length=True, stuffing_rate=0.0)

    packets = stream(first, 440) + [ts.null_packet()]
    plan = []
    for number in range(rounds):
        moving = first + 2 * number + 1
        following = moving + 1
        plan.append((RACE_WRITE, len(packets), base.PROGRAM_ENABLE | moving))
        packets += [ts.null_packet() for _ in range(2)]
        plan.append((RACE_RACING, len(packets), base.PROGRAM_ENABLE | following))
        packets += stream(moving, 441 + 2 * number)
        packets += stream(following, 442 + 2 * number)
    # a last move flushes the last Y
    plan.append((RACE_WRITE, len(packets), base.PROGRAM_ENABLE | (first + 2 * rounds + 1)))
    packets += [ts.null_packet() for _ in range(2)] + stream(first + 2 * rounds + 1, 460)
    packets += [ts.null_packet() for _ in range(4)]
    case.lines[0] = ts.write_lines(packets, pcr_origin=44 << 28)
    starts = ts.packet_starts(case.lines[0])
    case.races = [(kind, program, starts[index] + (20 if kind == RACE_WRITE else 0), data)
                  for kind, index, data in plan]

    # Y's output is the same both ways, and X's packets pass through unchanged when the write comes first
    before = case.run_model()[1]
    case.after = True
    after = case.run_model()[1]
    for number in range(rounds):
        moving = first + 2 * number + 1
        if before.output.get(moving + 1) != after.output.get(moving + 1) or not after.output.get(moving + 1):
            raise RuntimeError('program_race: the output of PID 0x%04x depends on the order' % (moving + 1))
        sent = [bytes(packet.data) for packet in packets if packet.pid == moving]
        if before.output.get(moving) != sent or not after.output.get(moving):
            raise RuntimeError('program_race: PID 0x%04x is not passed through in the first order' % moving)
    return case


def context_writes():
    base = case_module()

    # Programs 2, 14 and 6 of input A interleave packet by packet. The host writes program 2's words 39
    # and 40 (16a+7 and 16a+8), which hold the multiplexer's saved state, with zeros, and later program
    # 6's words 103 and 104 with fixed pseudo-random values. Each is then moved to a new PID, which
    # initializes it. Only the old PIDs of programs 2 and 6 may carry damaged packets. Program 14, and
    # programs 2 and 6 on their new PIDs, must be exact, and no packet may leave on another PID
    class Corrupt(base.Case):
        def write(self):
            super().write()
            folder = os.path.join(base.CASES, self.name)
            os.rename(os.path.join(folder, 'pids_by_rule.hex'), os.path.join(folder, 'pids_corrupt.hex'))

    case = Corrupt('context_writes', 45)
    case.code_tables()
    old = {2: 0x0400, 6: 0x0420}
    new = {2: 0x0401, 6: 0x0421}
    case.program(2, old[2], 0, base.config_word(120))
    case.program(14, 0x0410, 0, base.config_word(140))
    case.program(6, old[6], 0, base.config_word(100))
    case.by_rule = set(old.values())

    options = dict(width=6, height=2, pictures=('I', 'P', 'B', 'P'))
    split = {}
    for number, program in enumerate((2, 6)):
        es = base.elementary_stream(451 + number, 2000, **options)
        packets = ts.video_packets(es, old[program], case.rng, 2)
        starts = [index for index, packet in enumerate(packets) if packet.data[1] & 0x40]
        cut = next(index for index in starts if index >= (len(packets) * 2) // 5 + 4 * number)
        moved = [ts.TsPacket(packet.data, packet.pcr) for packet in packets[cut:]]
        for packet in moved:
            packet.data[1] = packet.data[1] & 0xE0 | new[program] >> 8
            packet.data[2] = new[program] & 0xFF
        split[program] = (packets[:cut], moved)
    middle = ts.video_packets(base.elementary_stream(455, 2800, **options), 0x0410, case.rng, 2)
    source_5 = ts.Source(middle, 1.0)

    # program 2 pauses for eight packet times before its move, and program 6 after program 2 has moved
    old_2 = ts.Source(split[2][0], 1.0)
    old_6 = ts.Source(split[6][0], 1.0)
    new_2 = ts.Source(split[2][1], 1.0)
    new_6 = ts.Source(split[6][1], 1.0)
    null = ts.NullSource(0.15)
    packets = mix([old_2, source_5, old_6, null], old_2)
    pause_2 = len(packets)
    packets += ts.interleave([source_5, old_6, null], 8)
    packets += mix([new_2, source_5, old_6, null], old_6)
    pause_6 = len(packets)
    packets += ts.interleave([source_5, new_2, null], 8)
    packets += mix([source_5, new_2, new_6, null], source_5)
    packets += mix([new_2, new_6, null], new_2) + mix([new_6, null], new_6)
    packets += [ts.null_packet() for _ in range(4)]
    case.lines[0] = ts.write_lines(packets, pcr_origin=45 << 28)
    starts = ts.packet_starts(case.lines[0])

    def damage(program, values, line):
        for word, value in zip((16 * program + 7, 16 * program + 8), values):
            case.at(line, base.OP_WRITE, REGISTER_CONTEXT + 2 * word + 1, value >> 32)
            case.at(line + 1, base.OP_WRITE, REGISTER_CONTEXT + 2 * word, value & 0xFFFFFFFF)

    first_old = [index for index, packet in enumerate(packets) if packet.pid == old[2]]
    damage(2, (0, 0), starts[first_old[len(first_old) // 3]])
    case.at(starts[pause_2 + 4], base.OP_WRITE, base.REGISTER_PROGRAM + 2, base.PROGRAM_ENABLE | new[2])
    second_old = [index for index, packet in enumerate(packets) if packet.pid == old[6]]
    damage(6, (0x9E37_79B9_7F4A, 0x5BD1_E995_C3A5), starts[second_old[len(second_old) // 2]])
    case.at(starts[pause_6 + 4], base.OP_WRITE, base.REGISTER_PROGRAM + 6, base.PROGRAM_ENABLE | new[6])
    case.end_reads(base.REGISTER_PROGRAM + 2, base.REGISTER_PROGRAM + 6)
    return case


BUILDERS = [spi_rates, pcr_after_break, move_order, program_race, context_writes]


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
