#!/usr/bin/env python3
# ECO 2 connection plan

import argparse
import csv
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_plan import FANOUT_LIMIT, Netlist, copies, read_def, read_liberty, read_netlist, write_strobe  # noqa: E402

PATTERNS = 4096
CLOCK_GATE = "sg13g2_slgcp_1"
# A change net longer than this gets the island's buf_4
LONG_NET_UM = 150.0


def fail(message):
    sys.exit(f"eco2 plan: {message}")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    places, ports = read_def(args.def_file)
    netlist = Netlist(library, read_netlist(args.netlist), places)
    final = any(net.startswith("u_cal.sum_i_5[") for net in netlist.driver)
    revision = "final" if final else "base"
    print(f"eco2 plan: {args.netlist}: {len(netlist.instances)} instances, {revision} revision")
    tcl = [f"# ECO 2 connections for the {revision} revision, written by flow/eco2_plan.py",
           f"set eco2_revision {revision}"]

    def free(label, net):
        if netlist.fanout(net) >= FANOUT_LIMIT:
            fail(f"{label} {net} has no free load ({netlist.fanout(net)} loads)")
        return net

    # Frame start: the enable of the frame gate, which loads the frame's zone
    gate = netlist.cell("u_cal.u_frame_gate.u_cell")
    if gate[0] != CLOCK_GATE:
        fail(f"u_cal.u_frame_gate.u_cell is a {gate[0]}")
    start = free("frame start", gate[2]["GATE"])
    print(f"eco2 plan: frame start: {start} ({netlist.fanout(start)} loads)")

    # Zone bits 6 and 5 as the zone flops load them
    zone = []
    for bit in (6, 5):
        flop = netlist.cell(f"u_cal.elem_zone[{bit}]$_DFF_P_")
        if gate[2]["GCLK"] not in flop[2]["CLK"]:
            fail(f"elem_zone[{bit}] is not clocked by the frame gate")
        zone.append(free(f"zone bit {bit}", flop[2]["D"]))
        print(f"eco2 plan: zone bit {bit}: {zone[-1]} ({netlist.fanout(zone[-1])} loads)")
    tcl.append(f"set eco2_start {start}")
    tcl.append(f"set eco2_zone {{{' '.join(zone)}}}")

    # STATUS write strobe: one or two existing nets whose AND clears bits 1 and 2 alike with their write data bits
    flags = {f"u_ahb.u_registers.{name}": f"u_ahb.u_bridge.access_data[{bit}]"
             for bit, name in ((1, "status_frame_error"), (2, "status_calibration_saturation"))}
    near = netlist.place(netlist.index["u_ahb.u_registers.status_frame_error$_DFFE_PP0P_"])
    strobe, implied, inputs = write_strobe(netlist, library, flags, (1, 2), near)
    if not strobe:
        fail(f"no one or two nets make the STATUS write strobe ({implied} nets implied, {inputs} registers read)")
    print(f"eco2 plan: STATUS write strobe: {' '.join(strobe)} "
          f"({', '.join(str(netlist.fanout(net)) for net in strobe)} loads, of {implied} nets that it implies)")

    # STATUS read decode: at most three existing nets whose AND selects the register file's index 1,
    # found over all 2,048 access addresses
    read_flop = netlist.cell("u_ahb.u_bridge.read_data[3]$_DFF_P_")
    read_place = netlist.place(netlist.index[read_flop[1]])
    address = [f"u_ahb.u_bridge.access_address[{b}]" for b in range(11)]
    region, front = set(address), list(address)
    while front:
        net = front.pop()
        for k, pin in netlist.loads.get(net, []):
            cell, name, pins = netlist.instances[k]
            if netlist.sequential(k):
                continue
            for output in library[cell]["outputs"]:
                if pins.get(output) and pins[output] not in region:
                    region.add(pins[output])
                    front.append(pins[output])
    decoders = [net for net in region if net not in address and net in netlist.driver
                and netlist.cone([net])[1] <= set(address)]
    cells = netlist.cone(decoders)[0]
    count = 1 << 11
    every = (1 << count) - 1
    values = {a: sum(1 << t for t in range(count) if (t >> b) & 1) for b, a in enumerate(address)}
    netlist.simulate(cells, values, every)
    a = [values[net] for net in address]
    status_read = ~a[10] & ~(~a[9] & a[8]) & ~a[2] & ~a[1] & a[0] & every
    implied = sorted((distance(netlist.net_place(net) or read_place, read_place), net) for net in decoders
                     if values[net] & status_read == status_read and values[net] != every
                     and netlist.fanout(net) < FANOUT_LIMIT)
    choice = None
    for size in (1, 2, 3):
        for group in itertools.combinations([net for d, net in implied[:60]], size):
            product = every
            for net in group:
                product &= values[net]
            if product == status_read:
                choice = group
                break
        if choice:
            break
    if not choice:
        fail("no three nets decode the STATUS read")
    print(f"eco2 plan: STATUS read decode: {' '.join(choice)} (of {len(implied)} nets that the read implies)")

    # The mux that merges the flag equals the RTL's OR only if the old bit 3 is 0 wherever the decode selects STATUS,
    # and only if the read data flop holds by no loop of its own
    old_bit = read_flop[2]["D"]
    cells, leaves = netlist.cone([old_bit] + list(choice))
    if read_flop[2]["Q"] in leaves:
        fail(f"{read_flop[1]} feeds its own data input, so a mux at its D would break its hold")
    rng = random.Random(4)
    values = netlist.simulate(cells, {leaf: rng.getrandbits(PATTERNS) for leaf in leaves}, (1 << PATTERNS) - 1)
    select = (1 << PATTERNS) - 1
    for net in choice:
        select &= values[net]
    if not select:
        fail("the random patterns never select the STATUS read")
    if values[old_bit] & select:
        fail(f"the old bit 3 ({old_bit}) is 1 in a STATUS read")
    print(f"eco2 plan: old bit 3 {old_bit} is 0 in all {bin(select).count('1')} patterns that read STATUS")
    tcl.append(f"set eco2_read_decode {{{' '.join(choice)}}}")
    tcl.append(f"set eco2_read_flop {{{read_flop[1]}}}")
    tcl.append(f"set eco2_read_data_3 {read_flop[2]['D']}")

    # Islands of the clk domain: for each part of the change the unused island whose longest stub is shortest;
    # a stub runs from the island to the nearest pin of the tapped net, or of the nearest copy where any copy serves
    islands = {}
    with open(args.spares) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            if row["clock"] == "clk":
                islands[row["island"]] = (float(row["x_um"]) + 13.44, float(row["y_um"]) + 3.78)
    if not islands:
        fail(f"no clk islands in {args.spares}")

    def pin_places(net):
        return [p for p in (netlist.place(k) for k, pin in netlist.loads.get(net, []) + [netlist.driver[net]]) if p]

    def stub(nets, place):
        return min(distance(pin, place) for net in nets for pin in pin_places(net))

    data_3_copies = [copy for copy in copies(netlist, "u_ahb.u_bridge.access_data[3]") if netlist.fanout(copy) < FANOUT_LIMIT]
    roles = (("set", [("frame start", [start]), ("zone bit 6", [zone[0]]), ("zone bit 5", [zone[1]])]),
             ("flag", [("write strobe", [net]) for net in strobe] + [("write data bit 3", data_3_copies)]),
             ("read", [("read data bit 3", [read_flop[2]["D"]])] + [("read decode", [net]) for net in choice]))
    chosen = {}
    for role, taps in roles:
        ranked = sorted((max(stub(nets, place) for label, nets in taps), name) for name, place in islands.items()
                        if name not in chosen.values())
        longest, name = ranked[0]
        chosen[role] = name
        print(f"eco2 plan: {role} island {name} at ({islands[name][0]:.1f}, {islands[name][1]:.1f}), longest stub {longest:.0f} um")
        tcl.append(f"set eco2_island_{role} {name}")
        for label, nets in taps:
            print(f"eco2 plan:   stub of {label}: {stub(nets, islands[name]):.0f} um")

    # The flag's flop must be reset by the tree that resets the other STATUS bits
    def reset_root(net):
        for depth in range(64):
            driver = netlist.driver.get(net)
            if driver is None:
                return net
            cell, name, pins = netlist.instances[driver[0]]
            if not cell.startswith("sg13g2_buf"):
                return net
            net = pins["A"]
        return net

    flag_flop = netlist.cell(f"{chosen['flag']}_flop")
    status_flop = netlist.cell("u_ahb.u_registers.status_frame_error$_DFFE_PP0P_")
    roots = {reset_root(flag_flop[2]["RESET_B"]), reset_root(status_flop[2]["RESET_B"])}
    if len(roots) != 1:
        fail(f"{flag_flop[1]} and the STATUS flops are reset by different trees: {roots}")
    print(f"eco2 plan: {flag_flop[1]} is reset from {roots.pop()}, as the STATUS flops are")

    # Write data bit 3 from its copy nearest the flag's island
    data_3 = min(data_3_copies, key=lambda net: stub([net], islands[chosen["flag"]]))
    print(f"eco2 plan: write data bit 3: {data_3} ({netlist.fanout(data_3)} loads)")
    tcl.append(f"set eco2_strobe {{{' '.join(strobe)}}}")
    tcl.append(f"set eco2_write_data_3 {data_3}")
    set_to_flag = distance(islands[chosen["set"]], islands[chosen["flag"]])
    flag_to_read = distance(islands[chosen["flag"]], islands[chosen["read"]])
    print(f"eco2 plan: change net set_n {set_to_flag:.0f} um, flag to read merge {flag_to_read:.0f} um")
    tcl.append(f"set eco2_buffer_set {int(set_to_flag > LONG_NET_UM)}")
    tcl.append(f"set eco2_buffer_flag {int(flag_to_read > LONG_NET_UM)}")

    with open(args.out, "w") as sink:
        sink.write("\n".join(tcl) + "\n")
    print(f"eco2 plan: wrote {args.out}")


if __name__ == "__main__":
    main()
