import argparse
import re
import sys

import odb

WEST = ("xsbi_", "rx_clk0", "rx_clk1", "tx_clk", "rx_rst0_n", "rx_rst1_n", "tx_rst_n")
EAST = ("map_",)
NORTH = ("ahb_", "hclk", "core_clk", "core_rst_n")
SOUTH = ("scan_en", "test_mode", "scan_in", "scan_out")
UTILIZATION_WINDOW = 5.0  # percentage points either side of the target
MIN_CHANNEL_UM = 6.0
SRAM = "fakeregfile_128x64"


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.checks += 1
        if not ok:
            self.failures += 1


def coords(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def is_physical(master):
    name = master.getName()
    return name.startswith(("TAPCELL", "FILLER", "DECAP"))


def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def pin_box(bterm):
    pins = bterm.getBPins()
    return pins[0].getBBox() if pins else None


def check_utilization(check, block, settings, dbu):
    core = block.getCoreArea()
    keepout = float(settings["KEEPOUT_UM"]) * dbu
    keepout_area = max(0.0, keepout - core.xMin()) * max(0.0, keepout - core.yMin())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = float(master.getWidth()) * master.getHeight()
        if master.isBlock():
            macros += area
        elif not is_physical(master):
            cells += area
    usable = float(core.dx()) * core.dy() - keepout_area
    utilization = 100.0 * (cells + macros) / usable
    target = 100.0 * float(settings["TARGET_UTILIZATION"])
    check.report("utilization", abs(utilization - target) <= UTILIZATION_WINDOW,
                 f"{utilization:.1f}% of the core less the keep-out (target {target:.0f}%), "
                 f"cells {cells / dbu ** 2:.0f} um2, SRAMs {macros / dbu ** 2:.0f} um2, "
                 f"die {block.getDieArea().dx() / dbu:.2f} x {block.getDieArea().dy() / dbu:.2f} um")


def check_outline(check, block, settings, dbu):
    found = {}
    for name, box in (("DIE_AREA", block.getDieArea()), ("CORE_AREA", block.getCoreArea())):
        found[name] = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
    problems = []
    for name, values in found.items():
        if name not in settings:
            problems.append(f"{name} missing from the configuration")
            continue
        wanted = [float(value) for value in settings[name].split()]
        if len(wanted) != 4 or any(abs(a - b) > 0.0005 for a, b in zip(wanted, values)):
            problems.append(f"{name} {' '.join(f'{v:.3f}' for v in values)} against {settings[name]}")
    die = found["DIE_AREA"]
    check.report("outline", not problems,
                 f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um"
                 + (f" ({'; '.join(problems)})" if problems else " as frozen in the configuration"))


def wire_segments(wire):
    """Yield (layer, box) for the straight pieces of a routed signal wire."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if last is not None and layer is not None:
                yield layer, (min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1]))
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            last = None


def check_keepout(check, block, settings, dbu):
    size = int(float(settings["KEEPOUT_UM"]) * dbu)
    keepout = (0, 0, size, size)
    cells = [inst.getName() for inst in block.getInsts()
             if inst.isPlaced() and overlap(coords(inst.getBBox()), keepout)]
    pins = [bterm.getName() for bterm in block.getBTerms()
            if pin_box(bterm) is not None and overlap(coords(pin_box(bterm)), keepout)]
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getRoutingLevel() < 8 \
                        and overlap(coords(box), keepout):
                    wires += 1
        if net.getWire() is not None:
            for layer, box in wire_segments(net.getWire()):
                if layer.getRoutingLevel() < 8 and overlap(box, keepout):
                    wires += 1
    check.report("keep-out", not cells and not pins and wires == 0,
                 f"{len(cells)} cells, {len(pins)} pins and {wires} wires below M8 "
                 f"in the {settings['KEEPOUT_UM']} um corner"
                 + (f" (first: {(cells + pins)[0]})" if cells or pins else ""))


def check_pins(check, block, settings, dbu):
    die = block.getDieArea()
    keepout = float(settings["KEEPOUT_UM"]) * dbu
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            unplaced.append(name)
            continue
        edge = edge_of(box, die)
        for side, prefixes in (("west", WEST), ("east", EAST), ("north", NORTH), ("south", SOUTH)):
            if name.startswith(prefixes):
                if edge != side:
                    wrong.append(f"{name} on the {edge} edge")
                break
    check.report("pin sides", not wrong and not unplaced,
                 f"{len(wrong)} pins off their interface's edge, {len(unplaced)} unplaced"
                 + (f" (first: {(wrong + unplaced)[0]})" if wrong or unplaced else ""))

    def centers(pattern):
        values = []
        for bterm in block.getBTerms():
            if re.match(pattern, bterm.getName()) and pin_box(bterm) is not None:
                box = pin_box(bterm)
                values.append(((box.yMin() + box.yMax()) / 2, (box.xMin() + box.xMax()) / 2))
        return values

    order_ok = True
    details = []
    for interface, first, second in (
            ("XSBI", r"(xsbi_(rx|tx)0_|rx_clk0|rx_rst0_n)", r"(xsbi_(rx|tx)1_|rx_clk1|rx_rst1_n)"),
            ("mapper", r"map_(rx|tx)0_", r"map_(rx|tx)1_")):
        port0 = centers(first)
        port1 = centers(second)
        if not port0 or not port1:
            order_ok = False
            details.append(f"{interface} pins missing")
            continue
        lowest0 = min(y for y, _ in port0)
        highest1 = max(y for y, _ in port1)
        if highest1 >= lowest0:
            order_ok = False
        details.append(f"{interface} port 0 from y {lowest0 / dbu:.1f}, port 1 up to {highest1 / dbu:.1f}")
    west = [y for y, _ in centers(r"(xsbi_|rx_clk|rx_rst|tx_clk|tx_rst_n)")]
    if not west or min(west) <= keepout:
        order_ok = False
    details.append(f"lowest west pin at y {min(west) / dbu if west else 0:.1f}")
    south = [x for _, x in centers(r"(scan_en|test_mode|scan_in|scan_out)")]
    if not south or min(south) <= keepout:
        order_ok = False
    details.append(f"westmost test pin at x {min(south) / dbu if south else 0:.1f}")
    check.report("pin order", order_ok, ", ".join(details))


def check_pin_table(check, block, path, dbu):
    """Every signal pin covers exactly its rectangle in the pin table, to the database unit."""
    rows = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"check_floorplan: pin table line is not 'name layer x0 y0 x1 y1': {line.strip()}")
        rows[fields[0]] = (fields[1], tuple(round(float(v) * dbu) for v in fields[2:]))
    moved = []
    missing = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = pin_box(bterm)
        if name not in rows:
            missing.append(name)
            continue
        layer, rect = rows.pop(name)
        pins = bterm.getBPins()
        boxes = pins[0].getBoxes() if pins else []
        found = (boxes[0].getTechLayer().getName(), coords(box)) if len(boxes) == 1 else None
        if found != (layer, rect):
            moved.append(name)
    extra = sorted(rows)
    check.report("pin table", not moved and not missing and not extra,
                 f"{len(moved)} pins off their table rectangle, {len(missing)} ports without a row, "
                 f"{len(extra)} rows without a port"
                 + (f" (first: {(moved + missing + extra)[0]})" if moved or missing or extra else ""))


def check_macros(check, block, settings, dbu):
    tech = block.getTech()
    grid = tech.getManufacturingGrid()
    track = None
    for track_grid in block.getTrackGrids():
        if track_grid.getTechLayer().getName() == "M4":
            track = track_grid
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    problems = []
    mirrored = [inst for inst in srams if inst.getOrient() == "MY"]
    plain = [inst for inst in srams if inst.getOrient() == "R0"]
    for inst in srams:
        if inst.getOrient() not in ("R0", "MY"):
            problems.append(f"{inst.getName()} in {inst.getOrient()}")
        if not inst.isFixed():
            problems.append(f"{inst.getName()} not fixed")
        x, y = inst.getLocation()
        if grid and (x % grid or y % grid):
            problems.append(f"{inst.getName()} off the manufacturing grid")
    if track is not None:
        grid_y = track.getGridY()
        for inst in srams:
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                box = iterm.getBBox()
                center = (box.yMin() + box.yMax()) // 2
                if center not in grid_y:
                    problems.append(f"{iterm.getName()} off the M4 tracks")
                    break
    pairs = 0
    narrowest = None
    for left in mirrored:
        box = left.getBBox()
        partner = None
        for right in plain:
            other = right.getBBox()
            if other.yMin() == box.yMin() and other.xMin() >= box.xMax():
                if partner is None or other.xMin() < partner.getBBox().xMin():
                    partner = right
        if partner is None:
            problems.append(f"{left.getName()} has no R0 partner facing it")
            continue
        channel = (partner.getBBox().xMin() - box.xMax()) / dbu
        narrowest = channel if narrowest is None else min(narrowest, channel)
        if channel < MIN_CHANNEL_UM:
            problems.append(f"{left.getName()} faces a {channel:.2f} um channel")
        pairs += 1
    if len(mirrored) != len(plain):
        problems.append(f"{len(mirrored)} MY against {len(plain)} R0")
    check.report("macros", not problems and len(srams) == 16,
                 f"{len(srams)} SRAMs in {pairs} facing pairs, narrowest channel "
                 f"{narrowest if narrowest is not None else 0:.2f} um"
                 + (f" (first problem: {problems[0]})" if problems else ""))


def clock_domains(block, ports):
    memo = {}

    def domains_of(net):
        key = net.getName()
        if key in memo:
            return memo[key]
        memo[key] = set()
        found = set()
        for bterm in net.getBTerms():
            if bterm.getName() in ports:
                found.add(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName().startswith("ICG"):
                inputs = [inst.findITerm("CLK")]
            elif master.isSequential():
                continue
            else:
                inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            for term in inputs:
                if term.getNet() is not None:
                    found |= domains_of(term.getNet())
        memo[key] = found
        return found

    return domains_of


def scan_source(iterm):
    """Follow an SI pin back through buffers and inverters to a flop or a port."""
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().isSequential():
            return inst.getName()
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def scan_sink(block, port):
    """Follow a scan_out port back through buffers to the flop that drives it."""
    bterm = block.findBTerm(port)
    net = bterm.getNet() if bterm is not None else None
    while net is not None:
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().isSequential():
            return inst.getName()
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def check_chains(check, block, settings, chains_path):
    chains = []
    for line in open(chains_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "domain": fields[2], "scan_in": fields[3],
                           "scan_out": fields[4], "flops": []})
        else:
            chains[-1]["flops"].append(fields[0])
    ports = settings["SCAN_DOMAINS"].split()
    domains_of = clock_domains(block, ports)
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("ICG")}
    seen = {}
    problems = []
    limit = int(settings["SCAN_CHAIN_MAX"])
    for chain in chains:
        if len(chain["flops"]) > limit:
            problems.append(f"chain {chain['index']} has {len(chain['flops'])} flops")
        previous = chain["scan_in"]
        for name in chain["flops"]:
            if name in seen:
                problems.append(f"{name} on chains {seen[name]} and {chain['index']}")
            seen[name] = chain["index"]
            inst = flops.get(name)
            if inst is None:
                problems.append(f"{name} is not a flop of the database")
                continue
            domain = domains_of(inst.findITerm("CLK").getNet())
            if domain != {chain["domain"]}:
                problems.append(f"{name} is clocked from {sorted(domain)} on a {chain['domain']} chain")
            source = scan_source(inst.findITerm("SI"))
            if source != previous:
                problems.append(f"{name} shifts from {source}, expected {previous}")
            previous = name
        if scan_sink(block, chain["scan_out"]) != previous:
            problems.append(f"{chain['scan_out']} is not driven by the end of chain {chain['index']}")
    missing = [name for name in flops if name not in seen]
    scan_ports = len([bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")])
    if len(chains) > scan_ports:
        problems.append(f"{len(chains)} chains for {scan_ports} scan ports")
    longest = max((len(chain["flops"]) for chain in chains), default=0)
    check.report("scan chains", not problems and not missing,
                 f"{len(seen)} of {len(flops)} flops on {len(chains)} chains, longest {longest}, "
                 f"{len(missing)} off every chain"
                 + (f" (first problem: {(problems + missing)[0]})" if problems or missing else ""))


def check_layers(check, block, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    signal_high = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            signal_high += len(swire.getWires())
        if net.getWire() is not None:
            for layer, _ in wire_segments(net.getWire()):
                if layer.getRoutingLevel() > 7:
                    signal_high += 1
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    check.report("routing layers", top == "M7" and signal_high == 0 and {"M8", "M9"} <= supply_layers,
                 f"signals up to {top}, {signal_high} signal shapes on M8 or M9, "
                 f"supply on {' '.join(sorted(supply_layers))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pins", required=True, help="pin table (flow/pins.txt)")
    args = parser.parse_args()

    settings = read_settings(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    check = Checker()
    check_outline(check, block, settings, dbu)
    check_utilization(check, block, settings, dbu)
    check_keepout(check, block, settings, dbu)
    check_pins(check, block, settings, dbu)
    check_pin_table(check, block, args.pins, dbu)
    check_macros(check, block, settings, dbu)
    check_chains(check, block, settings, args.chains)
    check_layers(check, block, settings)
    print(f"{check.failures} of {check.checks} checks failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
