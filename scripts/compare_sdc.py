#!/usr/bin/env python3
"""Compare hand-off constraints with the project's, as read back"""
import argparse
import collections
import re
import sys

REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")
DELAY = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^}]*)\}\]$")


def say(text):
    print(f"compare sdc: {text}", flush=True)


# Read the constraints that a session wrote, one command a line, reference pins apart
def read_written(path):
    commands = collections.Counter()
    references = collections.defaultdict(set)
    delayed = set()
    clocks = []
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = " ".join(line.split())
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        delay = DELAY.match(REFERENCE.sub("", line))
        if delay:
            direction, clock, ports = delay.groups()
            delayed.update(f"{direction} {port}" for port in ports.split())
            for pin in REFERENCE.findall(line):
                references[clock].add(pin)
        if line.startswith("create_clock"):
            clocks.append(line)
        commands[REFERENCE.sub("", line)] += 1
    if not commands:
        raise ValueError(f"{path} holds no constraint")
    return commands, references, delayed, clocks


# Read the worst slack of each path group
def read_slacks(path):
    slacks = {}
    for line in open(path):
        match = re.fullmatch(r"(setup|hold) \{(.+)\} (-?[0-9.]+)\s*", line)
        if not match:
            raise ValueError(f"{path}: unread line: {line.strip()}")
        slacks[(match.group(1), match.group(2))] = float(match.group(3))
    if not any(check == "setup" for check, group in slacks):
        raise ValueError(f"{path} holds no setup slack")
    return slacks


# Read the late and early clock arrival at each reference register
def read_latencies(path):
    latencies = {}
    for line in open(path):
        match = re.fullmatch(r"\{(.+)\} (-?[0-9.]+) (-?[0-9.]+)\s*", line)
        if not match:
            raise ValueError(f"{path}: unread line: {line.strip()}")
        latencies[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append", required=True, help="MODE:CORNER:PROJECT_PREFIX:HANDOFF_PREFIX")
    parser.add_argument("--rounding-ps", type=float, default=0.01)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    problems = []
    rows = []

    def fail(text):
        problems.append(text)
        say(f"FAIL {text}")

    for case in args.case:
        mode, corner, project, handoff = case.split(":")
        label = f"{mode} {corner}"
        project_commands, project_references, project_delayed, project_clocks = read_written(project + ".sdc")
        handoff_commands, handoff_references, handoff_delayed, handoff_clocks = read_written(handoff + ".sdc")

        # Compare the clocks and the ports with delays
        if project_clocks != handoff_clocks:
            fail(f"{label}: clocks differ: {project_clocks} against {handoff_clocks}")
        for missing in sorted(project_delayed - handoff_delayed)[:5]:
            fail(f"{label}: {missing.split()[0]} delay of {missing.split()[1]} is missing from the hand-off constraints")
        for extra in sorted(handoff_delayed - project_delayed)[:5]:
            fail(f"{label}: {extra.split()[0]} delay of {extra.split()[1]} is in the hand-off constraints only")
        say(f"{label}: {len(project_clocks)} clocks, {len(project_delayed)} port delays in the project's constraints, "
            f"{len(handoff_delayed)} in the hand-off copy")

        # Compare every other command, reference pins aside
        only_project = project_commands - handoff_commands
        only_handoff = handoff_commands - project_commands
        for line in list(only_project)[:5]:
            fail(f"{label}: only the project's constraints hold: {line}")
        for line in list(only_handoff)[:5]:
            fail(f"{label}: only the hand-off constraints hold: {line}")
        if not only_project and not only_handoff:
            say(f"{label}: all {sum(project_commands.values())} constraints agree, reference pins aside")
        for clock in sorted(set(project_references) | set(handoff_references)):
            say(f"{label}: {clock} counts from {' '.join(sorted(project_references[clock]))} in the project's constraints, "
                f"{' '.join(sorted(handoff_references[clock]))} in the hand-off copy")

        # Give the largest shift of a port's timing between the two files' reference registers, late and early
        project_latencies = read_latencies(project + ".latency")
        handoff_latencies = read_latencies(handoff + ".latency")
        # A group named after a clock gets that clock's shift, any other group the largest.
        shift = {"setup": {}, "hold": {}}
        for clock in project_references:
            for before in project_references[clock]:
                for after in handoff_references[clock]:
                    late = handoff_latencies[after][0] - project_latencies[before][0]
                    early = handoff_latencies[after][1] - project_latencies[before][1]
                    shift["setup"][clock] = max(shift["setup"].get(clock, 0.0), abs(late))
                    shift["hold"][clock] = max(shift["hold"].get(clock, 0.0), abs(early))
                    say(f"{label}: {clock} reference registers differ in clock arrival by {late:+.3f} ps late, "
                        f"{early:+.3f} ps early")

        # Compare the worst slack of each group
        project_slacks = read_slacks(project + ".slack")
        handoff_slacks = read_slacks(handoff + ".slack")
        for key in sorted(set(project_slacks) | set(handoff_slacks)):
            check, group = key
            before = project_slacks.get(key)
            after = handoff_slacks.get(key)
            if before is None or after is None:
                fail(f"{label}: {check} of group {group} is timed by one file only")
                rows.append((mode, corner, check, group, before, after, None, None))
                continue
            difference = after - before
            moved = shift[check].get(group, max(shift[check].values(), default=0.0))
            allowed = moved + args.rounding_ps
            rows.append((mode, corner, check, group, before, after, difference, allowed))
            if abs(difference) > allowed:
                fail(f"{label}: {check} slack of group {group} is {after:.3f} ps, the project's {before:.3f} ps, "
                     f"more than the {moved:.3f} ps that the reference registers explain")

    # Write the table of slacks
    with open(args.report, "w") as report:
        report.write("Hand-off constraints read back against the project's, worst slack per path group (ps)\n\n")
        report.write(f"{'mode':6} {'corner':6} {'check':6} {'group':12} {'project':>10} {'hand-off':>10} {'difference':>10} "
                     f"{'allowed':>10}\n")
        for mode, corner, check, group, before, after, difference, allowed in rows:
            cells = [f"{value:10.3f}" if value is not None else f"{'none':>10}" for value in (before, after, difference, allowed)]
            report.write(f"{mode:6} {corner:6} {check:6} {group:12} {' '.join(cells)}\n")
        report.write("\nA slack may move by the difference in clock arrival between the reference registers of the two files,\n"
                     "late for setup and early for hold, of its group's clock (of any clock for other groups), plus\n"
                     f"{args.rounding_ps} ps of rounding.\n")
        report.write(f"{'FAIL' if problems else 'PASS'}\n")
    say(f"table in {args.report}")
    if problems:
        say(f"FAIL, {len(problems)} problems")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        say(f"FAIL, the check could not run: {error}")
        sys.exit(1)
