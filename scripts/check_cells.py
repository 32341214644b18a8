#!/usr/bin/env python3
"""Threshold-voltage mix and hold-buffer area of a level's final netlist.

Usage: check_cells.py LEVEL NETLIST PENDING --lef LEF [--lef LEF ...] [--tile-netlist TILE.v]

Keys slvt_share_LEVEL (SLVT cells at most 28% of the standard cells) and
hold_buffers_LEVEL (cells named hold<N> by hold repair under 7% of the
standard-cell area). Cells of LEF class CORE SPACER or CORE WELLTAP (fill,
decap, tap) are left out of both. For the top, the tile netlist adds the
figures over the whole block, which are printed but not judged.
"""
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 28.0
HOLD_LIMIT = 7.0
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\(|$)")


class CheckError(Exception):
    pass


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "area": None}
                elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, macro in macros.items():
        if macro["area"] is None or macro["class"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE or CLASS")
    if not macros:
        raise CheckError("no MACRO read from the LEF files")
    return macros


def read_netlist(path, level):
    """Instances (master, name) of module LEVEL, and the other modules that the file defines."""
    with open(path) as handle:
        text = handle.read()
    modules = dict(re.findall(r"(?ms)^\s*module\s+(\S+?)\s*[(;](.*?)^\s*endmodule", text))
    if level not in modules:
        raise CheckError(f"module {level} not found in {path}")
    instances = []
    for statement in modules[level].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        raise CheckError(f"no instance read from module {level} in {path}")
    return instances, set(modules) - {level}


def tally(instances, macros, blocks, path):
    """Standard-cell figures of one module; hard macros and physical-only cells are counted apart."""
    figures = {"cells": 0, "area": 0.0, "slvt": 0, "slvt_area": 0.0, "hold": 0, "hold_area": 0.0,
               "excluded": Counter(), "blocks": Counter(), "hold_masters": Counter()}
    unknown = Counter()
    for master, name in instances:
        if master in blocks:
            figures["blocks"][master] += 1
            continue
        macro = macros.get(master)
        if macro is None:
            unknown[master] += 1
            continue
        if macro["class"] in PHYSICAL_CLASSES:
            figures["excluded"][f"{master} ({macro['class']})"] += 1
            continue
        if macro["class"].split()[0] != "CORE":
            unknown[f"{master} (class {macro['class']})"] += 1
            continue
        figures["cells"] += 1
        figures["area"] += macro["area"]
        if master.endswith("_ASAP7_75t_SL"):
            figures["slvt"] += 1
            figures["slvt_area"] += macro["area"]
        if re.fullmatch(r"hold\d+", name):
            figures["hold"] += 1
            figures["hold_area"] += macro["area"]
            figures["hold_masters"][master] += 1
    if unknown:
        listed = ", ".join(f"{name} {count}" for name, count in sorted(unknown.items())[:8])
        raise CheckError(f"{len(unknown)} masters in {path} are neither standard cells of the LEF nor modules: {listed}")
    if figures["cells"] == 0:
        raise CheckError(f"no standard cell in {path}")
    return figures


def percent(part, whole):
    return 100.0 * part / whole


def judge(key, met, listed, text):
    if met and not listed:
        print(f"pass {key}: {text}")
        return True
    if met and listed:
        print(f"FAIL {key}: {text}; target met but the key is listed in pending, remove the row")
        return False
    if listed:
        print(f"open {key}: {text}; miss listed in pending")
        return True
    print(f"FAIL {key}: {text}; miss not listed in pending")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("pending")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-level", default="hrn_tile")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        listed = pending_keys(args.pending)
        instances, blocks = read_netlist(args.netlist, args.level)
        figures = tally(instances, macros, blocks | {args.tile_level}, args.netlist)
        tile = None
        if args.tile_netlist:
            tile_instances, tile_blocks = read_netlist(args.tile_netlist, args.tile_level)
            tile = tally(tile_instances, macros, tile_blocks, args.tile_netlist)
            if tile["blocks"]:
                raise CheckError(f"{args.tile_netlist} holds hard macros, which are not counted")
        elif figures["blocks"]:
            raise CheckError(f"{args.netlist} instantiates {dict(figures['blocks'])}; give --tile-netlist")
        if tile and set(figures["blocks"]) - {args.tile_level}:
            raise CheckError(f"{args.netlist} instantiates macros other than {args.tile_level}: {dict(figures['blocks'])}")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    level = args.level
    excluded = ", ".join(f"{name} {count}" for name, count in sorted(figures["excluded"].items()))
    print(f"{level}: netlist {args.netlist}")
    print(f"{level}: {figures['cells']} standard cells, {figures['area']:.1f} um2; left out as physical-only: {excluded or 'none'}")
    if figures["blocks"]:
        print(f"{level}: macros {', '.join(f'{name} x{count}' for name, count in sorted(figures['blocks'].items()))}")
    hold_masters = ", ".join(f"{name} {count}" for name, count in sorted(figures["hold_masters"].items()))
    print(f"{level}: hold cells by master: {hold_masters or 'none'}")

    slvt_share = percent(figures["slvt"], figures["cells"])
    hold_share = percent(figures["hold_area"], figures["area"])
    print(f"{level}: slvt {figures['slvt']} of {figures['cells']} cells ({slvt_share:.2f}%), "
          f"{figures['slvt_area']:.1f} of {figures['area']:.1f} um2 ({percent(figures['slvt_area'], figures['area']):.2f}%)")
    print(f"{level}: hold {figures['hold']} cells, {figures['hold_area']:.1f} of {figures['area']:.1f} um2 ({hold_share:.2f}%)")

    if tile:
        copies = figures["blocks"].get(args.tile_level, 0)
        block_cells = figures["cells"] + copies * tile["cells"]
        block_area = figures["area"] + copies * tile["area"]
        block_slvt = figures["slvt"] + copies * tile["slvt"]
        block_hold_area = figures["hold_area"] + copies * tile["hold_area"]
        print(f"{level} with {copies} x {args.tile_level} ({args.tile_netlist}): slvt {block_slvt} of {block_cells} cells "
              f"({percent(block_slvt, block_cells):.2f}%)")
        print(f"{level} with {copies} x {args.tile_level}: own hold {figures['hold_area']:.1f} of {block_area:.1f} um2 "
              f"({percent(figures['hold_area'], block_area):.2f}%); own and tiles' hold {block_hold_area:.1f} um2 "
              f"({percent(block_hold_area, block_area):.2f}%)")

    ok = True
    key = f"slvt_share_{level}"
    ok &= judge(key, slvt_share <= SLVT_LIMIT, key in listed,
                f"{slvt_share:.2f}% of cells SLVT against at most {SLVT_LIMIT:g}%")
    key = f"hold_buffers_{level}"
    scope = "the top's own cell area" if figures["blocks"] else "cell area"
    ok &= judge(key, hold_share < HOLD_LIMIT, key in listed,
                f"hold cells {hold_share:.2f}% of {scope} against under {HOLD_LIMIT:g}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
