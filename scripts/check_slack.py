#!/usr/bin/env python3
"""Fails on negative placed setup slack of a level unless signoff/pending lists it.

Usage: check_slack.py LEVEL PLACE_LOG PENDING
The flow prints 'placed: wns W tns T' (ps) at the end of placement; the
pending key for a level is flow_slack_LEVEL.
"""
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    level, log, pending = sys.argv[1:4]
    found = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"^placed: wns (-?[\d.]+) tns (-?[\d.]+)", line)
            if match:
                found = (float(match.group(1)), float(match.group(2)))
    if found is None:
        print(f"FAIL {level}: no 'placed: wns' line in {log}")
        return 1
    wns, tns = found
    key = f"flow_slack_{level}"
    listed = key in pending_keys(pending)
    print(f"{level}: placed wns {wns:.1f} ps, tns {tns:.1f} ps; {key} {'listed' if listed else 'not listed'}")
    if wns < 0 and not listed:
        print(f"FAIL {level}: negative slack not listed in {pending}")
        return 1
    if wns >= 0 and listed:
        print(f"FAIL {level}: {key} is listed but slack is met; remove the row")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
