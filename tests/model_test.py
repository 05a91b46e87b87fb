#!/usr/bin/env python3
"""Reference model self-check"""

import argparse
import importlib.util
import json
import os
import subprocess
import sys
import tempfile
from fractions import Fraction
from math import floor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print("pass  %s" % name)
    else:
        results["failed"] += 1
        print("FAIL  %s %s" % (name, detail))
    sys.stdout.flush()


def load_model(path):
    spec = importlib.util.spec_from_file_location("mcr_model_under_test", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Expected values, written from the arithmetic as real numbers

def round_half_up(value):
    return floor(value + Fraction(1, 2))


def field(point, index):
    raw = (point >> (10 * index)) & 0x3FF
    return raw - 1024 if raw >= 512 else raw


def expected_offset(points, xl, yl, zl, index):
    """Displacement in 1/16 voxel, interpolated as a real number and rounded."""
    tx, ty, tz = Fraction(xl, 4), Fraction(yl, 4), Fraction(zl, 4)
    cx, cy, cz = xl // 4, yl // 4, zl // 4
    total = Fraction(0)
    for px in (cx, cx + 1):
        for py in (cy, cy + 1):
            for pz in (cz, cz + 1):
                weight = ((1 - abs(tx - px)) * (1 - abs(ty - py)) * (1 - abs(tz - pz)))
                total += field(points[px + 5 * py + 25 * pz], index) * weight
    return round_half_up(total)


def expected_voxel(volume, phase, x, y, z, memory):
    bricks_x = 1 << volume["exponents"][0]
    bricks_y = 1 << volume["exponents"][1]
    brick = (z // 8) * bricks_x * bricks_y + (y // 8) * bricks_x + x // 8
    base = volume["base1"] if phase else volume["base0"]
    return memory(base + brick * 512 + (z % 8) * 64 + (y % 8) * 8 + x % 8)


def expected_phase_sample(volume, phase, output, offsets, memory):
    lower = []
    upper = []
    fraction = []
    for axis in range(3):
        last = 8 * (1 << volume["exponents"][axis]) - 1
        position = Fraction(output[axis]) + Fraction(offsets[axis], 16)
        position = min(max(position, Fraction(0)), Fraction(last))
        whole = floor(position)
        lower.append(whole)
        upper.append(min(whole + 1, last))
        fraction.append(position - whole)
    total = Fraction(0)
    for cz in (0, 1):
        for cy in (0, 1):
            for cx in (0, 1):
                corner = [upper[a] if c else lower[a] for a, c in enumerate((cx, cy, cz))]
                weight = 1
                for a, c in enumerate((cx, cy, cz)):
                    weight *= fraction[a] if c else 1 - fraction[a]
                total += expected_voxel(volume, phase, *corner, memory) * weight
    return round_half_up(total)


def expected_output(volume, weight, origin, points, xl, yl, zl, memory):
    output = (16 * origin[0] + xl, 16 * origin[1] + yl, 16 * origin[2] + zl)
    offsets = [expected_offset(points, xl, yl, zl, i) for i in range(6)]
    sample0 = expected_phase_sample(volume, 0, output, offsets[0:3], memory)
    sample1 = expected_phase_sample(volume, 1, output, offsets[3:6], memory)
    return round_half_up(Fraction(sample0 * (256 - weight) + sample1 * weight, 256))


# Command words, packed here and not by the model

def packed_point(offsets):
    word = 0
    for i, offset in enumerate(offsets):
        word |= (offset & 0x3FF) << (10 * i)
    return word


def volume_words(base0, base1, exponents):
    ex, ey, ez = exponents
    return [(0x10000005, 0), (base0 & 0xFFFFFFFF, 0), (base0 >> 32, 0),
            (base1 & 0xFFFFFFFF, 0), (base1 >> 32, 0), (ez << 6 | ey << 3 | ex, 1)]


def weight_words(weight):
    return [(0x20000001, 0), (weight, 1)]


def tile_words(origin, points):
    words = [(0x300000FB, 0), (origin[2] << 8 | origin[1] << 4 | origin[0], 0)]
    for point in points:
        words += [(point & 0xFFFFFFFF, 0), (point >> 32, 0)]
    words[-1] = (words[-1][0], 1)
    return words


def hashed_memory(seed):
    def memory(address):
        value = (address * 2246822519 + seed * 3266489917) % (1 << 32)
        return (value >> 11) % 256
    return memory


def random_points(seed, limit):
    state = seed
    points = []
    for _ in range(125):
        offsets = []
        for _ in range(6):
            state = (state * 1103515245 + 12345) % (1 << 31)
            offsets.append(state % (2 * limit + 1) - limit)
        points.append(packed_point(offsets))
    return points


def lane_value(beats, xl, yl, zl):
    group = zl * 64 + yl * 4 + xl // 4
    return (beats[group][0] >> (8 * (xl % 4))) & 0xFF


def run_tile(model, words, memory):
    decoder = model.decode(words)
    return decoder, [model.tile_beats(tile, memory) for tile in decoder.tiles]


def compare_voxels(name, model, volume, weight, origin, points, memory, voxels):
    words = (volume_words(volume["base0"], volume["base1"], volume["exponents"])
             + weight_words(weight) + tile_words(origin, points))
    decoder, tiles = run_tile(model, words, memory)
    if len(tiles) != 1:
        check(name, False, "expected one tile, got %d" % len(tiles))
        return None
    beats = tiles[0]
    for voxel in voxels:
        want = expected_output(volume, weight, origin, points, *voxel, memory)
        got = lane_value(beats, *voxel)
        check("%s voxel %s" % (name, voxel), got == want, "model %d, expected %d" % (got, want))
    return decoder, beats


# Tests

def test_samples(model):
    volume = {"base0": 0x2000, "base1": 0x48000, "exponents": (2, 1, 1)}
    points = random_points(7, 300)
    voxels = [(0, 0, 0), (1, 0, 0), (3, 5, 2), (6, 9, 14), (15, 15, 15), (12, 3, 7),
              (9, 10, 11), (2, 14, 5)]
    result = compare_voxels("random field", model, volume, 77, (1, 0, 1), points,
                            hashed_memory(3), voxels)
    if result:
        _, beats = result
        check("1024 beats per tile", len(beats) == 1024)
        check("tlast on beat 1023 only",
              [index for index, (_, last) in enumerate(beats) if last] == [1023])


def test_clamp(model):
    volume = {"base0": 0, "base1": 0x1000, "exponents": (0, 0, 0)}
    points = [packed_point((-512, -512, -512, 511, 511, 511))] * 125
    voxels = [(0, 0, 0), (15, 15, 15), (7, 7, 7), (8, 0, 3), (4, 12, 9)]
    result = compare_voxels("clamp, one-brick grid", model, volume, 128, (0, 0, 0), points,
                            hashed_memory(11), voxels)
    if result:
        decoder, _ = result
        bricks = model.tile_bricks(decoder.tiles[0])
        check("clamp, only the grid's one brick per phase",
              sorted(bricks) == [(0, 0), (1, 0x1000)], "bricks %s" % sorted(bricks))

    # far face of a larger grid: x is clamped to 31.0, so the upper brick is never needed
    volume = {"base0": 0x10000, "base1": 0x20000, "exponents": (2, 0, 0)}
    points = [packed_point((511, 0, 0, -512, 0, 0))] * 125
    result = compare_voxels("clamp, far x face", model, volume, 0, (1, 0, 0), points,
                            hashed_memory(5), [(15, 0, 0), (0, 7, 7), (14, 3, 1)])
    if result:
        decoder, _ = result
        last_brick = {(0, 0x10000 + 512 * 3)}
        bricks = model.tile_bricks(decoder.tiles[0])
        outside = [b for b in bricks if b[0] == 0 and b[1] > 0x10000 + 512 * 3]
        check("clamp, no brick past the last", not outside and last_brick <= bricks,
              "bricks %s" % sorted(bricks))


def test_rounding(model):
    volume = {"base0": 0, "base1": 0x8000, "exponents": (1, 1, 1)}

    # displacement of exactly half a sixteenth, both signs: +2 and -2 at the x = 1 face
    for sign, name in ((1, "plus"), (-1, "minus")):
        points = []
        for pz in range(5):
            for py in range(5):
                for px in range(5):
                    offset = 2 * sign if px % 2 else 0
                    points.append(packed_point((offset, 0, 0, offset, 0, 0)))
        exact = sum(Fraction(field(points[px], 0)) * Fraction(4 - abs(1 - 4 * px), 4)
                    for px in (0, 1))
        check("rounding, %s half in displacement is exact" % name,
              exact.denominator == 2, "value %s" % exact)
        compare_voxels("rounding, displacement %s half" % name, model, volume, 0, (0, 0, 0),
                       points, hashed_memory(2), [(1, 0, 0), (1, 4, 8), (5, 2, 0)])

    # gather of exactly one half: a half-voxel x offset over alternating 0 and 1
    def parity_memory(address):
        return address & 1

    points = [packed_point((8, 0, 0, 0, 0, 0))] * 125
    voxel = (2, 3, 4)
    check("rounding, gather half is exact",
          expected_phase_sample(volume, 0, voxel, (8, 0, 0), parity_memory) == 1)
    compare_voxels("rounding, gather half", model, volume, 0, (0, 0, 0), points,
                   parity_memory, [voxel, (3, 3, 4), (14, 0, 0)])

    # blend of exactly one half: samples 0 and 1 at weight 128
    def phase_memory(address):
        return 1 if address >= 0x8000 else 0

    points = [packed_point((0, 0, 0, 0, 0, 0))] * 125
    check("rounding, blend half is exact",
          Fraction(0 * 128 + 1 * 128, 256) == Fraction(1, 2))
    compare_voxels("rounding, blend half", model, volume, 128, (0, 0, 0), points,
                   phase_memory, [(0, 0, 0), (9, 9, 9)])


def test_packets(model):
    volume = (0x4000, 0x8000, (1, 0, 0))
    good = tile_words((0, 0, 0), [packed_point((16, -16, 0, 3, 0, -5))] * 125)

    def decoded(words):
        return model.decode(words)

    # truncated tile, then a good one
    truncated = good[:100]
    truncated[-1] = (truncated[-1][0], 1)
    decoder = decoded(volume_words(*volume) + truncated + good)
    check("truncated packet sets status_cmd_error", decoder.cmd_error and decoder.discarded == 1)
    check("truncated packet, next tile decoded",
          len(decoder.tiles) == 1 and decoder.tiles[0].points[0] == good[2][0] | good[3][0] << 32)

    # overlong weight packet is dropped through its cmd_last
    overlong = [(0x20000001, 0), (0x55, 0), (0x66, 0), (0x30000000, 1)]
    decoder = decoded(weight_words(9) + overlong + good)
    check("overlong packet discarded through cmd_last",
          decoder.cmd_error and decoder.discarded == 1 and len(decoder.tiles) == 1
          and decoder.tiles[0].weight == 9)

    # header alone, wrong length and unknown type
    decoder = decoded([(0x30000000 | 251, 1)] + [(0x20000002, 0), (1, 0), (2, 1)]
                      + [(0x70000001, 0), (0, 1)] + good)
    check("header alone, bad length, bad type: three discards",
          decoder.discarded == 3 and len(decoder.tiles) == 1)

    # misaligned base and oversized exponent
    decoder = decoded(volume_words(0x4100, 0x8000, (1, 0, 0)) + good)
    check("base with bits 8:0 set is discarded",
          decoder.cmd_error and decoder.tiles[0].volume.bases == (0, 0)
          and not decoder.tiles[0].volume_change)
    decoder = decoded(volume_words(0x4000, 0x8000, (1, 6, 0)) + good)
    check("exponent above 5 is discarded",
          decoder.cmd_error and decoder.tiles[0].volume.exponents == (0, 0, 0))

    # clean stream leaves status_cmd_error low
    decoder = decoded(volume_words(*volume) + weight_words(200) + good)
    check("good stream, no error", not decoder.cmd_error and len(decoder.tiles) == 1
          and decoder.tiles[0].weight == 200 and decoder.tiles[0].volume.bases == (0x4000, 0x8000))

    # pending set binds to the next complete tile; an equal descriptor is a change
    decoder = decoded(volume_words(*volume) + weight_words(10) + good + weight_words(20)
                      + good + volume_words(*volume) + good)
    tiles = decoder.tiles
    check("weight travels with its tile",
          [t.weight for t in tiles] == [10, 20, 20], str([t.weight for t in tiles]))
    check("equal volume descriptor is a volume change",
          [t.volume_change for t in tiles] == [True, False, True])

    # reset values before the first descriptor
    decoder = decoded(good)
    tile = decoder.tiles[0]
    check("defaults before the first descriptor",
          tile.volume.bases == (0, 0) and tile.volume.exponents == (0, 0, 0) and tile.weight == 0)


def test_command_line(model_path):
    case = {
        "memory_seed": 4,
        "stream": [
            {"volume": {"base0": 0, "base1": 4096, "exponents": [0, 0, 0]}},
            {"weight": 32},
            {"words": [["0x30000010", 1]]},
            {"tile": {"origin": [0, 0, 0],
                      "displacement": {"kind": "constant", "offsets": [0, 0, 0, 0, 0, 0]}}}
        ]
    }
    with tempfile.TemporaryDirectory() as scratch:
        path = os.path.join(scratch, "case.json")
        with open(path, "w") as handle:
            json.dump(case, handle)
        run = subprocess.run([sys.executable, model_path, "--case", path],
                             capture_output=True, text=True, timeout=60)
    lines = run.stdout.splitlines()
    beats = [line for line in lines if not line.startswith("#")]
    check("command line runs", run.returncode == 0, run.stderr[-300:])
    check("command line prints 1024 beats", len(beats) == 1024 and
          all(len(line) == 8 and int(line, 16) >= 0 for line in beats))
    check("command line summary", bool(lines) and "status_cmd_error 1" in lines[-1],
          lines[-1] if lines else "")

    # every stored case runs and prints 1024 beats per tile
    folder = os.path.join(ROOT, "tests", "cases")
    for name in sorted(os.listdir(folder)):
        if not (name.startswith("model_") and name.endswith(".json")):
            continue
        run = subprocess.run([sys.executable, model_path, "--case", os.path.join(folder, name)],
                             capture_output=True, text=True, timeout=60)
        lines = run.stdout.splitlines()
        summary = lines[-1] if lines else ""
        tiles = int(summary.split()[2].rstrip(",")) if summary.startswith("# tiles") else -1
        check("case %s" % name, run.returncode == 0 and tiles > 0
              and len(lines) == 1024 * tiles + 1, summary or run.stderr[-300:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "mcr_model.py"))
    args = parser.parse_args()

    print("model %s" % args.model)
    try:
        model = load_model(args.model)
    except Exception as error:
        print("FAIL  model does not load: %s" % error)
        print("0 passed, 1 failed")
        return 1

    for test in (test_samples, test_clamp, test_rounding, test_packets):
        print("-- %s" % test.__name__)
        try:
            test(model)
        except Exception as error:
            check(test.__name__, False, "raised %r" % error)
    print("-- test_command_line")
    test_command_line(args.model)

    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] or not results["passed"] else 0


if __name__ == "__main__":
    sys.exit(main())
