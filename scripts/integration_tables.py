import argparse
import json
import re
import sys
from pathlib import Path

FUNCTIONAL_CLOCKS = ("core_clk", "rx_clk0", "rx_clk1", "tx_clk", "hclk")
CORNERS = ("SS", "TT", "FF")
HOLD_INPUTS = (("func", "map_rx0_ready", "core_clk"), ("shift", "scan_in[0]", "scan_clk"))
ARRIVAL_CLOCKS = (("core_clk", "func"), ("hclk", "func"), ("scan_clk", "shift"))
INDENT = "   "


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def quoted(fields):
    return INDENT + ", ".join('"' + str(field).replace('"', '""') + '"' for field in fields)


def write_table(path, source, rows):
    lines = [f".. {source}"] + [quoted(row) for row in rows]
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"integration_tables: {path}, {len(rows)} rows")


def count(number):
    return f"{number:,}"


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def attribute(self, key, where):
        if key not in self.attributes:
            fail(f"{where}: {self.kind}({self.name()}) has no {key}")
        return self.attributes[key]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}: cannot read the text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def read_liberty(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    stream = list(tokens(Path(path).read_text(), path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            fail(f"{path}: the file ends inside a group")
        token = stream[index]
        index += 1
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}' but found '{token}' (token {index})")
        return token

    def body(group):
        while True:
            key = take()
            if key == "}":
                return
            mark = take()
            if mark == ":":
                value = take()
                while stream[index] != ";":
                    value += " " + take()
                take(";")
                group.attributes[key] = value
            elif mark == "(":
                args = []
                while stream[index] != ")":
                    token = take()
                    if token != ",":
                        args.append(token)
                take(")")
                if stream[index] == "{":
                    take("{")
                    child = Group(key, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[index] == ";":
                        take(";")
                    group.attributes[key] = args
            else:
                fail(f"{path}: cannot parse '{key} {mark}' (token {index})")

    take("library")
    take("(")
    library = Group("library", [take()])
    take(")")
    take("{")
    body(library)
    if index != len(stream):
        fail(f"{path}: text after the library group")
    return library


def model_cell(path, cell_name="ondangwa_wis"):
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        fail(f"{path}: expected one cell {cell_name}, found {len(cells)}")
    return library, cells[0]


def all_pins(cell):
    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        pins.extend(bus.children("pin"))
    return pins


def find_pin(cell, name, path):
    found = [pin for pin in all_pins(cell) if pin.name() == name]
    if len(found) != 1:
        fail(f"{path}: expected one pin {name}, found {len(found)}")
    return found[0]


def scalar(group, table, path):
    tables = group.children(table)
    if len(tables) != 1:
        fail(f"{path}: expected one {table} table in a timing group, found {len(tables)}")
    values = tables[0].attribute("values", path)
    numbers = [float(value) for item in values for value in item.split(",")]
    if len(numbers) != 1:
        fail(f"{path}: the {table} table is not scalar")
    return numbers[0]


def timing_groups(pin, timing_type, path, related=None):
    found = []
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type") != timing_type:
            continue
        if related is not None and timing.attributes.get("related_pin") != related:
            continue
        found.append(timing)
    if len(found) != 1:
        fail(f"{path}: pin {pin.name()} has {len(found)} {timing_type} groups"
             + (f" related to {related}" if related else "") + ", expected one")
    return found[0]


def model_path(views, mode, corner):
    return Path(views) / f"ondangwa_wis_{mode}_{corner}.lib"


# WRAPPER FOR THE MODEL SESSION
def wrapper(args):
    library, cell = model_cell(args.model)
    ranges = {}
    for kind in library.children("type"):
        ranges[kind.name()] = (int(kind.attribute("bit_from", args.model)),
                               int(kind.attribute("bit_to", args.model)))
    declarations = []
    for pin in cell.children("pin"):
        declarations.append((pin.attribute("direction", args.model), "", pin.name()))
    for bus in cell.children("bus"):
        bus_type = bus.attribute("bus_type", args.model)
        if bus_type not in ranges:
            fail(f"{args.model}: bus {bus.name()} has no type {bus_type}")
        first, last = ranges[bus_type]
        declarations.append((bus.attribute("direction", args.model), f"[{first}:{last}] ", bus.name()))
    if not declarations:
        fail(f"{args.model}: the cell has no ports")
    names = [name for _, _, name in declarations]
    lines = [f"module integration_top ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    lines.append("  ondangwa_wis block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")


# HOLD AT THE PIN
def read_session(path):
    figures = {}
    if not Path(path).is_file():
        fail(f"{path} is missing")
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"(\w+) (\S+) (\w+) (derated|no_derate) needed (-?[\d.]+) uncertainty ([\d.]+)", line)
        if not match:
            fail(f"{path}: cannot parse '{line}'")
        mode, port, clock, case, needed, uncertainty = match.groups()
        figures[(mode, port, clock, case)] = (float(needed), float(uncertainty))
    return figures


def hold(args):
    rows = []
    for mode, port, clock in HOLD_INPUTS:
        model = read_session(Path(args.sessions) / f"model_{mode}.txt")
        flat = read_session(Path(args.sessions) / f"flat_{mode}.txt")
        figures = {}
        for name, session, case in (("model", model, "no_derate"), ("flat", flat, "no_derate"),
                                    ("derated", flat, "derated")):
            key = (mode, port, clock, case)
            if key not in session:
                fail(f"the {name} session of {mode} gives no {case} figure for {port} on {clock}")
            needed, uncertainty = session[key]
            if abs(uncertainty - 8.0) > 1e-6:
                fail(f"the {name} session of {mode} reads {uncertainty} ps of hold uncertainty on {clock}, not 8")
            figures[name] = needed

        # The model's own hold arc must be what the session timed through it.
        path = model_path(args.views, mode, "FF")
        _, cell = model_cell(path)
        arc = timing_groups(find_pin(cell, port, path), "hold_rising", path, related=clock)
        constraint = max(scalar(arc, "rise_constraint", path), scalar(arc, "fall_constraint", path))
        if abs(constraint - figures["model"]) > 0.01:
            fail(f"{path}: the hold arc of {port} is {constraint:.2f} ps, the model session timed "
                 f"{figures['model']:.2f} ps")

        rows.append((mode, port, f"{figures['model']:.2f}", f"{figures['flat']:.2f}",
                     f"{figures['derated']:.2f}", f"{figures['derated'] - figures['model']:.2f}"))
    write_table(args.out, f"Hold needed at the pin at FF less the 8 ps hold uncertainty (ps), FF models of "
                f"{args.views} and flat timing of {args.odb} with its SPEF (scripts/integration_tables.sh)", rows)


# CLOCK-TREE-PATH ARCS
def clock_pin(cell, clock, path):
    pin = find_pin(cell, clock, path)
    if pin.attributes.get("clock") != "true":
        fail(f"{path}: pin {clock} is not a clock pin")
    return pin


def arcs(args):
    rows = []
    loads = []
    for mode, clocks in (("func", FUNCTIONAL_CLOCKS), ("shift", ("scan_clk",))):
        cells = {corner: model_cell(model_path(args.views, mode, corner))[1] for corner in CORNERS}
        for clock in clocks:
            label = clock if mode == "func" else f"{clock} (shift)"
            row = [label]
            for corner in CORNERS:
                path = model_path(args.views, mode, corner)
                pin = clock_pin(cells[corner], clock, path)
                low = scalar(timing_groups(pin, "min_clock_tree_path", path), "cell_rise", path)
                high = scalar(timing_groups(pin, "max_clock_tree_path", path), "cell_rise", path)
                if not 0 < low <= high:
                    fail(f"{path}: {clock} has a clock tree path of {low} to {high} ps")
                row.append(f"{low:.1f} to {high:.1f}")
            rows.append(row)
            path = model_path(args.views, mode, "SS")
            load = float(clock_pin(cells["SS"], clock, path).attribute("capacitance", path))
            if load <= 0:
                fail(f"{path}: clock pin {clock} has no capacitance")
            loads.append((label, f"{load:.1f}"))
    write_table(Path(args.out) / "clock_tree_arcs.csv",
                f"Clock-tree-path arcs, rising edge, min to max (ps), models of {args.views} "
                f"(scripts/integration_tables.sh)", rows)
    low = min(loads, key=lambda item: float(item[1]))
    high = max(loads, key=lambda item: float(item[1]))
    write_table(Path(args.out) / "clock_pin_loads.csv",
                f"Clock pin capacitance at SS (fF), {low[1]} ({low[0]}) to {high[1]} ({high[0]}), models of "
                f"{args.views} (scripts/integration_tables.sh)", loads)


# MEAN CLOCK ARRIVAL
SKEW_TEXT = re.compile(r"([\d.eE+-]+) ns \(at most ([\d.eE+-]+)\), (\S+) at ([\d.]+), mean ([\d.]+); "
                       r"(\d+) of (\d+) port registers over")


def arrival(args):
    if not Path(args.report).is_file():
        fail(f"{args.report} is missing")
    report = json.loads(Path(args.report).read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{args.report}: no figures section")
    items = {}
    for check in (report.get("checks") or {}).values():
        for item in check.get("items", []) if isinstance(check, dict) else []:
            if isinstance(item, dict) and str(item.get("name", "")).startswith("port_skew/"):
                if item["name"] in items:
                    fail(f"{args.report}: {item['name']} stands twice")
                items[item["name"]] = item
    rows = []
    for clock, mode in ARRIVAL_CLOCKS:
        row = [clock]
        for corner in CORNERS:
            key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            if not isinstance(figures.get(key), (int, float)):
                fail(f"{args.report}: figure {key} is missing")
            row.append(f"{figures[key] * 1000:.1f}")
        name = f"port_skew/{mode}/SS/{clock}"
        if name not in items:
            fail(f"{args.report}: item {name} is missing")
        match = SKEW_TEXT.fullmatch(str(items[name].get("text", "")))
        if not match:
            fail(f"{args.report}: cannot parse the text of {name}: {items[name].get('text')!r}")
        skew, limit, _, _, mean, _, registers = match.groups()
        mean_figure = figures[f"clock_arrival_{clock}_{mode}_SS_ns"]
        if abs(float(mean) - mean_figure) > 0.00006:
            fail(f"{args.report}: {name} gives a mean of {mean} ns, the figure is {mean_figure} ns")
        limit_ps = f"{float(limit) * 1000:.1f}".removesuffix(".0")
        row.append(f"{float(skew) * 1000:.1f} ({count(int(registers))} port registers, limit {limit_ps})")
        rows.append(row)
    write_table(args.out, f"Mean clock arrival at the registers (ps) and the farthest port register from the "
                f"mean at SS, {args.report} (scripts/integration_tables.sh)", rows)


# SCAN CHAINS
def chain_numbers(lengths, length):
    return [number for number in sorted(lengths) if lengths[number] == length]


def chains(args):
    if not Path(args.chains).is_file():
        fail(f"{args.chains} is missing")
    lengths = {}
    stated = {}
    current = None
    for number, line in enumerate(Path(args.chains).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line)
        if header:
            current, port_in, port_out, length = (int(value) for value in header.groups())
            if current in stated or port_in != current or port_out != current:
                fail(f"{args.chains}:{number}: chain {current} is repeated or not on its own ports")
            stated[current] = length
            lengths[current] = 0
        elif re.fullmatch(r"\s+\S+", line) and current is not None:
            lengths[current] += 1
        else:
            fail(f"{args.chains}:{number}: cannot parse '{line}'")
    if not lengths:
        fail(f"{args.chains}: no chains")
    for chain, length in lengths.items():
        if length != stated[chain] or length == 0:
            fail(f"{args.chains}: chain {chain} lists {length} flops, its header says {stated[chain]}")
    if sorted(lengths) != list(range(len(lengths))):
        fail(f"{args.chains}: the chains are not numbered 0 to {len(lengths) - 1}")
    shortest = min(lengths.values())
    longest = max(lengths.values())
    odd = [number for number in sorted(lengths) if lengths[number] % 2]

    def listing(length):
        numbers = chain_numbers(lengths, length)
        return f"{length} flops, {len(numbers)} chains ({', '.join(map(str, numbers))})"

    rows = [("Chains", count(len(lengths))),
            ("Flops", count(sum(lengths.values()))),
            ("Shortest", listing(shortest)),
            ("Longest", listing(longest)),
            ("Odd length", f"{len(odd)} chains ({', '.join(map(str, odd))})")]
    write_table(args.out, f"Scan chains of {args.chains} (scripts/integration_tables.sh)", rows)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--model", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--sessions", required=True)
    command.add_argument("--views", required=True)
    command.add_argument("--odb", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("arcs")
    command.add_argument("--views", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("arrival")
    command.add_argument("--report", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("chains")
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"wrapper": wrapper, "hold": hold, "arcs": arcs, "arrival": arrival, "chains": chains}[args.command](args)
    except InputError as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
