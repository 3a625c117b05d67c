#!/usr/bin/env python3
"""Compare a release's abstract, pins, outline and rows with the base layout's, byte for byte."""

import argparse
import sys
from pathlib import Path


def numbered_lines(path):
    with open(path, "rb") as file:
        yield from enumerate(file, start=1)


def read_lef(path):
    if not path.is_file():
        return {"abstract": f"{path} is missing"}
    lines = list(numbered_lines(path))
    return {"abstract": lines or f"{path} is empty"}


def read_def(path):
    if not path.is_file():
        return {name: f"{path} is missing" for name in ("pins", "outline", "rows")}
    pins = []
    outline = []
    rows = []
    pins_ended = False
    for number, line in numbered_lines(path):
        if line.startswith(b"DIEAREA "):
            outline.append((number, line))
        elif line.startswith(b"ROW "):
            rows.append((number, line))
        elif line.startswith(b"PINS ") and not pins:
            pins.append((number, line))
        elif pins and not pins_ended:
            pins.append((number, line))
            pins_ended = line.rstrip() == b"END PINS"

    # A section that is not there, or not whole, fails
    parts = {"pins": pins, "outline": outline, "rows": rows}
    if not pins:
        parts["pins"] = f"{path} has no PINS section"
    elif not pins_ended:
        parts["pins"] = f"{path} has no END PINS"
    if len(outline) != 1:
        parts["outline"] = f"{path} has {len(outline)} DIEAREA lines"
    if not rows:
        parts["rows"] = f"{path} has no ROW lines"
    return parts


def first_difference(base, release):
    for (base_number, base_line), (number, line) in zip(base, release):
        if base_line != line:
            return base_number, number
    if len(base) == len(release):
        return None

    # One is the start of the other: the first line past its end
    common = min(len(base), len(release))
    base_number = base[common][0] if common < len(base) else base[-1][0] + 1
    number = release[common][0] if common < len(release) else release[-1][0] + 1
    return base_number, number


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-lef", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--base-def", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    args = parser.parse_args()

    base = read_lef(args.base_lef) | read_def(args.base_def)
    release = read_lef(args.lef) | read_def(args.def_file)
    paths = {"abstract": (args.base_lef, args.lef)}
    for name in ("pins", "outline", "rows"):
        paths[name] = (args.base_def, args.def_file)

    failed = False
    for name, (base_path, path) in paths.items():
        missing = [part for part in (base[name], release[name]) if isinstance(part, str)]
        if missing:
            print(f"{name}: missing, {' and '.join(missing)}")
            failed = True
            continue
        difference = first_difference(base[name], release[name])
        if difference is None:
            count = len(release[name])
            print(f"{name}: same ({count} line{'' if count == 1 else 's'})")
        else:
            print(f"{name}: differs from line {difference[1]} of {path} (line {difference[0]} of {base_path})")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
