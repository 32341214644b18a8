#!/usr/bin/env python3
"""Fails on a routed level's negative setup or hold slack, or on router DRC
violations, unless signoff/pending lists the miss.

Usage: check_routed.py LEVEL ECO_LOG PENDING
The last layout stage prints 'final: wns W tns T' and 'final: hold wns W tns T'
(ps), and the router 'Number of violations = N' after each detailed route; the
last of these counts. Pending keys: flow_slack_LEVEL, flow_hold_LEVEL and
router_drc_LEVEL.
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
    setup = hold = violations = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"^final: wns (-?[\d.]+) tns (-?[\d.]+)", line)
            if match:
                setup = float(match.group(1))
            match = re.match(r"^final: hold wns (-?[\d.]+) tns (-?[\d.]+)", line)
            if match:
                hold = float(match.group(1))
            match = re.search(r"Number of violations = (\d+)\.", line)
            if match:
                violations = int(match.group(1))

    status = 0
    listed = pending_keys(pending)
    figures = (
        (f"flow_slack_{level}", "setup wns", setup, "ps", lambda value: value < 0),
        (f"flow_hold_{level}", "hold wns", hold, "ps", lambda value: value < 0),
        (f"router_drc_{level}", "router violations", violations, "", lambda value: value > 0),
    )
    for key, name, value, unit, missed in figures:
        if value is None:
            print(f"FAIL {level}: no {name} in {log}")
            status = 1
            continue
        print(f"{level}: routed {name} {value:g}{unit}; {key} {'listed' if key in listed else 'not listed'}")
        if missed(value) and key not in listed:
            print(f"FAIL {level}: {name} {value:g}{unit} not listed in {pending}")
            status = 1
        if not missed(value) and key in listed:
            print(f"FAIL {level}: {key} is listed but met; remove the row")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
