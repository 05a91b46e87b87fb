#!/usr/bin/env python3
"""Top outline"""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_UM = 0.054
ROW_UM = 0.27

# vertical tracks per um: M3, M5 and M7 pitches, the global router's
# derates and the share of each layer left by the supply straps
TRACKS_FREE_UM = 1 / 0.036 * 0.75 + 1 / 0.048 * 0.90 * 0.93 + 1 / 0.064 * 0.90 * 0.88
TRACKS_OVER_CELLS_UM = 1 / 0.048 * 0.90 * 0.93 + 1 / 0.064 * 0.90 * 0.88


def stop(message):
    print(f"outline: {message}", file=sys.stderr)
    sys.exit(1)


def macro_of(path, name):
    if not Path(path).is_file():
        stop(f"no abstract at {path}")
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(name)}\b(.*?)^END {re.escape(name)}\b", text, re.M | re.S)
    if not match:
        stop(f"{path} has no macro {name}")
    return match.group(1)


def size_of(body, path):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not match:
        stop(f"no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def signal_pin_span(body, path):
    """Pin count and the y span of the signal pins, in the macro's own frame."""
    low, high, count = math.inf, -math.inf, 0
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        count += 1
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin):
            low = min(low, float(rect[1]))
            high = max(high, float(rect[3]))
    if not count:
        stop(f"no signal pin in {path}")
    return count, low, high


def up(value, step):
    return math.ceil(value / step - 1e-6) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--store-lef", required=True)
    parser.add_argument("--cell-area", type=float, required=True, help="top cell area after the tree, um2")
    parser.add_argument("--utilization", type=float, required=True, help="target, percent")
    parser.add_argument("--channel", type=float, required=True, help="channel between the lanes, um")
    parser.add_argument("--halo", type=float, required=True, help="row halo around the macros, um")
    parser.add_argument("--arm-rows", type=int, required=True, help="open rows of the west arm")
    parser.add_argument("--bus-rows", type=int, required=True, help="open rows of the north band over the east lanes")
    parser.add_argument("--edge-x", type=float, required=True)
    parser.add_argument("--edge-y", type=float, required=True)
    parser.add_argument("--report", action="store_true", help="print the derivation")
    args = parser.parse_args()

    lane = macro_of(args.lane_lef, "mcr_lane")
    lane_w, lane_h = size_of(lane, args.lane_lef)
    pins, pin_low, pin_high = signal_pin_span(lane, args.lane_lef)
    store = macro_of(args.store_lef, Path(args.store_lef).stem)
    store_w, store_h = size_of(store, args.store_lef)

    # Bands along the north and south edges: the store rows at the spine
    # ends must clear the lanes' pin spans, and the north band holds the
    # pass-through input buffers over the east lanes.
    outer_clear = lane_h - pin_high
    band = up(max(store_h + args.halo - outer_clear, (args.bus_rows + 1) * ROW_UM), ROW_UM)

    # spine: a store row of two pairs with a pin channel inside each pair
    pin_channel = 4.0
    row_w = 4 * store_w + 2 * pin_channel
    spine = up(row_w + 2 * args.halo, SITE_UM)
    core_w = 2 * lane_w + spine
    channel = math.floor(args.channel / ROW_UM + 1e-6) * ROW_UM
    core_h = up(2 * lane_h + channel + 2 * band, ROW_UM)
    channel = core_h - 2 * lane_h - 2 * band

    # placeable area outside the spine
    east_arm = lane_w * channel
    west_band = lane_w * args.arm_rows * ROW_UM
    bus_band = lane_w * args.bus_rows * ROW_UM
    outside = east_arm + west_band + bus_band

    # The pin strips take what the spine has beyond the cells' share.
    placeable = args.cell_area / (args.utilization / 100.0)
    spine_placeable = placeable - outside
    stores = 8 * store_w * store_h
    strip_h = lane_h + band - store_h - args.halo
    strip = (spine * core_h - stores - spine_placeable) / (4 * strip_h)
    strip = max(0.0, math.floor(strip / SITE_UM) * SITE_UM)
    column = spine - 2 * strip
    if column < 4 * SITE_UM * 10:
        stop(f"spine of {spine:.3f} um leaves a column of {column:.3f} um between strips of {strip:.3f} um")

    # vertical tracks at the channel edge of the spine against the lane pins
    capacity = 2 * strip * TRACKS_FREE_UM + column * TRACKS_OVER_CELLS_UM
    demand = 2 * pins

    die_w = core_w + 2 * args.edge_x
    die_h = core_h + 2 * args.edge_y
    figures = {
        "MCR_LANE_W": lane_w, "MCR_LANE_H": lane_h, "MCR_SPINE_UM": spine, "MCR_STRIP_UM": strip,
        "MCR_BAND_UM": band, "MCR_CHANNEL_UM": channel, "MCR_DIE_W": die_w, "MCR_DIE_H": die_h,
        "MCR_BAND_BLOCK_UM": band - args.bus_rows * ROW_UM,
    }
    if args.report:
        lines = [
            ("lane outline", f"{lane_w:.3f} x {lane_h:.3f} um, {pins} signal pins over y {pin_low:.2f} to {pin_high:.2f}"),
            ("store macro", f"{store_w:.2f} x {store_h:.2f} um, row of four {row_w:.2f} um"),
            ("band", f"{store_h:.2f} + {args.halo:.2f} - {outer_clear:.2f} = {store_h + args.halo - outer_clear:.2f}, "
                     f"{band:.2f} um in rows"),
            ("spine", f"{row_w:.2f} + 2 x {args.halo:.2f} = {spine:.3f} um"),
            ("channel", f"{channel:.2f} um"),
            ("core", f"{core_w:.3f} x {core_h:.3f} um"),
            ("die", f"{die_w:.3f} x {die_h:.3f} um, {die_w / die_h:.2f}:1"),
            ("cell area after the tree", f"{args.cell_area:.1f} um2"),
            ("placeable at target", f"{args.cell_area:.1f} / {args.utilization / 100:.2f} = {placeable:.1f} um2"),
            ("outside the spine", f"east arm {east_arm:.1f} + west band {west_band:.1f} + bus rows {bus_band:.1f} "
                                  f"= {outside:.1f} um2"),
            ("spine placeable", f"{spine_placeable:.1f} um2 of {spine * core_h:.1f} less {stores:.1f} of store macros"),
            ("pin strips", f"4 x {strip:.3f} x {strip_h:.2f} um, column {column:.3f} um"),
            ("vertical tracks", f"{capacity:.0f} at the channel edge of the spine against {demand} lane pins"),
        ]
        for item, value in lines:
            print(f"{item:<28} {value}")
        return
    print(" ".join(f"{name}={value:.3f}" for name, value in figures.items()))


if __name__ == "__main__":
    main()
