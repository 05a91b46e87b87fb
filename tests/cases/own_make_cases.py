#!/usr/bin/env python3
"""Placed test layouts for the own placement checks.

The DEFs are committed next to this script. Run it again after a change,
or give a folder to write them elsewhere.
"""

import copy
import os
import sys

OUTPUT = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
DBU = 1000
SITE_W = 0.054
ROW_H = 0.27
BANK_W = 8.36
BANK_H = 33.6
LANE_W = 40.0
LANE_H = 36.0


def nm(value):
    return int(round(value * DBU))


class Layout:
    def __init__(self, name, die_w, die_h, core):
        self.name = name
        self.die = (die_w, die_h)
        self.core = core
        self.components = []
        self.pins = []
        self.nets = {}
        self.blockages = []

    def cell(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append([name, master, x, y, orient, status])

    def pin(self, name, direction, layer, x, y):
        self.pins.append([name, direction, layer, x, y])
        self.connect(name, "PIN", name)

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def disconnect(self, net):
        self.nets.pop(net, None)

    def find(self, name):
        for component in self.components:
            if component[0] == name:
                return component
        raise KeyError(name)

    def write(self, file_name):
        x0, y0, x1, y1 = self.core
        rows = int(round((y1 - y0) / ROW_H))
        sites = int(round((x1 - x0) / SITE_W))
        lines = [
            "VERSION 5.8 ;",
            'DIVIDERCHAR "/" ;',
            'BUSBITCHARS "[]" ;',
            f"DESIGN {self.name} ;",
            f"UNITS DISTANCE MICRONS {DBU} ;",
            f"DIEAREA ( 0 0 ) ( {nm(self.die[0])} {nm(self.die[1])} ) ;",
        ]
        for row in range(rows):
            orient = "FS" if row % 2 else "N"
            lines.append(f"ROW ROW_{row} asap7sc7p5t {nm(x0)} {nm(y0 + row * ROW_H)} {orient} "
                         f"DO {sites} BY 1 STEP {nm(SITE_W)} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y, orient, status in self.components:
            lines.append(f"- {name} {master} + {status} ( {nm(x)} {nm(y)} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, direction, layer, x, y in self.pins:
            lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"  + PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {nm(x)} {nm(y)} ) N ;")
        lines.append("END PINS")
        if self.blockages:
            lines.append(f"BLOCKAGES {len(self.blockages)} ;")
            for bx0, by0, bx1, by1 in self.blockages:
                lines.append(f"- PLACEMENT RECT ( {nm(bx0)} {nm(by0)} ) ( {nm(bx1)} {nm(by1)} ) ;")
            lines.append("END BLOCKAGES")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, terms in self.nets.items():
            text = " ".join(f"( {inst} {pin} )" for inst, pin in terms)
            lines.append(f"- {net} {text} ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        with open(os.path.join(OUTPUT, file_name), "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"wrote {file_name}: {len(self.components)} components, {len(self.pins)} pins, {len(self.nets)} nets")


def row_y(row, origin=0.0):
    return origin + row * ROW_H


def lane_layout():
    """A 40 x 70 um lane: two bank pairs, west pins on M4 and M6, two chains."""
    layout = Layout("own_lane", 40.0, 70.0, (1.08, 0.0, 40.0 - 0.04, 69.93))

    # bank pairs, pins facing the channel
    north = 134 * ROW_H
    layout.cell("u_banks.phase0_bank0", "fakeregfile_128x64", 12.0, north, "FN", "FIXED")
    layout.cell("u_banks.phase0_bank1", "fakeregfile_128x64", 24.36, north, "N", "FIXED")
    layout.cell("u_banks.phase1_bank0", "fakeregfile_128x64", 12.0, 0.0, "FN", "FIXED")
    layout.cell("u_banks.phase1_bank1", "fakeregfile_128x64", 24.36, 0.0, "N", "FIXED")

    # taps along the west strip
    for index, row in enumerate(range(4, 250, 40)):
        layout.cell(f"TAP_{index}", "TAPCELL_ASAP7_75t_R", 1.08, row_y(row), "N")

    # logic in the west strip, one cell a row
    logic = [
        ("clock_buffer", "BUFx4f_ASAP7_75t_R"),
        ("clock_gate", "ICGx1_ASAP7_75t_R"),
        ("stage0", "SDFHx1_ASAP7_75t_R"),
        ("stage1", "SDFHx1_ASAP7_75t_R"),
        ("chain_buffer", "BUFx2_ASAP7_75t_SL"),
        ("stage2", "SDFHx1_ASAP7_75t_R"),
        ("stage3", "SDFHx1_ASAP7_75t_R"),
        ("stage4", "SDFHx1_ASAP7_75t_R"),
        ("stage5", "SDFHx1_ASAP7_75t_R"),
        ("invert0", "INVx1_ASAP7_75t_SL"),
        ("combine0", "AND2x2_ASAP7_75t_SL"),
        ("combine1", "AND2x2_ASAP7_75t_R"),
        ("drive0", "BUFx2_ASAP7_75t_R"),
        ("drive1", "BUFx2_ASAP7_75t_R"),
        ("drive2", "BUFx2_ASAP7_75t_L"),
        ("invert1", "INVx1_ASAP7_75t_L"),
    ]
    for index, (name, master) in enumerate(logic):
        layout.cell(name, master, 2.16, row_y(20 + 8 * index), "N")
    layout.cell("decap0", "DECAPx10_ASAP7_75t_R", 5.4, row_y(30), "N")
    layout.cell("filler0", "FILLERxp5_ASAP7_75t_R", 5.4, row_y(31), "N")

    # west ports, alternating M4 and M6, from 4 to 66 um
    ports = [("clk", "INPUT"), ("rst", "INPUT"), ("scan_en", "INPUT"),
             ("scan_in[0]", "INPUT"), ("scan_in[1]", "INPUT"),
             ("data_in[0]", "INPUT"), ("data_in[1]", "INPUT"), ("data_in[2]", "INPUT"),
             ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT"),
             ("data_out[0]", "OUTPUT"), ("data_out[1]", "OUTPUT")]
    step = 62.0 / (len(ports) - 1)
    for index, (name, direction) in enumerate(ports):
        layer = "M4" if index % 2 == 0 else "M6"
        layout.pin(name, direction, layer, 0.0, 4.0 + index * step)

    # clock stages 0 to 2 through a buffer, 3 to 5 through a clock gate
    layout.connect("clk", "clock_buffer", "A")
    for name in ("stage0", "stage1", "stage2", "clock_gate"):
        layout.connect("clk_buffered", name, "CLK")
    layout.connect("clk_buffered", "clock_buffer", "Y")
    layout.connect("clk_gated", "clock_gate", "GCLK")
    for name in ("stage3", "stage4", "stage5"):
        layout.connect("clk_gated", name, "CLK")
    layout.connect("data_in[0]", "clock_gate", "ENA")
    layout.connect("scan_en", "clock_gate", "SE")
    for index in range(6):
        layout.connect("scan_en", f"stage{index}", "SE")

    # chain 0 through stage0, stage1, a buffer and stage2
    layout.connect("scan_in[0]", "stage0", "SI")
    layout.connect("q0", "stage0", "QN")
    layout.connect("q0", "stage1", "SI")
    layout.connect("q0", "invert0", "A")
    layout.connect("q1", "stage1", "QN")
    layout.connect("q1", "chain_buffer", "A")
    layout.connect("q1_buffered", "chain_buffer", "Y")
    layout.connect("q1_buffered", "stage2", "SI")
    layout.connect("scan_out[0]", "stage2", "QN")

    # chain 1 through stage3 to stage5
    layout.connect("scan_in[1]", "stage3", "SI")
    layout.connect("q3", "stage3", "QN")
    layout.connect("q3", "stage4", "SI")
    layout.connect("q4", "stage4", "QN")
    layout.connect("q4", "stage5", "SI")
    layout.connect("scan_out[1]", "stage5", "QN")

    # functional data
    for index in range(6):
        layout.connect(f"data_in[{1 + index % 2}]", f"stage{index}", "D")
    layout.connect("q0_inverted", "invert0", "Y")
    layout.connect("q0_inverted", "combine0", "A")
    layout.connect("q3", "combine0", "B")
    layout.connect("data_out[0]", "combine0", "Y")
    layout.connect("rst", "combine1", "A")
    layout.connect("q4", "combine1", "B")
    layout.connect("data_out[1]", "combine1", "Y")
    return layout


def top_layout(north_y=50.0, band=2.7):
    """A 130 x 88 um top: four lanes around a spine, two store rows, one chain."""
    layout = Layout("own_top", 130.0, 88.0, (1.08, 1.08, 128.898, 86.94))
    band_y0 = round(44.0 - band / 2, 3)

    # lanes, pin edge facing the spine
    east_x = 130.0 - 2.5 - LANE_W
    for name, x, y, orient in (("u_lane0", 2.5, north_y, "FN"), ("u_lane1", east_x, north_y, "N"),
                               ("u_lane2", 2.5, 2.0, "S"), ("u_lane3", east_x, 2.0, "FS")):
        layout.cell(name, "mcr_lane", x, y, orient, "FIXED")

    # store rows, two mirrored pairs each
    row_x = (42.5 + 87.5 - (4 * BANK_W + 8.0)) / 2.0
    offsets = (0.0, BANK_W + 4.0, 2 * BANK_W + 4.0, 3 * BANK_W + 8.0)
    for index in range(8):
        north = index < 4
        y = 88.0 - 2.0 - BANK_H if north else 2.0
        flipped, upright = ("S", "FS") if north else ("FN", "N")
        orient = flipped if index % 2 == 0 else upright
        layout.cell(f"u_disp_store.bank{index}", "fakeregfile_128x64", row_x + offsets[index % 4], y, orient, "FIXED")

    # west arm of the channel with its band of ten rows open, and the spine
    # strips beside the lane pins
    layout.blockages.append((0.0, 38.0, 42.5, band_y0))
    layout.blockages.append((0.0, band_y0 + band, 42.5, 50.0))
    for y0, y1 in ((2.0 + BANK_H + 1.0, 38.0), (north_y, 88.0 - 2.0 - BANK_H - 1.0)):
        layout.blockages.append((42.5, y0, 42.5 + 9.25, y1))
        layout.blockages.append((87.5 - 9.25, y0, 87.5, y1))

    # the bands beyond the lanes
    north_top = north_y + LANE_H
    for x0, x1 in ((0.0, 42.5), (87.5, 130.0)):
        layout.blockages.append((x0, north_top, x1, 86.94))
        layout.blockages.append((x0, 1.08, x1, 2.0))

    # spine logic between the store rows
    logic = [
        ("clock_buffer", "BUFx4f_ASAP7_75t_R"),
        ("u_core_reset.release_stage\\[0\\]", "DFFHQNx1_ASAP7_75t_R"),
        ("u_core_reset.release_stage\\[1\\]", "DFFHQNx1_ASAP7_75t_R"),
        ("stage0", "SDFHx1_ASAP7_75t_R"),
        ("stage1", "SDFHx1_ASAP7_75t_R"),
        ("stage2", "SDFHx1_ASAP7_75t_SL"),
        ("bus_stage0", "DFFHQNx1_ASAP7_75t_R"),
        ("bus_stage1", "DFFHQNx1_ASAP7_75t_R"),
        ("drive0", "BUFx2_ASAP7_75t_R"),
    ]
    for index, (name, master) in enumerate(logic):
        layout.cell(name, master, 50.004, row_y(140 + 4 * index, 1.08), "N")
    layout.cell("TAP_0", "TAPCELL_ASAP7_75t_R", 48.006, row_y(140, 1.08), "N")
    layout.cell("TAP_1", "TAPCELL_ASAP7_75t_R", 48.006, row_y(160, 1.08), "N")

    # ports by edge
    west = [("clk", "INPUT"), ("bus_clk", "INPUT"), ("rst_n", "INPUT"), ("bus_rst_n", "INPUT"),
            ("cmd_valid", "INPUT"), ("cmd_ready", "OUTPUT"), ("axi_arvalid", "OUTPUT"), ("axi_rvalid", "INPUT")]
    for index, (name, direction) in enumerate(west):
        layout.pin(name, direction, "M4" if index % 2 == 0 else "M6", 0.0, 40.0 + index)
    east = [("out_tvalid", "OUTPUT"), ("out_tready", "INPUT"), ("status_cmd_error", "OUTPUT"),
            ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"), ("scan_in[1]", "INPUT"),
            ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT")]
    for index, (name, direction) in enumerate(east):
        layout.pin(name, direction, "M4", 130.0, 40.0 + index)
    layout.pin("bus_in_valid", "INPUT", "M5", 100.0, 88.0)
    layout.pin("bus_out_valid", "OUTPUT", "M5", 100.0, 0.0)

    # clocks
    layout.connect("clk", "clock_buffer", "A")
    layout.connect("clk_buffered", "clock_buffer", "Y")
    for name in ("stage0", "stage1", "stage2", "u_core_reset.release_stage\\[0\\]",
                 "u_core_reset.release_stage\\[1\\]", "u_lane0", "u_lane1", "u_lane2", "u_lane3"):
        layout.connect("clk_buffered", name, "CLK" if not name.startswith("u_lane") else "clk")
    layout.connect("bus_clk", "bus_stage0", "CLK")
    layout.connect("bus_clk", "bus_stage1", "CLK")

    # chain 0 enters u_lane0, the top chain runs from stage0 to stage2
    layout.connect("scan_in[0]", "u_lane0", "scan_in[0]")
    layout.connect("scan_out[0]", "u_lane0", "scan_out[0]")
    layout.connect("scan_in[1]", "stage0", "SI")
    layout.connect("q0", "stage0", "QN")
    layout.connect("q0", "stage1", "SI")
    layout.connect("q1", "stage1", "QN")
    layout.connect("q1", "stage2", "SI")
    layout.connect("scan_out[1]", "stage2", "QN")
    for index in range(3):
        layout.connect("scan_en", f"stage{index}", "SE")
        layout.connect("cmd_valid", f"stage{index}", "D")

    # reset synchronizer and pass-through
    layout.connect("rst_n", "drive0", "A")
    layout.connect("sync0", "u_core_reset.release_stage\\[0\\]", "QN")
    layout.connect("sync0", "u_core_reset.release_stage\\[1\\]", "D")
    layout.connect("bus_in_valid", "bus_stage0", "D")
    layout.connect("bus0", "bus_stage0", "QN")
    layout.connect("bus0", "bus_stage1", "D")
    layout.connect("bus_out_valid", "bus_stage1", "QN")
    return layout


def main():
    lane = lane_layout()
    lane.write("own_lane_good.def")

    # a port on the north edge, on a vertical layer
    variant = copy.deepcopy(lane)
    variant.pins[-1][2:] = ["M5", 20.0, 70.0]
    variant.write("own_lane_pin_side.def")

    # ports crowded into 31 um of the west edge
    variant = copy.deepcopy(lane)
    for index, pin in enumerate(variant.pins):
        pin[4] = 20.0 + index * 31.0 / (len(variant.pins) - 1)
    variant.write("own_lane_pin_span.def")

    # the north pair not mirrored
    variant = copy.deepcopy(lane)
    variant.find("u_banks.phase0_bank0")[4] = "N"
    variant.write("own_lane_orient.def")

    # a buffer 0.2 um from a bank, inside its keep-out
    variant = copy.deepcopy(lane)
    variant.find("drive0")[2:4] = [20.574, row_y(60)]
    variant.write("own_lane_keepout.def")

    # chain 1 crosses into a second clock
    variant = copy.deepcopy(lane)
    variant.pins.insert(0, ["aux_clk", "INPUT", "M4", 0.0, 2.0])
    variant.nets["clk_gated"].remove(("stage4", "CLK"))
    variant.connect("aux_clk", "PIN", "aux_clk")
    variant.connect("aux_clk", "stage4", "CLK")
    variant.write("own_lane_chain_clocks.def")

    # no chain stitched yet
    variant = copy.deepcopy(lane)
    for net in ("scan_in[0]", "scan_in[1]"):
        variant.nets[net] = [("PIN", net)]
    for net in ("q0", "q3", "q4"):
        variant.nets[net] = [term for term in variant.nets[net] if term[1] != "SI"]
    variant.disconnect("q1_buffered")
    variant.nets["q1"] = [("stage1", "QN")]
    variant.components = [c for c in variant.components if c[0] != "chain_buffer"]
    variant.write("own_lane_no_chains.def")

    # SLVT above 28% of the logic cells
    variant = copy.deepcopy(lane)
    for name in ("drive0", "drive1", "combine1", "stage3", "stage4"):
        component = variant.find(name)
        component[1] = component[1].rsplit("_", 1)[0] + "_SL"
    variant.write("own_lane_slvt.def")

    top = top_layout()
    top.write("own_top_good.def")

    # the north lanes 2 um higher, a 14 um channel
    top_layout(north_y=52.0).write("own_top_wide_channel.def")

    # the west arm left open
    variant = copy.deepcopy(top)
    variant.blockages = variant.blockages[2:]
    variant.write("own_top_no_blockage.def")

    # the band in the west arm fourteen rows high
    top_layout(band=3.78).write("own_top_wide_band.def")

    # a pin strip 5 um deep
    variant = copy.deepcopy(top)
    variant.blockages[2] = (42.5, variant.blockages[2][1], 47.5, variant.blockages[2][3])
    variant.write("own_top_narrow_strip.def")

    # the north-west lane upright, its pins facing the die edge
    variant = copy.deepcopy(top)
    variant.find("u_lane0")[4] = "N"
    variant.write("own_top_lane_orient.def")

    # the south-east lane upright, its phase 0 row facing the channel
    variant = copy.deepcopy(top)
    variant.find("u_lane3")[4] = "N"
    variant.write("own_top_lane_flip.def")

    # the chain ends on the synchronizer's first stage
    variant = copy.deepcopy(top)
    sync = "u_core_reset.release_stage\\[0\\]"
    variant.find(sync)[1] = "SDFHx1_ASAP7_75t_R"
    variant.nets["scan_out[1]"] = [("PIN", "scan_out[1]")]
    variant.connect("q2", "stage2", "QN")
    variant.connect("q2", sync, "SI")
    variant.nets["sync0"].remove((sync, "QN"))
    variant.connect("scan_out[1]", sync, "QN")
    variant.connect("scan_en", sync, "SE")
    variant.write("own_top_sync_end.def")


if __name__ == "__main__":
    main()
