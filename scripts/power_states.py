#!/usr/bin/env python3
"""Power of a routed layout by state: configuration, the two idle states and streaming.

Sign-off measures the streaming power in the configuration's window. The other states are measured here
with the same tool (OpenROAD's power analysis), the same typical corner and Liberty, sign-off's own
typical extraction of the layout (from its output folder), and activity from the same source: a
zero-delay simulation of the routed netlist.

    config   the locked bench's workload run from the release of both resets to the write that sets
             CTRL.enable: the host writes the calibration table, the zones and the other registers
    off      tests/power/idle_tb.sv: out of reset, CTRL.enable clear, no host access, no sample
    held     tests/power/idle_tb.sv: CTRL.enable clear, a sample held at the port with smp_valid high
    on       tests/power/idle_tb.sv: CTRL.enable set, no sample
    stream   the locked bench's workload run in the configuration's power window, which sign-off also
             measures; the two figures show how far this script agrees with sign-off

A state's activity is the difference of two runs stopped at the window's two edges (the benches are
deterministic), each traced from time 0 into a SAIF file. The windows come from scripts/power_window.py's
figures; the idle bench prints its own.

    power_states.py CONFIG --rev REV --sim CMD --out DIR [--states config,off,held,on,stream] [--jobs N]
                    [--idle-limit-mw MW]

Output in DIR/states/NAME: STATE.groups.tsv, STATE.instances.tsv (scripts/power_states.tcl) and
summary.json. A step that cannot run fails: a missing file, a failed build or run, a run that stops
elsewhere than asked, two traces with different nets, a pin left unannotated, or no closing line.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_window  # noqa: E402

STATES = ["config", "off", "held", "on", "stream"]
DROP_NETS = 0
NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
IDLE_BENCH = "tests/power/idle_tb.sv"
TRACE = ["tests/power/trace_control.sv"]
TRACE_BIND = "tests/power/trace_bind.sv"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
TYPICAL_LIB = f"{PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
GATE_MODEL = "tb/models/sg13g2_slgcp_1.v"


def fail(message):
    print(f"power-states: FAIL: {message}")
    sys.exit(1)


def run_logged(command, log, timeout=None, cwd=None, env=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                  env=env).returncode
        except subprocess.TimeoutExpired:
            fail(f"{' '.join(command[:2])} timed out after {timeout} s (see {log})")


def cell_models(out_dir):
    """Functional models of the typical library's cells; the clock gate comes from tb/models, whose latch
    opens as the cell's does."""
    path = os.path.join(out_dir, "cells.v")
    raw = os.path.join(out_dir, "cells_liberty.v")
    if not os.path.isfile(TYPICAL_LIB):
        fail(f"{TYPICAL_LIB} is missing")
    status = run_logged(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_data_latch {TYPICAL_LIB}; "
                         f"write_verilog -noattr {raw}"], os.path.join(out_dir, "cells.log"))
    if status != 0 or not os.path.isfile(raw):
        fail("the cell models were not written (see cells.log)")
    text = open(raw).read()
    if re.search(r"^module sg13g2_slgcp_1\(", text, re.M):
        text = re.sub(r"^module sg13g2_slgcp_1\(.*?^endmodule\n", "", text, flags=re.M | re.S)
    with open(path, "w") as handle:
        handle.write("// Written by scripts/power_states.py from the typical Liberty's functions\n")
        handle.write(text)
    return path


def build(simulator, top, files, defines, incs, obj, threads):
    for path in files:
        if not os.path.isfile(path):
            fail(f"source {path} is missing")
    command = simulator.split() + ["--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal",
                                   "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--top-module", top,
                                   "--Mdir", obj, "-o", "bench", "-j", str(threads)]
    command += [f"+define+{name}" for name in defines] + [f"-I{path}" for path in incs] + files
    os.makedirs(obj, exist_ok=True)
    log = obj + ".log"
    if run_logged(command, log) != 0 or not os.path.isfile(os.path.join(obj, "bench")):
        fail(f"the {top} netlist bench did not build (see {log})")
    return os.path.join(obj, "bench")


def traced_run(binary, plusargs, stop_ns, saif, log, limit):
    """One run traced from 0 and stopped at stop_ns; returns the stop time that the run printed."""
    status = run_logged([binary] + plusargs + [f"+trace_file={saif}", f"+trace_stop_ns={stop_ns:.3f}",
                                               "+verilator+quiet"], log, timeout=limit)
    lines = open(log).read().splitlines()
    stops = [line for line in lines if line.startswith("TRACE stopped at ")]
    failed = [line for line in lines if "BENCH FAIL" in line or "$error" in line or "Assertion failed" in line]
    if status != 0 or failed or len(stops) != 1 or not os.path.isfile(saif):
        fail(f"the run stopped at {stop_ns} ns did not end as asked (exit {status}, see {log})")
    return float(stops[0].split()[3])


def window_saif(first, second, scope, out, table):
    """The activity between two runs' stops: second minus first, line by line. Both runs come from one
    build, so their files hold the same lines in the same order; only the counts and the duration differ.
    Nets outside the block's scope (the bench's own) are written with no activity. The block's own nets go
    into table as: name, transitions a second, share of time high."""
    want = scope.split("/")
    stack = []
    own = []
    in_net = False
    duration = None
    toggles = 0
    nets = 0
    with open(first) as early, open(second) as late, open(out, "w") as handle:
        handle.write("// Written by scripts/power_states.py: the activity between two traced runs' stops\n")
        number = 0
        for line0, line1 in zip(early, late):
            number += 1
            if line0.startswith("//") and line1.startswith("//"):
                continue
            text0 = line0.strip()
            text1 = line1.strip()
            if text0.startswith("(DURATION ") and text1.startswith("(DURATION "):
                duration = int(text1.split()[1].rstrip(")")) - int(text0.split()[1].rstrip(")"))
                handle.write(f"(DURATION {duration})\n")
                continue
            match0 = NET_LINE.match(line0)
            match1 = NET_LINE.match(line1)
            if match0 and match1:
                if match0.group(1) != match1.group(1):
                    fail(f"{first} and {second} differ in the net of line {number}")
                values = [int(match1.group(k)) - int(match0.group(k)) for k in range(2, 8)]
                if stack[:len(want)] != want:
                    values = [0] * 6
                if min(values) < 0:
                    fail(f"net {match1.group(1)} of line {number} has fewer counts in the later run")
                toggles += values[5]
                if stack == want:
                    nets += 1
                    own.append((match1.group(1).replace("\\", ""), values))
                indent = line1[:len(line1) - len(line1.lstrip())]
                handle.write(f"{indent}({match1.group(1)} (T0 {values[0]}) (T1 {values[1]}) (TZ {values[2]}) "
                             f"(TX {values[3]}) (TB {values[4]}) (TC {values[5]}))\n")
                continue
            if match0 or match1 or line0 != line1:
                fail(f"{first} and {second} differ at line {number}")
            if text1.startswith("(INSTANCE "):
                stack.append(text1.split()[1])
            elif text1 == "(NET":
                in_net = True
            elif text1 == ")" and in_net:
                in_net = False
            elif text1 == ")" and stack:
                stack.pop()
            handle.write(line1)
        if early.readline() or late.readline():
            fail(f"{first} and {second} have different lengths")
    if duration is None or duration <= 0:
        fail(f"{second} does not end after {first}")
    if not own:
        fail(f"{second} has no nets under {scope}")
    with open(table, "w") as handle:
        for index, (name, values) in enumerate(own):
            if DROP_NETS and index % DROP_NETS == 0:
                continue
            handle.write(f"{name}\t{values[5] / (duration * 1e-12):.6g}\t{values[1] / duration:.6f}\n")
    return duration / 1000.0, toggles, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("--rev", required=True)
    parser.add_argument("--sim", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--states", default=",".join(STATES))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=1800)
    parser.add_argument("--idle-cycles", type=int, default=4000)
    parser.add_argument("--idle-limit-mw", type=float,
                        help="fail unless each idle state measured (off, held, on) draws at most this much")
    parser.add_argument("--signoff-root", default="build/signoff",
                        help="sign-off's output folders, whose typical extraction the layout's power takes")
    parser.add_argument("--def", dest="def_path", default="",
                        help="another layout of the configuration (a trial's stage); the default is files.def")
    parser.add_argument("--spef", default="", help="with --def: its parasitics; none estimates them from placement")
    parser.add_argument("--name", default="", help="the output folder's name, in place of the layout's")
    parser.add_argument("--drop-nets", type=int, default=0,
                        help="a bad input for the check's own test: leave every Nth net out of the activity")
    args = parser.parse_args()
    if not args.sim.strip():
        fail("no simulator build command (--sim, SIM_BUILD in make)")
    global DROP_NETS
    DROP_NETS = args.drop_nets
    states = args.states.split(",")
    for state in states:
        if state not in STATES:
            fail(f"unknown state {state}")

    power, name, design = power_window.load_config(args.config, {"rev": args.rev})
    if not os.path.isfile(design):
        fail(f"design description {design} is missing")
    description = json.load(open(design))
    bench = description["bench"]
    period = description["clocks"][0]["period_ns"]
    with open(args.config, "rb") as handle:
        top_config = power_window.tomllib.load(handle)
    sdc = description["flow"]["sdc"][0]
    if args.def_path:
        def_path = args.def_path
        netlist = ""
        spef = args.spef
        label = args.name or os.path.splitext(os.path.basename(def_path))[0]
    else:
        def_path = top_config["files"]["def"].replace("$rev", args.rev)
        final_dir = os.path.dirname(def_path)
        netlist = os.path.join(final_dir, "feldspar_bf.v")
        # Sign-off's own typical extraction of the same layout
        spef = os.path.join(args.signoff_root, name, "parasitics", "typ_1p20V_25C.spef")
        if not os.path.isfile(spef):
            fail(f"{spef} is missing: run the layout's sign-off first (or give --signoff-root)")
        label = args.name or name
    for path in [def_path, sdc] + [path for path in (netlist, spef) if path]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    window_file = os.path.join(args.out, "window", name, f"{name}.txt")
    if not os.path.isfile(window_file):
        fail(f"{window_file} is missing: run make power-window first")
    window = {}
    for line in open(window_file):
        if line.startswith("#"):
            continue
        key, _, value = line.strip().partition(" ")
        window[key] = value
    for key, figure in (("from_ns", "first_beam_ns"), ("to_ns", "last_sample_ns")):
        if key not in power or abs(float(power[key]) - float(window[figure])) > power_window.TOLERANCE_NS:
            fail(f"power.{key} of {args.config} differs from {window_file}")

    out_dir = os.path.join(args.out, "states", label)
    os.makedirs(out_dir, exist_ok=True)
    start = time.time()
    if not netlist:
        netlist = os.path.join(out_dir, "netlist.v")
        script = os.path.join(out_dir, "netlist.tcl")
        with open(script, "w") as handle:
            handle.write("source flow/settings.tcl\nread_lef $tech_lef\nread_lef $cell_lef\nread_lef $macro_lef\n"
                         f"read_def {def_path}\nwrite_verilog {netlist}\n")
        env = dict(os.environ, FLOW_BUILD=out_dir, SYNTH_NETLIST="", FLOW_THREADS="1")
        status = run_logged(["openroad", "-no_splash", "-no_init", "-exit", script], os.path.join(out_dir, "netlist.log"),
                            env=env)
        if status != 0 or not os.path.isfile(netlist):
            fail(f"no netlist was written from {def_path}")
    models = cell_models(out_dir)
    defines = sorted(set(description.get("defines", []) + bench.get("defines", []) + ["FUNCTIONAL"]))
    common = SRAM_MODELS + [GATE_MODEL, models, netlist]
    jobs = []
    if "config" in states or "stream" in states:
        workload = build(args.sim, bench["top"], common + bench["files"] + TRACE + [TRACE_BIND], defines,
                         bench.get("inc", []), os.path.join(out_dir, "obj_workload"), args.threads)
        plusargs = power["workload"].split() + [f"+period_ns={period}"]
        edges = {"config": (float(window["reset_release_ns"]), float(window["enable_ns"])),
                 "stream": (float(window["first_beam_ns"]), float(window["last_sample_ns"]))}
        for state in ("config", "stream"):
            if state in states:
                jobs.append((state, workload, plusargs, edges[state]))
    if "off" in states or "held" in states or "on" in states:
        idle = build(args.sim, "idle_tb", common + [IDLE_BENCH] + TRACE, defines, [],
                     os.path.join(out_dir, "obj_idle"), args.threads)
        plusargs = [f"+period_ns={period}", f"+idle_cycles={args.idle_cycles}"]
        log = os.path.join(out_dir, "idle.log")
        status = run_logged([idle] + plusargs + ["+verilator+quiet"], log, timeout=args.limit)
        lines = open(log).read().splitlines()
        verdicts = [line for line in lines if not line.startswith("- ")]
        if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
            fail(f"the idle bench did not pass on {netlist} (see {log})")
        marks = {}
        for line in lines:
            match = re.fullmatch(r"MARK (\w+) ([0-9.]+)", line)
            if match:
                marks[match.group(1)] = float(match.group(2))
        for state in ("off", "held", "on"):
            if state in states:
                if f"{state}_start_ns" not in marks or f"{state}_end_ns" not in marks:
                    fail(f"the idle bench printed no edges of the {state} state")
                jobs.append((state, idle, plusargs, (marks[f"{state}_start_ns"], marks[f"{state}_end_ns"])))

    # Traced runs, one for each window edge
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for state, binary, plusargs, (first, second) in jobs:
            for edge, stop in (("start", first), ("end", second)):
                saif = os.path.join(out_dir, f"{state}_{edge}.saif")
                log = os.path.join(out_dir, f"{state}_{edge}.log")
                futures[pool.submit(traced_run, binary, plusargs, stop, saif, log, args.limit)] = (state, edge, stop, saif)
        for future in concurrent.futures.as_completed(futures):
            state, edge, stop, saif = futures[future]
            stopped = future.result()
            if abs(stopped - stop) > 0.0015:
                fail(f"{state}: the run stopped at {stopped} ns, not {stop}")
            runs[(state, edge)] = saif

    summary = {"layout": label, "config": args.config, "rev": args.rev, "period_ns": period, "def": def_path,
               "netlist": netlist, "spef": spef, "sdc": sdc, "states": {}}
    pairs = []
    for state, binary, plusargs, (first, second) in jobs:
        scope = "idle_tb/dut" if state in ("off", "held", "on") else f"{bench['top']}/dut"
        saif = os.path.join(out_dir, f"{state}.saif")
        table = os.path.join(out_dir, f"{state}.activity.tsv")
        duration_ns, toggles, nets = window_saif(runs[(state, "start")], runs[(state, "end")], scope, saif, table)
        summary["states"][state] = {"from_ns": first, "to_ns": second, "duration_ns": duration_ns,
                                    "clk_cycles": round(duration_ns / period), "nets": nets, "toggles": toggles,
                                    "scope": scope}
        pairs.append(f"{state}:{table}")

    # Drivers and loads of the mode's SDC, and nothing else: no clock, so every pin takes the run's activity
    ports_sdc = os.path.join(out_dir, "ports.sdc")
    kept = [line for line in open(sdc) if line.startswith(("set_driving_cell ", "set_load "))]
    if not kept:
        fail(f"{sdc} sets no driver or load")
    with open(ports_sdc, "w") as handle:
        handle.write(f"# Written by scripts/power_states.py: the drivers and loads of {sdc}\n")
        handle.writelines(kept)
    env = dict(os.environ, POWER_DEF=def_path, POWER_SPEF=spef, POWER_SDC=ports_sdc, POWER_STATES=" ".join(pairs),
               POWER_OUT=out_dir, FLOW_BUILD=out_dir, SYNTH_NETLIST=netlist, FLOW_THREADS="1")
    log = os.path.join(out_dir, "power.log")
    status = run_logged(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "scripts/power_states.tcl"],
                        log, timeout=args.limit, env=env)
    text = open(log).read()
    if status != 0 or "POWER FINISHED" not in text or "POWER FAIL" in text:
        fail(f"the power analysis did not finish (see {log})")
    for line in text.splitlines():
        match = re.fullmatch(r"POWER (\w+) pins (\d+) unannotated (\d+)", line)
        if match:
            summary["states"][match.group(1)]["pins"] = int(match.group(2))
            summary["states"][match.group(1)]["pins_unannotated"] = int(match.group(3))
        match = re.fullmatch(r"POWER (\w+) nets without activity (\d+)", line)
        if match:
            summary["states"][match.group(1)]["nets_without_activity"] = int(match.group(2))
    for state, values in summary["states"].items():
        groups_path = os.path.join(out_dir, f"{state}.groups.tsv")
        if not os.path.isfile(groups_path) or "pins" not in values:
            fail(f"{state}: no power figures were written")
        # Sign-off asks for 95% of the pins; this script asks for 99%
        if values["pins_unannotated"] > 0.01 * values["pins"]:
            fail(f"{state}: {values['pins_unannotated']} of {values['pins']} pins have no activity from the run")
        groups = {}
        for line in open(groups_path).read().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) == 5:
                groups[fields[0]] = {"internal_mw": float(fields[1]), "switching_mw": float(fields[2]),
                                     "leakage_mw": float(fields[3]), "total_mw": float(fields[4])}
        if "total" not in groups:
            fail(f"{groups_path} has no total")
        values["groups"] = groups
        values["power_mw"] = groups["total"]["total_mw"]
        # The plan's groups, from each instance's own group: the clock network with its gates, register
        # internal power, combinational (the registers' output nets with it), SRAMs and leakage
        plan = {"clock_network": 0.0, "register_internal": 0.0, "combinational": 0.0, "sram": 0.0, "leakage": 0.0}
        units = {}
        rows = open(os.path.join(out_dir, f"{state}.instances.tsv")).read().splitlines()[1:]
        for row in rows:
            fields = row.split("\t")
            if len(fields) != 8:
                fail(f"{state}.instances.tsv: a line that cannot be read: {row[:80]}")
            group, unit = fields[2], fields[3]
            internal, switching, leakage, total = (float(value) * 1000.0 for value in fields[4:8])
            plan["leakage"] += leakage
            if group == "clock":
                plan["clock_network"] += internal + switching
            elif group == "macro":
                plan["sram"] += internal + switching
            elif group == "sequential":
                plan["register_internal"] += internal
                plan["combinational"] += switching
            else:
                plan["combinational"] += internal + switching
            units[unit] = units.get(unit, 0.0) + total
        if abs(sum(plan.values()) - values["power_mw"]) > 0.001 * max(values["power_mw"], 1.0):
            fail(f"{state}: the instances add up to {sum(plan.values()):.3f} mW, not {values['power_mw']:.3f}")
        values["plan_groups_mw"] = plan
        values["units_mw"] = units
        values["energy_nj"] = values["power_mw"] * values["duration_ns"] / 1000.0
    with open(os.path.join(out_dir, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    for state in STATES:
        if state in summary["states"]:
            values = summary["states"][state]
            groups = values["groups"]
            plan = values["plan_groups_mw"]
            print(f"power-states: {label}: {state:6s} {values['power_mw']:8.3f} mW over {values['from_ns']:.3f} to "
                  f"{values['to_ns']:.3f} ns ({values['clk_cycles']} clk cycles); clock network "
                  f"{plan['clock_network']:.3f}, register internal {plan['register_internal']:.3f}, combinational "
                  f"{plan['combinational']:.3f}, SRAMs {plan['sram']:.3f}, leakage {plan['leakage']:.3f} mW; "
                  f"{values['pins'] - values['pins_unannotated']} of {values['pins']} pins annotated")
    if args.idle_limit_mw is not None:
        idle = [state for state in ("off", "held", "on") if state in summary["states"]]
        if not idle:
            fail("an idle limit was given, but no idle state was measured")
        over = [state for state in idle if summary["states"][state]["power_mw"] > args.idle_limit_mw]
        for state in idle:
            verdict = "FAIL" if state in over else "PASS"
            print(f"power-states: {label}: idle {state} {summary['states'][state]['power_mw']:.3f} mW against "
                  f"{args.idle_limit_mw:.3f} mW: {verdict}")
        if over:
            fail(f"{label}: {', '.join(over)} above the idle limit of {args.idle_limit_mw:.3f} mW")
    print(f"power-states: {label}: done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
