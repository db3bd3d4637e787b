#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SCAN_FLOP = re.compile(r"^SDFH(x\d+)_ASAP7_75t_[RL]$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[RL]$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[RL]$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: (direction, [bit names, MSB first])
        self.widths = {}      # name: [bit names, MSB first]
        self.instances = {}   # name: (cell, {pin: [bit names, MSB first]})
        self.assigns = []     # (target bit, source bit)


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(tokens, position, module):
    """Returns the bit names of one connection expression and the next position."""
    token = tokens[position]
    if token == "{":
        result = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            result += part
            if tokens[position] == ",":
                position += 1
        return result, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        value = token.split("'")[1]
        return [f"const_{value}"] * width, position + 1
    name = token[1:] if token.startswith("\\") else token
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        msb = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            lsb = int(tokens[position + 4])
            return bits(name, msb, lsb), position + 6
        return [f"{name}[{msb}]"], position + 4
    return list(module.widths.get(name, [name])), position + 1


def parse_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    names = bits(name, msb, lsb) if msb is not None else [name]
                    module.widths[name] = names
                    if token != "wire":
                        module.ports[name] = (token, names)
                position += 1
            position += 1
        elif token == "assign":
            target, position = parse_expression(tokens, position + 1, module)
            source, position = parse_expression(tokens, position + 1, module)
            module.assigns += list(zip(target, source))
            position += 1
        elif module is not None:
            cell = token
            name = tokens[position + 1].lstrip("\\")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    connection, position = parse_expression(tokens, position + 3, module)
                    pins[pin] = connection
                    position += 1
                else:
                    position += 1
            module.instances[name] = (cell, pins)
            position += 2
        else:
            position += 1
    return modules


class Chains:
    """The scan chains of one module, each from scan_in[k] to scan_out[k]."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks    # cell name: Chains of a hard block
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if not self.is_output(cell, pin):
                    for index, net in enumerate(reversed(nets)):
                        self.loads.setdefault(net, []).append((name, pin, index))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target, 0))
        self.outputs = {}
        for name, (direction, names) in module.ports.items():
            if direction == "output":
                for index, net in enumerate(reversed(names)):
                    self.outputs[net] = (name, index)

    def is_output(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].module.ports[pin][0] == "output"
        return pin in OUTPUT_PINS

    def next_stops(self, net):
        """Chain elements reached from a net through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and self.outputs[net][0] == "scan_out":
                stops.append(("port", self.outputs[net][1], inversions))
            for name, pin, index in self.loads.get(net, []):
                if name == "assign":
                    pending.append((pin, inversions))
                    continue
                cell, pins = self.module.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", name, inversions))
                elif cell in self.blocks and pin == "scan_in":
                    stops.append(("block", (name, index), inversions))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((pins["Y"][0], inversions))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((pins["Y"][0], inversions + 1))
        return stops

    def trace(self):
        """Returns {chain: dict} and a list of faults."""
        chains = {}
        faults = []
        visited = {}
        names = list(reversed(self.module.ports["scan_in"][1]))
        for chain, start in enumerate(names):
            flops = 0
            inversions = 0
            parts = []
            net = start
            while True:
                stops = self.next_stops(net)
                if len(stops) != 1:
                    faults.append(f"chain {chain}: {net} reaches {len(stops)} chain elements: "
                                  + ", ".join(f"{kind} {where}" for kind, where, _ in stops[:4]))
                    break
                kind, where, inverted = stops[0]
                inversions += inverted
                if kind == "port":
                    if where != chain:
                        faults.append(f"chain {chain} ends at scan_out[{where}]")
                    chains[chain] = {"length": flops, "parity": inversions % 2, "parts": parts}
                    break
                if kind == "flop":
                    if where in visited:
                        faults.append(f"chain {chain}: {where} is already on chain {visited[where]}")
                        break
                    visited[where] = chain
                    flops += 1
                    inversions += 1
                    net = self.module.instances[where][1]["QN"][0]
                else:
                    block, index = where
                    cell, pins = self.module.instances[block]
                    inner = self.blocks[cell].chains.get(index)
                    if inner is None:
                        faults.append(f"chain {chain}: {block} chain {index} is broken inside")
                        break
                    flops += inner["length"]
                    inversions += inner["parity"]
                    parts.append((block, index))
                    net = list(reversed(pins["scan_out"]))[index]
        flops = [name for name, (cell, _) in self.module.instances.items() if SCAN_FLOP.match(cell)]
        for name in flops:
            if name not in visited:
                faults.append(f"scan flop {name} is on no chain")
        self.chains = chains
        self.flop_count = len(flops)
        return chains, faults


def read_log(path, chains):
    inputs, outputs = [], []
    with open(path) as stream:
        header = stream.readline().split()
        if header[:1] != ["chains"] or int(header[1]) != chains:
            raise ValueError(f"{path} logs {header}, not {chains} chains")
        for line in stream:
            fields = line.split()
            if len(fields) != 3 or re.search(r"[xXzZ]", fields[2]):
                raise ValueError(f"{path}: unreadable or unknown value in '{line.strip()}'")
            inputs.append(int(fields[1], 16))
            outputs.append(int(fields[2], 16))
    if not inputs:
        raise ValueError(f"{path} holds no cycles")
    return inputs, outputs


def streams(words, chains):
    """Per chain, the cycles' bits as one integer with cycle c at bit c."""
    columns = [[] for _ in range(chains)]
    for word in reversed(words):
        text = format(word, f"0{chains}b")
        for chain in range(chains):
            columns[chain].append(text[chains - 1 - chain])
    return [int("".join(column), 2) for column in columns]


def measure(stream_in, stream_out, cycles, longest):
    """Every (length, parity) for which a chain's output is its input delayed and maybe inverted."""
    matches = []
    for length in range(1, longest + 1):
        mask = ((1 << cycles) - 1) ^ ((1 << (length - 1)) - 1)
        difference = (stream_out ^ (stream_in << (length - 1))) & mask
        if difference == 0:
            matches.append((length, 0))
        elif difference == mask:
            matches.append((length, 1))
    return matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="module whose chains are checked")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST:MODULE",
                        help="hard block instantiated by the top, traced from its own netlist")
    parser.add_argument("--log", help="scan shift log of the testbench")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, default=500)
    parser.add_argument("--block-chains", type=int, default=0,
                        help="chains per block instance, in instance order g_tile[t]")
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        path, name = entry.rsplit(":", 1)
        module = parse_netlist(path).get(name)
        if module is None:
            sys.exit(f"FAIL: {path} has no module {name}")
        block = Chains(module, {})
        _, faults = block.trace()
        for fault in faults:
            print(f"FAIL: {name}: {fault}")
        if faults:
            sys.exit(1)
        blocks[name] = block
        lengths = [chain["length"] for chain in block.chains.values()]
        print(f"{name}: {len(lengths)} chains, {block.flop_count} scan flops, lengths {min(lengths)} to {max(lengths)}")

    module = parse_netlist(arguments.netlist).get(arguments.top)
    if module is None:
        sys.exit(f"FAIL: {arguments.netlist} has no module {arguments.top}")
    design = Chains(module, blocks)
    chains, faults = design.trace()
    if len(module.ports.get("scan_in", ("", []))[1]) != arguments.chains:
        faults.append(f"{arguments.top} has {len(module.ports['scan_in'][1])} scan inputs, not {arguments.chains}")

    # Block chains by instance
    if arguments.block_chains:
        for chain, found in chains.items():
            tile = chain // arguments.block_chains
            if tile >= len([name for name, (cell, _) in module.instances.items() if cell in blocks]):
                if found["parts"]:
                    faults.append(f"chain {chain} passes {found['parts']}, but is a chain of the top")
                continue
            expected = [(f"g_tile[{tile}].u_tile", chain % arguments.block_chains)]
            if found["parts"] != expected:
                faults.append(f"chain {chain} passes {found['parts']}, not {expected}")

    for chain, found in chains.items():
        if found["length"] > arguments.max_length:
            faults.append(f"chain {chain} holds {found['length']} flops, more than {arguments.max_length}")

    total = sum(chain["length"] for chain in chains.values())
    own = [chain["length"] for chain in chains.values() if not chain["parts"]]
    print(f"{arguments.top}: {len(chains)} of {arguments.chains} chains traced, {total} flops on chains, "
          f"{design.flop_count} scan flops of its own")
    if own:
        print(f"{arguments.top}: own chains of {min(own)} to {max(own)} flops")

    # Shift log
    if arguments.log and chains:
        try:
            inputs, outputs = read_log(arguments.log, arguments.chains)
        except (OSError, ValueError, IndexError) as error:
            sys.exit(f"FAIL: {error}")
        longest = max(chain["length"] for chain in chains.values())
        if len(inputs) < 3 * longest:
            faults.append(f"log holds {len(inputs)} cycles, too few for chains of {longest}")
        streams_in = streams(inputs, arguments.chains)
        streams_out = streams(outputs, arguments.chains)
        for chain in range(arguments.chains):
            found = measure(streams_in[chain], streams_out[chain], len(inputs), min(len(inputs) // 2, 2 * longest))
            traced = chains.get(chain)
            expected = (traced["length"], traced["parity"]) if traced else None
            if found != [expected]:
                faults.append(f"chain {chain}: shift gives (length, inverted) {found[:3]}, netlist gives {expected}")
        print(f"shift log: {len(inputs)} cycles, {arguments.chains} chains compared")

    # Chain lengths in runs
    runs = []
    for chain in sorted(chains):
        length = chains[chain]["length"]
        if runs and runs[-1][2] == length and runs[-1][1] == chain - 1:
            runs[-1][1] = chain
        else:
            runs.append([chain, chain, length])
    print("chain lengths: " + ", ".join(f"{first}" + (f"-{last}" if last > first else "") + f": {length}"
                                        for first, last, length in runs))
    for chain in sorted(chains)[:2] + sorted(chains)[-2:]:
        found = chains[chain]
        print(f"chain {chain}: {found['length']} flops, {'inverting' if found['parity'] else 'non-inverting'}"
              + (f", through {found['parts'][0][0]} chain {found['parts'][0][1]}" if found["parts"] else ""))
    for fault in faults[:40]:
        print(f"FAIL: {fault}")
    if len(faults) > 40:
        print(f"FAIL: {len(faults) - 40} more faults")
    if faults:
        sys.exit(1)
    print("PASS" if arguments.log else "chains traced, no shift log compared")


if __name__ == "__main__":
    main()
