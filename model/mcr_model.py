#!/usr/bin/env python3
"""Carmona-MCR reference model"""

import argparse
import json
import sys

PACKET_VOLUME = 1
PACKET_WEIGHT = 2
PACKET_TILE = 3
PACKET_LENGTH = {PACKET_VOLUME: 5, PACKET_WEIGHT: 1, PACKET_TILE: 251}

TILE_SIZE = 16
GROUPS = 1024
POINTS = 125
FIELD_BITS = 10
MAX_EXPONENT = 5


class Volume:
    def __init__(self, base0=0, base1=0, ex=0, ey=0, ez=0):
        self.bases = (base0, base1)
        self.exponents = (ex, ey, ez)

    def size(self, axis):
        return 8 << self.exponents[axis]

    def voxel_address(self, phase, x, y, z):
        ex, ey, _ = self.exponents
        index = ((z >> 3) << (ex + ey)) + ((y >> 3) << ex) + (x >> 3)
        return self.bases[phase] + 512 * index + 64 * (z & 7) + 8 * (y & 7) + (x & 7)

    def brick_address(self, phase, bx, by, bz):
        ex, ey, _ = self.exponents
        return self.bases[phase] + 512 * ((bz << (ex + ey)) + (by << ex) + bx)

    def __repr__(self):
        return "Volume(base0=0x%x, base1=0x%x, exponents=%s)" % (
            self.bases[0], self.bases[1], self.exponents)


class Tile:
    def __init__(self, origin, points, volume, weight, volume_change):
        self.origin = origin
        self.points = points
        self.volume = volume
        self.weight = weight
        self.volume_change = volume_change


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def point_fields(point):
    """Six signed offsets (d0x, d0y, d0z, d1x, d1y, d1z) in 1/16 voxel."""
    return [signed(point >> (FIELD_BITS * i), FIELD_BITS) for i in range(6)]


def pack_point(offsets):
    word = 0
    for i, offset in enumerate(offsets):
        word |= (offset & ((1 << FIELD_BITS) - 1)) << (FIELD_BITS * i)
    return word


class CommandDecoder:
    """Packet framing, discard rules and the pending set of the decoder."""

    def __init__(self):
        self.volume = Volume()
        self.weight = 0
        self.volume_change = False
        self.cmd_error = False
        self.discarded = 0
        self.tiles = []
        self._words = []
        self._header = None
        self._discarding = False

    def feed(self, word, last):
        word &= 0xFFFFFFFF

        # drop an overlong or bad packet up to its cmd_last
        if self._discarding:
            if last:
                self._discarding = False
            return

        if self._header is None:
            kind = word >> 28
            length = word & 0xFFF
            if PACKET_LENGTH.get(kind) != length:
                self._discard(discarding=not last)
                return
            if last:
                self._discard(discarding=False)
                return
            self._header = kind
            self._words = []
            return

        self._words.append(word)
        expected = PACKET_LENGTH[self._header]
        if len(self._words) < expected:
            if last:
                self._discard(discarding=False)
            return
        if not last:
            self._discard(discarding=True)
            return

        kind, payload = self._header, self._words
        self._header = None
        self._words = []
        self._accept(kind, payload)

    def _discard(self, discarding):
        self.cmd_error = True
        self.discarded += 1
        self._header = None
        self._words = []
        self._discarding = discarding

    def _accept(self, kind, payload):
        if kind == PACKET_VOLUME:
            base0 = payload[0] | (payload[1] & 0xFF) << 32
            base1 = payload[2] | (payload[3] & 0xFF) << 32
            ex = payload[4] & 7
            ey = (payload[4] >> 3) & 7
            ez = (payload[4] >> 6) & 7
            if (base0 | base1) & 0x1FF or max(ex, ey, ez) > MAX_EXPONENT:
                self.cmd_error = True
                self.discarded += 1
                return
            self.volume = Volume(base0, base1, ex, ey, ez)
            self.volume_change = True
        elif kind == PACKET_WEIGHT:
            self.weight = payload[0] & 0xFF
        else:
            origin = (payload[0] & 0xF, (payload[0] >> 4) & 0xF, (payload[0] >> 8) & 0xF)
            points = [payload[1 + 2 * i] | payload[2 + 2 * i] << 32 for i in range(POINTS)]
            self.tiles.append(Tile(origin, points, self.volume, self.weight, self.volume_change))
            self.volume_change = False


def decode(words):
    """Decode a list of (word, last) pairs."""
    decoder = CommandDecoder()
    for word, last in words:
        decoder.feed(word, last)
    return decoder


def interpolate_offsets(points, xl, yl, zl):
    """Displacement at a tile-local voxel, six components in 1/16 voxel (L2, L3)."""
    cx, cy, cz = xl >> 2, yl >> 2, zl >> 2
    lx, ly, lz = xl & 3, yl & 3, zl & 3
    sums = [0] * 6
    for kz in (0, 1):
        for ky in (0, 1):
            for kx in (0, 1):
                point = points[(cx + kx) + 5 * (cy + ky) + 25 * (cz + kz)]
                weight = ((lx if kx else 4 - lx) * (ly if ky else 4 - ly)
                          * (lz if kz else 4 - lz))
                for i, field in enumerate(point_fields(point)):
                    sums[i] += field * weight
    return [(e + 32) >> 6 for e in sums]


def source_axis(output, offset, size):
    """Base voxel, fraction and upper neighbour on one axis (L4)."""
    s = min(max(16 * output + offset, 0), 16 * (size - 1))
    base = s >> 4
    return base, s & 15, min(base + 1, size - 1)


def source_position(volume, position, offsets):
    return [source_axis(position[a], offsets[a], volume.size(a)) for a in range(3)]


def gather(volume, phase, axes, memory):
    """Trilinear sample of one phase (L8 to L10)."""
    total = 0
    (bx, fx, ux), (by, fy, uy), (bz, fz, uz) = axes
    for kz in (0, 1):
        for ky in (0, 1):
            for kx in (0, 1):
                voxel = memory(volume.voxel_address(
                    phase, ux if kx else bx, uy if ky else by, uz if kz else bz))
                weight = ((fx if kx else 16 - fx) * (fy if ky else 16 - fy)
                          * (fz if kz else 16 - fz))
                total += voxel * weight
    return (total + 2048) >> 12


def blend(sample0, sample1, weight):
    return (sample0 * (256 - weight) + sample1 * weight + 128) >> 8


def voxel_sample(tile, xl, yl, zl, memory):
    """Blended output of one tile-local voxel."""
    tx, ty, tz = tile.origin
    position = (TILE_SIZE * tx + xl, TILE_SIZE * ty + yl, TILE_SIZE * tz + zl)
    offsets = interpolate_offsets(tile.points, xl, yl, zl)
    samples = [gather(tile.volume, phase, source_position(tile.volume, position,
                                                          offsets[3 * phase:3 * phase + 3]),
                      memory)
               for phase in (0, 1)]
    return blend(samples[0], samples[1], tile.weight)


def group_voxels(group):
    k, yl, zl = group % 4, (group // 4) % 16, group // 64
    return [(4 * k + n, yl, zl) for n in range(4)]


def tile_beats(tile, memory):
    """The 1024 output beats of a tile as (data, last)."""
    beats = []
    for group in range(GROUPS):
        data = 0
        for n, (xl, yl, zl) in enumerate(group_voxels(group)):
            data |= voxel_sample(tile, xl, yl, zl, memory) << (8 * n)
        beats.append((data, group == GROUPS - 1))
    return beats


def tile_bricks(tile):
    """Set of (phase, brick address) that the tile's samples read."""
    bricks = set()
    tx, ty, tz = tile.origin
    for zl in range(TILE_SIZE):
        for yl in range(TILE_SIZE):
            for xl in range(TILE_SIZE):
                position = (TILE_SIZE * tx + xl, TILE_SIZE * ty + yl, TILE_SIZE * tz + zl)
                offsets = interpolate_offsets(tile.points, xl, yl, zl)
                for phase in (0, 1):
                    axes = source_position(tile.volume, position,
                                           offsets[3 * phase:3 * phase + 3])
                    corners = [sorted({base >> 3, upper >> 3}) for base, _, upper in axes]
                    for bz in corners[2]:
                        for by in corners[1]:
                            for bx in corners[0]:
                                bricks.add((phase, tile.volume.brick_address(phase, bx, by, bz)))
    return bricks


def seeded_memory(seed):
    """Byte at each address from a fixed integer hash, so cases need no data files."""
    def memory(address):
        value = (address * 0x9E3779B1 + seed * 0x85EBCA77) & 0xFFFFFFFF
        value ^= value >> 15
        value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
        value ^= value >> 12
        return value & 0xFF
    return memory


# Command words from a case description

def volume_packet(base0, base1, ex, ey, ez):
    return [(PACKET_VOLUME << 28 | 5, False), (base0 & 0xFFFFFFFF, False),
            (base0 >> 32 & 0xFF, False), (base1 & 0xFFFFFFFF, False),
            (base1 >> 32 & 0xFF, False), (ez << 6 | ey << 3 | ex, True)]


def weight_packet(weight):
    return [(PACKET_WEIGHT << 28 | 1, False), (weight & 0xFF, True)]


def tile_packet(origin, points):
    tx, ty, tz = origin
    words = [(PACKET_TILE << 28 | 251, False), (tz << 8 | ty << 4 | tx, False)]
    for point in points:
        words.append((point & 0xFFFFFFFF, False))
        words.append((point >> 32 & 0xFFFFFFFF, False))
    words[-1] = (words[-1][0], True)
    return words


def pattern_points(pattern):
    """125 control points from a displacement pattern of a case."""
    kind = pattern.get("kind", "constant")
    if kind == "constant":
        return [pack_point(pattern["offsets"])] * POINTS
    if kind == "ramp":
        points = []
        for pz in range(5):
            for py in range(5):
                for px in range(5):
                    position = (px, py, pz)
                    offsets = [pattern["offsets"][i] + pattern["step"][i] * position[i % 3]
                               for i in range(6)]
                    points.append(pack_point(offsets))
        return points
    if kind == "random":
        state = pattern["seed"] & 0xFFFFFFFF or 1
        limit = pattern.get("limit", 511)
        points = []
        for _ in range(POINTS):
            offsets = []
            for _ in range(6):
                state ^= state << 13 & 0xFFFFFFFF
                state ^= state >> 17
                state ^= state << 5 & 0xFFFFFFFF
                offsets.append(state % (2 * limit + 1) - limit)
            points.append(pack_point(offsets))
        return points
    raise ValueError("unknown displacement pattern %r" % kind)


def case_words(case):
    words = []
    for item in case["stream"]:
        if "volume" in item:
            v = item["volume"]
            words += volume_packet(v["base0"], v["base1"], *v["exponents"])
        elif "weight" in item:
            words += weight_packet(item["weight"])
        elif "tile" in item:
            tile = item["tile"]
            words += tile_packet(tile["origin"], pattern_points(tile["displacement"]))
        elif "words" in item:
            words += [(int(word, 0) if isinstance(word, str) else word, bool(last))
                      for word, last in item["words"]]
        else:
            raise ValueError("unknown stream item %r" % item)
    return words


def run_case(path, out=sys.stdout, list_bricks=False):
    with open(path) as handle:
        case = json.load(handle)
    memory = seeded_memory(case.get("memory_seed", 0))
    decoder = decode(case_words(case))

    beats = 0
    bricks = 0
    for tile in decoder.tiles:
        for data, _ in tile_beats(tile, memory):
            out.write("%08x\n" % data)
            beats += 1
        needed = tile_bricks(tile)
        bricks += len(needed)
        if list_bricks:
            for phase, address in sorted(needed):
                out.write("# brick phase %d address 0x%010x\n" % (phase, address))
    out.write("# tiles %d, beats %d, bricks %d, discarded packets %d, status_cmd_error %d\n"
              % (len(decoder.tiles), beats, bricks, decoder.discarded, int(decoder.cmd_error)))
    return decoder


def main():
    parser = argparse.ArgumentParser(description="Carmona-MCR reference model")
    parser.add_argument("--case", required=True, help="case file (JSON)")
    parser.add_argument("--bricks", action="store_true", help="list the bricks of each tile")
    args = parser.parse_args()
    run_case(args.case, list_bricks=args.bricks)


if __name__ == "__main__":
    main()
