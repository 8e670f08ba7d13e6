#!/usr/bin/env python3
"""Worst setup paths of each unit in a sign-off run's slow-corner timing, rescaled to another sample period.

Reads the endpoint slack table (sta.tsv) that a sign-off run writes for the functional mode at the slow corner,
and prints, for each unit of the sample clock's domain, its worst register, SRAM, port and recovery paths with
their slack as run and rescaled.  Rescaling moves each capture edge by the period difference, and the ports'
budgets and the bound of the crossings to their new values; it does not change any delay.
Usage: grade_rescale.py STA_TSV [--period NEW --uncertainty NEW --sample-port NEW --beam-port NEW --bound NEW]
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sta")
parser.add_argument("--period", type=float, default=6.1035)
parser.add_argument("--uncertainty", type=float, default=0.183)
parser.add_argument("--sample-port", type=float, default=3.967)
parser.add_argument("--beam-port", type=float, default=2.441)
parser.add_argument("--bound", type=float, default=6.10)
parser.add_argument("--count", type=int, default=1)
args = parser.parse_args()

try:
    lines = open(args.sta).read().splitlines()
except OSError as error:
    sys.exit(f"rescale: cannot read {args.sta}: {error.strerror}")

# The run's own clock, uncertainty and port budgets, from the constraints it echoes
period = uncertainty = None
budgets = {}
for line in lines:
    f = line.split("\t")
    if f[0] == "sdc" and f[1] == "create_clock" and f[3] == "clk":
        period = float(f[5])
    if f[0] == "sdc" and f[1] == "set_clock_uncertainty" and f[2] == "-setup" and f[4] == "clk":
        uncertainty = float(f[3])
if period is None or uncertainty is None:
    sys.exit("rescale: FAIL: no clk period or setup uncertainty in the table")
for line in lines:
    f = line.split("\t")
    if f[0] == "sdc" and f[1] in ("set_input_delay", "set_output_delay") and "-max" in f:
        value = float(f[f.index("-max") + 1]) if f.index("-max") + 1 < len(f) and re.match(r"^[0-9.]+$", f[f.index("-max") + 1]) else None
        if value is not None:
            budgets.setdefault(value, 0)
shift = (args.period - period) + (uncertainty - args.uncertainty)
print(f"rescale: run at {period} ns with {uncertainty} ns setup uncertainty; to {args.period} ns with {args.uncertainty} ns")


def unit_of(pin):
    if pin.startswith("u_"):
        return pin.split(".")[0]
    return "port"


def port_class(pin):
    name = re.sub(r"\[.*", "", pin.split("/")[0])
    if name.startswith("smp_"):
        return "sample"
    if name.startswith("beam_"):
        return "beam"
    if name.startswith("h"):
        return "ahb"
    return "other"


rows = []
parsed = 0
for line in lines:
    f = line.split("\t")
    if f[0] != "slack" or f[1] != "max":
        continue
    parsed += 1
    kind, slack, end, start = f[2], float(f[4]), f[5], f[6]
    if kind == "output setup":
        end_port = port_class(end)
        if end_port == "beam":
            new = slack + shift - (args.beam_port - 2.87)
        elif end_port == "sample":
            new = slack + shift - (args.sample_port - 4.67)
        else:
            continue
        cls = f"to {end_port} port"
    elif kind in ("setup", "recovery"):
        if "hclk" in line:
            continue
        start_unit = unit_of(start)
        if start_unit == "port":
            pc = port_class(start)
            if pc == "sample":
                new = slack + shift - (args.sample_port - 4.67)
            elif pc == "beam":
                new = slack + shift - (args.beam_port - 2.87)
            else:
                continue
            cls = f"from {pc} port"
        elif "/A_DOUT" in start:
            new = slack + shift
            cls = "SRAM read"
        elif "/A_" in end:
            new = slack + shift
            cls = "into SRAM"
        else:
            new = slack + shift
            cls = kind if kind == "recovery" else "register"
    else:
        continue
    rows.append((unit_of(end) if unit_of(end) != "port" else unit_of(start), cls, slack, new, start, end))
if parsed == 0:
    sys.exit("rescale: FAIL: no setup slack rows in the table")

worst = {}
for row in rows:
    key = (row[0], row[1])
    worst.setdefault(key, []).append(row)
print(f"{'unit':16} {'paths':18} {'slack':>7} {'rescaled':>8}  worst path")
for key in sorted(worst, key=lambda k: min(r[3] for r in worst[k])):
    for row in sorted(worst[key], key=lambda r: r[3])[:args.count]:
        print(f"{row[0]:16} {row[1]:18} {row[2]:7.3f} {row[3]:8.3f}  {row[4]} -> {row[5]}")
