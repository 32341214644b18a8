#!/usr/bin/env python3
"""Checks the summary lines of the flat timing sessions against their limits.

Usage: check_flat_timing.py timing --pending PENDING [--margin PS] LOG...
       check_flat_timing.py skew --pending PENDING --tile-limit PS --block-limit PS LOG...

Each LOG is MODE.CORNER.log of one session and must hold that session's line:
  flat MODE CORNER setup_wns W tns T hold_wns W tns T violations setup N hold N unannotated N partial N
  skew MODE CORNER tile_spread S at TILE block_spread S registers N gated N tiles N   (func only)
Times are in ps. A miss fails unless its key (flat_timing, clock_skew_tile,
clock_skew_block) is listed in the pending file; a listed key whose target
is met fails too, so that the row is removed.
"""
import argparse
import os
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
FLAT = re.compile(
    rf"^flat (\S+) (\S+) setup_wns {NUMBER} tns {NUMBER} hold_wns {NUMBER} tns {NUMBER} "
    rf"violations setup (\d+) hold (\d+) unannotated (\d+) partial (\d+)$"
)
SKEW = re.compile(rf"^skew (\S+) (\S+) tile_spread {NUMBER} at (\S+) block_spread {NUMBER} registers (\d+) gated (\d+) tiles (\d+)$")
TILES = 8


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def session_of(log):
    name = os.path.basename(log)
    parts = name.split(".")
    if len(parts) != 3 or parts[2] != "log":
        raise ValueError(f"{log}: expected a name MODE.CORNER.log")
    return parts[0], parts[1]


def summary(log, pattern):
    """The one line of the log that matches, as its groups; None if there is none."""
    mode, corner = session_of(log)
    found = []
    with open(log) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match and match.group(1) == mode and match.group(2) == corner:
                found.append(match.groups())
    return found[-1] if found else None


def verdict(key, missed, keys, failures):
    listed = key in keys
    if missed and not listed:
        failures.append(f"{key}: missed and not listed in the pending file")
    if not missed and listed:
        failures.append(f"{key}: listed in the pending file but met; remove the row")
    return "listed" if listed else "not listed"


def timing_line(log, failures):
    """The session's flat line; a missing line or incomplete parasitics fail."""
    mode, corner = session_of(log)
    groups = summary(log, FLAT) if os.path.exists(log) else None
    if groups is None:
        failures.append(f"{mode} {corner}: no summary line in {log}")
        return None
    unannotated, partial = int(groups[8]), int(groups[9])
    if unannotated or partial:
        failures.append(f"{mode} {corner}: {unannotated} loaded drivers without parasitics, {partial} in part")
    return groups


def check_timing(args, keys):
    failures = []
    missed = False
    for log in args.logs:
        mode, corner = session_of(log)
        groups = timing_line(log, failures)
        if groups is None:
            continue
        setup_wns, setup_tns, hold_wns, hold_tns = (float(value) for value in groups[2:6])
        setup_count, hold_count = int(groups[6]), int(groups[7])
        print(
            f"flat {mode} {corner}: setup wns {setup_wns:.2f} tns {setup_tns:.2f} ({setup_count} endpoints), "
            f"hold wns {hold_wns:.2f} tns {hold_tns:.2f} ({hold_count} endpoints)"
        )
        if setup_wns < args.margin or hold_wns < args.margin or setup_count or hold_count:
            missed = True
            print(f"  miss: slack below {args.margin:g} ps")
    state = verdict("flat_timing", missed, keys, failures)
    print(f"flat_timing {'missed' if missed else 'met'}, {state}")
    return failures


def check_skew(args, keys):
    failures = []
    tile_missed = block_missed = False
    for log in args.logs:
        mode, corner = session_of(log)
        if timing_line(log, failures) is None:
            continue
        groups = summary(log, SKEW)
        if groups is None:
            failures.append(f"{mode} {corner}: no skew line in {log}")
            continue
        tile_spread, tile, block_spread = float(groups[2]), groups[3], float(groups[4])
        registers, gated, tiles = int(groups[5]), int(groups[6]), int(groups[7])
        print(
            f"skew {mode} {corner}: worst tile {tile} {tile_spread:.2f} ps (limit {args.tile_limit:g}), "
            f"block {block_spread:.2f} ps (limit {args.block_limit:g}), {registers} registers ({gated} behind clock gates)"
        )
        if tiles != TILES:
            failures.append(f"{mode} {corner}: {tiles} tile instances measured, expected {TILES}")
        if tile_spread > args.tile_limit:
            tile_missed = True
        if block_spread > args.block_limit:
            block_missed = True
    for key, missed in (("clock_skew_tile", tile_missed), ("clock_skew_block", block_missed)):
        state = verdict(key, missed, keys, failures)
        print(f"{key} {'missed' if missed else 'met'}, {state}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["timing", "skew"])
    parser.add_argument("--pending", required=True)
    parser.add_argument("--margin", type=float, default=0.0)
    parser.add_argument("--tile-limit", type=float)
    parser.add_argument("--block-limit", type=float)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    if args.kind == "timing":
        failures = check_timing(args, keys)
    else:
        if args.tile_limit is None or args.block_limit is None:
            parser.error("skew needs --tile-limit and --block-limit")
        failures = check_skew(args, keys)
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
