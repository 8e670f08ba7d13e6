#!/usr/bin/env python3
# ECO 1 connection plan

import argparse
import csv
import itertools
import random
import re
import sys

PATTERNS = 4096
FANOUT_LIMIT = 8
CLOCK_GATE = "sg13g2_slgcp_1"
REPEATERS = {"sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16",
             "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"}
INVERTERS = {"sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16"}


def fail(message):
    sys.exit(f"eco1 plan: {message}")


# Read the cells' pins and functions
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        inputs, outputs = [], {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth, end = 1, pin.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(body[end], 0)
                end += 1
            pin_body = body[pin.end():end]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        cells[match.group(1)] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}
    return cells


# Read the flat netlist
def read_netlist(path):
    text = open(path).read()
    instances = []
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for connection in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)', match.group(3)):
            net = connection.group(2)
            pins[connection.group(1)] = net.strip().lstrip("\\") if net else None
        instances.append((cell, match.group(2).lstrip("\\"), pins))
    return instances


# Read the placement
def read_def(path):
    text = open(path).read()
    places = {}
    for match in re.finditer(r'^\s*- (\S+) (\w+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    ports = {}
    for match in re.finditer(r'^\s*- (\S+) \+ NET \S+ \+ DIRECTION \w+.*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text, re.M | re.S):
        ports[match.group(1)] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return places, ports


class Netlist:
    def __init__(self, library, instances, places):
        self.library = library
        self.instances = instances
        self.places = places
        self.index = {name: k for k, (cell, name, pins) in enumerate(instances)}
        self.driver = {}
        self.loads = {}
        for k, (cell, name, pins) in enumerate(instances):
            info = library.get(cell)
            for pin, net in pins.items():
                if net is None:
                    continue
                if info and pin in info["outputs"]:
                    self.driver[net] = (k, pin)
                else:
                    self.loads.setdefault(net, []).append((k, pin))

    def cell(self, name):
        if name not in self.index:
            fail(f"no instance {name}")
        return self.instances[self.index[name]]

    def sequential(self, k):
        info = self.library.get(self.instances[k][0])
        return info is None or info["sequential"]

    def fanout(self, net):
        return len(self.loads.get(net, []))

    def place(self, k):
        return self.places.get(self.instances[k][1])

    def net_place(self, net):
        points = []
        if net in self.driver:
            points.append(self.place(self.driver[net][0]))
        points += [self.place(k) for k, pin in self.loads.get(net, [])]
        points = [p for p in points if p]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Combinational cells behind the nets, and the register outputs and ports where the cone starts
    def cone(self, nets):
        cells, leaves, seen = [], set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or self.sequential(driver[0]):
                leaves.add(net)
                continue
            cells.append(driver[0])
            cell, name, pins = self.instances[driver[0]]
            stack += [pins[p] for p in self.library[cell]["inputs"] if pins.get(p)]
        return cells, leaves

    # Evaluate the cells bit-parallel, one pattern a bit
    def simulate(self, cells, values, mask):
        order, done = [], set()
        member = set(cells)
        for start in cells:
            stack = [(start, False)]
            while stack:
                k, expanded = stack.pop()
                if k in done:
                    continue
                if expanded:
                    done.add(k)
                    order.append(k)
                    continue
                stack.append((k, True))
                cell, name, pins = self.instances[k]
                for pin in self.library[cell]["inputs"]:
                    driver = self.driver.get(pins.get(pin))
                    if driver and driver[0] in member and driver[0] not in done:
                        stack.append((driver[0], False))
        for k in order:
            cell, name, pins = self.instances[k]
            info = self.library[cell]
            scope = {pin: values.get(pins.get(pin), 0) for pin in info["inputs"]}
            for pin, function in info["outputs"].items():
                if pins.get(pin) and function:
                    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    values[pins[pin]] = eval(expression, {}, scope) & mask
        return values


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def bus_values(leaves, words):
    """Bit-parallel leaf values from a list of {bus: integer} patterns"""
    values = {leaf: 0 for leaf in leaves}
    for t, word in enumerate(words):
        for leaf in leaves:
            match = re.match(r"(.*)\[(\d+)\]$", leaf)
            if match and match.group(1) in word and (word[match.group(1)] >> int(match.group(2))) & 1:
                values[leaf] |= 1 << t
    return values


# Saturation flags of the rounding stage, from realistic and bound-hugging operands
def saturation_patterns(final, count):
    rng = random.Random(1)
    words, flags = [], {"pos_i": 0, "neg_i": 0, "pos_q": 0, "neg_q": 0}
    for t in range(count):
        x = {"i": rng.randint(-2048, 2047), "q": rng.randint(-2048, 2047)}
        gain_real = rng.randint(-32768, 32767)
        gain_quad = rng.randint(-32768, 32767)
        if t % 2:
            target = rng.choice([1, -1]) * ((1 << 25) + rng.randint(-3000, 3000))
            gain_real = max(-32768, min(32767, target // (x["i"] or 1)))
        word, rounded = {}, {}
        if final:
            products = {"i": x["i"] * gain_real - x["q"] * gain_quad, "q": x["i"] * gain_quad + x["q"] * gain_real}
            for channel, value in products.items():
                word[f"u_cal.sum_{channel}_5"] = value & ((1 << 29) - 1)
                rounded[channel] = (value + 512) >> 10
        else:
            for channel in "iq":
                low = x[channel] * (gain_real & 0xFF)
                high = x[channel] * signed(gain_real >> 8, 8)
                word[f"u_cal.{channel}_low_4"] = low & 0xFFFFF
                word[f"u_cal.{channel}_high_4"] = high & 0xFFFFF
                rounded[channel] = (low + (high << 8) + 512) >> 10
        for channel in "iq":
            if rounded[channel] > 32767:
                flags[f"pos_{channel}"] |= 1 << t
            if rounded[channel] < -32768:
                flags[f"neg_{channel}"] |= 1 << t
        words.append(word)
    return words, flags


# A register output or one of its buffered copies, nearest to a point and with a free load
def copies(netlist, net):
    found, front = [], [net]
    while front:
        net = front.pop()
        found.append(net)
        for k, pin in netlist.loads.get(net, []):
            cell, name, pins = netlist.instances[k]
            if cell in REPEATERS:
                front.append(pins["X"])
    return found


# Existing nets whose AND is the STATUS write strobe that clears each flag flop, at most the largest of sizes,
# found over every value of the bridge registers that the flops' next states read; None where no group serves
def write_strobe(netlist, library, flags, sizes, near=None):
    bridge = ("u_ahb.u_bridge.state", "u_ahb.u_bridge.access_write", "u_ahb.u_bridge.access_address")
    cones = {flag: netlist.cone([netlist.cell(f"{flag}$_DFFE_PP0P_")[2]["D"]]) for flag in flags}
    inputs = sorted({leaf for cells, leaves in cones.values() for leaf in leaves if leaf.startswith(bridge)})
    if not inputs or len(inputs) > 16:
        return None, 0, len(inputs)
    region, front = set(inputs), list(inputs)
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
    candidates = sorted(net for net in region if net not in inputs and net in netlist.driver
                        and netlist.cone([net])[1] <= set(inputs))
    count = 1 << len(inputs)
    every = (1 << count) - 1
    strobe_function = None
    for flag, data in flags.items():
        cells, leaves = cones[flag]
        values = {leaf: 0 for leaf in leaves}
        values.update({leaf: sum(1 << t for t in range(count) if (t >> b) & 1) for b, leaf in enumerate(inputs)})
        values[flag] = every
        values[data] = every
        netlist.simulate(cells, values, every)
        clears = ~values[netlist.cell(f"{flag}$_DFFE_PP0P_")[2]["D"]] & every
        if strobe_function is not None and clears != strobe_function:
            return None, 0, len(inputs)
        strobe_function = clears
    if not strobe_function:
        return None, 0, len(inputs)
    values = {leaf: sum(1 << t for t in range(count) if (t >> b) & 1) for b, leaf in enumerate(inputs)}
    netlist.simulate(netlist.cone(candidates)[0], values, every)
    implied = []
    for net in candidates:
        if values[net] & strobe_function == strobe_function and values[net] != every \
                and netlist.fanout(net) < FANOUT_LIMIT:
            place = (netlist.net_place(net) or near) if near else None
            implied.append((abs(place[0] - near[0]) + abs(place[1] - near[1]) if near else 0, net))
    implied.sort()
    for size in sizes:
        for group in itertools.combinations([net for distance, net in implied[:60]], size):
            product = every
            for net in group:
                product &= values[net]
            if product == strobe_function:
                return list(group), len(implied), len(inputs)
    return None, len(implied), len(inputs)


class Finder:
    def __init__(self, netlist, cells, leaves, values, mask):
        self.netlist = netlist
        self.values = values
        self.mask = mask
        self.nets = [n for n in values if n not in leaves or netlist.driver.get(n)]

    # Nets that carry a function, true or inverted, nearest to a point and with a free load
    def find(self, label, function, near, polarity=None, prefer=None):
        found = []
        for net in self.nets:
            value = self.values[net]
            for sense, wanted in (("true", function), ("inverted", ~function & self.mask)):
                if value == wanted and polarity in (None, sense) and self.netlist.fanout(net) < FANOUT_LIMIT:
                    place = self.netlist.net_place(net) or near
                    found.append((sense != prefer, abs(place[0] - near[0]) + abs(place[1] - near[1]), net, sense))
        if not found:
            fail(f"no net carries {label}{' (' + polarity + ')' if polarity else ''} with a free load")
        found.sort()
        other, distance, net, sense = found[0]
        print(f"eco1 plan: {label}: {net} ({sense}, {self.netlist.fanout(net)} loads, "
              f"{len(found)} candidates)")
        return net, sense


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    places, ports = read_def(args.def_file)
    netlist = Netlist(library, read_netlist(args.netlist), places)
    final = any(net.startswith("u_cal.sum_i_5[") for net in netlist.driver)
    revision = "final" if final else "base"
    print(f"eco1 plan: {args.netlist}: {len(netlist.instances)} instances, {revision} revision")
    mask = (1 << PATTERNS) - 1
    tcl = [f"# ECO 1 connections for the {revision} revision, written by flow/eco1_plan.py",
           f"set eco1_revision {revision}"]

    # Saturation flags of the rounding stage
    stage = 6 if final else 5
    ends = [netlist.cell(f"u_cal.product_{c}_{stage}[{b}]$_DFF_P_")[2]["D"] for c in "iq" for b in range(16)]
    cells, leaves = netlist.cone(ends)
    words, flags = saturation_patterns(final, PATTERNS)
    values = netlist.simulate(cells, bus_values(leaves, words), mask)
    for name, value in flags.items():
        share = bin(value).count("1")
        if share < PATTERNS // 20:
            fail(f"the patterns saturate {name} only {share} times")
    finder = Finder(netlist, cells, leaves, values, mask)
    product_place = netlist.place(netlist.index[f"u_cal.product_i_{stage}[15]$_DFF_P_"])
    saturation = {}
    for name, value in flags.items():
        saturation[name] = finder.find(f"saturation {name}", value, product_place, prefer="inverted")
    for name, (net, sense) in saturation.items():
        tcl.append(f"set eco1_saturation_{name} {{{net} {sense}}}")

    # Stage enable: the rounding stage's clock gate enable
    gate = netlist.cell(f"u_cal.u_stage_gate_{stage}.u_cell")
    if gate[0] != CLOCK_GATE:
        fail(f"u_cal.u_stage_gate_{stage}.u_cell is a {gate[0]}")
    enable = gate[2]["GATE"]
    if netlist.fanout(enable) >= FANOUT_LIMIT:
        fail(f"stage enable {enable} has no free load")
    print(f"eco1 plan: stage enable: {enable}")
    tcl.append(f"set eco1_stage_enable {enable}")

    # STATUS write strobe: at most three existing nets whose AND, with write data bit 1, clears the frame_error bit
    flag = "u_ahb.u_registers.status_frame_error"
    flop = netlist.cell(flag + "$_DFFE_PP0P_")
    register_place = netlist.place(netlist.index[flop[1]])
    strobe, implied, inputs = write_strobe(netlist, library, {flag: "u_ahb.u_bridge.access_data[1]"}, (1, 2, 3),
                                           register_place)
    if not strobe:
        fail(f"no three nets make the STATUS write strobe ({implied} nets implied, {inputs} registers read)")

    def nearest_copy(label, net, near):
        ranked = []
        for copy in copies(netlist, net):
            place = netlist.net_place(copy)
            if place and netlist.fanout(copy) < FANOUT_LIMIT:
                ranked.append((abs(place[0] - near[0]) + abs(place[1] - near[1]), copy))
        if not ranked:
            fail(f"no copy of {net} with a free load")
        ranked.sort()
        print(f"eco1 plan: {label}: {ranked[0][1]} ({netlist.fanout(ranked[0][1])} loads)")
        return ranked[0][1]

    data_2 = nearest_copy("write data bit 2", "u_ahb.u_bridge.access_data[2]", register_place)
    print(f"eco1 plan: clear strobe {' '.join(strobe)} (of {implied} nets that the strobe implies, "
          f"over {inputs} registers)")
    tcl.append(f"set eco1_clear_strobe {{{' '.join(strobe)}}}")
    tcl.append(f"set eco1_write_data_2 {data_2}")

    # STATUS read decode: at most three existing nets whose AND selects the register file's index 1,
    # found over all 2,048 access addresses
    read_flop = netlist.cell("u_ahb.u_bridge.read_data[2]$_DFF_P_")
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
    cells, leaves = netlist.cone(region)
    decoders = [net for net in region if net not in address and net in netlist.driver
                and netlist.cone([net])[1] <= set(address)]
    cells = netlist.cone(decoders)[0]
    count = 1 << 11
    every = (1 << count) - 1
    values = {a: sum(1 << t for t in range(count) if (t >> b) & 1) for b, a in enumerate(address)}
    netlist.simulate(cells, values, every)
    a = [values[net] for net in address]
    status_read = ~a[10] & ~(~a[9] & a[8]) & ~a[2] & ~a[1] & a[0] & every
    implied = []
    for net in decoders:
        if values[net] & status_read == status_read and values[net] != every and netlist.fanout(net) < FANOUT_LIMIT:
            place = netlist.net_place(net) or read_place
            implied.append((abs(place[0] - read_place[0]) + abs(place[1] - read_place[1]), net))
    implied.sort()
    choice = None
    for size in (1, 2, 3):
        for group in itertools.combinations([net for distance, net in implied[:60]], size):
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
    print(f"eco1 plan: STATUS read decode: {' '.join(choice)} (of {len(implied)} nets that the read implies)")
    tcl.append(f"set eco1_read_decode {{{' '.join(choice)}}}")
    tcl.append(f"set eco1_read_flop {{{read_flop[1]}}}")
    tcl.append(f"set eco1_read_data_2 {read_flop[2]['D']}")

    # Clock leaf, reset and scan enable nearest to the new register
    anchor = product_place

    def trace_to_port(net, port):
        seen = 0
        while net != port and seen < 64:
            driver = netlist.driver.get(net)
            if driver is None:
                return False
            cell, name, pins = netlist.instances[driver[0]]
            if cell == CLOCK_GATE or not (cell.startswith("sg13g2_buf") or cell in INVERTERS):
                return False
            net = pins["A"]
            seen += 1
        return net == port

    def nearest(label, nets):
        ranked = []
        for net in nets:
            place = netlist.net_place(net)
            if place and netlist.fanout(net) < FANOUT_LIMIT:
                ranked.append((abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]), net))
        if not ranked:
            fail(f"no {label} net with a free load")
        ranked.sort()
        print(f"eco1 plan: {label}: {ranked[0][1]} ({netlist.fanout(ranked[0][1])} loads, "
              f"{ranked[0][0]:.0f} um from the rounding stage)")
        return ranked[0][1]

    leaf_nets = {pins["CLK"] for cell, name, pins in netlist.instances
                 if cell.startswith("sg13g2_sdfrbpq") and pins.get("CLK", "").startswith("clknet_leaf")}
    clock = nearest("clock leaf", [n for n in leaf_nets if trace_to_port(n, "clk")])
    tcl.append(f"set eco1_clock {clock}")

    reset_root = netlist.cell("u_reset_sync.u_sync.q$_DFF_PN0_")[2]["Q"]
    mux = [netlist.instances[k] for k, pin in netlist.loads[reset_root] if netlist.instances[k][0].startswith("sg13g2_mux2")]
    if len(mux) != 1:
        fail(f"{len(mux)} reset multiplexers behind {reset_root}")
    reset_nets, front = set(), [mux[0][2]["X"]]
    while front:
        net = front.pop()
        reset_nets.add(net)
        for k, pin in netlist.loads.get(net, []):
            cell, name, pins = netlist.instances[k]
            if cell.startswith("sg13g2_buf"):
                front.append(pins["X"])
    reset = nearest("reset", [n for n in reset_nets
                              if any(p == "RESET_B" for k, p in netlist.loads.get(n, []))])
    tcl.append(f"set eco1_reset {reset}")

    scan_nets, front = set(), ["scan_en"]
    while front:
        net = front.pop()
        scan_nets.add(net)
        for k, pin in netlist.loads.get(net, []):
            cell, name, pins = netlist.instances[k]
            if cell.startswith("sg13g2_buf"):
                front.append(pins["X"])
    scan_enable = nearest("scan enable", scan_nets)
    tcl.append(f"set eco1_scan_enable {scan_enable}")

    # Scan: the nearest clk chain takes the register after its nearest flop
    rows = list(csv.DictReader(open(args.chains), delimiter="\t"))
    chains = {}
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append(row["instance"].replace("\\", ""))
    clk_chains = [c for c in chains if c != 7]
    best = None
    for chain in clk_chains:
        for position, name in enumerate(chains[chain][:-1]):
            place = places[name]
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            if best is None or distance < best[0]:
                best = (distance, chain, position)
    distance, chain, position = best
    before, after = chains[chain][position], chains[chain][position + 1]
    if netlist.cell(after)[2]["SCD"] != netlist.cell(before)[2]["Q"]:
        fail(f"{after} does not follow {before} in chain {chain}")
    print(f"eco1 plan: chain {chain} takes the register between {before} and {after} ({distance:.0f} um)")
    tcl.append(f"set eco1_scan_after {{{before}}}")
    tcl.append(f"set eco1_scan_before {{{after}}}")
    new_register = "u_ahb.u_registers.status_calibration_saturation$_DFFE_PP0P_"
    chains[chain].insert(position + 1, new_register)

    # Keep the clk chains within one flop: a chain that grows past the rest hands its last flop to the shortest
    lengths = {c: len(chains[c]) for c in clk_chains}
    shortest = min(clk_chains, key=lambda c: (lengths[c], c))
    moves = []
    if lengths[chain] - lengths[shortest] > 1:
        moved = chains[chain].pop()
        last = chains[chain][-1]
        head = chains[shortest][0]
        if netlist.cell(moved)[2]["SCD"] != netlist.cell(last)[2]["Q"]:
            fail(f"{moved} does not follow {last} in chain {chain}")
        chains[shortest].insert(0, moved)
        print(f"eco1 plan: chain {chain} hands its last flop {moved} to the head of chain {shortest}")

        # The chain's output path starts at the load of the moved flop that leads to its scan_out port
        net = f"scan_out[{chain}]"
        while netlist.driver.get(net) and netlist.instances[netlist.driver[net][0]][0].startswith("sg13g2_buf"):
            first = netlist.driver[net][0]
            net = netlist.instances[first][2]["A"]
        moved_q = netlist.cell(moved)[2]["Q"]
        if net != moved_q:
            fail(f"scan_out[{chain}] is not reached from {moved} through buffers")
        output_path = netlist.instances[first][1]
        print(f"eco1 plan: chain {chain} leaves through {output_path}")
        moves = [moved, last, head, output_path]
    tcl.append(f"set eco1_scan_move {{{' '.join('{' + m + '}' for m in moves)}}}")
    for c in sorted(chains):
        print(f"eco1 plan: chain {c}: {len(chains[c])} flops")
    longest = max(len(chains[c]) for c in clk_chains)
    if longest - min(len(chains[c]) for c in clk_chains) > 1:
        fail("the clk chains differ by more than one flop")

    with open(args.chains_out, "w") as sink:
        sink.write("chain\tposition\tinstance\n")
        for c in sorted(chains):
            for position, name in enumerate(chains[c]):
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                sink.write(f"{c}\t{position}\t{escaped}\n")

    with open(args.out, "w") as sink:
        sink.write("\n".join(tcl) + "\n")
    print(f"eco1 plan: wrote {args.out} and {args.chains_out}")


if __name__ == "__main__":
    main()
