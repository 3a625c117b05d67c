#!/usr/bin/env python3
"""Maps and figures of the static drop of each rail, from a sign-off run's output folder."""
import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

from canvas import BLACK, WHITE, rectangle, text, write_png

RAILS = ("VDD", "VSS")
# The specification's drop target: 3% per rail at 1.25 times the workload's power
TARGET_PCT = 3.0
LOAD_FACTOR = 1.25

BIN_UM = 1.0
PIXELS_PER_UM = 4
PANEL = 200

EMPTY = (70, 70, 70)
OVER = (255, 0, 255)
COLOURS = [(0.0, (25, 35, 110)), (0.25, (35, 115, 225)), (0.5, (55, 195, 120)),
           (0.75, (240, 210, 40)), (1.0, (205, 30, 30))]


def fail(message):
    sys.exit(f"drop_map: {message}")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    if path.stat().st_size == 0:
        fail(f"{path} is empty")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Run and its inputs
def read_report(folder, def_path, sources_path):
    try:
        report = json.loads(need(folder / "report.json").read_text())
    except json.JSONDecodeError as error:
        fail(f"{folder / 'report.json'} is not JSON: {error}")
    inputs = report.get("inputs", {})
    # A run with a frozen table also lists the DEF that it starts from.
    layouts = [name for name in inputs if name.endswith(".def")]
    if def_path.as_posix() not in layouts:
        fail(f"the run read no DEF {def_path} (its DEFs: {', '.join(layouts) or 'none'})")
    if sha256(def_path) != inputs[def_path.as_posix()]:
        fail(f"{def_path} is not the layout that the run read")
    if sha256(sources_path) != inputs.get(sources_path.as_posix()):
        fail(f"{sources_path} is not the list of feed points that the run read")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"the run's report has no figure {name}")
    return report


def read_log(path):
    text = need(path).read_text()
    values = {}
    for key, label in (("watts", "Total power"), ("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+) [VW]$", text, re.M)
        if not match:
            fail(f"{path} has no line '{label}'")
        values[key] = float(match.group(1))
    return values


def read_voltages(path, rail):
    need(path)
    names, points, volts = [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} has an unknown header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                instance, terminal, _, x, y, volt = row
                points.append((float(x), float(y)))
                volts.append(float(volt))
            except ValueError:
                fail(f"{path} line {number} is not read: {row}")
            if terminal != rail:
                fail(f"{path} line {number} is on terminal {terminal}, not {rail}")
            names.append(instance)
    if not volts:
        fail(f"{path} has no voltages")
    return names, np.array(points), np.array(volts)


# Layout
def read_macros(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        text = need(lef).read_text()
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail("no macro size in the LEF files")
    text = need(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for name, cell, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if cell not in sizes:
            continue
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        macros.append((name, cell, (left, bottom, left + width, bottom + height)))
    if not macros:
        fail(f"{def_path} places none of the macros {sorted(sizes)}")
    return die, macros


def nearest_macro(point, macros):
    best = None
    for name, _, (left, bottom, right, top) in macros:
        dx = max(left - point[0], 0.0, point[0] - right)
        dy = max(bottom - point[1], 0.0, point[1] - top)
        distance = math.hypot(dx, dy)
        if best is None or distance < best[1]:
            best = (name, distance)
    return best


# Picture
def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(fraction, 0.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def draw(path, rail, die, macros, points, drops, feeds, worst_index, full_scale):
    columns = math.ceil((die[2] - die[0]) / BIN_UM)
    rows = math.ceil((die[3] - die[1]) / BIN_UM)
    grid = np.full((rows, columns), -1.0)
    ix = np.clip(((points[:, 0] - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    iy = np.clip(((points[:, 1] - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    np.maximum.at(grid, (iy, ix), drops)

    # Worst drop in each bin, north up
    table = np.array([colour(i / 255 * 1.004) for i in range(256)] + [OVER, EMPTY], dtype=np.uint8)
    index = np.where(grid < 0, 257, np.where(grid > full_scale, 256, np.round(grid / full_scale * 255))).astype(int)
    scale = int(BIN_UM * PIXELS_PER_UM)
    tiles = np.repeat(np.repeat(table[index[::-1]], scale, axis=0), scale, axis=1)
    height, width, _ = tiles.shape
    image = np.full((height, width + PANEL, 3), 255, dtype=np.uint8)
    image[:, :width] = tiles

    def pixel(x, y):
        return int((x - die[0]) * PIXELS_PER_UM), height - 1 - int((y - die[1]) * PIXELS_PER_UM)

    for _, _, (left, bottom, right, top) in macros:
        x0, y1 = pixel(left, bottom)
        x1, y0 = pixel(right, top)
        rectangle(image, x0, y0, x1 + 1, y1 + 1, WHITE)
    for x, y in feeds:
        px, py = pixel(x, y)
        image[max(py - 1, 0):py + 2, max(px - 1, 0):px + 2] = WHITE
    px, py = pixel(*points[worst_index])
    for radius, rgb in ((9, WHITE), (7, BLACK)):
        rectangle(image, max(px - radius, 0), max(py - radius, 0), min(px + radius + 1, width),
                  min(py + radius + 1, height), rgb)

    # Colour bar in mV
    top, bottom, left = 75, height - 30, width + 20
    text(image, left, 12, rail, BLACK, 3)
    text(image, left, 42, "mV", BLACK)
    for y in range(top, bottom):
        image[y, left:left + 24] = colour((bottom - 1 - y) / (bottom - 1 - top))
    ticks = [value for value in range(0, int(full_scale * 1000), 4) if full_scale * 1000 - value > 2]
    ticks.append(full_scale * 1000)
    for value in ticks:
        y = bottom - 1 - round(value / 1000 / full_scale * (bottom - 1 - top))
        image[y, left + 24:left + 32] = BLACK
        text(image, left + 36, y - 7, f"{value:g}" if value == int(value) else f"{value:.1f}", BLACK)
    worst = drops[worst_index]
    y = bottom - 1 - round(min(worst / full_scale, 1.0) * (bottom - 1 - top))
    image[y - 1:y + 2, left - 10:left + 24] = BLACK
    image[y, left + 90:left + 100:2] = BLACK
    text(image, left + 104, y - 7, f"{worst * 1000:.1f}", BLACK)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", type=Path, help="output folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the DEF that the run read")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="LEF of each macro")
    parser.add_argument("--sources", type=Path, required=True, help="feed points that the run read")
    parser.add_argument("--limits", type=Path, required=True, help="limits with the stated SRAM powers")
    parser.add_argument("--out", type=Path, required=True, help="folder for drop_map_vdd.png and drop_map_vss.png")
    args = parser.parse_args()

    report = read_report(args.signoff_out, args.def_path, args.sources)
    die, macros = read_macros(args.def_path, args.lef)
    feeds = tomllib.loads(need(args.sources).read_text())["power"]["sources"]
    macro_mw = tomllib.loads(need(args.limits).read_text()).get("power", {}).get("macro_mw", {})
    power_mw = report["figures"]["power_mw"]
    logs = {rail: read_log(args.signoff_out / "ir" / f"{rail}.log") for rail in RAILS}
    supply = logs["VDD"]["supply"]
    full_scale = TARGET_PCT / 100 / LOAD_FACTOR * supply
    print(f"run {args.signoff_out}: {report.get('verdict')}, {power_mw:.2f} mW on the workload, supply {supply:g} V")

    # Drop of each rail
    args.out.mkdir(parents=True, exist_ok=True)
    for rail in RAILS:
        log = logs[rail]
        names, points, volts = read_voltages(args.signoff_out / "ir" / f"{rail}.voltage.csv", rail)
        drops = log["supply"] - volts if rail == "VDD" else volts - log["supply"]
        worst_index = int(np.argmax(drops))
        worst = drops[worst_index]
        # The log rounds to three digits.
        if abs(worst - log["worst"]) > 0.006 * log["worst"]:
            fail(f"{rail}: worst drop {worst * 1000:.2f} mV in the voltages, {log['worst'] * 1000:.2f} mV in the log")
        ratio = log["watts"] * 1000 / power_mw
        if abs(ratio - 1.0) > 0.006:
            fail(f"{rail}: the drop analysis ran at {log['watts'] * 1000:.1f} mW, not the workload's {power_mw:.1f} mW")
        x, y = points[worst_index]
        macro, distance = nearest_macro((x, y), macros)
        feed = min(math.hypot(x - fx, y - fy) for _, fx, fy in feeds[rail])
        scaled = worst * LOAD_FACTOR
        print(f"{rail}: worst {worst * 1000:.2f} mV ({worst / supply * 100:.3f}%) at {names[worst_index]} "
              f"({x:.3f}, {y:.3f}) um, {distance:.1f} um from {macro}, {feed:.1f} um from a feed point; "
              f"analysed at {ratio:.2f} times the workload's power")
        print(f"{rail}: at {LOAD_FACTOR} times {scaled * 1000:.2f} mV ({scaled / supply * 100:.3f}%), "
              f"{TARGET_PCT - scaled / supply * 100:.3f} points under {TARGET_PCT}% "
              f"({TARGET_PCT / 100 * supply * 1000 - scaled * 1000:.2f} mV)")
        draw(args.out / f"drop_map_{rail.lower()}.png", rail, die, macros, points, drops,
             [(fx, fy) for _, fx, fy in feeds[rail]], worst_index, full_scale)

    # SRAM power: each macro view's own power, plus the stated figure that the run adds to each instance
    rows = list(csv.DictReader(need(args.signoff_out / "power" / "instances.tsv").open(), delimiter="\t"))
    own_total = stated_total = 0.0
    for cell in sorted({cell for _, cell, _ in macros}):
        own = [float(row["total_w"]) * 1000 for row in rows if row["cell"] == cell]
        if not own:
            fail(f"power/instances.tsv has no instance of {cell}")
        stated = macro_mw.get(cell, 0.0)
        own_total += sum(own)
        stated_total += stated * len(own)
        print(f"SRAM {cell}: {len(own)} instances, view {min(own):.2f} to {max(own):.2f} mW each, "
              f"stated {stated:g} mW each, {sum(own) + stated * len(own):.2f} mW in all")
    macro_figure = report["figures"]["macro_power_mw"]
    if abs(own_total + stated_total - macro_figure) > 0.001 * macro_figure:
        fail(f"SRAM power {own_total + stated_total:.2f} mW does not make up the run's {macro_figure:.2f} mW")
    print(f"SRAM in all: views {own_total:.2f} mW + stated {stated_total:.2f} mW = {macro_figure:.2f} mW "
          f"of {power_mw:.2f} mW")


if __name__ == "__main__":
    main()
