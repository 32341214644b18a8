#!/usr/bin/env python3
"""Static IR drop of tile and top added per rail, at 1.25 times the power-virus power.

Usage: check_ir_scaled.py TILE_IR_DIR TOP_IR_DIR PENDING

Each folder is the ir/ output of a level's sign-off run (RAIL.voltage.csv and
RAIL.tcl for VDD and VSS). The worst drop of each rail is taken in % of the
supply and scaled by 1.25, since static drop is linear in current and the
sign-off run is at the virus power. The sum over both levels must be within
3% on each rail (key ir_scaled). Each level's own share is printed beside it.
Missing or unreadable results fail whatever the pending list says.
"""
import csv
import re
import sys

SCALE = 1.25
LIMIT = 3.0
SHARES = {"hrn_tile": 0.6 * SCALE, "hrn_top": 1.8 * SCALE}
RAILS = ("VDD", "VSS")
KEY = "ir_scaled"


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


def supply_volts(folder, rail):
    path = f"{folder}/{rail}.tcl"
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'^set ::so::volts "([\d.eE+-]+)"', line)
                if match:
                    return float(match.group(1))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    raise CheckError(f"no supply voltage (set ::so::volts) in {path}")


def run_power(folder, rail):
    # the analysis log gives the power it was run at, printed for the record only
    try:
        with open(f"{folder}/{rail}.log") as handle:
            for line in handle:
                match = re.match(r"^Total power\s*:\s*(\S+) W", line)
                if match:
                    return float(match.group(1))
    except OSError:
        pass
    return None


def worst_drop(folder, rail, nominal):
    path = f"{folder}/{rail}.voltage.csv"
    worst = None
    rows = 0
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or [name.strip() for name in header] != \
                    ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise CheckError(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, start=2):
                if len(row) != 6:
                    raise CheckError(f"{path}:{number}: cannot parse {row}")
                try:
                    volts = float(row[5])
                    x, y = float(row[3]), float(row[4])
                except ValueError:
                    raise CheckError(f"{path}:{number}: cannot parse {row}")
                rows += 1
                drop = abs(volts - nominal)
                if worst is None or drop > worst[0]:
                    worst = (drop, row[0], row[2], x, y)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if rows == 0:
        raise CheckError(f"{path} holds no voltage")
    return worst, rows


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2])
        return 2
    folders = {"hrn_tile": sys.argv[1], "hrn_top": sys.argv[2]}
    pending = sys.argv[3]

    ok = True
    scaled = {}
    for level, folder in folders.items():
        for rail in RAILS:
            try:
                volts = supply_volts(folder, rail)
                nominal = volts if rail == "VDD" else 0.0
                (drop, instance, layer, x, y), rows = worst_drop(folder, rail, nominal)
            except CheckError as error:
                print(f"FAIL {level} {rail}: no result, {error}")
                ok = False
                continue
            percent = 100.0 * drop / volts
            scaled[level, rail] = SCALE * percent
            power = run_power(folder, rail)
            power_text = f", run at {1000 * power:.1f} mW" if power is not None else ""
            share = SHARES[level]
            print(f"{level} {rail}: worst {1000 * drop:.2f} mV of {volts:g} V ({percent:.3f}%) at {instance} {layer} "
                  f"({x:.3f}, {y:.3f}) um, {rows} points{power_text}")
            print(f"{level} {rail}: x{SCALE:g} {scaled[level, rail]:.3f}% against the level's share {share:.2f}% "
                  f"({'within' if scaled[level, rail] <= share else 'over'}, information)")

    try:
        listed = KEY in pending_keys(pending)
    except OSError as error:
        print(f"FAIL {KEY}: cannot read {pending}: {error.strerror}")
        return 1

    over = []
    complete = True
    for rail in RAILS:
        parts = [scaled.get((level, rail)) for level in folders]
        if None in parts:
            missing = [level for level, part in zip(folders, parts) if part is None]
            print(f"FAIL {KEY} {rail}: no result for {', '.join(missing)}, so the sum is not known")
            complete = False
            continue
        total = sum(parts)
        print(f"{KEY} {rail}: tile {parts[0]:.3f}% + top {parts[1]:.3f}% = {total:.3f}% "
              f"at x{SCALE:g} virus power against {LIMIT:g}%")
        if total > LIMIT:
            over.append(f"{rail} {total:.3f}%")

    if not complete:
        print(f"FAIL {KEY}: check incomplete{', ' + ', '.join(over) + ' over' if over else ''}")
        return 1
    if not over and not listed:
        print(f"pass {KEY}: both rails within {LIMIT:g}%")
    elif not over:
        print(f"FAIL {KEY}: both rails within {LIMIT:g}% but the key is listed in pending, remove the row")
        ok = False
    elif listed:
        print(f"open {KEY}: {', '.join(over)} against {LIMIT:g}%; miss listed in pending")
    else:
        print(f"FAIL {KEY}: {', '.join(over)} against {LIMIT:g}%; miss not listed in pending")
        ok = False
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
