#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
NO_PINS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
MAX_BALANCE = 5.0


class Failure(Exception):
    pass


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "s":
        base, digits = digits[0], digits[1:]
    if any(c in "xz?" for c in digits):
        return ["const_x"] * int(width or 1)
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else 32
    return [f"const_{(number >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, black_boxes):
        self.path = path
        self.black_boxes = black_boxes
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.drivers = {}
        self.sinks = {}
        with open(path) as handle:
            text = handle.read()
        self.sha256 = hashlib.sha256(text.encode()).hexdigest()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.index = 0
        self.parse()
        del self.tokens

    # tokens
    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise Failure(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise Failure(f"{self.path}: expected '{expected}' near token {self.index} ('{token}')")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    # module
    def parse(self):
        while self.peek() is not None:
            if self.take() == "module":
                if self.module is not None:
                    raise Failure(f"{self.path}: more than one module; a flat netlist is expected")
                self.module = name_of(self.take())
                self.skip_statement()
                self.parse_body()
        if self.module is None:
            raise Failure(f"{self.path}: no module")

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_body(self):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout"):
                width = self.parse_range()
                while True:
                    name = name_of(self.take())
                    self.ports[name] = token
                    if width:
                        self.ranges[name] = width
                    if self.take() == ";":
                        break
            elif token == "wire":
                width = self.parse_range()
                while True:
                    name = name_of(self.take())
                    if width:
                        self.ranges[name] = width
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    raise Failure(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.add_cell(f"assign {target}", "assign", {"A": source, "Y": target})
            else:
                self.parse_instance(name_of(token))

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def parse_expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.parse_expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.bits(name)

    def parse_instance(self, cell):
        if self.peek() == "#":
            raise Failure(f"{self.path}: parameterized instance of {cell}")
        instance = name_of(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.parse_expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if NO_PINS.match(cell):
            return
        self.add_cell(instance, cell, pins)

    def add_cell(self, instance, cell, pins):
        if instance in self.cells:
            raise Failure(f"{self.path}: instance {instance} defined twice")
        self.cells[instance] = (cell, pins)
        for pin, net in pins.items():
            if self.is_output(cell, pin):
                if net in self.drivers:
                    raise Failure(f"{self.path}: net {net} has two drivers")
                self.drivers[net] = (instance, pin)
            else:
                self.sinks.setdefault(net, []).append((instance, pin))

    def is_output(self, cell, pin):
        if cell in self.black_boxes:
            return pin.startswith("scan_out[")
        return pin in OUTPUT_PINS

    def port_bits(self, name):
        if name not in self.ports:
            raise Failure(f"{self.path}: no port {name}")
        return self.bits(name)


def read_chain_file(path):
    chains = {}
    header = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "chain":
                current = {"number": int(words[1]), "elements": []}
            elif key == "end":
                if current is None:
                    raise Failure(f"{path}:{number}: 'end' outside a chain")
                for field in ("scan_in", "scan_out", "length", "inversion"):
                    if field not in current:
                        raise Failure(f"{path}:{number}: chain {current['number']} has no {field}")
                chains[current["number"]] = current
                current = None
            elif current is None:
                header[key] = words[1:]
            elif key in ("length", "inversion"):
                current[key] = int(words[1])
            elif key in ("scan_in", "scan_out", "clock"):
                current[key] = words[1]
            elif key == "enable":
                current[key] = words[1:]
            elif key in ("flop", "segment"):
                current["elements"].append(words)
            else:
                raise Failure(f"{path}:{number}: unknown line '{line.strip()}'")
    if current is not None:
        raise Failure(f"{path}: chain {current['number']} not closed")
    if "chains" not in header or int(header["chains"][0]) != len(chains):
        raise Failure(f"{path}: chain count does not match its header")
    return header, [chains[index] for index in sorted(chains)]


class Tracer:
    def __init__(self, netlist, tile_chains, sync_first_stage, tile_prefix):
        self.netlist = netlist
        self.tile_chains = tile_chains
        self.tile_prefix = tile_prefix
        self.sync_first_stage = re.compile(sync_first_stage) if sync_first_stage else None
        self.owner = {}

    # the chain elements reached from a net through buffers and inverters
    def successors(self, net, polarity):
        found = []
        pending = [(net, polarity, 0)]
        seen = set()
        while pending:
            net, polarity, cells = pending.pop()
            if net in seen:
                raise Failure(f"buffer loop through net {net}")
            seen.add(net)
            if self.netlist.ports.get(net.split("[")[0]) == "output" and net.startswith("scan_out["):
                found.append(("port", net, polarity, cells))
            for instance, pin in self.netlist.sinks.get(net, []):
                cell, pins = self.netlist.cells[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, polarity, cells))
                elif cell in self.netlist.black_boxes and pin.startswith("scan_in["):
                    found.append(("segment", (instance, pin), polarity, cells))
                elif (cell == "assign" or BUFFER.match(cell)) and pin == "A":
                    pending.append((pins["Y"], polarity, cells + (cell != "assign")))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((pins["Y"], polarity ^ 1, cells + 1))
        return found

    # back from an input pin's net through buffers and inverters to a port
    def source_port(self, net):
        polarity = 0
        for _ in range(1000):
            if net in self.netlist.ports and self.netlist.ports[net] == "input":
                return net, polarity
            base = net.split("[")[0]
            if self.netlist.ports.get(base) == "input" and net not in self.netlist.drivers:
                return net, polarity
            if net not in self.netlist.drivers:
                return None, polarity
            instance, _ = self.netlist.drivers[net]
            cell, pins = self.netlist.cells[instance]
            if cell == "assign" or BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                net = pins["A"]
                polarity ^= 1
            else:
                return None, polarity
        return None, polarity

    def check_enable(self, instance, pin, enable):
        cell, pins = self.netlist.cells[instance]
        net = pins.get(pin)
        port, polarity = self.source_port(net) if net else (None, 0)
        if port != enable or polarity:
            raise Failure(f"{instance} pin {pin} is not driven by {enable} through buffers (net {net})")

    def trace(self, index, enable):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        elements = []
        length = between = 0
        net, polarity = scan_in, 0
        while True:
            found = self.successors(net, polarity)
            if not found:
                after = f"{elements[-1][3]} at position {elements[-1][1]}" if elements else scan_in
                raise Failure(f"chain {index}: net {net} after {after} reaches no scan input or scan_out")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise Failure(f"chain {index}: net {net} forks to {len(found)} scan inputs ({names})")
            kind, element, polarity, cells = found[0]
            between += cells
            if kind == "port":
                if element != scan_out:
                    raise Failure(f"chain {index}: reaches {element} instead of {scan_out}")
                break
            if element in self.owner:
                other = self.owner[element]
                label = element if kind == "flop" else f"{element[0]} {element[1]}"
                where = "twice in this chain (loop)" if other == index else f"also on chain {other}"
                raise Failure(f"chain {index}: {label} visited {where}")
            self.owner[element] = index
            position = length + 1
            if kind == "flop":
                self.check_enable(element, "SE", enable)
                elements.append(("flop", position, polarity, element))
                length += 1
                polarity ^= 1
                net = self.netlist.cells[element][1].get("QN")
                if net is None:
                    raise Failure(f"chain {index}: flop {element} has no QN net")
            else:
                instance, pin = element
                segment = self.tile_segment(index, instance, pin)
                self.check_enable(instance, "scan_en", enable)
                elements.append(("segment", position, polarity, instance, segment["number"], segment["length"], segment["inversion"]))
                length += segment["length"]
                polarity ^= segment["inversion"]
                net = self.netlist.cells[instance][1].get(f"scan_out[{segment['number']}]")
                if net is None:
                    raise Failure(f"chain {index}: {instance} scan_out[{segment['number']}] is not connected")
        if self.tile_chains is not None:
            self.check_head(index, elements)
        if self.sync_first_stage and elements and elements[-1][0] == "flop" and self.sync_first_stage.search(elements[-1][3]):
            raise Failure(f"chain {index}: ends on synchronizer first stage {elements[-1][3]}")
        return {"number": index, "scan_in": scan_in, "scan_out": scan_out, "length": length,
                "inversion": polarity, "elements": elements, "between": between,
                "flops": sum(element[0] == "flop" for element in elements)}

    # the RTL ties each tile's scan_in to a port: chain k must enter chain k mod N of the tile k / N first
    def check_head(self, index, elements):
        count = len(self.tile_chains)
        tile = f"{self.tile_prefix}{index // count}"
        if not elements or elements[0][0] != "segment" or elements[0][3] != tile or elements[0][4] != index % count:
            first = " ".join(str(field) for field in elements[0][:5]) if elements else "nothing"
            raise Failure(f"chain {index}: starts with {first}, not with {tile} chain {index % count}")

    def tile_segment(self, index, instance, pin):
        if self.tile_chains is None:
            raise Failure(f"chain {index}: passes through {instance} but no tile chain file was given")
        number = int(pin[len("scan_in["):-1])
        for chain in self.tile_chains:
            if chain["number"] == number:
                if chain["scan_in"] != pin:
                    raise Failure(f"tile chain {number} starts at {chain['scan_in']}, not {pin}")
                return chain
        raise Failure(f"chain {index}: tile chain file has no chain {number}")


def write_chain_file(path, netlist, chains, clock, mode, tile_file):
    flops = sum(chain["length"] for chain in chains)
    own = sum(chain["flops"] for chain in chains)
    lines = [
        f"# scan chains of {netlist.module}, generated by scripts/scan_chains.py; do not edit",
        "# flop POSITION POLARITY NAME",
        "# segment POSITION POLARITY INSTANCE TILE_CHAIN LENGTH INVERSION",
        f"level {netlist.module}",
        f"netlist {os.path.basename(netlist.path)} sha256 {netlist.sha256}",
    ]
    if tile_file:
        with open(tile_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"tile_chains {os.path.basename(tile_file)} sha256 {digest}")
    lines += [f"chains {len(chains)}", f"flops {flops}"]
    if own != flops:
        lines.append(f"own_flops {own}")
    lines += [f"clock {clock}", "enable scan_en high"]
    if mode:
        lines.append(f"mode {mode} high")
    for chain in chains:
        lines += ["", f"chain {chain['number']}", f"scan_in {chain['scan_in']}", f"scan_out {chain['scan_out']}",
                  f"clock {clock}", "enable scan_en high", f"length {chain['length']}", f"inversion {chain['inversion']}"]
        lines += [" ".join(str(field) for field in element) for element in chain["elements"]]
        lines.append("end")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def summary(module, chains):
    lengths = [chain["length"] for chain in chains]
    balance = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 0.0
    for chain in chains:
        segments = [element for element in chain["elements"] if element[0] == "segment"]
        through = f", {segments[0][3]} chain {segments[0][4]} ({segments[0][5]})" if segments else ""
        print(f"chain {chain['number']:2d}: {chain['scan_in']} -> {chain['scan_out']}, length {chain['length']}"
              f"{through}, {chain['between']} buffers and inverters, inversion {chain['inversion']}")
    print(f"{module}: {len(chains)} chains, length {min(lengths)} to {max(lengths)}, balance {balance:.2f}%")
    return balance


def trace_command(arguments):
    tile_chains = None
    black_boxes = set()
    if arguments.tile_chains:
        header, tile_chains = read_chain_file(arguments.tile_chains)
        black_boxes.add(header["level"][0])
    netlist = Netlist(arguments.netlist, black_boxes)
    print(f"{netlist.module}: {len(netlist.cells)} cells read from {arguments.netlist}")

    chain_count = len(netlist.port_bits("scan_in"))
    if len(netlist.port_bits("scan_out")) != chain_count:
        raise Failure("scan_in and scan_out differ in width")
    clock = "scan_clk" if "scan_clk" in netlist.ports else "clk"
    mode = "test_mode" if "test_mode" in netlist.ports else None
    tracer = Tracer(netlist, tile_chains, arguments.sync_first_stage, arguments.tile_prefix)
    chains = [tracer.trace(index, "scan_en") for index in range(chain_count)]

    flops = [name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)]
    loose = [name for name in flops if name not in tracer.owner]
    tiles = [name for name, (cell, _) in netlist.cells.items() if cell in black_boxes]
    for tile in tiles:
        used = sorted(owner for element, owner in tracer.owner.items() if isinstance(element, tuple) and element[0] == tile)
        if len(used) != len(tile_chains):
            raise Failure(f"{tile}: {len(used)} of its {len(tile_chains)} chains are on a chain")
    if loose:
        raise Failure(f"{len(loose)} of {len(flops)} scan flops are on no chain, first {loose[0]}")

    # a pattern that names no flop would let the synchronizer rule pass unseen
    if arguments.sync_first_stage:
        stages = [(name, owner) for name, owner in tracer.owner.items()
                  if isinstance(name, str) and tracer.sync_first_stage.search(name)]
        if not stages:
            raise Failure(f"no scan flop matches the synchronizer pattern {arguments.sync_first_stage}")
        for name, owner in stages:
            position = next(element[1] for element in chains[owner]["elements"] if element[-1] == name)
            print(f"synchronizer first stage {name}: chain {owner}, position {position} of {chains[owner]['length']}")

    balance = summary(netlist.module, chains)
    print(f"{len(flops)} scan flops of {netlist.module} on chains" + (f", {len(tiles)} tiles" if tiles else ""))
    if balance > MAX_BALANCE:
        raise Failure(f"chain lengths differ by {balance:.2f}%, more than {MAX_BALANCE}%")
    write_chain_file(arguments.output, netlist, chains, clock, mode, arguments.tile_chains)
    print(f"wrote {arguments.output}")


# the testbench's table of chains, as a package
def package_command(arguments):
    header, chains = read_chain_file(arguments.chain_file)
    for chain in chains:
        if chain["scan_in"] != f"scan_in[{chain['number']}]" or chain["scan_out"] != f"scan_out[{chain['number']}]":
            raise Failure(f"chain {chain['number']} runs {chain['scan_in']} -> {chain['scan_out']}")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(str(chain["inversion"]) for chain in chains)
    text = (f"// generated by scripts/scan_chains.py from {os.path.basename(arguments.chain_file)}\n"
            f"package hrn_scan_chains;\n"
            f"  localparam string LEVEL = \"{header['level'][0]}\";\n"
            f"  localparam int CHAINS = {len(chains)};\n"
            f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"  localparam bit INVERSION [CHAINS] = '{{{inversions}}};\n"
            f"endpackage\n")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.output}: {header['level'][0]}, {len(chains)} chains")


def main():
    parser = argparse.ArgumentParser(description="scan chains of a flat netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace the chains and write the chain file")
    trace.add_argument("netlist")
    trace.add_argument("output")
    trace.add_argument("--tile-chains", help="chain file of the tile the netlist instantiates")
    trace.add_argument("--tile-prefix", default="u_tile", help="tile instances are PREFIX0, PREFIX1, ... in port order")
    trace.add_argument("--sync-first-stage", help="regular expression of the names of synchronizer first stages, "
                       "which must exist and may not end a chain")
    package = commands.add_parser("package", help="write a chain file's lengths and inversions as a package")
    package.add_argument("chain_file")
    package.add_argument("output")
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            trace_command(arguments)
        else:
            package_command(arguments)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"CHAINS FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
