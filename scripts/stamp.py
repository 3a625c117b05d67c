#!/usr/bin/env python3
"""Write a content stamp: the digest of the named files and words, rewritten only when it changes."""
import hashlib
import sys
from pathlib import Path

target = Path(sys.argv[1])
lines = []
for item in sys.argv[2:]:
    path = Path(item)
    if path.is_file():
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {item}")
    elif item.startswith("-"):
        lines.append(f"word {item}")
    else:
        sys.exit(f"stamp: {item} is missing")
text = "\n".join(lines) + "\n"
if not target.exists() or target.read_text() != text:
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
