#!/usr/bin/env python3
# Faulty copies of the RTL for the grade bench's flag checks

import glob
import os
import shutil
import sys

SET_BRANCH = """    end else if (calibration_saturation) begin
      status_calibration_saturation <= 1'b1;
    end else if (clear_calibration_saturation) begin
      status_calibration_saturation <= 1'b0;
    end"""

# The flag set one edge late
LATE_SET = """    end else if (saturation_late) begin
      status_calibration_saturation <= 1'b1;
    end else if (clear_calibration_saturation) begin
      status_calibration_saturation <= 1'b0;
    end"""
LATE_DECLARATION = """  logic saturation_late;
  always_ff @(posedge clk) saturation_late <= calibration_saturation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_calibration_saturation <= 1'b0;"""
FLOP_START = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_calibration_saturation <= 1'b0;"""

# A clear that wins over a set in the same cycle
CLEAR_WINS = """    end else if (clear_calibration_saturation) begin
      status_calibration_saturation <= 1'b0;
    end else if (calibration_saturation) begin
      status_calibration_saturation <= 1'b1;
    end"""


def mutate(source, folder, name):
    target = os.path.join(folder, name)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for path in glob.glob(os.path.join(source, "*.sv")):
        shutil.copy(path, target)
    path = os.path.join(target, "register_file.sv")
    text = open(path).read()
    if text.count(SET_BRANCH) != 1 or text.count(FLOP_START) != 1:
        raise SystemExit(f"{path}: the STATUS flop's set and clear are not as expected")
    if name == "late-set":
        text = text.replace(SET_BRANCH, LATE_SET).replace(FLOP_START, LATE_DECLARATION)
    else:
        text = text.replace(SET_BRANCH, CLEAR_WINS)
    open(path, "w").write(text)
    print(f"{target}: {name}")


def main():
    source = sys.argv[1] if len(sys.argv) > 1 else "rtl"
    folder = sys.argv[2] if len(sys.argv) > 2 else "build/grade164"
    for name in ("late-set", "clear-wins"):
        mutate(source, folder, name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
