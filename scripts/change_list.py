#!/usr/bin/env python3
"""Hold a stage's list of changed cells to the masters of the base and release DEFs."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"(FILLER|DECAP|TAPCELL)")
NUMBER = re.compile(r"-?[0-9]+(\.[0-9]+)?|-")
ESCAPE = re.compile(r"\\(.)")


class DefError(Exception):
    pass


def read_components(path):
    """Instance name to master, from the COMPONENTS section alone."""
    masters = {}
    inside = False
    ended = False
    statement = []
    start = 0
    with open(path, encoding="ascii", errors="replace") as file:
        for number, line in enumerate(file, start=1):
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if not statement:
                start = number
            statement.extend(line.split())
            if statement[-1] != ";":
                continue
            if len(statement) < 3 or statement[0] != "-":
                raise DefError(f"{path}:{start}: component not understood: {' '.join(statement)}")
            # The DEF escapes bus brackets, the list does not
            name, master = ESCAPE.sub(r"\1", statement[1]), statement[2]
            if name in masters:
                raise DefError(f"{path}:{start}: component {name} given twice")
            masters[name] = master
            statement = []
    if not inside:
        raise DefError(f"{path}: no COMPONENTS section")
    if not ended or statement:
        raise DefError(f"{path}: COMPONENTS section not closed")
    if len(masters) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared} cells and holds {len(masters)}")
    return masters


def fill_cell(*masters):
    return any(master is not None and FILL.match(master) for master in masters)


def check(base, release, list_path):
    problems = []
    listed = {}
    lines = 0
    with open(list_path, encoding="ascii", errors="replace") as file:
        for number, line in enumerate(file, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            lines += 1
            where = f"{list_path}:{number}"
            fields = text.split()
            if len(fields) != 8 or not all(NUMBER.fullmatch(field) for field in fields[4:]):
                problems.append(f"{where}: line not understood: {text}")
                continue
            kind, name, before, after = fields[:4]
            name = ESCAPE.sub(r"\1", name)
            if name in listed:
                problems.append(f"{where}: {name} listed again (first on line {listed[name]})")
                continue
            listed[name] = number

            # Masters on both sides
            if name not in base:
                problems.append(f"{where}: {name} is not in the base DEF")
                continue
            if base[name] != before:
                problems.append(f"{where}: {name} master_before {before}, the base DEF has {base[name]}")
            if after == "-":
                if kind != "hold_removed":
                    problems.append(f"{where}: {name} has no master_after but class {kind}")
                if name in release:
                    problems.append(f"{where}: {name} listed as removed, the release DEF has it as {release[name]}")
            else:
                if kind == "hold_removed":
                    problems.append(f"{where}: {name} is hold_removed but has master_after {after}")
                if name not in release:
                    problems.append(f"{where}: {name} master_after {after}, the release DEF has no such cell")
                elif release[name] != after:
                    problems.append(f"{where}: {name} master_after {after}, the release DEF has {release[name]}")
                elif base[name] == release[name]:
                    problems.append(f"{where}: {name} keeps its master {after} in both DEFs")

    # Every change in the DEFs must be on the list, and no cell may be added
    unlisted = 0
    for name, master in base.items():
        if name in listed or fill_cell(master, release.get(name)):
            continue
        if name not in release:
            problems.append(f"{name}: removed ({master}) but not on the list")
            unlisted += 1
        elif release[name] != master:
            problems.append(f"{name}: {master} became {release[name]} but is not on the list")
            unlisted += 1
    added = 0
    for name, master in release.items():
        if name not in base and not fill_cell(master):
            problems.append(f"{name}: added as {master}, not in the base DEF")
            added += 1
    return lines, problems, unlisted, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--list", dest="list_file", type=Path, required=True)
    args = parser.parse_args()

    try:
        base = read_components(args.base_def)
        release = read_components(args.def_file)
        lines, problems, unlisted, added = check(base, release, args.list_file)
    except (OSError, DefError, ValueError) as error:
        print(f"change list: cannot check: {error}")
        return 1

    for problem in problems:
        print(f"change list: {problem}")
    bad_lines = len(problems) - unlisted - added
    print(f"change list: {lines} lines, {bad_lines} problems on lines, {unlisted} changes not listed, "
          f"{added} cells added")
    if problems or lines == 0:
        print("change list: FAIL" + (" (no lines)" if not problems else ""))
        return 1
    print("change list: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
