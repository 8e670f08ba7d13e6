#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner of a sign-off run"""

import os
import re
import sys


def read_places(def_path):
    places = {}
    column = [None, None]
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    for line in open(def_path):
        match = pattern.match(line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        x = int(match.group(3)) / 1000.0
        y = int(match.group(4)) / 1000.0
        places[name] = (x, y)
        if match.group(2).startswith("RM_IHPSG13"):
            column[0] = x if column[0] is None else min(column[0], x)
            column[1] = x + 416.64 if column[1] is None else max(column[1], x + 416.64)
    if column[0] is None:
        raise SystemExit(f"FAIL: no SRAM in {def_path}")
    return places, column


def where(name, places, column):
    instance = name.replace("\\", "")
    if instance not in places:
        return "port" if "/" not in name and "." not in name else "not found"
    x, y = places[instance]
    band = "west band" if x < column[0] else "east band" if x > column[1] else "macro column"
    return f"{band} ({x:.0f}, {y:.0f})"


def worst(report):
    text = open(report).read()
    paths = text.split("Startpoint: ")[1:]
    if not paths:
        raise SystemExit(f"FAIL: no path in {report}")
    best = None
    for path in paths:
        start = path.split()[0]
        end = re.search(r"Endpoint: (\S+)", path).group(1)
        check = re.search(r"\((\w+) check", path)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", path)
        if not slack:
            raise SystemExit(f"FAIL: a path in {report} has no slack")
        value = float(slack.group(1))
        if best is None or value < best[0]:
            best = (value, start, end, check.group(1) if check else "data")
    return best


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: worst_paths.py SIGNOFF_OUT ROUTED.def")
    out, def_path = sys.argv[1:]
    places, column = read_places(def_path)
    timing = os.path.join(out, "timing")
    rows = 0
    print("mode,corner,kind,slack_ns,check,start,start_place,end,end_place")
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            for kind in ("setup", "hold"):
                report = os.path.join(timing, mode, corner, f"{kind}.rpt")
                if not os.path.exists(report):
                    raise SystemExit(f"FAIL: no {report}")
                slack, start, end, check = worst(report)
                print(f"{mode},{corner},{kind},{slack:.3f},{check},{start},{where(start, places, column)},"
                      f"{end},{where(end, places, column)}")
                rows += 1
    if rows == 0:
        raise SystemExit("FAIL: no timing report")


if __name__ == "__main__":
    main()
