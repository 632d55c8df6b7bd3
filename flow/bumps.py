#!/usr/bin/env python3
"""Feed points of the bump array over a routed DEF: the [power] table of the sign-off configuration,
or the pad strips of the drop analysis at the worst alignments of the array."""
import argparse
import math
import os
import re


def straps(def_path, layer):
    """Centre x and width (um) of the upright straps and ring sides of each supply net on the layer,
    and their y span."""
    shapes = []
    net = None
    units = 1000.0
    in_special = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                net = start.group(1)
            match = re.search(rf"\b{layer} (\d+) \+ SHAPE (?:STRIPE|RING) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and net:
                size, x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                if x1 == x2:
                    shapes.append((net, x1, size, min(y1, y2), max(y1, y2)))
    if not shapes:
        return {}, None
    span = (min(shape[3] for shape in shapes), max(shape[4] for shape in shapes))

    # A strap that stops short of the height of the core carries no pad.
    found = {}
    for net, x, size, low, high in shapes:
        if high - low < 0.9 * (span[1] - span[0]):
            continue
        found.setdefault(net, set()).add((x, size))
    return {name: sorted(straps) for name, straps in found.items()}, span


def die_width(def_path):
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x1, _, x2, _ = (int(value) / units for value in match.groups())
                return x2 - x1
    raise SystemExit(f"bumps: no DIEAREA in {def_path}")


def sites(origin, pitch, polarity, x_span, y_span):
    """Bump centres inside the strap area, by net index: 0 for power, 1 for ground."""
    bumps = ([], [])
    first_column = math.ceil((x_span[0] - origin[0]) / pitch)
    first_row = math.ceil((y_span[0] - origin[1]) / pitch)
    column = first_column
    while origin[0] + column * pitch <= x_span[1]:
        row = first_row
        while origin[1] + row * pitch <= y_span[1]:
            net = 0 if (column + row) % 2 == polarity else 1
            bumps[net].append((origin[0] + column * pitch, origin[1] + row * pitch))
            row += 1
        column += 1
    return bumps


def farthest(bumps, x_span, y_span, steps=(46, 30)):
    """Largest distance from a point of the strap area to the nearest bump."""
    worst = 0.0
    for i in range(steps[0] + 1):
        x = x_span[0] + i * (x_span[1] - x_span[0]) / steps[0]
        for j in range(steps[1] + 1):
            y = y_span[0] + j * (y_span[1] - y_span[0]) / steps[1]
            worst = max(worst, min(math.hypot(x - bx, y - by) for bx, by in bumps))
    return worst


def pad_strips(bumps, net_straps, span, pad):
    """The part of every strap of the net that lies wholly under each pad, as (x1, y1, x2, y2)."""
    strips = []
    for bx, by in bumps:
        under = [(x, size) for x, size in net_straps if abs(x - bx) <= (pad - size) / 2]
        if not under:
            raise SystemExit(f"bumps: no strap of its own net under the pad at ({bx:g}, {by:g})")
        low = max(span[0], by - pad / 2)
        high = min(span[1], by + pad / 2)
        strips.extend((x - size / 2, low, x + size / 2, high) for x, size in under)
    return strips


def feed_points(strips):
    """Points one strap width apart along each strip, whose squares tile it."""
    points = []
    for x1, y1, x2, y2 in strips:
        width = x2 - x1
        count = max(1, int((y2 - y1) / width))
        first = y1 + (y2 - y1 - count * width) / 2 + width / 2
        points.extend(((x1 + x2) / 2, first + step * width) for step in range(count))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch, um")
    parser.add_argument("--origin", type=float, nargs=2, default=(25.0, 25.0), help="a bump centre, um from the die origin")
    parser.add_argument("--polarity", type=int, choices=(0, 1), default=0, help="1 swaps the nets of the checkerboard")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--pads", metavar="DIR", help="write the pad strips of the worst alignments to DIR")
    parser.add_argument("--census", action="store_true", help="count the bumps of each net at every alignment")
    args = parser.parse_args()

    by_net, span = straps(args.def_path, args.layer)
    nets = (args.power, args.ground)
    for name in nets:
        if not by_net.get(name):
            raise SystemExit(f"bumps: no {args.layer} strap of {name} in {args.def_path}")
    x_span = (min(x for found in by_net.values() for x, _ in found), max(x for found in by_net.values() for x, _ in found))

    # CENSUS
    # Alignments in 1 um steps of the array over the block, with both polarities of the checkerboard.
    if args.census:
        counts = {}
        for step_x in range(int(args.pitch)):
            for step_y in range(int(args.pitch)):
                for polarity in (0, 1):
                    bumps = sites((step_x, step_y), args.pitch, polarity, x_span, span)
                    key = (len(bumps[0]), len(bumps[1]))
                    counts[key] = counts.get(key, 0) + 1
        total = sum(counts.values())
        print(f"# bumps over the {args.layer} straps from x {x_span[0]:.3f} to {x_span[1]:.3f} um and y {span[0]:.3f} "
              f"to {span[1]:.3f} um, {total} alignments")
        print(f"{args.power} {args.ground} alignments share")
        for (power, ground), number in sorted(counts.items()):
            print(f"{power} {ground} {number} {100.0 * number / total:.1f}%")
        return

    # SIGN-OFF TABLE
    if not args.pads:
        bumps = sites(args.origin, args.pitch, args.polarity, x_span, span)
        print(f"# Generated by flow/bumps.py from the routed DEF: bumps at a {args.pitch:g} um pitch through "
              f"({args.origin[0]:g}, {args.origin[1]:g}) um, {args.pad:g} um pads,")
        print(f"# {args.power} and {args.ground} in a checkerboard, fed at points one strap width apart on the "
              f"{args.layer} straps of their own net under each pad.")
        for index, net in enumerate(nets):
            points = feed_points(pad_strips(bumps[index], by_net[net], span, args.pad))
            rows = ", ".join(f'["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in points)
            print(f"sources.{net} = [{rows}]")
        return

    # WORST ALIGNMENTS
    # The alignment whose power net has the fewest bumps, and of those the one with the point farthest
    # from them, is kept with its mirror image across the block, and both with the nets swapped.
    worst = None
    for step_x in range(int(args.pitch)):
        for step_y in range(int(args.pitch)):
            for polarity in (0, 1):
                bumps = sites((step_x, step_y), args.pitch, polarity, x_span, span)
                if not bumps[0]:
                    continue
                key = (len(bumps[0]), -farthest(bumps[0], x_span, span, (23, 15)))
                if worst is None or key < worst[0]:
                    worst = (key, (step_x, step_y), polarity, bumps)
    (count, _), origin, polarity, bumps = worst
    width_die = die_width(args.def_path)
    mirror = tuple([(width_die - x, y) for x, y in net_bumps] for net_bumps in bumps)
    alignments = [
        ("signoff", sites(args.origin, args.pitch, args.polarity, x_span, span)),
        ("worst", bumps),
        ("mirror", mirror),
        ("worst_swapped", (bumps[1], bumps[0])),
        ("mirror_swapped", (mirror[1], mirror[0])),
    ]
    os.makedirs(args.pads, exist_ok=True)
    with open(os.path.join(args.pads, "alignments.txt"), "w") as index:
        print(f"# Worst alignment: a bump at ({origin[0]:g}, {origin[1]:g}) um, polarity {polarity}, "
              f"{count} bumps of {args.power}", file=index)
        for name, placed in alignments:
            counts = []
            for net_index, net in enumerate(nets):
                strips = pad_strips(placed[net_index], by_net[net], span, args.pad)
                with open(os.path.join(args.pads, f"{name}.{net}.pads"), "w") as pads:
                    for strip in strips:
                        pads.write(f"{args.layer} " + " ".join(f"{value:.3f}" for value in strip) + "\n")
                far = farthest(placed[net_index], x_span, span)
                counts.append(f"{net} {len(placed[net_index])} {far:.1f}")
            print(name, *counts, file=index)


if __name__ == "__main__":
    main()
