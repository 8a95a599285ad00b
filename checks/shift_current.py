#!/usr/bin/env python3
"""Peak shift current"""

import argparse
import math
import sys
from collections import defaultdict

COLUMNS = ["group", "kind", "net", "capacitance_ff", "rises", "rise_early", "rise_late", "rise_slew",
           "falls", "fall_early", "fall_late", "fall_slew"]
KINDS = ("clock", "register", "logic")

# A linear ramp whose 10-90% slew is s takes 1.25 s over the full swing
RAMP_PER_SLEW = 1.25


class InputError(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{what}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{what}: '{text}' is not finite")
    return value


def read_transitions(path, groups_expected):
    """Reads one corner's records and checks that every group and arrival is there."""
    header = {}
    groups = {}
    records = []
    with open(path) as listing:
        lines = listing.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        if line.startswith("# group "):
            fields = line.split()
            if len(fields) != 7 or fields[3] != "registers" or fields[5] != "mean_ps":
                raise InputError(f"{where}: unreadable group line: {line}")
            registers = int(fields[4])
            if registers <= 0:
                raise InputError(f"{where}: group {fields[2]} has no registers")
            groups[fields[2]] = {"registers": registers, "mean": number(fields[6], f"{where}: mean arrival")}
            continue
        if line.startswith("# "):
            fields = line[2:].split()
            if len(fields) == 2:
                header[fields[0]] = fields[1]
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            raise InputError(f"{where}: {len(fields)} fields, not {len(COLUMNS)}: {line}")
        record = dict(zip(COLUMNS, fields))
        if record["kind"] not in KINDS:
            raise InputError(f"{where}: unknown kind '{record['kind']}'")
        if record["group"] != "shared" and record["group"] not in groups:
            raise InputError(f"{where}: group '{record['group']}' is not declared in the header")
        record["capacitance_ff"] = number(record["capacitance_ff"], f"{where}: capacitance of {record['net']}")
        # A clock net makes one transition at the rising edge; a data net is timed both ways
        for sense in ("rise", "fall"):
            count = number(record[sense + "s"], f"{where}: {sense} count of {record['net']}")
            record[sense + "s"] = count
            if count == 0 and record["kind"] == "clock":
                continue
            for part in ("early", "late", "slew"):
                key = f"{sense}_{part}"
                if record[key] in ("", "-"):
                    raise InputError(f"{where}: missing {sense} arrival ({part}) of {record['net']}")
                record[key] = number(record[key], f"{where}: {sense} {part} of {record['net']}")
            if record[f"{sense}_late"] < record[f"{sense}_early"]:
                raise InputError(f"{where}: {record['net']} arrives late before early")
        records.append(record)

    for key in ("corner", "supply_v", "period_ps"):
        if key not in header:
            raise InputError(f"{path}: no '{key}' line in the header")
    if len(groups) != groups_expected:
        raise InputError(f"{path}: {len(groups)} groups declared, not {groups_expected}")
    counts = defaultdict(int)
    for record in records:
        counts[(record["group"], record["kind"])] += 1
    for group, declared in sorted(groups.items()):
        if counts[(group, "clock")] == 0 or counts[(group, "register")] == 0:
            raise InputError(f"{path}: group {group} is empty: {counts[(group, 'clock')]} clock nets, "
                             f"{counts[(group, 'register')]} register outputs")
        if counts[(group, "register")] < declared["registers"]:
            raise InputError(f"{path}: group {group}: {counts[(group, 'register')]} register outputs for "
                             f"{declared['registers']} registers")
    return {"corner": header["corner"], "supply": number(header["supply_v"], "supply"),
            "period": number(header["period_ps"], "period"), "groups": groups, "records": records}


def profile(corner, bin_ps, aligned):
    """Returns the charge in each bin, per rail, with each group moved to the mean arrival if aligned."""
    groups = corner["groups"]
    total_registers = sum(group["registers"] for group in groups.values())
    mean = sum(group["registers"] * group["mean"] for group in groups.values()) / total_registers
    shift = {name: (mean - group["mean"] if aligned else 0.0) for name, group in groups.items()}
    shift["shared"] = 0.0
    bins = {"VDD": defaultdict(float), "VSS": defaultdict(float)}
    for record in corner["records"]:
        for sense, rail in (("rise", "VDD"), ("fall", "VSS")):
            count = record[sense + "s"]
            if count == 0:
                continue
            charge = count * record["capacitance_ff"] * corner["supply"]
            half_ramp = 0.5 * RAMP_PER_SLEW * record[f"{sense}_slew"]
            start = record[f"{sense}_early"] - half_ramp + shift[record["group"]]
            end = record[f"{sense}_late"] + half_ramp + shift[record["group"]]
            if end - start <= 0:
                bins[rail][math.floor(start / bin_ps)] += charge
                continue
            density = charge / (end - start)
            first = math.floor(start / bin_ps)
            last = math.floor(end / bin_ps)
            for index in range(first, last + 1):
                overlap = min(end, (index + 1) * bin_ps) - max(start, index * bin_ps)
                if overlap > 0:
                    bins[rail][index] += density * overlap
    return bins


def main():
    parser = argparse.ArgumentParser(description="Peak shift current per bin, staggered and aligned")
    parser.add_argument("--groups", type=int, required=True, help="number of shift groups")
    parser.add_argument("--bin", type=float, default=50.0, help="bin width in ps")
    parser.add_argument("--profile", help="file for the current of every bin")
    parser.add_argument("transitions", nargs="+", help="one corner's records from flow/scripts/shift_current.tcl")
    arguments = parser.parse_args()

    try:
        corners = [read_transitions(path, arguments.groups) for path in arguments.transitions]
    except (InputError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    rows = []
    profiles = []
    for corner in corners:
        name = corner["corner"]
        print(f"shift_current: {name} corner, {corner['supply']:.2f} V, {len(corner['records'])} records")
        for group, declared in sorted(corner["groups"].items()):
            charge = defaultdict(float)
            for record in corner["records"]:
                if record["group"] == group:
                    charge[record["kind"]] += record["rises"] * record["capacitance_ff"] * corner["supply"]
            print(f"shift_current: {name} group {group}: {declared['registers']} registers at {declared['mean']:.1f} ps, "
                  + ", ".join(f"{kind} {charge[kind] / 1000:.2f} pC" for kind in KINDS) + " from VDD")
        staggered = profile(corner, arguments.bin, aligned=False)
        aligned = profile(corner, arguments.bin, aligned=True)
        for rail in ("VDD", "VSS"):
            # Charge in fC over a bin in ps is a current in mA
            peak = max(staggered[rail].items(), key=lambda item: item[1])
            peak_aligned = max(aligned[rail].items(), key=lambda item: item[1])
            total = sum(staggered[rail].values())
            for bins in (staggered, aligned):
                span = (max(bins[rail]) - min(bins[rail]) + 1) * arguments.bin
                if span > corner["period"]:
                    print(f"FAIL: {name} {rail}: the transitions span {span:.0f} ps, more than a period")
                    return 1
            rows.append((name, rail, peak[1] / arguments.bin, peak[0] * arguments.bin,
                         peak_aligned[1] / arguments.bin, peak_aligned[0] * arguments.bin, total))
        profiles.append((name, staggered, aligned))

    print()
    print(f"{'corner':<7}{'rail':<5}{'staggered mA':>13}{'at ps':>7}{'aligned mA':>12}{'at ps':>7}{'ratio':>7}{'charge pC':>11}")
    for name, rail, peak, at, peak_aligned, at_aligned, total in rows:
        print(f"{name:<7}{rail:<5}{peak:>13.1f}{at:>7.0f}{peak_aligned:>12.1f}{at_aligned:>7.0f}"
              f"{peak / peak_aligned:>7.3f}{total / 1000:>11.2f}")
        print(f"shift_current_peak {name} {rail} staggered {peak:.2f} mA aligned {peak_aligned:.2f} mA "
              f"ratio {peak / peak_aligned:.3f}")

    if arguments.profile:
        with open(arguments.profile, "w") as out:
            out.write("# Generated by checks/shift_current.py from flow/scripts/shift_current.tcl's records; "
                      "current per bin in mA.\n")
            out.write("corner\tbin_start_ps\tvdd_staggered\tvdd_aligned\tvss_staggered\tvss_aligned\n")
            for name, staggered, aligned in profiles:
                indices = set()
                for bins in (staggered, aligned):
                    for rail in ("VDD", "VSS"):
                        indices.update(bins[rail])
                for index in range(min(indices), max(indices) + 1):
                    values = [bins[rail].get(index, 0.0) / arguments.bin
                              for rail in ("VDD", "VSS") for bins in (staggered, aligned)]
                    out.write(f"{name}\t{index * arguments.bin:.0f}\t" + "\t".join(f"{v:.3f}" for v in values) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
