#!/usr/bin/env python3
"""Read-back check of the hand-off views."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TOP = "feldspar_bf"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
SESSIONS = 4
SESSION_LIMIT = 1800

# Ports whose model timing is compared with the block's, on each interface and in both directions
SAMPLE_PORTS = (
    "smp_valid", "smp_first", "smp_i[0]", "smp_q[11]", "smp_bin[7]", "smp_zone[0]", "smp_ready",
    "beam_ready", "beam_valid", "beam_first", "beam_last", "beam_i[0]", "beam_q[15]", "beam_exp[4]",
    "hsel", "hwrite", "hready", "htrans[1]", "haddr[2]", "hwdata[0]", "hwdata[31]",
    "hreadyout", "hresp", "hrdata[0]", "hrdata[31]",
)

# Table point of each compared figure: the index nearest to these (ns and pF)
CLOCK_SLEW = 0.1
DATA_SLEW = 0.1
OUTPUT_LOAD = 0.02

# A figure passes within 10 ps or 2% of the model's, whichever is larger
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.02


# LEF and DEF pins

def lef_pins(path):
    """{name: (direction, use, [(layer, x0, y0, x1, y1)])} and the macro's origin and size."""
    pins = {}
    origin = (0.0, 0.0)
    size = None
    name = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "ORIGIN" and name is None:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE" and name is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = ["", "SIGNAL", []]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION":
                pins[name][0] = words[1]
            elif name and words[0] == "USE":
                pins[name][1] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[name][2].append((layer, x0, y0, x1, y1))
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return pins, origin, size


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    """{name: (direction, use, [(layer, x0, y0, x1, y1)])} in microns, and the die's lower left corner."""
    pins = {}
    units = None
    die = None
    text = []
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]))
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not text:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        ports = " ".join(words).split("+ PORT")
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"{path}: pin {name} is not placed")
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orient]
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: [A-Z]+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [turn(int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
                xs = [px + c[0] for c in corners]
                ys = [py + c[1] for c in corners]
                shapes.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        pins[name] = (direction, use, shapes)
    return pins, die


def compare_pins(lef_path, def_path):
    """Print each difference between the LEF's pins and the routed DEF's; return their number."""
    lef, origin, size = lef_pins(lef_path)
    routed, die = def_pins(def_path)
    # The LEF's origin sits where the die's lower left corner is
    shift = (-die[0] - origin[0], -die[1] - origin[1])
    faults = 0
    for name in sorted(set(lef) | set(routed)):
        if name not in lef:
            print(f"pins: {name} is in the DEF but not in the LEF")
            faults += 1
            continue
        if name not in routed:
            print(f"pins: {name} is in the LEF but not in the DEF")
            faults += 1
            continue
        lef_direction, lef_use, lef_shapes = lef[name]
        def_direction, def_use, def_shapes = routed[name]
        if lef_direction != def_direction or lef_use != def_use:
            print(f"pins: {name} is {lef_direction} {lef_use} in the LEF and {def_direction} {def_use} in the DEF")
            faults += 1
        lef_boxes = sorted((layer, round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3))
                           for layer, x0, y0, x1, y1 in lef_shapes)
        def_boxes = sorted((layer, round(x0 + shift[0], 3), round(y0 + shift[1], 3),
                            round(x1 + shift[0], 3), round(y1 + shift[1], 3))
                           for layer, x0, y0, x1, y1 in def_shapes)
        if lef_boxes != def_boxes:
            extra = [box for box in lef_boxes if box not in def_boxes]
            missing = [box for box in def_boxes if box not in lef_boxes]
            print(f"pins: {name} differs, LEF only {extra[:2]}, DEF only {missing[:2]}")
            faults += 1
    print(f"pins: {len(lef)} in the LEF, {len(routed)} in the DEF, size {size[0]} by {size[1]}, "
          f"{faults} differences")
    return faults, routed


def write_top(routed, path):
    """A chip top with the block's signal ports as its own, bused as the block's are."""
    buses = {}
    for name, (direction, use, _) in routed.items():
        if use != "SIGNAL":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction.lower(), []])
        if index is not None:
            entry[1].append(index)
    lines = ["module chip_top ("]
    lines.append(",\n".join(f"  {name}" for name in sorted(buses)))
    lines.append(");")
    for name, (direction, indices) in sorted(buses.items()):
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {TOP} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(buses)))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as sink:
        sink.write("\n".join(lines) + "\n")


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    position = 0

    def parse_body(group):
        nonlocal position
        while position < len(tokens):
            word = tokens[position]
            position += 1
            if word == "}":
                return
            if word == ";":
                continue
            following = tokens[position]
            if following == ":":
                group.attributes[word] = tokens[position + 1].strip('"')
                position += 2
            elif following == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(word, args)
                    group.groups.append(child)
                    parse_body(child)
                else:
                    group.attributes[word] = args
            else:
                raise ValueError(f"{path}: can't parse at '{word} {following}'")

    root = Group("file", [])
    parse_body(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: no library group")
    return libraries[0]


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_point(library, table, targets):
    """The table's value at the index nearest each target, by variable name, and the index values taken."""
    if table.args[0] == "scalar":
        return numbers(table.attributes["values"])[0], {}
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    template = templates[table.args[0]]
    axes = []
    for axis in (1, 2):
        variable = template.attributes.get(f"variable_{axis}")
        if variable is None:
            break
        index = numbers(table.attributes.get(f"index_{axis}", template.attributes[f"index_{axis}"]))
        target = targets[variable]
        choice = min(range(len(index)), key=lambda k: abs(index[k] - target))
        axes.append((variable, choice, index[choice]))
    rows = [numbers([row]) for row in table.attributes["values"]]
    if len(axes) == 1:
        value = (rows[0] if len(rows) == 1 else [row[0] for row in rows])[axes[0][1]]
    else:
        value = rows[axes[0][1]][axes[1][1]]
    return value, {variable: taken for variable, _, taken in axes}


def liberty_arcs(lib_path, ports):
    """Rows of the model's figures for the sampled ports, and the ports that have none."""
    library = parse_liberty(lib_path)
    cells = [cell for cell in library.find("cell") if cell.args[0] == TOP]
    if not cells:
        raise ValueError(f"{lib_path}: no cell {TOP}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    targets = {
        "related_pin_transition": CLOCK_SLEW, "input_net_transition": CLOCK_SLEW,
        "constrained_pin_transition": DATA_SLEW, "total_output_net_capacitance": OUTPUT_LOAD,
    }
    rows = []
    bare = []
    for port in ports:
        found = 0
        for timing in pins[port].find("timing") if port in pins else []:
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                figure = kind.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                figure = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            for edge, table_kind in tables.items():
                for table in timing.find(table_kind):
                    value, taken = table_point(library, table, targets)
                    # A slew or load that the table does not index is timed at its target
                    clock_slew = taken.get("related_pin_transition", taken.get("input_net_transition", CLOCK_SLEW))
                    if figure in ("setup", "hold"):
                        other = taken.get("constrained_pin_transition", DATA_SLEW)
                    else:
                        other = taken.get("total_output_net_capacitance", OUTPUT_LOAD)
                    rows.append((port, figure, clock, edge, clock_slew, other, value))
                    found += 1
        # Take a lone clock-to-output arc as the early one too, since a top times both edges of its window with it
        figures = {row[1] for row in rows if row[0] == port}
        if "late" in figures and "early" not in figures:
            rows += [(port, "early") + row[2:] for row in rows if row[0] == port and row[1] == "late"]
        if not found:
            bare.append(port)
    return rows, bare


def spoil(lef_path, lib_path, out):
    """A LEF with one pin moved by a track, and a model whose first setup arc of beam_ready is 0.1 ns late."""
    text = open(lef_path).read()
    match = re.search(r"(PIN beam_valid\n(?:.*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)", text)
    moved = f"{match.group(2)} {float(match.group(3)) + 0.42:.3f} {match.group(4)} {float(match.group(5)) + 0.42:.3f}"
    with open(os.path.join(out, f"{TOP}.lef"), "w") as sink:
        sink.write(text[:match.start(2)] + moved + text[match.end(5):])
    print(f"spoil: beam_valid moved 0.42 um north in {out}/{TOP}.lef")
    text = open(lib_path).read()
    pin = text.index('pin("beam_ready")')
    setup = text.index("timing_type : setup_rising", pin)
    start = text.index("values(", setup)
    end = text.index(");", start)
    table = re.sub(r"-?\d+\.\d+", lambda m: f"{float(m.group(0)) + 0.1:.5f}", text[start:end])
    corner = re.search(r"_(slow|typ|fast)\.lib$", lib_path).group(1)
    with open(os.path.join(out, f"{TOP}_{corner}.lib"), "w") as sink:
        sink.write(text[:start] + table + text[end:])
    print(f"spoil: beam_ready setup 0.1 ns later in {out}/{TOP}_{corner}.lib")


# Sessions

def session(name, step, environment, out):
    log = os.path.join(out, f"{name}.log")
    env = dict(os.environ, CHECK_STEP=step, **environment)
    with open(log, "w") as sink:
        try:
            status = subprocess.run(["openroad", "-no_splash", "-exit", "scripts/check_views.tcl"], env=env,
                                    stdout=sink, stderr=subprocess.STDOUT, timeout=SESSION_LIMIT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"not started ({error})"
    text = open(log).read()
    verdict = re.search(rf"^check_views: {re.escape(name)} (PASS|FAIL)$", text, re.M)
    troubles = [line for line in text.splitlines() if re.search(r"\[(WARNING|ERROR)|^Error", line)]
    passed = status == 0 and verdict is not None and verdict.group(1) == "PASS" and not troubles
    lines = [line for line in text.splitlines() if line.startswith(("check_views:", "sdc:", "top:"))]
    return name, passed, status, troubles, lines, log


def sdc_derates(path):
    """The early and late derate of the constraints, which must be one for cells and nets alike."""
    found = {"early": set(), "late": set()}
    for line in open(path):
        words = line.split()
        if words[:1] != ["set_timing_derate"]:
            continue
        side = "early" if "-early" in words else "late"
        found[side].add(float(words[-1]))
    derates = {}
    for side, values in found.items():
        if len(values) != 1:
            raise ValueError(f"{path}: {len(values)} {side} derates, where the check takes one")
        derates[side] = values.pop()
    return derates


def compare_liberty(corner, rows, figures_path, derates):
    """Print each model figure beside the block's; return the number of misses and the largest difference.

    A top scales the model's clock-to-output arcs by its own cell derate, as it does any cell's, while the
    setup and hold checks already hold the block's derates. So the output figures are compared after the
    functional mode's derates, which a top that keeps the block's own applies.
    """
    block = {}
    if os.path.exists(figures_path):
        for line in open(figures_path):
            fields = line.rstrip("\n").split("\t")
            block[tuple(fields[:4])] = fields[4]
    misses = 0
    largest = (0.0, None)
    print(f"liberty {corner}: {'port':<12} {'figure':<6} {'clock':<5} {'edge':<5} "
          f"{'slew':>6} {'slew/load':>9} {'model':>8} {'derate':>6} {'block':>8} {'diff':>8}")
    for port, figure, clock, edge, clock_slew, other, value in rows:
        measured = block.get((port, figure, clock, edge))
        if measured is None or measured == "none":
            print(f"liberty {corner}: {port:<12} {figure:<6} {clock:<5} {edge:<5} no block figure: FAIL")
            misses += 1
            continue
        measured = float(measured)
        derate = derates.get(figure, 1.0)
        difference = value * derate - measured
        limit = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(measured))
        verdict = "ok" if abs(difference) <= limit else "FAIL"
        misses += verdict != "ok"
        if abs(difference) > abs(largest[0]):
            largest = (difference, f"{port} {figure} {edge}")
        print(f"liberty {corner}: {port:<12} {figure:<6} {clock:<5} {edge:<5} {clock_slew:6.3f} {other:9.4f} "
              f"{value:8.4f} {derate:6.3f} {measured:8.4f} {difference * 1000:+7.1f}p {verdict}")
    return misses, largest


def run(args):
    out = args.out
    os.makedirs(out, exist_ok=True)
    corners = args.corners.split()
    failures = []

    # Files
    needed = [args.lef, os.path.join(args.final, f"{TOP}.def"), os.path.join(args.views, f"{TOP}.v"),
              os.path.join(args.views, f"{TOP}_pg.v"), os.path.join(args.views, f"{TOP}.gds")]
    needed += [args.lib.replace("%", corner) for corner in corners]
    needed += [os.path.join(args.views, f"{TOP}_{corner}.spef") for corner in corners]
    needed += [os.path.join(args.views, f"{TOP}_{mode}.sdc") for mode in MODES]
    absent = [path for path in needed if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in absent:
        print(f"files: {path} is missing or empty: FAIL")
    if absent:
        failures.append("files")
    else:
        print(f"files: {len(needed)} views present")

    # Pins of the LEF against the routed DEF
    try:
        faults, routed = compare_pins(args.lef, os.path.join(args.final, f"{TOP}.def"))
    except (OSError, ValueError, KeyError) as error:
        print(f"pins: can't compare ({error})")
        faults, routed = 1, None
    print(f"pins: {'PASS' if faults == 0 else 'FAIL'}")
    if faults:
        failures.append("pins")
    if routed is None or absent:
        print(f"check-views: FAIL ({', '.join(failures)})")
        return 1

    # Model figures of the sampled ports
    top_netlist = os.path.join(out, "chip_top.v")
    write_top(routed, top_netlist)
    print(f"top: wrote {top_netlist}")
    arcs = {}
    for corner in corners:
        lib = args.lib.replace("%", corner)
        try:
            rows, bare = liberty_arcs(lib, SAMPLE_PORTS)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"liberty {corner}: can't read {lib} ({error}): FAIL")
            failures.append(f"liberty {corner}")
            continue
        for port in bare:
            print(f"liberty {corner}: {port} has no setup, hold or clock-to-output arc: FAIL")
        if bare:
            failures.append(f"liberty {corner} arcs")
        arcs[corner] = rows
        with open(os.path.join(out, f"arcs_{corner}.tsv"), "w") as sink:
            for row in rows:
                sink.write("\t".join(str(field) for field in row) + "\n")
        print(f"liberty {corner}: {len(rows)} figures of {len(SAMPLE_PORTS) - len(bare)} ports from {lib}")

    # Sessions: the top's link, each mode's constraints and the block's timing at each corner
    common = {"CHECK_VIEWS": args.views, "CHECK_FINAL": args.final, "CHECK_OUT": out, "CHECK_LEF": args.lef,
              "CHECK_TOP": top_netlist, "FLOW_BUILD": os.path.dirname(args.final.rstrip("/")),
              "SYNTH_NETLIST": "", "FLOW_THREADS": "1"}
    jobs = []
    for corner in corners:
        corner_env = dict(common, CHECK_CORNER=corner, CHECK_LIB=args.lib.replace("%", corner))
        jobs.append((f"top {corner}", "top", corner_env))
        for mode in MODES:
            jobs.append((f"sdc {mode} {corner}", "sdc", dict(corner_env, CHECK_MODE=mode)))
        if corner in arcs:
            jobs.append((f"timing {corner}", "timing", dict(corner_env, CHECK_ARCS=os.path.join(out, f"arcs_{corner}.tsv"))))
    print(f"sessions: {len(jobs)} in openroad, {SESSIONS} at a time, logs in {out}")
    with ThreadPoolExecutor(SESSIONS) as pool:
        results = list(pool.map(lambda job: session(job[0].replace(" ", "_"), job[1], job[2], out), jobs))
    for (label, _, _), (name, passed, status, troubles, lines, log) in zip(jobs, results):
        for line in lines:
            print(line)
        for line in troubles[:10]:
            print(f"{label}: {line}")
        print(f"{label}: {'PASS' if passed else f'FAIL (exit {status}, {len(troubles)} warnings or errors, {log})'}")
        if not passed:
            failures.append(label)

    # Model against block
    try:
        derates = sdc_derates(os.path.join(args.views, f"{TOP}_func.sdc"))
        print(f"liberty: clock-to-output figures scaled by the functional derates, early {derates['early']}, "
              f"late {derates['late']}")
    except (OSError, ValueError) as error:
        print(f"liberty: no derates ({error}): FAIL")
        failures.append("derates")
        derates = {}
    for corner, rows in arcs.items():
        misses, (difference, where) = compare_liberty(corner, rows, os.path.join(out, f"block_{corner}.tsv"),
                                                      derates)
        print(f"liberty {corner}: {len(rows)} figures, {misses} beyond 10 ps or 2%, "
              f"largest difference {difference * 1000:+.1f} ps ({where})")
        print(f"liberty {corner}: {'PASS' if misses == 0 else 'FAIL'}")
        if misses:
            failures.append(f"liberty {corner}")

    if failures:
        print(f"check-views: FAIL ({', '.join(failures)})")
        return 1
    print(f"check-views: PASS ({', '.join(corners)})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("run")
    check.add_argument("--views", required=True)
    check.add_argument("--final", required=True)
    check.add_argument("--out", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--lib", required=True, help="model path with % for the corner")
    check.add_argument("--corners", default=" ".join(CORNERS))
    bad = commands.add_parser("spoil")
    bad.add_argument("lef")
    bad.add_argument("lib")
    bad.add_argument("out")
    args = parser.parse_args()
    if args.command == "spoil":
        spoil(args.lef, args.lib, args.out)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
