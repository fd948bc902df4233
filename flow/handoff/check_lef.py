#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_lef.py  Pins, supply pins and open tracks of an abstract
# ----------------------------------------------------------------------

import argparse
import re
import sys

import numpy


def read_directions(tech_lef):
    directions = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
            directions[layer] = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return directions


def read_tracks(def_file):
    tracks = {}
    units = die = None
    for line in open(def_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif words[0] == "TRACKS":
            axis, start, count, step, layer = words[1], float(words[2]), int(words[4]), float(words[6]), words[8]
            tracks.setdefault((layer, axis), (start + step * numpy.arange(count)) / units)
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            break
    return tracks, [value / units for value in die]


def read_macro(lef):
    pins = {}
    obstructions = {}
    size = None
    pin = None
    section = None
    layer = None
    for line in open(lef):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            section = "pin"
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = [float(word) for word in words[1:5]]
            if section == "pin":
                pins[pin]["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
    return size, pins, obstructions


# Free length along each track, from the union of the blockages that
# cover the track's centre line.
def free_tracks(boxes, coordinates, horizontal, length):
    covered = numpy.zeros(len(coordinates))
    spans = [[] for _ in coordinates]
    for box in boxes:
        low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
        start, end = (box[0], box[2]) if horizontal else (box[1], box[3])
        first = numpy.searchsorted(coordinates, low, side="right")
        last = numpy.searchsorted(coordinates, high, side="left")
        for index in range(first, last):
            spans[index].append((start, end))
    for index, intervals in enumerate(spans):
        total = 0.0
        reach = None
        for start, end in sorted(intervals):
            if reach is None or start > reach:
                total += end - start
                reach = end
            elif end > reach:
                total += end - reach
                reach = end
        covered[index] = min(total, length)
    free = length - covered
    return int(numpy.sum(free >= length - 1e-6)), 100.0 * float(numpy.sum(free)) / (length * len(coordinates))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--least-free-pct", type=float, default=1.0)
    options = parser.parse_args()

    directions = read_directions(options.tech_lef)
    tracks, die = read_tracks(options.def_file)
    size, pins, obstructions = read_macro(options.lef)
    faults = []

    # Pins
    signals = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    bare = [name for name in signals if not pins[name]["shapes"]]
    print(f"pins {len(signals)} signal, {len(bare)} without a shape")
    if not signals:
        faults.append("no signal pin")
    if bare:
        faults.append(f"signal pins without a shape: {len(bare)}, first {bare[0]}")

    # Supply pins
    for use in ("POWER", "GROUND"):
        supply = [name for name, pin in pins.items() if pin["use"] == use]
        layers = sorted({layer for name in supply for layer, box in pins[name]["shapes"]})
        count = sum(len(pins[name]["shapes"]) for name in supply)
        print(f"supply {use.lower()} {' '.join(supply) or '-'} on {' '.join(layers) or '-'}, {count} shapes")
        if not supply or layers != [options.supply_layer]:
            faults.append(f"{use.lower()} pins are not all on {options.supply_layer}")

    # Open tracks
    width, height = size
    for layer in options.layers:
        horizontal = directions.get(layer) == "HORIZONTAL"
        coordinates = tracks.get((layer, "Y" if horizontal else "X"))
        if coordinates is None:
            faults.append(f"no tracks of {layer} in the DEF")
            continue
        coordinates = coordinates[(coordinates > 0) & (coordinates < (height if horizontal else width))]
        open_count, free_pct = free_tracks(obstructions.get(layer, []), coordinates,
                                           horizontal, width if horizontal else height)
        print(f"layer {layer:<3} {len(obstructions.get(layer, [])):7d} blockages {len(coordinates):6d} tracks "
              f"{open_count:6d} open end to end, {free_pct:5.1f}% of track length free")
        if free_pct < options.least_free_pct:
            faults.append(f"{layer} is blocked over {100 - free_pct:.1f}% of its track length")

    for fault in faults:
        print(f"FAIL {fault}")
    print("PASS" if not faults else "FAIL")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
