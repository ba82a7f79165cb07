#!/usr/bin/env python3
import copy
import random
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mpeg2_video as video
from es_parser import (
    KIND_BREAK, KIND_CONTINUATION, KIND_COPY_START, KIND_FLUSH, KIND_PCR, KIND_PES_START,
    KIND_SLICE_START, KIND_TABLE_WRITE, ProgramParser, chunk_header, pack_words, table_write_chunk,
)
from slice_engine_model import RateControl, SliceDecoder, SliceEngine

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

PES_HEADER_BYTES = 14
PCR_FIELD_BYTES = 8


def config_word(ratio, enable=True, reserved=0):
    return (reserved << 9) | ((ratio & 0xFF) << 1) | int(enable)


def pes_header(number):
    pts = 90000 + 3600 * number
    return bytes([
        0x00, 0x00, 0x01, 0xE0, 0x00, 0x00, 0x80, 0x80, 0x05,
        0x21 | ((pts >> 29) & 0x0E), (pts >> 22) & 0xFF, 0x01 | ((pts >> 14) & 0xFE),
        (pts >> 7) & 0xFF, 0x01 | ((pts << 1) & 0xFE),
    ])


def pcr_words(base, extension, arrival):
    return [
        (base >> 1) & 0xFFFFFFFF,
        ((base & 1) << 31) | (extension << 16),
        arrival & 0xFFFFFFFF,
    ]


def picture_offsets(regions):
    offsets = []
    position = 0
    for picture, slice_, data in regions:
        if picture is not None and slice_ is None and data[3] == video.START_PICTURE:
            offsets.append(position)
        position += len(data)
    return offsets


def packets(stream, rng, smallest=120, pes_at=(), pcr_every=0):
    """Split a stream into packet payloads as (bytes, PES start, PCR); PES packets begin at pes_at offsets."""
    bounds = sorted({0, *pes_at, len(stream)})
    result = []
    for begin, end in zip(bounds, bounds[1:]):
        position = begin
        while position < end:
            pcr = bool(pcr_every) and len(result) % pcr_every == pcr_every - 1
            largest = 184 - (PES_HEADER_BYTES if position == begin else 0) - (PCR_FIELD_BYTES if pcr else 0)
            size = min(end - position, rng.randint(min(smallest, largest), largest))
            result.append((stream[position:position + size], position == begin, pcr))
            position += size
    return result


class Program:
    """Turns one program's packets into chunks, the way the dispatcher does."""

    def __init__(self, number, config, packet_list):
        self.number = number
        self.config = config
        self.parser = ProgramParser(number)
        self.packets = list(packet_list)
        self.initialize = True
        self.pes_count = 0
        self.pending_break = False

    def lose(self):
        self.parser.discontinuity()
        self.pending_break = True

    def chunks(self, packet):
        payload, pes, pcr = packet
        chunks = []
        if self.pending_break:
            chunks.append((chunk_header(KIND_BREAK, self.number, 0, self.config), []))
            self.pending_break = False
        if pes:
            chunks += self.parser.release_held(self.config)
        if pcr:
            base = 0x123456789 + 27000 * self.pes_count + 1000 * len(payload)
            words = pcr_words(base & 0x1FFFFFFFF, len(payload) % 300, 4000 * self.pes_count)
            chunks.append((chunk_header(KIND_PCR, self.number, 12, self.config), words))
        if pes:
            header = pes_header(self.pes_count)
            self.pes_count += 1
            chunks.append((chunk_header(KIND_PES_START, self.number, len(header), self.config), pack_words(header)))
        chunks += self.parser.feed(payload, self.config)
        if self.initialize and chunks:
            header, words = chunks[0]
            chunks[0] = (header | 0x8000, words)
            self.initialize = False
        return chunks

    def flush(self):
        chunks = self.parser.flush_held(self.config)
        chunks.append((chunk_header(KIND_FLUSH, self.number, 0, self.config), []))
        return chunks


def disable_slices(chunks, program, first, last):
    """Clear the transrating enable in a program's chunks from its slice start number first to last."""
    result = []
    slices = 0
    for header, payload in chunks:
        if header >> 28 != 8 and (header >> 24) & 15 == program:
            if header >> 28 == 1:
                slices += 1
            if first < slices <= last:
                header &= ~1
        result.append((header, payload))
    return result


def table_chunks(skip=()):
    return [
        table_write_chunk(address, entry)
        for address, entry in video.code_table_entries()
        if entry and address not in skip
    ]


def table_address(table, run, level):
    return (table << 9) | (run << 4) | (level - 1)


def interleave(programs, rng, order="random"):
    """Return (program, packet) in queue order; 'alternate' takes one packet from each program in turn."""
    queues = [list(enumerate(program.packets)) for program in programs]
    result = []
    turn = 0
    while any(queues):
        if order == "alternate":
            while not queues[turn % len(queues)]:
                turn += 1
            choice = turn % len(queues)
            turn += 1
        else:
            choice = rng.choice([index for index, queue in enumerate(queues) if queue])
        index, packet = queues[choice].pop(0)
        result.append((programs[choice], index, packet))
    return result


def stream_chunks(programs, rng, order="random", events=None):
    """Chunks of interleaved programs; events maps (program number, packet index) to 'lose' or a chunk list."""
    events = events or {}
    chunks = []
    for program, index, packet in interleave(programs, rng, order):
        event = events.get((program.number, index))
        if event == "lose":
            program.lose()
            continue
        if event:
            chunks += event
        chunks += program.chunks(packet)
    for program in programs:
        chunks += program.flush()
    return chunks


def hex_file(path, lines):
    path.write_text("".join(line + "\n" for line in ["%08x" % len(lines)] + lines))


def write_case(name, chunks, extra_codes=0, engine=None, steps=False):
    engine = engine or SliceEngine()
    for header, payload in chunks:
        engine.process(header, payload)
    params = [extra_codes]
    if steps:
        params.append(sum(state.steps for state in engine.states))
    folder = CASES / ("engine_" + name)
    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    for header, payload in chunks:
        lines.append("1%08x" % 0)
        lines += ["2%08x" % word for word in payload]
        lines.append("3%08x" % header)
    hex_file(folder / "chunks.hex", lines)
    hex_file(folder / "ring.hex", ["%x%08x" % (program, word) for program, word in engine.ring])
    hex_file(folder / "rc.hex", ["%08x" % ((kind << 28) | data) for kind, data in engine.messages])
    hex_file(folder / "params.hex", ["%08x" % value for value in params])
    return len(lines), engine


def case_basic():
    rng = random.Random(101)
    first = video.build_sequence(
        11, width=10, height=2, pictures=("I", "P", "P", "I", "P", "P"), slices_per_row=2,
        extra_slice_information=0.3, matrices="sequence",
    )
    second = video.build_sequence(
        12, width=8, height=2, pictures=("I", "P", "P", "P", "P"), slices_per_row=2,
        matrices="default",
    )

    # program 5 starts before any sequence header, so its first picture is copied
    early = [data for picture, _, data in video.write_regions(second) if picture is second.pictures[1]]
    second_regions = video.write_regions(second)
    second_stream = b"".join(early) + b"".join(data for _, _, data in second_regions)
    shift = len(b"".join(early))
    first_regions = video.write_regions(first)
    first_stream = b"".join(data for _, _, data in first_regions)

    program_a = Program(0, config_word(160), packets(
        first_stream, rng, pes_at=picture_offsets(first_regions), pcr_every=5))
    program_b = Program(5, config_word(200, reserved=0x2A), packets(
        second_stream, rng, pes_at=[shift + offset for offset in picture_offsets(second_regions)],
        pcr_every=7))

    chunks = table_chunks() + stream_chunks([program_a, program_b], rng)
    return disable_slices(chunks, 5, 4, 7)


def extend_blocks(slice_, extra_per_block, rng):
    """Add coefficient codes at the end of every block, keeping macroblocks and patterns; return the count."""
    added = 0
    for macroblock in slice_.macroblocks:
        intra = "I" in macroblock.kind
        for block in macroblock.blocks:
            position = (1 if intra else 0) + sum(run + 1 for run, _ in block.coefficients)
            for _ in range(extra_per_block):
                if position > 63:
                    break
                block.coefficients.append((0, rng.choice((1, -1))))
                position += 1
                added += 1
    return added


def case_throughput():
    rng = random.Random(202)
    sequence = video.build_sequence(
        21, width=22, height=1, pictures=("I",), design_point=True, matrices="default",
        intra_vlc_format=0,
    )
    picture = sequence.pictures[0]
    base = picture.slices[0]
    longer = copy.deepcopy(base)
    extra = extend_blocks(longer, 8, rng)
    picture.slices = [base, longer]
    regions = video.write_regions(sequence)
    stream = b"".join(data for _, _, data in regions)
    program = Program(0, config_word(192), packets(stream, rng, smallest=184))
    return table_chunks() + stream_chunks([program], rng), extra


def case_short_macroblocks():
    rng = random.Random(303)
    sequence = video.build_sequence(
        31, width=44, height=4, pictures=("I", "P", "P", "P", "P"), small_macroblocks=True,
        skip=0.0, quant=0.05, matrices="default",
    )
    regions = video.write_regions(sequence)
    stream = b"".join(data for _, _, data in regions)
    program = Program(2, config_word(200), packets(stream, rng, pes_at=picture_offsets(regions)))
    return table_chunks() + stream_chunks([program], rng)


def escape_blocks(sequence, rng):
    """Give some blocks small levels between large ones, so that requantization merges runs past 31."""
    for picture in sequence.pictures:
        for slice_ in picture.slices:
            for macroblock in slice_.macroblocks:
                intra = "I" in macroblock.kind
                for block in macroblock.blocks:
                    if rng.random() < 0.4:
                        continue
                    start = 1 if intra else 0
                    length = rng.randint(30, 60 - start)
                    coefficients = [(0, rng.choice((1, -1)) * rng.randint(200, 2047))]
                    coefficients += [(0, rng.choice((1, -1, 2))) for _ in range(length)]
                    coefficients.append((rng.randint(0, 2), rng.choice((1, -1)) * rng.randint(17, 2047)))
                    block.coefficients = coefficients


def case_escape():
    rng = random.Random(404)
    programs = []
    for number, (seed, ratio, codes) in enumerate(((41, 0, (1, 3)), (42, 96, (1, 8)))):
        sequence = video.build_sequence(
            seed, width=8, height=2, pictures=("I", "P", "B", "P", "B"), large_levels=0.25,
            long_runs=0.15, quantiser_scale_codes=codes, matrices="sequence",
            long_codes=True,
        )
        escape_blocks(sequence, rng)
        regions = video.write_regions(sequence)
        stream = b"".join(data for _, _, data in regions)
        programs.append(Program(number + 1, config_word(ratio), packets(
            stream, rng, pes_at=picture_offsets(regions))))

    # entries of zero length, from the start and written mid-stream
    skip = {table_address(0, 0, 2), table_address(0, 1, 1), table_address(0, 2, 1),
            table_address(1, 0, 1), table_address(1, 31, 1), table_address(0, 0, 16)}
    events = {
        (1, 6): [table_write_chunk(table_address(0, 0, 3), 0)],
        (2, 9): [table_write_chunk(table_address(0, 0, 2), (4 << 16) | 0b0100)],
        (1, 12): [table_write_chunk(table_address(0, 1, 1), (3 << 16) | 0b011)],
    }
    return table_chunks(skip) + stream_chunks(programs, rng, events=events)


def lost_level_blocks(sequence, rng):
    """Make non-intra blocks of small levels, including lone coefficients at scan position 0 and past 31."""
    for picture in sequence.pictures:
        for slice_ in picture.slices:
            for macroblock in slice_.macroblocks:
                if "I" in macroblock.kind:
                    continue
                for block in macroblock.blocks:
                    shape = rng.random()
                    if shape < 0.25:
                        block.coefficients = [(0, rng.choice((1, -1)))]
                    elif shape < 0.45:
                        block.coefficients = [(rng.randint(32, 63), rng.choice((1, -1, 2, -2)))]
                    else:
                        position = 0
                        coefficients = []
                        for _ in range(rng.randint(2, 8)):
                            run = rng.randint(0, 6)
                            if position + run > 63:
                                break
                            coefficients.append((run, rng.choice((1, -1, 1, -2, 2, 3))))
                            position += run + 1
                        block.coefficients = coefficients


def case_lost_levels():
    rng = random.Random(505)
    programs = []
    for number, (seed, ratio, scale_type) in enumerate(((51, 0, 0), (52, 64, 1))):
        sequence = video.build_sequence(
            seed, width=10, height=2, pictures=("I", "P", "P", "B", "P", "B"), intra=0.05,
            quantiser_scale_codes=(1, 4), q_scale_type=scale_type, matrices="sequence",
        )
        lost_level_blocks(sequence, rng)
        regions = video.write_regions(sequence)
        stream = b"".join(data for _, _, data in regions)
        programs.append(Program(3 + number, config_word(ratio), packets(
            stream, rng, pes_at=picture_offsets(regions))))
    return table_chunks() + stream_chunks(programs, rng)


def case_switch():
    rng = random.Random(606)
    programs = []
    for number in range(4):
        sequence = video.build_sequence(
            61 + number, width=16, height=2, pictures=("I", "P", "B"), design_point=True,
            intra_vlc_format=number % 2,
        )
        regions = video.write_regions(sequence)
        stream = b"".join(data for _, _, data in regions)
        programs.append(Program(4 * number + 2, config_word(64 + 48 * number), packets(
            stream, rng, smallest=24, pes_at=picture_offsets(regions)[1:])))
    return table_chunks() + stream_chunks(programs, rng, order="alternate")


def case_break():
    rng = random.Random(707)
    first = video.build_sequence(
        71, width=10, height=2, pictures=("I", "P", "P"), illegal=(14, 33), matrices="default",
    )
    second = video.build_sequence(72, width=10, height=2, pictures=("I", "P", "B"))
    programs = []
    for number, sequence in ((0, first), (1, second)):
        regions = video.write_regions(sequence)
        stream = b"".join(data for _, _, data in regions)
        programs.append(Program(number, config_word(150), packets(
            stream, rng, smallest=60, pes_at=picture_offsets(regions))))

    # a packet lost in the middle of a slice, one inside a copied region, and one while copying a slice
    events = {(0, 4): "lose", (1, 1): "lose", (1, 9): "lose"}
    chunks = table_chunks() + stream_chunks(programs, rng, events=events)
    chunks = disable_slices(chunks, 1, 2, 4)
    return chunks + restarted_program(rng) + long_copied_slice(rng)


def region_chunks(program, config, data, kind, initialize=False):
    """One region's chunks of up to 184 bytes, the first of the given kind; no data gives one empty chunk."""
    chunks = []
    for start in range(0, max(len(data), 1), 184):
        part = data[start:start + 184]
        header = chunk_header(kind if start == 0 else KIND_CONTINUATION, program, len(part), config,
                              initialize and start == 0)
        chunks.append((header, pack_words(part)))
    return chunks


def restarted_program(rng):
    """Program 6 starts again with an initialize mark in the middle of a slice, without a flush.

    Its second run holds a slice cut short inside a block, so that the zero bits that follow its
    region end read as an illegal code, and a slice with six zero bytes of stuffing after its end.
    It ends with empty chunks of every kind that carries region bytes, after a break."""
    config = config_word(120)
    sequence = video.build_sequence(73, width=8, height=2, pictures=("I", "P"), matrices="sequence")
    regions = video.write_regions(sequence)
    stream = b"".join(data for _, _, data in regions)
    slice_offsets = []
    position = 0
    for _, slice_, data in regions:
        if slice_ is not None:
            slice_offsets.append((position, len(data)))
        position += len(data)
    start, length = slice_offsets[-1]
    cut_program = Program(6, config, packets(stream[:start + length // 2], rng, smallest=60))
    chunks = [chunk for packet in cut_program.packets for chunk in cut_program.chunks(packet)]

    sequence = video.build_sequence(74, width=8, height=2, pictures=("I", "P", "B"), matrices="default")
    regions = video.write_regions(sequence)
    slices = [index for index, (_, slice_, _) in enumerate(regions) if slice_ is not None]
    picture, slice_, data = regions[slices[2]]
    regions[slices[2]] = (picture, slice_, data[:len(data) * 3 // 5])
    picture, slice_, data = regions[slices[4]]
    regions[slices[4]] = (picture, slice_, data + bytes(6))
    stream = b"".join(data for _, _, data in regions)
    program = Program(6, config, packets(stream, rng, pes_at=picture_offsets(regions)))
    for packet in program.packets:
        chunks += program.chunks(packet)
    chunks += program.parser.flush_held(config)

    chunks.append((chunk_header(KIND_BREAK, 6, 0, config), []))
    for kind in (KIND_CONTINUATION, KIND_COPY_START, KIND_CONTINUATION, KIND_PES_START):
        chunks += region_chunks(6, config, b"", kind)
    chunks.append((chunk_header(KIND_FLUSH, 6, 0, config), []))
    return chunks


def long_copied_slice(rng):
    """A copied slice of program 7 whose count, at ratio 0, is beyond the 26 bits of the port."""
    config = config_word(0, enable=False)
    data = b"\x00\x00\x01\x01" + bytes(rng.randint(1, 255) for _ in range(17000))
    chunks = region_chunks(7, config, data, KIND_SLICE_START, initialize=True)
    chunks.append((chunk_header(KIND_FLUSH, 7, 0, config), []))
    return chunks


def pair_macroblock(picture, macroblock):
    return "I" not in macroblock.kind and video.motion_setup(picture, macroblock)[0] == 2


def cut_vector_pair(picture, slice_):
    """End a slice with a motion code that matches nothing, in the second vector of its first vector pair."""
    for index, macroblock in enumerate(slice_.macroblocks):
        if not pair_macroblock(picture, macroblock):
            continue
        selects = [number for number, (element, _, _) in enumerate(macroblock.motion) if element == "select"]
        macroblock.motion = macroblock.motion[:selects[1] + 1] + [("residual", 0, 11), ("residual", 0x2AAAAAAA, 30)]
        del slice_.macroblocks[index + 1:]
        return
    raise ValueError("slice has no vector pair")


def case_field_dual():
    rng = random.Random(808)
    sequence = video.build_sequence(
        81, width=8, height=4,
        pictures=("I:top", "P:bottom", "P:top", "P:bottom", "B:top", "B:bottom", "P", "B:bottom", "B:top", "I:bottom", "I:top"),
        dual_prime=0.6, alternate_scan=1, intra_vlc_format=1, q_scale_type=1,
        frame_pred_frame_dct=0, concealment_motion_vectors=1, slices_per_row=2,
        matrices="extension",
    )

    # a slice that breaks off inside a 16x8 vector pair, followed by a slice that opens with a pair
    broken, following = sequence.pictures[3:5]
    cut_vector_pair(broken, broken.slices[-1])
    if not pair_macroblock(following, following.slices[0].macroblocks[0]):
        raise ValueError("the slice after the broken one does not start with a vector pair")

    regions = video.write_regions(sequence)
    stream = b"".join(data for _, _, data in regions)
    program = Program(9, config_word(112), packets(stream, rng, pes_at=picture_offsets(regions), pcr_every=6))
    return table_chunks() + stream_chunks([program], rng)


def skip_run(slice_, length):
    """Skip the macroblocks after the first one, so that one address increment exceeds 33."""
    kept = slice_.macroblocks[1 + length:]
    if len(kept) < 2 or "I" in slice_.macroblocks[0].kind:
        return
    kept[0].increment += sum(macroblock.increment for macroblock in slice_.macroblocks[1:1 + length])
    slice_.macroblocks[1:] = kept


def case_syntax():
    rng = random.Random(909)
    sequence = video.build_sequence(
        91, width=45, height=2, pictures=("I", "B", "P", "B", "P"), skip=0.3,
        concealment_motion_vectors=1, matrices="both", intra_dc_precision=3,
        extra_slice_information=0.5, long_codes=True, stuffing=True, user_data=True,
        slice_starts=(37,), largest_f_code=9,
    )
    for picture in sequence.pictures[1:]:
        skip_run(picture.slices[0], 34)

    # a run that carries the scan position past 63, an illegal code in mid-slice
    macroblock = sequence.pictures[4].slices[1].macroblocks[3]
    macroblock.blocks[0].coefficients.append((63, 1))
    regions = video.write_regions(sequence)
    stream = b"".join(data for _, _, data in regions)
    program = Program(12, config_word(176), packets(stream, rng, smallest=40, pes_at=picture_offsets(regions)))
    return table_chunks() + stream_chunks([program], rng)


def slice_steps(slice_, picture, long_codes=False):
    """Return the decoding steps of a slice region as (bit position, element, where), in stream order.

    where is None in the slice header, the macroblock's number in a macroblock header, and
    (macroblock, block, coefficient) in a block, counting coded blocks only."""
    writer = video.BitWriter()
    steps = []

    def step(element, place, value, width):
        steps.append((writer.length, element, place))
        writer.write(value, width)

    step("slice_start_code", None, 0x00000100 | slice_.vertical_position, 32)
    step("quantiser_scale_code", None, slice_.quantiser_scale_code, 5)
    if slice_.intra_slice is not None:
        step("intra_slice_flag", None, 0x100 | (slice_.intra_slice << 7), 9)
        for value in slice_.extra_information:
            step("extra_information_slice", None, 0x100 | value, 9)
    step("extra_bit_slice", None, 0, 1)

    for number, macroblock in enumerate(slice_.macroblocks):
        increment = macroblock.increment
        while increment > 33:
            step("macroblock_escape", number, *video.MACROBLOCK_ESCAPE)
            increment -= 33
        step("macroblock_address_increment", number, *video.ADDRESS_INCREMENT.encode[increment])
        step("macroblock_type", number, *video.MACROBLOCK_TYPE[picture.coding_type].encode[macroblock.kind])
        if macroblock.motion_type is not None:
            step("motion_type", number, macroblock.motion_type, 2)
        if macroblock.dct_type is not None:
            step("dct_type", number, macroblock.dct_type, 1)
        if "Q" in macroblock.kind:
            step("quantiser_scale_code", number, macroblock.quantiser_scale_code, 5)
        for element, value, width in macroblock.motion:
            if element == "select":
                step("motion_vertical_field_select", number, value, 1)
            elif element == "code":
                step("motion_code", number, *video.MOTION_CODE.encode[value])
            elif element == "residual":
                step("motion_residual", number, value, width)
            else:
                step("dmvector", number, *video.DMVECTOR.encode[value])
        if macroblock.marker:
            step("marker_bit", number, 1, 1)
        if "P" in macroblock.kind:
            step("coded_block_pattern", number, *video.CODED_BLOCK_PATTERN.encode[macroblock.coded_block_pattern])

        intra = "I" in macroblock.kind
        table = 1 if intra and picture.intra_vlc_format else 0
        coded = [index for index, present in enumerate(video.block_pattern(macroblock)) if present]
        for order, (index, block) in enumerate(zip(coded, macroblock.blocks)):
            if intra:
                sizes = video.DC_SIZE_LUMINANCE if index < 4 else video.DC_SIZE_CHROMINANCE
                step("dct_dc_size", (number, order, 0), *sizes.encode[block.dc_size])
                if block.dc_size:
                    step("dct_dc_differential", (number, order, 0), block.dc_differential, block.dc_size)
            first = not intra
            for coefficient, (run, level) in enumerate(block.coefficients):
                steps.append((writer.length, "coefficient", (number, order, coefficient)))
                video.write_coefficient(writer, run, level, table, first, long_codes)
                first = False
            code = video.END_OF_BLOCK[table]
            step("end_of_block", (number, order, len(block.coefficients)), int(code, 2), len(code))

    if writer.bytes() != video.write_slice(slice_, picture, long_codes):
        raise ValueError("steps do not rebuild the slice")
    return steps


class AnswerLog(RateControl):
    """Rate controller that keeps each program's answers in order."""

    def __init__(self):
        super().__init__()
        self.answers = {}

    def receive(self, kind, data, slot=0):
        answer = super().receive(kind, data, slot)
        if answer is not None:
            self.answers.setdefault(self.program[slot], []).append(answer)
        return answer


class AnswerReplay(RateControl):
    """Rate controller that gives the answers of another run."""

    def __init__(self, answers):
        super().__init__()
        self.answers = iter(answers)

    def receive(self, kind, data, slot=0):
        answer = super().receive(kind, data, slot)
        return answer if answer is None else next(self.answers)


MOTION_ELEMENTS = ("motion_vertical_field_select", "motion_code", "motion_residual", "dmvector", "marker_bit")
HEADER_ELEMENTS = ("macroblock_type", "motion_type", "dct_type")
OUTCOMES = ("replaced", "inserted", "removed")
PLACES = (
    "before the code, at motion_type", "before the code, at dct_type",
    "before the code, at quantiser_scale_code", "after the address increment", "after the macroblock's code",
    "after the slice's code", "inside the motion vectors, at motion_code",
    "inside the motion vectors, at motion_residual", "inside the motion vectors, at motion_vertical_field_select",
    "inside the motion vectors, at dmvector", "after the coded block pattern",
    "between the DC size and differential", "after a level that fell to zero in an intra block",
    "after a level that fell to zero in a non-intra block",
    "before end_of_block of a block whose levels all fell to zero", "between blocks",
)


class SplitStream:
    """One program's stream, with every chunk end that stops its decoder between two given steps.

    A split is (cut, waiting, region bit, place, outcome): the stream offset at which a packet
    ends, the bit position in the stream and in its slice region of the step that the decoder
    then waits for, the name of the point, and the quantiser_scale_code outcome of the macroblock
    whose header the split falls in. Places and outcomes depend on the offsets, so they are
    evaluated again from the answers that the program has had, and the answers of a run alone
    stand in for the rest."""

    def __init__(self, number, ratio, sequence):
        self.number = number
        self.config = config_word(ratio)
        self.long_codes = sequence.long_codes
        self.regions = video.write_regions(sequence)
        self.stream = b"".join(data for _, _, data in self.regions)

        alone = Program(number, self.config, packets(self.stream, random.Random(number), pes_at=[0]))
        answers = AnswerLog()
        engine = SliceEngine(answers)
        for header, payload in table_chunks() + stream_chunks([alone], None, order="alternate"):
            engine.process(header, payload)
        self.predicted = answers.answers[number]
        codes = self.evaluate([])
        if codes != [[code for code, _ in trace] for _, trace in engine.traces]:
            raise ValueError("offsets do not give the model's codes")

    def evaluate(self, answers):
        """Find the splits with these first answers; return the new codes of every slice."""
        offsets = iter(answers + self.predicted[len(answers):])
        self.splits = []
        self.types = []
        codes = []
        start = 0
        for picture, slice_, data in self.regions:
            if slice_ is not None:
                codes.append(self.add_slice(start, picture, slice_, data, offsets))
            start += len(data)
        return codes

    def add_slice(self, start, picture, slice_, data, offsets):
        scales = video.QUANTISER_SCALE[picture.q_scale_type]
        weights = video.WEIGHT_INDEX[picture.alternate_scan]
        sent = min(31, slice_.quantiser_scale_code + next(offsets))
        code = slice_.quantiser_scale_code
        macroblocks = []
        for macroblock in slice_.macroblocks:
            quant = "Q" in macroblock.kind
            if quant:
                code = macroblock.quantiser_scale_code
            new = min(31, code + next(offsets))
            send = ("I" in macroblock.kind or "P" in macroblock.kind) and new != sent
            if send:
                sent = new
            if quant:
                outcome = ("replaced" if new != code else "kept") if send else "removed"
            else:
                outcome = "inserted" if send else "none"
            rule = SimpleNamespace(unchanged=new == code, original_scale=scales[code], new_scale=scales[new])
            macroblocks.append((macroblock, new, outcome, rule))

        # input coefficients that requantize to zero
        zeroed = {}
        for number, (macroblock, _, _, rule) in enumerate(macroblocks):
            intra = "I" in macroblock.kind
            matrix = video.DEFAULT_INTRA if intra else video.DEFAULT_NON_INTRA
            for index, block in enumerate(macroblock.blocks):
                scan = 1 if intra else 0
                for coefficient, (run, level) in enumerate(block.coefficients):
                    scan += run
                    zeroed[(number, index, coefficient)] = SliceDecoder.requantize(
                        rule, level, intra, matrix[weights[scan]]) == 0
                    scan += 1

        steps = slice_steps(slice_, picture, self.long_codes)
        for (position, element, where), (waiting, next_element, _) in zip(steps, steps[1:]):
            number = where if isinstance(where, int) or where is None else where[0]
            if element == "macroblock_type":
                self.types.append((8 * start + position, "Q" in macroblocks[number][0].kind))
            low = -(-(position + 32) // 8)
            high = -(-(waiting + 32) // 8) - 1
            cuts = [size for size in range(low, min(high, len(data)) + 1) if data[size - 1] != 0]
            if not cuts:
                continue
            place = self.place(element, next_element, where, macroblocks, zeroed)
            if place is None:
                continue
            outcome = macroblocks[number][2] if element in HEADER_ELEMENTS else None
            self.splits.append((start + cuts[0], 8 * start + waiting, waiting, place, outcome))
        return [new for _, new, _, _ in macroblocks]

    @staticmethod
    def place(element, next_element, where, macroblocks, zeroed):
        if element in HEADER_ELEMENTS:
            return "before the code, at " + next_element
        if element == "quantiser_scale_code":
            return "after the slice's code" if where is None else "after the macroblock's code"
        if element in MOTION_ELEMENTS:
            return "inside the motion vectors, at " + next_element
        named = {
            "macroblock_address_increment": "after the address increment",
            "coded_block_pattern": "after the coded block pattern",
            "dct_dc_size": "between the DC size and differential",
            "end_of_block": "between blocks",
        }
        if element in named:
            return named[element]
        if element != "coefficient" or not zeroed[where]:
            return None
        number, index, _ = where
        macroblock = macroblocks[number][0]
        count = len(macroblock.blocks[index].coefficients)
        if next_element == "end_of_block" and "I" not in macroblock.kind and all(
                zeroed[(number, index, k)] for k in range(count)):
            return "before end_of_block of a block whose levels all fell to zero"
        return "after a level that fell to zero in " + ("an intra" if "I" in macroblock.kind else "a non-intra") + " block"

    def quant_before(self, begin, end):
        """Quant flag of the last macroblock_type between two bit positions of the stream, or None."""
        flag = None
        for position, quant in self.types:
            if begin <= position < end:
                flag = quant
        return flag

    def packets(self, program, begin, end):
        """Chunks of the stream from offset begin to end, in packets of at most 184 bytes."""
        chunks = []
        position = begin
        while position < end:
            size = min(end - position, 184 - PES_HEADER_BYTES if position == 0 else 184)
            chunks += program.chunks((self.stream[position:position + size], position == 0, False))
            position += size
        return chunks


def switch_parts(streams):
    """Interleave two streams so that every place and every code outcome meets a program switch.

    Each part of a stream ends at one of its splits. A stream split before its code must see the
    other stream decode a macroblock_type with the quant flag and one without before it goes on,
    and once a PES header alone. Return the chunks of each part with the region bit at which the
    model's decoder must wait, and what the switches met."""
    needs = {("place", place) for place in PLACES}
    needs |= {("pair", outcome, flag) for outcome in OUTCOMES for flag in (False, True)}
    needs |= {("pes", outcome) for outcome in OUTCOMES}
    answers = AnswerLog()
    engine = SliceEngine(answers)
    for chunk in table_chunks():
        engine.process(*chunk)
    programs = [Program(stream.number, stream.config, []) for stream in streams]
    position = [0, 0]
    waiting = [0, 0]
    outcome = [None, None]
    header = [False, False]
    between = [[], []]
    last_type = (None, None)
    parts = []
    met = []
    turn = 0
    while needs:
        if len(parts) > 400:
            raise ValueError("switch plan does not meet %s" % sorted(needs, key=str))
        # the bits of a macroblock header that waits for its code may or may not be in the packer yet,
        # so a PES start of the waiting program would close its record at a byte that is not fixed
        other = 1 - turn
        if outcome[other] in OUTCOMES and ("pes", outcome[other]) in needs and not between[other] \
                and not header[turn]:
            parts.append((turn, programs[turn].chunks((b"", True, False)), None))
            for chunk in parts[-1][1]:
                engine.process(*chunk)
            between[other].append(None)
            turn = other
            continue

        # the stream goes on after a PES header alone or the other's macroblock_type
        if outcome[turn] in OUTCOMES and (between[turn] == [None] or last_type[0] == other):
            met.append(("pes", outcome[turn]) if between[turn] == [None] else ("pair", outcome[turn], last_type[1]))
            needs.discard(met[-1])

        stream = streams[turn]
        best = None
        for split in stream.splits:
            cut, bit, _, place, result = split
            if cut <= position[turn]:
                continue
            if cut > position[turn] + 4000:
                break
            flag = stream.quant_before(waiting[turn], bit)
            score = 2 * (("place", place) in needs)
            if outcome[other] in OUTCOMES and flag is not None and not between[other]:
                score += 2 * (("pair", outcome[other], flag) in needs)
            if result in OUTCOMES:
                score += any(need[1] == result for need in needs if need[0] != "place")
            if best is None or score > best[0]:
                best = (score, split, flag)
        if best is None:
            raise ValueError("program %d has no split left" % stream.number)
        _, split, flag = best

        part = stream.packets(programs[turn], position[turn], split[0])
        for chunk in part:
            engine.process(*chunk)
        decoder = engine.states[stream.number].decoder
        if decoder is None or decoder.position != split[2]:
            raise ValueError("program %d does not stop at bit %d" % (stream.number, split[2]))
        parts.append((turn, part, split[2]))

        # the place and outcome with the answers so far
        stream.evaluate(answers.answers.get(stream.number, []))
        split = next((item for item in stream.splits if item[:3] == split[:3]), split[:3] + (None, None))
        if flag is not None:
            last_type = (turn, flag)
        between[other].append(flag)
        position[turn] = split[0]
        waiting[turn] = split[1]
        outcome[turn] = split[4]
        header[turn] = split[3] is not None and split[3].startswith("before the code")
        between[turn] = []
        needs.discard(("place", split[3]))
        met.append(("place", split[3]))
        turn = other

    for index, stream in enumerate(streams):
        parts.append((index, stream.packets(programs[index], position[index], len(stream.stream)), None))
    for index, program in enumerate(programs):
        parts.append((index, program.flush(), None))
    return parts, met


def case_switch_points():
    streams = []
    for number, seed, ratio in ((3, 111, 200), (11, 112, 120)):
        sequence = video.build_sequence(
            seed, width=16, height=2, pictures=("I", "P", "B", "P", "I", "B", "P"), quant=0.35,
            quantiser_scale_codes=(2, 20), matrices="default",
        )
        streams.append(SplitStream(number, ratio, sequence))
    parts, met = switch_parts(streams)
    chunks = table_chunks() + [chunk for _, part, _ in parts for chunk in part]

    # with the same offsets, each program's records are those of a run alone
    answers = AnswerLog()
    engine = SliceEngine(answers)
    for chunk in chunks:
        engine.process(*chunk)
    for stream in streams:
        alone = SliceEngine(AnswerReplay(answers.answers[stream.number]))
        for header, payload in chunks:
            if header >> 28 == KIND_TABLE_WRITE or (header >> 24) & 15 == stream.number:
                alone.process(header, payload)
        if [record for record in engine.records if record[0] == stream.number] != alone.records:
            raise ValueError("program %d differs from its run alone" % stream.number)
    return chunks, parts, met


def main():
    total = 0
    cases = [
        ("basic", case_basic()),
        ("short_mb", case_short_macroblocks()),
        ("escape", case_escape()),
        ("lost_levels", case_lost_levels()),
        ("switch", case_switch()),
        ("break", case_break()),
        ("field_dual", case_field_dual()),
        ("syntax", case_syntax()),
    ]
    switch_chunks, parts, met = case_switch_points()
    cases.append(("switch_points", switch_chunks))
    throughput, extra = case_throughput()
    cases.append(("throughput", throughput))
    for name, chunks in cases:
        words, engine = write_case(name, chunks, extra if name == "throughput" else 0, steps=name == "short_mb")
        total += words
        print("engine_%s: %d chunk port words, %d ring words, %d messages" % (
            name, words, len(engine.ring), len(engine.messages)))
    print("engine_switch_points: %d parts, switches at %d places and %d code outcomes" % (
        len(parts), len({need for need in met if need[0] == "place"}), len({need for need in met if need[0] != "place"})))
    print("total %d chunk port words" % total)


if __name__ == "__main__":
    main()
