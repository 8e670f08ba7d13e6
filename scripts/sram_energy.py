#!/usr/bin/env python3
"""SRAM clock-edge energy of a configuration, from counts of each edge's pin state.

OpenROAD's power analysis, which sign-off runs, weighs each Liberty `when` state of the SRAM's A_CLK by
the product of the A_MEN, A_WEN and A_REN shares of time high, as if the three were independent. The
wrapper drives A_REN with the inverse of A_WEN and sets A_MEN only on an access, so they are not. This
script counts, in the bench's run, the rising clk edges of each SRAM in each of the eight pin states
(tests/power/sram_probe.sv bound into every wrapper) and takes the kit's typical energy of each state.
It gives for each SRAM and in all: the energy from the counts, the figure that the independent weighting
gives for the same shares, and both again for the wrappers that drive A_REN and A_WEN only on an access
(A_REN = A_MEN & ~write, A_WEN = A_MEN & write).

    sram_energy.py CONFIG --rev REV --sim CMD --out DIR [--state stream|config|off|on] [--limit-mw MW]

The A_CLK edge energies alone are counted: the data and address pins' own internal power is not.
"""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_window  # noqa: E402

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
PROBE = ["tests/power/sram_probe.sv", "tests/power/sram_bind.sv"]
IDLE_BENCH = "tests/power/idle_tb.sv"
TRACE = "tests/power/trace_control.sv"
# State index: A_MEN, A_WEN, A_REN as bits 2, 1, 0
PINS = ("A_MEN", "A_WEN", "A_REN")


def fail(message):
    print(f"sram-energy: FAIL: {message}")
    sys.exit(1)


def edge_energies(liberty):
    """The kit's rise energy of A_CLK in each state, in pJ."""
    if not os.path.isfile(liberty):
        fail(f"{liberty} is missing")
    text = open(liberty).read()
    start = text.find("pin(A_CLK)")
    if start < 0:
        fail("the SRAM Liberty has no pin(A_CLK)")
    end = text.find("bus(", start)
    block = text[start:end]
    energies = {}
    for when, rise in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([-\d.]+)\)', block):
        terms = [term.strip() for term in when.split("&")]
        state = 0
        for term in terms:
            name = term.lstrip("!").strip()
            if name not in PINS:
                fail(f"an A_CLK state on {name}")
            if not term.startswith("!"):
                state |= 1 << (2 - PINS.index(name))
        energies[state] = float(rise)
    if sorted(energies) != list(range(8)):
        fail(f"the SRAM Liberty gives A_CLK energies for states {sorted(energies)}, not all eight")
    return energies


def independent(counts, energies):
    """Energy of the edges as the independent weighting gives it from the pins' shares."""
    edges = sum(counts)
    shares = [sum(counts[state] for state in range(8) if state >> (2 - k) & 1) / edges for k in range(3)]
    total = 0.0
    for state in range(8):
        weight = 1.0
        for k in range(3):
            weight *= shares[k] if state >> (2 - k) & 1 else 1.0 - shares[k]
        total += weight * edges * energies[state]
    return total


def on_access(counts):
    """The counts once A_REN and A_WEN are driven only on an access: an edge without A_MEN has both low."""
    changed = [0] * 8
    for state in range(8):
        men = state >> 2 & 1
        if men:
            changed[state] += counts[state]
        else:
            changed[0] += counts[state]
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("--rev", required=True)
    parser.add_argument("--sim", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--state", default="stream", choices=["stream", "config", "off", "on"])
    parser.add_argument("--limit-mw", type=float, help="fail unless the twelve SRAMs' counted clock-edge energy is at most this")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--liberty", default=LIBERTY, help="the SRAM's typical Liberty")
    args = parser.parse_args()
    if not args.sim.strip():
        fail("no simulator build command (--sim, SIM_BUILD in make)")
    energies = edge_energies(args.liberty)

    power, name, design = power_window.load_config(args.config, {"rev": args.rev})
    description = json.load(open(design))
    bench = description["bench"]
    period = description["clocks"][0]["period_ns"]
    window_file = os.path.join(args.out, "window", name, f"{name}.txt")
    if not os.path.isfile(window_file):
        fail(f"{window_file} is missing: run make power-window first")
    window = dict(line.strip().split(" ", 1) for line in open(window_file) if not line.startswith("#"))

    pdk_sram = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [f"{pdk_sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{pdk_sram}/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
              "tb/models/sg13g2_slgcp_1.v"]
    defines = sorted(set(description.get("defines", []) + bench.get("defines", []) + ["FUNCTIONAL"]))
    out_dir = os.path.join(args.out, "sram", name, args.state)
    os.makedirs(out_dir, exist_ok=True)
    if args.state in ("stream", "config"):
        top = bench["top"]
        files = models + description["files"] + bench["files"] + PROBE
        plusargs = power["workload"].split() + [f"+period_ns={period}"]
        edges = {"stream": ("first_beam_ns", "last_sample_ns"), "config": ("reset_release_ns", "enable_ns")}[args.state]
        first, second = float(window[edges[0]]), float(window[edges[1]])
    else:
        top = "idle_tb"
        files = models + description["files"] + [IDLE_BENCH, TRACE] + PROBE
        plusargs = [f"+period_ns={period}"]
        first = second = None
    for path in files:
        if not os.path.isfile(path):
            fail(f"source {path} is missing")
    command = args.sim.split() + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale",
                                  "1ns/1ps", "--top-module", top, "--Mdir", os.path.join(out_dir, "obj"), "-o",
                                  "bench", "-j", str(args.threads)]
    command += [f"+define+{define}" for define in defines] + [f"-I{path}" for path in bench.get("inc", [])] + files
    with open(os.path.join(out_dir, "build.log"), "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the bench did not build (see {out_dir}/build.log)")
    binary = os.path.join(out_dir, "obj", "bench")

    def run(extra):
        log = os.path.join(out_dir, "run.log")
        with open(log, "w") as handle:
            status = subprocess.run([binary] + plusargs + extra + ["+verilator+quiet"], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=900).returncode
        lines = open(log).read().splitlines()
        verdicts = [line for line in lines if not line.startswith(("- ", "SRAM ", "WINDOW ", "MARK ", "TRACE "))]
        if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
            fail(f"the run did not pass (see {log})")
        return lines

    if first is None:
        lines = run([])
        marks = dict((match.group(1), float(match.group(2))) for match in
                     (re.fullmatch(r"MARK (\w+) ([0-9.]+)", line) for line in lines) if match)
        first, second = marks[f"{args.state}_start_ns"], marks[f"{args.state}_end_ns"]
    lines = run([f"+window_from_ns={first:.3f}", f"+window_to_ns={second:.3f}"])
    counts = {}
    for line in lines:
        match = re.fullmatch(r"SRAM (\S+) ((?:\d+ ){7}\d+)", line)
        if match:
            path = match.group(1).split(".")
            counts[".".join(path[1:-1])] = [int(value) for value in match.group(2).split()]
    if len(counts) != 12:
        fail(f"{len(counts)} SRAM wrappers printed their counts, not 12")

    duration = second - first
    rows = []
    totals = [0.0, 0.0, 0.0, 0.0]
    for path in sorted(counts):
        state_counts = counts[path]
        changed = on_access(state_counts)
        figures = [sum(c * energies[s] for s, c in enumerate(state_counts)), independent(state_counts, energies),
                   sum(c * energies[s] for s, c in enumerate(changed)), independent(changed, energies)]
        figures = [value / duration for value in figures]
        totals = [a + b for a, b in zip(totals, figures)]
        edges = sum(state_counts)
        idle_read = state_counts[0b001] / edges
        idle_write = (state_counts[0b010] + state_counts[0b011]) / edges
        rows.append((path, edges, state_counts[0b101] / edges, (state_counts[0b110] + state_counts[0b111]) / edges,
                     idle_read, idle_write, figures))
    print(f"sram-energy: {name} {args.state}: {first:.3f} to {second:.3f} ns; A_CLK edge energy of the kit's typical "
          f"Liberty in pJ by state (A_MEN A_WEN A_REN): " +
          ", ".join(f"{s >> 2 & 1}{s >> 1 & 1}{s & 1} {energies[s]}" for s in range(8)))
    print("sram-energy: SRAM, edges, read, write, idle A_REN high, idle A_WEN high (shares of edges); mW: counted, "
          "independent; with A_REN and A_WEN on an access only: counted, independent")
    for path, edges, read, write, idle_read, idle_write, figures in rows:
        print(f"sram-energy: {path:28s} {edges:6d} {read:.3f} {write:.3f} {idle_read:.3f} {idle_write:.3f}  "
              f"{figures[0]:7.3f} {figures[1]:7.3f}  {figures[2]:7.3f} {figures[3]:7.3f}")
    print(f"sram-energy: {name} {args.state}: all twelve {totals[0]:.3f} mW counted, {totals[1]:.3f} mW independent; "
          f"with the change {totals[2]:.3f} mW counted ({totals[2] - totals[0]:+.3f}), {totals[3]:.3f} mW independent "
          f"({totals[3] - totals[1]:+.3f})")
    if args.limit_mw is not None:
        verdict = "PASS" if totals[0] <= args.limit_mw else "FAIL"
        print(f"sram-energy: {name} {args.state}: {totals[0]:.3f} mW counted against {args.limit_mw:.3f} mW: {verdict}")
    with open(os.path.join(out_dir, "summary.json"), "w") as handle:
        json.dump({"layout": name, "state": args.state, "from_ns": first, "to_ns": second, "energies_pj": energies,
                   "counts": counts, "counted_mw": totals[0], "independent_mw": totals[1],
                   "changed_counted_mw": totals[2], "changed_independent_mw": totals[3]}, handle, indent=1)
    if args.limit_mw is not None and totals[0] > args.limit_mw:
        fail(f"{name} {args.state}: the SRAMs' clock edges draw {totals[0]:.3f} mW, above {args.limit_mw:.3f} mW")


if __name__ == "__main__":
    main()
