# ============================================================================
# band_load.py : routed nets across the middle band against its tracks
# ============================================================================
"""Counts the nets whose routed wires cross vertical cut lines of the top's
middle band, beside the partitions' port windows, at the band's centre and
at the south column's edges, and holds them to the band's horizontal tracks
less the global router's adjustments. The routing layers and adjustments
come from the top's flow setup, the layer directions from the tech LEF."""

import argparse
import re
import sys

WIRE_STARTS = ("ROUTED", "NEW", "FIXED", "COVER")

# Each orientation as a map of a point of the abstract; the placement
# location is the lower-left corner of the turned outline.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Missing(Exception):
    """Something the check needs is not in its inputs."""


def found(pattern, text, what, flags=re.M):
    match = re.search(pattern, text, flags)
    if match is None:
        raise Missing(what)
    return match


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def parse_setup(path):
    """The routing layers and the global router's adjustments."""
    text = open(path).read()
    layers = found(r"^set route_layers\s+\{(\w+)\s+(\w+)\}", text, f"route_layers in {path}").groups()
    body = found(r"^set route_adjustment\s+\{([^}]*)\}", text, f"route_adjustment in {path}").group(1).split()
    if not body or len(body) % 2:
        raise Missing(f"a readable route_adjustment in {path}")
    return layers, {body[k]: float(body[k + 1]) for k in range(0, len(body), 2)}


def parse_tech(path):
    """Routing layers in stack order with their directions."""
    text = open(path).read()
    layers = []
    for name, body in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            direction = found(r"^\s*DIRECTION\s+(\w+)\s*;", body, f"direction of {name} in {path}").group(1)
            layers.append((name, direction))
    if not layers:
        raise Missing(f"routing layers in {path}")
    return layers


def parse_abstract(path):
    """The macro's name, size and the box of its signal pins (um)."""
    text = open(path).read()
    macro = found(r"^MACRO (\S+)", text, f"MACRO in {path}").group(1)
    width, height = map(float, found(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, f"SIZE in {path}").groups())
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", text, re.M)
    shift = tuple(map(float, origin.groups())) if origin else (0.0, 0.0)
    xs, ys = [], []
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*USE SIGNAL ;", body, re.M):
            continue
        for rect in re.findall(r"^\s*RECT\s+([^;]+);", body, re.M):
            x0, y0, x1, y1 = map(float, rect.split()[-4:])
            xs += [x0 + shift[0], x1 + shift[0]]
            ys += [y0 + shift[1], y1 + shift[1]]
    if not xs:
        raise Missing(f"signal pins in {path}")
    return macro, width, height, (min(xs), min(ys), max(xs), max(ys))


def parse_def(path, macro):
    text = open(path).read()
    units = int(found(r"^UNITS DISTANCE MICRONS (\d+) ;", text, "UNITS").group(1))
    die = tuple(map(int, found(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, "DIEAREA").groups()))
    parts = {}
    pattern = r"^\s*- (\S+) " + re.escape(macro) + r" \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+) ;"
    for name, x, y, orient in re.findall(pattern, text, re.M):
        parts[name] = (int(x), int(y), orient)
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;", text, re.M):
        tracks[(axis, layer)] = (int(start), int(count), int(step))
    if "\nNETS " not in text or "\nEND NETS" not in text:
        raise Missing("a NETS section")
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    return units, die, parts, tracks, nets


def read_nets(nets):
    """Yields (net, use, instances, segments) for each net; segments are
    (layer, x0, y0, x1, y1) of its routed wires."""
    for statement in nets.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        instances = set()
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            instances.add(tokens[index + 1])
            index += 4
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        wires = []
        while index < len(tokens):
            if tokens[index] not in WIRE_STARTS or index + 1 >= len(tokens):
                index += 1
                continue
            layer = tokens[index + 1]
            index += 2
            last = None
            while index < len(tokens) and tokens[index] not in ("+",) + WIRE_STARTS:
                if tokens[index] == "RECT":
                    index = tokens.index(")", index) + 1
                    continue
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = last[0] if values[0] == "*" and last else int(values[0])
                    y = last[1] if values[1] == "*" and last else int(values[1])
                    if last is not None and (x, y) != last:
                        wires.append((layer, last[0], last[1], x, y))
                    last = (x, y)
                    index = close + 1
                    continue
                index += 1
        yield name, use, instances, wires


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
def placed_box(box, width, height, placement):
    """A box of the abstract (dbu) where the placement puts it."""
    x, y, orient = placement
    turn = ORIENTATIONS[orient]
    outline = [turn(px, py) for px in (0, width) for py in (0, height)]
    left = min(p[0] for p in outline)
    bottom = min(p[1] for p in outline)
    corners = [turn(px, py) for px in (box[0], box[2]) for py in (box[1], box[3])]
    xs = [p[0] - left + x for p in corners]
    ys = [p[1] - bottom + y for p in corners]
    return min(xs), min(ys), max(xs), max(ys)


def floorplan(parts, width, height, pins, units):
    """The band (y low and high), the windows and the south column's edges,
    all in dbu."""
    if len(parts) != 4:
        raise Missing(f"four partitions in the DEF (found {len(parts)})")
    rows = sorted({y for x, y, orient in parts.values()})
    if len(rows) != 2:
        raise Missing(f"partitions in two rows (found {len(rows)})")
    south = sorted((p[0], name) for name, p in parts.items() if p[1] == rows[0])
    north = sorted((p[0], name) for name, p in parts.items() if p[1] == rows[1])
    if len(south) != 2 or len(north) != 2:
        raise Missing("two partitions in each row")
    for name, p in parts.items():
        if p[2] not in ORIENTATIONS:
            raise Missing(f"a known orientation of {name} ({p[2]})")
    outline = {name: placed_box((0, 0, width, height), width, height, p) for name, p in parts.items()}
    low = max(outline[name][3] for x, name in south)
    high = min(outline[name][1] for x, name in north)
    if high <= low:
        raise Missing("a band between the south and north partitions")
    column = (outline[south[0][1]][2], outline[south[1][1]][0])
    if column[1] <= column[0]:
        raise Missing("a column between the south partitions")
    windows = {}
    for name, p in parts.items():
        box = placed_box(pins, width, height, p)
        edge = low if p[1] == rows[0] else high
        if min(abs(box[1] - edge), abs(box[3] - edge)) > units:
            raise Missing(f"{name}'s port window on the band's edge")
        windows[name] = box
    return low, high, windows, column


def cut_lines(windows, column, centre, outside, units):
    """Cut positions (dbu) with their labels; coincident cuts merge."""
    outside_um = outside / units
    cuts = {}
    spans = {}
    for name, box in sorted(windows.items()):
        spans.setdefault((box[0], box[2]), []).append(name)
    for (west, east), names in spans.items():
        owner = " ".join(names) + " window"
        cuts.setdefault(west - outside, []).append(f"{owner} west end - {outside_um:g} um")
        cuts.setdefault(west, []).append(f"{owner} west end")
        cuts.setdefault(east, []).append(f"{owner} east end")
        cuts.setdefault(east + outside, []).append(f"{owner} east end + {outside_um:g} um")
    cuts.setdefault(centre, []).append("band centre")
    cuts.setdefault(column[0], []).append("south column west edge")
    cuts.setdefault(column[1], []).append("south column east edge")
    return cuts


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--abstract", required=True, help="partition abstract LEF")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer directions")
    parser.add_argument("--setup", required=True, help="top flow setup, for route_layers and route_adjustment")
    parser.add_argument("--outside", type=float, default=5.0, help="cuts this far outside each window end, um")
    parser.add_argument("--limit", type=float, default=1.0, help="largest share of the usable tracks")
    args = parser.parse_args()

    try:
        route_layers, adjust = parse_setup(args.setup)
        stack = parse_tech(args.tech)
        macro, width_um, height_um, pins_um = parse_abstract(args.abstract)
        units, die, parts, tracks, nets = parse_def(args.def_path, macro)
        names = [name for name, direction in stack]
        if route_layers[0] not in names or route_layers[1] not in names:
            raise Missing(f"routing layers {route_layers[0]} to {route_layers[1]} in the tech LEF")
        used = stack[names.index(route_layers[0]):names.index(route_layers[1]) + 1]
        horizontal = [name for name, direction in used if direction == "HORIZONTAL"]
        if not horizontal:
            raise Missing("a horizontal routing layer")
        width, height = round(width_um * units), round(height_um * units)
        pins = tuple(round(value * units) for value in pins_um)
        low, high, windows, column = floorplan(parts, width, height, pins, units)
    except (OSError, ValueError, IndexError, Missing) as error:
        print(f"band load: FAIL, cannot read what the check needs: {error}")
        return 1

    print(f"middle band: y {low / units:.2f} to {high / units:.2f} um ({(high - low) / units:.2f} um), "
          f"x {die[0] / units:.2f} to {die[2] / units:.2f} um")
    for name in sorted(windows):
        box = windows[name]
        print(f"  {name:8s} {parts[name][2]:2s} window x {box[0] / units:8.2f} to {box[2] / units:8.2f} um")
    print(f"  south column x {column[0] / units:.2f} to {column[1] / units:.2f} um")

    usable = 0.0
    print(f"horizontal layers {' '.join(horizontal)} (routing layers {route_layers[0]} to {route_layers[1]}, "
          f"adjustments from {args.setup}):")
    for layer in horizontal:
        if ("Y", layer) not in tracks:
            print(f"band load: FAIL, no horizontal tracks on {layer}")
            return 1
        start, count, step = tracks[("Y", layer)]
        inside = sum(1 for k in range(count) if low < start + k * step < high)
        share = adjust.get(layer, 0.0)
        usable += inside * (1.0 - share)
        note = "" if layer in adjust else " (none set)"
        print(f"  {layer:10s} {inside:5d} tracks, adjustment {share:.2f}{note}, {inside * (1.0 - share):7.1f} usable")

    outside = round(args.outside * units)
    centre = (die[0] + die[2]) // 2
    cuts = cut_lines(windows, column, centre, outside, units)
    crossing = {cut: set() for cut in cuts}
    partition_nets = set()
    count = 0
    net_count = 0
    for name, use, instances, wires in read_nets(nets):
        if use in ("POWER", "GROUND"):
            continue
        net_count += 1
        if instances & parts.keys():
            partition_nets.add(name)
        for layer, x0, y0, x1, y1 in wires:
            count += 1
            if layer not in horizontal or y0 != y1 or not low <= y0 <= high:
                continue
            west, east = min(x0, x1), max(x0, x1)
            for cut, nets_found in crossing.items():
                if west < cut < east:
                    nets_found.add(name)
    if count == 0:
        print("band load: FAIL, no routed wire read")
        return 1
    if not partition_nets:
        print("band load: FAIL, no net reaches a partition")
        return 1

    status = 0
    worst = None
    print(f"cuts across the band (limit {100 * args.limit:.0f}% of {usable:.1f} usable tracks):")
    for cut in sorted(crossing):
        load = len(crossing[cut]) / usable
        verdict = "PASS" if load <= args.limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        if worst is None or load > worst[1]:
            worst = (cut, load)
        print(f"cut x {cut / units:8.2f} um: {len(crossing[cut]):4d} nets ({len(crossing[cut] & partition_nets):4d} "
              f"partition nets) against {usable:6.1f} usable tracks, {100 * load:5.1f}%: {verdict}  "
              f"[{'; '.join(cuts[cut])}]")
    print(f"worst cut x {worst[0] / units:.2f} um: {len(crossing[worst[0]])} nets, {100 * worst[1]:.1f}%")
    print(f"{net_count} nets, {len(partition_nets)} partition nets, {count} wire segments read")
    print(f"band load: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
