#!/usr/bin/env python3
"""Picture of a routed DEF: macros, standard cells by kind, the M8 and M9 supply straps and the pins."""
import argparse
import re
import sys
from pathlib import Path

import numpy as np

from canvas import BLACK, WHITE, rectangle, text, write_png

SUPERSAMPLE = 4
MARGIN = 26
BACKGROUND = (22, 24, 32)

# Cell kinds, painted in this order of labels
KINDS = [
    ("fill, decap, tap", (46, 50, 64)),
    ("logic", (150, 160, 178)),
    ("flip-flops", (80, 185, 115)),
    ("clock buffers and gates", (245, 205, 60)),
    ("spare cells, revision tie pairs", (255, 60, 200)),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_MASTER = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^clk(buf|load)")
SPARE_NAME = re.compile(r"^(spare_|revision_partner_|u_tap\.u_idcode_version\.|u_regs\.u_id_revision\.)")

MACRO_FILL = (72, 44, 96)
MACRO_EDGE = (205, 175, 235)
STRAPS = {"VDD": (235, 70, 55), "VSS": (60, 125, 245)}
STRAP_ALPHA = {"M9": 0.22, "M8": 0.14}

PIN_GROUPS = [
    ("rd_ flash read", ("rd_",), (255, 150, 40)),
    ("pg_ output page", ("pg_",), (90, 225, 90)),
    ("idx_ index port", ("idx_",), (60, 210, 235)),
    ("ovw_ pgm_ notifications", ("ovw_", "pgm_"), (235, 95, 225)),
    ("axil_ registers", ("axil_",), (245, 225, 60)),
    ("clock, reset, scan, test", ("",), WHITE),
]


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        content = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", content, re.S | re.M):
            size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size and kind:
                masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if not masters:
        fail("no cell in the LEF files")
    return masters


def section(content, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", content, re.S | re.M)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology-free LEF of every cell and macro")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1000, help="width of the picture in pixels")
    args = parser.parse_args()

    if not args.def_file.is_file() or args.def_file.stat().st_size == 0:
        fail(f"{args.def_file} is missing or empty")
    masters = read_lefs(args.lef)
    layout = args.def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout).groups()]
    scale = (args.width - 2 * MARGIN) / (die[2] - die[0])
    width = round((die[2] - die[0]) * scale)
    height = round((die[3] - die[1]) * scale)

    # Cells on a finer grid, then averaged down to pixels
    fine = scale * SUPERSAMPLE
    labels = np.zeros((height * SUPERSAMPLE, width * SUPERSAMPLE), dtype=np.uint8)
    macros = []
    unknown = set()
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
            section(layout, "COMPONENTS"), re.M):
        if master not in masters:
            unknown.add(master)
            continue
        cell_width, cell_height, kind = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left, bottom = int(x) / units - die[0], int(y) / units - die[1]
        if kind == "BLOCK":
            macros.append((name, left, bottom, left + cell_width, bottom + cell_height))
            continue
        if PHYSICAL.match(master):
            label = 1
        elif SPARE_NAME.match(name):
            label = 5
        elif CLOCK_NAME.match(name) or CLOCK_MASTER.match(master):
            label = 4
        elif REGISTER.match(master):
            label = 3
        else:
            label = 2
        top = labels.shape[0] - round((bottom + cell_height) * fine)
        labels[top:labels.shape[0] - round(bottom * fine), round(left * fine):round((left + cell_width) * fine)] = label
    if unknown:
        fail(f"no LEF for {', '.join(sorted(unknown)[:5])}")
    if not macros:
        fail("the DEF places no macro")
    palette = np.array([BACKGROUND] + [rgb for _, rgb in KINDS], dtype=np.float32)
    core = palette[labels].reshape(height, SUPERSAMPLE, width, SUPERSAMPLE, 3).mean(axis=(1, 3))

    def pixel_box(left, bottom, right, top):
        return (round(left * scale), height - round(top * scale), round(right * scale), height - round(bottom * scale))

    # Macros
    for _, left, bottom, right, top in macros:
        x0, y0, x1, y1 = pixel_box(left, bottom, right, top)
        core[y0:y1, x0:x1] = MACRO_FILL

    # Supply straps of M8 and M9, see-through
    special = section(layout, "SPECIALNETS")
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        if net not in STRAPS:
            continue
        last = None
        for layer, strap, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(strap) / 2
            box = (min(x1, x2) - half * (x1 == x2), min(y1, y2) - half * (y1 == y2),
                   max(x1, x2) + half * (x1 == x2), max(y1, y2) + half * (y1 == y2))
            x0, top, x3, bottom = pixel_box(*(value / units - die[index % 2] for index, value in enumerate(box)))
            region = core[top:max(bottom, top + 1), x0:max(x3, x0 + 1)]
            alpha = STRAP_ALPHA[layer]
            region[:] = region * (1 - alpha) + np.array(STRAPS[net]) * alpha
            last = layer
        if last is None:
            fail(f"{net} has no M8 or M9 straps")

    image = np.zeros((height + 2 * MARGIN + 100, width + 2 * MARGIN, 3), dtype=np.uint8)
    image[:] = BLACK
    image[MARGIN:MARGIN + height, MARGIN:MARGIN + width] = np.clip(core, 0, 255).astype(np.uint8)
    rectangle(image, MARGIN - 1, MARGIN - 1, MARGIN + width + 1, MARGIN + height + 1, (120, 120, 130), 1)

    # Macro outlines and names, upright along the long side
    for name, left, bottom, right, top in macros:
        x0, y0, x1, y1 = pixel_box(left, bottom, right, top)
        rectangle(image, MARGIN + x0, MARGIN + y0, MARGIN + x1, MARGIN + y1, MACRO_EDGE, 2)
        label = name.split(".")[-2].removeprefix("u_")
        upright = y1 - y0 > x1 - x0
        label_width, label_height = (14, 12 * len(label)) if upright else (12 * len(label), 14)
        text(image, MARGIN + (x0 + x1 - label_width) // 2, MARGIN + (y0 + y1 - label_height) // 2, label, WHITE,
             2, upright)

    # Pins as ticks out of the die edge
    pins = re.findall(r"^\s*- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section(layout, "PINS"),
                      re.S | re.M)
    if not pins:
        fail("the DEF has no pins")
    for name, x, y in pins:
        rgb = next(rgb for _, prefixes, rgb in PIN_GROUPS if name.startswith(prefixes))
        px = MARGIN + round((int(x) / units - die[0]) * scale)
        py = MARGIN + height - round((int(y) / units - die[1]) * scale)
        distances = {"west": px - MARGIN, "east": MARGIN + width - px, "south": MARGIN + height - py, "north": py - MARGIN}
        side = min(distances, key=distances.get)
        if side == "west":
            image[py, MARGIN - 12:MARGIN - 2] = rgb
        elif side == "east":
            image[py, MARGIN + width + 2:MARGIN + width + 12] = rgb
        elif side == "north":
            image[MARGIN - 12:MARGIN - 2, px] = rgb
        else:
            image[MARGIN + height + 2:MARGIN + height + 12, px] = rgb

    # Legend
    items = [(label, rgb) for label, _, rgb in PIN_GROUPS]
    items += [("M9 and M8 VDD", STRAPS["VDD"]), ("VSS", STRAPS["VSS"]), ("macros", MACRO_FILL)] + KINDS[1:]
    x, y = MARGIN, MARGIN + height + 20
    for label, rgb in items:
        if x + 20 + 12 * len(label) > image.shape[1] - MARGIN:
            x, y = MARGIN, y + 24
        image[y:y + 14, x:x + 14] = rgb
        x += 20 + text(image, x + 20, y, label, WHITE, 2)[0] + 12
    image = image[:y + 22]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    write_png(args.out, image)
    print(f"{args.out}: {image.shape[1]} by {image.shape[0]} pixels, {len(macros)} macros, {len(pins)} pins")


if __name__ == "__main__":
    main()
