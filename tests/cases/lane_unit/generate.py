#!/usr/bin/env python3
"""Stimulus and expected key beats of the lane unit testbench, from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import vtf_model as model  # noqa: E402


def fp24(value):
    """A float in the record's 24-bit format, truncating the fraction (exact for the values used here)."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    fraction = int((magnitude - 1) * 65536)
    return ((sign << 23) | ((exponent + 63) << 16) | fraction) & 0xFFFFFF


def plausible_words(rng, log2_width):
    scale = 2.0 ** (rng.randint(-3, 4) - log2_width)
    au = rng.choice([1, -1]) * scale * rng.uniform(0.5, 2)
    bu = rng.choice([0, rng.uniform(-1, 1) * scale])
    cu = rng.uniform(-2, 2)
    av = rng.choice([0, rng.uniform(-1, 1) * scale])
    bv = rng.choice([1, -1]) * scale * rng.uniform(0.5, 2)
    cv = rng.uniform(-2, 2)
    aq = rng.choice([0, 0, rng.uniform(-1, 1) * 2 ** -7])
    bq = rng.choice([0, 0, rng.uniform(-1, 1) * 2 ** -7])
    cq = rng.uniform(0.3, 4) * rng.choice([1, 1, 1, 1, 1, 1, 1, -1])
    words = [fp24(value) for value in [au, bu, cu, av, bv, cv, aq, bq, cq]]

    # now and then a zero exponent with a fraction, or a not-a-number
    if rng.random() < 0.05:
        index = rng.randrange(9)
        words[index] = (rng.getrandbits(1) << 23) | rng.getrandbits(16)
    if rng.random() < 0.03:
        index = rng.randrange(9)
        words[index] = (rng.getrandbits(1) << 23) | (127 << 16) | rng.getrandbits(16)
    return words


def dyadic_words(rng, log2_width):
    """Dyadic coefficients put u and v on texel and page boundaries, where truncation shows."""
    def dyadic(low, high):
        return rng.choice([1, -1]) * rng.randint(1, 15) * 2.0 ** rng.randint(low, high)

    au = dyadic(-log2_width - 2, -log2_width + 3)
    bu = rng.choice([0.0, dyadic(-log2_width - 2, -log2_width + 3)])
    cu = rng.choice([0.0, rng.randint(0, 63) / 64.0, dyadic(-8, 0)])
    av = rng.choice([0.0, dyadic(-log2_width - 2, -log2_width + 3)])
    bv = dyadic(-log2_width - 2, -log2_width + 3)
    cv = rng.choice([0.0, rng.randint(0, 63) / 64.0, dyadic(-8, 0)])
    aq = rng.choice([0.0, 0.0, dyadic(-12, -8)])
    bq = rng.choice([0.0, 0.0, dyadic(-12, -8)])
    cq = rng.choice([1.0, 1.0, 2.0, 0.5, 0.75, 1.5, rng.randint(1, 15) / 8.0])
    return [fp24(value) for value in [au, bu, cu, av, bv, cv, aq, bq, cq]]


def random_words(rng):
    words = []
    for _ in range(9):
        exponent = rng.choice([0, rng.randint(1, 126), rng.randint(40, 86), rng.randint(55, 70)])
        words.append((rng.getrandbits(1) << 23) | (exponent << 16) | rng.getrandbits(16))
    return words


def make_record(rng, textures, random_coefficients):
    log2_width = rng.choice([rng.randint(0, 15), rng.randint(8, 15), 15])
    log2_height = rng.choice([rng.randint(0, 15), rng.randint(8, 15), log2_width])
    kind = rng.random()
    if random_coefficients:
        words = random_words(rng)
    elif kind < 0.5:
        words = dyadic_words(rng, log2_width)
    else:
        words = plausible_words(rng, log2_width)
    record = 0
    for index, word in enumerate(words):
        record |= word << (24 * index)

    texture = rng.choice(textures)
    last_level = rng.choice([rng.randint(0, 15), 15])
    descriptor = (texture | (log2_width << 16) | (log2_height << 20) | (last_level << 24)
                  | (rng.getrandbits(1) << 28) | (rng.getrandbits(1) << 29))
    record |= descriptor << 216
    record |= rng.getrandbits(8) << 248
    return record


def make_slot(rng, record_count, mode):
    if rng.random() < 0.15:
        return rng.getrandbits(16)
    x = rng.randrange(32)
    y = rng.randrange(32)
    if mode == "coherent":
        primitive = rng.randrange(min(record_count, 3))
    else:
        primitive = rng.randrange(record_count)

    # a primitive index beyond the tile's records, which the lane rejects
    if rng.random() < 0.03:
        primitive = rng.randrange(record_count, 64) if record_count < 64 else rng.randrange(64)
    return model.make_slot(x, y, primitive)


def make_tiles(rng, count):
    textures = [rng.getrandbits(16) for _ in range(4)]
    tiles = []
    for index in range(count):
        record_count = rng.choice([1, 2, 3, rng.randint(1, 64), 64])
        random_tile = rng.random() < 0.3
        records = [make_record(rng, textures, random_tile and rng.random() < 0.7) for _ in range(record_count)]
        beat_count = rng.choice([1, 1, 2, rng.randint(1, 40), rng.randint(30, 130)])
        mode = rng.choice(["coherent", "random"])
        beats = []
        for _ in range(beat_count):
            slots = [make_slot(rng, record_count, mode) for _ in range(2)]
            if rng.random() < 0.05:
                slots = [rng.getrandbits(16), rng.getrandbits(16)]
            beats.append(slots)
        lod = (rng.choice([0, rng.randint(0, 40), 256 - rng.randint(1, 40), rng.getrandbits(8)]),
               rng.choice([0, 0, rng.getrandbits(8)]),
               rng.choice([0xF0, 0xFF, rng.getrandbits(8)]))
        if index == 0:
            lod = (0, 0, 0xF0)
        tiles.append((records, beats, lod))

    # The first tile is one beat with two valid slots, for the latency figure.
    records, _, lod = tiles[0]
    tiles[0] = (records, [[model.make_slot(17, 3, 0), model.make_slot(9, 4, 0)]], lod)
    return tiles


def write_stimulus(path, tiles):
    with open(path, "w") as stimulus:
        stimulus.write("%d\n" % len(tiles))
        for records, beats, lod in tiles:
            stimulus.write("%d %d %02x %02x %02x\n" % (len(records), len(beats), lod[0], lod[1], lod[2]))
            for record in records:
                stimulus.write("%064x\n" % record)
            for index, slots in enumerate(beats):
                stimulus.write("%d %08x %08x\n" % (index == len(beats) - 1, slots[0], slots[1]))


def expected_beats(tiles):
    lines = []
    totals = {"keys": 0, "filtered": 0, "rejected": 0}
    for records, beats, lod in tiles:
        lane_filter = model.LaneFilter()
        rejected = 0
        lod_register = (lod[2] << 16) | (lod[1] << 8) | lod[0]
        for index, slots in enumerate(beats):
            keys = model.beat_keys(records, slots[0] | (slots[1] << 32), lod_register)[:2]
            rejected += keys.count("rejected")
            pair = [key if isinstance(key, int) else None for key in keys]
            sent = lane_filter.beat(pair[0], pair[1])
            offered = sum(key is not None for key in pair)
            totals["keys"] += offered
            totals["filtered"] += offered - len(sent)
            first = pair[0] if pair[0] in sent else None
            second = pair[1] if (pair[1] in sent and pair[1] != first) else None
            mask = int(first is not None) | (int(second is not None) << 1)
            if mask:
                lines.append("0 %d %011x %011x 0000" % (mask, second or 0, first or 0))
            if index == len(beats) - 1:
                lines.append("1 0 %011x %011x %04x" % (0, 0, min(rejected, 0xFFFF)))
                totals["rejected"] += rejected
                lane_filter.tile_marker()
    return lines, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=50)
    parser.add_argument("stimulus")
    parser.add_argument("expected")
    arguments = parser.parse_args()

    tiles = make_tiles(random.Random(arguments.seed), arguments.tiles)
    write_stimulus(arguments.stimulus, tiles)
    lines, totals = expected_beats(tiles)
    with open(arguments.expected, "w") as expected:
        expected.write("%d\n" % len(lines))
        expected.write("\n".join(lines) + "\n")
    print("tiles %d key beats %d keys %d filtered %d rejected %d" % (
        len(tiles), len(lines), totals["keys"], totals["filtered"], totals["rejected"]))


if __name__ == "__main__":
    main()
