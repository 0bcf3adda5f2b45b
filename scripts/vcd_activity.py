#!/usr/bin/env python3
"""Toggle counts and high time of every bit under one scope of a VCD file."""

import sys


def fail(message):
    print(f"vcd activity: {message}")
    print("FAIL vcd activity")
    sys.exit(1)


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: vcd_activity.py VCD SCOPE OUTPUT [WINDOW_NS] (SCOPE such as sf_tb.dut)")
    vcd_name, scope_name, output_name = sys.argv[1:4]
    expected_ns = float(sys.argv[4]) if len(sys.argv) == 5 else None
    scope_wanted = scope_name.split(".")

    # Read the header
    # Each identifier code can stand for several names, because the dump gives
    # a port and the net that it connects the same code.
    names = {}
    widths = {}
    scale_ps = None
    stack = []
    vcd = open(vcd_name, "r")
    header_lines = []
    for line in vcd:
        header_lines.append(line)
        if "$enddefinitions" in line:
            break
    else:
        fail(f"no $enddefinitions in {vcd_name}")
    header = " ".join(header_lines).split()
    position = 0
    while position < len(header):
        word = header[position]
        if word == "$timescale":
            text = ""
            position += 1
            while header[position] != "$end":
                text += header[position]
                position += 1
            units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
            number = text.rstrip("fpnus")
            scale_ps = float(number) * units.get(text[len(number):], 0.0)
        elif word == "$scope":
            stack.append(header[position + 2])
            position += 3
        elif word == "$upscope":
            stack.pop()
            position += 1
        elif word == "$var":
            width = int(header[position + 2])
            code = header[position + 3]
            name = header[position + 4]
            position += 5
            lowest = 0
            step = 1
            if header[position] != "$end":
                high_index, low_index = (int(number) for number in header[position].strip("[]").split(":"))
                lowest = low_index
                step = 1 if high_index >= low_index else -1
            while header[position] != "$end":
                position += 1
            if stack[: len(scope_wanted)] == scope_wanted:
                path = ".".join(stack[len(scope_wanted):] + [name])
                names.setdefault(code, []).append((path, lowest, step))
                widths[code] = width
        position += 1
    if not scale_ps:
        fail(f"no timescale in {vcd_name}")
    if not names:
        fail(f"no signal under {scope_name} in {vcd_name}")
    print(f"vcd activity: {sum(len(paths) for paths in names.values())} names, {len(names)} codes under {scope_name}")

    # Count toggles and high time bit by bit
    # Unknown and floating values count as 0.
    value = {code: 0 for code in names}
    toggles = {code: {} for code in names}
    high = {code: {} for code in names}
    rise = {code: {} for code in names}
    first_time = None
    time = 0

    # Values at the first time stamp set the start and are not toggles
    def change(code, new):
        old = value[code]
        diff = old ^ new
        if not diff:
            return
        value[code] = new
        counts = toggles[code]
        rises = rise[code]
        highs = high[code]
        if time == first_time:
            while diff:
                low_bit = diff & -diff
                diff ^= low_bit
                rises[low_bit.bit_length() - 1] = time
            return
        while diff:
            low_bit = diff & -diff
            bit = low_bit.bit_length() - 1
            diff ^= low_bit
            counts[bit] = counts.get(bit, 0) + 1
            if new & low_bit:
                rises[bit] = time
            else:
                highs[bit] = highs.get(bit, 0) + time - rises.pop(bit)

    for line in vcd:
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if first_time is None:
                first_time = time
        elif head in "01xzXZ":
            code = line[1:].rstrip("\n")
            if code in value:
                change(code, 1 if head == "1" else 0)
        elif head in "bB":
            bits, code = line[1:].split()
            if code in value:
                change(code, int(bits.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0"), 2))
        elif line.startswith("$dumpvars") or line.startswith("$end") or head in " \n$":
            continue
        elif head in "rR":
            continue
        else:
            fail(f"unparsed line: {line.strip()[:60]}")
    vcd.close()
    if first_time is None:
        fail(f"no value changes in {vcd_name}")

    end_time = time
    window_ps = (end_time - first_time) * scale_ps
    if window_ps <= 0:
        fail(f"window of {window_ps} ps in {vcd_name}")

    # Compare with the window that the run asked for
    # The last time stamp is the last change, which the running clocks keep
    # within a cycle of the window's end.
    if expected_ns is not None and abs(window_ps / 1000.0 - expected_ns) > 0.01 * expected_ns:
        fail(f"{vcd_name} covers {window_ps / 1000.0:.1f} ns, the run asked for {expected_ns:.1f} ns")

    # Write one line a bit
    written = 0
    with open(output_name, "w") as out:
        out.write(f"# Written by scripts/vcd_activity.py from {vcd_name}, scope {scope_name}\n")
        out.write(f"window_ps {window_ps:.0f}\n")
        for code, paths in names.items():
            for bit in range(widths[code]):
                count = toggles[code].get(bit, 0)
                high_time = high[code].get(bit, 0)
                if bit in rise[code]:
                    high_time += end_time - rise[code][bit]
                for path, lowest, step in paths:
                    name = path if widths[code] == 1 else f"{path}[{lowest + step * bit}]"
                    out.write(f"{name} {count} {high_time * scale_ps:.0f}\n")
                    written += 1
    print(f"vcd activity: {written} bits over {window_ps / 1000.0:.1f} ns into {output_name}")


if __name__ == "__main__":
    main()
