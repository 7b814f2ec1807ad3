#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

IR_LIMIT_PCT = 3.0


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"FIGURES FAIL: cannot read {path}: {error}")


def rail_drops(report, name):
    """Each rail's drop in percent, from the ir check's items ("drop/VDD": "0.19957 % (at most 1), ...")."""
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        sys.exit(f"FIGURES FAIL: {name}'s report has no ir check with items")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            sys.exit(f"FIGURES FAIL: {name}'s ir item {item.get('name')} has no drop in percent: {item.get('text')!r}")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        sys.exit(f"FIGURES FAIL: {name}'s ir check names no rail")
    return drops


def readme_number(text, label):
    match = re.search(re.escape(label) + r"[^\n]*\n(?:[^\n]*\n){1}\s*- ([0-9,.]+)", text)
    if not match:
        sys.exit(f"FIGURES FAIL: README has no row '{label}'")
    return float(match.group(1).replace(",", ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/erc_slice/report.json")
    parser.add_argument("--top", default="build/signoff/erc_top/report.json")
    parser.add_argument("--readme", default="README.rst")
    args = parser.parse_args()

    failures = []
    slice_report = load(args.slice)
    top_report = load(args.top)

    # IR DROP OF BOTH LEVELS
    slice_drops = rail_drops(slice_report, "slice")
    top_drops = rail_drops(top_report, "top")
    for rail in sorted(set(slice_drops) | set(top_drops)):
        if rail not in slice_drops or rail not in top_drops:
            failures.append(f"rail {rail} is missing at one level")
            continue
        total = slice_drops[rail] + top_drops[rail]
        state = "ok" if total <= IR_LIMIT_PCT else "over"
        print(f"ir drop {rail}: slice {slice_drops[rail]:.2f}% + top {top_drops[rail]:.2f}% = {total:.2f}% ({state})")
        if total > IR_LIMIT_PCT:
            failures.append(f"rail {rail} drops {total:.2f}%, above {IR_LIMIT_PCT}%")

    # BENCH FIGURES IN THE README
    figures = top_report.get("figures", {})
    readme = Path(args.readme).read_text()
    latency = readme_number(readme, "Hit latency, first beat")
    for key, stated in (("bench_hit_latency_cycles", latency),):
        if key not in figures:
            failures.append(f"the top's report has no {key}")
        elif float(figures[key]) != stated:
            failures.append(f"README states {stated} for {key}, the run gave {figures[key]}")
        else:
            print(f"{key}: README {stated}, run {figures[key]}")
    match = re.search(r"\(([0-9,]+) beats in ([0-9,]+) cycles", readme)
    if not match:
        failures.append("README gives no workload beats and cycles")
    else:
        beats, cycles = (float(group.replace(",", "")) for group in match.groups())
        for key, stated in (("bench_workload_beats", beats), ("bench_workload_cycles", cycles)):
            if key not in figures:
                failures.append(f"the top's report has no {key}")
            elif float(figures[key]) != stated:
                failures.append(f"README states {stated} for {key}, the run gave {figures[key]}")
            else:
                print(f"{key}: README {stated:.0f}, run {figures[key]:.0f}")

    if failures:
        for failure in failures:
            print(f"FIGURES FAIL: {failure}")
        return 1
    print("FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
