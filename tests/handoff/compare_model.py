#!/usr/bin/env python3
import argparse
import re
import sys

# on slack, for setup and hold at the inputs and clock-to-output at the outputs
TOLERANCE_PS = 3.0


def read_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            port, direction, setup, hold = line.split()
            table[port] = (direction, setup, hold)
    return table


def difference(flat, model):
    if flat == "none" and model == "none":
        return 0.0
    if "none" in (flat, model):
        return None
    return float(model) - float(flat)


def main():
    parser = argparse.ArgumentParser(description="Compare a timing model's port timing with the flat block's.")
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("sdc", help="integration SDC, for the ports that only set_max_delay bounds")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    flat = read_table(args.flat)
    model = read_table(args.model)
    bounded = set()
    for command in open(args.sdc).read().replace("\\\n", " ").split("\n"):
        match = re.match(r"^set_max_delay .*?-from (.*?)( -to .*)?$", command)
        if match:
            bounded.update(re.findall(r"get_ports \{(\S+)\}", match.group(1)))
    failures = []
    if set(flat) != set(model):
        failures.append("ports differ: " + " ".join(sorted(set(flat) ^ set(model))))

    worst = {"input setup": 0.0, "input hold": 0.0, "clock-to-output": 0.0}
    output_hold = []
    compared = 0
    for port in sorted(set(flat) & set(model)):
        direction = flat[port][0]
        # An asynchronous input is timed against set_max_delay without clock latency in the flat block, while
        # the model's arc counts from the clock pin, so the two differ by the latency.
        if port in bounded:
            continue
        checks = [("input setup", 1), ("input hold", 2)] if direction == "input" else [("clock-to-output", 1)]
        for name, column in checks:
            delta = difference(flat[port][column], model[port][column])
            if delta is None:
                failures.append(f"{port} {name}: flat {flat[port][column]}, model {model[port][column]}")
                continue
            compared += 1
            if abs(delta) > abs(worst[name]):
                worst[name] = delta
            if abs(delta) > TOLERANCE_PS:
                failures.append(f"{port} {name}: slack {flat[port][column]} flat, {model[port][column]} model")
        if direction == "output":
            delta = difference(flat[port][2], model[port][2])
            if delta is not None:
                output_hold.append(delta)

    print(f"{args.corner}: {compared} port checks compared, tolerance {TOLERANCE_PS:.1f} ps; largest model - flat: "
          + ", ".join(f"{name} {value:+.2f} ps" for name, value in worst.items()))
    print(f"{args.corner}: not compared: {', '.join(sorted(bounded)) or 'none'} (set_max_delay only)")
    # The model has one clock-to-output arc, the late one, so it is also used for hold at the outputs.
    if output_hold:
        print(f"{args.corner}: output hold not judged, the model's late clock-to-output gives "
              f"{min(output_hold):+.2f} to {max(output_hold):+.2f} ps more hold slack than the flat block")
    for failure in failures[:20]:
        print(f"FAIL {args.corner}: {failure}")
    if len(failures) > 20:
        print(f"FAIL {args.corner}: {len(failures) - 20} more ports")
    if failures:
        sys.exit(1)
    print(f"PASS {args.corner}: the model's port timing matches the flat block")


if __name__ == "__main__":
    main()
