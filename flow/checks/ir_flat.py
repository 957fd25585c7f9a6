#!/usr/bin/env python3
# Flat IR drop at the engines

import argparse
import csv
import json
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{path} has no ir check")
    # Open is a run whose misses stand in signoff/pending
    if check.get("status") not in ("pass", "fail", "open"):
        raise CheckError(f"{path}: the ir check did not run ({check.get('status')})")
    figures = check.get("figures", {})
    if "ir_drop_mv" not in figures:
        raise CheckError(f"{path} has no ir_drop_mv figure")
    return report


def read_voltages(folder, rail):
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    names, xs, ys, volts = [], [], [], []
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not needed <= set(reader.fieldnames or []):
            raise CheckError(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
            except (TypeError, ValueError):
                raise CheckError(f"{path} line {reader.line_num} cannot be read")
            names.append(row["Instance"].replace("\\", ""))
    if not volts:
        raise CheckError(f"{path} has no pins")
    return {
        "names": np.array(names),
        "x": np.array(xs),
        "y": np.array(ys),
        "volts": np.array(volts),
    }


def drops(nodes, rail, supply):
    if rail == "VDD":
        return supply - nodes["volts"]
    return nodes["volts"]


# Map colours
ANCHORS = np.array([
    [0.0, 48, 18, 59],
    [0.25, 70, 107, 227],
    [0.5, 27, 208, 213],
    [0.75, 225, 221, 55],
    [1.0, 180, 4, 38],
])


def colours(values):
    channels = [np.interp(values, ANCHORS[:, 0], ANCHORS[:, k]) for k in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw_map(path, nodes_by_rail, supply, full_scale, bin_um, pixels):
    # Bin the worst drop, VDD above VSS, red at the level's limit
    width = max(nodes["x"].max() for nodes in nodes_by_rail.values())
    height = max(nodes["y"].max() for nodes in nodes_by_rail.values())
    columns = int(width // bin_um) + 1
    rows = int(height // bin_um) + 1
    grids = {}
    for rail, nodes in nodes_by_rail.items():
        grid = np.full((rows, columns), np.nan)
        column = (nodes["x"] // bin_um).astype(int)
        row = (nodes["y"] // bin_um).astype(int)
        np.fmax.at(grid, (row, column), drops(nodes, rail, supply))
        grids[rail] = grid

    panels = []
    for rail in RAILS:
        grid = grids[rail][::-1]
        rgb = colours(np.clip(np.nan_to_num(grid / full_scale, nan=0.0), 0.0, 1.0))
        rgb[np.isnan(grid)] = 255
        panels.append(np.kron(rgb, np.ones((pixels, pixels, 1), np.uint8)))
    gap = np.full((2 * pixels, panels[0].shape[1], 3), 255, np.uint8)
    write_png(path, np.concatenate([panels[0], gap, panels[1]]))
    print(f"picture: {path}, {bin_um} um bins, colour scale 0 to {full_scale * 1000:.2f} mV")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--engine", type=Path, required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--pictures", type=Path)
    parser.add_argument("--picture-pct", type=float, nargs=2, metavar=("ENGINE", "TOP"))
    options = parser.parse_args()
    if options.pictures and not options.picture_pct:
        parser.error("--pictures needs --picture-pct")

    # Read the engine run and take its own drop on each rail
    print(f"ir_flat: engine run {options.engine}")
    engine_report = read_report(options.engine)
    engine_nodes = {rail: read_voltages(options.engine, rail) for rail in RAILS}
    engine_drop = {rail: drops(engine_nodes[rail], rail, options.supply).max() for rail in RAILS}
    reported = engine_report["checks"]["ir"]["figures"]["ir_drop_mv"]["value"]
    if abs(max(engine_drop.values()) * 1000 - reported) > 0.01:
        raise CheckError(
            f"engine drop from the voltage files ({max(engine_drop.values()) * 1000:.3f} mV) "
            f"differs from its report ({reported:.3f} mV)")
    for rail in RAILS:
        print(f"ir_flat: engine {rail} drop {engine_drop[rail] * 1000:.3f} mV")
    if options.pictures:
        options.pictures.mkdir(parents=True, exist_ok=True)
        engine_scale = options.picture_pct[0] / 100 * options.supply
        draw_map(options.pictures / "csum_engine_ir.png", engine_nodes, options.supply, engine_scale, 2.0, 2)

    # Read the top run
    print(f"ir_flat: top run {options.top}")
    read_report(options.top)
    top_nodes = {rail: read_voltages(options.top, rail) for rail in RAILS}
    if options.pictures:
        top_scale = options.picture_pct[1] / 100 * options.supply
        draw_map(options.pictures / "marina_csum_ir.png", top_nodes, options.supply, top_scale, 2.0, 1)

    # Add the top's worst drop at each engine's pins
    failures = []
    for instance in options.instances:
        for rail in RAILS:
            nodes = top_nodes[rail]
            at_pins = nodes["names"] == instance
            if not at_pins.any():
                raise CheckError(f"no {rail} pins of {instance} in the top run")
            top_drop = drops(nodes, rail, options.supply)[at_pins].max()
            flat = (top_drop + engine_drop[rail]) * options.scale
            percent = 100 * flat / options.supply
            verdict = "ok" if percent <= options.limit_pct else "over"
            print(f"{instance} {rail}: top {top_drop * 1000:.3f} mV + engine "
                  f"{engine_drop[rail] * 1000:.3f} mV, x{options.scale} = {flat * 1000:.3f} mV, "
                  f"{percent:.3f} % (at most {options.limit_pct}) {verdict}")
            if verdict == "over":
                failures.append(f"{instance} {rail} {percent:.3f} %")

    if failures:
        print(f"FAIL  flat IR drop: {', '.join(failures)}")
        return 1
    print(f"PASS  flat IR drop: {len(options.instances)} engines within {options.limit_pct} %")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  flat IR drop cannot be judged: {error}")
        sys.exit(1)
