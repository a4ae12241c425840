"""Cell list of a mapped patch module (Yosys JSON) for flow/ahb_eco.tcl."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        module = json.load(handle)["modules"][args.top]

    # NET NAMES
    # Port bits keep the port's name, every other bit is named by its number.
    names = {}
    for port, entry in module["ports"].items():
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                sys.exit(f"eco_patch_cells: port {port} has a constant bit")
            offset = entry.get("offset", 0)
            names[bit] = port if len(bits) == 1 else f"{port}[{index + offset}]"

    directions = {port: entry["direction"] for port, entry in module["ports"].items()}
    print(" ".join(["ports"] + [f"{port}:{directions[port]}:{len(module['ports'][port]['bits'])}"
                                for port in sorted(directions)]))

    for name, cell in sorted(module["cells"].items()):
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1 or isinstance(bits[0], str):
                sys.exit(f"eco_patch_cells: pin {pin} of {name} is not one net bit")
            pins.append(f"{pin}={names.get(bits[0], f'n{bits[0]}')}")
        print(" ".join(["cell", cell["type"]] + pins))


if __name__ == "__main__":
    main()
