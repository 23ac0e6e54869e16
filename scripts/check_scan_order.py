#!/usr/bin/env python3
"""Scan order of the late change: the base flops keep their chains and order, and every new flop is on a chain."""

import argparse
import re
import sys

FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    """Cells of a flat structural netlist as {instance: (cell, {pin: net})}."""
    with open(path) as handle:
        text = handle.read()
    body = text.split("endmodule")[0]
    statements = body.split(";")
    cells = {}
    assigns = {}
    for statement in statements:
        statement = statement.strip()
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            assigns[net_name(left)] = net_name(right)
            continue
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        cell, instance, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            pins[pin] = net_name(net)
        cells[net_name(instance)] = (cell, pins)
    return cells, assigns


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise SystemExit(f"FAIL scan order: {path} line {number} is not 'chain position flop': {line.strip()}")
            chain, position, flop = int(fields[0]), int(fields[1]), fields[2]
            chains.setdefault(chain, []).append((position, flop))
    result = {}
    for chain, members in chains.items():
        members.sort()
        if [position for position, _ in members] != list(range(1, len(members) + 1)):
            raise SystemExit(f"FAIL scan order: chain {chain} of {path} has gaps in its positions")
        result[chain] = [flop for _, flop in members]
    return result


def trace_chains(cells, assigns, count):
    """Chains as the netlist wires them, from scan_in[C] through SI and QN to scan_out[C]."""
    drivers = {}
    for instance, (cell, pins) in cells.items():
        if FLOP.match(cell):
            if "QN" in pins:
                drivers[pins["QN"]] = ("flop", instance)
        elif PASS_THROUGH.match(cell) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("through", pins["A"])
    for left, right in assigns.items():
        drivers.setdefault(left, ("through", right))

    def source(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            match = re.match(r"^scan_in\[(\d+)\]$", net)
            if match:
                return ("port", int(match.group(1)))
            if net not in drivers:
                return ("none", net)
            kind, value = drivers[net]
            if kind == "flop":
                return ("flop", value)
            net = value
        return ("loop", net)

    errors = []
    successor = {}
    flops = [instance for instance, (cell, _) in cells.items() if FLOP.match(cell)]
    for flop in flops:
        pins = cells[flop][1]
        if "SI" not in pins:
            errors.append(f"{flop} has no scan input")
            continue
        origin = source(pins["SI"])
        if origin[0] in ("none", "loop"):
            errors.append(f"{flop} takes its scan input from {origin[1]}, which no flop or scan_in drives")
            continue
        if origin in successor:
            errors.append(f"{flop} and {successor[origin]} both follow {origin[1]}")
            continue
        successor[origin] = flop

    ends = {}
    for instance, (cell, pins) in cells.items():
        for pin, net in pins.items():
            match = re.match(r"^scan_out\[(\d+)\]$", net)
            if match and pin in ("Y", "QN"):
                origin = ("flop", instance) if FLOP.match(cell) else source(pins.get("A", ""))
                ends[int(match.group(1))] = origin[1] if origin[0] == "flop" else None
    for left, right in assigns.items():
        match = re.match(r"^scan_out\[(\d+)\]$", left)
        if match:
            origin = source(right)
            ends[int(match.group(1))] = origin[1] if origin[0] == "flop" else None

    chains = {}
    for chain in range(count):
        members = []
        current = ("port", chain)
        while current in successor and len(members) <= len(flops):
            flop = successor[current]
            members.append(flop)
            current = ("flop", flop)
        if ends.get(chain) != (members[-1] if members else None):
            errors.append(f"chain {chain} ends at {members[-1] if members else 'scan_in'}, "
                          f"but scan_out[{chain}] is driven from {ends.get(chain)}")
        chains[chain] = members
    return chains, flops, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base revision's scan_chains.txt")
    parser.add_argument("--netlist", required=True, help="the late change's final netlist")
    parser.add_argument("--chains", help="the late change's scan_chains.txt, compared with the netlist")
    arguments = parser.parse_args()

    base = read_chains(arguments.base)
    cells, assigns = read_netlist(arguments.netlist)
    chains, flops, errors = trace_chains(cells, assigns, len(base))
    if not flops:
        errors.append(f"no scan flop in {arguments.netlist}")

    base_flops = {flop for members in base.values() for flop in members}
    on_chain = {flop for members in chains.values() for flop in members}
    new_flops = sorted(set(flops) - base_flops)
    for flop in sorted(base_flops - set(flops)):
        errors.append(f"base flop {flop} is not in the netlist")
    for flop in sorted(set(flops) - on_chain):
        kind = "new" if flop in new_flops else "base"
        errors.append(f"{kind} flop {flop} is on no chain")

    for chain, members in sorted(base.items()):
        traced = chains.get(chain, [])
        kept = [flop for flop in traced if flop in base_flops]
        if kept != members:
            for position, (expected, found) in enumerate(zip(members, kept), 1):
                if expected != found:
                    errors.append(f"chain {chain} position {position}: base order has {expected}, netlist has {found}")
                    break
            else:
                errors.append(f"chain {chain} holds {len(kept)} base flops, the base had {len(members)}")
        if traced and (traced[0] != members[0] or traced[-1] != members[-1]):
            errors.append(f"chain {chain} runs from {traced[0]} to {traced[-1]}, the base from {members[0]} to {members[-1]}")

    if arguments.chains:
        listed = read_chains(arguments.chains)
        for chain in sorted(set(listed) | set(chains)):
            if listed.get(chain) != chains.get(chain):
                errors.append(f"chain {chain} of {arguments.chains} differs from the netlist's")

    for chain, members in sorted(chains.items()):
        added = [flop for flop in members if flop in new_flops]
        print(f"chain {chain}: {len(members)} flops, {len(added)} new {' '.join(added)}".rstrip())
    if errors:
        for error in errors:
            print(f"ERROR {error}")
        print(f"FAIL scan order: {len(errors)} errors")
        return 1
    print(f"PASS scan order: {len(base_flops)} base flops in their base order on {len(base)} chains, "
          f"{len(new_flops)} new flops on chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
