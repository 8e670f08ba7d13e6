#!/usr/bin/env python3
# Latency and throughput checks on the testbench trace

import pathlib
import sys

LATENCY_LIMIT = 31 + 12


def main():
    run = pathlib.Path(sys.argv[1])
    events = {}
    for line in (run / "trace.txt").read_text().split("\n"):
        if line:
            name, kind, cycle = line.split()
            events.setdefault((name, kind), []).append(int(cycle))
    segments = [line.split() for line in (run / "segments.txt").read_text().split("\n") if line]

    failures = 0
    for name in ("dif", "dit"):
        inputs = events.get((name, "in"), [])
        outputs = events.get((name, "out"), [])
        if not inputs or len(inputs) != len(outputs) or len(inputs) % 32:
            print(f"{name}: {len(inputs)} words in, {len(outputs)} out")
            failures += 1
            continue
        rows = len(inputs) // 32
        latency = [outputs[32 * r] - inputs[32 * r] for r in range(rows)]
        for label, first, count in segments:
            first, count = int(first), int(count)
            chosen = range(first, first + count)
            worst = max(latency[r] for r in chosen)
            if label == "isolated":
                row = first
                tail = outputs[32 * row + 31] - inputs[32 * row + 31]
                emptied = outputs[32 * row + 31] < inputs[32 * (row + 1)]
                print(f"{name}: isolated row, latency {latency[row]}, last word out {tail} cycles after the last in")
                if not emptied or latency[row] > LATENCY_LIMIT:
                    print(f"{name}: isolated row did not leave on its own within the limit")
                    failures += 1
            elif label == "back-to-back":
                span = outputs[32 * (first + count) - 1] - outputs[32 * first]
                print(f"{name}: {count} rows back to back, latency {worst}, {32 * count} words out in {span + 1} cycles")
                if worst > LATENCY_LIMIT or span != 32 * count - 1:
                    print(f"{name}: back-to-back rows lost cycles or exceeded {LATENCY_LIMIT}")
                    failures += 1
            else:
                print(f"{name}: {count} rows with gaps and holds, worst latency {worst}")

    if failures:
        print(f"timing: FAIL, {failures} checks")
        sys.exit(1)
    print("timing: PASS")


if __name__ == "__main__":
    main()
