from mpeg2_video import (
    BitReader, DEFAULT_INTRA, DEFAULT_NON_INTRA, START_EXTENSION, START_PICTURE,
    START_SEQUENCE, is_slice_code,
)

KIND_COPY_START = 0
KIND_SLICE_START = 1
KIND_CONTINUATION = 2
KIND_PARAMETERS = 3
KIND_MATRIX = 4
KIND_PES_START = 5
KIND_PCR = 6
KIND_BREAK = 7
KIND_TABLE_WRITE = 8
KIND_FLUSH = 9

LARGEST_CHUNK = 184
KEPT_REGION = 400


def chunk_header(kind, program, byte_count, config_word, initialize=False):
    """Return a chunk header word."""
    return (
        (kind << 28) | (program << 24) | (byte_count << 16)
        | (int(bool(initialize)) << 15) | (config_word & 0x7FFF)
    )


def pack_words(data):
    """Pack bytes four to a word, first byte in bits 31 to 24, last word padded with zeros."""
    data = bytes(data) + b"\x00" * (-len(data) % 4)
    return [int.from_bytes(data[index:index + 4], "big") for index in range(0, len(data), 4)]


def unpack_words(words, byte_count):
    """Return the first byte_count bytes of packed words."""
    return b"".join(word.to_bytes(4, "big") for word in words)[:byte_count]


def matrix_chunk(program, config_word, weights, intra):
    """Return a matrix chunk of 64 weights in zigzag order."""
    header = chunk_header(KIND_MATRIX, program, 64 | int(intra), config_word)
    return header, pack_words(bytes(weights))


def table_write_chunk(address, entry):
    """Return a table write chunk for one code table entry."""
    return chunk_header(KIND_TABLE_WRITE, 0, 4, address & 0x3FF), [entry]


class ProgramParser:
    """Dispatcher state of one program's elementary stream."""

    def __init__(self, program):
        """Create the parser of one program in its initialized state."""
        self.program = program
        self.config_word = 0
        self.reset()

    def reset(self):
        """Return to the initialized state, as after the program's enable or a soft reset."""
        self.held = bytearray()
        self.region_code = None
        self.region = bytearray()
        self.region_parsed = False
        self.region_cut = False
        self.sequence_seen = False
        self.picture_coding_type = 0
        self.chunks = []
        self.open_kind = None
        self.open_bytes = bytearray()
        self.mark = False

    def feed(self, payload_bytes, config_word, initialize=False):
        """Parse one packet's payload and return its chunks; initialize resets first and marks the first chunk."""
        if initialize:
            self.reset()
            self.mark = True
        self.config_word = config_word
        for byte in payload_bytes:
            self._byte(byte)
        self._close()
        return self._take()

    def release_held(self, config_word=None):
        """Close the open chunk before a PES header and return the chunks; held bytes stay held."""
        if config_word is not None:
            self.config_word = config_word
        self._close()
        return self._take()

    def flush_held(self, config_word=None):
        """Release held bytes into the current region at a flush or the end of a stream, and return the chunks."""
        if config_word is not None:
            self.config_word = config_word
        if self.held:
            self._region_bytes(bytes(self.held))
            self.held.clear()
        self._close()
        return self._take()

    def discontinuity(self):
        """Forget held bytes after lost data. The current region keeps what it had before the loss, and
        the parameters and matrices that it holds whole still go out when it ends."""
        self.held.clear()
        self.region_cut = True

    def _take(self):
        chunks, self.chunks = self.chunks, []
        return chunks

    # Up to two zeros are held at the end of a packet, and 00 00 01 as well, because the chunk
    # kind of a new region depends on the byte after it.
    def _byte(self, byte):
        held = self.held
        if len(held) == 3:
            self._start_region(bytes(held) + bytes([byte]))
            held.clear()
        elif byte == 0:
            if len(held) == 2:
                self._region_bytes(b"\x00")
            else:
                held.append(0)
        elif byte == 1 and len(held) == 2:
            held.append(1)
        else:
            if held:
                self._region_bytes(bytes(held))
                held.clear()
            self._region_bytes(bytes([byte]))

    def _start_region(self, start_code):
        self._close()
        self._end_region()
        value = start_code[3]
        self.region_code = value
        self.region = bytearray(start_code)
        self.region_parsed = value not in (START_SEQUENCE, START_EXTENSION, START_PICTURE)
        self.region_cut = False
        self.open_kind = KIND_SLICE_START if is_slice_code(value) else KIND_COPY_START
        self.open_bytes = bytearray(start_code)

    def _region_bytes(self, data):
        if not self.region_parsed and not self.region_cut and len(self.region) < KEPT_REGION:
            self.region.extend(data)
        for byte in data:
            if self.open_kind is None:
                self.open_kind = KIND_CONTINUATION
            self.open_bytes.append(byte)
            if len(self.open_bytes) == LARGEST_CHUNK:
                self._close()

    def _close(self):
        if self.open_kind is None:
            return
        self._emit(self.open_kind, bytes(self.open_bytes))
        self.open_kind = None
        self.open_bytes = bytearray()

    def _emit(self, kind, data, byte_count=None):
        if byte_count is None:
            byte_count = len(data)
        header = chunk_header(kind, self.program, byte_count, self.config_word, self.mark)
        self.mark = False
        self.chunks.append((header, pack_words(data)))

    def _end_region(self):
        if self.region_parsed or self.region_code is None:
            return
        self.region_parsed = True
        reader = BitReader(self.region, 32)

        # a region cut by lost data sends only what it holds whole
        size = 8 * len(self.region) if self.region_cut else None

        def whole(bits):
            return size is None or reader.position + bits <= size

        if self.region_code == START_SEQUENCE:
            reader.position += 62
            matrices = []
            for default, byte_count in ((DEFAULT_INTRA, 65), (DEFAULT_NON_INTRA, 64)):
                if not whole(1) or reader.peek(1) and not whole(513):
                    break
                matrices.append((self._matrix(reader) or default, byte_count))
            if len(matrices) == 2:
                self.sequence_seen = True
            for weights, byte_count in matrices:
                self._emit(KIND_MATRIX, bytes(weights), byte_count)
        elif self.region_code == START_PICTURE:
            reader.position += 10
            if whole(3):
                self.picture_coding_type = reader.read(3)
        elif self.region_code == START_EXTENSION:
            if not whole(4):
                return
            identifier = reader.read(4)
            if identifier == 3:
                for byte_count in (65, 64):
                    if not whole(1) or reader.peek(1) and not whole(513):
                        break
                    weights = self._matrix(reader)
                    if weights:
                        self._emit(KIND_MATRIX, bytes(weights), byte_count)
            elif identifier == 8 and whole(26):
                self._emit(KIND_PARAMETERS, self._parameters(reader).to_bytes(4, "big"), 4)

    @staticmethod
    def _matrix(reader):
        if not reader.read(1):
            return None
        return [reader.read(8) for _ in range(64)]

    def _parameters(self, reader):
        word = reader.read(16)
        reader.read(2)
        structure = reader.read(2)
        reader.read(1)
        flags = reader.read(5)
        word = (word << 3) | self.picture_coding_type
        word = (word << 2) | structure
        word = (word << 5) | flags
        word = (word << 1) | int(self.sequence_seen)
        return word << 5
