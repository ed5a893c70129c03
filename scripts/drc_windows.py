#!/usr/bin/env python3
# ======================================================================
# drc_windows.py
# Windows drawn by sign-off DRC runs, and their union
# ======================================================================

import argparse
import glob
import hashlib
import os
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Count the DRC windows of sign-off runs on one GDS and the windows that they cover together.")
    parser.add_argument("--windows", required=True, type=int, help="windows of the die, as the run's note gives")
    parser.add_argument("runs", nargs="+", metavar="NAME=FOLDER", help="a run's name and its drc folder")
    return parser.parse_args()


# A window is known by the SHA-256 of its clipped GDS, without the dates
# that the writer stamps into the library and structure headers. The clip
# of one place of one GDS then gives the same hash in every run, so a
# window drawn twice counts once. Runs on different GDS files cannot be
# joined so.
BGNLIB = 0x01
BGNSTR = 0x05


def gds_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"drc_windows: {path} ends inside a record header")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            if length == 0 and not data[offset:].strip(b"\0"):
                break
            sys.exit(f"drc_windows: {path} has a record of length {length} at byte {offset}")
        record = data[offset + 2]
        if record in (BGNLIB, BGNSTR):
            digest.update(data[offset:offset + 4])
        else:
            digest.update(data[offset:offset + length])
        offset += length
    return digest.hexdigest()


def window_hashes(folder):
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    reports = glob.glob(os.path.join(folder, "window*.lyrdb"))
    if len(reports) != len(files):
        sys.exit(f"drc_windows: {folder} has {len(files)} windows but {len(reports)} reports")
    hashes = set()
    for path in files:
        hashes.add(gds_hash(path))
    if len(hashes) != len(files):
        sys.exit(f"drc_windows: {folder} has {len(files)} windows but {len(hashes)} different ones")
    return hashes


def main():
    arguments = parse_arguments()
    union = set()
    print(f"{'run':<16} {'windows':>8} {'new':>6} {'seen':>6} {'share':>7}")
    for entry in arguments.runs:
        if "=" not in entry:
            sys.exit(f"drc_windows: {entry} is not NAME=FOLDER")
        name, folder = entry.split("=", 1)
        drawn = window_hashes(folder)
        new = drawn - union
        union |= drawn
        if len(union) > arguments.windows:
            sys.exit(f"drc_windows: {len(union)} windows seen, more than the die's {arguments.windows}")
        print(f"{name:<16} {len(drawn):>8} {len(new):>6} {len(union):>6} {100.0 * len(union) / arguments.windows:>6.1f}%")
    print(f"DRC WINDOWS: {len(union)} of {arguments.windows} windows seen ({100.0 * len(union) / arguments.windows:.1f}% of the die)")


if __name__ == "__main__":
    main()
