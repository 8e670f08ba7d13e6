#!/usr/bin/env python3
# ECO 2 reference netlist

import argparse
import itertools
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_plan import Netlist, read_liberty, read_netlist, write_strobe  # noqa: E402

PATTERNS = 4096
CLOCK_GATE = "sg13g2_slgcp_1"
FLAG = "u_ahb.u_registers.status_unfocused_frame"


def fail(message):
    sys.exit(f"eco2 logical: {message}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True, help="the grade's synthesized netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    text = open(args.netlist).read()
    netlist = Netlist(library, read_netlist(args.netlist), {})
    if any(name.startswith(FLAG) for cell, name, pins in netlist.instances):
        fail(f"{args.netlist} already holds {FLAG}")
    print(f"eco2 logical: {args.netlist}: {len(netlist.instances)} instances")

    # Frame start and zone bits 6 and 5
    gate = netlist.cell("u_cal.u_frame_gate.u_cell")
    if gate[0] != CLOCK_GATE:
        fail(f"u_cal.u_frame_gate.u_cell is a {gate[0]}")
    start = gate[2]["GATE"]
    zone = []
    for bit in (6, 5):
        flop = netlist.cell(f"u_cal.elem_zone[{bit}]$_DFF_P_")
        if flop[2]["CLK"] != gate[2]["GCLK"]:
            fail(f"elem_zone[{bit}] is not clocked by the frame gate")
        zone.append(flop[2]["D"])

    # STATUS write strobe: one or two existing nets whose AND clears bits 1 and 2 alike with their write data bits
    flags = {f"u_ahb.u_registers.{name}": f"u_ahb.u_bridge.access_data[{bit}]"
             for bit, name in ((1, "status_frame_error"), (2, "status_calibration_saturation"))}
    strobe, implied, inputs = write_strobe(netlist, library, flags, (1, 2))
    if not strobe:
        fail(f"no one or two nets make the STATUS write strobe ({implied} nets implied, {inputs} registers read)")
    status = {bit: netlist.cell(f"u_ahb.u_registers.{name}$_DFFE_PP0P_")
              for bit, name in ((1, "status_frame_error"), (2, "status_calibration_saturation"))}
    data_3 = "u_ahb.u_bridge.access_data[3]"
    driver = netlist.driver.get(data_3)
    if driver is None or netlist.instances[driver[0]][1] != "u_ahb.u_bridge.access_data[3]$_DFF_P_":
        fail(f"{data_3} is not the output of its register")

    # Clock and reset of the flag: those of the other STATUS flags
    clocks = {flop[2]["CLK"] for flop in status.values()}
    resets = {flop[2]["RESET_B"] for flop in status.values()}
    if len(clocks) != 1 or len(resets) != 1:
        fail(f"the STATUS flags have clocks {clocks} and resets {resets}")
    clock, reset = clocks.pop(), resets.pop()

    # STATUS read decode: at most three existing nets whose AND selects the register file's index 1,
    # over all 2,048 access addresses
    read_flop = netlist.cell("u_ahb.u_bridge.read_data[3]$_DFF_P_")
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
    decoders = sorted(net for net in region if net not in address and net in netlist.driver
                      and netlist.cone([net])[1] <= set(address))
    count = 1 << 11
    every = (1 << count) - 1
    values = {a: sum(1 << t for t in range(count) if (t >> b) & 1) for b, a in enumerate(address)}
    netlist.simulate(netlist.cone(decoders)[0], values, every)
    a = [values[net] for net in address]
    status_read = ~a[10] & ~(~a[9] & a[8]) & ~a[2] & ~a[1] & a[0] & every
    implied = sorted((bin(values[net]).count("1"), net) for net in decoders
                     if values[net] & status_read == status_read and values[net] != every)
    choice = None
    for size in (1, 2, 3):
        for group in itertools.combinations([net for ones, net in implied[:60]], size):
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

    # The mux equals the RTL's read only if the old bit 3 is 0 wherever the decode selects STATUS
    old_bit = read_flop[2]["D"]
    cells, leaves = netlist.cone([old_bit] + list(choice))
    rng = random.Random(4)
    values = netlist.simulate(cells, {leaf: rng.getrandbits(PATTERNS) for leaf in leaves}, (1 << PATTERNS) - 1)
    select = (1 << PATTERNS) - 1
    for net in choice:
        select &= values[net]
    if not select:
        fail("the random patterns never select the STATUS read")
    if values[old_bit] & select:
        fail(f"the old bit 3 ({old_bit}) is 1 in a STATUS read")

    for label, net in (("frame start", start), ("zone bit 6", zone[0]), ("zone bit 5", zone[1]),
                       ("STATUS write strobe", " ".join(strobe)), ("write data bit 3", data_3), ("clock", clock),
                       ("reset", reset), ("read data bit 3", old_bit)):
        print(f"eco2 logical: {label}: {net}")
    print(f"eco2 logical: STATUS read decode: {' '.join(choice)}")

    # Add the cells that the spare-cell change wires, as new cells
    cells = []
    if len(strobe) == 2:
        cells.append(("sg13g2_and2_1", "eco2_strobe_gate", {"A": strobe[0], "B": strobe[1], "X": "eco2_strobe"}))
    write = strobe[0] if len(strobe) == 1 else "eco2_strobe"
    cells += [("sg13g2_o21ai_1", "eco2_set_gate", {"A1": zone[0], "A2": zone[1], "B1": start, "Y": "eco2_set_n"}),
             ("sg13g2_nand2_1", "eco2_clear_gate", {"A": write, "B": data_3, "Y": "eco2_clear_n"}),
             ("sg13g2_nand2_1", "eco2_hold_gate", {"A": FLAG, "B": "eco2_clear_n", "Y": "eco2_hold_n"}),
             ("sg13g2_nand2_1", "eco2_next_gate", {"A": "eco2_set_n", "B": "eco2_hold_n", "Y": "eco2_next_state"}),
             ("sg13g2_dfrbpq_1", FLAG + "$_DFFE_PP0P_", {"Q": FLAG, "CLK": clock, "D": "eco2_next_state", "RESET_B": reset})]
    if len(choice) == 1:
        select = choice[0]
    else:
        cells.append((f"sg13g2_and{len(choice)}_1", "eco2_read_select_gate",
                      dict(zip("ABC", choice), X="eco2_read_select")))
        select = "eco2_read_select"
    cells.append(("sg13g2_mux2_1", "eco2_read_mux", {"A0": old_bit, "A1": FLAG, "S": select, "X": "eco2_read_word_3"}))
    new_nets = sorted({net for cell, name, pins in cells for net in pins.values() if net.startswith("eco2_")} | {FLAG})
    for cell, name, pins in cells:
        if cell not in library:
            fail(f"no cell {cell} in the library")
        if set(pins) != set(library[cell]["inputs"]) | set(library[cell]["outputs"]):
            fail(f"{cell}: pins {sorted(pins)} against {library[cell]['inputs']} {sorted(library[cell]['outputs'])}")

    # Move the read flop's data pin, then declare the nets and add the cells
    flop_name = re.escape(escaped(read_flop[1]))
    pattern = re.compile(r"(\n\s*\w+\s+" + flop_name + r"\s*\((?:(?!\);).)*?\.D\()" + re.escape(escaped(old_bit)) + r"(\s*\))", re.S)
    text, found = pattern.subn(r"\g<1>eco2_read_word_3\g<2>", text)
    if found != 1:
        fail(f"found {found} data pins of {read_flop[1]} on {old_bit}")
    if text.count("\nendmodule") != 1:
        fail(f"{args.netlist} holds {text.count(chr(10) + 'endmodule')} modules, not one")
    wires = "\n".join(["  // ECO 2 nets, added by flow/eco2_logical.py"] + [f"  wire {escaped(net)};" for net in new_nets])
    if "\n  wire " not in text:
        fail(f"{args.netlist} declares no wire")
    text = text.replace("\n  wire ", "\n" + wires + "\n  wire ", 1)
    lines = ["  // ECO 2 cells, added by flow/eco2_logical.py"]
    for cell, name, pins in cells:
        connections = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in pins.items())
        lines.append(f"  {cell} {escaped(name)} (\n{connections}\n  );")
    text = text.replace("\nendmodule", "\n" + "\n".join(lines) + "\nendmodule")
    header = "/* ECO 2 reference: written by flow/eco2_logical.py from the grade's synthesized netlist */\n"
    with open(args.out, "w") as sink:
        sink.write(header + text)
    print(f"eco2 logical: {len(cells)} cells and {len(new_nets)} nets added, {read_flop[1]}/D moved to eco2_read_word_3")
    print(f"eco2 logical: wrote {args.out}")


if __name__ == "__main__":
    main()
