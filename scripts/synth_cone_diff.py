#!/usr/bin/env python3
# Register cones of two synthesized netlists

import argparse
import collections
import fnmatch
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from eco1_plan import Netlist, read_liberty, read_netlist  # noqa: E402


def fail(message):
    sys.exit(f"synth cone diff: {message}")


def group_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def cone_signature(netlist, net, memo):
    # A structural hash of the cone behind net: leaves by name, cells by master and pin
    if net in memo:
        return memo[net]
    driver = netlist.driver.get(net)
    if driver is None or netlist.sequential(driver[0]):
        leaf = net
        if driver is not None:
            leaf = netlist.instances[driver[0]][1] + "/" + driver[1]
        memo[net] = hashlib.sha256(("leaf " + leaf).encode()).hexdigest()
        return memo[net]
    memo[net] = "cycle"
    cell, name, pins = netlist.instances[driver[0]]
    parts = [cell, driver[1]]
    for pin in sorted(netlist.library[cell]["inputs"]):
        parts.append(pin + "=" + (cone_signature(netlist, pins[pin], memo) if pins.get(pin) else "open"))
    memo[net] = hashlib.sha256(" ".join(parts).encode()).hexdigest()
    return memo[net]


def registers(netlist, pattern):
    found = {}
    for cell, name, pins in netlist.instances:
        info = netlist.library.get(cell)
        if info and info["sequential"] and "D" in pins and fnmatch.fnmatchcase(name, pattern):
            found[name.split("$")[0]] = pins["D"]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pattern", action="append", required=True, help="register instances, * as wildcard")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    library = read_liberty(args.liberty)
    netlists = []
    for path in (args.first, args.second):
        netlist = Netlist(library, read_netlist(path), {})
        unknown = {cell for cell, name, pins in netlist.instances if cell not in library and not cell.startswith("RM_")}
        if unknown:
            fail(f"{path}: cells without a Liberty view: {sorted(unknown)[:5]}")
        netlists.append(netlist)
    print(f"first:  {args.first} ({len(netlists[0].instances)} instances)")
    print(f"second: {args.second} ({len(netlists[1].instances)} instances)")
    memos = [{}, {}]
    for pattern in args.pattern:
        regs = [registers(n, pattern) for n in netlists]
        if not regs[0] or not regs[1]:
            fail(f"{pattern} matches no register in {'the first' if not regs[0] else 'the second'} netlist")
        names = sorted(set(regs[0]) & set(regs[1]))
        if set(regs[0]) != set(regs[1]):
            print(f"{pattern}: registers in one netlist only: {sorted(set(regs[0]) ^ set(regs[1]))[:8]}")
        groups = collections.defaultdict(list)
        for name in names:
            groups[group_of(name)].append(name)
        for group, members in sorted(groups.items()):
            line = [f"{group} ({len(members)} bits):"]
            same = 0
            for name in members:
                if cone_signature(netlists[0], regs[0][name], memos[0]) == cone_signature(netlists[1], regs[1][name], memos[1]):
                    same += 1
            for label, netlist, reg in (("first", netlists[0], regs[0]), ("second", netlists[1], regs[1])):
                cells, leaves = netlist.cone([reg[name] for name in members])
                masters = collections.Counter(netlist.instances[k][0].replace("sg13g2_", "") for k in cells)
                top = ", ".join(f"{m} {c}" for m, c in masters.most_common(4))
                line.append(f"  {label}: {len(cells)} cells from {len(leaves)} leaves ({top})")
            line.append(f"  same circuit: {same} of {len(members)} bits")
            print("\n".join(line))


if __name__ == "__main__":
    main()
