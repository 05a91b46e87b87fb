#!/usr/bin/env python3
"""Bench against the reference model"""

import argparse
import glob
import importlib.util
import json
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MASK = (1 << 64) - 1


def load_model(path):
    spec = importlib.util.spec_from_file_location("mcr_model_compared", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Memory image of the bench's fill slave

def mix64(value):
    value ^= value >> 30
    value = (value * 0xBF58476D1CE4E5B9) & MASK
    value ^= value >> 27
    value = (value * 0x94D049BB133111EB) & MASK
    value ^= value >> 31
    return value


def bench_memory(seed, poison):
    """Byte at an address as the bench's slave returns it."""
    seed &= 0xFFFFFFFF
    inverse = ~seed & 0xFFFFFFFF
    word_key = seed << 32 | inverse
    beat_key = (inverse << 32 | seed) ^ 0x5BD1E9950F1E2D3C
    words = {}
    bad_beats = {}

    def memory(address):
        if poison:
            beat = address >> 5
            if beat not in bad_beats:
                bad_beats[beat] = (mix64(beat ^ beat_key) & 15) >= 12
            if bad_beats[beat]:
                return 0
        line = address >> 3
        word = words.get(line)
        if word is None:
            word = words[line] = mix64(line ^ word_key)
        return word >> (8 * (address & 7)) & 0xFF

    return memory


# Trace of one run

class TraceError(Exception):
    pass


def read_trace(path):
    """Segments of one run log, split at each core reset."""
    segments = [{"items": [], "beats": []}]
    summary = None
    traced = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("SUMMARY "):
                summary = dict(re.findall(r"(\w+)=(\S+)", line))
            if not line.startswith("TRACE "):
                continue
            traced = True
            fields = line.split()
            kind = fields[1] if len(fields) > 1 else ""
            try:
                if kind == "cmd" and len(fields) > 2:
                    for token in fields[2:]:
                        value = int(token, 16)
                        if len(token) != 9 or value >> 32 > 1:
                            raise ValueError(token)
                        segments[-1]["items"].append(("word", value & 0xFFFFFFFF, bool(value >> 32)))
                elif kind == "out" and len(fields) > 2:
                    for token in fields[2:]:
                        value = int(token, 16)
                        if len(token) != 9 or value >> 32 > 1:
                            raise ValueError(token)
                        segments[-1]["beats"].append((value & 0xFFFFFFFF, bool(value >> 32)))
                elif kind == "memory" and len(fields) == 4:
                    segments[-1]["items"].append(("memory", int(fields[2]), int(fields[3])))
                elif kind == "reset" and len(fields) == 2:
                    segments.append({"items": [], "beats": []})
                else:
                    raise ValueError(kind)
            except ValueError:
                raise TraceError("line %d does not parse: %s" % (number, line[:80]))
    if not traced:
        raise TraceError("no TRACE lines")
    if summary is None:
        raise TraceError("no SUMMARY line, the run did not finish")
    return segments, summary


def compare_run(name, path, model_path):
    """Compare one run; returns (name, passed, message)."""
    try:
        model = load_model(model_path)
        segments, summary = read_trace(path)
    except (OSError, TraceError) as error:
        return name, False, str(error)
    except Exception as error:
        return name, False, "model does not load: %r" % error

    memory_state = (0, 0)
    memories = {}
    tiles_total = 0
    beats_total = 0
    discarded = 0
    for index, segment in enumerate(segments):
        last_segment = index == len(segments) - 1

        # decode this segment's words with the memory image of each tile
        decoder = model.CommandDecoder()
        tiles = []
        for item in segment["items"]:
            if item[0] == "memory":
                memory_state = (item[1], item[2])
                continue
            decoder.feed(item[1], item[2])
            while len(tiles) < len(decoder.tiles):
                tiles.append((decoder.tiles[len(tiles)], memory_state))
        discarded += decoder.discarded

        # the RTL's beats must follow the model's, tile by tile
        beats = segment["beats"]
        position = 0
        for tile_index, (tile, state) in enumerate(tiles):
            if position >= len(beats):
                break
            if state not in memories:
                memories[state] = bench_memory(*state)
            expected = model.tile_beats(tile, memories[state])
            for group, (data, last) in enumerate(expected):
                if position >= len(beats):
                    break
                got = beats[position]
                if got != (data, last):
                    return name, False, (
                        "segment %d, tile %d, beat %d: RTL %08x last %d, model %08x last %d"
                        % (index, tiles_total + tile_index, group, got[0], got[1], data, last))
                position += 1
        if position < len(beats):
            return name, False, "segment %d: %d beats after the model's %d tiles" % (
                index, len(beats) - position, len(tiles))
        if last_segment and position != 1024 * len(tiles):
            return name, False, "last segment: %d beats, the model has %d tiles" % (
                position, len(tiles))
        tiles_total += len(tiles)
        beats_total += position

    if str(beats_total) != summary.get("beats"):
        return name, False, "%d beats traced, the bench counted %s" % (
            beats_total, summary.get("beats"))
    if str(discarded) != summary.get("discarded"):
        return name, False, "model discarded %d packets, the bench %s" % (
            discarded, summary.get("discarded"))
    return name, True, "%d beats of %d tiles match, %d resets, %d packets discarded" % (
        beats_total, tiles_total, len(segments) - 1, discarded)


def run_names(design):
    """Log names that the sign-off bench check gives the design's runs."""
    with open(design) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    return [",".join(part.lstrip("+") for part in entry.split()) for entry in plusargs]


def main():
    parser = argparse.ArgumentParser(description="compare bench runs with the reference model")
    parser.add_argument("logs", nargs="*", help="run logs; default: every run of --design in --folder")
    parser.add_argument("--folder", default=os.path.join(ROOT, "build/signoff/ci_mcr_function/bench"),
                        help="bench folder of a sign-off run")
    parser.add_argument("--design", default=os.path.join(ROOT, "designs/mcr.json"))
    parser.add_argument("--model", default=os.path.join(ROOT, "model/mcr_model.py"))
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    # pick the logs
    if args.logs:
        runs = [(os.path.basename(path), path) for path in args.logs]
    else:
        runs = [(name, os.path.join(args.folder, "run.%s.log" % name))
                for name in run_names(args.design)]
    missing = [name for name, path in runs if not os.path.isfile(path)]
    if missing or not runs:
        print("FAIL  missing logs in %s: %s" % (args.folder, ", ".join(missing) or "none given"))
        print("0 passed, 1 failed")
        return 1
    extra = set(glob.glob(os.path.join(args.folder, "run.*.log"))) - {path for _, path in runs}
    if not args.logs and extra:
        print("note: %d other logs in the folder are not compared" % len(extra))

    # compare every run, a process each
    print("model %s, %d runs" % (args.model, len(runs)))
    sys.stdout.flush()
    failed = 0
    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(compare_run, name, path, args.model) for name, path in runs]
        for future in futures:
            name, passed, message = future.result()
            print("%s  %s: %s" % ("pass" if passed else "FAIL", name, message))
            sys.stdout.flush()
            failed += not passed
    print("%d passed, %d failed" % (len(runs) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
