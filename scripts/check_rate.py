# ============================================================================
# check_rate.py  sustained rate of a bench run against the goal
# ============================================================================

import argparse
import re
import sys
import tomllib


def goal_minimum(limits_path, figure):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == figure and "min" in goal:
            return goal["min"]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--figure", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--goal", required=True)
    args = parser.parse_args()

    minimum = goal_minimum(args.limits, args.goal)
    if minimum is None:
        print(f"FAIL  rate.goal  no minimum for {args.goal} in {args.limits}")
        return 1

    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL  rate.log  {error}")
        return 1

    # The run must have passed, and its figure must be a whole number
    if not any(line.strip() == "BENCH PASS" for line in lines):
        print(f"FAIL  rate.run  {args.log} has no BENCH PASS line")
        return 1
    values = []
    for line in lines:
        if line.startswith(f"FIGURE {args.figure} ") or line.strip() == f"FIGURE {args.figure}":
            match = re.fullmatch(rf"FIGURE {re.escape(args.figure)} (\d+)", line.strip())
            if not match:
                print(f"FAIL  rate.figure  unparsed line: {line.strip()}")
                return 1
            values.append(int(match.group(1)))
    if len(values) != 1:
        print(f"FAIL  rate.figure  {len(values)} lines of FIGURE {args.figure} in {args.log}")
        return 1

    rate = values[0]
    passed = rate >= minimum
    print(f"{'PASS' if passed else 'FAIL'}  rate.{args.figure}  {rate} chunk pairs per 1,000 cycles "
          f"against at least {minimum}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
