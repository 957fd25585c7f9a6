#!/usr/bin/env python3
"""Marker map of a detailed route"""

import argparse
import collections
import re
import sys

BBOX = re.compile(
    r"bbox\s*=\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*-\s*"
    r"\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*on\s+Layer\s+(\S+)")


# Stop on any line that is not part of a marker, so that a report in an
# unknown form is never read as empty
def parse(path):
    markers = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                if current is not None and "box" not in current:
                    raise SystemExit(f"{path}:{number}: marker without a box before this line")
                current = {"type": text.split(":", 1)[1].strip()}
                markers.append(current)
                continue
            if current is None:
                raise SystemExit(f"{path}:{number}: line outside a marker: {text!r}")
            if text.startswith("srcs:"):
                current["srcs"] = text.split(":", 1)[1].split()
                continue
            if text.startswith("comment:") or "cost:" in text:
                continue
            match = BBOX.match(text)
            if match:
                x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
                current["box"] = (x1, y1, x2, y2)
                current["layer"] = match.group(5)
                continue
            raise SystemExit(f"{path}:{number}: unparsed line: {text!r}")
    if current is not None and "box" not in current:
        raise SystemExit(f"{path}: last marker has no box")
    return markers


def main():
    # Read a marker report of the router, the -output_drc file or one of
    # -drc_report_iter_step, and place each marker at its box's centre
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=20.0, help="bin side in um")
    parser.add_argument("--top", type=int, default=15, help="bins to list")
    args = parser.parse_args()
    markers = parse(args.report)
    print(f"{args.report}: {len(markers)} markers")
    by_type = collections.Counter(m["type"] for m in markers)
    by_layer = collections.Counter(m["layer"] for m in markers)
    print("by type:  " + ", ".join(f"{k} {v}" for k, v in by_type.most_common()))
    print("by layer: " + ", ".join(f"{k} {v}" for k, v in by_layer.most_common()))
    bins = collections.defaultdict(collections.Counter)
    for m in markers:
        x1, y1, x2, y2 = m["box"]
        key = (int((x1 + x2) / 2 // args.bin), int((y1 + y2) / 2 // args.bin))
        bins[key][m["type"]] += 1
    print(f"most crowded {args.bin:g} um bins (x, y of the lower left corner):")
    ranked = sorted(bins.items(), key=lambda item: -sum(item[1].values()))
    for (bx, by), types in ranked[:args.top]:
        common = ", ".join(f"{k} {v}" for k, v in types.most_common(3))
        print(f"  {bx * args.bin:7.1f} {by * args.bin:7.1f}  {sum(types.values()):6d}  {common}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
