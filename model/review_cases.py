#!/usr/bin/env python3
import os
import random
import shutil
import sys

import ts_stream as ts


def case_module():
    # make_cases imports this module for its list of builders, so it is imported on first use
    import make_cases
    return make_cases


def backlogged(slots):
    """Case class whose output may fall behind by up to slots packets. The rings and the engine
    queues hold the video that the packet FIFO cannot, and the bench reads the drop counters."""
    base = case_module()

    class BackloggedCase(base.Case):
        def write(self):
            saved = base.MUX_SLOTS
            base.MUX_SLOTS = slots
            try:
                super().write()
            finally:
                base.MUX_SLOTS = saved

    return BackloggedCase


def pass_through_reserve():
    base = case_module()

    # both inputs send I pictures at the full rate at once, so that video fills its slots of the
    # packet FIFO and waits in the rings, while audio and tables keep arriving on both inputs.
    # Transrating is off, so the video output does not depend on copy mode or on timing
    case = backlogged(32)('pass_through_reserve', 9)
    burst = 28
    flood = 10
    quiet = 3
    tail = 44
    for input in (0, 1):
        first = 0x0100 if input == 0 else 0x0200
        sources = []
        for number in range(2):
            pid = first + 0x10 * number
            case.program(2 * input + number, pid, input, base.config_word(240, False))
            sources.append(base.video_source(case, pid, 2400, 0.43, 90 + 2 * input + number, pcr_every=2,
                                             width=22, height=2, pictures=('I', 'P'))[0])
        audio = ts.AudioSource(first + 1, 0.09, case.rng, pcr=True)
        if input == 0:
            section = ts.association_section(1, [(1, 0x1000), (2, 0x1010)])
            table = ts.SectionSource(base.PAT_PID, section, 0.05)
        else:
            section = ts.program_map_section(2, 0x0201, [(2, 0x0200), (2, 0x0210)])
            table = ts.SectionSource(0x1010, section, 0.05)
        packets = ts.interleave(sources + [audio, table], burst)

        # then one more pass-through PID on each input at the full rate, more than the free slots
        # take while the video holds the rest, so that some of its packets are dropped. Which ones
        # depends on timing, so the bench checks that PID by rule and reads the drop counters. Input
        # A pauses for half a packet halfway through, because with a fixed phase between the inputs
        # the same input would lose every time. The null packets let slots free up before the exact
        # PIDs return
        extra = ts.AudioSource(first + 2, 1.0, random.Random(95 + input))
        case.by_rule.add(extra.packetizer.pid)
        pauses = {len(packets) + 7: 94} if input == 0 else {}
        packets += [extra.take() for _ in range(flood)] + [ts.null_packet() for _ in range(quiet)]

        packets += ts.interleave([audio, table, ts.NullSource(0.7)], tail)
        case.lines[input] = ts.write_lines(packets, pcr_origin=(19 + input) << 28, idle_before=pauses)

    # the bench reads the drop flags and counters itself and expects no other flag
    if case.run_model()[1].irq_status:
        raise RuntimeError('pass_through_reserve: the model flags an event')
    return case


def soft_reset_sending():
    base = case_module()

    # input A sends a burst of audio and table packets, more than the output can carry at once, and
    # then only null packets, and it is reset while its packets leave. Its programs stop inside a
    # slice and resume at their next PES start. Input B carries video at the full rate throughout
    burst = 20
    quiet = 12
    for lead in range(16, 40):
        case = base.Case('soft_reset_sending', 11)
        case.code_tables(level_one_runs=16)
        case.program(0, 0x0100, 0, base.config_word(110))
        case.program(1, 0x0110, 0, base.config_word(150))
        case.program(2, 0x0200, 1, base.config_word(64))
        case.program(3, 0x0210, 1, base.config_word(64))
        case.program(4, 0x0120, 0, base.config_word(24))
        video, es = base.video_source(case, 0x0100, 6000, 1.0, 111, width=8, height=4,
                                      pictures=('I', 'P', 'B', 'B', 'P'))
        sources = [
            video,
            base.video_source(case, 0x0110, 4000, 0.7, 112, width=6, height=4, pictures=('I', 'P', 'P'))[0],
            ts.AudioSource(0x0101, 0.1, case.rng, pcr=True),
            ts.SectionSource(base.PAT_PID, ts.association_section(1, [(1, 0x1000)]), 0.03),
            ts.NullSource(1.6),
        ]
        packets = ts.interleave(sources, lead)
        offset = sum(len(base.es_payload(packet.data)) for packet in video.packets[:video.position])
        following = video.packets[video.position:]
        if not base.in_slice(es, offset) or not following or following[0].data[1] & 0x40:
            continue

        # program 4 sends sequences of one macroblock, each loading both matrices in its first packet,
        # at four points of the burst while the packet FIFO fills. A matrix slot goes to another
        # packet as soon as the matrix has been read out, and input A holds back the last load by 100
        # byte times, so that the packet that takes its slot is still queued at the reset. The loads
        # take slots 3, 6, 10 and 7 (after slot 0 in the lead-in), none of which the reset may free
        # again. After the reset the next sequence header of program 4 loads both matrices again
        audio = ts.AudioSource(0x0102, 1.0, case.rng)
        tail = ts.interleave([sources[2], audio, sources[3]], burst)
        matrices = ts.video_packets(base.elementary_stream(115, 1800, width=1, height=1, pictures=('I',),
                                                           matrices='sequence'), 0x0120, case.rng, 0)
        for distance in (15, 9, 6, 3):
            position = len(tail) - distance
            tail[position:position] = matrices[:2]
            del matrices[:2]
        pause = {len(packets) + position: 100}
        packets += tail

        # the reset comes 22 us after the burst, beyond the 20 us by which the host timing may move
        reset = len(packets) * ts.PACKET_BYTES + 100 + 600
        packets += [ts.null_packet() for _ in range(quiet)]
        packets += ts.interleave(sources + [ts.Source(matrices, 1.0)], 24)
        case.lines[0] = ts.write_lines(packets, pcr_origin=21 << 28, idle_before=pause)

        # input B sends audio at the full rate just after the reset, so that the slots that the reset
        # frees are given out again while the packets ahead of them still wait
        sources_b = [
            base.video_source(case, 0x0200, 9000, 1.0, 113, width=22, height=2, pictures=('I', 'B', 'B', 'P'),
                              design_point=True, quantiser_scale_codes=(1, 12))[0],
            base.video_source(case, 0x0210, 9000, 1.0, 114, width=22, height=2, pictures=('I', 'B', 'P'),
                              design_point=True, quantiser_scale_codes=(1, 12))[0],
            ts.SectionSource(0x1010, ts.program_map_section(3, 0x0200, [(2, 0x0200), (2, 0x0210)]), 0.03),
        ]
        packets_b = ts.interleave(sources_b, len(packets))
        audio_b = ts.AudioSource(0x0202, 1.0, case.rng)
        after = -(-(reset + 200) // ts.PACKET_BYTES)
        packets_b[after:after] = [audio_b.take() for _ in range(6)]
        case.lines[1] = ts.write_lines(packets_b, pcr_origin=22 << 28)

        case.at(reset, base.OP_WRITE, base.REGISTER_CONTROL, 1)
        case.at(reset + 80, base.OP_WRITE, base.REGISTER_CONTROL, 0)
        for address in (base.REGISTER_CONTROL, base.REGISTER_PROGRAM, base.REGISTER_PROGRAM + 1,
                        base.REGISTER_PROGRAM + 2):
            case.at(reset + 80, base.OP_READ, address)
        case.end_reads(base.REGISTER_PROGRAM, base.REGISTER_PROGRAM + 1, base.REGISTER_IRQ_STATUS,
                       base.REGISTER_DROP_COUNT_A, base.REGISTER_DROP_COUNT_B)

        # the bench holds the reset back by up to 15 us, until a packet of input A is leaving
        model = case.run_model()[1]
        resumed = {pid for line, pid in model.timeline if line > reset}
        if case.run_model(30)[1].output == model.output and {0x0100, 0x0110, 0x0120} <= resumed:
            return case
    raise RuntimeError('soft_reset_sending: no lead-in stops program 0 inside a slice and resumes every program')


def program_state():
    base = case_module()

    # what the dispatcher keeps of a program between its packets, met by other programs and by table
    # changes. Program 2 has the first bytes of its loaded intra matrix at the end of a packet, and a
    # packet of program 3 with its own loaded matrices comes before the rest; both transrate at a low
    # ratio, so their offsets rise and the matrices shape the output. Programs 0 and 1 end their
    # streams with bytes that the dispatcher holds back. Then program 0 is disabled, and the packet
    # that applies the change passes through, and program 1 moves to a new PID on input A. Every flush
    # must release the held bytes into the program's region
    case = base.Case('program_state', 12)
    case.code_tables()
    case.program(0, 0x0100, 0, base.config_word(100))
    case.program(1, 0x0200, 1, base.config_word(120))
    case.program(2, 0x0110, 0, base.config_word(16))
    case.program(3, 0x0130, 0, base.config_word(16))
    rng = case.rng

    def split(pid, es, first):
        pes = ts.pes_packet(ts.VIDEO_STREAM_ID, es, 90000)
        parts = [pes[:first]] + [pes[position:position + ts.PAYLOAD_BYTES]
                                 for position in range(first, len(pes), ts.PAYLOAD_BYTES)]
        return [ts.build_packet(pid, number, part, number == 0) for number, part in enumerate(parts)]

    options = dict(width=6, height=2, pictures=('I', 'P', 'P'), matrices='sequence')
    header = len(ts.pes_packet(ts.VIDEO_STREAM_ID, b'', 90000))
    cut = split(0x0110, base.elementary_stream(131, 800, **options) + b'\x00\x00\x01', header + 40)
    whole = split(0x0130, base.elementary_stream(132, 800, **options), ts.PAYLOAD_BYTES)

    es = base.elementary_stream(121, 1000, width=6, height=2, pictures=('I', 'P')) + bytes(2)
    video = ts.video_packets(es, 0x0100, rng, 2)
    closing = ts.build_packet(0x0100, video[-1].data[3] + 1,
                              ts.pes_packet(ts.VIDEO_STREAM_ID, b'\x00\x00\x01\xb7'), True)
    packets_a = [cut[0], whole[0]] + ts.interleave([ts.Source(cut[1:], 1.0), ts.Source(whole[1:], 1.0),
                                                    ts.Source(video, 1.0), ts.NullSource(0.8)])
    disabled = len(packets_a) + 2
    packets_a += [ts.null_packet() for _ in range(6)] + [closing] + [ts.null_packet() for _ in range(4)]

    es = base.elementary_stream(122, 1000, width=6, height=2, pictures=('I', 'P')) + b'\x00\x00\x01'
    video = ts.video_packets(es, 0x0200, rng, 2)
    packets_b = ts.interleave([ts.Source(video, 1.0), ts.NullSource(1.0)], len(packets_a))
    moved = len(packets_a) + 2
    arrival = ts.video_packets(base.elementary_stream(123, 400, width=4, height=2, pictures=('I', 'P')),
                               0x0120, rng, 2)
    packets_a += [ts.null_packet() for _ in range(6)] + arrival
    packets_b += [ts.null_packet() for _ in range(len(packets_a) - len(packets_b))]
    if any(packet.pid == 0x0200 for packet in packets_b[moved - 8:]):
        raise RuntimeError('program_state: the old PID of program 1 still runs when it moves')

    # program 2 leaves input A for a new PID on input B while a null packet crawls in on input A, one
    # byte every 16 lines. A code table write for engine 0 lands inside that packet too, so input A
    # finds the flush and the write both waiting when the packet ends. The flush must release the
    # start code prefix that ends the program's stream
    crawl = len(packets_a)
    crawl_line = crawl * ts.PACKET_BYTES
    packets_a += [ts.null_packet() for _ in range(3)]
    departure = ts.video_packets(base.elementary_stream(124, 400, width=4, height=2, pictures=('I', 'P')),
                                 0x0140, rng, 2)
    arrival_b = -(-(crawl_line + 800) // ts.PACKET_BYTES)
    packets_b += [ts.null_packet() for _ in range(arrival_b - len(packets_b))] + departure

    case.lines[0] = ts.write_lines(packets_a, pcr_origin=23 << 28, slow=(crawl, crawl, 16))
    case.lines[1] = ts.write_lines(packets_b, pcr_origin=24 << 28)
    starts = ts.packet_starts(case.lines[0])
    case.at(starts[disabled], base.OP_WRITE, base.REGISTER_PROGRAM, 0x0100)
    case.at(starts[moved], base.OP_WRITE, base.REGISTER_PROGRAM + 1, base.PROGRAM_ENABLE | 0x0120)

    # the table entry is written again with its own value, so the output does not depend on when it lands
    address, data = next(write for write in case.writes if write[0] >= base.REGISTER_CODE_TABLE_BOTH)
    case.at(crawl_line + 60, base.OP_WRITE, base.REGISTER_PROGRAM + 2,
            base.PROGRAM_ENABLE | base.PROGRAM_INPUT | 0x0140)
    case.at(crawl_line + 1400, base.OP_WRITE, base.REGISTER_CODE_TABLE0 + (address & 0x3FF), data)
    return case


BUILDERS = [pass_through_reserve, soft_reset_sending, program_state]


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
