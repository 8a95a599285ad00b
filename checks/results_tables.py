#!/usr/bin/env python3
"""Results tables of a sign-off run"""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import textwrap

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold", "recovery", "removal")
SUPPLIES = ("VDD", "VSS")

# Path report of each check, and the line that marks one of its paths
PATH_REPORTS = {
    "setup": ("setup.rpt", "library setup time"),
    "hold": ("hold.rpt", "library hold time"),
    "recovery": ("setup.rpt", "library recovery time"),
    "removal": ("hold.rpt", "library removal time"),
}

SLACK_TEXT = re.compile(r"^([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) ns \(at least ([-+]?\d+(?:\.\d*)?)\)")
DROP_TEXT = re.compile(r"^(\d+(?:\.\d*)?) % \(at most (\d+(?:\.\d*)?)\), (\d+(?:\.\d*)?) mV at (.+)$")
POWER_TEXT = re.compile(r"^(\d+(?:\.\d*)?) mW on the run (\S+), mode (\S+), corner (\S+)$")
LOG_POWER = re.compile(r"^Total power\s*:\s*(\S+) W$")
LOG_SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+) V$")
SHIFT_POWER = re.compile(r"^shift_power_mw (\d+\.\d+), (\d+\.\d+) at (\d+\.\d+) times$")
SHIFT_DROP = re.compile(r"^ir_shift_(\w+): worst drop (\d+\.\d+) mV, (\d+\.\d+)% of (\d+\.\d+) V at (\d+) cell pins; "
                        r"at (\d+\.\d+) times the power (\d+\.\d+) mV, (\d+\.\d+)%, limit (\d+\.\d+)%$")
SHIFT_OVER = re.compile(r"^FAIL: (\w+) drop at (\d+\.\d+) times the shift power is (\d+\.\d+)%, over (\d+\.\d+)%$")
SHIFT_ACTIVITY = re.compile(r"^ir_shift: activity (\d+(?:\.\d*)?) on the outputs of (\d+) scan flops")
SHIFT_PASS = "PASS: static drop of the shift workload within the limit on VDD and VSS"


class InputError(Exception):
    pass


def progress(message):
    print(f"results_tables: {message}", flush=True)


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{what}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{what}: '{text}' is not finite")
    return value


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}") from None
    for key in ("version", "verdict", "checks", "figures", "inputs", "not_run"):
        if key not in report:
            raise InputError(f"{path} has no '{key}'")
    for check in ("slack", "power", "ir"):
        if check in report["not_run"]:
            raise InputError(f"{path}: the check '{check}' was not run")
        if check not in report["checks"]:
            raise InputError(f"{path} has no check '{check}'")
        if not report["checks"][check].get("items"):
            raise InputError(f"{path}: the check '{check}' has no items (status {report['checks'][check].get('status')})")
    return report


def git(root, *arguments):
    result = subprocess.run(["git", "-C", root, *arguments], capture_output=True)
    return result.returncode, result.stdout


def check_commit(report, commit, root):
    """The commit's files must equal the inputs that the report records."""
    code, output = git(root, "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}")
    if code:
        raise InputError(f"commit {commit} is not in the repository at {root}")
    full = output.decode().strip()
    for recorded in (report.get("commit"), report["inputs"].get("commit")):
        if recorded and not full.startswith(recorded):
            raise InputError(f"the report records commit {recorded}, not {commit}")

    compared = 0
    for path, digest in sorted(report["inputs"].items()):
        code, content = git(root, "show", f"{full}:{path}")
        if code:
            continue
        if hashlib.sha256(content).hexdigest() != digest:
            raise InputError(f"{path} at commit {commit} differs from the run's input (recorded sha256 {digest[:12]}...)")
        compared += 1
    if not compared:
        raise InputError(f"none of the report's {len(report['inputs'])} inputs is a file of commit {commit}")
    progress(f"commit {commit}: {compared} of {len(report['inputs'])} recorded inputs are committed files, all equal")
    return compared


def read_slack_items(report, modes, corners):
    items = {}
    for item in report["checks"]["slack"]["items"]:
        parts = item.get("name", "").split("/")
        if len(parts) != 3 or parts[0] not in CHECKS:
            continue
        check, mode, corner = parts
        if mode not in modes or corner not in corners:
            raise InputError(f"slack item {item['name']}: mode or corner not in the table ({', '.join(modes)}; "
                             f"{', '.join(corners)})")
        if (check, mode, corner) in items:
            raise InputError(f"slack item {item['name']} appears twice")
        match = SLACK_TEXT.match(item.get("text", ""))
        if not match:
            raise InputError(f"slack item {item['name']}: unparsed text '{item.get('text')}'")
        items[(check, mode, corner)] = {
            "slack": number(match.group(1), f"slack item {item['name']}"),
            "status": item.get("status", ""),
        }
    return items


def read_timing_table(path):
    """Rows and failing endpoints of each check in one mode and corner's sta.tsv."""
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    rows = {check: 0 for check in CHECKS}
    failing = {check: set() for check in CHECKS}
    with open(path, errors="replace") as handle:
        for line_number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise InputError(f"{path}:{line_number}: unparsed slack row: {line.strip()}")
            slack = number(fields[4], f"{path}:{line_number}: slack")
            if fields[2] in rows:
                rows[fields[2]] += 1
                if slack < 0:
                    failing[fields[2]].add(fields[5])
    return rows, failing


def path_markers(folder):
    found = set()
    for check, (name, marker) in PATH_REPORTS.items():
        lines = read_lines(os.path.join(folder, name))
        if any(marker in line for line in lines):
            found.add(check)
    return found


def timing_rows(signoff_dir, report, modes, corners):
    items = read_slack_items(report, modes, corners)
    rows = []
    fallbacks = []
    for mode in modes:
        for corner in corners:
            folder = os.path.join(signoff_dir, "timing", mode, corner)
            if not os.path.isdir(folder):
                raise InputError(f"{folder} does not exist: no timing of mode {mode} at {corner}")
            counts, failing = read_timing_table(os.path.join(folder, "sta.tsv"))
            markers = path_markers(folder)
            cells = {}
            for check in CHECKS:
                item = items.get((check, mode, corner))
                if item:
                    if not counts[check]:
                        raise InputError(f"slack item {check}/{mode}/{corner} exists, but {mode}/{corner}/sta.tsv "
                                         f"has no {check} row")
                    if (item["slack"] < 0) != bool(failing[check]):
                        raise InputError(f"slack item {check}/{mode}/{corner} is {item['slack']} ns, but "
                                         f"{mode}/{corner}/sta.tsv has {len(failing[check])} failing {check} endpoints")
                    cells[check] = item["slack"]
                    continue
                # Without an item, a check counts as having no paths only if neither timing report shows one
                if counts[check]:
                    raise InputError(f"report.json has no slack item {check}/{mode}/{corner}, but "
                                     f"{mode}/{corner}/sta.tsv has {counts[check]} {check} rows")
                if check in markers:
                    raise InputError(f"report.json has no slack item {check}/{mode}/{corner}, but "
                                     f"{mode}/{corner}/{PATH_REPORTS[check][0]} reports a {check} path")
                cells[check] = None
                fallbacks.append(f"{check}/{mode}/{corner}")
            endpoints = {check: len(failing[check]) for check in CHECKS}
            rows.append({"mode": mode, "corner": corner, "slack": cells, "failing": endpoints})
            worst = ", ".join(f"{check} " + (f"{cells[check] * 1000:+.1f} ps" if cells[check] is not None else "no paths")
                              for check in CHECKS)
            progress(f"{mode} {corner}: {worst}; {sum(counts.values())} rows, {sum(endpoints.values())} failing")
    return rows, fallbacks


def read_drop_log(path):
    power = supply = None
    for line in read_lines(path):
        match = LOG_POWER.match(line.strip())
        if match:
            power = number(match.group(1), f"{path}: total power")
        match = LOG_SUPPLY.match(line.strip())
        if match:
            supply = number(match.group(1), f"{path}: supply voltage")
    if power is None or supply is None:
        raise InputError(f"{path} has no 'Total power' or no 'Supply voltage' line")
    return power, supply


def full_load_rows(signoff_dir, report, supplies):
    power_items = {item["name"]: item for item in report["checks"]["power"]["items"]}
    if "total" not in power_items:
        raise InputError("report.json's power check has no item 'total'")
    match = POWER_TEXT.match(power_items["total"].get("text", ""))
    if not match:
        raise InputError(f"power item total: unparsed text '{power_items['total'].get('text')}'")
    workload, mode, corner = match.group(2), match.group(3), match.group(4)
    if "power_mw" not in report["figures"]:
        raise InputError("report.json has no figure power_mw")
    power_mw = number(report["figures"]["power_mw"], "figure power_mw")

    drop_items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    rows = []
    supply_v = None
    for net in supplies:
        item = drop_items.get(f"drop/{net}")
        if not item:
            raise InputError(f"report.json's ir check has no item drop/{net}")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise InputError(f"ir item drop/{net}: unparsed text '{item.get('text')}'")
        log_power, log_supply = read_drop_log(os.path.join(signoff_dir, "ir", f"{net}.log"))

        # Tie the drop to the power, which the drop log prints to three digits
        if abs(log_power * 1000 - power_mw) > 0.01 * power_mw:
            raise InputError(f"ir/{net}.log was computed at {log_power * 1000:.2f} mW, not the power check's "
                             f"{power_mw:.2f} mW")
        if log_supply > 0:
            supply_v = log_supply
        rows.append({
            "workload": "full load", "net": net, "power_mw": power_mw,
            "power_text": f"{power_mw:.2f} ({workload}, {mode} at {corner})",
            "drop_mv": number(match.group(3), f"ir item drop/{net}"),
            "drop_pct": number(match.group(1), f"ir item drop/{net}"),
            "limit_pct": number(match.group(2), f"ir item drop/{net}"),
            "verdict": item.get("status", ""),
        })
    if supply_v is None:
        raise InputError("no drop log of the run gives the supply voltage")
    progress(f"full load: {power_mw:.2f} mW on {workload}, " +
             ", ".join(f"{row['net']} {row['drop_pct']:.2f}% {row['drop_mv']:.2f} mV" for row in rows))
    return rows, supply_v


def shift_rows(path, supplies):
    power = None
    activity = None
    drops = {}
    over = {}
    passed = False
    failed = []
    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        if line.startswith("shift_power_mw"):
            match = SHIFT_POWER.match(line)
            if not match or power:
                raise InputError(f"{where}: unparsed or repeated power line: {line}")
            power = [number(value, f"{where}: shift power") for value in match.groups()]
        elif line.startswith("ir_shift_"):
            match = SHIFT_DROP.match(line)
            if not match or match.group(1) in drops:
                raise InputError(f"{where}: unparsed or repeated drop line: {line}")
            drops[match.group(1)] = [number(value, f"{where}: drop") for value in match.groups()[1:]]
        elif line.startswith("PASS:"):
            if line != SHIFT_PASS:
                raise InputError(f"{where}: unparsed line: {line}")
            passed = True
        elif line.startswith("FAIL"):
            match = SHIFT_OVER.match(line)
            if match:
                over[match.group(1)] = line
            else:
                failed.append(line)
        elif line.startswith("ir_shift: activity"):
            match = SHIFT_ACTIVITY.match(line)
            if not match or activity:
                raise InputError(f"{where}: unparsed or repeated activity line: {line}")
            activity = f"{match.group(1)} on the outputs of {int(match.group(2)):,} scan flip-flops"
        elif line.startswith("ir_shift") and not line.startswith("ir_shift: "):
            raise InputError(f"{where}: unparsed line: {line}")
    if failed:
        raise InputError(f"{path}: the check could not run: {failed[0]}")
    if power is None or activity is None:
        raise InputError(f"{path} has no shift_power_mw line or no activity line")
    if passed == bool(over):
        raise InputError(f"{path} gives no verdict, or both PASS and FAIL")

    total_mw, scaled_mw, margin = power
    rows = []
    for net in supplies:
        if net not in drops:
            raise InputError(f"{path} has no ir_shift_{net} line")
        drop_mv, drop_pct, supply_v, pins, net_margin, scaled_mv, scaled_pct, limit_pct = drops[net]
        if net_margin != margin:
            raise InputError(f"{path}: {net} is scaled by {net_margin}, the power by {margin}")
        rows.append({
            "workload": "shift", "net": net, "power_mw": scaled_mw,
            "power_text": f"{scaled_mw:.2f} ({margin:g} times {total_mw:.2f})",
            "drop_mv": scaled_mv, "drop_pct": scaled_pct, "limit_pct": limit_pct,
            "verdict": "fail" if net in over else "pass", "supply_v": supply_v,
        })
    progress(f"shift workload: {scaled_mw:.2f} mW ({margin:g} times {total_mw:.2f}), " +
             ", ".join(f"{row['net']} {row['drop_pct']:.2f}% {row['drop_mv']:.2f} mV" for row in rows))
    return rows, activity


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            if cell in ("", None):
                raise InputError(f"empty cell in table '{caption}', row {row}")
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines


def slack_cell(value):
    return "no paths" if value is None else f"{value * 1000:+,.1f}"


def failing_cell(failing, slack):
    counted = [check for check in CHECKS if slack[check] is not None]
    parts = [f"{failing[check]:,} {check}" for check in counted if failing[check]]
    return ", ".join(parts) if parts else "none"


def notes(report, checks):
    found = []
    for check in checks:
        for note in report["checks"][check].get("notes", []):
            if note not in found:
                found.append(note)
    lines = []
    for note in found:
        lines += paragraph(f"* {note[0].upper()}{note[1:]}.", "", "  ")
    return lines


def paragraph(text, indent="", hanging=None):
    return textwrap.wrap(text, width=110, initial_indent=indent,
                         subsequent_indent=indent if hanging is None else hanging, break_on_hyphens=False)


def write_tables(out, run, commit, report, timing, fallbacks, drops, supply_v, activity, compared, log_name):
    title = f"run {run} (commit {commit})"
    if fallbacks:
        fallback_text = (f"The checks without a slack item ({', '.join(fallbacks)}) have no path in the timing tables "
                         f"and path reports, and read 'no paths'.")
    else:
        fallback_text = "Every check has a slack item, so no timing report was read in place of one."
    lines = [f".. Generated by checks/results_tables.py (make results-tables) from {title}; do not edit."]
    lines += paragraph(
        f"Sources: the sign-off output's report.json (signoff {report['version']}, verdict {report['verdict']}), "
        "its timing tables and path reports (timing/MODE/CORNER/sta.tsv, setup.rpt, hold.rpt) and drop logs "
        f"(ir/NET.log), and the log of make check-ir-shift ({log_name}). Slack, drop and power are the report's "
        f"slack, ir and power items, and failing endpoints are counted in sta.tsv. {fallback_text} The files of "
        f"commit {commit} equal the {compared} committed inputs that report.json records.", "   ")
    lines.append("")

    header = ["Mode", "Corner", "Setup", "Hold", "Recovery", "Removal", "Failing endpoints"]
    body = [[row["mode"], row["corner"], *(slack_cell(row["slack"][check]) for check in CHECKS),
             failing_cell(row["failing"], row["slack"])] for row in timing]
    lines += list_table(f"Worst slack in ps, {title}", header, body)
    lines.append("")
    lines += paragraph(
        "Each figure is the worst slack of its check over all endpoints of the mode at that corner, with extracted "
        "parasitics, as the sign-off slack check gives it. Port paths (output setup and hold) have items of their "
        "own and are left out. A check that the mode's constraints leave without a path reads \"no paths\". "
        "Failing endpoints are those with negative slack in any of the four checks.")
    lines.append("")
    lines += notes(report, ["slack"])
    lines.append("")

    limit = drops[0]["limit_pct"]
    header = ["Workload", "Supply", "Power (mW)", "Worst drop (mV)", "Worst drop (%)", "Limit (%)", "Result"]
    body = [[row["workload"], row["net"], row["power_text"], f"{row['drop_mv']:.2f}", f"{row['drop_pct']:.2f}",
             f"{row['limit_pct']:.1f}", row["verdict"]] for row in drops]
    lines += list_table(f"Static IR drop, {title}", header, body)
    lines.append("")
    lines += paragraph(
        f"Drops are static, in percent of the {supply_v:.2f} V supply. Full load is the sign-off drop check at the "
        f"power of its workload run, and its limit of {limit:g}% at that power is {limit * 1.25:.1f}% at 1.25 times. "
        f"The shift workload is the project's own check, with an activity of {activity}, and its drop is scaled "
        "linearly to the power in the table.")
    lines.append("")
    lines += notes(report, ["ir", "power"])

    folder = os.path.dirname(os.path.abspath(out))
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".results_")
    with os.fdopen(handle, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.chmod(temporary, 0o644)
    os.replace(temporary, out)


def main():
    parser = argparse.ArgumentParser(description="Timing and static drop tables of a whole sign-off run")
    parser.add_argument("--run", required=True, help="the run's name, such as F10")
    parser.add_argument("--commit", required=True, help="the commit that the run signed off")
    parser.add_argument("--ir-shift-log", required=True, help="log of make check-ir-shift on the run's layout")
    parser.add_argument("--report", help="report.json to read instead of the one in the output folder")
    parser.add_argument("--out", required=True, help="the reStructuredText file to write")
    parser.add_argument("signoff_dir", help="the sign-off output folder, such as build/signoff/teslin_xbar")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z0-9_.-]+", arguments.run):
        print(f"FAIL: run name '{arguments.run}' is not one word", file=sys.stderr)
        return 1
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    report_path = arguments.report or os.path.join(arguments.signoff_dir, "report.json")
    try:
        progress(f"reading {report_path}")
        report = read_report(report_path)
        compared = check_commit(report, arguments.commit, root)
        timing, fallbacks = timing_rows(arguments.signoff_dir, report, MODES, CORNERS)
        drops, supply_v = full_load_rows(arguments.signoff_dir, report, SUPPLIES)
        shift, activity = shift_rows(arguments.ir_shift_log, SUPPLIES)
        for row in shift:
            if abs(row["supply_v"] - supply_v) > 0.005:
                raise InputError(f"the shift drop is of {row['supply_v']} V, the full-load drop of {supply_v} V")
        write_tables(arguments.out, arguments.run, arguments.commit, report, timing, fallbacks, drops + shift,
                     supply_v, activity, compared, os.path.basename(arguments.ir_shift_log))
    except (InputError, OSError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    progress(f"wrote {arguments.out} from run {arguments.run}, commit {arguments.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
