#!/usr/bin/env python3
"""Power of one level's sign-off run, by group, by unit and by flip-flop."""

import argparse
import csv
import json
import re
import statistics
import sys
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro", "leakage", "internal", "switching"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Lines of the breakdown, first match wins. Each rule is (section, line,
# instance pattern, cell pattern); a pattern of None matches anything.
CELL_RULES = [
    ("macros", "SRAM macros", None, r"RM_IHPSG13_"),
    ("clock", "clock gates", None, r"sg13g2_slgcp_"),
    ("physical", "fill and antenna cells", r"(FILLER|ANTENNA|antenna|TAP|PHY)_.*", r"sg13g2_(fill|decap|antenna)"),
    ("spares", "spare cells", r"spare_\d+_\w+", None),
]

FLOW_RULES = [
    ("clock", "clock tree, leaf buffers", r"clkbuf_leaf_\w+", None),
    ("clock", "clock tree, other buffers", r"(clkbuf|clkload|clkinv)_\w+", None),
    ("repair", "repair: rebuffer", r"rebuffer\d+", None),
    ("repair", "repair: split", r"split\d+", None),
    ("repair", "repair: fanout", r"fanout\d+", None),
    ("repair", "repair: load_slew", r"load_slew\d+", None),
    ("repair", "repair: max_cap, max_length", r"(max_cap|max_length)\d+", None),
    ("repair", "repair: wire", r"wire\d+", None),
    ("repair", "repair: remap (gates)", r"remap\d+", None),
    ("repair", "repair: hold", r"hold\d+", None),
    ("repair", "port buffers: input, output", r"(input|output)\d+", None),
    ("logic", "logic without a unit name", r"_\d+_", None),
]

TOP_RULES = [
    ("logic", "dispatcher (u_dispatch)", r"u_dispatch\..*", None),
    ("logic", "crossbar: request queues", r"u_xbar\.(g_queue\[\d+\]\.|head\[|head_valid\[|eng_req_ready\[).*", None),
    ("logic", "crossbar: bank request registers", r"u_xbar\.bank_(read|write|addr|wdata)\[.*", None),
    ("logic", "crossbar: read-data registers", r"u_xbar\.read_data\[.*", None),
    ("logic", "crossbar: return registers", r"u_xbar\.eng_rsp_(data|valid)\[.*", None),
    ("logic", "crossbar: others", r"u_xbar\..*", None),
    ("clock", "clock tree, early branches to banks and engines", r"(u_bank\d+\.u_sram|u_engine\d+)_clock\d+", None),
    ("clock", "clock tree, trunk delay", r"clock_delay(_inverter)?\d+", None),
    ("clock", "clock tree, extra trunk taps", r"clock_tap\d+", None),
    ("logic", "bank wrappers (ties)", r"u_bank\d+\..*", None),
    ("logic", "merger (u_merge)", r"u_merge\..*", None),
    ("logic", "reset synchronizer", r"u_reset_sync\..*", None),
    ("logic", "engine input buffers", r"u_engine\d+_in\d+", None),
    ("logic", "engine output buffers (ECO)", r"block_output_buffer\d+", None),
    ("logic", "engine input ties", r"u_engine\d+_\d+", None),
]

ENGINE_RULES = [
    ("logic", f"{unit}", rf"{unit}\..*", None)
    for unit in ["u_bank_port", "u_row_ctrl", "u_run_queue", "u_sweep", "u_pack", "u_result_out"]
] + [
    ("logic", "engine's own registers", r"[A-Za-z]\w*(\[\d+\])*\$_\w+", None),
]

LEVEL_RULES = {"rld_slice": TOP_RULES, "rld_engine": ENGINE_RULES,
               "rld_slice_2k": TOP_RULES, "rld_engine_2k": ENGINE_RULES}
SECTIONS = ["logic", "clock", "repair", "macros", "spares", "physical"]

FLOP_CELL = re.compile(r"sg13g2_s?df")
CLOCK_PASS_CELL = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_")
GATE_CELL = re.compile(r"sg13g2_slgcp_")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def fail(text):
    print(f"power breakdown: FAIL: {text}")
    sys.exit(1)


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    missing = [name for name in ["power_mw"] + [f"{group}_power_mw" for group in GROUPS] if name not in figures]
    if missing:
        fail(f"{path} has no figure for {', '.join(missing)}")
    return report


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path} has columns {reader.fieldnames}, not {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                values = [float(row[column]) for column in COLUMNS[2:]]
            except (TypeError, ValueError):
                fail(f"{path}:{number} does not parse: {row}")
            internal, switching, leakage, total = values
            # The timer sums the parts in single precision.
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number} total is not the sum of its parts: {row}")
            rows.append({"instance": row["instance"], "cell": row["cell"], "internal": internal,
                         "switching": switching, "leakage": leakage, "total": total})
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def classify(row, rules):
    for section, line, name, cell in rules:
        if name is not None and not re.fullmatch(name, row["instance"]):
            continue
        if cell is not None and not re.match(cell, row["cell"]):
            continue
        return section, line
    return None


# Instances of a flat netlist as {name: (cell, {pin: net})}
def read_netlist(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    instances = {}
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


# The clock gate that each flip-flop's clock comes from, or "" when none
def flop_gates(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    gates = {}
    for name, (cell, pins) in instances.items():
        if not FLOP_CELL.match(cell):
            continue
        net = pins.get("CLK")
        if net is None:
            fail(f"flip-flop {name} has no clock pin in the netlist")
        gate = ""
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            driver_cell, driver_pins = instances[driver]
            if GATE_CELL.match(driver_cell):
                gate = driver
                break
            if not CLOCK_PASS_CELL.match(driver_cell):
                break
            net = driver_pins["A"]
        else:
            fail(f"the clock of {name} does not end within 64 cells")
        gates[name] = gate
    return gates


# The unit of a clock gate: its scope, without the wrappers and entry numbers
def gate_group(gate):
    scope = gate.split(".")
    while scope and re.fullmatch(r"(u_gate|gen_gate|u_head_gate|g_entry\[\d+\])", scope[-1]):
        scope.pop()
    return re.sub(r"\[\d+\]", "[*]", ".".join(scope)) or gate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off output folder of one level")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=FOLDER",
                        help="sign-off folder of a hardened block that the level places")
    parser.add_argument("--tolerance-mw", type=float, default=0.001,
                        help="largest difference of a sum from report.json")
    parser.add_argument("--unassigned-mw", type=float, default=0.001,
                        help="largest power of instances that no rule assigns")
    arguments = parser.parse_args()

    report = read_report(arguments.folder)
    figures = report["figures"]
    level = report.get("top")
    if level not in LEVEL_RULES:
        fail(f"{arguments.folder} is a run of {level}, which has no breakdown rules")
    rows = read_instances(arguments.folder)
    power = figures["power_mw"]

    # hardened blocks, each copy at its own run's power
    blocks = {}
    for item in arguments.block:
        cell, _, folder = item.partition("=")
        block_report = read_report(Path(folder))
        if block_report.get("top") != cell:
            fail(f"{folder} is a run of {block_report.get('top')}, not {cell}")
        if block_report.get("verdict") != "PASS":
            print(f"note: the run of {cell} in {folder} says {block_report.get('verdict')}")
        blocks[cell] = block_report["figures"]["power_mw"]
    placed = {}
    for row in rows:
        if row["cell"] in blocks:
            if row["total"] != 0.0:
                fail(f"{row['instance']} ({row['cell']}) has a power of its own in the table")
            placed.setdefault(row["cell"], []).append(row["instance"])
        elif not re.match(r"(sg13g2_|RM_IHPSG13_)", row["cell"]):
            fail(f"{row['instance']} is a {row['cell']}, a block that needs --block {row['cell']}=FOLDER")
    unused = set(blocks) - set(placed)
    if unused:
        fail(f"no instance of {', '.join(sorted(unused))} is placed in {level}")

    # breakdown by unit
    rules = [(section, line, name, cell) for section, line, name, cell in CELL_RULES]
    rules += [("blocks", f"{cell} copies", None, rf"{re.escape(cell)}$") for cell in blocks]
    rules += LEVEL_RULES[level] + FLOW_RULES
    lines = {}
    unassigned = []
    for row in rows:
        found = classify(row, rules)
        if found is None:
            unassigned.append(row)
            continue
        entry = lines.setdefault(found, {"count": 0, "power": 0.0})
        entry["count"] += 1
        entry["power"] += row["total"] * 1e3
        if row["cell"] in blocks:
            entry["power"] += blocks[row["cell"]]

    problems = []
    leftover = sum(row["total"] for row in unassigned) * 1e3
    if unassigned:
        names = sorted({re.sub(r"\d+", "N", row["instance"]) for row in unassigned})
        text = f"{len(unassigned)} instances, {leftover:.4f} mW, match no rule: {names[:10]}"
        if leftover > arguments.unassigned_mw:
            problems.append(text)
        else:
            print(f"note: {text}")

    # groups from report.json, and the sums against them
    print(f"Power of {level}, {arguments.folder}, verdict {report.get('verdict')}")
    print()
    print(f"{'group':<16}{'mW':>10}")
    for group in GROUPS:
        print(f"{group:<16}{figures[f'{group}_power_mw']:>10.3f}")
    print(f"{'total':<16}{power:>10.3f}")
    print()

    copies = sum(blocks[cell] * len(names) for cell, names in placed.items())
    macros = sum(row["total"] for row in rows if re.match(r"RM_IHPSG13_", row["cell"])) * 1e3
    listed = sum(entry["power"] for entry in lines.values()) + leftover
    sums = [
        ("instances and block copies", listed, power),
        ("clock, sequential, combinational and macro", sum(figures[f"{group}_power_mw"] for group in GROUPS[:4]), power),
        ("internal, switching and leakage with block copies",
         sum(figures[f"{group}_power_mw"] for group in GROUPS[4:]) + copies, power),
        ("SRAMs and block copies", macros + copies, figures["macro_power_mw"]),
    ]
    for column in ["internal", "switching", "leakage"]:
        sums.append((f"{column} column", sum(row[column] for row in rows) * 1e3, figures[f"{column}_power_mw"]))
    for name, value, expected in sums:
        if abs(value - expected) > arguments.tolerance_mw:
            problems.append(f"{name} sum to {value:.4f} mW, report.json gives {expected:.4f} mW")

    print(f"{'unit':<44}{'cells':>8}{'mW':>10}{'share':>8}")
    for section in SECTIONS + ["blocks"]:
        for rule_section, line in dict.fromkeys((rule[0], rule[1]) for rule in rules):
            entry = lines.get((rule_section, line)) if rule_section == section else None
            if entry is None:
                continue
            print(f"{line:<44}{entry['count']:>8}{entry['power']:>10.3f}{100 * entry['power'] / power:>7.1f}%")
    if unassigned:
        print(f"{'unassigned':<44}{len(unassigned):>8}{leftover:>10.3f}{100 * leftover / power:>7.1f}%")
    print(f"{'sum':<44}{len(rows):>8}{listed:>10.3f}{100 * listed / power:>7.1f}%")
    print(f"{'report.json power_mw':<44}{'':>8}{power:>10.3f}")
    print()

    # flip-flops by the clock gate that drives them
    gates = flop_gates(read_netlist(arguments.folder / "layout" / "final.v"))
    flops = {}
    by_name = {row["instance"]: row for row in rows}
    for name, gate in gates.items():
        if name not in by_name:
            problems.append(f"flip-flop {name} of the netlist is not in the power table")
            continue
        group = gate_group(gate) if gate else "ungated"
        flops.setdefault(group, []).append(by_name[name]["total"] * 1e6)
    table_flops = [row for row in rows if FLOP_CELL.match(row["cell"])]
    if len(table_flops) != len(gates):
        problems.append(f"{len(table_flops)} flip-flops in the power table, {len(gates)} in the netlist")
    print(f"{'flip-flops, clock from':<36}{'count':>7}" + "".join(f"{name:>8}" for name in
          ["min uW", "10%", "median", "90%", "max uW"]) + f"{'mW':>8}")
    for group in sorted(flops, key=lambda key: (key != "ungated", key)):
        values = sorted(flops[group])
        points = [values[0], values[len(values) // 10], statistics.median(values),
                  values[len(values) * 9 // 10], values[-1]]
        print(f"{group:<36}{len(values):>7}" + "".join(f"{value:>8.3f}" for value in points)
              + f"{sum(values) / 1e3:>8.3f}")
    print()

    for problem in problems:
        print(f"power breakdown: FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"power breakdown: PASS, sums within {arguments.tolerance_mw} mW of report.json")


if __name__ == "__main__":
    main()
