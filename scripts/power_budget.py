#!/usr/bin/env python3
# ==============================================================================
# power_budget.py : expected power of release 1.5 by group
# ==============================================================================

import argparse
import collections
import json
import re
import sys

# Register and clock leaf figures of the SFSCHED design specification,
# section 15.2, in uW
REGISTER_UW = 6.2
CLOCK_LEAF_UW = 1.7

# Gates that close on skipped elements, with the flops of one instance
SKIP_GATES = [
    ("lane step gates", r"u_lane\d\.u_step_gate", 78),
    ("bank charge request gates", r"u_bank\d\.u_charge_gate", 40),
    ("bank thermal request gates", r"u_bank\d\.u_thermal_gate", 40),
]

# New registers on the free clock: the map's request (enable, write, 8 address
# bits, set, 8 mask bits, read) and capture (pending, valid, 8 word bits), and
# the candidate register of each bank port
NEW_REGISTERS = 20 + 10 + 4

GROUPS = ["registers", "clock network", "combinational", "macros"]
REVISIONS = ("a0", "b0")
RUNS = ("full_field", "workload")


def signed_groups(tables, label):
    if label not in tables:
        sys.exit(f"no signed table {label}")
    groups = collections.defaultdict(float)
    for key, value in tables[label]["table"].items():
        groups[key.split("|")[1]] += value
    return groups


def gate_changes(before, after, run):
    changes = []
    priced = set()
    for name, pattern, flops in SKIP_GATES:
        gates = sorted(g for g in before["gates"] if re.fullmatch(pattern, g))
        if not gates:
            sys.exit(f"{run}: no gate matches {pattern}")
        priced.update(gates)
        open_before = sum(before["gates"][g] for g in gates)
        open_after = sum(after["gates"][g] for g in gates)
        changes.append((name, len(gates), flops, open_before, open_after))
    # A change that is not priced here would be lost from the budget
    for gate, count in before["gates"].items():
        if gate not in priced and after["gates"].get(gate) != count:
            sys.exit(f"{run}: {gate} opens {count} times in release 1.3 and "
                     f"{after['gates'].get(gate)} in release 1.5, and is not priced")
    return changes


def run_budget(accesses, run):
    before = accesses.get(f"1.3-{run}")
    after = accesses.get(f"1.5-{run}")
    if before is None or after is None:
        sys.exit(f"no access counts of both releases on the {run} run")
    cycles = before["core_cycles"]
    if after["core_cycles"] != cycles or after["picks"] != before["picks"]:
        sys.exit(f"{run}: the releases differ in picks or core cycles")

    items = []
    for name, instances, flops, open_before, open_after in gate_changes(before, after, run):
        stopped = flops * (open_before - open_after) / cycles
        items.append({
            "item": name, "flops": instances * flops,
            "open_before": open_before / (instances * cycles), "open_after": open_after / (instances * cycles),
            "registers": -stopped * REGISTER_UW * 1e-3,
            "clock network": -stopped * CLOCK_LEAF_UW * 1e-3,
        })
    items.append({
        "item": "new registers on the free clock", "flops": NEW_REGISTERS,
        "open_before": 0.0, "open_after": 1.0,
        "registers": NEW_REGISTERS * REGISTER_UW * 1e-3,
        "clock network": NEW_REGISTERS * CLOCK_LEAF_UW * 1e-3,
    })
    change = collections.defaultdict(float)
    for item in items:
        change["registers"] += item["registers"]
        change["clock network"] += item["clock network"]
    change["macros"] = after["macro_duty_mw"] - before["macro_duty_mw"]
    return items, change


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--accesses", required=True, help="JSON of sram_accesses.py --release")
    parser.add_argument("--signed", required=True, help="JSON of power_tables.py, runs named REV-RUN")
    parser.add_argument("--json")
    args = parser.parse_args()
    accesses = json.load(open(args.accesses))
    tables = json.load(open(args.signed))

    results = {}
    for run in RUNS:
        items, change = run_budget(accesses, run)
        before = accesses[f"1.3-{run}"]
        after = accesses[f"1.5-{run}"]
        print(f"== {run}: changes from release 1.3, both revisions (mW)")
        print(f"{'item':34s}{'flops':>7s}{'open 1.3':>10s}{'open 1.5':>10s}{'registers':>11s}{'clock':>9s}")
        for item in items:
            print(f"{item['item']:34s}{item['flops']:7d}{item['open_before']:10.1%}{item['open_after']:10.1%}"
                  f"{item['registers']:11.3f}{item['clock network']:9.3f}")
        print(f"{'macros, engine weighing':34s}{'':27s}{'':11s}{'':9s}{change['macros']:+.3f}")
        print(f"macros by pin counts: {before['macro_mw']:.3f} mW in release 1.3, {after['macro_mw']:.3f} mW "
              f"in release 1.5 ({after['map_mw']:.3f} mW of it the map)")
        print()
        for revision in REVISIONS:
            label = f"{revision}-{run}"
            signed = signed_groups(tables, label)
            print(f"== {label}: release 1.3 signed, release 1.5 expected (mW)")
            print(f"{'group':16s}{'1.3':>9s}{'change':>9s}{'1.5':>9s}")
            expected = {}
            for group in GROUPS:
                expected[group] = signed[group] + change[group]
                print(f"{group:16s}{signed[group]:9.2f}{change[group]:+9.2f}{expected[group]:9.2f}")
            total_before = sum(signed[g] for g in GROUPS)
            total_after = sum(expected.values())
            print(f"{'total':16s}{total_before:9.2f}{total_after - total_before:+9.2f}{total_after:9.2f}")
            print()
            results[label] = {"signed": dict(signed), "change": dict(change), "expected": expected}
    if args.json:
        json.dump(results, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
