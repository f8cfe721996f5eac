#!/usr/bin/env python3
"""Codec vector generator

Writes tests/cases/codec_vectors.hex from the reference model. The file
starts with two comment lines. Then follow RECORDS records of 14 words, each
word 512 bits written as one line of 128 hex digits, so that

    logic [511:0] vectors [0:RECORDS*14-1];
    $readmemh("tests/cases/codec_vectors.hex", vectors);

reads it. Record r is words 14r to 14r+13:

    word 0       [3:0] old state (0 to 5), [7:4] expected new state,
                 [11:8] expected beat count (1 to 4), [47:16] CLEAR_COLOR,
                 [63:48] record index r, every other bit 0
    words 1-4    old line, beats 0 to 3 (rr_data)
    words 5-8    write data, beats 0 to 3 (wr_data)
    word 9       byte enables, beat b at [64b+63:64b] (wr_be)
    words 10-13  expected dw_data, beats 0 to 3; beats past the count are 0

Beats of the old line that its state does not use, and every beat of a clear
tile, hold random bits that the decoder must ignore. No record expects
dw_poison.
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mauve_model as model  # noqa: E402

RECORDS = 512
WORDS = 14
SEED = 20240611
OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "codec_vectors.hex"

SPANS = {0: (0, 0), 2: (1, 3), 4: (4, 15), 8: (16, 255)}
BOUNDARY_WIDTHS = [
    (0, 0, 0, 0), (2, 2, 2, 0), (4, 2, 0, 0), (8, 0, 0, 0), (4, 4, 4, 2), (8, 4, 2, 0),
    (8, 8, 0, 0), (8, 4, 4, 4), (8, 8, 4, 2), (8, 8, 8, 0), (8, 8, 4, 4), (8, 8, 8, 4),
    (8, 8, 8, 8),
]


def structured_tile(rng, widths, bases=None):
    """A tile whose channel c needs exactly widths[c] bits."""
    tile = bytearray(model.PIXELS * 4)
    for chan, width in enumerate(widths):
        low, high = SPANS[width]
        span = rng.randint(low, high)
        base = rng.randint(0, 255 - span) if bases is None else min(bases[chan], 255 - span)
        values = [base + rng.randint(0, span) for _ in range(model.PIXELS)]
        first, second = rng.sample(range(model.PIXELS), 2)
        values[first] = base
        values[second] = base + span
        for index, value in enumerate(values):
            tile[4 * index + chan] = value
    return bytes(tile)


def random_widths(rng, state=None):
    while True:
        widths = tuple(rng.choice(model.WIDTHS) for _ in range(4))
        if state is None or model.state_for_width(sum(widths)) == state:
            return widths


def old_line_for(rng, state, clear_color):
    """Stored line of the given state, with garbage in the beats it does not use."""
    garbage = rng.getrandbits(model.LINE_BITS)
    if state == 0:
        return garbage, None
    widths = (8, 8, 8, 8) if state == 5 else random_widths(rng, state)
    tile = structured_tile(rng, widths)
    encoding = model.encode(tile)
    assert encoding.state == state
    used = model.BEAT_BITS * encoding.beats
    line = encoding.line | (garbage >> used << used)
    return line, tile


def write_for(rng, old_tile, clear_color):
    """Write data and byte enables, mixed so that every new state occurs."""
    kind = rng.randrange(7)
    reference = old_tile if old_tile is not None else (clear_color.to_bytes(4, "little") * model.PIXELS)
    bases = [min(reference[chan::4]) for chan in range(4)]
    if kind == 0:
        data = structured_tile(rng, random_widths(rng))
        enables = (1 << 256) - 1
    elif kind == 1:
        data = structured_tile(rng, rng.choice(BOUNDARY_WIDTHS))
        enables = (1 << 256) - 1
    elif kind == 2:
        data = structured_tile(rng, random_widths(rng), bases)
        enables = rng.getrandbits(256)
    elif kind == 3:
        data = bytes(rng.getrandbits(8) for _ in range(256))
        enables = 1 << rng.randrange(256)
    elif kind == 4:
        data = structured_tile(rng, random_widths(rng))
        chan = rng.randrange(4)
        enables = sum(1 << (4 * index + chan) for index in range(model.PIXELS))
    elif kind == 5:
        data = bytes(rng.getrandbits(8) for _ in range(256))
        enables = 0
    else:
        data = bytes(rng.getrandbits(8) for _ in range(256))
        beat = rng.randrange(4)
        enables = ((1 << 64) - 1) << (64 * beat)
    write_beats = model.beats_of_line(model.line_of_tile(data))
    be_beats = [(enables >> (64 * beat)) & ((1 << 64) - 1) for beat in range(4)]
    return write_beats, be_beats


def word_hex(value):
    return format(value, "0128x")


def make_records(rng):
    for index in range(RECORDS):
        old_state = index % 6 if index < 480 else rng.randrange(6)
        clear_color = rng.choice((0, 0xFFFFFFFF, rng.getrandbits(32)))
        old_line, old_tile = old_line_for(rng, old_state, clear_color)
        write_beats, be_beats = write_for(rng, old_tile, clear_color)
        encoding, poison = model.rmw(old_line, old_state, clear_color, write_beats, be_beats)
        assert not poison
        expected = encoding.beat_list() + [0] * (4 - encoding.beats)
        header = old_state | encoding.state << 4 | encoding.beats << 8 | clear_color << 16 | index << 48
        words = [header] + model.beats_of_line(old_line) + write_beats
        words.append(sum(be << (64 * beat) for beat, be in enumerate(be_beats)))
        words += expected
        yield index, encoding.state, words


def main():
    rng = random.Random(SEED)
    states = [0] * 6
    print(f"gen_vectors: writing {RECORDS} records to {OUTPUT}")
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    with open(OUTPUT, "w") as handle:
        handle.write("// Generated by model/gen_vectors.py from model/mauve_model.py; do not edit.\n")
        handle.write(f"// {RECORDS} records of {WORDS} words of 512 bits; layout in model/gen_vectors.py.\n")
        for index, state, words in make_records(rng):
            assert len(words) == WORDS
            states[state] += 1
            handle.write("\n".join(word_hex(word) for word in words) + "\n")
    print("gen_vectors: new states " + ", ".join(f"{s}: {n}" for s, n in enumerate(states) if s))
    if min(states[1:]) == 0:
        sys.exit("gen_vectors: a new state is missing")


if __name__ == "__main__":
    main()
