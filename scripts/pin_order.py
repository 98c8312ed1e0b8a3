#!/usr/bin/env python3
# Pin order of a level

import argparse
import csv
import re
import sys


def read_pins(path):
    """Return the die box, the units and the pins of a DEF file."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        sys.exit(f"pin_order: FAIL: {path} has no units, die area or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if not layer or not place:
            sys.exit(f"pin_order: FAIL: pin {name.group(1)} has no layer or place")
        x = int(place.group(1)) / scale
        y = int(place.group(2)) / scale
        pins.append({
            "name": name.group(1).replace("\\", ""),
            "direction": direction.group(1).lower() if direction else "unknown",
            "layer": layer.group(1),
            "x": x,
            "y": y,
        })
    return box, pins


def edge_of(pin, box):
    """Name the die edge nearest to a pin."""
    x0, y0, x1, y1 = box
    distances = {
        "west": abs(pin["x"] - x0),
        "east": abs(pin["x"] - x1),
        "south": abs(pin["y"] - y0),
        "north": abs(pin["y"] - y1),
    }
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="pin order of a level, by edge, from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    box, pins = read_pins(args.def_file)
    if not pins:
        sys.exit(f"pin_order: FAIL: no signal pins in {args.def_file}")
    rows = []
    for pin in pins:
        edge = edge_of(pin, box)
        along = pin["x"] - box[0] if edge in ("north", "south") else pin["y"] - box[1]
        rows.append((edge, along, pin))
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1], row[2]["name"]))

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "index", "pin", "direction", "layer", "along_um", "x_um", "y_um"])
        index = {}
        for edge, along, pin in rows:
            index[edge] = index.get(edge, 0) + 1
            writer.writerow([edge, index[edge], pin["name"], pin["direction"], pin["layer"],
                             f"{along:.3f}", f"{pin['x']:.3f}", f"{pin['y']:.3f}"])
    counts = ", ".join(f"{edge} {count}" for edge, count in index.items())
    print(f"pin_order: {len(rows)} signal pins ({counts}) written to {args.output}")


if __name__ == "__main__":
    main()
