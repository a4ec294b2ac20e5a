#!/usr/bin/env python3
"""Copy the SDC files of every sign-off mode, and the files they source, into a hand-off folder."""

import re
import shutil
import sys
import tomllib
from pathlib import Path

# Each file keeps its path from the project's root, so that the modes are read
# from the hand-off folder as sign-off reads them from the root. Absolute paths
# (the sign-off helper) stay where they are installed.
SOURCE = re.compile(r"^\s*source\s+(\S+)", re.MULTILINE)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_sdc.py signoff/NAME.toml FOLDER")
    configuration = Path(sys.argv[1])
    folder = Path(sys.argv[2])
    with configuration.open("rb") as stream:
        modes = tomllib.load(stream).get("mode", [])
    pending = [sdc for mode in modes for sdc in mode.get("sdc", [])]
    if not pending:
        sys.exit(f"handoff_sdc: {configuration} names no mode SDC")

    copied = []
    outside = set()
    while pending:
        name = pending.pop(0)
        path = Path(name)
        if not path.is_file():
            sys.exit(f"handoff_sdc: {name} is missing")
        if path.is_absolute():
            outside.add(name)
            continue
        if name in copied:
            continue
        (folder / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, folder / path)
        copied.append(name)
        pending.extend(SOURCE.findall(path.read_text()))

    print(f"mode SDC in {folder}: {' '.join(copied)}")
    for name in sorted(outside):
        print(f"mode SDC read in place: {name}")


if __name__ == "__main__":
    main()
