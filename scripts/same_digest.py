#!/usr/bin/env python3
"""Compare a file's MD5 digest with the one recorded for it: same_digest.py FILE RECORD."""
import hashlib
import sys
from pathlib import Path

path, record = Path(sys.argv[1]), Path(sys.argv[2])
fields = record.read_text().split()
if len(fields) != 2 or len(fields[0]) != 32:
    sys.exit(f"digest: {record} is not one 'digest  name' line")
if not path.is_file() or path.stat().st_size == 0:
    sys.exit(f"digest: {path} is missing or empty")

digest = hashlib.md5(path.read_bytes()).hexdigest()
if digest != fields[0]:
    sys.exit(f"digest: {path} is {digest}, the record {record} holds {fields[0]}")
print(f"digest: {path} matches {record} ({digest})")
