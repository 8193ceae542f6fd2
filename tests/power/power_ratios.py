import argparse
import json
import math
import re
import sys

from sram_clocks import COUNT_WORDS, SRAMS, check_runs

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COMPONENTS = ("internal", "switching", "leakage", "total")
ANNOTATION = re.compile(r"^(vcd|saif|input|unannotated)\s+(\d+)$")
ANNOTATED = re.compile(r"^Annotated (\d+) pin activities\.$")
WINDOW = re.compile(r"^POWER WINDOW (\d+) ns to (\d+) ns, (\d+) LLR beats, (\d+) DMRS beats, (\d+) decoder words$")

# Warnings of the activity reader that mean the dump does not match the
# window or the clocks: a clock period off by more than 10%, a clock pin
# without transitions, or a dump of zero length.
ACTIVITY_WARNINGS = ("STA-1450", "STA-1452", "STA-1453")


class CheckFailed(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError:
        raise CheckFailed(f"cannot read {path}")


def read_json(path):
    # Instance names keep the backslash before a bracket, which is no JSON
    # escape, so a stray backslash is doubled before parsing.
    text = re.sub(r'\\(?![\\"/bfnrtu])', r"\\\\", read_text(path))
    try:
        return json.loads(text)
    except ValueError:
        raise CheckFailed(f"cannot parse {path}")


def number(value, where):
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise CheckFailed(f"{where} is not a power figure: {value!r}")
    return float(value)


def read_groups(path):
    report = read_json(path)
    if not isinstance(report, dict):
        raise CheckFailed(f"cannot parse {path}")
    groups = {}
    for group in GROUPS:
        if not isinstance(report.get(group), dict):
            raise CheckFailed(f"{path} has no group {group}")
        groups[group] = {}
        for component in COMPONENTS:
            if component not in report[group]:
                raise CheckFailed(f"{path} has no {component} power for {group}")
            groups[group][component] = number(report[group][component], f"{path} {group} {component}")
    for group in report:
        if group not in GROUPS:
            raise CheckFailed(f"{path} has an unknown group {group}")
    parts = sum(groups[group]["total"] for group in GROUPS if group != "Total")
    if not math.isclose(parts, groups["Total"]["total"], rel_tol=1e-3):
        raise CheckFailed(f"{path}: the groups add up to {parts:.6e} W, not to the total")
    return groups


def read_srams(path, macro_total, count):
    report = read_json(path)
    if not isinstance(report, list):
        raise CheckFailed(f"cannot parse {path}")
    if len(report) != count:
        raise CheckFailed(f"{path} lists {len(report)} SRAMs, not {count}")
    total = 0.0
    for instance in report:
        if not isinstance(instance, dict) or "total" not in instance:
            raise CheckFailed(f"{path} has an instance without a total")
        total += number(instance["total"], f"{path} {instance.get('name', '?')}")
    if not math.isclose(total, macro_total, rel_tol=1e-3):
        raise CheckFailed(f"{path}: the SRAMs take {total:.6e} W, the macro group {macro_total:.6e} W")
    return total


def read_annotation(path):
    counts = {}
    for line in read_text(path).splitlines():
        if not line.strip():
            continue
        match = ANNOTATION.match(line.strip())
        if not match:
            raise CheckFailed(f"{path}: unparsed line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or "vcd" not in counts:
        raise CheckFailed(f"{path} has no count of annotated and unannotated pins")
    return counts["vcd"], sum(counts.values())


def check_log(path, annotated):
    text = read_text(path)
    lines = text.splitlines()
    for line in lines:
        if "[ERROR" in line or any(code in line for code in ACTIVITY_WARNINGS):
            raise CheckFailed(f"{path}: {line.strip()}")
    read = [int(match.group(1)) for line in lines if (match := ANNOTATED.match(line.strip()))]
    if read != [annotated]:
        raise CheckFailed(f"{path}: the dump annotated {read} pins, the report counts {annotated}")


def read_simulation(path, window):
    lines = read_text(path).splitlines()
    windows = [match for line in lines if (match := WINDOW.match(line))]
    if len(windows) != 1 or (int(windows[0].group(1)), int(windows[0].group(2))) != window:
        raise CheckFailed(f"{path} has no power window from {window[0]} ns to {window[1]} ns")
    if "BENCH PASS" not in lines[-5:]:
        raise CheckFailed(f"{path}: the run did not end in BENCH PASS")
    return tuple(int(windows[0].group(index)) for index in (3, 4, 5))


def read_workload(name, folder, window, count):
    load = read_simulation(f"{folder}/sim.log", window)
    groups = read_groups(f"{folder}/power.json")
    sram = read_srams(f"{folder}/sram.json", groups["Macro"]["total"], count)
    annotated, pins = read_annotation(f"{folder}/annotation.txt")
    check_log(f"{folder}/power.log", annotated)
    standard = {component: groups["Total"][component] - groups["Macro"][component] for component in COMPONENTS}
    if groups["Total"]["total"] <= 0 or standard["total"] <= 0:
        raise CheckFailed(f"{name}: standard-cell power is zero")
    return {
        "name": name,
        "load": load,
        "total": groups["Total"]["total"],
        "clock": groups["Clock"]["total"],
        "sram": sram,
        "standard": standard,
        "annotated": annotated,
        "pins": pins,
    }


def finish(lines, failures, path):
    lines = lines + [f"FAIL {failure}" for failure in failures]
    print("\n".join(lines))
    try:
        with open(path, "w") as report:
            report.write("\n".join(lines) + "\n")
    except OSError:
        print(f"FAIL cannot write {path}")
        return 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--one-carrier", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--window", type=int, nargs=2, required=True)
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--one-carrier-limit", type=float, required=True)
    parser.add_argument("--min-annotated", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--memory", choices=SRAMS, required=True)
    arguments = parser.parse_args()
    window = tuple(arguments.window)
    count = len(SRAMS[arguments.memory])

    runs = (("full load", arguments.full), ("one carrier", arguments.one_carrier), ("idle", arguments.idle))
    clock_lines, clock_failures = check_runs([(name, f"{folder}/sram_clocks.txt") for name, folder in runs],
                                             arguments.memory)
    workloads = []
    failures = []
    for name, folder in runs:
        try:
            workloads.append(read_workload(name, folder, window, count))
        except CheckFailed as failure:
            failures.append(str(failure))
    if failures:
        return finish(clock_lines, failures + clock_failures, arguments.report)

    lines = [
        f"Power at the typical corner (TT, 0.7 V, 25 C) with routed parasitics and the activity "
        f"of each run from {window[0]} ns to {window[1]} ns.",
        "",
        "full load    +test=workload: four carriers, RV sequence {0,2,3,1}, K = 4, Zc 36, 40, 32, 44",
        "             with F 0, 40, 0, 100, bundles of four occasions of 2,400 to 3,999 LLRs, back to back",
        "one carrier  +test=one_carrier: the same configuration, traffic on carrier 0 alone",
        "idle         +test=idle: the same configuration, no traffic",
        "",
        f"{'workload':<12} {'LLR beats':>10} {'DMRS beats':>11} {'decoder words':>14}",
    ]
    for workload in workloads:
        llr, dmrs, decoder = workload["load"]
        lines.append(f"{workload['name']:<12} {llr:>10} {dmrs:>11} {decoder:>14}")
    lines += [
        "",
        f"{'mW':<12} {'total':>8} {'SRAMs':>8} {'cells':>8} {'internal':>9} {'switching':>9} "
        f"{'leakage':>8} {'clock':>8} {'annotated pins':>15}",
    ]
    for workload in workloads:
        standard = workload["standard"]
        lines.append(
            f"{workload['name']:<12} {1e3 * workload['total']:8.3f} {1e3 * workload['sram']:8.3f} "
            f"{1e3 * standard['total']:8.3f} {1e3 * standard['internal']:9.3f} "
            f"{1e3 * standard['switching']:9.3f} {1e3 * standard['leakage']:8.4f} "
            f"{1e3 * workload['clock']:8.3f} {str(workload['annotated']) + '/' + str(workload['pins']):>15}")
    lines += [
        "",
        f"cells: the standard cells, everything but the {COUNT_WORDS[count]} SRAMs, split into internal, "
        "switching and leakage",
        "clock: the clock network alone, part of cells",
        "",
    ] + clock_lines
    failures += clock_failures

    for workload in workloads:
        share = workload["annotated"] / workload["pins"]
        if share < arguments.min_annotated:
            failures.append(f"{workload['name']}: {100 * share:.1f}% of pins annotated, "
                            f"below {100 * arguments.min_annotated:.0f}%")

    full = workloads[0]["standard"]["total"]
    for workload, limit in ((workloads[2], arguments.idle_limit), (workloads[1], arguments.one_carrier_limit)):
        ratio = workload["standard"]["total"] / full
        verdict = "within" if ratio <= limit else "above"
        line = f"{workload['name']} is {100 * ratio:.1f}% of full load, {verdict} {100 * limit:.0f}%"
        lines.append(line)
        if ratio > limit:
            failures.append(line)

    return finish(lines, failures, arguments.report)


sys.exit(main())
