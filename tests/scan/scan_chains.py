import argparse
import re
import sys

STATEMENT = re.compile(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")
REPEATER = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_output_pins(paths):
    outputs = {}
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:logic\s+)?(?:\[[^]]+\]\s*)?(\w+)", line)
                if found and module:
                    outputs[module].add(found.group(1))
    return outputs


def read_netlist(path, outputs):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    drivers = {}
    loads = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            width = int(high) - int(low) + 1 if high else 1
            ports[name] = (direction, width)
            bits = [f"{name}[{i}]" for i in range(width)] if high else [name]
            for bit in bits:
                if direction == "input":
                    drivers[bit] = ("port", bit, None)
                else:
                    loads.setdefault(bit, []).append(("port", bit, None))
            continue
        if statement.startswith("assign"):
            raise ChainError(f"assign statements are not handled: {statement[:80]}")
        found = STATEMENT.match(statement)
        if not found:
            continue
        cell, name = found.group(1), net_name(found.group(2))
        if cell not in outputs:
            raise ChainError(f"no model for cell {cell} ({name})")
        pins = {}
        for pin, nets in CONNECTION.findall(found.group(3)):
            nets = [net_name(n) for n in nets.strip("{} ").split(",")]
            pins[pin] = nets[0]
            for net in nets:
                if pin in outputs[cell]:
                    drivers[net] = (cell, name, pin)
                else:
                    loads.setdefault(net, []).append((cell, name, pin))
        instances[name] = (cell, pins)
    return ports, drivers, loads, instances


def next_stage(net, loads, instances):
    """Scan inputs and scan outputs reached from net through repeaters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin in loads.get(net, []):
            if cell == "port":
                if name.startswith("scan_out["):
                    found.append(("out", name, inversions))
            elif pin == "SI" and SCAN_FLOP.match(cell):
                found.append(("flop", name, inversions))
            elif REPEATER.match(cell):
                output = [n for p, n in instances[name][1].items() if p != pin]
                step = 1 if INVERTER.match(cell) else 0
                pending.extend((n, inversions + step) for n in output)
    return found


def trace(ports, loads, instances):
    if "scan_in" not in ports or "scan_out" not in ports:
        raise ChainError("the netlist has no scan_in or scan_out port")
    chains = []
    used = set()
    for index in range(ports["scan_in"][1]):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            stages = next_stage(net, loads, instances)
            if len(stages) != 1:
                where = flops[-1] if flops else net
                raise ChainError(f"chain {index} forks or ends after {where}: {len(stages)} successors")
            kind, name, step = stages[0]
            inversions += step
            if kind == "out":
                chains.append((index, int(name[9:-1]), flops, inversions))
                break
            if name in used:
                raise ChainError(f"chain {index} reaches {name} a second time")
            used.add(name)
            flops.append(name)
            inversions += 1
            net = instances[name][1].get("QN")
            if net is None:
                raise ChainError(f"scan flop {name} has no QN connection")
    unchained = [n for n, (c, _) in instances.items() if SCAN_FLOP.match(c) and n not in used]
    if unchained:
        raise ChainError(f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")
    return chains


def flop_name(text):
    return text.strip().replace("\\", "")


def read_chain_list(path):
    """Chains as the flow stitched them: a header line per chain, then its flops in shift order."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                # The stitch list names the domain after the index, the list after the reorder does not.
                outs = [field for field in fields if field.startswith("scan_out[")]
                if len(fields) not in (5, 6) or len(outs) != 1 or not fields[-1].isdigit():
                    raise ChainError(f"{path}: cannot read the chain line '{line.strip()}'")
                index, scan_out, length = int(fields[1]), outs[0], int(fields[-1])
                current = {"out": int(scan_out[9:-1]), "length": length, "flops": []}
                chains[index] = current
            elif current is None:
                raise ChainError(f"{path} does not start with a chain line")
            else:
                current["flops"].append(flop_name(line))
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise ChainError(f"chain {index} of {path} lists {len(chain['flops'])} flops under a length of "
                             f"{chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain-list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        outputs = read_output_pins(args.models)
        ports, _, loads, instances = read_netlist(args.netlist, outputs)
        chains = trace(ports, loads, instances)
        if args.chain_list:
            listed = read_chain_list(args.chain_list)
            if sorted(listed) != [c[0] for c in chains]:
                raise ChainError(f"the chain list has chains {sorted(listed)}, the netlist "
                                 f"{[c[0] for c in chains]}")
            for index, out, flops, _ in chains:
                expected = listed[index]
                traced = [flop_name(f) for f in flops]
                if expected["out"] != out:
                    raise ChainError(f"chain {index} ends at scan_out[{out}], the list says "
                                     f"scan_out[{expected['out']}]")
                if expected["flops"] != traced:
                    first = next((n for n, (a, b) in enumerate(zip(expected["flops"], traced)) if a != b),
                                 min(len(traced), len(expected["flops"])))
                    raise ChainError(f"chain {index} holds {len(traced)} flops in the netlist and "
                                     f"{len(expected['flops'])} in the list, first difference at position {first}")
    except (ChainError, OSError) as error:
        print(f"scan_chains: {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("// Written by tests/scan/scan_chains.py from the netlist under test.\n")
        handle.write(f"localparam int SCAN_WIDTH = {ports['scan_in'][1]};\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        for key, values in (("CHAIN_IN", [c[0] for c in chains]),
                            ("CHAIN_OUT", [c[1] for c in chains]),
                            ("CHAIN_LENGTH", [len(c[2]) for c in chains]),
                            ("CHAIN_INVERT", [c[3] % 2 for c in chains])):
            handle.write(f"localparam int {key} [CHAINS] = '{{{', '.join(map(str, values))}}};\n")
        handle.write(f"localparam int LONGEST = {max(len(c[2]) for c in chains)};\n")
    for index, out, flops, inversions in chains:
        print(f"chain {index:3d} -> scan_out[{out}]  {len(flops):4d} flops  {inversions:4d} inversions")
    print(f"scan_chains: {len(chains)} chains, {sum(len(c[2]) for c in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
