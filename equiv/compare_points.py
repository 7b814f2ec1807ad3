#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

REGISTER_TYPES = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff",
}


def load_module(path, name):
    with open(path) as handle:
        return json.load(handle)["modules"][name]


def describe(module):
    register_of_bit = {}
    clock_of_bit = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] in REGISTER_TYPES:
            clock = cell["connections"].get("CLK", cell["connections"].get("EN", ["none"]))[0]
            for bit in cell["connections"]["Q"]:
                if isinstance(bit, int):
                    register_of_bit[bit] = cell_name
                    clock_of_bit[bit] = clock

    port_of_bit = {}
    ports = {"input": {}, "output": {}}
    for name, port in module["ports"].items():
        ports["input" if port["direction"] == "input" else "output"][name] = len(port["bits"])
        for bit in port["bits"]:
            port_of_bit.setdefault(bit, name)

    # A register bit can carry several names (the flop, the ports it passes through); each is an alias.
    wires = {}
    aliases = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name in module["ports"]:
            continue
        bits = net["bits"]
        if bits and all(isinstance(bit, int) and bit in register_of_bit for bit in bits):
            wires[name] = bits
            for index, bit in enumerate(bits):
                aliases.setdefault(bit, []).append((name, index))

    port_bits = {name: port["bits"] for name, port in module["ports"].items() if port["direction"] == "output"}
    clocks = {bit: port_of_bit.get(clock, "internal") for bit, clock in clock_of_bit.items()}
    public = {name for name, net in module["netnames"].items() if not net.get("hide_name")}
    return {"ports": ports, "port_bits": port_bits, "wires": wires, "aliases": aliases, "clocks": clocks,
            "register_of_bit": register_of_bit, "public": public}


def bit_label(aliases, bit):
    name, index = min(aliases.get(bit, [("unnamed", 0)]))
    return f"{name}[{index}]"


def register_label(design, bits):
    name, _ = min(min(design["aliases"].get(bit, [("unnamed", 0)])) for bit in bits)
    return name


def unmatched_registers(design, covered):
    missing = {}
    for bit, cell in design["register_of_bit"].items():
        if bit not in covered:
            missing.setdefault(cell, []).append(bit)
    lines = []
    for cell, bits in missing.items():
        total = sum(1 for owner in design["register_of_bit"].values() if owner == cell)
        lines.append(f"{register_label(design, bits)} ({len(bits)} of {total} bits)")
    return sorted(lines)


def match(args):
    frozen = describe(load_module(args.frozen, "frozen"))
    revised = describe(load_module(args.revised, "revised"))
    failures = []

    # REGISTERS
    kept = sorted(name for name, bits in frozen["wires"].items()
                  if name in revised["wires"] and len(revised["wires"][name]) == len(bits))
    points = {}
    covered_frozen = set()
    covered_revised = set()
    for name in kept:
        for index, bit in enumerate(frozen["wires"][name]):
            other = revised["wires"][name][index]
            covered_frozen.add(bit)
            covered_revised.add(other)
            points[f"{name}[{index}]"] = {"kind": "register", "point": bit_label(frozen["aliases"], bit)}
            if frozen["clocks"][bit] != revised["clocks"][other]:
                failures.append(f"clock differs for register bit {name}[{index}]: {frozen['clocks'][bit]} "
                                f"frozen, {revised['clocks'][other]} revised")
    # A register that drives an output port directly is covered by that port's compare point.
    for name, bits in frozen["port_bits"].items():
        if len(revised["port_bits"].get(name, [])) == len(bits):
            covered_frozen.update(bits)
            covered_revised.update(revised["port_bits"][name])
    for line in unmatched_registers(frozen, covered_frozen):
        failures.append(f"unmatched register in the frozen RTL: {line}")
    for line in unmatched_registers(revised, covered_revised):
        failures.append(f"unmatched register in the revised RTL: {line}")

    # PORTS
    for direction in ("output", "input"):
        mine = frozen["ports"][direction]
        theirs = revised["ports"][direction]
        for name in sorted(set(mine) | set(theirs)):
            if name not in theirs or name not in mine:
                side = "frozen" if name in mine else "revised"
                failures.append(f"unmatched {direction} in the {side} RTL: {name}")
            elif mine[name] != theirs[name]:
                failures.append(f"width differs for {direction} {name}: {mine[name]} frozen, {theirs[name]} revised")
            elif direction == "output":
                for index in range(mine[name]):
                    points[f"{name}[{index}]"] = {"kind": "output", "point": f"{name}[{index}]"}

    # Only compare points cut the cones, so every other named wire stays out of the matching.
    with open(args.blacklist, "w") as handle:
        for name in sorted((frozen["public"] | revised["public"]) - set(kept)):
            if name not in frozen["ports"]["input"] and name not in frozen["ports"]["output"]:
                handle.write(name + "\n")

    registers = {entry["point"] for entry in points.values() if entry["kind"] == "register"}
    outputs = {entry["point"] for entry in points.values() if entry["kind"] == "output"}
    summary = {
        "points": points,
        "failures": failures,
        "register_bits": len(frozen["register_of_bit"]),
        "registers": len(set(frozen["register_of_bit"].values())),
        "matched_register_bits": len(registers),
        "matched_output_bits": len(outputs),
    }
    with open(args.out, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"{args.level}: matched {len(registers)} of {summary['register_bits']} register bits "
          f"({summary['registers']} registers) and {len(outputs)} output bits, {len(failures)} matching failures")
    return 0


UNPROVEN = re.compile(r"^\s*Unproven \$equiv (.+?): ")
TOTAL = re.compile(r"Found (\d+) \$equiv cells")


def unproven_cells(path):
    total = None
    cells = set()
    with open(path) as handle:
        for line in handle:
            found = TOTAL.search(line)
            if found:
                total = int(found.group(1))
            found = UNPROVEN.match(line)
            if found:
                cells.add(found.group(1))
    if total is None:
        raise SystemExit(f"{path}: no equiv_status report in this file")
    return cells


def equiv_points(path, points):
    module = load_module(path, "equiv")
    names_of_bit = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            key = f"{name}[{index}]"
            if key in points:
                names_of_bit.setdefault(bit, set()).add(points[key]["point"])
    cells = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "$equiv":
            cells[cell_name] = names_of_bit.get(cell["connections"]["Y"][0], set())
    return cells


def report(args):
    for path in (args.equiv, args.cone, args.induction):
        if not os.path.exists(path):
            print(f"{args.level}: FAIL, the proof did not finish ({os.path.basename(path)} is missing)")
            return 1
    with open(args.matching) as handle:
        summary = json.load(handle)
    points = summary["points"]
    kind = {entry["point"]: entry["kind"] for entry in points.values()}
    cells = equiv_points(args.equiv, points)
    open_after_cone = unproven_cells(args.cone)
    open_after_induction = unproven_cells(args.induction)

    checked = set().union(*cells.values()) if cells else set()
    unchecked = sorted(set(kind) - checked)
    strays = sorted(cell for cell, names in cells.items() if not names and cell in open_after_induction)
    unproven = set()
    after_cone = set()
    for cell, names in cells.items():
        if cell in open_after_induction:
            unproven |= names
        if cell in open_after_cone:
            after_cone |= names

    level = args.level
    matched = len(kind)
    proved = matched - len(unproven | set(unchecked))
    unmatched = sum(1 for line in summary["failures"] if line.startswith("unmatched"))
    print(f"{level}: compare points matched {matched} ({summary['matched_register_bits']} register bits of "
          f"{summary['register_bits']}, {summary['matched_output_bits']} output bits), {len(cells)} $equiv cells")
    by_cone = len(set(kind) - after_cone - set(unchecked))
    print(f"{level}: proved {proved} ({by_cone} by cone, "
          f"{len(after_cone - unproven)} by induction), unproved {len(unproven)}, unmatched {unmatched}")
    lines = list(summary["failures"])
    lines += [f"UNPROVED {kind[name]} {name}" for name in sorted(unproven)]
    lines += [f"UNCHECKED {kind[name]} {name} (no $equiv cell)" for name in unchecked]
    lines += [f"UNPROVED $equiv cell outside the compare points: {cell}" for cell in strays]
    listing = os.path.join(os.path.dirname(args.matching), "failures.txt")
    with open(listing, "w") as handle:
        handle.writelines(line + "\n" for line in lines)
    for line in lines[:40]:
        print(f"{level}: {line}")
    if len(lines) > 40:
        print(f"{level}: ... {len(lines) - 40} more in {listing}")

    failed = bool(unproven or unchecked or strays or summary["failures"] or not matched)
    print(f"{level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("match")
    step.add_argument("--level", required=True)
    step.add_argument("--frozen", required=True)
    step.add_argument("--revised", required=True)
    step.add_argument("--blacklist", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("report")
    step.add_argument("--level", required=True)
    step.add_argument("--matching", required=True)
    step.add_argument("--equiv", required=True)
    step.add_argument("--cone", required=True)
    step.add_argument("--induction", required=True)
    args = parser.parse_args()
    return match(args) if args.command == "match" else report(args)


if __name__ == "__main__":
    sys.exit(main())
