#!/usr/bin/env python3
"""Standard-cell power at the workload from a sign-off report: clock, registers and logic, against a bound."""
import argparse
import json
import sys

PARTS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--max-mw", type=float, required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as source:
            figures = json.load(source).get("figures", {})
    except (OSError, ValueError) as error:
        sys.exit(f"cell_power: cannot read {args.report}: {error}")
    missing = [part for part in PARTS if not isinstance(figures.get(part), (int, float))]
    if missing:
        sys.exit(f"cell_power: {args.report} has no {', '.join(missing)}")

    total = sum(figures[part] for part in PARTS)
    print("  ".join(f"{part[:-9]} {figures[part]:.2f} mW" for part in PARTS))
    print(f"CELL POWER {total:.2f} mW against at most {args.max_mw:.2f} mW (total {figures.get('power_mw', 0):.1f} mW)")
    sys.exit(0 if total <= args.max_mw else 1)


if __name__ == "__main__":
    main()
