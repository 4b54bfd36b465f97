#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}

# For an input the figures are required times of its arrival, for an output
# its arrival. The view is optimistic where it lets an input arrive later for
# setup or earlier for hold, or shows an output later for hold or earlier for
# setup than the level's own timing does.
CHECKS = {
    ("input", "max"): ("latest input", +1),
    ("input", "min"): ("earliest input", -1),
    ("output", "max"): ("latest output", -1),
    ("output", "min"): ("earliest output", +1),
}
EDGES = ("rise", "fall")


def read_rows(path):
    with open(path) as handle:
        return {row["pin"]: row for row in csv.DictReader(handle, delimiter="\t")}


def number(text):
    return None if text in ("-", "", None) else float(text)


def pair(values):
    return "/".join("-" if value is None else f"{value:.1f}" for value in values)


def compare(own_times, view_times, optimistic_sign):
    """Return the verdict and the worst optimism in ps (None when not timed)."""
    if all(value is None for value in own_times):
        return "not timed by the level", None
    worst = None
    for own, view in zip(own_times, view_times):
        if own is None:
            continue
        if view is None:
            return "no arc in the view", float("inf")
        optimism = optimistic_sign * (view - own)
        worst = optimism if worst is None else max(worst, optimism)
    if worst > 0.05:
        return f"view optimistic by {worst:.1f} ps", worst
    return f"view bounds it by {-worst:.1f} ps", worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True, help="folder of own_VIEW.tsv and view_VIEW.tsv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fail-on", choices=("any", "missing"), default="any")
    arguments = parser.parse_args()

    lines = ["Own: the final database with its SPEF and functional SDC, and no driving cell on the clock ports.",
             "View: the Liberty view alone in a wrapper, under the same clocks, uncertainty, derates and loads.",
             "Inputs give required times, outputs arrival times, in ps from the launching clock edge.",
             "",
             f"{'pin':<22} {'clock':<7} {'corner':<6} {'check':<16} {'own r/f (ps)':>15} "
             f"{'view r/f (ps)':>15} {'view-own r/f':>15}  verdict"]
    groups = {}
    failures = []
    for view, corner in CORNERS.items():
        paths = [os.path.join(arguments.work, f"{kind}_{view}.tsv") for kind in ("own", "view")]
        try:
            own, modelled = (read_rows(path) for path in paths)
        except (OSError, KeyError) as error:
            failures.append(f"FAIL boundary:{arguments.level}:{corner} no readable rows ({error})")
            continue
        if not own:
            failures.append(f"FAIL boundary:{arguments.level}:{corner} no readable rows in {paths[0]}")
        for pin, row in own.items():
            for side in ("max", "min"):
                check, optimistic_sign = CHECKS[(row["direction"], side)]
                own_times = [number(row[f"{side}_{edge}"]) for edge in EDGES]
                view_times = [number(modelled.get(pin, {}).get(f"{side}_{edge}")) for edge in EDGES]
                verdict, optimism = compare(own_times, view_times, optimistic_sign)
                differences = [None if None in (v, o) else v - o for v, o in zip(view_times, own_times)]
                lines.append(f"{pin:<22} {row['clock']:<7} {corner:<6} {check:<16} {pair(own_times):>15} "
                             f"{pair(view_times):>15} {pair(differences):>15}  {verdict}")
                if optimism is None:
                    continue
                key = (re.sub(r"\[\d+\]$", "", pin), corner, check)
                group = groups.setdefault(key, {"pins": 0, "worst": None, "at": None})
                group["pins"] += 1
                if group["worst"] is None or optimism > group["worst"]:
                    group["worst"], group["at"] = optimism, pin

    # SUMMARY BY PORT
    summary = ["", f"{'port':<22} {'corner':<6} {'check':<16} {'pins':>5} {'closest (ps)':>13}  at"]
    for (port, corner, check), group in sorted(groups.items()):
        worst = group["worst"]
        figure = "no arc" if worst == float("inf") else f"{-worst:.1f}"
        summary.append(f"{port:<22} {corner:<6} {check:<16} {group['pins']:>5} {figure:>13}  {group['at']}")
        if worst > 0.05:
            what = "has no arc" if worst == float("inf") else f"is optimistic by {worst:.1f} ps"
            failures.append(f"FAIL boundary:{arguments.level}:{corner} {check} at {port}: the view {what} "
                            f"at {group['at']}")
    summary.append("Closest: the least margin by which the view bounds the level, negative where it is optimistic.")

    with open(arguments.out, "w") as report:
        report.write("\n".join(lines + summary + failures) + "\n")
    print("\n".join(summary + failures))
    if not failures:
        print(f"PASS boundary:{arguments.level} the view bounds the level at every timed pin, SS and FF")
    if arguments.fail_on == "missing":
        failures = [line for line in failures if "no readable rows" in line]
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
