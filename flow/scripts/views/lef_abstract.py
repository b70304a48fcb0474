#!/usr/bin/env python3
# ============================================================================
# lef_abstract.py
# Obstructions of the block's abstract LEF
# ============================================================================

import argparse
import re
import sys


def routing_spacing(tech_lef):
    """Largest spacing of each routing layer in the technology LEF"""
    spacing = {}
    layer = None
    routing = False
    in_table = False
    for line in open(tech_lef):
        line = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)$", line):
            layer, routing, in_table = match.group(1), False, False
        elif line.startswith("END") and layer and line.split()[1:] == [layer]:
            layer = None
        elif layer and re.match(r"TYPE\s+ROUTING\s*;", line):
            routing = True
            spacing[layer] = 0.0
        elif layer and routing and line.startswith("SPACINGTABLE"):
            in_table = True
        elif layer and routing and in_table and line.startswith("WIDTH"):
            values = [float(word) for word in line.rstrip(";").split()[1:]]
            spacing[layer] = max(spacing[layer], max(values[1:]))
            in_table = not line.endswith(";")
        elif layer and routing and (match := re.match(r"SPACING\s+([0-9.]+)\s*;", line)):
            spacing[layer] = max(spacing[layer], float(match.group(1)))
    return spacing


def subtract(rects, window):
    """Rectangles less one window, as at most four pieces each"""
    wx0, wy0, wx1, wy1 = window
    pieces = []
    for x0, y0, x1, y1 in rects:
        if wx0 >= x1 or wx1 <= x0 or wy0 >= y1 or wy1 <= y0:
            pieces.append((x0, y0, x1, y1))
            continue
        if y0 < wy0:
            pieces.append((x0, y0, x1, wy0))
        if wy1 < y1:
            pieces.append((x0, wy1, x1, y1))
        low, high = max(y0, wy0), min(y1, wy1)
        if x0 < wx0:
            pieces.append((x0, low, wx0, high))
        if wx1 < x1:
            pieces.append((wx1, low, x1, high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("tech_lef")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.abstract).read()
    spacing = routing_spacing(args.tech_lef)

    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obs:
        sys.exit("lef_abstract: no SIZE or OBS in " + args.abstract)
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    # ---------------------------------------------------------------- pin shapes
    pins = {}
    for body in re.findall(r"^  PIN \S+\n(.*?)^  END \S+\n", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if match := re.match(r"LAYER\s+(\S+)\s*;", line):
                layer = match.group(1)
            elif line.startswith("RECT"):
                pins.setdefault(layer, []).append(tuple(float(word) for word in line[4:].rstrip(";").split()))

    # ---------------------------------------------------------------- obstructions
    # Every routing layer the block uses is blocked over the whole die. Each
    # pin shape is left open with its layer's spacing around it, so that the
    # SoC's wires and straps can land on it.
    layers = re.findall(r"LAYER\s+(\S+)\s*;", obs.group(1))
    lines = ["  OBS"]
    for layer in layers:
        if layer not in spacing:
            lines += [f"    LAYER {layer} ;", f"     RECT  {die[0]:g} {die[1]:g} {die[2]:g} {die[3]:g} ;"]
            continue
        gap = spacing[layer]
        rects = [die]
        for x0, y0, x1, y1 in pins.get(layer, []):
            rects = subtract(rects, (x0 - gap, y0 - gap, x1 + gap, y1 + gap))
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in sorted(rects, key=lambda rect: (rect[1], rect[0])):
            lines.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
        print(f"lef_abstract: {layer}: {len(pins.get(layer, []))} pin shapes open, "
              f"{len(rects)} obstruction rectangles")
    lines.append("  END\n")

    with open(args.output, "w") as out:
        out.write(text[:obs.start()] + "\n".join(lines) + text[obs.end():])


if __name__ == "__main__":
    main()
