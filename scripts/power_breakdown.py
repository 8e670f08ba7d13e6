#!/usr/bin/env python3
"""Streaming power of a layout by group and by unit, as reStructuredText tables.

Takes sign-off's per-instance power of the windowed run (power/instances.tsv of its output folder), and each
instance's group and unit from the project's own stream measurement of the same layout
(scripts/power_states.py, stream.instances.tsv), so that the tables add up to sign-off's power_mw.

    power_breakdown.py --signoff DIR --states DIR [--def DEF] [--period NS] [--macro-mw MW]

Groups: the clock network with its gates (buffers, inverters and clock gates reached from a clock port),
register internal power, combinational (logic with the registers' output nets), SRAMs, and leakage. With
--def it also gives each SRAM's share of clock edges without an access (A_MEN low), on which the wrapper
holds A_REN or A_WEN high, and the energy those edges draw at the typical corner (a rising A_CLK edge in
the kit's Liberty with A_MEN low: 0.3024 pJ with A_REN high, 0.5036 pJ with A_WEN high, none with both
low).
"""

import argparse
import json
import os
import re
import sys

IDLE_READ_PJ = 0.3024
IDLE_WRITE_PJ = 0.5036
UNITS = [("u_reset_sync", "Reset synchronizer"), ("u_cal", "Calibration input stage"), ("u_phase", "Phase generator"), ("u_premult", "Premultiplier"),
         ("u_row_fft", "Row transform"), ("u_col_fft", "Column transform"), ("u_corner_turn", "Corner turn"),
         ("u_beam_out", "Output stage"), ("u_ahb", "AHB-Lite registers"), ("spares", "Spare cells"), ("clock_tree", "Clock tree at the top"),
         ("top", "Other cells at the top")]
GROUPS = [("clock_network", "Clock network with its gates"), ("register_internal", "Register internal"),
          ("combinational", "Combinational, register outputs included"), ("sram", "SRAMs"), ("leakage", "Leakage")]


def fail(message):
    print(f"power-breakdown: FAIL: {message}")
    sys.exit(1)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    lines = open(path).read().splitlines()
    header = lines[0].split("\t")
    for column in columns:
        if column not in header:
            fail(f"{path} has no column {column}")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: a line that cannot be read: {line[:80]}")
        rows[fields[0]] = dict(zip(header, fields))
    return rows


OUTPUT_PINS = re.compile(r"^(X|Y|Q|Q_N|GCLK|L_HI|L_LO|A_DOUT\[\d+\])$")
NAMED_UNIT = re.compile(r"^(u_[a-z_0-9]+)[./]")


def read_nets(def_path):
    """Each net of a DEF: its driving instance and its loading instances."""
    nets = {}
    inside = False
    text = []
    for line in open(def_path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            entry = " ".join(text)
            text = []
            match = re.match(r"^\s*- (\S+)", entry)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            drivers, loads = [], []
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
                inst = inst.replace("\\", "")
                if inst == "PIN":
                    continue
                (drivers if OUTPUT_PINS.match(pin) else loads).append((inst, pin))
            nets[name] = (drivers, loads)
    if not nets:
        fail(f"{def_path} has no nets")
    return nets


def assign_units(names, nets):
    """A cell without a unit in its name takes the unit of the cells it drives (most of their count), else
    of the cells that drive it. A clock cell takes one unit only when every sink below it is of that unit."""
    unit = {}
    for name in names:
        match = NAMED_UNIT.match(name)
        if match:
            unit[name] = match.group(1)
        elif name.startswith("spare_"):
            unit[name] = "spares"
    loads_of = {}
    drivers_of = {}
    for net, (drivers, loads) in nets.items():
        for inst, _ in drivers:
            loads_of.setdefault(inst, set()).update(load for load, _ in loads)
        for inst, _ in loads:
            drivers_of.setdefault(inst, set()).update(driver for driver, _ in drivers)
    for links in (loads_of, drivers_of):
        changed = True
        while changed:
            changed = False
            for name in names:
                if name in unit:
                    continue
                votes = {}
                for other in links.get(name, ()):
                    if other in unit:
                        votes[unit[other]] = votes.get(unit[other], 0) + 1
                if votes:
                    unit[name] = max(sorted(votes), key=lambda key: votes[key])
                    changed = True
    return unit


def table(title, header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [title, "", rule, "  ".join(str(header[k]).ljust(widths[k]) for k in range(len(header))), rule]
    for row in rows:
        out.append("  ".join(str(row[k]).ljust(widths[k]) for k in range(len(row))))
    out.append(rule)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the windowed run")
    parser.add_argument("--states", required=True, help="power_states.py's folder of the same layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--period", type=float, default=0.0)
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="power that the configuration's [power] macro_mw adds to each SRAM, which the instance table leaves out")
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.signoff, "report.json")))
    total_mw = report["figures"]["power_mw"]
    signoff = read_table(os.path.join(args.signoff, "power", "instances.tsv"),
                         ["cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    own = read_table(os.path.join(args.states, "stream.instances.tsv"), ["group", "unit"])
    missing = [name for name in signoff if name not in own and float(signoff[name]["total_w"]) != 0.0]
    if missing:
        fail(f"{len(missing)} instances with power have no group, for example {missing[0]}")

    # Units by connectivity for cells that the flat synthesis or the repair named without one
    nets = read_nets(args.def_path)
    named = [name for name in signoff if name in own]
    logic = [name for name in named if own[name]["group"] != "clock"]
    unit_of = assign_units(logic, nets)
    clock = [name for name in named if own[name]["group"] == "clock"]
    clock_units = {}
    # Clock cells: every register or SRAM below them, by their own units
    loads_of = {}
    for net, (drivers, loads) in nets.items():
        for inst, _ in drivers:
            loads_of.setdefault(inst, []).extend(load for load, _ in loads)
    def sink_units(name, seen):
        found = set()
        for load in loads_of.get(name, ()):
            if load in seen:
                continue
            seen.add(load)
            if load in own and own[load]["group"] == "clock":
                found |= sink_units(load, seen)
            elif load in unit_of:
                found.add(unit_of[load])
            else:
                found.add("top")
        return found
    for name in clock:
        found = sink_units(name, {name})
        clock_units[name] = found.pop() if len(found) == 1 and NAMED_UNIT.match(next(iter(found)) + ".") else "clock_tree"
    unit_of.update(clock_units)

    groups = {key: 0.0 for key, _ in GROUPS}
    units = {key: {g: 0.0 for g, _ in GROUPS} for key, _ in UNITS}
    counts = {key: 0 for key, _ in UNITS}
    for name, row in signoff.items():
        if name not in own:
            continue
        group, unit = own[name]["group"], unit_of.get(name, "top")
        if unit not in units:
            fail(f"unit {unit} of {name} is not known")
        internal, switching, leakage = (float(row[k]) * 1000.0 for k in ("internal_w", "switching_w", "leakage_w"))
        share = {g: 0.0 for g, _ in GROUPS}
        share["leakage"] = leakage
        if group == "clock":
            share["clock_network"] = internal + switching
        elif group == "macro":
            share["sram"] = internal + switching + args.macro_mw
        elif group == "sequential":
            share["register_internal"] = internal
            share["combinational"] = switching
        else:
            share["combinational"] = internal + switching
        for key, value in share.items():
            groups[key] += value
            units[unit][key] += value
        if row["cell"] not in ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"):
            counts[unit] += 1
    # Registers by their clock: from a clock gate, or straight from the tree of a clock port
    driver_of = {}
    for net, (drivers, loads) in nets.items():
        for inst, pin in loads:
            if drivers:
                driver_of[(inst, pin)] = drivers[0][0]
    def clock_source(name):
        seen = set()
        while name not in seen:
            seen.add(name)
            cell = signoff.get(name, {}).get("cell", "")
            if "lgcp" in cell:
                return name
            pin = "CLK" if "lgcp" in cell or "df" in cell else "A"
            upstream = driver_of.get((name, pin))
            if upstream is None:
                return "free"
            name = upstream
        return "free"
    registers = {}
    under_gate = {}
    for name, row in signoff.items():
        if name in own and own[name]["group"] == "sequential":
            driver = driver_of.get((name, "CLK"))
            source = clock_source(driver) if driver else "free"
            if source != "free":
                under_gate[source] = under_gate.get(source, 0) + 1
                source = "gated"
            key = (unit_of.get(name, "top"), source)
            count, mw = registers.get(key, (0, 0.0))
            registers[key] = (count + 1, mw + float(row["internal_w"]) * 1000.0)

    added = sum(groups.values())
    if abs(added - total_mw) > 0.002 * total_mw:
        fail(f"the instances add up to {added:.3f} mW against sign-off's {total_mw:.3f}")

    print(f"Sign-off's power_mw {total_mw:.2f} (instances add up to {added:.2f})\n")
    rows = [[label, f"{groups[key]:.2f}", f"{100.0 * groups[key] / total_mw:.1f}"] for key, label in GROUPS]
    rows.append(["Total", f"{added:.2f}", "100.0"])
    print(table("By group", ["Group", "mW", "%"], rows))
    rows = []
    for key, label in UNITS:
        unit = units[key]
        unit_total = sum(unit.values())
        rows.append([label, counts[key], f"{unit_total:.2f}", f"{100.0 * unit_total / total_mw:.1f}",
                     f"{unit['clock_network']:.2f}", f"{unit['register_internal']:.2f}", f"{unit['combinational']:.2f}",
                     f"{unit['sram']:.2f}"])
    print(table("By unit", ["Unit", "Cells", "mW", "%", "Clock net", "Reg. int.", "Comb.", "SRAMs"], rows))

    # Clock gates: the share of clock edges that each passes, from its output net's activity
    activity = {}
    for line in open(os.path.join(args.states, "stream.activity.tsv")):
        fields = line.rstrip("\n").split("\t")
        activity[fields[0]] = (float(fields[1]), float(fields[2]))
    if "clk" not in activity or activity["clk"][0] <= 0.0:
        fail("the stream activity has no clk")
    clock_rate = activity["clk"][0]
    gate_nets = {}
    for net, (drivers, loads) in nets.items():
        for inst, pin in drivers:
            if pin == "GCLK":
                gate_nets[inst] = (net, loads)
    gates = {}
    for inst, (net, loads) in gate_nets.items():
        if net not in activity:
            fail(f"clock gate {inst}: its output net {net} has no activity")
        share = activity[net][0] / clock_rate
        key = unit_of.get(inst, NAMED_UNIT.match(inst).group(1) if NAMED_UNIT.match(inst) else "top")
        flops = under_gate.get(inst, 0)
        count, total, weighted, sinks = gates.get(key, (0, 0.0, 0.0, 0))
        gates[key] = (count + 1, total + share, weighted + share * flops, sinks + flops)
    rows = []
    for key, label in UNITS:
        if key not in gates:
            continue
        count, total, weighted, sinks = gates[key]
        rows.append([label, count, sinks, f"{total / count:.3f}", f"{weighted / max(sinks, 1):.3f}"])
    print(table("Clock gates in the window (share of clk edges passed)",
                ["Unit", "Gates", "Registers", "Mean share", "Share by register"], rows))

    # Buffers and inverters that the placement, tree and repair steps added, by their name
    added_cells = {}
    for name, row in signoff.items():
        match = re.match(r"^(rebuffer|fanout|load_slew|split|wire|max_cap|max_length|hold|input|output|clkload|place|delay)\d", name)
        if match:
            count, mw = added_cells.get(match.group(1), (0, 0.0))
            added_cells[match.group(1)] = (count + 1, mw + float(row["total_w"]) * 1000.0)
    rows = [[prefix, count, f"{mw:.2f}"] for prefix, (count, mw) in sorted(added_cells.items(), key=lambda item: -item[1][1])]
    print(table("Cells added in layout, by name", ["Name", "Cells", "mW"], rows))

    rows = []
    for key, label in UNITS:
        gated = registers.get((key, "gated"), (0, 0.0))
        free = registers.get((key, "free"), (0, 0.0))
        if gated[0] + free[0] == 0:
            continue
        rows.append([label, gated[0], f"{gated[1]:.2f}", free[0], f"{free[1]:.2f}"])
    print(table("Register internal power by clock source", ["Unit", "Gated", "mW", "Free-running", "mW"], rows))

    if args.period > 0.0:
        if args.period <= 0.0:
            fail("--def needs --period")
        pins = {}
        net = None
        for line in open(args.def_path):
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
            for inst, pin in re.findall(r"\( (\S+u_macro) (A_MEN|A_REN|A_WEN|A_CLK) \)", line):
                pins.setdefault(inst.replace("\\", ""), {})[pin] = net
            if line.startswith("END NETS"):
                break
        if len(pins) != 12:
            fail(f"found {len(pins)} SRAMs' pins in {args.def_path}, not 12")
        rows = []
        saving = 0.0
        for inst in sorted(pins):
            nets = pins[inst]
            if any(pin not in nets or nets[pin] not in activity for pin in ("A_MEN", "A_REN", "A_WEN")):
                fail(f"{inst}: an SRAM pin's net has no activity")
            men = activity[nets["A_MEN"]][1]
            ren = activity[nets["A_REN"]][1]
            wen = activity[nets["A_WEN"]][1]
            # The wrapper drives A_REN with the inverse of A_WEN, so every edge without an access draws the
            # energy of A_WEN high or of A_REN high; A_MEN is taken as independent of A_WEN
            idle = 1.0 - men
            mw = idle * (wen * IDLE_WRITE_PJ + (1.0 - wen) * IDLE_READ_PJ) / args.period
            saving += mw
            rows.append([inst, f"{men:.3f}", f"{wen:.3f}", f"{ren:.3f}", f"{idle:.3f}", f"{mw:.4f}"])
        print(table("SRAM pins in the window (share of time high)",
                    ["SRAM", "A_MEN", "A_WEN", "A_REN", "Edges without access", "Their mW"], rows))
        print(f"Energy of all SRAMs' edges without access in the window: {saving:.3f} mW")


if __name__ == "__main__":
    main()
