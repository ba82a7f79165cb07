from bisect import bisect_left

from es_parser import (
    KIND_BREAK, KIND_CONTINUATION, KIND_COPY_START, KIND_FLUSH, KIND_MATRIX,
    KIND_PARAMETERS, KIND_PCR, KIND_PES_START, KIND_SLICE_START, KIND_TABLE_WRITE,
    pack_words, unpack_words,
)
from mpeg2_video import (
    ADDRESS_INCREMENT, CODED_BLOCK_PATTERN, DC_SIZE_CHROMINANCE, DC_SIZE_LUMINANCE,
    DCT_FIRST, DCT_TABLE, DEFAULT_INTRA, DEFAULT_NON_INTRA, DMVECTOR, END_OF_BLOCK,
    FRAME, MACROBLOCK_ESCAPE, MACROBLOCK_TYPE, MOTION_CODE, QUANTISER_SCALE,
    WEIGHT_INDEX, peek_bits,
)

MESSAGE_COUNT = 0
MESSAGE_REQUEST = 1
MESSAGE_SWITCH = 2

RECORD_DATA = 0
RECORD_PES_START = 1
RECORD_PCR = 2
RECORD_BREAK = 3
RECORD_INITIALIZE = 4
RECORD_FLUSH = 5

RECORD_BYTES = 32
STEP_DISTANCE = 24
COUNT_LIMIT = 1 << 25
EXCESS_LIMIT = 1 << 23

MODE_NONE = "none"
MODE_COPY = "copy"
MODE_SLICE = "slice"
MODE_COPIED_SLICE = "copied slice"
MODE_ENDED = "ended"
MODE_DISCARD = "discard"


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, limit):
    return max(-limit, min(limit - 1, value))


class RateControl:
    """Excess per program and the rate controller's answer rule, for any number of engine slots."""

    def __init__(self):
        self.excess = {}
        self.program = {}
        self.queue = {}
        self.applied = {}

    def offset(self, program):
        """Return the offset that the program's excess gives now."""
        return max(0, min(31, self.excess.get(program, 0) >> 14))

    def _apply(self, slot):
        program = self.program[slot]
        total = self.excess.get(program, 0) + self.queue[slot].pop(0)
        self.excess[program] = saturate(total, EXCESS_LIMIT)
        self.applied[slot] = (self.applied[slot] + 1) & 0xFF

    def receive(self, kind, data, slot=0):
        """Take one message of an engine; return the offset for a request, otherwise None."""
        if kind == MESSAGE_COUNT:
            self.queue.setdefault(slot, []).append(signed(data, 26))
            return None
        if kind == MESSAGE_SWITCH:
            while self.queue.get(slot):
                self._apply(slot)
            program = data & 15
            self.program[slot] = program
            self.queue[slot] = []
            self.applied[slot] = 0
            if data & 16:
                self.excess[program] = 0
            return None
        wanted = data & 0xFF
        while self.applied[slot] != wanted:
            if not self.queue[slot]:
                raise RuntimeError("request for a count that was never sent")
            self._apply(slot)
        return self.offset(self.program[slot])


class ProgramState:
    """Engine state of one program: parameters, region, decoder, packer and open record."""

    def __init__(self, program):
        self.program = program
        self.intra_matrix = list(DEFAULT_INTRA)
        self.non_intra_matrix = list(DEFAULT_NON_INTRA)
        self.initialize()

    def initialize(self):
        self.parameters = 0
        self.mode = MODE_NONE
        self.region = bytearray()
        self.closed = False
        self.decoder = None
        self.steps = 0
        self.count_steps = []
        self.ratio = 0
        self.copied_bits = 0
        self.packer = 0
        self.packer_bits = 0
        self.record = bytearray()


class SliceDecoder:
    """Step-by-step decode, requantization and re-encoding of one slice region."""

    def __init__(self, engine, program, state):
        self.engine = engine
        self.program = program
        self.state = state
        parameters = state.parameters
        self.f_code = [(parameters >> (28 - 4 * index)) & 15 for index in range(4)]
        self.coding_type = (parameters >> 13) & 7
        self.structure = (parameters >> 11) & 3
        self.frame_pred_frame_dct = (parameters >> 10) & 1
        self.concealment = (parameters >> 9) & 1
        self.scales = QUANTISER_SCALE[(parameters >> 8) & 1]
        self.intra_vlc_format = (parameters >> 7) & 1
        self.weight_index = WEIGHT_INDEX[(parameters >> 6) & 1]
        self.position = 0
        self.outcome = None
        self.output_bits = 0
        self.trace = []
        self.steps = self.run()

    # A step is taken only when the 32 bits from its start are in the queue or the region has
    # ended. Where decoding stops at a chunk boundary therefore does not depend on timing.
    def ready(self):
        state = self.state
        return state.closed or self.position + 32 <= 8 * len(state.region)

    def wait(self):
        while not self.ready():
            yield

    def window(self):
        return peek_bits(self.state.region, self.position, 32)

    def take(self, width, output=()):
        self.position += width
        self.state.steps += 1
        for value, bits in output:
            self.emit(value, bits)

    def copy(self, width):
        self.take(width, [(self.window() >> (32 - width), width)])

    def emit(self, value, width):
        self.output_bits += width
        self.engine.emit(self.state, value, width)

    def run(self):
        engine = self.engine
        yield from self.wait()
        offset = engine.request(self.program, self.state)
        self.copy(32)

        yield from self.wait()
        self.input_code = self.window() >> 27
        self.sent_code = min(31, self.input_code + offset)
        self.take(5, [(self.sent_code, 5)])

        yield from self.wait()
        if self.window() >> 31:
            self.copy(9)
            while True:
                yield from self.wait()
                if not self.window() >> 31:
                    break
                self.copy(9)
        self.copy(1)

        while True:
            complete = yield from self.macroblock()
            if not complete:
                self.outcome = "illegal"
                return
            yield from self.wait()
            if self.window() >> 9 == 0:
                self.take(0)
                self.outcome = "end"
                return

    def macroblock(self):
        engine = self.engine
        state = self.state
        yield from self.wait()
        offset = engine.request(self.program, state)
        start = self.position
        self.output_bits = 0

        # address
        while self.window() >> 21 == MACROBLOCK_ESCAPE[0]:
            self.copy(11)
            yield from self.wait()
        found = ADDRESS_INCREMENT.match(self.window())
        if found is None:
            return False
        self.copy(found[1])

        # modes
        yield from self.wait()
        types = MACROBLOCK_TYPE.get(self.coding_type)
        found = types.match(self.window()) if types else None
        if found is None:
            return False
        kind, width = found
        self.take(width)
        intra = "I" in kind
        pattern = "P" in kind
        motion = "F" in kind or "B" in kind
        modes = []
        motion_type = None
        if motion and (self.structure != FRAME or not self.frame_pred_frame_dct):
            yield from self.wait()
            motion_type = self.window() >> 30
            if motion_type == 0:
                return False
            self.take(2)
            modes.append((motion_type, 2))
        if self.structure == FRAME and not self.frame_pred_frame_dct and (intra or pattern):
            yield from self.wait()
            modes.append((self.window() >> 31, 1))
            self.take(1)
        original = self.input_code
        if "Q" in kind:
            yield from self.wait()
            original = self.window() >> 27
            self.take(5)
        self.input_code = original
        new_code = min(31, original + offset)
        send_code = (intra or pattern) and new_code != self.sent_code
        if send_code:
            self.sent_code = new_code
        # macroblock_type, motion type, dct_type and the code go out together with the last of
        # these steps, since the quant flag is known only after the input's code
        output_kind = ("Q" if send_code else "") + kind.lstrip("Q")
        self.emit(*types.encode[output_kind])
        for value, bits in modes:
            self.emit(value, bits)
        if send_code:
            self.emit(new_code, 5)
        self.unchanged = new_code == original
        self.original_scale = self.scales[original]
        self.new_scale = self.scales[new_code]

        # motion vectors
        concealment = intra and self.concealment
        for direction, present in ((0, "F" in kind or concealment), (1, "B" in kind)):
            if not present:
                continue
            if intra or self.structure == FRAME and motion_type is None:
                count, field_format, dual = 1, self.structure != FRAME, False
            elif self.structure == FRAME:
                count, field_format, dual = {1: (2, True, False), 2: (1, False, False), 3: (1, True, True)}[motion_type]
            else:
                count, field_format, dual = {1: (1, True, False), 2: (2, True, False), 3: (1, True, True)}[motion_type]
            for _ in range(count):
                if count == 2 or (field_format and not dual):
                    yield from self.wait()
                    self.copy(1)
                for component in (0, 1):
                    yield from self.wait()
                    found = MOTION_CODE.match(self.window())
                    if found is None:
                        return False
                    self.copy(found[1])
                    residual = (self.f_code[2 * direction + component] - 1) & 15
                    if residual and found[0] != 0:
                        yield from self.wait()
                        self.copy(residual)
                    if dual:
                        yield from self.wait()
                        found = DMVECTOR.match(self.window())
                        self.copy(found[1])
        if concealment:
            yield from self.wait()
            self.copy(1)

        # blocks
        coded = [True] * 6 if intra else [False] * 6
        if pattern:
            yield from self.wait()
            found = CODED_BLOCK_PATTERN.match(self.window())
            if found is None:
                return False
            self.copy(found[1])
            coded = [bool(found[0] & (1 << (5 - index))) for index in range(6)]
        blocks = []
        for index in range(6):
            if coded[index]:
                levels = yield from self.block(index, intra)
                if levels is None:
                    return False
                blocks.append(levels)
        self.trace.append((new_code, blocks))
        engine.count(self.program, state, self.output_bits, self.position - start)
        return True

    def block(self, index, intra):
        state = self.state
        if intra:
            yield from self.wait()
            sizes = DC_SIZE_LUMINANCE if index < 4 else DC_SIZE_CHROMINANCE
            size, width = sizes.match(self.window())
            self.copy(width)
            if size:
                yield from self.wait()
                self.copy(size)
        matrix = state.intra_matrix if intra else state.non_intra_matrix
        table = 1 if intra and self.intra_vlc_format else 0
        scan = 1 if intra else 0
        first = not intra
        output_first = not intra
        merged = 0
        last = None
        levels = []
        while True:
            yield from self.wait()
            found = (DCT_FIRST if first else DCT_TABLE[table]).match(self.window())
            if found is None:
                return None
            value, width = found
            first = False
            if value == "eob":
                output = []
                if not intra and not levels:
                    run, sign = last
                    output = self.engine.encode(run, -1 if sign else 1, 0, True)
                    levels.append((run, -1 if sign else 1))
                code = END_OF_BLOCK[table]
                self.take(width, output + [(int(code, 2), len(code))])
                return levels
            if value == "escape":
                window = self.window()
                run = (window >> 20) & 63
                level = signed(window >> 8, 12)
                width = 24
            else:
                run, level = value
                if (self.window() >> (31 - width)) & 1:
                    level = -level
                width += 1
            scan += run
            if scan > 63:
                return None
            requantized = self.requantize(level, intra, matrix[self.weight_index[scan]])
            last = (scan, level < 0)
            scan += 1
            if requantized == 0:
                merged += run + 1
                self.take(width)
                continue
            run += merged
            merged = 0
            self.take(width, self.engine.encode(run, requantized, table, output_first))
            output_first = False
            levels.append((run, requantized))

    def requantize(self, level, intra, weight):
        if self.unchanged:
            return level
        if level == 0:
            return 0
        sign = -1 if level < 0 else 1
        numerator = (2 * level + (0 if intra else sign)) * weight * self.original_scale
        value = numerator // 32 if numerator >= 0 else -(-numerator // 32)
        value = max(-2048, min(2047, value))
        denominator = 2 * weight * self.new_scale
        if value == 0 or denominator == 0:
            return 0
        rounding = weight * self.new_scale if intra else 0
        magnitude = min(2047, (32 * abs(value) + rounding) // denominator)
        return magnitude if value > 0 else -magnitude


class SliceEngine:
    """One slice engine: takes chunks in queue order, keeps ring records and rate-controller messages."""

    def __init__(self, rate_control=None, slot=0, copy_mode=None):
        """Create an engine; copy_mode is None (never), True (always) or a function (program, slice number) -> bool."""
        self.rate_control = rate_control if rate_control is not None else RateControl()
        self.slot = slot
        self.copy_mode = copy_mode
        self.table = [0] * 1024
        self.states = [ProgramState(program) for program in range(16)]
        self.current = None
        self.slices = 0
        self.ring = []
        self.records = []
        self.messages = []
        self.traces = []
        self.copied_run = None

    def process(self, header, payload):
        """Process one chunk (header word, payload words)."""
        kind = header >> 28
        program = (header >> 24) & 15
        byte_count = (header >> 16) & 0xFF
        initialize = (header >> 15) & 1
        config = header & 0x7FFF
        if kind == KIND_TABLE_WRITE:
            self.table[config & 0x3FF] = payload[0]
            return
        if kind > KIND_FLUSH:
            return
        state = self.states[program]
        # an initialize mark switches even to the same program, to clear its excess
        if program != self.current or initialize:
            self.message(MESSAGE_SWITCH, (initialize << 4) | program)
            self.current = program
            state.count_steps = []
        if initialize:
            state.initialize()
            self.commit(program, RECORD_INITIALIZE, b"")
        data = unpack_words(payload, byte_count)

        if kind in (KIND_COPY_START, KIND_SLICE_START, KIND_PARAMETERS, KIND_MATRIX, KIND_FLUSH):
            self.end_region(program, state, broken=False)
        if kind == KIND_COPY_START:
            state.mode = MODE_COPY
            self.copy_records(program, data)
        elif kind == KIND_SLICE_START:
            self.slice_start(program, state, config, data)
        elif kind == KIND_CONTINUATION:
            self.continuation(program, state, data)
        elif kind == KIND_PARAMETERS:
            state.parameters = payload[0]
        elif kind == KIND_MATRIX:
            weights = list(data[:64]) + [0] * (64 - len(data[:64]))
            if byte_count & 1:
                state.intra_matrix = weights
            else:
                state.non_intra_matrix = weights
        elif kind == KIND_PES_START:
            # a decoded slice's open record closes at its whole bytes, and the packer keeps the rest
            self.close_record(program, state)
            self.copy_records(program, data, RECORD_PES_START)
        elif kind == KIND_PCR:
            self.close_record(program, state)
            self.commit(program, RECORD_PCR, b"".join(word.to_bytes(4, "big") for word in payload[:3]))
        elif kind == KIND_BREAK:
            self.end_region(program, state, broken=True)
            self.commit(program, RECORD_BREAK, b"")
            state.mode = MODE_DISCARD
        elif kind == KIND_FLUSH:
            self.commit(program, RECORD_FLUSH, b"")
            state.mode = MODE_NONE

    def slice_start(self, program, state, config, data):
        number = self.slices
        self.slices += 1
        state.ratio = (config >> 1) & 0xFF
        enabled = config & 1 and state.parameters & 0x20
        forced = self.copy_mode(program, number) if callable(self.copy_mode) else bool(self.copy_mode)
        if not enabled or forced:
            state.mode = MODE_COPIED_SLICE
            state.copied_bits = 8 * len(data)
            self.pack_bytes(state, data)
            return
        state.mode = MODE_SLICE
        state.region = bytearray(data)
        state.closed = False
        state.decoder = SliceDecoder(self, program, state)
        self.advance(program, state)

    def continuation(self, program, state, data):
        if state.mode in (MODE_NONE, MODE_COPY):
            self.copy_records(program, data)
        elif state.mode == MODE_COPIED_SLICE:
            state.copied_bits += 8 * len(data)
            self.pack_bytes(state, data)
        elif state.mode == MODE_SLICE:
            state.region.extend(data)
            self.advance(program, state)

    def end_region(self, program, state, broken):
        if state.mode == MODE_SLICE:
            if broken:
                self.finish_slice(program, state)
            else:
                state.closed = True
                self.advance(program, state)
        elif state.mode == MODE_COPIED_SLICE:
            self.close_record(program, state)
            bits = state.copied_bits
            self.copied_count(state, 256 * bits - state.ratio * bits)
            state.mode = MODE_ENDED

    def advance(self, program, state):
        decoder = state.decoder
        try:
            next(decoder.steps)
        except StopIteration:
            self.traces.append((program, decoder.trace))
            rest = bytes(state.region[(decoder.position + 7) // 8:])
            self.finish_slice(program, state)
            if decoder.outcome == "illegal":
                self.commit(program, RECORD_BREAK, b"")
                state.mode = MODE_DISCARD
            else:
                # bytes after the slice end are copied, which keeps stuffing and a slice
                # whose start code was lost under a PES header
                state.mode = MODE_COPY
                self.copy_records(program, rest)

    def finish_slice(self, program, state):
        if state.packer_bits:
            self.emit(state, 0, 8 - state.packer_bits)
        self.close_record(program, state)
        state.decoder = None
        state.region = bytearray()
        state.mode = MODE_ENDED

    def request(self, program, state):
        first = state.steps
        included = bisect_left(state.count_steps, first - STEP_DISTANCE)
        answer = self.message(MESSAGE_REQUEST, included & 0xFF)
        return answer

    def count(self, program, state, output_bits, input_bits):
        self.close_run()
        value = 256 * output_bits - state.ratio * input_bits
        self.send_count(program, state, value, state.steps - 1)

    def copied_count(self, state, value):
        # copied slices with no step between them send one count, their sum, when the next step or switch comes
        last_step = state.steps - 1
        run = self.copied_run
        if run is not None and run[0] is state and run[2] == last_step:
            run[1] += value
        else:
            self.close_run()
            self.copied_run = [state, value, last_step]

    def close_run(self):
        if self.copied_run is not None:
            state, value, last_step = self.copied_run
            self.copied_run = None
            self.send_count(state.program, state, value, last_step)

    def send_count(self, program, state, value, last_step):
        state.count_steps.append(last_step)
        self.message(MESSAGE_COUNT, saturate(value, COUNT_LIMIT) & 0x3FFFFFF)

    def message(self, kind, data):
        if kind != MESSAGE_COUNT:
            self.close_run()
        self.messages.append((kind, data))
        return self.rate_control.receive(kind, data, self.slot)

    def encode(self, run, level, table, first):
        magnitude = abs(level)
        sign = int(level < 0)
        if first and run == 0 and magnitude == 1:
            return [(2 | sign, 2)]
        if run <= 31 and magnitude <= 16:
            entry = self.table[(table << 9) | (run << 4) | (magnitude - 1)]
            width = (entry >> 16) & 31
            if width:
                return [(entry & 0xFFFF, width), (sign, 1)]
        return [(1, 6), (run, 6), (level & 0xFFF, 12)]

    def emit(self, state, value, width):
        state.packer = (state.packer << width) | (value & ((1 << width) - 1))
        state.packer_bits += width
        while state.packer_bits >= 8:
            state.packer_bits -= 8
            state.record.append((state.packer >> state.packer_bits) & 0xFF)
            if len(state.record) == RECORD_BYTES:
                self.commit(state.program, RECORD_DATA, bytes(state.record))
                state.record.clear()
        state.packer &= (1 << state.packer_bits) - 1

    def pack_bytes(self, state, data):
        # a copied slice goes through the packer like a decoded one, so copy mode changes no record
        for byte in data:
            state.record.append(byte)
            if len(state.record) == RECORD_BYTES:
                self.commit(state.program, RECORD_DATA, bytes(state.record))
                state.record.clear()

    def close_record(self, program, state):
        if state.record:
            self.commit(program, RECORD_DATA, bytes(state.record))
            state.record.clear()

    def copy_records(self, program, data, first_kind=RECORD_DATA):
        kind = first_kind
        for start in range(0, len(data), RECORD_BYTES):
            self.commit(program, kind, data[start:start + RECORD_BYTES])
            kind = RECORD_DATA
        if not data and first_kind != RECORD_DATA:
            self.commit(program, first_kind, b"")

    def commit(self, program, kind, data):
        self.records.append((program, kind, bytes(data)))
        self.ring.append((program, (kind << 28) | len(data)))
        self.ring.extend((program, word) for word in pack_words(data))
