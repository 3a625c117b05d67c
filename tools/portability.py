#!/usr/bin/env python3
"""Tool names, the layout tool's own commands and its own messages outside tools/."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TOOLS = ("gatesyn", "laypnr", "poppy", "eqcheck")
LAYOUT = "laypnr"
OPENROAD = "openroad"
HERE = Path(__file__).resolve().parent
DUMP = HERE / "interpreter_dump.tcl"
MESSAGES = HERE / "layout_messages.txt"
TIMEOUT = 300

TOOL_NAME = re.compile(r"\b(" + "|".join(TOOLS) + r")\b", re.IGNORECASE)
WORD = re.compile(r"(?<![\w:$-])(?:::)?[A-Za-z_]\w*(?:::[A-Za-z_]\w*)*")
MESSAGE_ID = re.compile(r"\b([A-Z]{2,4})-(\d{3,4})\b")
LOG_LINE = re.compile(r"\[(INFO|WARNING|ERROR|CRITICAL)\s+([A-Z]{2,4})-(\d{4})\]\s?(.*)")
TCL_MESSAGE = re.compile(r'utl::(?:info|warn|error|critical)\s+([A-Z]{2,4})\s+(\d+)\s+"((?:[^"\\]|\\.)*)"')
# Numbers, names, paths, Tcl substitutions and punctuation part a message's fixed text into fragments.
FRAGMENT_BREAK = re.compile(r"\S*[\d_/\\\[\]${}]\S*|[()\"',:;]")


class CannotRun(Exception):
    pass


def version(tool):
    try:
        result = subprocess.run([tool, "-version"], capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"{tool} -version: {error}")
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("generated-by")]
    if result.returncode != 0 or not lines:
        raise CannotRun(f"{tool} -version gave no version")
    return lines[-1].strip()


def interpreter(command, modules=()):
    """Commands, procedure bodies and modules unknown to the logger, as the interpreter lists them."""
    with tempfile.TemporaryDirectory() as folder:
        bodies = Path(folder) / "bodies.tcl"
        env = dict(os.environ, DUMP_BODIES=str(bodies), DUMP_MODULES=" ".join(modules))
        try:
            result = subprocess.run(command + [str(DUMP)], capture_output=True, text=True, env=env,
                                    timeout=TIMEOUT)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CannotRun(f"{command[0]}: {error}")
        lines = result.stdout.splitlines()
        if result.returncode != 0 or "dump end" not in lines or not bodies.exists():
            raise CannotRun(f"{command[0]} did not list its commands (exit {result.returncode})")
        text = bodies.read_text(errors="replace")
    commands = {line.split(" ", 1)[1] for line in lines if line.startswith("command ")}
    executable = next((line.split(" ", 1)[1] for line in lines if line.startswith("executable ")), "")
    unknown = {match.group(1) for match in re.finditer(r"\[\w+ UKN-9999\] module (\w+)", result.stdout)}
    if len(commands) < 300 or not Path(executable).is_file():
        raise CannotRun(f"{command[0]} listed {len(commands)} commands and executable '{executable}'")
    return {"commands": commands, "bodies": text, "executable": executable, "unknown": unknown}


def printable(path):
    data = Path(path).read_bytes()
    return "\n".join(run.decode() for run in re.findall(rb"[\x20-\x7e]{4,}", data))


def fragments(text):
    return [part.strip() for part in FRAGMENT_BREAK.split(text) if len(part.strip()) >= 10]


class Tools:
    def __init__(self, modules=()):
        layout = interpreter([LAYOUT, "-no_splash", "-exit"], modules)
        openroad = interpreter([OPENROAD, "-no_splash", "-exit"], modules)
        tcl = interpreter(["tclsh"])
        self.commands = layout["commands"] - openroad["commands"] - tcl["commands"]
        if not self.commands:
            raise CannotRun("the layout tool lists no command that OpenROAD lacks")
        self.layout_text = printable(layout["executable"]) + layout["bodies"]
        self.openroad_text = printable(openroad["executable"]) + openroad["bodies"]
        self.layout_bodies = layout["bodies"]
        self.own_modules = {module for module in modules if module in openroad["unknown"]}
        self.versions = f"{LAYOUT} {version(LAYOUT)}, {OPENROAD} {version(OPENROAD)}"

    def own_text(self, text):
        """True for the layout tool's own wording, False for OpenROAD's, None when too short to tell."""
        parts = fragments(text)
        if any(part in self.openroad_text for part in parts):
            return False
        if any(part in self.layout_text for part in parts):
            return True
        return None


def message_id(module, number):
    return f"{module}-{int(number):04d}"


def generate(logs, out):
    """Ids whose text, as the layout tool prints or writes it, OpenROAD's binary and scripts lack."""
    texts = {}
    for log in logs:
        for line in Path(log).read_text(errors="replace").splitlines():
            match = LOG_LINE.search(line)
            if match:
                texts.setdefault(message_id(match.group(2), match.group(3)), set()).add(match.group(4).strip())
    if not texts:
        raise CannotRun("no messages in the logs given")
    modules = sorted({key.split("-")[0] for key in texts})
    tools = Tools(modules)
    for match in TCL_MESSAGE.finditer(tools.layout_bodies):
        texts.setdefault(message_id(match.group(1), match.group(2)), set()).add(match.group(3))

    own = {}
    for key, variants in sorted(texts.items()):
        module = key.split("-")[0]
        verdicts = [tools.own_text(text) for text in sorted(variants)]
        if module in tools.own_modules or True in verdicts:
            sample = sorted(variants, key=len)[-1]
            own[key] = re.sub(r"\s+", " ", sample)[:100]
    lines = [
        "# Message ids of the layout tool's own, whose text OpenROAD's binary and scripts lack. Generated by",
        f"# tools/portability.py messages from {len(logs)} logs of a whole layout run and the layout tool's",
        "# scripts. Do not edit: make layout-messages writes it again.",
        f"# versions: {tools.versions}",
        f"# modules: {' '.join(sorted(tools.own_modules))}",
    ]
    lines += [f"{key}  {text}" for key, text in own.items()]
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"layout-messages: {len(own)} own ids of {len(texts)}, modules {sorted(tools.own_modules)}")


def read_messages(path, versions):
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    ids, modules, listed = set(), set(), ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("# versions: "):
            listed = line.split(": ", 1)[1]
        elif line.startswith("# modules: "):
            modules = set(line.split(": ", 1)[1].split())
        elif line and not line.startswith("#"):
            ids.add(line.split()[0])
    if not ids:
        raise CannotRun(f"{path} lists no message id")
    if listed != versions:
        raise CannotRun(f"{path} was made with {listed or 'unknown versions'}, the tools are {versions}: "
                        "run make layout-messages")
    return ids, modules


def tracked_files():
    result = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True, cwd=HERE.parent)
    names = [name for name in result.stdout.decode().split("\0") if name]
    return [Path(os.path.relpath(HERE.parent / name)) for name in names if not name.startswith("tools/")]


def check(files, messages):
    tools = Tools()
    ids, modules = read_messages(messages, tools.versions)
    hits, read, skipped = [], 0, []
    for path in files:
        data = Path(path).read_bytes()
        if b"\0" in data:
            skipped.append(str(path))
            continue
        read += 1
        for number, line in enumerate(data.decode("utf-8", errors="replace").splitlines(), 1):
            where = f"{path}:{number}"
            for match in TOOL_NAME.finditer(line):
                hits.append(f"{where}: names {match.group(1)}")
            for match in WORD.finditer(line):
                if match.group(0).lstrip(":") in tools.commands:
                    hits.append(f"{where}: calls the layout tool's own command {match.group(0)}")
            for match in MESSAGE_ID.finditer(line):
                key = message_id(*match.groups())
                if key in ids or match.group(1) in modules:
                    hits.append(f"{where}: quotes the layout tool's own message {key}")
            for match in LOG_LINE.finditer(line):
                key = message_id(match.group(2), match.group(3))
                if key not in ids and tools.own_text(match.group(4)):
                    hits.append(f"{where}: quotes the layout tool's own text of {key}")
    for hit in hits:
        print(hit)
    print(f"portability: {read} files read, {len(skipped)} binary files passed by, {len(hits)} hits, "
          f"{len(tools.commands)} own commands and {len(ids)} own message ids of {tools.versions}")
    return 1 if hits else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="action", required=True)
    make_list = sub.add_parser("messages")
    make_list.add_argument("--out", default=str(MESSAGES))
    make_list.add_argument("logs", nargs="+")
    run_check = sub.add_parser("check")
    run_check.add_argument("--messages", default=str(MESSAGES))
    run_check.add_argument("files", nargs="*")
    args = parser.parse_args()
    try:
        if args.action == "messages":
            generate(args.logs, args.out)
            return 0
        files = [Path(name) for name in args.files] or tracked_files()
        if not files:
            raise CannotRun("no files to read")
        return check(files, args.messages)
    except (CannotRun, OSError, subprocess.CalledProcessError) as error:
        print(f"portability: cannot run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
