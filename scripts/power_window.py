#!/usr/bin/env python3
"""Power window of a sign-off configuration, from the bench's own run.

The power and IR checks of every configuration are limited to the steady state of the sustained
workload run: from the clk edge that takes the first beam of the first frame to the clk edge that
takes the last sample of the last frame. In that span every unit works. This script builds the
configuration's bench from its design description, binds tests/power/window_probe.sv beside the
block, runs the configuration's workload run at its period, as sign-off's power check runs it,
and reads the probe's lines. The simulator's build command comes from make (SIM_BUILD); it takes
Verilator's options, as sign-off's bench runs do.

    power_window.py CONFIG --rev REV --out DIR --sim CMD            derive: DIR/NAME/NAME.txt
    power_window.py CONFIG --rev REV --out DIR --sim CMD --check    also compare power.from_ns and
                                                                    power.to_ns of CONFIG with the run;
                                                                    exit 1 on a difference

A check that cannot run fails: a missing file, a failed build, a run that does not end in BENCH PASS,
a missing probe line or a configuration without both window keys.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

PROBE = ["tests/power/window_probe.sv", "tests/power/window_bind.sv"]
# Largest difference between the configured window and the run, in ns (the run prints 1 ps steps)
TOLERANCE_NS = 0.0015
KEYS = ["reset_release_ns", "enable_ns", "first_sample_ns", "first_beam_ns", "last_sample_ns",
        "last_beam_ns", "end_ns", "window_cycles", "window_samples", "window_beams",
        "window_frames_opened", "window_frames_closed", "run_cycles", "run_samples", "run_beams",
        "run_frames"]


def fail(message):
    print(f"power-window: FAIL: {message}")
    sys.exit(1)


def load_config(path, variables):
    """Reads a sign-off configuration with its includes; returns (power table, name, design path)."""
    def expand(text):
        for key, value in variables.items():
            text = text.replace(f"${key}", value)
        return text

    power = {}
    top = {}

    def read(file_path, is_top):
        file_path = expand(file_path)
        if not os.path.isfile(file_path):
            fail(f"configuration file {file_path} is missing")
        with open(file_path, "rb") as handle:
            data = tomllib.load(handle)
        if is_top:
            top.update(data)
            for key, value in data.get("vars", {}).items():
                variables.setdefault(key, str(value))
        includes = data.get("include", [])
        if isinstance(includes, str):
            includes = [includes]
        for include in includes:
            read(include, False)
        for key, value in data.get("power", {}).items():
            if key in power and power[key] != value:
                fail(f"power.{key} is set twice with different values")
            power[key] = value

    read(path, True)
    name = expand(top.get("name", os.path.splitext(os.path.basename(path))[0]))
    design = expand(top.get("design", ""))
    if not design:
        fail(f"{path} names no design description")
    return power, name, design


def build(design, out_dir, threads, simulator):
    """Builds the bench of a design description with the probe; returns the binary's path."""
    with open(design) as handle:
        description = json.load(handle)
    bench = description["bench"]
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{sram}/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
             "tb/models/sg13g2_slgcp_1.v"]
    files += description["files"] + bench["files"] + PROBE
    for path in files:
        if not os.path.isfile(path):
            fail(f"bench source {path} is missing")
    defines = sorted(set(description.get("defines", []) + bench.get("defines", []) + ["FUNCTIONAL"]))
    obj = os.path.join(out_dir, "obj")
    binary = os.path.join(obj, "bench")
    stamp = os.path.join(out_dir, "sources.txt")
    listing = "\n".join([simulator] + files + defines + bench.get("inc", [])) + "\n"
    digest = subprocess.run(["sha256sum"] + files, capture_output=True, text=True, check=True).stdout
    listing += digest
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == listing:
        return binary, description
    os.makedirs(out_dir, exist_ok=True)
    command = simulator.split() + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "--Mdir", obj, "-o", "bench", "-j", str(threads)]
    command += [f"+define+{name}" for name in defines]
    command += [f"-I{path}" for path in bench.get("inc", [])]
    command += files
    log = os.path.join(out_dir, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(binary):
        fail(f"the bench of {design} did not build (see {log})")
    with open(stamp, "w") as handle:
        handle.write(listing)
    return binary, description


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("--rev", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--sim", default="", help="the simulator's build command, with Verilator's options")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=300)
    args = parser.parse_args()

    if not args.sim.strip():
        fail("no simulator build command (--sim, SIM_BUILD in make)")
    power, name, design = load_config(args.config, {"rev": args.rev})
    if not os.path.isfile(design):
        fail(f"design description {design} is missing")
    out_dir = os.path.join(args.out, name)
    binary, description = build(design, out_dir, args.threads, args.sim)
    period = description["clocks"][0]["period_ns"]
    workload = power.get("workload")
    if not workload:
        fail(f"{args.config} sets no power.workload")
    plusargs = workload.split() + [f"+period_ns={period}", "+verilator+quiet"]
    log = os.path.join(out_dir, "run.log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.limit).returncode
        except subprocess.TimeoutExpired:
            fail(f"the workload run of {name} timed out after {args.limit} s")
    seconds = time.time() - start
    lines = [line.rstrip("\n") for line in open(log)]
    verdicts = [line for line in lines if not line.startswith("- ") and not line.startswith("WINDOW ")]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        fail(f"the workload run of {name} did not pass (exit {status}, see {log})")

    figures = {}
    for line in lines:
        match = re.fullmatch(r"WINDOW (\w+) (-?[0-9.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = [key for key in KEYS if key not in figures]
    if missing:
        fail(f"the probe printed no {', '.join(missing)} (see {log})")
    seen = [line for line in lines if line.startswith("WINDOW seen ")]
    if not seen or seen[0] != "WINDOW seen reset 1 released 1 enabled 1 sampled 1 beamed 1":
        fail(f"the run did not pass every phase: {seen[0] if seen else 'no phase line'}")
    if not figures["first_beam_ns"] < figures["last_sample_ns"]:
        fail(f"the first beam ({figures['first_beam_ns']} ns) comes after the last sample "
             f"({figures['last_sample_ns']} ns): no steady state")

    with open(os.path.join(out_dir, f"{name}.txt"), "w") as handle:
        handle.write(f"# Written by scripts/power_window.py from the workload run of {name}\n")
        handle.write(f"config {args.config}\nrev {args.rev}\nperiod_ns {period}\nplusargs {' '.join(plusargs)}\n")
        for key in KEYS:
            handle.write(f"{key} {figures[key]:.3f}\n" if key.endswith("_ns") else f"{key} {int(figures[key])}\n")
    print(f"power-window: {name}: period {period} ns, run {seconds:.1f} s, "
          f"reset released {figures['reset_release_ns']:.3f} ns, enabled {figures['enable_ns']:.3f} ns, "
          f"first beam {figures['first_beam_ns']:.3f} ns, last sample {figures['last_sample_ns']:.3f} ns, "
          f"end {figures['end_ns']:.3f} ns")
    print(f"power-window: {name}: window holds {int(figures['window_cycles'])} clk cycles, "
          f"{int(figures['window_samples'])} samples, {int(figures['window_beams'])} beams, "
          f"{int(figures['window_frames_opened'])} frames opened and {int(figures['window_frames_closed'])} "
          f"closed; the run has {int(figures['run_frames'])} frames and {int(figures['run_cycles'])} clk cycles")
    print(f"power-window: {name}: from_ns = {figures['first_beam_ns']:.3f}, to_ns = {figures['last_sample_ns']:.3f}")

    if args.check:
        errors = []
        for key, figure in (("from_ns", "first_beam_ns"), ("to_ns", "last_sample_ns")):
            value = power.get(key)
            if value is None:
                errors.append(f"power.{key} is not set")
                continue
            if not isinstance(value, (int, float)):
                errors.append(f"power.{key} is {value!r}, not a time")
                continue
            if abs(value - figures[figure]) > TOLERANCE_NS:
                errors.append(f"power.{key} = {value} but the run gives {figures[figure]:.3f}")
        if errors:
            fail(f"{name}: " + "; ".join(errors))
        print(f"power-window: {name}: PASS, the configured window equals the run's")


if __name__ == "__main__":
    main()
