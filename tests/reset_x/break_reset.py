#!/usr/bin/env python3
"""Fault for the reset check: a copy of a netlist in which one scan flop's D pin
is tied to its own QN, so the register toggles from its start value and never
takes its reset value.

Usage: break_reset.py INSTANCE NETLIST OUT
"""
import re
import sys


def main():
    instance, netlist, out = sys.argv[1:4]
    with open(netlist) as handle:
        text = handle.read()

    name = re.escape("\\" + instance if not instance.startswith("\\") else instance)
    match = re.search(r"(?m)^\s*SDFH\w+\s+" + name + r"\s*\((.*?)\);", text, re.S)
    if not match:
        print(f"no scan flop {instance} in {netlist}")
        return 1
    pins = match.group(1)
    output = re.search(r"\.QN\(([^()]+)\)", pins)
    data = re.search(r"\.D\(([^()]+)\)", pins)
    if not output or not data:
        print(f"{instance}: no QN or D pin in {pins!r}")
        return 1

    broken = pins[:data.start(1)] + output.group(1) + pins[data.end(1):]
    text = text[:match.start(1)] + broken + text[match.end(1):]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"{instance}: D was {data.group(1).strip()}, now its own QN {output.group(1).strip()} (written to {out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
