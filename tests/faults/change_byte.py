#!/usr/bin/env python3
"""Deliberate test bug: one byte of a file changed in place.

usage: change_byte.py FILE
"""

import pathlib
import sys

path = pathlib.Path(sys.argv[1])
data = bytearray(path.read_bytes())

# Invert the lowest bit of the byte in the middle of the file, which in a
# GDS lies in the layout data, away from the dates of its first records
offset = len(data) // 2
data[offset] ^= 0x01
path.write_bytes(data)
print(f"changed byte {offset} of {path}")
