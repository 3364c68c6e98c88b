#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# the specification's bound on skipped windows, measured over stated cycles
LIMIT_TENTHS = 11

# three fixed patterns, eight sparse cases and eight dense ones, three draws each
EXPECTED_CASES = 3 + 3 * (8 + 8)

RATE = re.compile(r"^RATE (.+): measured (\d+) stated (\d+)$")


def judge(lines):
    cases = []
    passed = False
    for line in lines:
        line = line.rstrip("\n")
        if line.startswith("RATE "):
            match = RATE.match(line)
            if not match:
                return [f"unparsed line: {line}"], cases
            cases.append((match.group(1), int(match.group(2)), int(match.group(3))))
        if line.strip() == "BENCH PASS":
            passed = True
    problems = []
    if not passed:
        problems.append("the run did not end with BENCH PASS")
    if len(cases) != EXPECTED_CASES:
        problems.append(f"{len(cases)} cases reported, {EXPECTED_CASES} expected")
    for name, measured, stated in cases:
        if stated <= 0:
            problems.append(f"{name}: stated cost {stated}")
        elif 10 * measured > LIMIT_TENTHS * stated:
            problems.append(f"{name}: {measured} cycles against {stated} stated ({measured / stated:.2f})")
    return problems, cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/skip_rate")
    parser.add_argument("--log", help="judge this bench log instead of running the bench")
    args = parser.parse_args()

    if args.log:
        log = args.log
    else:
        os.makedirs(args.work, exist_ok=True)
        log = os.path.join(args.work, "skiprate.log")
        with open(log, "w") as handle:
            subprocess.run(["make", "--no-print-directory", "sim", "TEST=skiprate", f"SIM_DIR={args.work}"],
                           stdout=handle, stderr=subprocess.STDOUT)
    if not os.path.isfile(log):
        print(f"SKIP RATE FAIL: no log at {log}")
        return 1
    with open(log) as handle:
        problems, cases = judge(handle)

    worst = max((measured / stated for _, measured, stated in cases if stated > 0), default=0.0)
    print(f"skip_rate: {len(cases)} cases, worst {worst:.2f} of the stated cost, limit {LIMIT_TENTHS / 10:.1f}")
    for problem in problems:
        print(f"  {problem}")
    print("SKIP RATE PASS" if not problems else f"SKIP RATE FAIL: {len(problems)} problems")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
