import argparse
import re
import sys

# SRAM WRAPPERS BY MEMORY SETTING
SRAMS = {
    "256x64": tuple(f"gen_bank[{bank}].u_{half}" for bank in range(4) for half in ("lo", "hi")),
    "256x128": tuple(f"gen_wide_bank[{bank}].u_sram" for bank in range(4)),
}
COUNT_WORDS = {4: "four", 8: "eight"}
SRAM_LINE = re.compile(r"^SRAM (\S+) edges (\d+) accesses (\d+) clocked (\d+) unknown (\d+) window (\d+)$")
CLOCK_LINE = re.compile(r"^CLOCK edges (\d+) scan_mode (\d+) window (\d+) ns to (\d+) ns$")


class CheckFailed(Exception):
    pass


def read_counts(name, path, names):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError:
        raise CheckFailed(f"{name}: cannot read {path}")

    srams = {}
    clock = None
    for line in lines:
        if match := SRAM_LINE.match(line):
            sram = match.group(1)
            if sram not in names:
                raise CheckFailed(f"{name}: {path} counts an unknown SRAM {sram}")
            if sram in srams:
                raise CheckFailed(f"{name}: {path} counts SRAM {sram} twice")
            srams[sram] = dict(zip(("edges", "accesses", "clocked", "unknown", "window"),
                                   (int(value) for value in match.groups()[1:])))
        elif match := CLOCK_LINE.match(line):
            if clock is not None:
                raise CheckFailed(f"{name}: {path} has two clock lines")
            clock = tuple(int(value) for value in match.groups())
        else:
            raise CheckFailed(f"{name}: {path}: unparsed line '{line}'")

    missing = [sram for sram in names if sram not in srams]
    if missing:
        raise CheckFailed(f"{name}: {path} has no counts for {', '.join(missing)}")
    if clock is None:
        raise CheckFailed(f"{name}: {path} has no clock line")
    return srams, clock


def check_run(name, srams, clock, names):
    failures = []
    port_edges, scan_edges = clock[:2]
    if port_edges == 0:
        failures.append(f"{name}: no clock edge outside reset")
    if scan_edges:
        failures.append(f"{name}: scan_mode not 0 at {scan_edges} clock edges")
    for sram in names:
        counts = srams[sram]
        edges = counts["edges"]
        accesses = counts["accesses"]
        if counts["unknown"]:
            failures.append(f"{name}: SRAM {sram} has ce_in unknown at {counts['unknown']} clock edges")
        if edges > accesses:
            failures.append(f"{name}: SRAM {sram} has {edges - accesses} clock edges without an access "
                            f"({edges} edges, {accesses} accesses)")
        elif edges < accesses:
            failures.append(f"{name}: SRAM {sram} misses its clock at {accesses - edges} accesses "
                            f"({edges} edges, {accesses} accesses)")
        if counts["clocked"] != accesses:
            failures.append(f"{name}: SRAM {sram} takes {counts['clocked']} accesses at its clock pin, "
                            f"{accesses} at the port clock")
    return failures


# Each run is a pair of a name and its count file. The table has a pair of
# columns for each run that could be read.
def check_runs(runs, memory):
    names = SRAMS[memory]
    width = max(16, *(len(sram) for sram in names))
    failures = []
    read = []
    for name, path in runs:
        try:
            srams, clock = read_counts(name, path, names)
        except CheckFailed as failure:
            failures.append(str(failure))
            continue
        read.append((name, srams, clock))
        failures += check_run(name, srams, clock, names)
    if not read:
        return [], failures
    windows = {clock[2:] for _, _, clock in read}
    if len(windows) > 1:
        failures.append("the runs count their window edges over different windows")
    start, end = read[0][2][2:]

    lines = [
        "SRAM clock edges and accesses over each whole run, from the fourth rising edge of clk after rst_n rises",
        "",
        f"{'':<{width}}" + "".join(f"  {name:>18}" for name, _, _ in read),
        f"{'SRAM':<{width}}" + f"  {'edges':>8} {'accesses':>9}" * len(read),
    ]
    for sram in names:
        lines.append(f"{sram:<{width}}" + "".join(f"  {srams[sram]['edges']:>8} {srams[sram]['accesses']:>9}"
                                                for _, srams, _ in read))
    lines.append((f"{'clk':<{width}}" + "".join(f"  {clock[0]:>8} {'':>9}" for _, _, clock in read)).rstrip())
    lines.append((f"{'window':<{width}}" + "".join(f"  {sum(counts['window'] for counts in srams.values()):>8} {'':>9}"
                                                 for _, srams, _ in read)).rstrip())
    lines += [
        "",
        "edges: rising edges at the macro's clk pin",
        "accesses: rising edges of clk with the macro's ce_in high",
        "clk: rising edges of clk",
        f"window: edges of all {COUNT_WORDS[len(names)]} SRAMs from {start} ns to {end} ns",
        "",
    ]
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--memory", choices=SRAMS, required=True)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("NAME", "COUNTS"))
    arguments = parser.parse_args()
    lines, failures = check_runs(arguments.run, arguments.memory)
    print("\n".join(lines + [f"FAIL {failure}" for failure in failures]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
