#!/usr/bin/env python3
"""Free routing tracks on the candidate routes of the frame tag crossing."""

import argparse
import re
import sys

import numpy

HORIZONTAL_LAYERS = ("met3",)
VERTICAL_LAYERS = ("met2", "met4")
CUT_STEP_UM = 100.0
CUT_OFFSET_UM = 50.0


def fail(message):
    print(f"crossing_tracks: ERROR {message}")
    sys.exit(2)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--from-cells", required=True, help="regular expression of the source flops")
    parser.add_argument("--to-cells", required=True, help="regular expression of the load flops")
    parser.add_argument("--bits", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--route-tcl", required=True)
    return parser.parse_args()


def macro_size(path, name):
    text = open(path).read()
    match = re.search(r"MACRO\s+" + re.escape(name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"no SIZE for {name} in {path}")
    return float(match.group(1)), float(match.group(2))


# DEF reading
# Only the wiring of ordinary nets is taken: the supply grid has no met2 or
# met3 wires in the strips, and its vias stand at the met4 straps only.
def read_def(path, macro, from_pattern, to_pattern):
    dbu = None
    die = None
    tracks = {}
    macros = []
    sources = []
    loads = []
    segments = {layer: [] for layer in HORIZONTAL_LAYERS + VERTICAL_LAYERS}
    section = None
    from_re = re.compile(from_pattern)
    to_re = re.compile(to_pattern)
    point_re = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    place_re = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("TRACKS"):
                    fields = line.split()
                    tracks[(fields[1], fields[8])] = (int(fields[2]), int(fields[4]), int(fields[6]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = place_re.match(line)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                x, y = int(match.group(3)), int(match.group(4))
                if match.group(2) == macro:
                    macros.append((x, y))
                if from_re.fullmatch(name):
                    sources.append((name, x, y))
                if to_re.fullmatch(name):
                    loads.append((name, x, y))
            elif section == "nets":
                if line.startswith("END NETS"):
                    break
                stripped = line.strip()
                if stripped.startswith("+ ROUTED"):
                    stripped = stripped[len("+ ROUTED"):].strip()
                elif stripped.startswith("NEW"):
                    stripped = stripped[len("NEW"):].strip()
                else:
                    continue
                layer = stripped.split(" ", 1)[0]
                if layer not in segments:
                    continue
                points = point_re.findall(stripped)
                if len(points) < 2:
                    continue
                (x1, y1), (x2, y2) = points[0], points[1]
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                if layer in HORIZONTAL_LAYERS and y1 == y2:
                    segments[layer].append((y1, min(x1, x2), max(x1, x2)))
                elif layer in VERTICAL_LAYERS and x1 == x2:
                    segments[layer].append((x1, min(y1, y2), max(y1, y2)))
    if dbu is None or die is None or not tracks:
        fail(f"{path} has no UNITS, DIEAREA or TRACKS")
    if section != "nets":
        fail(f"{path} ends before END NETS")
    if not macros:
        fail(f"no {macro} in {path}")
    arrays = {layer: tuple(numpy.array(column, dtype=numpy.int64) for column in zip(*rows)) if rows
              else (numpy.zeros(0, dtype=numpy.int64),) * 3 for layer, rows in segments.items()}
    return dbu, die, tracks, macros, sources, loads, arrays


def free_tracks(track, segments, across_low, across_high, along, blocked=()):
    """Tracks of one layer inside [across_low, across_high] that no wire crosses at along."""
    start, count, step = track
    across, low, high = segments
    crossing = (low <= along) & (along <= high) & (across >= across_low) & (across <= across_high)
    used = set(numpy.rint((across[crossing] - start) / step).astype(int).tolist())
    first = max(0, -(-(across_low - start) // step))
    last = min(count - 1, (across_high - start) // step)
    inside = [index for index in range(first, last + 1)
              if not any(low <= start + index * step <= high for low, high in blocked)]
    return len([index for index in inside if index not in used]), len(inside)


def main():
    args = parse_args()
    dbu, die, tracks, macros, sources, loads, segments = read_def(
        args.def_path, args.macro, args.from_cells, args.to_cells)
    if len(sources) != args.bits or len(loads) != args.bits:
        fail(f"found {len(sources)} source and {len(loads)} load flops, expected {args.bits} of each")
    width, height = (round(value * dbu) for value in macro_size(args.macro_lef, args.macro))

    # Macro rows and the channels between them
    row_bottoms = sorted({y for _, y in macros})
    columns = sorted({x for x, _ in macros})
    west_edge, east_edge = columns[0], columns[-1] + width
    channels = [("south band", die[1], row_bottoms[0])]
    for lower, upper in zip(row_bottoms, row_bottoms[1:]):
        channels.append((f"strip above row at {lower / dbu:.0f} um", lower + height, upper))
    channels.append(("north band", row_bottoms[-1] + height, die[3]))

    start_x = sum(x for _, x, _ in sources) // len(sources)
    start_y = sum(y for _, _, y in sources) // len(sources)
    end_x = sum(x for _, x, _ in loads) // len(loads)
    end_y = sum(y for _, _, y in loads) // len(loads)
    step = round(CUT_STEP_UM * dbu)
    offset = round(CUT_OFFSET_UM * dbu)
    corridor_half = step // 2

    # Each route leaves the source column upright, runs along one channel and
    # meets the loads upright. A leg is judged at cut lines every 100 um, and
    # its figure is the fewest free tracks over its cuts.
    routes = []
    for name, low, high in channels:
        if high - low < step // 2:
            continue
        middle = (low + high) // 2
        legs = []
        for x, y_from, y_to in ((start_x, start_y, middle), (end_x, middle, end_y)):
            low_y, high_y = sorted((y_from, y_to))
            cuts = list(range(low_y + offset, high_y, step))
            counts = []
            for cut in cuts:
                blocked = [(mx, mx + width) for mx, my in macros if my <= cut <= my + height]
                free = sum(free_tracks(tracks[("X", layer)], segments[layer], x - corridor_half,
                                       x + corridor_half, cut, blocked)[0] for layer in VERTICAL_LAYERS)
                counts.append((cut, free))
            legs.append(("upright", x, low_y, high_y, counts))
        low_x, high_x = sorted((start_x, end_x))
        cuts = list(range(max(low_x, west_edge) + offset, min(high_x, east_edge), step))
        counts = []
        for cut in cuts:
            free = sum(free_tracks(tracks[("Y", layer)], segments[layer], low, high, cut)[0]
                       for layer in HORIZONTAL_LAYERS)
            counts.append((cut, free))
        legs.insert(1, ("along", middle, low_x, high_x, counts))
        length = abs(middle - start_y) + abs(high_x - low_x) + abs(end_y - middle)
        fewest = min((free for leg in legs for _, free in leg[4]), default=None)
        routes.append({"name": name, "middle": middle, "low": low, "high": high, "legs": legs,
                       "length": length, "fewest": fewest})

    # Choice
    # Of the routes within a tenth of the shortest length, the one with the
    # most free tracks at its tightest cut is taken. It must keep at least four
    # for every bit, so that the crossing never has to detour.
    needed = 4 * args.bits
    shortest = min(route["length"] for route in routes)
    near = [route for route in routes if route["length"] <= 1.1 * shortest and route["fewest"] is not None]
    chosen = max(near, key=lambda route: route["fewest"])
    if chosen["fewest"] < needed:
        fail(f"route {chosen['name']} keeps only {chosen['fewest']} free tracks at its tightest cut, "
             f"{needed} needed")

    with open(args.report, "w") as report:
        report.write(f"Frame tag crossing from ({start_x / dbu:.1f}, {start_y / dbu:.1f}) "
                     f"to ({end_x / dbu:.1f}, {end_y / dbu:.1f}) um, {args.bits} bits\n")
        report.write(f"Free tracks at cuts every {CUT_STEP_UM:.0f} um: "
                     f"{'/'.join(HORIZONTAL_LAYERS)} along channels, {'/'.join(VERTICAL_LAYERS)} upright "
                     f"within {corridor_half / dbu:.0f} um of the leg\n\n")
        for route in routes:
            mark = "chosen" if route is chosen else ""
            report.write(f"Route {route['name']} (y {route['low'] / dbu:.1f} to {route['high'] / dbu:.1f}, "
                         f"runs at {route['middle'] / dbu:.1f}): length {route['length'] / dbu:.0f} um, "
                         f"fewest free tracks {route['fewest']} {mark}\n")
            for kind, position, low, high, counts in route["legs"]:
                where = "x" if kind == "upright" else "y"
                figures = " ".join(f"{cut / dbu:.0f}:{free}" for cut, free in counts)
                report.write(f"  {kind} at {where} {position / dbu:.1f} from {low / dbu:.1f} to {high / dbu:.1f}: "
                             f"{figures or 'no cut (shorter than a step)'}\n")
        report.write(f"\nChosen: {chosen['name']}, {chosen['length'] / dbu:.0f} um, "
                     f"fewest free tracks {chosen['fewest']} for {args.bits} wires\n")

    # Way points for the layout script, in microns
    points = [(start_x, start_y), (start_x, chosen["middle"]), (end_x, chosen["middle"]), (end_x, end_y)]
    with open(args.route_tcl, "w") as route_file:
        route_file.write("# Written by eco/crossing_tracks.py from the released layout\n")
        route_file.write(f"set crossing_name {{{chosen['name']}}}\n")
        route_file.write(f"set crossing_fewest_tracks {chosen['fewest']}\n")
        route_file.write("set crossing_points {" +
                         " ".join(f"{x / dbu:.3f} {y / dbu:.3f}" for x, y in points) + "}\n")
    print(open(args.report).read().rstrip())


if __name__ == "__main__":
    main()
