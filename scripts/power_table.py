"""Where the standard cells' power goes, from one run of the power report
with instance detail (scripts/power_detail.tcl).

    python3 scripts/power_table.py RUN_FOLDER LAYOUT.def [--top N] [--out FILE]
        [--signoff INSTANCES.tsv]

RUN_FOLDER holds power.json, instances.tsv and nets.tsv of one workload.
The tables give the cells' power by unit, by kind, by kind and threshold
voltage, by kind and drive strength, the nets with the most switching power,
and the registers whose output never toggles although their clock does.

Kinds:
  clock tree buffers   cells that drive a clock net, other than clock gates
  clock gates          ICG cells
  registers            flip-flops and latches
  logic                other cells of synthesis
  synthesis buffers    buffers and inverters of the synthesized netlist
  repair buffers       buffers and inverters added by repair for setup and
                       slew (rebuffer, split, wire, remap), by hold repair
                       (hold), at the ports (input, output) and the scan
                       enable tree
  spare cells          the spare cells
The switching power of a clock net is split between its wire and its pins by
their capacitance.

With --signoff, the instances' power comes instead from the sign-off
command's instance power of the same layout (instance, cell, internal_w,
switching_w, leakage_w, total_w); the run folder still gives the nets and
their clock marks, and the tables of nets and idle registers are left out.

A unit is the first part of a register's name (u_combiner.u_slot_mem apart
from u_combiner). Other cells take the unit that most of their loads have,
found forwards from registers, SRAMs and ports; a cell that reaches none is
'unattributed'. The table fails where the instance sum differs from the
report's cell total by more than 0.001% (the report's
rounding is about 0.00002%), or the nets' computed switching power
from the report's by more than 2%.
"""

import argparse
import collections
import csv
import json
import math
import re
import sys

VDD = 0.7
SRAM_MASTERS = ("fakeram_256x64", "fakeram_256x128")
NO_POWER = ("TAPCELL", "FILLER", "DECAP")
REPAIR_PREFIXES = {
    "rebuffer": "setup and slew",
    "split": "setup and slew",
    "wire": "setup and slew",
    "remap": "setup and slew",
    "load_slew": "setup and slew",
    "max_cap": "setup and slew",
    "max_length": "setup and slew",
    "hold": "hold",
    "input": "ports",
    "output": "ports",
    "scan_en_buffer": "scan enable",
}
KINDS = ("clock tree buffers", "clock gates", "registers", "logic", "synthesis buffers",
         "repair buffers", "spare cells")


class Failed(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def read_tsv(path):
    try:
        with open(path) as file:
            return list(csv.DictReader(file, delimiter="\t"))
    except OSError:
        raise Failed(f"cannot read {path}")


def read_power_json(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError:
        raise Failed(f"cannot read {path}")
    text = re.sub(r'\\(?![\\"/bfnrtu])', r"\\\\", text)
    try:
        report = json.loads(text)
    except ValueError:
        raise Failed(f"cannot parse {path}")
    try:
        return {group: report[group] for group in ("Sequential", "Combinational", "Clock", "Macro", "Total")}
    except (KeyError, TypeError):
        raise Failed(f"{path} lacks a power group")


def read_def_nets(path):
    """Net name to its (instance, pin) list, from the NETS section."""
    nets = {}
    inside = False
    current = None
    text = []
    try:
        file = open(path)
    except OSError:
        raise Failed(f"cannot read {path}")
    with file:
        for line in file:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if current is not None:
                    nets[current] = text
                parts = stripped.split(None, 2)
                current = clean(parts[1])
                text = []
                rest = parts[2] if len(parts) > 2 else ""
                collecting = True
            else:
                rest = stripped
            if current is None or not collecting:
                continue
            head = rest.split("+", 1)[0].split(";", 1)[0]
            text += [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            if "+" in rest or ";" in rest:
                collecting = False
    if current is not None:
        nets[current] = text
    if not nets:
        raise Failed(f"no nets in {path}")
    return nets


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else ""


def drive_of(master):
    match = re.match(r"[A-Za-z0-9]*?x(p?\d+(?:p\d+)?)f?_ASAP7", master)
    return "x" + match.group(1) if match else "?"


def is_register(master):
    return master.startswith(("SDF", "DFF", "DLL", "DHL", "ASYNC"))


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB"))


def register_unit(name):
    if name.startswith("u_combiner.u_slot_mem."):
        return "u_combiner.u_slot_mem"
    first = name.split(".", 1)[0]
    first = re.sub(r"\[.*$", "", first)
    return first if "." in name else "top"


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Failed(f"{where}: not a number: {text!r}")
    if not math.isfinite(value) or value < 0:
        raise Failed(f"{where}: not a power or rate: {text!r}")
    return value


def read_signoff(path):
    rows = []
    for row in read_tsv(path):
        try:
            rows.append({"instance": row["instance"], "master": row["cell"], "internal_w": row["internal_w"],
                         "switching_w": row["switching_w"], "leakage_w": row["leakage_w"],
                         "clock_toggle": "", "output_toggle": ""})
        except KeyError:
            raise Failed(f"{path} lacks a column of the sign-off command's instance power")
    return rows


def analyse(folder, def_path, signoff=None):
    groups = read_power_json(f"{folder}/power.json")
    rows = read_signoff(signoff) if signoff else read_tsv(f"{folder}/instances.tsv")
    net_rows = read_tsv(f"{folder}/nets.tsv")
    if not rows or not net_rows:
        raise Failed(f"{folder}: no instance or net detail")
    connectivity = read_def_nets(def_path)

    cells = {}
    for row in rows:
        name = clean(row["instance"])
        master = row["master"]
        if master.startswith(NO_POWER):
            continue
        internal = number(row["internal_w"], name)
        switching = number(row["switching_w"], name)
        leakage = number(row["leakage_w"], name)
        cells[name] = {
            "master": master, "internal": internal, "switching": switching, "leakage": leakage,
            "clock_toggle": number(row["clock_toggle"], name) if row["clock_toggle"] else None,
            "output_toggle": number(row["output_toggle"], name) if row["output_toggle"] else None,
        }

    nets = {}
    for row in net_rows:
        name = clean(row["net"])
        nets[name] = {
            "driver": clean(row["driver"]), "pin": row["pin"],
            "toggle": number(row["toggle"], name),
            "pin_cap": number(row["pin_cap_f"], name), "wire_cap": number(row["wire_cap_f"], name),
            "clock": row["clock"] == "1", "loads": int(row["loads"]),
        }
        nets[name]["power"] = 0.5 * (nets[name]["pin_cap"] + nets[name]["wire_cap"]) * VDD * VDD \
            * nets[name]["toggle"]

    # Totals against the report
    report_cells = sum(groups[g]["total"] for g in ("Sequential", "Combinational", "Clock"))
    sram_total = sum(c["internal"] + c["switching"] + c["leakage"] for c in cells.values()
                     if c["master"] in SRAM_MASTERS)
    cell_total = sum(c["internal"] + c["switching"] + c["leakage"] for c in cells.values()
                     if c["master"] not in SRAM_MASTERS)
    if not signoff and abs(cell_total - report_cells) > 1e-5 * report_cells:
        raise Failed(f"instances add up to {cell_total * 1e3:.4f} mW, the report's cells to {report_cells * 1e3:.4f} mW")
    report_switching = sum(groups[g]["switching"] for g in ("Sequential", "Combinational", "Clock"))
    net_switching = sum(n["power"] for n in nets.values() if n["driver"] in cells
                        and cells[n["driver"]]["master"] not in SRAM_MASTERS)
    if not signoff and abs(net_switching - report_switching) > 0.02 * report_switching:
        raise Failed(f"nets' switching {net_switching * 1e3:.4f} mW against the report's {report_switching * 1e3:.4f} mW")

    clock_drivers = {n["driver"] for n in nets.values() if n["clock"]}

    def kind(name, cell):
        master = cell["master"]
        if name.startswith("spare_"):
            return "spare cells", ""
        if master.startswith("ICG"):
            return "clock gates", ""
        if is_register(master):
            return "registers", ""
        if name in clock_drivers:
            return "clock tree buffers", ""
        if is_buffer(master):
            prefix = re.match(r"[a-z_]*[a-z]", name)
            if prefix and prefix.group(0) in REPAIR_PREFIXES:
                return "repair buffers", REPAIR_PREFIXES[prefix.group(0)]
            return "synthesis buffers", ""
        return "logic", ""

    # Units: registers and SRAMs by name, the rest forwards by their loads.
    loads_of = collections.defaultdict(list)
    driver_net = collections.defaultdict(list)
    for net, pins in connectivity.items():
        info = nets.get(net)
        if info is None:
            continue
        driver_net[info["driver"]].append(net)
        for inst, pin in pins:
            if inst != info["driver"] and inst != "PIN":
                loads_of[net].append(inst)
    unit = {}
    for name, cell in cells.items():
        if name.startswith("spare_"):
            unit[name] = "spare cells"
        elif is_register(cell["master"]) or cell["master"].startswith("ICG") or cell["master"] in SRAM_MASTERS:
            unit[name] = register_unit(name)
    for net, pins in connectivity.items():
        if any(inst == "PIN" for inst, _ in pins):
            info = nets.get(net)
            if info and info["driver"] in cells and info["driver"] not in unit:
                unit.setdefault(info["driver"], None)
    for _ in range(64):
        changed = False
        for name in cells:
            if unit.get(name):
                continue
            votes = collections.Counter()
            for net in driver_net.get(name, ()):
                for load in loads_of[net]:
                    if unit.get(load):
                        votes[unit[load]] += 1
                if any(inst == "PIN" for inst, _ in connectivity.get(net, ())):
                    votes["ports"] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break

    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])

    def add(key, count, internal, switching, leakage):
        entry = table[key]
        entry[0] += count
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    clock_split = {"wire": 0.0, "pins": 0.0}
    for name, cell in cells.items():
        if cell["master"] in SRAM_MASTERS:
            continue
        k, sub = kind(name, cell)
        u = unit.get(name) or "unattributed"
        add(("unit", u), 1, cell["internal"], cell["switching"], cell["leakage"])
        add(("kind", k if not sub else f"{k}: {sub}"), 1, cell["internal"], cell["switching"], cell["leakage"])
        add(("vt", k, vt_of(cell["master"])), 1, cell["internal"], cell["switching"], cell["leakage"])
        add(("drive", k, drive_of(cell["master"])), 1, cell["internal"], cell["switching"], cell["leakage"])
        for net in driver_net.get(name, ()):
            info = nets[net]
            if info["clock"]:
                total_cap = info["pin_cap"] + info["wire_cap"]
                if total_cap > 0:
                    clock_split["wire"] += info["power"] * info["wire_cap"] / total_cap
                    clock_split["pins"] += info["power"] * info["pin_cap"] / total_cap

    # Registers whose output never toggles while their clock does.
    idle = collections.defaultdict(lambda: [0, 0.0])
    for name, cell in cells.items():
        if not is_register(cell["master"]) or cell["clock_toggle"] is None:
            continue
        if cell["output_toggle"] == 0 and cell["clock_toggle"] > 0:
            entry = idle[unit.get(name) or "top"]
            entry[0] += 1
            entry[1] += cell["internal"] + cell["switching"] + cell["leakage"]

    return groups, cells, nets, table, clock_split, idle, cell_total, sram_total, connectivity, signoff


def mw(value):
    return f"{value * 1e3:8.3f}"


def write_tables(out, folder, groups, cells, nets, table, clock_split, idle, cell_total, sram_total,
                 connectivity, signoff, top):
    total = cell_total
    if signoff:
        print(f"Power of the standard cells by instance, from the sign-off command's {signoff}, with the nets of {folder}.", file=out)
    else:
        print(f"Power of the standard cells by instance, from {folder} (the project's power report, TT, routed parasitics).", file=out)
    source = "every instance but the SRAMs" if signoff else "the report's groups Sequential, Combinational and Clock"
    print(f"cells {total * 1e3:.3f} mW ({source}); SRAMs {sram_total * 1e3:.3f} mW apart", file=out)
    print("", file=out)

    def section(title, key_filter, label):
        rows = [(key, value) for key, value in table.items() if key_filter(key)]
        rows.sort(key=lambda item: -(item[1][1] + item[1][2] + item[1][3]))
        print(title, file=out)
        print(f"{label:44s} {'cells':>7s} {'internal':>8s} {'switch':>8s} {'leakage':>8s} {'total':>8s} {'share':>6s}", file=out)
        for key, (count, internal, switching, leakage) in rows:
            name = " ".join(part for part in key[1:] if part)
            subtotal = internal + switching + leakage
            print(f"{name:44s} {count:7d} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(subtotal)} {100 * subtotal / total:5.1f}%", file=out)
        print("", file=out)

    section("By unit (mW)", lambda key: key[0] == "unit", "unit")
    section("By kind (mW)", lambda key: key[0] == "kind", "kind")
    print(("The project's run: " if signoff else "") + "Clock nets' switching power split by capacitance (mW): "
          f"wire {clock_split['wire'] * 1e3:.3f}, pins {clock_split['pins'] * 1e3:.3f}", file=out)
    print("", file=out)
    section("By kind and threshold voltage (mW)", lambda key: key[0] == "vt", "kind, threshold voltage")
    section("By kind and drive strength (mW)", lambda key: key[0] == "drive" and key[1] in
            ("clock tree buffers", "repair buffers", "synthesis buffers", "registers"), "kind, drive")

    if signoff:
        return

    def switching_split(selected):
        wire = sum(n["power"] * n["wire_cap"] / (n["pin_cap"] + n["wire_cap"]) for n in selected
                   if n["pin_cap"] + n["wire_cap"] > 0)
        return wire, sum(n["power"] for n in selected) - wire

    cell_nets = [n for n in nets.values() if n["driver"] in cells and cells[n["driver"]]["master"] not in SRAM_MASTERS]
    wire, pins = switching_split([n for n in cell_nets if not n["clock"]])
    print(f"Data nets' switching power split by capacitance (mW): wire {wire * 1e3:.3f}, pins {pins * 1e3:.3f}", file=out)
    print("", file=out)

    for title, selected in ((f"The {top} nets with the most switching power", nets.items()),
                            (f"The {top} data nets with the most switching power",
                             [(net, info) for net, info in nets.items() if not info["clock"]])):
        print(title, file=out)
        print(f"{'net':40s} {'driver master':24s} {'MHz':>7s} {'pin fF':>7s} {'wire fF':>7s} {'loads':>5s} {'uW':>7s}", file=out)
        ranked = sorted(selected, key=lambda item: -item[1]["power"])[:top]
        for net, info in ranked:
            master = cells.get(info["driver"], {}).get("master", "?")
            print(f"{net[:40]:40s} {master[:24]:24s} {info['toggle'] / 1e6:7.1f} {info['pin_cap'] * 1e15:7.2f} "
                  f"{info['wire_cap'] * 1e15:7.2f} {info['loads']:5d} {info['power'] * 1e6:7.2f}", file=out)
        print("", file=out)

    # Each clock gate's output against the rate of its clock's edges
    gates = [(info["driver"], info) for info in nets.values()
             if info["driver"] in cells and cells[info["driver"]]["master"].startswith("ICG") and info["pin"] == "GCLK"]
    if gates:
        print("Clock gates: edges passed at full load (toggle rate of the gated clock net, MHz)", file=out)
        print(f"{'gate':60s} {'MHz':>8s}", file=out)
        for name, info in sorted(gates):
            print(f"{name[:60]:60s} {info['toggle'] / 1e6:8.1f}", file=out)
        print("", file=out)

    print("Registers whose output never toggles in the window while their clock pin does (mW)", file=out)
    print(f"{'unit':30s} {'registers':>9s} {'power':>8s}", file=out)
    for name, (count, power) in sorted(idle.items(), key=lambda item: -item[1][1]):
        print(f"{name:30s} {count:9d} {mw(power)}", file=out)
    print(f"{'all':30s} {sum(v[0] for v in idle.values()):9d} {mw(sum(v[1] for v in idle.values()))}", file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("def_path")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--out")
    parser.add_argument("--signoff")
    args = parser.parse_args()
    try:
        result = analyse(args.folder, args.def_path, args.signoff)
    except Failed as error:
        print(f"FAIL {error}")
        return 1
    if args.out:
        with open(args.out, "w") as out:
            write_tables(out, args.folder, *result, args.top)
        with open(args.out) as out:
            sys.stdout.write(out.read())
    else:
        write_tables(sys.stdout, args.folder, *result, args.top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
