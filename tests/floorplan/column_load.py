# ============================================================================
# column_load.py : routed nets across the north column against its tracks
# ============================================================================
"""Counts the nets whose routed wires cross cut lines of the top's north
column, between u_part2 and u_part3, and holds them to the column's tracks
on the vertical layers less the global router's adjustments."""

import argparse
import re
import sys

VERTICAL = ("Metal2", "Metal4", "TopMetal1")


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    parts = {}
    for name, x, y, orient in re.findall(r"^\s*- (u_part\d) fie_part \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        parts[name] = (int(x), int(y), orient)
    tracks = {}
    for start, count, step, layer in re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;", text, re.M):
        tracks[layer] = (int(start), int(count), int(step))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    return units, parts, tracks, nets


def segments(nets):
    """Yields (net, layer, x0, y0, x1, y1) for each routed wire segment."""
    name = None
    for statement in nets.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] == "-":
            name = tokens[1]
        index = 0
        while index < len(tokens):
            if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER") or index + 1 >= len(tokens):
                index += 1
                continue
            layer = tokens[index + 1]
            index += 2
            last = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+", "ROUTED", "FIXED", "COVER"):
                if tokens[index] == "RECT":
                    index = tokens.index(")", index) + 1
                    continue
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = last[0] if values[0] == "*" and last else int(values[0])
                    y = last[1] if values[1] == "*" and last else int(values[1])
                    if last is not None and (x, y) != last:
                        yield name, layer, last[0], last[1], x, y
                    last = (x, y)
                    index = close + 1
                    continue
                index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--part-width", type=float, required=True, help="partition width, um")
    parser.add_argument("--cuts", type=float, nargs="+", required=True, help="cut heights above u_part2's south edge, um")
    parser.add_argument("--adjust", nargs="+", required=True, help="LAYER=SHARE, the global router's adjustments")
    parser.add_argument("--limit", type=float, default=1.0, help="largest share of the usable tracks")
    args = parser.parse_args()

    try:
        units, parts, tracks, nets = parse_def(args.def_path)
    except (OSError, ValueError, AttributeError) as error:
        print(f"column load: FAIL, cannot read {args.def_path}: {error}")
        return 1
    if "u_part2" not in parts or "u_part3" not in parts:
        print("column load: FAIL, u_part2 or u_part3 not found in the DEF")
        return 1
    adjust = dict(item.split("=") for item in args.adjust)
    west = parts["u_part2"][0] + round(args.part_width * units)
    east = parts["u_part3"][0]
    south = parts["u_part2"][1]
    if east <= west:
        print("column load: FAIL, no column between u_part2 and u_part3")
        return 1

    usable = 0.0
    print(f"north column: x {west / units:.2f} to {east / units:.2f} um")
    for layer in VERTICAL:
        if layer not in tracks:
            print(f"column load: FAIL, no tracks on {layer}")
            return 1
        start, count, step = tracks[layer]
        inside = sum(1 for k in range(count) if west < start + k * step < east)
        share = float(adjust.get(layer, 0.0))
        usable += inside * (1.0 - share)
        print(f"  {layer:10s} {inside:5d} tracks, adjustment {share:.2f}, {inside * (1.0 - share):7.1f} usable")

    crossing = {round(south + cut * units): set() for cut in args.cuts}
    count = 0
    for name, layer, x0, y0, x1, y1 in segments(nets):
        count += 1
        if x0 != x1 or not west <= x0 <= east:
            continue
        low, high = min(y0, y1), max(y0, y1)
        for cut, found in crossing.items():
            if low < cut < high:
                found.add(name)
    if count == 0:
        print("column load: FAIL, no routed wire read")
        return 1

    status = 0
    for cut in sorted(crossing):
        load = len(crossing[cut]) / usable
        verdict = "PASS" if load <= args.limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"cut y {cut / units:8.2f} um: {len(crossing[cut]):4d} nets against {usable:6.1f} usable tracks, "
              f"{100 * load:5.1f}% (limit {100 * args.limit:.0f}%): {verdict}")
    print(f"{count} wire segments read")
    return status


if __name__ == "__main__":
    sys.exit(main())
