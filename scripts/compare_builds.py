#!/usr/bin/env python3
"""Compare the outputs of released levels between two build folders."""

import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from partition_views import gds_without_dates  # noqa: E402

# results.rpt holds the synthesis run time and memory, which vary
SUFFIXES = (".def", ".v", ".spef", ".lib", ".lef", ".gds", ".sdc", ".rpt", ".txt")


def content(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        data = gds_without_dates(data)
    return hashlib.sha256(data).hexdigest()


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: compare_builds.py REFERENCE BUILD LEVEL...")
    reference, build = Path(sys.argv[1]), Path(sys.argv[2])
    compared = differ = 0
    for level in sys.argv[3:]:
        files = sorted(p for p in (reference / level).glob("*") if p.suffix in SUFFIXES and p.name != "results.rpt")
        if not files:
            print(f"FAIL {level}: no outputs in {reference / level}")
            differ += 1
            continue
        for path in files:
            other = build / level / path.name
            compared += 1
            if not other.exists():
                print(f"FAIL {level}/{path.name}: missing in {build}")
                differ += 1
            elif content(path) != content(other):
                print(f"FAIL {level}/{path.name}: differs")
                differ += 1
    verdict = "PASS" if differ == 0 else "FAIL"
    print(f"{verdict} released outputs: {compared - differ} of {compared} files equal in {build} and {reference}"
          " (GDS dates cleared)")
    sys.exit(0 if differ == 0 else 1)


if __name__ == "__main__":
    main()
