#!/usr/bin/env python3
"""Compare two builds of one level stage by stage.

Usage: scripts/compare_builds.py LEVEL BUILD_A BUILD_B [--work DIR]

Each stage's database is written as DEF by OpenROAD, and the placement (instance,
master, location, orientation, status) and the routed wires of every net are
compared. The first stage that differs is named, and the exit status is then 3.
A stage missing from either build, or a DEF that cannot be written or read, ends
the comparison with exit status 1.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

STAGES = {
    "encap_slice": [
        "2_floorplan", "3_1_global", "3_2_scan", "3_place", "4_cts", "5_1_grt",
        "5_2_route", "5_3_1_eco", "5_3_eco", "final",
    ],
    "srv6_encap": [
        "2_floorplan", "3_place", "4_1_tree", "4_2_hold", "4_cts", "5_1_grt",
        "5_2_route", "5_3_eco", "5_4_repair", "final",
    ],
}

NETLISTS = {
    "encap_slice": ["synth.v"],
    "srv6_encap": ["synth.v", "3_place.v"],
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_def(database, definition, work):
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_def {definition}\n")
    result = subprocess.run(
        ["openroad", "-no_init", "-threads", "1", "-exit", script],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(definition):
        sys.exit(f"FAIL compare: write_def of {database}\n{result.stdout[-2000:]}")


def sections(definition):
    """Components and nets of a DEF, each as name -> text."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(definition) as handle:
        for line in handle:
            stripped = line.strip()
            head = stripped.split(" ", 1)[0]
            if head in ("COMPONENTS", "NETS") and section is None:
                section = head
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                if section == "COMPONENTS":
                    components[name] = text
                else:
                    nets[name] = text
    if not components:
        sys.exit(f"FAIL compare: no COMPONENTS section in {definition}")
    return components, nets


def routing(net_text):
    """The routed part of a net statement: everything from its first ROUTED on."""
    index = net_text.find("+ ROUTED")
    return net_text[index:] if index >= 0 else ""


def compare_stage(stage, a, b, work, routed):
    definitions = []
    for label, build in (("a", a), ("b", b)):
        definition = os.path.join(work, f"{stage}.{label}.def")
        write_def(os.path.join(build, f"{stage}.odb"), definition, work)
        definitions.append(sections(definition))
    (components_a, nets_a), (components_b, nets_b) = definitions

    only_a = sorted(set(components_a) - set(components_b))
    only_b = sorted(set(components_b) - set(components_a))
    moved = sorted(name for name in set(components_a) & set(components_b)
                   if components_a[name] != components_b[name])
    net_only = sorted(set(nets_a) ^ set(nets_b))
    wired = []
    if routed:
        wired = sorted(name for name in set(nets_a) & set(nets_b)
                       if routing(nets_a[name]) != routing(nets_b[name]))
    same = not (only_a or only_b or moved or net_only or wired)

    print(f"{stage}: {len(components_a)} / {len(components_b)} instances, "
          f"{len(only_a)} only in A, {len(only_b)} only in B, "
          f"{len(moved)} placed otherwise, {len(net_only)} nets in one only"
          + (f", {len(wired)} of {len(nets_a)} nets wired otherwise" if routed else "")
          + (" : identical" if same else ""))
    for name in moved[:3]:
        print(f"  A {components_a[name]}")
        print(f"  B {components_b[name]}")
    for name in (only_a[:3]):
        print(f"  only A {components_a[name]}")
    for name in (only_b[:3]):
        print(f"  only B {components_b[name]}")
    for name in wired[:3]:
        print(f"  wires differ: {name}")
    for label in ("a", "b"):
        os.remove(os.path.join(work, f"{stage}.{label}.def"))
    return same


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(STAGES))
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    parser.add_argument("--work", default="/tmp/compare_builds")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    a = os.path.join(arguments.build_a, arguments.level)
    b = os.path.join(arguments.build_b, arguments.level)

    first = None
    for netlist in NETLISTS[arguments.level]:
        paths = [os.path.join(a, netlist), os.path.join(b, netlist)]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            print(f"FAIL compare: missing {missing}")
            return 1
        equal = sha256(paths[0]) == sha256(paths[1])
        print(f"{netlist}: {'identical' if equal else 'differs'}")
        if not equal and first is None:
            first = netlist

    for stage in STAGES[arguments.level]:
        paths = [os.path.join(a, f"{stage}.odb"), os.path.join(b, f"{stage}.odb")]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            print(f"FAIL compare: missing {missing}")
            return 1
        routed = stage.startswith("5_2") or stage.startswith("5_3") or \
            stage.startswith("5_4") or stage == "final"
        same = compare_stage(stage, a, b, arguments.work, routed)
        if not same and first is None:
            first = stage

    final = [os.path.join(a, "final.v"), os.path.join(b, "final.v")]
    equal = sha256(final[0]) == sha256(final[1])
    print(f"final.v: {'identical' if equal else 'differs'}")
    if first:
        print(f"first stage that differs: {first}")
        return 3
    print("all stages identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
