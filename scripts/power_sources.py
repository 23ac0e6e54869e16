#!/usr/bin/env python3
"""Write the feed points of a power_sources.toml from the flow into the [power] table
of a sign-off configuration, six points a line. Fails when either file lacks them."""

import re
import sys


def points(text, net):
    match = re.search(r'^sources\.%s\s*=\s*\[(.*?)\]\s*$' % net, text, re.M | re.S)
    if not match:
        sys.exit('power_sources: no sources.%s' % net)
    found = re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', match.group(1))
    if not found:
        sys.exit('power_sources: sources.%s holds no point' % net)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: power_sources.py FLOW_SOURCES SIGNOFF_TOML')
    flow = open(sys.argv[1]).read()
    config_path = sys.argv[2]
    config = open(config_path).read()
    for net in ('VDD', 'VSS'):
        listed = ['["%s", %s, %s]' % point for point in points(flow, net)]
        lines = ['  ' + ', '.join(listed[i:i + 6]) + ',' for i in range(0, len(listed), 6)]
        block = 'sources.%s = [\n%s\n]' % (net, '\n'.join(lines))
        config, count = re.subn(r'^sources\.%s\s*=\s*\[.*?^\]' % net, lambda m: block, config,
                                count=1, flags=re.M | re.S)
        if count != 1:
            sys.exit('power_sources: %s has no sources.%s list' % (config_path, net))
    open(config_path, 'w').write(config)


if __name__ == '__main__':
    main()
