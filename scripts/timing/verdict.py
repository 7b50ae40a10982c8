#!/usr/bin/env python3
"""Timing checks across the hierarchy"""

import argparse
import csv
import math
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODEL_CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

# The specification's limits in ps; a run may tighten them, never loosen them
LIMITS = {
    "model_difference": 10.0,
    "tile_latency": 350.0,
    "tile_skew": 80.0,
    "top_latency": 595.0,
    "top_skew": 100.0,
}


class Missing(Exception):
    pass


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise Missing(f"no results in {folder} (the session did not run or did not finish)")
    summary = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value
    if summary.get("complete") != "1":
        raise Missing(f"{path} is incomplete")
    constraints = Path(summary.get("constraints", "constraints"))
    if constraints.resolve() != (Path.cwd() / "constraints").resolve():
        print(f"note: {folder} was timed with the constraints in {constraints}")
    return summary


def read_table(path, columns=()):
    if not path.is_file():
        raise Missing(f"missing table {path}")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        rows = list(reader)
        absent = [column for column in columns if column not in (reader.fieldnames or [])]
    if absent:
        raise Missing(f"{path} lacks the column {', '.join(absent)}")
    if not rows:
        raise Missing(f"{path} has no rows")
    return rows


def read_slacks(folder, corner, mode):
    summary = read_summary(folder)
    if (summary.get("corner"), summary.get("mode")) != (corner, mode):
        raise Missing(f"{folder} holds results of {summary.get('corner', '?')} {summary.get('mode', '?')}")
    path = folder / "pins.tsv"
    slacks = {}
    for row in read_table(path, ("pin", "setup", "hold")):
        try:
            slacks[row["pin"]] = {side: number(row[side] or "") for side in ("setup", "hold")}
        except ValueError:
            raise Missing(f"{path} has an unreadable slack at {row['pin']}")
    return summary, slacks


def number(text):
    return math.inf if text == "INF" else -math.inf if text == "-INF" else float(text)


def check_flat(build, limits):
    failures = []
    print("flat timing: corner mode   setup WNS/TNS (ps)  fail    hold WNS/TNS (ps)   fail  check_setup")
    for corner in CORNERS:
        for mode in MODES:
            try:
                summary = read_summary(build / "flat" / f"{corner}_{mode}")
                keys = [f"{side}_{figure}" for side in ("setup", "hold") for figure in ("wns", "tns", "failing")]
                missing = [key for key in keys + ["check_setup_findings", "tiles"] if key not in summary]
                if missing:
                    raise Missing(f"flat {corner} {mode} summary lacks {', '.join(missing)}")
            except Missing as error:
                failures.append(str(error))
                print(f"flat timing: {corner:6} {mode:6} missing")
                continue
            print(f"flat timing: {corner:6} {mode:6} {summary['setup_wns']:>8} {summary['setup_tns']:>10} "
                  f"{summary['setup_failing']:>5} {summary['hold_wns']:>8} {summary['hold_tns']:>10} "
                  f"{summary['hold_failing']:>5}  {summary['check_setup_findings']:>5}")
            for side in ("setup", "hold"):
                if number(summary[f"{side}_wns"]) < 0 or int(summary[f"{side}_failing"]) > 0:
                    failures.append(f"{corner} {mode}: {side} WNS {summary[side + '_wns']} ps, "
                                    f"{summary[side + '_failing']} failing endpoints")
            if int(summary["check_setup_findings"]) > 0:
                failures.append(f"{corner} {mode}: check_setup gave {summary['check_setup_findings']} "
                                f"warnings (listed in check_setup.rpt)")
            if summary["tiles"].split(",") != [f"u_tile_{index}" for index in range(8)]:
                failures.append(f"{corner} {mode}: tile copies {summary['tiles']}")
    return failures


def check_model(build, limits):
    failures = []
    differences = []
    limit = limits["model_difference"]
    print(f"model to flat: corner  mode   pins  compared  worst difference (ps, model - flat)")
    for corner in MODEL_CORNERS:
        for mode in MODES:
            try:
                flat_summary, flat = read_slacks(build / "flat" / f"{corner}_{mode}", corner, mode)
                model_summary, model = read_slacks(build / "model" / f"{corner}_{mode}", corner, mode)
            except Missing as error:
                failures.append(str(error))
                print(f"model to flat: {corner:7} {mode:6} missing")
                continue
            if set(flat) != set(model):
                only = sorted(set(flat) ^ set(model))
                failures.append(f"{corner} {mode}: tile pins differ between the flat and model runs: {only[:5]}")
            worst = (0.0, "", "")
            compared = 0
            for pin in sorted(set(flat) & set(model)):
                for side in ("setup", "hold"):
                    flat_slack = flat[pin][side]
                    model_slack = model[pin][side]
                    if math.isinf(flat_slack) and math.isinf(model_slack):
                        continue
                    if math.isinf(flat_slack) or math.isinf(model_slack):
                        differences.append(f"{corner} {mode}: {side} at {pin} is timed in one run only "
                                           f"(flat {flat_slack}, model {model_slack})")
                        continue
                    compared += 1
                    difference = model_slack - flat_slack
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, pin, side)
                    if abs(difference) > limit:
                        differences.append(f"{corner} {mode}: {side} slack at {pin} is {model_slack:.1f} ps on the "
                                           f"model and {flat_slack:.1f} ps flat ({difference:+.1f} ps)")
            where = f"{worst[2]} at {worst[1]}" if worst[1] else "at no pin"
            print(f"model to flat: {corner:7} {mode:6} {len(flat):5} {compared:9}  {worst[0]:+8.1f} {where}")
            for key in sorted(key for key in flat_summary if key.startswith("mean_arrival_")):
                print(f"model to flat: {corner:7} {mode:6} port budgets count from {key[13:]} at "
                      f"{flat_summary[key]} ps flat, {model_summary.get(key, '?')} ps on the views")
    if len(differences) > 20:
        differences = differences[:20] + [f"and {len(differences) - 20} more differences"]
    return failures + differences


def clock_figures(rows, column):
    values = [float(row[column]) for row in rows]
    return max(values), max(values) - min(values)


def check_clock(build, limits, kinds=("tile", "flat")):
    failures = []
    print("clock: level         corner mode   flops  latency (ps)  skew (ps)")
    for corner in CORNERS:
        for mode in MODES:
            for kind in kinds:
                folder = build / kind / f"{corner}_{mode}"
                try:
                    read_summary(folder)
                    flops = read_table(folder / "flops.tsv")
                    slews = read_table(folder / "slews.tsv")
                except Missing as error:
                    failures.append(str(error))
                    print(f"clock: {kind:13} {corner:6} {mode:6} missing")
                    continue
                groups = {}
                for row in flops:
                    groups.setdefault(row["level"], []).append(row)
                if kind == "flat":
                    expected = {"top"} | {f"u_tile_{index}" for index in range(8)}
                    if set(groups) != expected:
                        failures.append(f"{corner} {mode}: flops found in {sorted(groups)}, expected {sorted(expected)}")
                    latency, skew = clock_figures(flops, "latency")
                    print(f"clock: {'hierarchy':13} {corner:6} {mode:6} {len(flops):6} {latency:10.1f} {skew:10.1f}")
                    if latency > limits["top_latency"]:
                        failures.append(f"{corner} {mode}: insertion delay {latency:.1f} ps across the hierarchy, "
                                        f"limit {limits['top_latency']:.0f} ps")
                    if skew > limits["top_skew"]:
                        failures.append(f"{corner} {mode}: skew {skew:.1f} ps across the hierarchy, "
                                        f"limit {limits['top_skew']:.0f} ps")
                tile_groups = {level: rows for level, rows in groups.items() if level != "top"}
                for level, rows in sorted(tile_groups.items()):
                    latency, skew = clock_figures(rows, "tile_latency")
                    label = "tile alone" if level == "tile" else level
                    print(f"clock: {label:13} {corner:6} {mode:6} {len(rows):6} {latency:10.1f} {skew:10.1f}")
                    if latency > limits["tile_latency"]:
                        failures.append(f"{corner} {mode}: {label} insertion delay {latency:.1f} ps, "
                                        f"limit {limits['tile_latency']:.0f} ps")
                    if skew > limits["tile_skew"]:
                        failures.append(f"{corner} {mode}: {label} skew {skew:.1f} ps, limit {limits['tile_skew']:.0f} ps")
                limited = [row for row in slews if row["limit"] != "none"]
                worst = max(slews, key=lambda row: float(row["slew"]))
                over = [row for row in limited if float(row["slew"]) > float(row["limit"])]
                if limited:
                    print(f"clock: {kind:13} {corner:6} {mode:6} slew {len(slews)} tree pins, worst {worst['slew']} ps "
                          f"at {worst['pin']}, {len(over)} over the SDC's clock-path limit")
                else:
                    print(f"clock: {kind:13} {corner:6} {mode:6} slew {len(slews)} tree pins, worst {worst['slew']} ps "
                          f"at {worst['pin']}, the SDC sets no clock-path limit")
                for row in over[:10]:
                    failures.append(f"{corner} {mode}: clock slew {row['slew']} ps at {row['pin']}, limit {row['limit']} ps")
                if len(over) > 10:
                    failures.append(f"{corner} {mode}: and {len(over) - 10} more clock pins over the slew limit")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("flat", "model", "clock"))
    parser.add_argument("--build", default="build/timing", type=Path)
    for name, value in LIMITS.items():
        parser.add_argument("--" + name.replace("_", "-"), type=float, default=value)
    parser.add_argument("--only-tile", action="store_true", help="judge only the tile alone (clock)")
    arguments = parser.parse_args()

    limits = {}
    for name, value in LIMITS.items():
        chosen = getattr(arguments, name)
        if chosen > value:
            parser.error(f"--{name.replace('_', '-')} {chosen} is above the specification's {value}")
        limits[name] = chosen

    check = {"flat": check_flat, "model": check_model, "clock": check_clock}[arguments.check]
    title = {"flat": "flat timing", "model": "model to flat", "clock": "clock"}[arguments.check]
    if arguments.only_tile:
        failures = check_clock(arguments.build, limits, kinds=("tile",))
    else:
        failures = check(arguments.build, limits)
    for failure in failures:
        print(f"{title}: FAIL {failure}")
    print(f"{title}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
