#!/usr/bin/env python3
# Spare flop connections

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from eco1_plan import Netlist, read_liberty, read_netlist  # noqa: E402

REPEATERS = ("sg13g2_buf_", "sg13g2_inv_")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--gated", action="store_true", help="every spare flop must take its clock through a gate held shut")
    parser.add_argument("--gated-root", default="u_idle_gate.u_cell",
                        help="with --gated: the clock gate whose output clocks the gates of clk islands outside the bus zone")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    netlist = Netlist(library, read_netlist(args.netlist), {})
    with open(args.spares) as source:
        islands = list(csv.DictReader(source, delimiter="\t"))
    with open(args.chains) as source:
        chained = {row["instance"].replace("\\", "") for row in csv.DictReader(source, delimiter="\t")}
    if not islands:
        fail(f"no islands in {args.spares}")

    # Follow a net back through buffers, inverters and the clock tree's buffers to the net that starts it
    def root(net):
        for depth in range(64):
            driver = netlist.driver.get(net)
            if driver is None:
                return net
            cell, name, pins = netlist.instances[driver[0]]
            if not cell.startswith(REPEATERS):
                return net
            net = pins["A"]
        return net

    def driver_cell(net):
        driver = netlist.driver.get(net)
        return netlist.instances[driver[0]][0] if driver else "port"

    status = netlist.cell("u_ahb.u_registers.status_frame_error$_DFFE_PP0P_")[2]
    slave = [pins for cell, name, pins in netlist.instances if name.startswith("u_ahb.u_slave.") and "RESET_B" in pins]
    if not slave:
        fail("no slave flop with a reset")
    expected = {"clk": {"CLK": "clk", "RESET_B": root(status["RESET_B"])},
                "hclk": {"CLK": "hclk", "RESET_B": root(slave[0]["RESET_B"])}}
    print(f"spares: clk flops are reset from {expected['clk']['RESET_B']} ({driver_cell(expected['clk']['RESET_B'])}), "
          f"hclk flops from {expected['hclk']['RESET_B']}")
    if "tie" in driver_cell(expected["clk"]["RESET_B"]):
        fail("the STATUS flops' reset comes from a tie cell")

    # Every spare flop: clock, reset, scan enable, a tied data input unless a change uses it, and a chain place
    faults = 0
    for island in islands:
        name = f"{island['island']}_flop"
        pins = netlist.cell(name)[2]
        domain = island["clock"]
        found = {"CLK": root(pins["CLK"]), "RESET_B": root(pins["RESET_B"])}

        # A gated flop: the gate's clock, its scan enable and its enable on a tie-low cell
        gate = netlist.driver.get(found["CLK"])
        gate_cell, gate_name, gate_pins = netlist.instances[gate[0]] if gate else ("port", "", {})
        if gate_cell.startswith("sg13g2_slgcp_"):
            if not gate_name.startswith("spare_gate_"):
                faults += 1
                print(f"spares: {name} is clocked through {gate_name}, not a spare clock gate")
            if root(gate_pins["SCE"]) != "scan_en":
                faults += 1
                print(f"spares: {gate_name} SCE comes from {root(gate_pins['SCE'])}, not scan_en")
            # The gate is held shut by its hold flop, which reloads a tied-low input on the gated clock
            hold = netlist.driver.get(gate_pins["GATE"])
            hold_cell, hold_name, hold_pins = netlist.instances[hold[0]] if hold else ("port", "", {})
            if hold_name == f"{gate_name.rsplit('_', 1)[0]}_hold" and hold_cell.startswith("sg13g2_sdfrbpq"):
                if not driver_cell(hold_pins["D"]).startswith("sg13g2_tielo"):
                    faults += 1
                    print(f"spares: {hold_name} D is on {hold_pins['D']} ({driver_cell(hold_pins['D'])}), not a tie-low cell")
                if root(hold_pins["CLK"]) != root(gate_pins["GCLK"]):
                    faults += 1
                    print(f"spares: {hold_name} is clocked from {root(hold_pins['CLK'])}, not from its gate's output")
                if root(hold_pins["RESET_B"]) != expected[domain]["RESET_B"]:
                    faults += 1
                    print(f"spares: {hold_name} RESET_B comes from {root(hold_pins['RESET_B'])}, not {expected[domain]['RESET_B']}")
            elif driver_cell(gate_pins["GATE"]).startswith("sg13g2_tiehi"):
                print(f"spares: {gate_name} GATE is on {gate_pins['GATE']} (tie-high), opened by a change")
            else:
                faults += 1
                print(f"spares: {gate_name} GATE is on {gate_pins['GATE']} ({hold_name or 'port'}), neither its hold flop nor a tie-high cell")
            found["CLK"] = root(gate_pins["CLK"])
            if args.gated and domain == "clk" and island["zone"] != "bus":
                branch = netlist.driver.get(found["CLK"])
                branch_name = netlist.instances[branch[0]][1] if branch else "port"
                if branch_name != args.gated_root:
                    faults += 1
                    print(f"spares: {gate_name} takes its clock from {found['CLK']} ({branch_name}), not from {args.gated_root}")
                found["CLK"] = "clk"
        elif args.gated:
            faults += 1
            print(f"spares: {name} CLK comes from {found['CLK']} ({driver_cell(found['CLK'])}), not through a spare clock gate")
        for pin, net in expected[domain].items():
            if found[pin] != net:
                faults += 1
                print(f"spares: {name} {pin} comes from {found[pin]} ({driver_cell(found[pin])}), not {net}")
        if root(pins["SCE"]) != "scan_en":
            faults += 1
            print(f"spares: {name} SCE comes from {root(pins['SCE'])}, not scan_en")
        if name not in chained:
            faults += 1
            print(f"spares: {name} is in no scan chain")
        if not driver_cell(pins["D"]).startswith("sg13g2_tielo"):
            print(f"spares: {name} D is on {pins['D']} ({driver_cell(pins['D'])}), used by a change")
    print(f"spares: {len(islands)} spare flops, {faults} faults")
    if faults:
        fail(f"{faults} spare flop connections are wrong")
    print("Spare flop check passed")


if __name__ == "__main__":
    main()
