#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import read_chain_file  # noqa: E402


def statement(text, instance):
    if re.fullmatch(r"[A-Za-z_]\w*", instance):
        match = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    else:
        match = re.search(r"\\" + re.escape(instance) + r"\s", text)
    if not match:
        sys.exit(f"no instance {instance}")
    return match.start(), text.index(";", match.end())


def pin_net(text, instance, pin):
    start, end = statement(text, instance)
    match = re.compile(r"\." + pin + r"\(([^)]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"{instance} has no pin {pin}")
    return match.group(1).strip(), match.start(1), match.end(1)


def connect(text, instance, pin, net):
    _, first, last = pin_net(text, instance, pin)
    return text[:first] + net + text[last:]


def successor(chains, name):
    for chain in chains:
        flops = [element for element in chain["elements"]]
        for index, element in enumerate(flops):
            if element[0] == "flop" and element[3] == name:
                if index + 1 == len(flops) or flops[index + 1][0] != "flop":
                    sys.exit(f"{name} is not followed by a flop")
                return flops[index + 1][3]
    sys.exit(f"{name} is on no chain")


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist with one scan chain broken")
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("output")
    parser.add_argument("fault", choices=["constant", "enable", "swap", "move", "last"])
    parser.add_argument("names", nargs="+", help="constant FLOP | enable FLOP | swap FLOP FLOP | move FIRST LAST BEFORE | last FLOP CHAIN")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    _, chains = read_chain_file(arguments.chain_file)
    names = arguments.names
    if arguments.fault == "constant":
        text = connect(text, names[0], "SI", "1'b0")
    elif arguments.fault == "enable":
        text = connect(text, names[0], "SE", "1'b0")
    elif arguments.fault == "swap":
        first = pin_net(text, names[0], "SI")[0]
        second = pin_net(text, names[1], "SI")[0]
        text = connect(connect(text, names[0], "SI", second), names[1], "SI", first)

    # the run of flops from first to last goes in front of another chain's flop
    elif arguments.fault == "move":
        first, last, before = names
        after = successor(chains, last)
        nets = [pin_net(text, name, "SI")[0] for name in (before, after, first)]
        for name, net in zip((first, before, after), nets):
            text = connect(text, name, "SI", net)

    # the flop leaves its place and goes between the chain's last element and its scan_out buffer
    else:
        flop, chain = names[0], int(names[1])
        port = f"scan_out[{chain}]"
        pin = text.find(f".Y({port})")
        if pin < 0:
            sys.exit(f"no buffer drives {port}")
        buffer = text[text.rindex(";", 0, pin) + 1:pin].split()[1].lstrip("\\")
        tail = pin_net(text, buffer, "A")[0]
        head = pin_net(text, flop, "SI")[0]
        output = pin_net(text, flop, "QN")[0]
        text = connect(text, successor(chains, flop), "SI", head)
        text = connect(text, flop, "SI", tail)
        text = connect(text, buffer, "A", output)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.output}: {arguments.fault} {' '.join(names)}")


if __name__ == "__main__":
    main()
