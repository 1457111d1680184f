import argparse
import glob
import os
import re
import subprocess
import sys

# figure, bound, limit, how several values in one log combine
LIMITS = [
    ("switches_each_way", "min", 50, min),
    ("min_clk_core_pulse_ns", "min", 0.47, min),
    ("switch_old_cycles_max", "max", 4.0, max),
    ("switch_new_cycles_max", "max", 4.0, max),
    ("lost_samples", "max", 0, max),
]


def find_log(path):
    if os.path.isfile(path):
        return path
    found = sorted(glob.glob(os.path.join(path, "bench", "run.test=clkswitch*.log")))
    if len(found) != 1:
        sys.exit(f"FAIL expected one clock-switching log under {path}/bench, found {len(found)}")
    return found[0]


def read_figures(log):
    values = {}
    header = None
    with open(log) as text:
        for line in text:
            if line.startswith("bsr_tb: test"):
                header = line.strip()
            found = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
            if found:
                values.setdefault(found.group(1), []).append(float(found.group(2)))
            # The bench states its switch count in its summary line.
            found = re.match(r"CHECK clkswitch: (\d+) switches each way", line)
            if found:
                values.setdefault("switches_each_way", []).append(float(found.group(1)))
    return header, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("path", help="a clock-switching run's log, or a signoff output folder")
    parser.add_argument("--run", action="store_true", help="run the bench into the folder first")
    parser.add_argument("--jobs", help="cores for that run")
    args = parser.parse_args()

    if args.run:
        command = ["signoff", "run", "signoff/bsr.toml", "--only", "bench", "--out", args.path]
        if args.jobs:
            command += ["-j", args.jobs]
        print(" ".join(command))
        # The bench's own verdict is signoff's. Only the figures are read here.
        result = subprocess.run(command, stdout=subprocess.DEVNULL)
        if result.returncode:
            print(f"signoff exited with {result.returncode}")
    log = find_log(args.path)
    header, values = read_figures(log)
    if header is None or "test clkswitch" not in header:
        print(f"FAIL {log} is not a clock-switching run")
        return 1
    print(header)

    failures = 0
    print(f"{'figure':<24} {'value':>8}  limit")
    for name, bound, limit, combine in LIMITS:
        if name not in values:
            print(f"{name:<24} {'missing':>8}  {'at least' if bound == 'min' else 'at most'} {limit}  FAIL")
            failures += 1
            continue
        value = combine(values[name])
        met = value >= limit if bound == "min" else value <= limit
        words = "at least" if bound == "min" else "at most"
        print(f"{name:<24} {value:>8g}  {words} {limit}  {'pass' if met else 'FAIL'}")
        failures += not met
    if failures:
        print(f"mux switching: {failures} failed ({log})")
        return 1
    print(f"mux switching: passed ({log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
