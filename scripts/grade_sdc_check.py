"""Check that a grade's functional constraints are the released ones with only
the clk_smp period and the clock-domain crossing bounds changed.

    python3 scripts/grade_sdc_check.py RELEASED GRADE PERIOD_PS

The released file bounds each of the five crossings at one clk_smp period. The
expected grade file is built from the released one by setting the clk_smp
period line and each of those five bounds to PERIOD_PS, and the grade file must
equal it line for line. Comment lines are not compared, so the grade file may
say where it comes from. The check fails if the released file does not hold
exactly one clk_smp period line and five bounds at that period, or if the grade
file differs from the expected one in any line (design review DR-19)."""

import re
import sys

PERIOD = re.compile(r"^(create_clock -name clk_smp -period )(\S+)( .*)$")
BOUND = re.compile(r"^(set_max_delay )(\S+)( -ignore_clock_latency .*)$")
BOUNDS = 5


def statements(path):
    """The file's lines, numbered from 1, without comment lines."""
    with open(path) as handle:
        return [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1)
                if not line.lstrip().startswith("#")]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.split("\n\n")[1])
    released_path, grade_path, period = sys.argv[1], sys.argv[2], sys.argv[3]
    if not re.fullmatch(r"\d+", period):
        sys.exit(f"grade-sdc: period {period!r} is not a whole number of ps")
    released = statements(released_path)
    grade = statements(grade_path)

    periods = [(n, line) for n, line in released if PERIOD.match(line)]
    if len(periods) != 1:
        sys.exit(f"grade-sdc: {released_path} has {len(periods)} clk_smp period lines, 1 expected")
    released_period = PERIOD.match(periods[0][1]).group(2)
    bounds = [(n, line) for n, line in released if BOUND.match(line)]
    at_period = [(n, line) for n, line in bounds if BOUND.match(line).group(2) == released_period]
    if len(bounds) != BOUNDS or len(at_period) != BOUNDS:
        sys.exit(f"grade-sdc: {released_path} has {len(bounds)} crossing bounds, {len(at_period)} of them at the "
                 f"clk_smp period {released_period}; {BOUNDS} at the period expected")

    expected = []
    for n, line in released:
        line = PERIOD.sub(lambda m: m.group(1) + period + m.group(3), line)
        line = BOUND.sub(lambda m: m.group(1) + period + m.group(3), line)
        expected.append(line)

    misses = []
    for index in range(max(len(expected), len(grade))):
        want = expected[index] if index < len(expected) else "(end of file)"
        have = grade[index][1] if index < len(grade) else "(end of file)"
        if want != have:
            where = f"{grade_path}:{grade[index][0]}" if index < len(grade) else grade_path
            misses.append(f"  {where}: {have!r}, expected {want!r}")
    changed = sum(1 for (_, a), b in zip(released, expected) if a != b)
    if misses:
        print(f"grade-sdc: FAIL, {grade_path} is not {released_path} with the clk_smp period and the "
              f"{BOUNDS} crossing bounds at {period} ps ({len(misses)} lines differ from that)")
        print("\n".join(misses[:20]))
        sys.exit(1)
    print(f"grade-sdc: PASS, {grade_path} is {released_path} with {changed} lines changed: the clk_smp period "
          f"and {BOUNDS} crossing bounds, {released_period} -> {period} ps")


if __name__ == "__main__":
    main()
