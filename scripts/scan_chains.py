#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAIN_LIMIT = 1000
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
FIRST_STAGE = re.compile(r"(^|[./])u_first$")


class Failure(Exception):
    pass


def plain(name):
    if name.startswith("\\"):
        return name[1:]
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.loads = defaultdict(list)
        self.alias = {}
        self.scan_outputs = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = plain(name)
        self.pins = {}


def read_netlist(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}' near token {position}, found '{token}'")
        return token

    def peek():
        return tokens[position]

    def reference():
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits.extend(reference())
                if take() == "}":
                    return bits
        name = take()
        if peek() == "[" and not name.startswith("\\"):
            take("[")
            index = take()
            take("]")
            return [f"{name}[{index}]"]
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                while True:
                    name = take()
                    if keyword != "wire":
                        module.ports[name] = (keyword, msb, lsb)
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = reference()
                take("=")
                right = reference()
                take(";")
                for target, source in zip(left, right):
                    module.alias[target] = source
            elif keyword == "(":
                while take() != ")":
                    pass
            else:
                instance = Instance(keyword, take())
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    bits = reference() if peek() != ")" else []
                    take(")")
                    instance.pins[pin] = bits
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
    return modules


def pin_role(instance, pin, modules):
    cell = instance.cell
    if cell in modules:
        direction = modules[cell].ports.get(re.sub(r"\[.*", "", pin), ("",))[0]
        return "output" if direction == "output" else "input"
    if pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"):
        return "output"
    return "input"


def connect(module, modules):
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if instance.cell in modules and len(bits) > 1:
                names = modules[instance.cell].port_bits(pin)
            else:
                names = [pin] * len(bits)
            if pin_role(instance, pin, modules) == "input":
                for name, bit in zip(names, bits):
                    module.loads[module.net(bit)].append((instance, name))
    if module.ports.get("scan_out", ("",))[0] == "output":
        for bit in module.port_bits("scan_out"):
            module.scan_outputs[module.net(bit)] = bit


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return cell.startswith("INV")


def next_targets(module, net, modules):
    # scan targets reached from a net through buffers and inverters, each with its inversions
    found = []
    pending = [(module.net(net), 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in module.scan_outputs:
            found.append(("port", module.scan_outputs[net], None, inversions))
        for instance, pin in module.loads.get(net, []):
            if pin == "SI" and instance.cell.startswith("SDF"):
                found.append(("flop", instance, None, inversions))
            elif instance.cell in modules and pin.startswith("scan_in["):
                found.append(("block", instance, pin, inversions))
            elif pin == "A" and (is_buffer(instance.cell) or is_inverter(instance.cell)):
                output = instance.pins.get("Y", [])
                if output:
                    pending.append((module.net(output[0]), inversions + is_inverter(instance.cell)))
    return found


def trace(modules, top, chain):
    # from the top's scan_in[chain] to a scan_out, entering blocks by their scan_in pins
    flops = []
    inversions = 0
    stack = []
    module = modules[top]
    prefix = ""
    net = f"scan_in[{chain}]"
    for _ in range(100000):
        targets = next_targets(module, net, modules)
        if not targets:
            where = f"{prefix}{plain(net)}"
            raise Failure(f"chain {chain} stops at net {where} after {len(flops)} flops")
        if len(targets) > 1:
            names = ", ".join(f"{prefix}{t[1].name if t[0] != 'port' else t[1]}" for t in targets[:3])
            raise Failure(f"chain {chain} forks after {len(flops)} flops, to {names}")
        kind, target, pin, steps = targets[0]
        inversions += steps
        if kind == "flop":
            flops.append(prefix + target.name)
            if target.pins.get("QN"):
                net = target.pins["QN"][0]
                inversions += 1
            elif target.pins.get("Q"):
                net = target.pins["Q"][0]
            else:
                raise Failure(f"chain {chain} stops at {prefix}{target.name}, whose output is open")
        elif kind == "block":
            stack.append((module, prefix, target))
            module = modules[target.cell]
            prefix = prefix + target.name + "/"
            net = pin
        elif stack:
            parent, parent_prefix, instance = stack.pop()
            names = module.port_bits("scan_out")
            net = instance.pins["scan_out"][names.index(target)]
            module = parent
            prefix = parent_prefix
        else:
            end = int(re.search(r"\d+", target).group())
            if end != chain:
                raise Failure(f"chain {chain} leaves on scan_out[{end}]")
            return flops, inversions % 2
    raise Failure(f"chain {chain} does not end")


def read_record(path):
    chains = {}
    blocks = {}
    try:
        handle = open(path)
    except OSError:
        raise Failure(f"no chain record {path}")
    with handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "chain" and fields[2] == "clock":
                chains[int(fields[1])] = {"length": int(fields[5]), "inverted": fields[7] == "inverted", "flops": []}
            elif fields[0] == "chain" and fields[2] == "cluster":
                match = re.match(r"chain (\d+) cluster (\S+) chain (\d+) inversions (\d+) (\d+), (.*)", line.strip())
                if not match:
                    raise Failure(f"{path}: unreadable line '{line.strip()}'")
                blocks[int(match.group(1))] = (match.group(2), int(match.group(3)),
                                               int(match.group(4)) + int(match.group(5)), match.group(6))
            elif len(fields) == 5 and fields[0].isdigit():
                chains[int(fields[0])]["flops"].append(fields[4].replace("\\", ""))
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            raise Failure(f"{path}: chain {chain} lists {len(entry['flops'])} flops for a length of {entry['length']}")
    return chains, blocks


def expected_chains(record, block_record):
    chains, blocks = read_record(record)
    if blocks:
        if not block_record:
            raise Failure(f"{record} has chains through blocks, but no block record was given")
        block_chains, _ = read_record(block_record)
        for chain, (instance, inner, inversions, summary) in blocks.items():
            if inner not in block_chains:
                raise Failure(f"chain {chain}: {block_record} has no chain {inner} ({summary})")
            entry = block_chains[inner]
            if not summary.startswith(f"flops {entry['length']},"):
                raise Failure(f"chain {chain}: stitched against '{summary}', the block now has {entry['length']} flops")
            chains[chain] = {
                "length": entry["length"],
                "inverted": entry["inverted"] != (inversions % 2 == 1),
                "flops": [f"{instance}/{name}" for name in entry["flops"]],
            }
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--block-record")
    parser.add_argument("--list", required=True)
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            try:
                modules.update(read_netlist(path))
            except OSError:
                raise Failure(f"no netlist {path}")
        if arguments.top not in modules:
            raise Failure(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        for module in modules.values():
            connect(module, modules)
        top = modules[arguments.top]
        if "scan_in" not in top.ports:
            raise Failure(f"{arguments.top} has no scan_in port")
        ports = [int(re.search(r"\d+", bit).group()) for bit in top.port_bits("scan_in")]

        expected = expected_chains(arguments.record, arguments.block_record)
        if not expected:
            raise Failure(f"no chains in {arguments.record}")
        problems = []
        for chain in sorted(set(ports) - set(expected)):
            problems.append(f"chain {chain}: scan_in[{chain}] has no chain in the record")
        for chain in sorted(set(expected) - set(ports)):
            problems.append(f"chain {chain}: in the record, but the netlist has no scan_in[{chain}]")

        rows = []
        for chain in sorted(set(ports) & set(expected)):
            entry = expected[chain]
            try:
                flops, inverted = trace(modules, arguments.top, chain)
            except Failure as failure:
                problems.append(str(failure))
                continue
            if len(flops) != entry["length"]:
                problems.append(f"chain {chain}: {len(flops)} flops in the netlist, {entry['length']} in the record")
            elif flops != entry["flops"]:
                position = next(index for index, pair in enumerate(zip(flops, entry["flops"])) if pair[0] != pair[1])
                problems.append(f"chain {chain}: flop {position} is {flops[position]} in the netlist, "
                                f"{entry['flops'][position]} in the record")
            if bool(inverted) != entry["inverted"]:
                problems.append(f"chain {chain}: scan_out is {'inverted' if inverted else 'true'} in the netlist, "
                                f"{'inverted' if entry['inverted'] else 'true'} in the record")
            if len(flops) > CHAIN_LIMIT:
                problems.append(f"chain {chain}: {len(flops)} flops, over the limit of {CHAIN_LIMIT}")
            if not flops:
                problems.append(f"chain {chain}: no flops")
            elif FIRST_STAGE.search(flops[-1]):
                problems.append(f"chain {chain}: ends on synchronizer first stage {flops[-1]}")
            else:
                for flop in flops:
                    if FIRST_STAGE.search(flop):
                        problems.append(f"chain {chain}: holds synchronizer first stage {flop}")
            rows.append((chain, len(flops), int(inverted)))
            print(f"chain {chain}: {len(flops)} flops, scan_out {'inverted' if inverted else 'true'}, "
                  f"last {flops[-1] if flops else '-'}")

        # the bench's list comes from the record, so that a broken netlist is also shifted against it
        with open(arguments.list, "w") as handle:
            for chain in sorted(set(ports) & set(expected)):
                handle.write(f"{chain} {expected[chain]['length']} {int(expected[chain]['inverted'])}\n")
        if rows:
            print(f"chains: {len(rows)} traced, flops: {sum(row[1] for row in rows)}, "
                  f"longest: {max(row[1] for row in rows)}")
        for problem in problems:
            print(f"FAIL scan chains: {problem}")
        return 1 if problems else 0
    except Failure as failure:
        print(f"FAIL scan chains: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
