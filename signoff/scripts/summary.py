#!/usr/bin/env python3
"""Verdicts of the project's own checks, one line each; fails when any failed or left no result."""

import json
import sys
from pathlib import Path


def main():
    failed = 0
    for path in map(Path, sys.argv[1:]):
        if not path.is_file():
            print(f"{path.stem:24} FAIL  no result ({path})")
            failed += 1
            continue
        record = json.loads(path.read_text())
        print(f"{record['check']:24} {record['verdict']:5} {record['summary']}")
        failed += record["verdict"] != "PASS"
    print(f"CHECKS {'PASS' if not failed else 'FAIL'} ({failed} of {len(sys.argv) - 1} failed)")
    sys.exit(1 if failed or len(sys.argv) < 2 else 0)


if __name__ == "__main__":
    main()
