import argparse
import os
import re
import sys
from collections import defaultdict

from schedule import SHORT_MIN_WIDTH, run_rate
from tiles import RULES, default_rule

CASE_NAME = re.compile(r"(.*/)?(\d+)x(\d+)_(\d+)$")


def case_order(case):
    match = CASE_NAME.match(case)
    if not match:
        return (case, 0, 0, 0)
    return (match.group(1) or "",) + tuple(int(group) for group in match.groups()[1:])


def read_run(logs, case):
    result = {"case": case, "verdict": "no verdict", "cycles": None, "seconds": None, "errors": []}
    log = os.path.join(logs, case + ".log")
    if not os.path.exists(log):
        result["verdict"] = "no log"
        return result
    with open(log) as handle:
        for line in handle:
            if line.startswith("FIGURE cycles "):
                result["cycles"] = int(line.split()[2])
            elif line.startswith("BENCH "):
                result["verdict"] = line.strip()
            elif line.startswith("ERROR") or line.startswith("%Error"):
                result["errors"].append(line.strip())
    wall = os.path.join(logs, case + ".time")
    if os.path.exists(wall):
        with open(wall) as handle:
            # the time tool puts an exit status line ahead of the time
            words = handle.read().split()
        if words:
            result["seconds"] = float(words[-1])
    return result


def main():
    parser = argparse.ArgumentParser(description="bench runs and their rate against the schedule model")
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True, help="cycles per kilopixel")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent of the model's rate")
    parser.add_argument("--short-min-width", type=int, default=SHORT_MIN_WIDTH)
    parser.add_argument("--tiles", choices=RULES,
                        help="tile place rule of the model, ring at 13 taps and halves below unless given")
    parser.add_argument("--logs", required=True)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    misses = []
    tiles = args.tiles or default_rule(args.taps)

    # RUNS
    print(f"{'run':24s} {'verdict':12s} {'cycles':>9s} {'wall (s)':>9s}")
    runs = {}
    formats = defaultdict(list)
    for case in sorted(args.cases, key=case_order):
        run = read_run(args.logs, case)
        runs[case] = run
        passed = run["verdict"] == "BENCH PASS" and not run["errors"]
        if not passed:
            misses.append(f"run {case}: {run['verdict']}")
        cycles = "-" if run["cycles"] is None else str(run["cycles"])
        seconds = "-" if run["seconds"] is None else f"{run['seconds']:.1f}"
        print(f"{case:24s} {'pass' if passed else 'FAIL':12s} {cycles:>9s} {seconds:>9s}")
        for line in run["errors"][:3]:
            print(f"    {line}")
        if not passed and not run["errors"]:
            print(f"    {run['verdict']}")
        if CASE_NAME.match(case):
            folder, width, height, count = case_order(case)
            formats[(folder, width, height)].append((count, case))

    # RATES
    # The two runs of a format are equal up to the end of the first frame, so
    # the extra frames of the longer run cost the difference of their cycles.
    print()
    print(f"model with {tiles} tiles")
    print(f"{'format':24s} {'frames':>6s} {'extra cycles':>13s} {'model':>7s} {'cycles/kpixel':>14s}"
          f" {'model':>7s} {'limit':>6s}  verdict")
    for (folder, width, height), counted in sorted(formats.items()):
        name = f"{folder}{width}x{height}"
        if len(counted) != 2:
            continue
        (few, short_case), (many, long_case) = sorted(counted)
        pixels = (many - few) * width * height
        model_rate, model_extra = run_rate(args.taps, width, height, few, many, args.short_min_width, tiles)
        cycles = [runs[short_case]["cycles"], runs[long_case]["cycles"]]
        if None in cycles:
            print(f"{name:24s} {few}, {many:<3d} {'-':>13s} {model_extra:7d} {'-':>14s} {model_rate:7.1f}"
                  f" {args.limit:6d}  FAIL (no cycles)")
            misses.append(f"rate {name}: no cycles")
            continue
        extra = cycles[1] - cycles[0]
        measured = 1000 * extra / pixels
        problems = []
        if 1000 * extra > args.limit * pixels:
            problems.append("over the limit")
        if abs(measured - model_rate) > args.tolerance / 100 * model_rate:
            problems.append(f"more than {args.tolerance:g}% from the model")
        if problems:
            misses.append(f"rate {name}: {measured:.1f} against {model_rate:.1f} from the model"
                          f" and {args.limit} allowed, " + ", ".join(problems))
        verdict = "FAIL (" + ", ".join(problems) + ")" if problems else "pass"
        print(f"{name:24s} {few}, {many:<3d} {extra:13d} {model_extra:7d} {measured:14.1f} {model_rate:7.1f}"
              f" {args.limit:6d}  {verdict}")

    # FAILURES
    # A long report scrolls its few failing lines away, so they are repeated
    # by name at its end.
    print()
    print(f"{args.taps} taps: {len(runs)} runs, {len([f for f in formats.values() if len(f) == 2])}"
          f" rates, {len(misses)} failed")
    for miss in misses:
        print(f"  {miss}")
    print("RATES PASS" if not misses else "RATES FAIL")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
