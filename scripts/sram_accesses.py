#!/usr/bin/env python3
# ==============================================================================
# sram_accesses.py : SRAM accesses per pick and their energy
# ==============================================================================

import argparse
import json
import re
import sys

# A_CLK rising-edge energy of the typical view, in pJ, by A_MEN, A_WEN and
# A_REN. The wrapper drives A_REN as the inverse of A_WEN, so an idle macro
# sits in the state with A_REN high.
READ_PJ = 26.006
WRITE_PJ = 33.4496
IDLE_PJ = 0.3024
PERIOD_NS = 6.944

# Every A_CLK state of the typical view, keyed by (A_MEN, A_WEN, A_REN)
CLOCK_STATES_PJ = {
    (0, 0, 0): 0.0, (0, 1, 0): 0.5036, (1, 1, 0): 33.4496, (1, 1, 1): 37.7280,
    (1, 0, 1): 26.0060, (0, 0, 1): 0.3024, (0, 1, 1): 1.1356, (1, 0, 0): 0.0,
}

# Candidate map of release 1.5, RM_IHPSG13_1P_256x8_c3_bm_bist
MAP_READ_PJ = 10.2059
MAP_WRITE_PJ = 13.5065
MAP_IDLE_PJ = 0.2958
MAP_CLOCK_STATES_PJ = {
    (0, 0, 0): 0.0, (0, 1, 0): 0.9849, (1, 1, 0): 13.5065, (1, 1, 1): 13.2907,
    (1, 0, 1): 10.2059, (0, 0, 1): 0.2958, (0, 1, 1): 0.5186, (1, 0, 0): 0.0,
}

# Kind, counter, macro accesses per count, energy per access
KINDS = [
    ("scan read, written (W = 1)", "scan_written", 2, READ_PJ),
    ("scan read, empty (s = 0, W = 0)", "scan_empty", 2, READ_PJ),
    ("scan read, candidate (W = 0, s > 0)", "scan_candidate", 2, READ_PJ),
    ("update read", "update_reads", 1, READ_PJ),
    ("update write", "update_writes", 1, WRITE_PJ),
    ("record read", "record_reads", 1, READ_PJ),
    ("record write", "record_writes", 1, WRITE_PJ),
    ("clear write", "clear_writes", 1, WRITE_PJ),
]


def read_counts(path):
    counts = {}
    for line in open(path):
        match = re.match(r"ACCESS (\w+) (\d+)", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    return counts


# A power engine that weighs each state by the product of the pins' duties
# treats A_REN as independent of A_WEN, which the wrapper ties together
def independent_duty_pj(reads, writes, idle, states=CLOCK_STATES_PJ):
    cycles = reads + writes + idle
    enable = (reads + writes) / cycles
    write = writes / cycles
    read = 1.0 - write
    energy = 0.0
    for (men, wen, ren), pj in states.items():
        weight = (enable if men else 1 - enable) * (write if wen else 1 - write) * (read if ren else 1 - read)
        energy += weight * pj * cycles
    return energy


def summarize(counts):
    picks = counts["picks"]
    cycles = counts["core_cycles"]
    seconds = cycles * PERIOD_NS * 1e-9
    rows = []
    for kind, key, per_count, energy in KINDS:
        accesses = counts[key] * per_count
        rows.append((kind, accesses, accesses / picks, energy, accesses * energy * 1e-3))
    idle = counts["charge_idle"] + counts["thermal_idle"]
    rows.append(("idle macro-cycle", idle, idle / picks, IDLE_PJ, idle * IDLE_PJ * 1e-3))
    pins = {
        "reads": counts["charge_reads"] + counts["thermal_reads"],
        "writes": counts["charge_writes"] + counts["thermal_writes"],
        "idle": idle,
    }
    energy_nj = (pins["reads"] * READ_PJ + pins["writes"] * WRITE_PJ + idle * IDLE_PJ) * 1e-3
    duty_nj = sum(independent_duty_pj(counts[f"{ram}_reads"], counts[f"{ram}_writes"], counts[f"{ram}_idle"])
                  for ram in ("charge", "thermal")) * 1e-3
    return {
        "picks": picks,
        "core_cycles": cycles,
        "seconds": seconds,
        "rows": rows,
        "pins": pins,
        "macro_energy_nj": energy_nj,
        "macro_power_mw": energy_nj * 1e-9 / seconds * 1e3,
        "duty_model_power_mw": duty_nj * 1e-9 / seconds * 1e3,
    }


# ------------------------------------------------------------------------------
# Release 1.3 against release 1.5
# ------------------------------------------------------------------------------

RELEASES = ("1.3", "1.5")
MAP_RELEASES = ("1.5",)
RUNS = ("workload", "full_field")

SCAN_KINDS = ("written", "empty", "candidate")
BANK_COUNTERS = (
    ["core_cycles", "picks", "scan_unknown", "scan_unmapped"]
    + [f"scan_{state}_{kind}" for state in ("issued", "skipped", "captured") for kind in SCAN_KINDS]
    + ["update_reads", "update_writes", "record_reads", "record_writes", "clear_writes"]
    + [f"{ram}_{use}" for ram in ("charge", "thermal") for use in ("reads", "writes", "idle")]
)
MAP_COUNTERS = ["map_reads", "map_record_sets", "map_pick_sets", "map_clear_writes", "map_idle",
                "map_lookaheads"]

# Kind, counter, macro accesses per count, energy per access (None where the
# access is not made)
RELEASE_KINDS = [
    ("scan read, written, issued", "scan_issued_written", 2, READ_PJ),
    ("scan read, written, skipped", "scan_skipped_written", 2, None),
    ("scan read, empty, issued", "scan_issued_empty", 2, READ_PJ),
    ("scan read, empty, skipped", "scan_skipped_empty", 2, None),
    ("scan read, candidate, issued", "scan_issued_candidate", 2, READ_PJ),
    ("scan read, candidate, skipped", "scan_skipped_candidate", 2, None),
    ("update read", "update_reads", 1, READ_PJ),
    ("update write", "update_writes", 1, WRITE_PJ),
    ("record read", "record_reads", 1, READ_PJ),
    ("record write", "record_writes", 1, WRITE_PJ),
    ("clear write", "clear_writes", 1, WRITE_PJ),
    ("idle macro-cycle", "bank_idle", 1, IDLE_PJ),
    ("map read", "map_reads", 1, MAP_READ_PJ),
    ("map write, record set", "map_record_sets", 1, MAP_WRITE_PJ),
    ("map write, pick set", "map_pick_sets", 1, MAP_WRITE_PJ),
    ("map write, clear", "map_clear_writes", 1, MAP_WRITE_PJ),
    ("map idle cycle", "map_idle", 1, MAP_IDLE_PJ),
]


def read_log(path):
    counts = {}
    gates = {}
    for line in open(path):
        match = re.match(r"(ACCESS|GATE) (\S+) (\d+)$", line.strip())
        if match and match.group(1) == "ACCESS":
            counts[match.group(2)] = int(match.group(3))
        elif match:
            gates[match.group(2)] = int(match.group(3))
    return counts, gates


def check_log(path, counts, gates, has_map):
    problems = [f"no counter {name}" for name in BANK_COUNTERS if name not in counts]
    if has_map:
        problems += [f"no counter {name}" for name in MAP_COUNTERS if name not in counts]
    else:
        problems += [f"map counter {name} in a release without the map" for name in MAP_COUNTERS
                     if name in counts]
    if not gates:
        problems.append("no gate counts")
    if not problems:
        if counts["picks"] == 0:
            problems.append("no pick counted")
        if counts["scan_unknown"]:
            problems.append(f"{counts['scan_unknown']} scan elements of unknown kind")
        for kind in SCAN_KINDS:
            if counts[f"scan_issued_{kind}"] != counts[f"scan_captured_{kind}"]:
                problems.append(f"{kind}: {counts[f'scan_issued_{kind}']} reads issued, "
                                f"{counts[f'scan_captured_{kind}']} elements reached the lanes")
        # The run can stop between a request and the edge that takes it to the
        # macro, so the pins may trail the requests by one per bank
        issued = sum(counts[f"scan_issued_{kind}"] for kind in SCAN_KINDS)
        pins = {
            "charge_reads": issued + counts["record_reads"],
            "thermal_reads": issued + counts["update_reads"],
            "charge_writes": counts["clear_writes"] // 2 + counts["record_writes"],
            "thermal_writes": counts["clear_writes"] // 2 + counts["update_writes"],
        }
        for name, requested in pins.items():
            if not 0 <= requested - counts[name] <= 4:
                problems.append(f"{name}: {counts[name]} at the pins, {requested} requested")
        if has_map and counts["map_reads"] != counts["map_lookaheads"]:
            problems.append(f"map: {counts['map_reads']} reads, {counts['map_lookaheads']} requested")
    if problems:
        sys.exit(f"{path}: " + "; ".join(problems))


def release_summary(counts, has_map):
    counts = dict(counts)
    counts["bank_idle"] = counts["charge_idle"] + counts["thermal_idle"]
    seconds = counts["core_cycles"] * PERIOD_NS * 1e-9
    per_pick = {}
    for _, key, per_count, _ in RELEASE_KINDS:
        if key in counts:
            per_pick[key] = counts[key] * per_count / counts["picks"]
    bank_nj = ((counts["charge_reads"] + counts["thermal_reads"]) * READ_PJ
               + (counts["charge_writes"] + counts["thermal_writes"]) * WRITE_PJ
               + counts["bank_idle"] * IDLE_PJ) * 1e-3
    bank_duty_nj = sum(independent_duty_pj(counts[f"{ram}_reads"], counts[f"{ram}_writes"],
                                           counts[f"{ram}_idle"]) for ram in ("charge", "thermal")) * 1e-3
    map_nj = 0.0
    map_duty_nj = 0.0
    if has_map:
        writes = counts["map_record_sets"] + counts["map_pick_sets"] + counts["map_clear_writes"]
        map_nj = (counts["map_reads"] * MAP_READ_PJ + writes * MAP_WRITE_PJ
                  + counts["map_idle"] * MAP_IDLE_PJ) * 1e-3
        map_duty_nj = independent_duty_pj(counts["map_reads"], writes, counts["map_idle"],
                                          MAP_CLOCK_STATES_PJ) * 1e-3

    def milliwatts(nj):
        return nj * 1e-9 / seconds * 1e3

    return {
        "picks": counts["picks"],
        "core_cycles": counts["core_cycles"],
        "seconds": seconds,
        "per_pick": per_pick,
        "bank_mw": milliwatts(bank_nj),
        "map_mw": milliwatts(map_nj),
        "macro_mw": milliwatts(bank_nj + map_nj),
        "bank_duty_mw": milliwatts(bank_duty_nj),
        "map_duty_mw": milliwatts(map_duty_nj),
        "macro_duty_mw": milliwatts(bank_duty_nj + map_duty_nj),
    }


def compare_releases(entries):
    results = {}
    for release, workload_log, full_field_log in entries:
        if release not in RELEASES:
            sys.exit(f"release {release}: expected one of {', '.join(RELEASES)}")
        has_map = release in MAP_RELEASES
        for run, path in zip(RUNS, (workload_log, full_field_log)):
            counts, gates = read_log(path)
            check_log(path, counts, gates, has_map)
            summary = release_summary(counts, has_map)
            summary["counts"] = counts
            summary["gates"] = gates
            results[f"{release}-{run}"] = summary
    columns = [(run, release) for run in RUNS for release in RELEASES if f"{release}-{run}" in results]

    print("== SRAM accesses per pick")
    header = f"{'kind':32s}{'pJ each':>9s}" + "".join(f"{run + ' ' + release:>18s}" for run, release in columns)
    print(header)
    for kind, key, _, energy in RELEASE_KINDS:
        cells = []
        for run, release in columns:
            value = results[f"{release}-{run}"]["per_pick"].get(key)
            cells.append(f"{value:18.2f}" if value is not None else f"{'-':>18s}")
        energy_text = f"{energy:9.4f}" if energy is not None else f"{'-':>9s}"
        print(f"{kind:32s}{energy_text}" + "".join(cells))
    print()

    print("== Runs and macro power")
    print(f"{'run':24s}{'picks':>7s}{'core cycles':>13s}{'run us':>10s}{'banks mW':>10s}{'map mW':>8s}"
          f"{'macros mW':>11s}{'engine mW':>11s}")
    for run, release in columns:
        summary = results[f"{release}-{run}"]
        print(f"{run + ' ' + release:24s}{summary['picks']:7d}{summary['core_cycles']:13d}"
              f"{summary['seconds'] * 1e6:10.1f}{summary['bank_mw']:10.3f}{summary['map_mw']:8.3f}"
              f"{summary['macro_mw']:11.3f}{summary['macro_duty_mw']:11.3f}")
    print("engine: clock states weighed with independent pin duties, as the power engines do")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="*")
    parser.add_argument("--release", action="append", nargs=3, metavar=("RELEASE", "WORKLOAD", "FULL_FIELD"),
                        help="logs of map_access_top on one release's RTL")
    parser.add_argument("--json")
    args = parser.parse_args()
    if bool(args.logs) == bool(args.release):
        parser.error("give either access_top logs or --release entries")

    if args.release:
        results = compare_releases(args.release)
        if args.json:
            json.dump(results, open(args.json, "w"), indent=1)
        return

    results = {}
    for path in args.logs:
        name = re.sub(r"\.log$", "", path.split("/")[-1])
        summary = summarize(read_counts(path))
        results[name] = summary
        print(f"== {name}: {summary['picks']} picks, {summary['core_cycles']} core cycles, "
              f"{summary['seconds'] * 1e6:.1f} us")
        print(f"{'kind':38s}{'accesses':>12s}{'per pick':>12s}{'pJ each':>10s}{'nJ':>12s}")
        for kind, accesses, per_pick, energy, total in summary["rows"]:
            print(f"{kind:38s}{accesses:12d}{per_pick:12.2f}{energy:10.3f}{total:12.1f}")
        pins = summary["pins"]
        print(f"macro pins: {pins['reads']} reads, {pins['writes']} writes, {pins['idle']} idle")
        print(f"macro energy {summary['macro_energy_nj']:.1f} nJ, {summary['macro_power_mw']:.3f} mW over the run")
        print(f"with independent pin duties {summary['duty_model_power_mw']:.3f} mW")
        print()
    if args.json:
        json.dump(results, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
