#!/usr/bin/env python3
"""Outline, pin and SRAM match of two routed DEFs"""

import re
import sys

SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"


class DefError(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    print(f"match: reading {path}")

    # Die
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M)
    if not die:
        raise DefError(f"{path} has no DIEAREA")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    if not units:
        raise DefError(f"{path} has no UNITS")

    # Core, as the rows span it
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
    if not rows:
        raise DefError(f"{path} has no rows")
    row_ys = sorted({int(row[2]) for row in rows})
    if len(row_ys) < 2:
        raise DefError(f"{path} has a single row height")
    pitch = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    core = (min(int(row[1]) for row in rows), row_ys[0],
            max(int(row[1]) + int(row[4]) * int(row[5]) for row in rows), row_ys[-1] + pitch)

    # Pins, every shape and placement of every port
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS$", text, re.M | re.S)
    if not section:
        raise DefError(f"{path} has no PINS section")
    pins = {}
    name = None
    for line in section.group(2).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            name = words[1]
            if name in pins:
                raise DefError(f"{path}: pin {name} appears twice")
            pins[name] = {"header": " ".join(words[2:]), "ports": []}
        elif name is None:
            raise DefError(f"{path}: unparsed pin line '{line.strip()}'")
        elif words[:2] == ["+", "PORT"]:
            pins[name]["ports"].append([])
        elif words[:2] == ["+", "LAYER"] or words[0] == "+" and words[1] in ("FIXED", "PLACED", "COVER"):
            if not pins[name]["ports"]:
                pins[name]["ports"].append([])
            pins[name]["ports"][-1].append(" ".join(words[1:]).rstrip(" ;"))
        else:
            raise DefError(f"{path}: unparsed pin line '{line.strip()}'")
    if len(pins) != int(section.group(1)):
        raise DefError(f"{path}: PINS gives {section.group(1)}, the section holds {len(pins)}")

    # SRAMs
    srams = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) (.*);$", text, re.M):
        if match.group(2) != SRAM_MASTER:
            continue
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            raise DefError(f"{path}: SRAM {match.group(1)} is not placed")
        srams[match.group(1)] = (int(place.group(2)), int(place.group(3)), place.group(4))
    if not srams:
        raise DefError(f"{path} has no {SRAM_MASTER}")

    die_box = tuple(int(value) for value in die.groups())
    print(f"match: die {die_box}, core {core}, {len(pins)} pins, {len(srams)} SRAMs")
    return {"units": int(units.group(1)), "die": die_box, "core": core, "pins": pins, "srams": srams}


def compare(base, final):
    differences = []
    for key in ("units", "die", "core"):
        if base[key] != final[key]:
            differences.append(f"{key}: base {base[key]}, final {final[key]}")

    for name in sorted(set(base["pins"]) | set(final["pins"])):
        if name not in final["pins"]:
            differences.append(f"pin {name}: only in the base")
        elif name not in base["pins"]:
            differences.append(f"pin {name}: only in the final")
        elif base["pins"][name] != final["pins"][name]:
            base_pin = base["pins"][name]
            final_pin = final["pins"][name]
            if base_pin["header"] != final_pin["header"]:
                differences.append(f"pin {name}: base '{base_pin['header']}', final '{final_pin['header']}'")
            for index, (base_port, final_port) in enumerate(zip(base_pin["ports"], final_pin["ports"])):
                for base_line, final_line in zip(base_port, final_port):
                    if base_line != final_line:
                        differences.append(f"pin {name} port {index}: base '{base_line}', final '{final_line}'")
                if len(base_port) != len(final_port):
                    differences.append(f"pin {name} port {index}: base {len(base_port)} shapes, final {len(final_port)}")
            if len(base_pin["ports"]) != len(final_pin["ports"]):
                differences.append(f"pin {name}: base {len(base_pin['ports'])} ports, final {len(final_pin['ports'])}")

    for name in sorted(set(base["srams"]) | set(final["srams"])):
        if name not in final["srams"]:
            differences.append(f"SRAM {name}: only in the base")
        elif name not in base["srams"]:
            differences.append(f"SRAM {name}: only in the final")
        elif base["srams"][name] != final["srams"][name]:
            differences.append(f"SRAM {name}: base {base['srams'][name]}, final {final['srams'][name]}")
    return differences


def main():
    if len(sys.argv) != 3:
        print("usage: check_match.py BASE.def FINAL.def")
        return 1
    try:
        base = read_def(sys.argv[1])
        final = read_def(sys.argv[2])
    except DefError as error:
        print(f"FAIL: {error}")
        return 1

    # Compare and report every difference
    differences = compare(base, final)
    for line in differences:
        print(f"FAIL: {line}")
    if differences:
        print(f"match: {len(differences)} differences")
        return 1
    print(f"match: die, core, {len(base['pins'])} pins and {len(base['srams'])} SRAMs are equal")
    print("MATCH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
