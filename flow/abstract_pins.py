#!/usr/bin/env python3
# ==============================================================================
# abstract_pins.py : tile pins take their own wires from the obstructions
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;\s*$")


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--margin", type=float, required=True, help="edge band that holds detailed shapes, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines()
    width = height = None
    pins = {}
    obstructions = []
    section = None
    pin = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if SIZE.match(line):
            width, height = (float(value) for value in SIZE.match(line).groups())
        elif words[:1] == ["PIN"]:
            section, pin = "pin", words[1]
            pins[pin] = {"shapes": [], "end": None, "supply": False}
        elif section == "pin" and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pins[pin]["supply"] = True
        elif section == "pin" and words == ["END", pin]:
            section = None
        elif section == "pin" and words == ["END"]:
            pins[pin]["end"] = index
        elif words == ["OBS"]:
            section = "obs"
        elif section == "obs" and words == ["END"]:
            section = None
        elif LAYER.match(line):
            layer = LAYER.match(line)[1]
        elif RECT.match(line) and section in ("pin", "obs"):
            rect = tuple(float(value) for value in RECT.match(line).groups())
            if section == "pin":
                pins[pin]["shapes"].append((layer, rect))
            else:
                obstructions.append((layer, rect, index))
        elif "RECT" in words or "POLYGON" in words:
            sys.exit(f"abstract pins: line {index + 1} not understood: {line.strip()}")
    if width is None or not pins or not obstructions:
        sys.exit(f"abstract pins: {args.lef} has no size, pins or obstructions")

    # Only shapes that lie wholly in the detailed edge band can be a pin's own
    # wire; the closed interior reaches into the band and must stay.
    def in_band(rect):
        return (rect[2] <= args.margin or rect[0] >= width - args.margin
                or rect[3] <= args.margin or rect[1] >= height - args.margin)

    # Supply pins are straps across the tile and keep their shapes. A shape
    # that more than one signal pin reaches is a shared strip along the edge,
    # not a pin's own wire, and is left in place.
    # A pin's own wire also stays on the pin's track. The edge band's shapes
    # are merged, and one that spreads across the track also holds the wires
    # of its neighbours. It would take the pin off the track grid, which the
    # top's macro placement checks, so it stays an obstruction.
    def on_track(pin_rect, layer, rect):
        if int(layer.lstrip("M")) % 2:
            return pin_rect[0] <= rect[0] and rect[2] <= pin_rect[2]
        return pin_rect[1] <= rect[1] and rect[3] <= pin_rect[3]

    signal_pins = {name: data for name, data in pins.items() if not data["supply"]}
    reached = {}
    for name, data in signal_pins.items():
        for layer, rect in data["shapes"]:
            frontier = [rect]
            while frontier:
                current = frontier.pop()
                for number, (shape_layer, shape, _) in enumerate(obstructions):
                    if shape_layer != layer or not in_band(shape) or not touches(current, shape):
                        continue
                    if not on_track(rect, layer, shape):
                        continue
                    if name in reached.setdefault(number, set()):
                        continue
                    reached[number].add(name)
                    frontier.append(shape)
    owner = {number: next(iter(names)) for number, names in reached.items() if len(names) == 1}
    shared = [number for number, names in reached.items() if len(names) > 1]
    added = {}
    for number, name in sorted(owner.items()):
        layer, shape, _ = obstructions[number]
        added.setdefault(name, []).append((layer, shape))

    # Pin ports gain the shapes, and the obstructions lose them.
    removed = {obstructions[number][2] for number in owner}
    insert = {}
    for name, shapes in added.items():
        text = []
        for layer, rect in shapes:
            text += [f"      LAYER {layer} ;", "        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;"]
        insert[pins[name]["end"]] = text
    output = []
    for index, line in enumerate(lines):
        if index in insert:
            output += insert[index]
        if index not in removed:
            output.append(line)

    # A layer heading left with no shape goes too.
    cleaned = []
    for index, line in enumerate(output):
        following = output[index + 1] if index + 1 < len(output) else ""
        if LAYER.match(line) and not RECT.match(following) and not following.strip().startswith("POLYGON"):
            continue
        cleaned.append(line)
    # The top lands a V4 on an M4 side pin, and the abstract carries no cuts.
    # The tile keeps its own V4 cuts 0.2 um clear of those pins, but a pin
    # that took its own wire reaches deeper, over the tile's cut. V4 is closed
    # over each side pin's shapes beyond the outer 0.25 um, so the top's cut
    # stays where the tile has none.
    reach = 0.25
    closed = []
    for name, data in signal_pins.items():
        for layer, rect in data["shapes"] + added.get(name, []):
            if layer != "M4":
                continue
            if rect[0] <= args.margin and rect[2] > reach:
                closed.append((max(rect[0], reach), rect[1], rect[2], rect[3]))
            elif rect[2] >= width - args.margin and rect[0] < width - reach:
                closed.append((rect[0], rect[1], min(rect[2], width - reach), rect[3]))
    closed = sorted(set(tuple(round(value, 4) for value in rect) for rect in closed))
    if closed:
        obs_end = max(index for index, line in enumerate(cleaned) if line.split() == ["END"])
        cleaned[obs_end:obs_end] = ["      LAYER V4 ;"] + [
            "        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;" for rect in closed]

    Path(args.out).write_text("\n".join(cleaned) + "\n")
    print(f"abstract pins: {len(owner)} obstruction shapes moved into {len(added)} of {len(pins)} pins, "
          f"{len(shared)} shared strips left, V4 closed over {len(closed)} side pin shapes, {args.out}")


if __name__ == "__main__":
    main()
