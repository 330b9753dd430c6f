#!/usr/bin/env python3
"""Summarise the level trace of a bench run (scripts/level_trace.sv)."""
import re
import statistics
import sys

TRACE = re.compile(r"TRACE (\d+) (\S+) (\w+)((?: -?\d+)*)")
LANE = re.compile(r"u_lane(\d)|g_lane\[(\d)\]")


def read_events(path):
    events = []
    with open(path) as log:
        for line in log:
            match = TRACE.match(line)
            if not match:
                continue
            lane_match = LANE.search(match.group(2))
            lane = int(lane_match.group(1) or lane_match.group(2))
            values = [int(v) for v in match.group(4).split()]
            events.append((int(match.group(1)), lane, match.group(3), values))
    return events


def split_rounds(events):
    starts = sorted({cycle for cycle, _, kind, _ in events if kind == "round"})
    bounds = starts + [None]
    return [[e for e in events if e[0] >= bounds[k] and (bounds[k + 1] is None or e[0] < bounds[k + 1])]
            for k in range(len(starts))], starts


def describe(feature, lane_events):
    # Walk the lane's events back from the feature's end to its level-2 command
    cycle, _, _, (feature_id, length) = feature
    begin = cycle - length - 20
    steps = [e for e in lane_events if begin <= e[0] <= cycle]
    switches, first_waits, later_waits = [], [], []
    level_end = None
    first_pass = False
    for when, _, kind, values in steps:
        if kind == "end" and values[0] == feature_id and values[1] > 0:
            level_end = when
        elif kind == "command" and values[0] == feature_id and level_end is not None:
            switches.append(when - level_end)
            level_end = None
            first_pass = True
        elif kind == "update":
            if first_pass:
                first_waits.append(values[1])
                first_pass = False
            else:
                later_waits.append(values[1])
    return switches, first_waits, max(later_waits, default=0)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: level_trace.py LOG")
    events = read_events(sys.argv[1])
    rounds, starts = split_rounds(events)
    print(f"level trace: {len(events)} events, {len(rounds)} rounds")
    for number, (round_events, start) in enumerate(zip(rounds, starts), 1):
        # First level-2 command of each lane
        delays = []
        for lane in range(4):
            commands = [e[0] for e in round_events if e[1] == lane and e[2] == "command" and e[3][1] == 2]
            delays.append(str(commands[0] - start) if commands else "none")
        print(f"round {number}: first level-2 commands {' '.join(delays)} cycles after the round start")

        # Features that reached level 0
        level0 = {(e[1], e[3][0]) for e in round_events if e[2] == "end" and e[3][1] == 0}
        features = [e for e in round_events if e[2] == "feature"]
        full = [e for e in features if (e[1], e[3][0]) in level0]
        lengths = sorted(e[3][1] for e in full)
        if not lengths:
            print(f"round {number}: no feature reached level 0")
            continue
        print(f"round {number}: {len(full)} of {len(features)} features reach level 0, median "
              f"{statistics.median(lengths):.0f}, longest {lengths[-1]}, "
              f"{sum(1 for n in lengths if n > 2800)} over 2800 cycles")

        # Longest features and where their cycles went
        for feature in sorted(full, key=lambda e: -e[3][1])[:4]:
            lane_events = [e for e in round_events if e[1] == feature[1] and e[2] != "feature"]
            switches, first_waits, later_wait = describe(feature, lane_events)
            print(f"  feature {feature[3][0]} on lane {feature[1]}: {feature[3][1]} cycles, switches "
                  f"{' and '.join(map(str, switches))} cycles, first iterations wait "
                  f"{' and '.join(map(str, first_waits))}, longest later wait {later_wait}")


if __name__ == "__main__":
    main()
