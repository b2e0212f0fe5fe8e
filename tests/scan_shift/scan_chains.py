#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from each scan_out back to its scan_in."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.flop = False
        self.scan_flop = False


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def read_expression(stream, index):
    """Bits of one connection, most significant first, and the index after it."""
    bits = []
    if stream[index] == "{":
        index += 1
        while stream[index] != "}":
            if stream[index] == ",":
                index += 1
                continue
            part, index = read_expression(stream, index)
            bits.extend(part)
        return bits, index + 1
    name = stream[index]
    index += 1
    if "'" in name:
        size, value = name.split("'")
        digits = value[1:].replace("_", "").lower()
        if value[0].lower() != "b":
            digits = bin(int(digits, {"h": 16, "d": 10}[value[0].lower()]))[2:]
        return ["1'b" + d for d in digits.zfill(int(size))[-int(size):]], index
    if index < len(stream) and stream[index] == "[":
        high = int(stream[index + 1])
        if stream[index + 2] == ":":
            low = int(stream[index + 3])
            index += 5
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], index
        index += 3
        return [f"{name}[{high}]"], index
    return [name], index


def parse(text, modules, cells_only=False):
    stream = tokens(text)
    index = 0
    module = None
    while index < len(stream):
        word = stream[index]
        if word == "module":
            module = Module(plain_name(stream[index + 1]))
            modules[module.name] = module
            while stream[index] != ";":
                index += 1
        elif word == "endmodule":
            module = None
        elif module is not None and word in ("input", "output", "inout"):
            index += 1
            width = None
            if stream[index] in ("wire", "reg"):
                index += 1
            if stream[index] == "[":
                # SRAM models size their buses by parameter, which matters only
                # for a port that a chain passes through.
                close = stream.index("]", index)
                bounds = stream[index + 1:close]
                if len(bounds) == 3 and bounds[0].isdigit() and bounds[2].isdigit():
                    width = (int(bounds[0]), int(bounds[2]))
                else:
                    width = "sized by parameter"
                index = close + 1
            while stream[index] != ";":
                if stream[index] != ",":
                    module.ports[stream[index]] = (word, width)
                index += 1
        elif module is not None and cells_only:
            # kit models: flops are recognised by their primitives
            if word.startswith("ihp_dff"):
                module.flop = True
            if word == "SCD" and "SCD" in module.ports:
                module.scan_flop = True
        elif module is not None and word == "assign":
            left, index = read_expression(stream, index + 1)
            right, index = read_expression(stream, index + 1)
            module.assigns.extend(zip(left, right))
            continue
        elif module is not None and word in ("wire", "reg", "supply0", "supply1"):
            while stream[index] != ";":
                index += 1
        elif module is not None and re.match(r"[\\A-Za-z_]", word) and index + 2 < len(stream) \
                and stream[index + 2] == "(" and stream[index + 3] == ".":
            cell = plain_name(word)
            name = plain_name(stream[index + 1])
            pins = {}
            index += 3
            while stream[index] != ")":
                if stream[index] == ",":
                    index += 1
                    continue
                pin = stream[index + 1]
                if stream[index + 3] == ")":
                    pins[pin] = []
                    index += 4
                    continue
                bits, index = read_expression(stream, index + 3)
                pins[pin] = bits
                index += 1
            module.instances.append((cell, name, pins))
        index += 1


def port_bits(module, port):
    width = module.ports[port][1]
    if width is None:
        return [port]
    if isinstance(width, str):
        raise SystemExit(f"port {port} of {module.name} is {width}")
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{i}]" for i in range(high, low + step, step)]


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.inputs = {}

    def drivers_of(self, name):
        if name not in self.drivers:
            module = self.modules[name]
            drivers = {}
            inputs = {}
            for bit_a, bit_b in module.assigns:
                drivers[bit_a] = ("assign", bit_b)
            for cell, instance, pins in module.instances:
                definition = self.modules.get(cell)
                if definition is None:
                    raise SystemExit(f"no model of cell {cell} ({instance} in {name})")
                for pin, bits in pins.items():
                    if pin not in definition.ports:
                        raise SystemExit(f"cell {cell} has no pin {pin} ({instance} in {name})")
                    if definition.ports[pin][0] != "output":
                        continue
                    for offset, bit in enumerate(reversed(bits)):
                        drivers[bit] = ("cell", cell, instance, pin, offset, pins)
            for port, (direction, _) in module.ports.items():
                if direction == "input":
                    for bit in port_bits(module, port):
                        inputs[bit] = port
            self.drivers[name] = drivers
            self.inputs[name] = inputs
        return self.drivers[name], self.inputs[name]

    def trace(self, top, chain):
        """Flops of one chain from scan_in to scan_out, and whether it inverts."""
        flops = []
        inverted = False
        stack = []
        module = top
        bit = f"scan_out[{chain}]"
        seen = set()
        while True:
            key = (tuple(entry[1] for entry in stack), module, bit)
            if key in seen:
                raise SystemExit(f"chain {chain} loops at {bit} in {module}")
            seen.add(key)
            drivers, inputs = self.drivers_of(module)
            if bit in inputs:
                if not stack:
                    if bit != f"scan_in[{chain}]":
                        raise SystemExit(f"chain {chain} starts at {bit}, not scan_in[{chain}]")
                    flops.reverse()
                    return flops, inverted
                parent, instance, pins = stack.pop()
                port = inputs[bit]
                local = port_bits(self.modules[module], port)
                outer = pins.get(port, [])
                if len(outer) != len(local):
                    raise SystemExit(f"chain {chain} leaves {instance} by port {port}, which is not connected")
                bit = outer[local.index(bit)]
                module = parent
                continue
            if bit.startswith("1'b"):
                raise SystemExit(f"chain {chain} is tied to {bit} in {module}")
            if bit not in drivers:
                raise SystemExit(f"chain {chain} reaches {bit} in {module}, which nothing drives")
            driver = drivers[bit]
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, cell, instance, pin, offset, pins = driver
            definition = self.modules[cell]
            path = "/".join([i for _, i, _ in stack] + [instance])
            if definition.instances or definition.assigns:
                stack.append((module, instance, pins))
                module = cell
                bit = port_bits(definition, pin)[::-1][offset]
                continue
            if definition.scan_flop:
                flops.append(path)
                bit = pins["SCD"][0]
                continue
            inputs_of_cell = [p for p, (d, _) in definition.ports.items() if d == "input"]
            if not definition.flop and len(inputs_of_cell) == 1:
                if cell.startswith("sg13g2_inv"):
                    inverted = not inverted
                bit = pins[inputs_of_cell[0]][0]
                continue
            raise SystemExit(f"chain {chain} passes through {cell} {path}")

    def count_flops(self, name, prefix=""):
        """Scan flops and other flops below a module, by path."""
        scan = []
        plain = []
        for cell, instance, _ in self.modules[name].instances:
            definition = self.modules[cell]
            path = prefix + instance
            if definition.instances:
                inner_scan, inner_plain = self.count_flops(cell, path + "/")
                scan.extend(inner_scan)
                plain.extend(inner_plain)
            elif definition.scan_flop:
                scan.append(path)
            elif definition.flop:
                plain.append(path)
        return scan, plain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", action="append", default=[], help="kit models, for pin directions")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = {}
    for path in options.cells:
        with open(path) as source:
            parse(source.read(), modules, cells_only=True)
    for path in options.netlists:
        with open(path) as source:
            parse(source.read(), modules)
    if options.top not in modules:
        raise SystemExit(f"no module {options.top} in the netlists")

    design = Design(modules)
    on_chains = set()
    for chain in range(options.chains):
        flops, inverted = design.trace(options.top, chain)
        on_chains.update(flops)
        print(f"chain {chain} {len(flops)} {int(inverted)} {flops[0] if flops else '-'} {flops[-1] if flops else '-'}")

    scan, plain = design.count_flops(options.top)
    print(f"scan_flops {len(scan)}")
    print(f"flops_on_chains {len(on_chains)}")
    for path in sorted(set(scan) - on_chains):
        print(f"off_chain {path}")
    for path in plain:
        print(f"plain_flop {path}")


if __name__ == "__main__":
    sys.exit(main())
