#!/usr/bin/env python3
# Hand-off SDC

import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def read_arrivals(paths):
    arrivals = {}
    for corner, path in zip(CORNERS, paths):
        arrivals[corner] = {}
        with open(path) as handle:
            for line in handle:
                clock, value = line.split()
                arrivals[corner][clock] = float(value)
    return arrivals


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, lambda match: replacement, text, flags=re.M)
    if count != 1:
        fail(f"expected one {what} in the SDC, found {count}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--arrivals", required=True, nargs=3, metavar=CORNERS)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.sdc) as handle:
        text = handle.read()
    arrivals = read_arrivals(args.arrivals)
    design = re.match(r"# (\S+) constraints\n", text)
    if not design:
        fail(f"{args.sdc} does not begin with its title")
    design = design.group(1)

    # Fix the mode
    text = replace_once(text, r"^# Mode: .*\nset mode flow\nif \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n  set mode \$::env\(SIGNOFF_MODE\)\n\}\n",
                        f"# Mode\nset mode {args.mode}\n", "mode selection")
    text = replace_once(text, r'^puts "\S+\.sdc: mode \$mode"\n', "", "mode message")

    # Give each clock a virtual partner with the same period, created before the uncertainty so
    # that it takes the same. The partner stands for the clock of the registers outside.
    sources = re.findall(r"^create_clock -name (\w+) -period (\S+) \[get_ports \w+\]\n", text, flags=re.M)
    if not sources:
        fail("no clock found")
    partners = "".join(f"create_clock -name {clock}_partner -period {period}\n" for clock, period in sources)
    last = text.index("\n", text.index(f"create_clock -name {sources[-1][0]} ")) + 1
    text = text[:last] + partners + text[last:]
    clocks = [clock for clock, _ in sources]

    # Propagate the built clock trees
    text, count = re.subn(r"^(set_clock_uncertainty -hold .*\n)",
                          lambda match: match.group(1) + f"set_propagated_clock [get_clocks {{{' '.join(clocks)}}}]\n",
                          text, flags=re.M)
    if count != 1:
        fail(f"expected one hold uncertainty in the SDC, found {count}")

    # Find the clock behind each budget variable, and write the arrivals in place of the sign-off procedures
    budgets = dict(re.findall(r"^set (\w+) \[at_mean_arrival (\w+)\]\n", text, flags=re.M))
    if not budgets or set(budgets.values()) - set(clocks):
        fail("the port budgets name no clock of the SDC")
    for clock in clocks:
        missing = [corner for corner in CORNERS if clock not in arrivals[corner]]
        if missing:
            fail(f"no arrival of {clock} at the {', '.join(missing)} corner")
    table = "\n".join(
        f"  {corner} {{{' '.join(f'{clock} {arrivals[corner][clock]:.3f}' for clock in clocks)}}}" for corner in CORNERS)
    latencies = "\n".join(
        f"set {clock}_arrival [dict get $clock_arrival $corner {clock}]\n"
        f"set_clock_latency ${clock}_arrival [get_clocks {clock}_partner]" for clock in clocks)
    arrival_block = f"""# Port budgets count from the mean register arrival of each clock, in ns at each corner,
# measured on {args.layout} in run {args.run}.
# An input's delay adds the arrival, and an output is timed against a partner clock that reaches
# the registers outside at that arrival. Under set_max_delay -ignore_clock_latency this keeps the
# arrival on inputs and drops it on outputs, as sign-off's reference registers do.
# Set CORNER in the environment to slow, typ or fast before reading this file.
if {{![info exists ::env(CORNER)]}} {{
  error "{design}_{args.mode}.sdc: set CORNER to slow, typ or fast"
}}
set corner $::env(CORNER)
puts "{design}_{args.mode}.sdc: $corner corner"
set clock_arrival {{
{table}
}}
{latencies}
"""
    text = replace_once(text, r"^# Port budgets count from the mean register arrival of each clock\n"
                        r"source /opt/signoff/sdc\.tcl\n(set \w+ \[at_mean_arrival \w+\]\n)+",
                        arrival_block, "port budget block")

    # Add the arrival to each input's delay, and time each output against its clock's partner
    def budget(match):
        command, variable, side, value = match.groups()
        if variable not in budgets:
            fail(f"{command} uses ${variable}, which names no clock")
        clock = budgets[variable]
        if command == "set_input_delay":
            return f"{command} -clock {clock} {side} [expr {{{value} + ${clock}_arrival}}]"
        return f"{command} -clock {clock}_partner {side} {value}"

    text, count = re.subn(r"(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) (-?[0-9.]+)", budget, text)
    print(f"handoff_sdc: {count} port budgets of {design} in mode {args.mode} written with the arrivals")

    # Let the clock exceptions cover the partners too
    def exception(match):
        clock = match.group(1)
        return f"[get_clocks {{{clock} {clock}_partner}}]" if clock in clocks else match.group(0)

    lines = []
    for line in text.split("\n"):
        if re.match(r"set_(max_delay|min_delay|false_path|multicycle_path|clock_groups)\b", line):
            line = re.sub(r"\[get_clocks (\w+)\]", exception, line)
        lines.append(line)
    text = "\n".join(lines)
    for word in ("at_mean_arrival", "/opt/signoff", "{*}$", "SIGNOFF_MODE"):
        if word in text:
            fail(f"'{word}' is still in the hand-off SDC")

    title = f"# {design} constraints, {args.mode} mode, for hand-off\n"
    notice = f"# Generated by scripts/handoff_sdc.py from {args.sdc}\n"
    text = title + notice + text[text.index("\n") + 1:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"handoff_sdc: wrote {args.out}")


if __name__ == "__main__":
    main()
