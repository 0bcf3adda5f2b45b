#!/usr/bin/env python3
"""Compare the port traces of one run from several random starts.

Usage: trace_compare.py REFERENCE OTHER [OTHER ...]

Each trace holds a line at every clk falling edge and at every fclk falling
edge, as the bench writes it under SF_PORT_TRACE. The interface qualifies data
by its valid, so snoop words and transmitted flits count only while their
valid is high, and outputs count only from the first line of each clock whose
reset input is high, since the start state is free until the reset has acted.
The scan outputs carry the last register of each chain, which has no reset in
functional mode, so they are left out. The script prints the first cycle of
each clock at which a trace differs from the reference, with both lines, and
exits 1 if any trace differs, is cut short, or holds a line that it cannot
read.
"""

import sys


def fail(message):
    print(f"trace compare: {message}")
    print("FAIL trace compare")
    sys.exit(1)


def read(path):
    """Return {clock: [(cycle, outputs)]} from the first line out of reset."""
    lines = {"clk": [], "fclk": []}
    out_of_reset = {"clk": False, "fclk": False}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] == "clk" and len(fields) == 19 and fields[2] == "ready" and fields[17] == "rst":
                    cycle = int(fields[1])
                    ready, valid = fields[3], fields[5]
                    # snp_valid is printed bit 3 first, the words cluster 0 first
                    words = [fields[6 + c] if valid[3 - c] == "1" else "-" for c in range(4)]
                    link_up, credit, tx_valid, tx_data = fields[11:15]
                    outputs = (ready, valid, *words, link_up, credit, tx_valid, tx_data if tx_valid == "1" else "-")
                    reset_high = fields[18] == "1"
                elif fields[0] == "fclk" and len(fields) == 9 and fields[2] == "link" and fields[7] == "rst":
                    cycle = int(fields[1])
                    link_up, credit, tx_valid, tx_data = fields[3:7]
                    outputs = (link_up, credit, tx_valid, tx_data if tx_valid == "1" else "-")
                    reset_high = fields[8] == "1"
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {number} cannot be read: {line.strip()[:120]}")
            clock = fields[0]
            if reset_high:
                out_of_reset[clock] = True
            if out_of_reset[clock]:
                lines[clock].append((cycle, outputs))
    for clock in lines:
        if not lines[clock]:
            fail(f"{path} has no {clock} line with the reset input high")
    return lines


def main():
    if len(sys.argv) < 3:
        fail("give a reference trace and at least one other")
    reference_path = sys.argv[1]
    reference = read(reference_path)
    differ = False
    for path in sys.argv[2:]:
        other = read(path)
        for clock in ("clk", "fclk"):
            first, second = reference[clock], other[clock]
            if len(first) != len(second):
                print(f"{path}: {len(second)} {clock} lines out of reset, the reference has {len(first)}")
                differ = True
            for (cycle_a, outputs_a), (cycle_b, outputs_b) in zip(first, second):
                if (cycle_a, outputs_a) != (cycle_b, outputs_b):
                    print(f"{path}: first {clock} difference at {clock} cycle {cycle_a} of the reference, {cycle_b} here")
                    print(f"  reference: {' '.join(outputs_a)[:200]}")
                    print(f"  this one:  {' '.join(outputs_b)[:200]}")
                    differ = True
                    break
            else:
                if len(first) == len(second):
                    print(f"{path}: {len(first)} {clock} lines out of reset, equal to the reference")
    if differ:
        print("FAIL trace compare")
        sys.exit(1)
    print("PASS trace compare")


if __name__ == "__main__":
    main()
