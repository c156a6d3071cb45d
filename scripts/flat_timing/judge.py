#!/usr/bin/env python3
# ============================================================================
# judge.py : verdicts of the flat timing, budget and skew checks
# ============================================================================

import argparse
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read_table(folder, name):
    path = folder / name
    if not path.is_file():
        raise Missing(f"{path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) < 2 or lines[-1] != "# end":
        raise Missing(f"{path} is cut off")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Missing(f"{path} line {number} is not read: {line!r}")
        rows.append(dict(zip(header, fields)))
    return rows


def number(text):
    return None if text == "-" else float(text)


# ============================================================================
# Checks
# ============================================================================

def judge_timing(folder, name, report):
    for report_name in ("paths_setup.rpt", "paths_hold.rpt", "crossing_setup.rpt", "crossing_hold.rpt"):
        path = folder / report_name
        if not path.is_file() or "Startpoint" not in path.read_text():
            raise Missing(f"{path} holds no path")
    for row in read_table(folder, "slack.tsv"):
        worst = number(row["worst_ps"])
        text = (f"WNS {worst:.1f} ps, TNS {number(row['total_negative_ps']):.1f} ps, "
                f"{row['violating_endpoints']} of {row['endpoints']} endpoints violate")
        report(f"{name} {row['check']}", row["check"], text, "0 ps", worst >= 0)
    counts = {row["item"]: int(row["count"]) for row in read_table(folder, "checks.tsv")}
    missing = counts["unannotated_loaded_nets"] + counts["partially_annotated_nets"]
    report(f"{name} parasitics", "parasitics",
           f"{counts['unannotated_loaded_nets']} loaded nets without parasitics, "
           f"{counts['partially_annotated_nets']} partly annotated", "0", missing == 0)
    unread = counts["black_box_cells"] + counts["empty_tile_instances"] + counts["sdc_unmatched_objects"]
    report(f"{name} design", "design",
           f"{counts['black_box_cells']} logic cells without a timing view, "
           f"{counts['empty_tile_instances']} empty tile instances, "
           f"{counts['sdc_unmatched_objects']} SDC objects that match nothing", "0", unread == 0)
    crossing = read_table(folder, "crossing.tsv")
    for check, column in (("setup", "setup_ps"), ("hold", "hold_ps")):
        text = ", ".join(f"{row['instance']} {row[column]}" for row in crossing)
        report(None, f"{check} across", f"worst slack through each tile's pins (ps): {text}", "", None)


def judge_budgets(folder, name, report):
    pins = read_table(folder, "budget_pins.tsv")
    groups = read_table(folder, "budgets.tsv")
    for instance in sorted({row["instance"] for row in groups}):
        rows = [row for row in groups if row["instance"] == instance and row["used"] != "0"]
        unused = sum(int(row["unused"]) for row in groups if row["instance"] == instance)
        margin_max = min(rows, key=lambda row: number(row["margin_max_ps"]) if row["margin_max_ps"] != "-" else 1e9)
        margin_min = min(rows, key=lambda row: number(row["margin_min_ps"]) if row["margin_min_ps"] != "-" else 1e9)
        failed = [row for row in groups if row["instance"] == instance and row["status"] != "PASS"]
        text = (f"least margin {margin_max['margin_max_ps']} ps on max ({margin_max['group']}), "
                f"{margin_min['margin_min_ps']} ps on min ({margin_min['group']}); "
                f"{len(failed)} of {len(rows)} used groups over, {unused} pins unused")
        report(None, instance, text, "0 ps", not failed)
        for row in failed:
            faults = {}
            for pin in pins:
                if pin["instance"] == instance and pin["group"] == row["group"] \
                        and pin["status"] in ("over", "other_clock", "no_budget"):
                    faults[pin["status"]] = faults.get(pin["status"], 0) + 1
            text = (f"{row['group']} {row['direction']}: max {row['worst_use_max_ps']} of {row['budget_max_ps']} ps "
                    f"({row['worst_pin_max']}), min {row['worst_use_min_ps']} against {row['budget_min_ps']} ps "
                    f"({row['worst_pin_min']}); "
                    + ", ".join(f"{count} pins {status.replace('_', ' ')}" for status, count in sorted(faults.items())))
            report(f"{name} {instance} {row['group']}", "", text, "", False)


def judge_skew(folder, name, report, limit):
    rows = read_table(folder, "skew.tsv")
    read_table(folder, "skew_groups.tsv")
    read_table(folder, "insertion.tsv")
    if not rows:
        raise Missing(f"{folder / 'skew.tsv'} lists no boundary registers")
    for row in rows:
        difference = number(row["difference_ps"])
        text = (f"{row['instance']} to {row['level']:<7} {row['tile_registers']:>5} and {row['level_registers']:>5} "
                f"registers, means {row['tile_mean_ps']} and {row['level_mean_ps']} ps, "
                f"difference {difference:.1f} ps")
        report(f"{name} {row['clock']} {row['instance']} {row['level']}", row["clock"], text, f"{limit:g} ps",
               abs(difference) <= limit)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "budgets", "skew"])
    parser.add_argument("sessions", nargs="+", type=Path)
    parser.add_argument("--skew-limit-ps", type=float, default=30.0)
    parser.add_argument("--expect-fail", metavar="ITEM",
                        help="succeed only if the check fails on an item that contains ITEM")
    arguments = parser.parse_args()

    title = {"timing": "flat timing", "budgets": "tile budgets", "skew": "clock skew"}[arguments.check]
    failures = []
    development = False

    def report(key, label, text, limit, passed):
        verdict = "" if passed is None else ("PASS" if passed else "FAIL")
        limit = f"limit {limit}" if limit else ""
        print(f"  {label:<12} {text:<100} {limit:<12} {verdict}".rstrip())
        if passed is False and key:
            failures.append(key)

    for folder in arguments.sessions:
        try:
            session = {row["item"]: row["value"] for row in read_table(folder, "session.tsv")}
            name = f"{session['mode']} {session['corner']}"
            development |= session["development"] == "1"
            print(f"{title}, {name}{' (development run)' if session['development'] == '1' else ''}")
            if arguments.check == "timing":
                judge_timing(folder, name, report)
            elif arguments.check == "budgets":
                judge_budgets(folder, name, report)
            else:
                judge_skew(folder, name, report, arguments.skew_limit_ps)
        except (Missing, KeyError, ValueError) as problem:
            print(f"  cannot judge {folder}: {problem}")
            failures.append(f"{folder} unreadable")

    if development:
        print(f"{title}: development run on placed netlists with placement-estimated parasitics and ideal "
              f"clocks, which is not a sign-off result")

    if arguments.expect_fail:
        caught = [key for key in failures if arguments.expect_fail in key and "unreadable" not in key]
        if caught and not any("unreadable" in key for key in failures):
            print(f"{title} on the bad input: FAIL on {', '.join(caught)}, as it must")
            return 0
        print(f"{title} on the bad input: no failure on {arguments.expect_fail}, so the check does not catch it")
        return 1

    verdict = "FAIL" if failures or development else "PASS"
    reason = ", and a development run is not a sign-off result" if development else ""
    print(f"{title}: {len(failures)} item(s) fail{reason}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
