import datetime
import os
import subprocess
import sys

VIEWS = [
    ("mieres_pbd.gds", "layout, SRAMs as empty cells of the kit's abstract (the kit ships no SRAM layout)"),
    ("mieres_pbd.lef", "abstract: outline, signal pins on M4 and M5, obstruction on M1 to M9, supply pins on M9"),
    ("mieres_pbd.v", "scan-inserted netlist of the routed layout, without fill and tap cells"),
    ("mieres_pbd_func_slow.lib", "timing model, functional mode, SS corner"),
    ("mieres_pbd_func_fast.lib", "timing model, functional mode, FF corner"),
    ("mieres_pbd_shift_slow.lib", "timing model, scan shift mode, SS corner"),
    ("mieres_pbd_shift_fast.lib", "timing model, scan shift mode, FF corner"),
    ("mieres_pbd_slow.spef", "parasitics of the routed layout, slow corner"),
    ("mieres_pbd_fast.spef", "parasitics of the routed layout, fast corner"),
    ("mieres_pbd_func.sdc", "constraints of the functional mode as signed off"),
    ("mieres_pbd_shift.sdc", "constraints of the scan shift mode as signed off"),
    ("floorplan.txt", "outline, core, SRAM places and pin shapes, as text"),
    ("scan_chains.txt", "scan chains: ports, clock, length, polarity, first and last flop"),
    ("scan_order.txt", "scan stitching order, one line per flop: chain and flop"),
    ("power.txt", "three-workload power report from routed parasitics"),
]


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def main():
    folder, stamp, period = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(stamp) as file:
        layout = file.read().strip()
    if not layout:
        sys.exit(f"FAIL {stamp} is empty")
    commit = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += " with uncommitted changes"
    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    faults = 0
    lines = [
        f"Views of mieres_pbd at a {period} ps compute period, made by make views at {made} on commit {commit}.",
        f"Layout: {layout}.",
        "",
        f"{'file':28} {'bytes':>11}  contents",
    ]
    for name, contents in VIEWS:
        path = os.path.join(folder, name)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        if size == 0:
            print(f"FAIL view {name} is missing or empty")
            faults += 1
        lines.append(f"{name:28} {size:>11}  {contents}")
    with open(os.path.join(folder, "manifest.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    if faults:
        sys.exit(1)
    print(f"manifest: {len(VIEWS)} views")


if __name__ == "__main__":
    main()
