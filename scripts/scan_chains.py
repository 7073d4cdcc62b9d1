#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py   Scan chains traced through a layout netlist
# ----------------------------------------------------------------------------
"""Trace the scan chains of a flat netlist and hold them to the scan plan."""

import argparse
import re
import sys

CHAINS = 8
HCLK_CHAIN = 7

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "CKBUF"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}
        self.loads = {}
        self.driver = {}
        self.net_ports = {}
        self._read(path, top)
        self._connect()

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def _read(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == "module":
                end = tokens.index("endmodule", position)
                if tokens[position + 1].lstrip("\\") == top:
                    self._module(tokens[position + 2:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            raise SystemExit(f"scan: no module {top} in {path}")

    def _net(self, tokens, position):
        name = tokens[position].lstrip("\\")
        position += 1
        if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
            name = f"{name}[{tokens[position + 1]}]"
            position += 3
        return name, position

    def _module(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout"):
                self._declare(head, statement[1:])
            elif head in ("wire", "supply0", "supply1"):
                continue
            elif head == "assign":
                left, position = self._net(statement, 1)
                right, _ = self._net(statement, position + 1)
                self.alias[left] = right
            else:
                self._instance(statement)

    def _declare(self, direction, tokens):
        if tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            for name in tokens[5:]:
                if name == ",":
                    continue
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name.lstrip(chr(92))}[{bit}]"] = direction
        else:
            for name in tokens:
                if name != ",":
                    self.ports[name.lstrip("\\")] = direction

    def _instance(self, tokens):
        cell = tokens[0]
        name = tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    position += 4
                    continue
                net, position = self._net(tokens, position + 3)
                pins[pin] = net
            position += 1
        self.cells[name] = cell
        self.pins[name] = pins

    def _connect(self):
        for port, direction in self.ports.items():
            self.net_ports.setdefault(self.canonical(port), []).append((port, direction))
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.canonical(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def port_net(self, port):
        return self.canonical(port)

    def port_on(self, net, direction):
        for port, port_direction in self.net_ports.get(net, []):
            if port_direction == direction:
                return port
        return None


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def next_stages(netlist, net, polarity):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, polarity)]
    seen = set()
    while pending:
        net, polarity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = netlist.port_on(net, "output")
        if port is not None and port.startswith("scan_out["):
            found.append(("port", port, polarity))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, polarity))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                output = netlist.pins[name].get("Y")
                if output is not None:
                    pending.append((output, polarity ^ is_inverter(cell)))
    return found


def source_port(netlist, net, through_gates):
    """The input port behind a net, through buffers (and clock gates), with its polarity."""
    polarity = 0
    for _ in range(64):
        port = netlist.port_on(net, "input")
        if port is not None:
            return port, polarity
        if net not in netlist.driver:
            return None, polarity
        name, _ = netlist.driver[net]
        cell = netlist.cells[name]
        if is_buffer(cell) or is_inverter(cell):
            polarity ^= is_inverter(cell)
            net = netlist.pins[name]["A"]
        elif through_gates and is_clock_gate(cell):
            net = netlist.pins[name]["CLK"]
        else:
            return None, polarity
    return None, polarity


def trace(netlist, index, owner):
    chain = []
    net = netlist.port_net(f"scan_in[{index}]")
    polarity = 0
    while True:
        stages = next_stages(netlist, net, polarity)
        where = chain[-1] if chain else f"scan_in[{index}]"
        if not stages:
            return chain, polarity, f"broken after {where}: the net reaches no SI pin or scan_out"
        if len(stages) > 1:
            names = ", ".join(stage[1] for stage in stages[:3])
            return chain, polarity, f"forks after {where} into {names}"
        kind, name, polarity = stages[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                return chain, polarity, f"ends at {name}"
            return chain, polarity, None
        if name in owner:
            return chain, polarity, f"reaches {name} again, which chain {owner[name]} already holds"
        owner[name] = index
        chain.append(name)
        net = netlist.pins[name].get("QN")
        if net is None:
            return chain, polarity, f"{name} has no QN connection"
        polarity ^= 1


# ----------------------------------------------------------------------------
# Checks against the scan plan
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="wpe")
    parser.add_argument("--table", required=True, help="hex table for the shift testbench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    flops = sorted(name for name, cell in netlist.cells.items() if is_scan_flop(cell))
    faults = []

    owner = {}
    chains = []
    broken = set()
    for index in range(CHAINS):
        chain, polarity, fault = trace(netlist, index, owner)
        chains.append((chain, polarity))
        if fault:
            faults.append(f"chain {index} {fault}")
            broken.add(index)

    unchained = [name for name in flops if name not in owner]
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")

    # Clock of each chain
    for index, (chain, _) in enumerate(chains):
        wanted = "hclk" if index == HCLK_CHAIN else "clk"
        for name in chain:
            port, _ = source_port(netlist, netlist.pins[name].get("CLK", ""), through_gates=True)
            if port != wanted:
                faults.append(f"chain {index} holds {name}, clocked from {port or 'no port'} and not {wanted}")
                break

    # Scan enable of every scan flop and clock gate
    for name, cell in netlist.cells.items():
        if not (is_scan_flop(cell) or is_clock_gate(cell)):
            continue
        port, polarity = source_port(netlist, netlist.pins[name].get("SE", ""), through_gates=False)
        if port != "scan_en" or polarity:
            faults.append(f"SE of {name} is not driven by scan_en through buffers")
            break

    # Chain ends and balance. The synchroniser wrappers name their first
    # flop stage1, and the clk flops are shared out in seven equal bands.
    for index, (chain, _) in enumerate(chains):
        if index in broken:
            continue
        if not chain:
            faults.append(f"chain {index} holds no flops")
        elif re.search(r"sync\.stage1(\[|\$|$)", chain[-1]):
            faults.append(f"chain {index} ends on the synchroniser first stage {chain[-1]}")
    clk_lengths = [len(chain) for chain, _ in chains[:HCLK_CHAIN]]
    if max(clk_lengths) - min(clk_lengths) > 1:
        faults.append(f"chains 0 to 6 are not balanced: {min(clk_lengths)} to {max(clk_lengths)} flops")

    # Report, and the table of the shift testbench: the eight lengths, then
    # a 1 for each chain whose scan_out is the complement of its scan_in.
    for index, (chain, polarity) in enumerate(chains):
        sense = "inverted" if polarity else "true"
        print(f"scan: chain {index}  {len(chain):5d} flops  scan_out {sense}")
    print(f"scan: {len(flops)} scan flops, {len(owner)} on chains")
    with open(arguments.table, "w") as table:
        for chain, _ in chains:
            table.write(f"{len(chain):08x}\n")
        for _, polarity in chains:
            table.write(f"{polarity:08x}\n")

    for fault in faults:
        print(f"scan: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
