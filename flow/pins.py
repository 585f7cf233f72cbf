#!/usr/bin/env python3
# ==============================================================================
# pins.py : pin sides, order and track positions of a level
# ==============================================================================

import argparse
import json
import re
from pathlib import Path

# Track offset and pitch of each pin layer (ASAP7 make_tracks)
TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
STRAP_CLEARANCE = 0.15


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit(f"pins: module {top} not found in {netlist}")
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def strap_keepouts(first, pitch, width, spacing, end):
    """Spans of a VDD/VSS strap pair pattern along one axis."""
    spans = []
    position = first
    while position < end:
        spans.append((position - STRAP_CLEARANCE, position + 2 * width + spacing + STRAP_CLEARANCE))
        position += pitch
    return spans


def spread(names, low, high, layer, keepouts=()):
    """Even positions on free tracks between low and high, in the order given."""
    offset, pitch = TRACKS[layer]
    tracks = []
    index = int((low - offset) / pitch) + 1
    while offset + index * pitch <= high:
        position = round(offset + index * pitch, 4)
        if not any(a <= position <= b for a, b in keepouts):
            tracks.append(position)
        index += 1
    if len(tracks) < 2 * len(names):
        raise SystemExit(f"pins: {len(names)} pins do not fit {low:.2f} to {high:.2f} on {layer}")
    if len(names) == 1:
        return [tracks[len(tracks) // 2]]
    step = (len(tracks) - 1) / (len(names) - 1)
    return [tracks[round(i * step)] for i in range(len(names))]


def bus(name, bits):
    return [f"{name}[{bit}]" for bit in bits]


class PinPlan:
    def __init__(self, ports, die):
        self.ports = ports
        self.die = die
        self.lines = []
        self.placed = set()

    def edge(self, side, names, low, high, layer, keepouts=()):
        names = [n for n in names if n in self.ports]
        if not names:
            return
        width, height = self.die[2], self.die[3]
        for name, position in zip(names, spread(names, low, high, layer, keepouts)):
            x, y = {"south": (position, 0.0), "north": (position, height),
                    "west": (0.0, position), "east": (width, position)}[side]
            self.place(name, layer, x, y)

    def place(self, name, layer, x, y):
        if name in self.placed:
            raise SystemExit(f"pins: {name} placed twice")
        self.placed.add(name)
        self.lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary")

    def finish(self):
        missing = sorted(set(self.ports) - self.placed)
        if missing:
            raise SystemExit(f"pins: no place for {len(missing)} ports, such as {', '.join(missing[:5])}")
        return "\n".join(self.lines) + "\n"


# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
def plan_tile(plan, ports):
    die = plan["die"]
    width, height = die[2], die[3]
    grid = plan["grid"]
    pins = PinPlan(ports, die)
    m5_straps = strap_keepouts(plan["core"][0] + grid["m5_offset"], grid["m5_pitch"],
                               grid["m5_width"], grid["m5_spacing"], width)

    # Lane bus and result on the south edge, each data bit beside its result bit
    south = ["scan_in[0]", "scan_in[2]", "lane_enable", "core_rst_n", "in_valid", "in_op"]
    south += bus("in_beat", range(5)) + ["in_active"]
    for bit in range(32):
        south += [f"in_data[{bit}]", f"out_data[{bit}]"]
    south += ["out_valid", "scan_in[1]"]
    pins.edge("south", south, 0.08 * width, 0.92 * width, "M5", m5_straps)

    pins.edge("north", ["scan_out[0]", "scan_out[2]"], 0.15 * width, 0.35 * width, "M5", m5_straps)
    pins.edge("north", ["scan_en"], 0.45 * width, 0.55 * width, "M5", m5_straps)
    pins.edge("north", ["scan_out[1]"], 0.7 * width, 0.85 * width, "M5", m5_straps)

    # Ring enters on the west side and leaves on the east side (before mirroring)
    pins.edge("west", ["ring_in", "ring_clk", "ring_rst_n", "ring_shift", "ring_update"],
              0.1 * height, 0.3 * height, "M4")
    pins.edge("east", ["ring_out", "ring_disable"], 0.1 * height, 0.3 * height, "M4")

    # Clock at mid-height on the east side, where mirrored pairs meet
    pins.edge("east", ["core_clk"], 0.49 * height, 0.51 * height, "M4")
    return pins.finish()


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
def plan_top(plan, ports):
    die = plan["die"]
    width, height = die[2], die[3]
    grid = plan["grid"]
    columns = plan["columns"]
    tile_width = plan["tile_size"][0]
    channel = plan["channel"]
    strip = plan["strip_top"]
    pins = PinPlan(ports, die)
    strip_straps = strap_keepouts(grid["strip_m5_offset"], grid["strip_m5_pitch"],
                                  grid["m5_width"], grid["m5_spacing"], width)
    # M6 and M7 offsets give the first strap's centre line
    m6_straps = strap_keepouts(grid["m6_offset"] - grid["m6_width"] / 2, grid["m6_pitch"],
                               grid["m6_width"], grid["m6_spacing"], height)
    m7_straps = strap_keepouts(grid["m7_offset"] - grid["m7_width"] / 2, grid["m7_pitch"],
                               grid["m7_width"], grid["m7_spacing"], width)
    threads = 32
    column_x = sorted({slot["x"] for slot in plan["slots"]})

    # Operand and result bits of threads c, c+8, c+16, c+24 below column c
    for column, x in enumerate(column_x):
        names = []
        for thread in range(column, threads, columns):
            names += [f"res_mask[{thread}]"]
            for bit in range(32):
                names += [f"opd_data[{32 * thread + bit}]", f"res_data[{32 * thread + bit}]"]
        pins.edge("south", names, x + 0.5, x + tile_width - 0.5, "M5", strip_straps)

    # Stream control and the operand mask in the first channel, beside the
    # sequencer, which counts the mask of a pass's first beat in the same cycle
    gap0 = column_x[0] + tile_width
    pins.edge("south", ["opd_valid", "opd_ready", "opd_last", "opd_replay"] + bus("opd_mask", range(threads)),
              gap0 + 0.5, gap0 + channel - 0.5, "M5", strip_straps)
    gap1 = column_x[1] + tile_width
    pins.edge("south", ["res_valid"] + bus("res_tag", range(8)) + bus("res_reg", range(8)),
              gap1 + 0.5, gap1 + channel - 0.5, "M5", strip_straps)

    # Clock and reset at the south-west corner, then issue and ring
    pins.edge("west", ["core_clk", "core_rst_n"], 1.0, 3.0, "M6", m6_straps)
    issue = ["iss_valid", "iss_ready", "iss_op"] + bus("iss_tag", range(8)) + bus("iss_dst", range(8))
    pins.edge("west", issue, 5.0, 0.5 * strip, "M6", m6_straps)
    ring = ["ring_clk", "ring_rst_n", "ring_in", "ring_out", "ring_shift", "ring_update"]
    pins.edge("west", ring, 0.5 * strip + 2.0, strip - 2.0, "M6", m6_straps)

    # Tile chains above their column, the top's own chains 24 to 29 on the east
    # side. With fewer lanes the chains of the missing columns, which are tied
    # through, stand at the east end of the north edge.
    tile_chains = 24
    for column, x in enumerate(column_x):
        names = []
        for chain in range(3):
            names += [f"scan_in[{3 * column + chain}]", f"scan_out[{3 * column + chain}]"]
        pins.edge("north", names, x + 0.3 * tile_width, x + 0.7 * tile_width, "M7", m7_straps)
    spare = []
    for chain in range(3 * columns, tile_chains):
        spare += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    pins.edge("north", spare, column_x[-1] + 0.75 * tile_width, column_x[-1] + tile_width - 0.5, "M7",
              m7_straps)
    own = ["scan_en"]
    for chain in range(tile_chains, tile_chains + 6):
        own += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    pins.edge("east", own, 5.0, strip - 5.0, "M6", m6_straps)
    return pins.finish()


def main():
    parser = argparse.ArgumentParser(description="Place the pins of a level.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json")
    parser.add_argument("--out", required=True, help="Tcl file of place_pin commands")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    ports = read_ports(args.netlist, args.design)
    text = plan_top(plan, ports) if plan["level"] == "top" else plan_tile(plan, ports)
    # Rewritten only on a change of content, so the floorplan follows the content
    out = Path(args.out)
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    print(f"pins: {len(ports)} pins of {args.design} placed")


if __name__ == "__main__":
    main()
