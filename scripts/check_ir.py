#!/usr/bin/env python3
import argparse
import json
import sys

# The 3 % rail limit is shared between the levels, because a partition's drop
# adds to the top's where the partition is fed.
SHARES = {"honiara_pwo": 2.0, "pwo_port": 1.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(SHARES))
    parser.add_argument("--report", required=True, help="report.json of a signoff run that included ir")
    arguments = parser.parse_args()
    limit = SHARES[arguments.level]

    try:
        figures = json.load(open(arguments.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL ir:{arguments.level} cannot read {arguments.report}: {error}")
        sys.exit(1)
    drops = {name: value for name, value in figures.items()
             if name.startswith("ir_drop_pct") and isinstance(value, (int, float))}
    if not drops:
        print(f"FAIL ir:{arguments.level} no ir_drop_pct figure in {arguments.report}")
        sys.exit(1)

    failed = False
    for name, value in sorted(drops.items()):
        verdict = "PASS" if value <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} ir:{arguments.level}:{name} {value:.2f} % of the supply, share {limit} %")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
