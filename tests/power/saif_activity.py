#!/usr/bin/env python3
import argparse
import re
import sys

NET_ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}


def fail(message):
    print(f"saif activity: {message}", file=sys.stderr)
    sys.exit(2)


def read_saif(path, scope):
    """Seconds per tick, closing time in ticks, and {net: (high ticks, transitions)} for the nets in scope."""
    timescale = None
    closed_at = None
    nets = {}
    stack = []
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if line.startswith("(TIMESCALE"):
                match = re.fullmatch(r"\(TIMESCALE (\d+)\s*([a-z]+)\)", line)
                if not match or match[2] not in UNITS:
                    fail(f"unknown TIMESCALE in {path}: {line}")
                timescale = int(match[1]) * UNITS[match[2]]
            elif line.startswith("(DURATION"):
                closed_at = int(re.fullmatch(r"\(DURATION (\d+)\)", line)[1])
            elif line.startswith("(INSTANCE "):
                stack.append(line.split()[1])
            elif line in ("(NET", "(SAIFILE"):
                stack.append(line[1:])
            elif line == ")":
                if not stack:
                    fail(f"unbalanced parentheses in {path}")
                stack.pop()
            elif stack[:-1] == scope and stack[-1:] == ["NET"]:
                match = NET_ENTRY.match(line)
                if not match:
                    fail(f"unreadable net entry in {path}: {line}")
                nets[match[1]] = (int(match[3]), int(match[4]))
    if timescale is None or closed_at is None:
        fail(f"no TIMESCALE or DURATION in {path}")
    if stack:
        fail(f"{path} ends inside {' '.join(stack)}")
    return timescale, closed_at, nets


def main():
    parser = argparse.ArgumentParser(description="Transitions per second and duty of every net in one window.")
    parser.add_argument("start", help="SAIF file closed at the start of the window")
    parser.add_argument("end", help="SAIF file closed at the end of the window")
    parser.add_argument("output", help="table of net, transitions per second and duty")
    parser.add_argument("--scope", default="SAIFILE/TOP/pdec_tb/dut")
    arguments = parser.parse_args()
    scope = arguments.scope.split("/")

    # Verilator writes DURATION as the time of closing, counted from zero, and counts a rise for every net that
    # is high when the file opens. Both files open at the start of the window, so their difference is exact.
    timescale, start, before = read_saif(arguments.start, scope)
    end_timescale, end, after = read_saif(arguments.end, scope)
    if end_timescale != timescale:
        fail("the two files differ in TIMESCALE")
    if not after:
        fail(f"no net under {arguments.scope} in {arguments.end}")
    if before.keys() != after.keys():
        fail("the two files list different nets")
    ticks = end - start
    if ticks <= 0:
        fail(f"the window opens at {start} and closes at {end} ticks")
    seconds = ticks * timescale

    # Verilator writes a bus bit as name\[3\] and an escaped name as name[3]. The timer spells both name[3].
    rows = {}
    for name, (high, transitions) in after.items():
        high -= before[name][0]
        transitions -= before[name][1]
        if high < 0 or high > ticks or transitions < 0:
            fail(f"{name} has {transitions} transitions and {high} high ticks in a window of {ticks}")
        row = f"{transitions / seconds:.6g} {high / ticks:.6g}"
        timer_name = name.replace("\\", "")
        if rows.setdefault(timer_name, row) != row:
            fail(f"{timer_name} is listed twice with different activity")
    with open(arguments.output, "w") as table:
        for name, row in rows.items():
            table.write(f"{name} {row}\n")
    print(f"saif activity: {len(rows)} nets over {seconds * 1e9:.3f} ns")


if __name__ == "__main__":
    main()
