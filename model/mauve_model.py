"""MAUVE-RMW reference model"""

from dataclasses import dataclass, field

PIXELS = 64
GROUP_PIXELS = 16
BEATS = 4
BEAT_BITS = 512
LINE_BITS = 2048
HEADER_BITS = 64

LATENCY = 16
RETIRE_DELAY = 8
FWD_HOLD = 24
RR_MAX_AGE = 16
WINDOW = 32
TAG_TILES = 8192

ID_VALUE = 0x524D5703
RETRY_LIMIT_RESET = 3
COMMAND_TAG_FILL = 0x1
COMMAND_CNT_CLEAR = 0x2

STATUS_READY = 0x01
STATUS_TAG_VALID = 0x02
STATUS_CORE_IN_RESET = 0x08

STICKY_POISON_LIMIT = 0x1
STICKY_PROTOCOL_ERROR = 0x2
STICKY_DECODE_ERROR = 0x4

REG_ID = 0x000
REG_CLEAR_COLOR = 0x004
REG_RETRY_LIMIT = 0x008
REG_COMMAND = 0x00C
REG_STATUS = 0x010
REG_STICKY = 0x014
REG_REPLAY = 0x018
REG_CNT_POISON = 0x020
REG_CNT_ABORT = 0x024
REG_CNT_REPLAY = 0x028
REG_CNT_PROTOCOL = 0x02C
CORE_REGISTERS = (REG_COMMAND, REG_REPLAY, REG_CNT_POISON, REG_CNT_ABORT, REG_CNT_REPLAY, REG_CNT_PROTOCOL)
LISTED_REGISTERS = (REG_ID, REG_CLEAR_COLOR, REG_RETRY_LIMIT, REG_STATUS, REG_STICKY) + CORE_REGISTERS

HTRANS_IDLE = 0
HTRANS_BUSY = 1
HTRANS_NONSEQ = 2
HTRANS_SEQ = 3
RESP_OKAY = 0
RESP_ERROR = 1

STATE_CLEAR = 0
STATE_UNCOMPRESSED = 5
WIDTHS = (0, 2, 4, 8)
COMPRESSED_MAX_WIDTH = 28

BEAT_MASK = (1 << BEAT_BITS) - 1
LINE_MASK = (1 << LINE_BITS) - 1


# Line and beat conversion

def beats_of_line(line):
    return [(line >> (BEAT_BITS * beat)) & BEAT_MASK for beat in range(BEATS)]


def line_of_beats(beats):
    line = 0
    for index, beat in enumerate(beats):
        line |= (beat & BEAT_MASK) << (BEAT_BITS * index)
    return line


def tile_of_line(line):
    return bytes((line >> (8 * index)) & 0xFF for index in range(PIXELS * 4))


def line_of_tile(tile):
    return int.from_bytes(bytes(tile), "little")


def pixel(tile, index):
    return int.from_bytes(tile[4 * index:4 * index + 4], "little")


def channel(tile, index, chan):
    return tile[4 * index + chan]


def enables_of_beats(be_beats):
    """Byte-enable beats (4 x 64 bits) as one 256-bit mask, bit k for byte k of the tile."""
    mask = 0
    for index, be in enumerate(be_beats):
        mask |= (be & ((1 << 64) - 1)) << (64 * index)
    return mask


# Width choice

def width_code(value_range):
    for code, width in enumerate(WIDTHS):
        if value_range < (1 << width):
            return code
    raise ValueError("range above 255")


def beats_for_width(total_width):
    return -(-(HEADER_BITS + PIXELS * total_width) // BEAT_BITS)


def state_for_width(total_width):
    if total_width <= COMPRESSED_MAX_WIDTH:
        return beats_for_width(total_width)
    return STATE_UNCOMPRESSED


def beats_for_state(state):
    if 1 <= state <= 4:
        return state
    if state == STATE_UNCOMPRESSED:
        return BEATS
    return 0


def used_beats(state):
    """rr_ beats that a stored state reads; poison elsewhere is ignored."""
    return list(range(beats_for_state(state)))


def group_beats(total_width, group):
    """Beats that hold group g of a compressed line (first, last)."""
    start = HEADER_BITS + 16 * total_width * group
    end = start + 16 * total_width - 1
    if total_width == 0:
        return (start // BEAT_BITS, start // BEAT_BITS)
    return (start // BEAT_BITS, end // BEAT_BITS)


@dataclass
class Encoding:
    codes: int
    bases: int
    widths: tuple
    total_width: int
    state: int
    beats: int
    line: int

    def beat_list(self):
        return beats_of_line(self.line)[:self.beats]


def header_fields(line):
    codes = line & 0xFF
    bases = (line >> 8) & 0xFFFFFFFF
    widths = tuple(WIDTHS[(codes >> (2 * chan)) & 3] for chan in range(4))
    return codes, bases, widths


# Encoder

def encode(tile, force_uncompressed=False):
    """Choose bases and widths, then pack the tile into its stored line."""
    tile = bytes(tile)
    codes = 0
    bases = 0
    widths = []
    for chan in range(4):
        values = [channel(tile, index, chan) for index in range(PIXELS)]
        low = min(values)
        code = width_code(max(values) - low)
        codes |= code << (2 * chan)
        bases |= low << (8 * chan)
        widths.append(WIDTHS[code])
    total = sum(widths)
    state = state_for_width(total)
    if force_uncompressed:
        state = STATE_UNCOMPRESSED

    if state == STATE_UNCOMPRESSED:
        return Encoding(codes, bases, tuple(widths), total, state, BEATS, line_of_tile(tile))

    line = codes | (bases << 8)
    for group in range(PIXELS // GROUP_PIXELS):
        position = HEADER_BITS + 16 * total * group
        for chan in range(4):
            width = widths[chan]
            base = (bases >> (8 * chan)) & 0xFF
            for index in range(GROUP_PIXELS):
                delta = channel(tile, GROUP_PIXELS * group + index, chan) - base
                line |= delta << position
                position += width
    return Encoding(codes, bases, tuple(widths), total, state, state, line)


# Decoder

def decode(line, state, clear_color):
    """Old tile of a stored line. Returns (tile bytes, unreadable)."""
    if state == STATE_CLEAR:
        return (clear_color & 0xFFFFFFFF).to_bytes(4, "little") * PIXELS, False
    if state == STATE_UNCOMPRESSED:
        return tile_of_line(line & LINE_MASK), False
    if not 1 <= state <= 4:
        return bytes(PIXELS * 4), True

    # Bits past the state's beats are not read.
    line &= (1 << (BEAT_BITS * state)) - 1
    codes, bases, widths = header_fields(line)
    total = sum(widths)
    tile = bytearray(PIXELS * 4)
    for group in range(PIXELS // GROUP_PIXELS):
        position = HEADER_BITS + 16 * total * group
        for chan in range(4):
            width = widths[chan]
            base = (bases >> (8 * chan)) & 0xFF
            for index in range(GROUP_PIXELS):
                delta = (line >> position) & ((1 << width) - 1)
                tile[4 * (GROUP_PIXELS * group + index) + chan] = (base + delta) & 0xFF
                position += width
    return bytes(tile), False


# Merge

def merge(old_tile, write_tile, enables):
    """enables: 256-bit mask, bit k selects write byte k."""
    return bytes(write_tile[k] if (enables >> k) & 1 else old_tile[k] for k in range(PIXELS * 4))


def rmw(old_line, old_state, clear_color, write_beats, be_beats):
    """Codec path of one job without faults: returns (Encoding, poison)."""
    old_tile, unreadable = decode(old_line, old_state, clear_color)
    new_tile = merge(old_tile, tile_of_line(line_of_beats(write_beats)), enables_of_beats(be_beats))
    return encode(new_tile, force_uncompressed=unreadable), unreadable


# Tag store

def tag_location(tile):
    """(bank, row, nibble) of a tile's state."""
    return tile & 3, (tile >> 5) & 0xFF, (tile >> 2) & 7


class TagStore:
    def __init__(self):
        self.words = [[0] * 256 for _ in range(4)]

    def fill(self):
        for bank in self.words:
            for row in range(len(bank)):
                bank[row] = 0

    def read(self, tile):
        bank, row, nibble = tag_location(tile)
        return (self.words[bank][row] >> (4 * nibble)) & 0xF

    def write(self, tile, state):
        bank, row, nibble = tag_location(tile)
        word = self.words[bank][row] & ~(0xF << (4 * nibble))
        self.words[bank][row] = word | ((state & 0xF) << (4 * nibble))


# Timing rules

def issue_slot(c0):
    return c0 + LATENCY


def retire_cycle(last_beat):
    return last_beat + RETIRE_DELAY


def forwards(write_start, source_last_beat, source_unretired):
    """Whether a job forwards from the newest earlier job to its tile.

    write_start is the cycle of the job's wr_ beat 0. source_last_beat is the
    cycle of the last beat of that job's latest send, or None when there is
    no earlier job to the tile. source_unretired is taken in write_start.
    """
    if source_unretired:
        return True
    if source_last_beat is None:
        return False
    return source_last_beat >= write_start - FWD_HOLD


def reread_slot_ok(resend_start, other_starts, wr_beats):
    """A re-sent return's slot: 4 cycles from other beat 0s, no wr_ beat in its 8-cycle window."""
    if any(abs(resend_start - start) < 4 for start in other_starts):
        return False
    return not any(resend_start <= beat < resend_start + 8 for beat in wr_beats)


# Job-level model

@dataclass
class Send:
    tile: int
    seq: int
    state: int
    beats: list
    poison: bool

    def tu(self):
        return (self.tile, self.state)


@dataclass
class Outcome:
    send: Send
    rereads: int
    poisoned_returns: int
    faulted: bool
    limit: bool


@dataclass
class Counters:
    poison: int = 0
    abort: int = 0
    replay: int = 0
    protocol: int = 0
    poison_limit: bool = False
    protocol_error: bool = False
    decode_error: bool = False


@dataclass
class Response:
    resp: int
    rdata: int = 0

    def data_phase(self):
        """(hreadyout, hresp, hrdata) of each data-phase cycle, mirror waits left out."""
        if self.resp == RESP_ERROR:
            return [(0, 1, 0), (1, 1, 0)]
        return [(1, 0, self.rdata)]


class RmwModel:
    """Jobs applied in sequence order, as seen at the ports."""

    def __init__(self, clear_color=0, retry_limit=RETRY_LIMIT_RESET):
        self.clear_color = clear_color
        self.retry_limit = retry_limit
        self.tag_valid = False
        self.tags = TagStore()
        self.array = {}
        self.tile_poison = {}
        self.sends = {}
        self.counters = Counters()

    def fill(self):
        self.tags.fill()
        self.tag_valid = True

    def command(self, value, core_in_reset=False):
        """COMMAND write. Returns False for the ERROR response during a core reset, which drops both bits."""
        if core_in_reset:
            return False
        if value & COMMAND_TAG_FILL:
            self.fill()
        if value & COMMAND_CNT_CLEAR:
            self.clear_counters()
        return True

    def clear_counters(self):
        """CNT_CLEAR. STICKY keeps its bits. An event in the clearing cycle is applied after this call, so it counts."""
        self.counters.poison = 0
        self.counters.abort = 0
        self.counters.replay = 0
        self.counters.protocol = 0

    def core_reset(self):
        """The counters restart from zero. The tag store and STICKY keep their contents."""
        self.clear_counters()

    def fabric_reset(self):
        """Fabric registers, STICKY and TAG_VALID to reset. Counters and the tag store are kept.

        hresetn in either cycle of an ERROR acts after that transfer's
        access() call. A transfer whose address phase ends at the reset edge
        is never accepted, so it has no call at all.
        """
        self.clear_color = 0
        self.retry_limit = RETRY_LIMIT_RESET
        self.tag_valid = False
        self.counters.poison_limit = False
        self.counters.protocol_error = False
        self.counters.decode_error = False

    def stored_line(self, tile):
        return self.array.get(tile, 0)

    def job(self, tile, seq, write_beats, be_beats, returns=(False,), forwarded=False,
            dependent=False, old_line=None):
        """Apply one job.

        returns: poison of each return (first, then re-sent ones), used only
        while the tile's state reads beats. old_line: the rr_ line, by default
        the data array's current line. forwarded: the job forwards (see
        forwards()). dependent: it is merged from the journal behind a fault.
        """
        state = self.tags.read(tile)
        rereads = 0
        poisoned = 0
        limit = False
        faulted = False

        # Old tile
        if forwarded:
            old_tile, _ = decode(self.stored_line(tile), state, self.clear_color)
            poison = self.tile_poison.get(tile, False)
        elif state > STATE_UNCOMPRESSED:
            old_tile = bytes(PIXELS * 4)
            poison = True
            self._protocol()
        else:
            poison = False
            line = self.stored_line(tile) if old_line is None else old_line
            old_tile, _ = decode(line, state, self.clear_color)
            if used_beats(state):
                attempt = 0
                while attempt < len(returns) and returns[attempt]:
                    poisoned += 1
                    faulted = True
                    if rereads < self.retry_limit:
                        rereads += 1
                        attempt += 1
                        continue
                    limit = True
                    break
                if limit:
                    old_tile = bytes(PIXELS * 4)
                    poison = True
                    self.counters.poison_limit = True
        self.counters.poison = _saturate(self.counters.poison + poisoned)
        if faulted or dependent:
            self.counters.replay = _saturate(self.counters.replay + 1)

        # Merge, encode, store
        write_tile = tile_of_line(line_of_beats(write_beats))
        new_tile = merge(old_tile, write_tile, enables_of_beats(be_beats))
        encoding = encode(new_tile, force_uncompressed=poison)
        self.tags.write(tile, encoding.state)
        self.array[tile] = encoding.line
        self.tile_poison[tile] = poison
        send = Send(tile, seq & 63, encoding.state, encoding.beat_list(), poison)
        self.sends[seq & 63] = send
        return Outcome(send, rereads, poisoned, faulted, limit)

    def abort(self, seq, sent_unretired):
        """Accepted abort: the re-sends, in order, of seq and every later sent job.

        sent_unretired lists the sent, unretired sequence numbers, oldest first.
        """
        if seq not in sent_unretired:
            self._protocol()
            return []
        self.counters.abort = _saturate(self.counters.abort + 1)
        resent = sent_unretired[sent_unretired.index(seq):]
        self.counters.replay = _saturate(self.counters.replay + len(resent))
        return [self.sends[number] for number in resent]

    # Register block

    def access(self, haddr, write=False, wdata=0, htrans=HTRANS_NONSEQ, core_in_reset=False):
        """One AHB-Lite transfer, called in bus order. Returns its Response.

        core_in_reset is STATUS.CORE_IN_RESET as the transfer is sampled.
        Core-side registers read the core's own values, as they are once the
        mirror has caught up.
        """
        if htrans not in (HTRANS_NONSEQ, HTRANS_SEQ):
            return Response(RESP_OKAY)
        offset = haddr & 0xFFC

        # Unlisted offset
        if offset not in LISTED_REGISTERS:
            self.counters.decode_error = True
            return Response(RESP_ERROR)

        # Core-side register in core reset
        if core_in_reset and offset in CORE_REGISTERS:
            return Response(RESP_ERROR)

        if write:
            self._write_register(offset, wdata & 0xFFFFFFFF)
            return Response(RESP_OKAY)
        return Response(RESP_OKAY, self._read_register(offset, core_in_reset))

    def clear_sticky(self, value):
        """STICKY write, a 1 clears its bit. An event in the same cycle is applied after this call, so it wins.

        For DECODE_ERROR that event is an unlisted transfer back to back
        after the write, which is the next access() call.
        """
        if value & STICKY_POISON_LIMIT:
            self.counters.poison_limit = False
        if value & STICKY_PROTOCOL_ERROR:
            self.counters.protocol_error = False
        if value & STICKY_DECODE_ERROR:
            self.counters.decode_error = False

    def sticky(self):
        counters = self.counters
        return ((STICKY_POISON_LIMIT if counters.poison_limit else 0)
                | (STICKY_PROTOCOL_ERROR if counters.protocol_error else 0)
                | (STICKY_DECODE_ERROR if counters.decode_error else 0))

    def _read_register(self, offset, core_in_reset):
        # Commands act at once and faults resolve inside job(), so the busy bits and REPLAY read 0 between calls
        status = STATUS_TAG_VALID if self.tag_valid else 0
        if core_in_reset:
            status |= STATUS_CORE_IN_RESET
        elif self.tag_valid:
            status |= STATUS_READY
        values = {
            REG_ID: ID_VALUE,
            REG_CLEAR_COLOR: self.clear_color,
            REG_RETRY_LIMIT: self.retry_limit,
            REG_COMMAND: 0,
            REG_STATUS: status,
            REG_STICKY: self.sticky(),
            REG_REPLAY: 0,
            REG_CNT_POISON: self.counters.poison,
            REG_CNT_ABORT: self.counters.abort,
            REG_CNT_REPLAY: self.counters.replay,
            REG_CNT_PROTOCOL: self.counters.protocol,
        }
        return values[offset]

    def _write_register(self, offset, value):
        if offset == REG_CLEAR_COLOR:
            self.clear_color = value
        elif offset == REG_RETRY_LIMIT:
            self.retry_limit = value & 0xF
        elif offset == REG_COMMAND:
            self.command(value)
        elif offset == REG_STICKY:
            self.clear_sticky(value)

    def _protocol(self):
        self.counters.protocol = _saturate(self.counters.protocol + 1)
        self.counters.protocol_error = True


def _saturate(value):
    return min(value, 0xFFFFFFFF)
