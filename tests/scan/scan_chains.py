#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py    Scan chains traced through a flat netlist
# ==============================================================================

import argparse
import re
import sys

CHAINS = 8

# Cells that pass the scan data on unchanged or inverted
BUFFERS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:

    def __init__(self, text):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}
        self.parse(list(self.tokens(text)))

    @staticmethod
    def tokens(text):
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise ValueError(f"netlist: cannot read at '{text[position:position + 40]}'")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            yield kind, value

    def parse(self, tokens):
        modules = [value for kind, value in tokens if kind == "name" and value == "module"]
        if len(modules) != 1:
            raise ValueError(f"netlist: {len(modules)} modules, a flat netlist has one")

        statements = []
        current = []
        for token in tokens:
            current.append(token)
            if token == ("symbol", ";"):
                statements.append(current)
                current = []

        for statement in statements:
            head = statement[0][1]
            if head in ("module", "endmodule", "wire", "supply0", "supply1"):
                continue
            if head in ("input", "output", "inout"):
                self.declare_ports(head, statement)
            elif head == "assign":
                self.declare_assign(statement)
            else:
                self.declare_cell(statement)

    @staticmethod
    def net_name(statement, index):
        name = statement[index][1]
        if statement[index + 1 : index + 2] == [("symbol", "[")]:
            name += f"[{statement[index + 2][1]}]"
            index += 3
        return name, index + 1

    def declare_ports(self, direction, statement):
        names = [value for kind, value in statement[1:] if kind in ("name", "escaped")]
        width = None
        if statement[1] == ("symbol", "["):
            width = (int(statement[2][1]), int(statement[4][1]))
        for name in names:
            if width:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def declare_assign(self, statement):
        left, index = self.net_name(statement, 1)
        right, _ = self.net_name(statement, index + 1)
        left_root = self.net(left)
        right_root = self.net(right)
        if left_root != right_root:
            self.alias[right_root] = left_root

    def declare_cell(self, statement):
        cell = statement[0][1]
        instance = statement[1][1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ("symbol", ".") and statement[index + 2] == ("symbol", "("):
                pin = statement[index + 1][1]
                if statement[index + 3][0] in ("name", "escaped"):
                    net, index = self.net_name(statement, index + 3)
                    pins[pin] = net
                else:
                    index += 3
            else:
                index += 1
        self.cells[instance] = cell
        self.pins[instance] = pins

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def loads_by_net(netlist):
    loads = {}
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            loads.setdefault(netlist.net(net), []).append((instance, pin))
    return loads


def scan_flop(netlist, instance):
    return "SCD" in netlist.pins[instance] and "SCE" in netlist.pins[instance]


def next_stages(netlist, loads, outputs, net, inverted):
    """Scan inputs and scan outputs reached from a net through buffers."""
    reached = []
    pending = [(netlist.net(net), inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            reached.append(("port", outputs[net], inverted))
        for instance, pin in loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "SCD" and scan_flop(netlist, instance):
                reached.append(("flop", instance, inverted))
            elif pin == "A" and BUFFERS.match(cell) and "X" in netlist.pins[instance]:
                pending.append((netlist.net(netlist.pins[instance]["X"]), inverted))
            elif pin == "A" and INVERTERS.match(cell) and "Y" in netlist.pins[instance]:
                pending.append((netlist.net(netlist.pins[instance]["Y"]), not inverted))
    return reached


def trace(netlist):
    loads = loads_by_net(netlist)
    scan_out_ports = sorted(name for name, direction in netlist.ports.items()
                            if direction == "output" and name.startswith("scan_out["))
    scan_in_ports = sorted(name for name, direction in netlist.ports.items()
                           if direction == "input" and name.startswith("scan_in["))
    outputs = {}
    errors = []
    for port in scan_out_ports:
        net = netlist.net(port)
        if net in outputs:
            errors.append(f"{port} shares its net with {outputs[net]}")
        outputs[net] = port

    if len(scan_in_ports) != CHAINS or len(scan_out_ports) != CHAINS:
        errors.append(f"{len(scan_in_ports)} scan_in and {len(scan_out_ports)} scan_out bits, "
                      f"expected {CHAINS} each")

    chains = []
    chained = set()
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        if start not in netlist.ports:
            continue
        flops = []
        net = start
        inverted = False
        ending = None
        while True:
            reached = next_stages(netlist, loads, outputs, net, inverted)
            if len(reached) == 0:
                where = flops[-1] if flops else start
                errors.append(f"chain {chain} broken after {where}: no scan input or scan_out follows")
                break
            if len(reached) > 1:
                names = ", ".join(name for _, name, _ in reached[:4])
                errors.append(f"chain {chain} forks after {flops[-1] if flops else start}: {names}")
                break
            kind, name, inverted = reached[0]
            if kind == "port":
                ending = name
                break
            if name in chained:
                errors.append(f"chain {chain} loops or joins another chain at {name}")
                break
            flops.append(name)
            chained.add(name)
            pins = netlist.pins[name]
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                inverted = not inverted
            else:
                errors.append(f"chain {chain}: {name} has no connected output")
                break
            if "Q" in pins and "Q_N" in pins:
                other = next_stages(netlist, loads, outputs, pins["Q_N"], not inverted)
                if other:
                    errors.append(f"chain {chain}: both outputs of {name} drive scan data")
        if ending is None:
            continue
        if ending != f"scan_out[{chain}]":
            errors.append(f"chain {chain} from {start} ends on {ending}")
            continue
        if not flops:
            errors.append(f"chain {chain} holds no flop")
            continue
        chains.append((chain, flops, inverted))

    for port in scan_out_ports:
        if port not in [f"scan_out[{chain}]" for chain, _, _ in chains]:
            errors.append(f"{port} is driven by no chain")

    unchained = sorted(instance for instance in netlist.cells
                       if scan_flop(netlist, instance) and instance not in chained)
    if unchained:
        errors.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")

    return chains, errors


# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------

def break_chain(text, netlist, chains, chain):
    """Moves the scan input of a flop in the middle of one chain onto the
    scan data net two flops earlier, so one flop drops out of the chain."""
    flops = dict((number, flops) for number, flops, _ in chains)[chain]
    middle = len(flops) // 2
    target = flops[middle]
    new_net = netlist.pins[flops[middle - 2]]["SCD"]
    old_net = netlist.pins[target]["SCD"]

    def verilog_name(name):
        plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name)
        return name if plain else f"\\{name} "

    def cell_text(instance):
        start = text.index(f" {verilog_name(instance)} ")
        return start, text.index(";", start)

    # The new net is written as the earlier flop's connection has it, since
    # an escaped name with brackets reads like a bit of a vector
    source_start, source_end = cell_text(flops[middle - 2])
    new_text = re.search(r"\.SCD\(([^()]*)\)", text[source_start:source_end]).group(1)

    start, end = cell_text(target)
    block = text[start:end]
    moved = re.sub(r"\.SCD\(([^()]*)\)", lambda _: f".SCD({new_text})", block, count=1)
    print(f"broken copy: {target} SCD moved from {old_net} to {new_net}")
    return text[:start] + moved + text[end:]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="bench arguments written here")
    parser.add_argument("--list", help="chain order written here")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN")
    parser.add_argument("--broken", help="broken copy written here")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist_file:
        text = netlist_file.read()
    try:
        netlist = Netlist(text)
    except (ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        return 1
    chains, errors = trace(netlist)

    for chain, flops, inverted in chains:
        polarity = "inverting" if inverted else "true"
        print(f"chain {chain}  length {len(flops):5d}  {polarity}  {flops[0]} ... {flops[-1]}")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as plusargs:
            for chain, flops, inverted in chains:
                plusargs.write(f"+length{chain}={len(flops)} +invert{chain}={int(inverted)}\n")

    if arguments.list:
        with open(arguments.list, "w") as listing:
            for chain, flops, _ in chains:
                listing.write(f"chain {chain} length {len(flops)}\n")
                listing.writelines(f"  {flop}\n" for flop in flops)

    if arguments.broken is not None:
        if errors:
            print("FAIL  no broken copy made from a netlist that fails")
            return 1
        broken_text = break_chain(text, netlist, chains, arguments.break_chain)
        with open(arguments.broken, "w") as broken:
            broken.write(broken_text)

    for error in errors:
        print(f"FAIL  {error}")
    if len(chains) != CHAINS:
        print(f"FAIL  {len(chains)} complete chains, expected {CHAINS}")
        return 1
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
