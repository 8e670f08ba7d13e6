# Scan input swap

import re
import sys


def instance_name(report_name):
    return report_name.replace("\\[", "[").replace("\\]", "]")


def find_chain_flops(report, chain, positions):
    names = {}
    with open(report) as handle:
        next(handle)
        for line in handle:
            index, position, name = line.rstrip("\n").split("\t")
            if int(index) == chain and int(position) in positions:
                names[int(position)] = instance_name(name)
    missing = [p for p in positions if p not in names]
    if missing:
        sys.exit(f"swap: chain {chain} has no flop at {missing} in {report}")
    return [names[p] for p in positions]


def scan_input_span(text, name):
    start = text.find(f"\\{name} ")
    if start < 0:
        start = text.find(f" {name} (")
    if start < 0:
        sys.exit(f"swap: no instance {name} in the netlist")
    end = text.find(";", start)
    match = re.compile(r"\.SCD\(([^)]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"swap: {name} has no SCD connection")
    return match.start(1), match.end(1)


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: swap_scan_inputs.py NETLIST REPORT CHAIN FIRST SECOND OUT")
    netlist, report, chain, first, second, out = sys.argv[1:]
    names = find_chain_flops(report, int(chain), [int(first), int(second)])
    with open(netlist) as handle:
        text = handle.read()

    # Swap the two nets, the later span first so the earlier offsets stay valid
    spans = sorted(scan_input_span(text, name) for name in names)
    nets = [text[a:b] for a, b in spans]
    if nets[0] == nets[1]:
        sys.exit("swap: both flops read the same net")
    for (a, b), net in reversed(list(zip(spans, reversed(nets)))):
        text = text[:a] + net + text[b:]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"swap: {names[0]} now reads {nets[1].strip()}, {names[1]} reads {nets[0].strip()}")


if __name__ == "__main__":
    main()
