#!/usr/bin/env python3
"""Scan shift simulation of a netlist"""

import argparse
import random
import re
import sys

# Cells that may stand on a chain, with the function of their output
PASS_THROUGH = re.compile(r"^(BUF|HB\dx)")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)?\s*\)")


def read_netlist(path, module):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        sys.exit("%s: no module %s" % (path, module))
    body = text[start.end():text.index("endmodule", start.end())]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        cells[name] = (master, {pin: (net or "").strip() for pin, net in CONNECTION.findall(pins)})
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
        aliases[left] = right
    return cells, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells, aliases = read_netlist(args.netlist, args.module)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "QN"):
            if pins.get(pin):
                drivers[pins[pin]] = name
    flops = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)]
    print("Read %d cells, %d scan flip-flops, from %s" % (len(cells), len(flops), args.netlist))

    # Trace a net back through buffers and inverters to a flop output or a scan input
    def source(net):
        invert = 0
        for _ in range(50):
            net = aliases.get(net, net)
            if re.match(r"^scan_in\[\d+\]$", net):
                return net, invert
            driver = drivers.get(net)
            if driver is None:
                return None, 0
            master, pins = cells[driver]
            if SCAN_FLOP.match(master):
                return driver, invert ^ 1
            if PASS_THROUGH.match(master):
                net = pins.get("A", "")
            elif INVERTING.match(master):
                net = pins.get("A", "")
                invert ^= 1
            else:
                return None, 0
        return None, 0

    index = {name: position for position, name in enumerate(flops)}
    feeds = [source(cells[name][1].get("SI", "")) for name in flops]
    taps = [source("scan_out[%d]" % chain) for chain in range(args.chains)]

    # Shift a random pattern into every chain at once, starting from unknown states
    rng = random.Random(args.seed)
    length = len(flops) + 64
    patterns = [[rng.randint(0, 1) for _ in range(length)] for _ in range(args.chains)]
    outputs = [[] for _ in range(args.chains)]
    state = [None] * len(flops)

    def read(origin, invert, inputs):
        if origin is None:
            return None
        bit = inputs[origin] if origin in inputs else state[index[origin]]
        return None if bit is None else bit ^ invert

    for cycle in range(length):
        inputs = {"scan_in[%d]" % chain: patterns[chain][cycle] for chain in range(args.chains)}
        for chain in range(args.chains):
            outputs[chain].append(read(*taps[chain], inputs))
        state = [read(origin, invert, inputs) for origin, invert in feeds]
        if cycle % 2000 == 0:
            print("  cycle %d of %d" % (cycle, length))

    # Find each chain's length and polarity from what came out
    broken = 0
    total = 0
    for chain in range(args.chains):
        seen = outputs[chain]
        found = None
        for delay in range(1, len(flops) + 1):
            tail = seen[delay:]
            if any(bit is None for bit in tail):
                continue
            for polarity in (0, 1):
                if all(tail[index] == patterns[chain][index] ^ polarity for index in range(len(tail))):
                    found = (delay, polarity)
                    break
            if found:
                break
        if found:
            total += found[0]
            print("chain %d: %d flip-flops, %s" % (chain, found[0], "inverting" if found[1] else "not inverting"))
        else:
            broken += 1
            print("chain %d: BROKEN, scan_out never follows scan_in" % chain)

    if broken or total != len(flops):
        print("SCAN SHIFT FAIL: %d broken chains, %d of %d scan flip-flops shifted" % (broken, total, len(flops)))
        sys.exit(1)
    print("SCAN SHIFT PASS: %d chains, %d scan flip-flops" % (args.chains, total))


if __name__ == "__main__":
    main()
