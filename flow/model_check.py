import argparse
import math
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")
UNTIMED = {"inf", "-inf"}


# WRAPPER
# One instance of the model cell under the block's own port names
def write_wrapper(args):
    text = Path(args.netlist).read_text()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(args.top), text, re.S)
    if not match:
        sys.exit(f"wrapper: no module {args.top} in {args.netlist}")
    declarations = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            declarations.append((direction, width, name.strip()))
    header = [name.strip() for name in match.group(1).split(",")]
    if sorted(header) != sorted(name for _, _, name in declarations):
        sys.exit(f"wrapper: the ports of {args.top} and its declarations differ")
    lines = [f"module {args.top}_model ({', '.join(header)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {args.top} u_model ({', '.join(f'.{name}({name})' for name in header)});")
    lines.append("endmodule")
    print("\n".join(lines))


# SHIFTED MODEL
# A copy of the model with the clock-to-output values of one output pin raised
def shift_model(args):
    text = Path(args.liberty).read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"shift: no pin {args.pin} in {args.liberty}")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    block = text[start:end]
    count = 0

    def raise_table(match):
        nonlocal count
        count += 1
        values = re.sub(r"-?[0-9.]+", lambda number: f"{float(number.group()) + args.ps:.2f}", match.group(2))
        return match.group(1) + values

    block = re.sub(r"((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*values)(\([^)]*\))", raise_table, block)
    if not count:
        sys.exit(f"shift: pin {args.pin} has no clock-to-output table")
    sys.stdout.write(text[:start] + block + text[end:])
    print(f"shift: {count} tables of {args.pin} raised by {args.ps} ps", file=sys.stderr)


# COMPARISON
def read_slacks(path, failures):
    ports = {}
    notes = []
    if not path.is_file():
        failures.append(f"{path} is missing")
        return ports, notes
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# "):
            notes.append(line[2:])
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output", "bidirect", "clock"):
            failures.append(f"{path}:{number} unparsed: {line}")
            continue
        ports[fields[0]] = fields[1:]
    if not ports:
        failures.append(f"{path} holds no port")
    return ports, notes


def figure(text):
    if NUMBER.match(text):
        return float(text)
    if text.lower() in UNTIMED:
        return None
    raise ValueError(text)


def compare(args):
    failures = []
    differences = []
    sessions = []
    counts = {"compared": 0, "untimed": 0, "clock": 0}
    worst = {}
    for folder in map(Path, args.folders):
        label = folder.name
        block, block_notes = read_slacks(folder / "block" / "slacks.txt", failures)
        model, model_notes = read_slacks(folder / "model" / "slacks.txt", failures)
        sessions += [f"{label} {note}" for note in block_notes + model_notes]
        if not block or not model:
            continue
        for port in sorted(set(block) ^ set(model)):
            failures.append(f"{port} {label}: only in the {'block' if port in block else 'model'} session")
        for port in sorted(set(block) & set(model)):
            if block[port][0] != model[port][0]:
                failures.append(f"{port} {label}: {block[port][0]} in the block, {model[port][0]} in the model")
                continue
            if block[port][0] == "clock":
                counts["clock"] += 1
                continue
            for side, before, after in zip(("setup", "hold"), block[port][1:], model[port][1:]):
                try:
                    before_value, after_value = figure(before), figure(after)
                except ValueError:
                    failures.append(f"{port} {label} {side}: unparsed slack, block {before}, model {after}")
                    continue
                if before_value is None and after_value is None:
                    counts["untimed"] += 1
                    continue
                if before_value is None or after_value is None:
                    failures.append(f"{port} {label} {side}: timed in one session only, block {before}, model {after}")
                    continue
                counts["compared"] += 1
                difference = after_value - before_value
                differences.append((abs(difference), port, label, side, before_value, after_value, difference))
                extremes = worst.setdefault(label, {"optimistic": (0.0, "none"), "pessimistic": (0.0, "none")})
                direction = "optimistic" if difference > 0 else "pessimistic"
                if abs(difference) > abs(extremes[direction][0]):
                    extremes[direction] = (difference, f"{port} {side}")
                if abs(difference) > args.tolerance:
                    failures.append(f"{port} {label} {side}: block {before_value:.3f} ps, model {after_value:.3f} ps, "
                                    f"difference {difference:+.3f} ps")

    # REPORT
    lines = ["Model check: slack of each port, model against block", ""]
    lines += [f"session {line}" for line in sessions]
    lines += ["",
              f"tolerance {args.tolerance:.1f} ps on each port and side",
              f"compared {counts['compared']} port figures, {counts['untimed']} untimed in both sessions, "
              f"{counts['clock']} clock ports not compared", "",
              "Largest difference of each corner, model slack above the block's (optimistic) and below it",
              f"{'corner':<14} {'optimistic':>11}  {'port and side':<22} {'pessimistic':>11}  port and side"]
    for folder in args.folders:
        label = Path(folder).name
        if label not in worst:
            lines.append(f"{label:<14} none compared")
            continue
        (high, high_where), (low, low_where) = worst[label]["optimistic"], worst[label]["pessimistic"]
        lines.append(f"{label:<14} {high:>+8.3f} ps  {high_where:<22} {low:>+8.3f} ps  {low_where}")
    within = [row for row in differences if row[0] <= args.tolerance]
    if within:
        high, low = max(within, key=lambda row: row[6]), min(within, key=lambda row: row[6])
        lines += ["", f"{len(within)} figures within the tolerance: largest {high[6]:+.3f} ps ({high[1]} {high[2]} {high[3]}), "
                  f"smallest {low[6]:+.3f} ps ({low[1]} {low[2]} {low[3]})"]
    lines += ["", f"The {args.rows} largest differences", f"{'port':<20} {'corner':<14} {'side':<6} {'block ps':>10} {'model ps':>10} {'difference':>11}"]
    for _, port, label, side, before, after, difference in sorted(differences, key=lambda row: -row[0])[:args.rows]:
        lines.append(f"{port:<20} {label:<14} {side:<6} {before:>10.3f} {after:>10.3f} {difference:>+11.3f}")
    lines.append("")
    lines += [f"failure {line}" for line in failures]
    if failures:
        named = sorted({line.split()[0] for line in failures})
        lines.append(f"FAIL model check: {len(failures)} failures, {', '.join(named[:8])}"
                     f"{' and more' if len(named) > 8 else ''}")
    else:
        lines.append(f"PASS model check: every port within {args.tolerance:.1f} ps")
    report = "\n".join(lines) + "\n"
    Path(args.report).write_text(report)
    sys.stdout.write(report)
    return 1 if failures else 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
wrapper = commands.add_parser("wrapper")
wrapper.add_argument("netlist")
wrapper.add_argument("top")
shift = commands.add_parser("shift")
shift.add_argument("liberty")
shift.add_argument("--pin", required=True)
shift.add_argument("--ps", type=float, required=True)
check = commands.add_parser("compare")
check.add_argument("--tolerance", type=float, required=True)
check.add_argument("--report", required=True)
check.add_argument("--rows", type=int, default=24)
check.add_argument("folders", nargs="+")
arguments = parser.parse_args()
if arguments.command == "wrapper":
    write_wrapper(arguments)
elif arguments.command == "shift":
    shift_model(arguments)
else:
    sys.exit(compare(arguments))
