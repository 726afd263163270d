#!/usr/bin/env python3
"""Sign-off configurations and every file that they include, as paths from the project root."""

import sys
import tomllib


def collect(name, found):
    if name in found:
        return
    found.append(name)
    with open(name, "rb") as stream:
        included = tomllib.load(stream).get("include", [])
    for other in [included] if isinstance(included, str) else included:
        collect(other, found)


def main():
    found = []
    for name in sys.argv[1:]:
        collect(name, found)
    print(" ".join(found))


if __name__ == "__main__":
    main()
