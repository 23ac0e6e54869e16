#!/usr/bin/env python3
"""Deliberate test bug: every signal net of a SPEF that reaches a port of the block
given FACTOR times its resistance and capacitance, as a detour of FACTOR times the
wire's length would give it. The clock's net is left as it is.

    python3 tests/faults/spef_scale_ports.py build/srv6_encap/slice/encap_slice.slow.spef 10
"""

import os
import re
import sys


def scale_net(lines, factor):
    """A *D_NET block with its total, ground and coupling capacitances and resistances scaled."""
    out = []
    section = None
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            out.append(" ".join(fields) + "\n")
            continue
        if line.startswith("*"):
            section = fields[0]
            out.append(line)
            continue
        if section in ("*CAP", "*RES") and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            out.append(" ".join(fields) + "\n")
            continue
        out.append(line)
    return out


def main():
    path, factor = sys.argv[1], float(sys.argv[2])
    with open(path) as handle:
        lines = handle.readlines()

    result = []
    block = None
    scaled = 0
    for line in lines:
        if line.startswith("*D_NET"):
            block = [line]
            continue
        if block is None:
            result.append(line)
            continue
        block.append(line)
        if line.startswith("*END"):
            ports = [entry.split()[1] for entry in block if re.match(r"^\*P\s", entry)]
            if ports and not any(port.startswith("clk") for port in ports):
                block = scale_net(block, factor)
                scaled += 1
            result.extend(block)
            block = None
    if block is not None or scaled == 0:
        print(f"spef scale: {path} has an unended net or no net at a port")
        return 1
    print(f"spef scale: {scaled} signal nets at ports of {path} scaled by {factor:g}")

    # Written beside the file and renamed over it, so that a linked file is replaced and never written through
    with open(path + ".fault", "w") as handle:
        handle.writelines(result)
    os.replace(path + ".fault", path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
