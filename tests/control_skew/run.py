#!/usr/bin/env python3
"""Runs the skew trials in parallel parts and sums up their verdicts."""

import argparse
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

GROUPS = ("control reset", "core reset", "no reset")
CHECKS = ("whole", "elsewhere", "completion", "read")

# The two named cases, the group each was written for and the check it is expected to trip
NAMED = (
    ("reset at ", "control reset", "elsewhere", "address flop reset early, control reset at the access edge"),
    ("data at ", "core reset", "completion", "state flops see the core reset late, core reset at the end of the access"),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vvp")
    parser.add_argument("build", type=Path)
    parser.add_argument("--parts", type=int, default=4)
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--timeout", type=float, default=100.0)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    started = time.monotonic()
    processes = []
    for part in range(args.parts):
        log = args.build / f"part{part}.log"
        command = ["vvp", "-n", args.vvp, f"+part={part}", f"+parts={args.parts}", f"+seeds={args.seeds}"]
        processes.append((part, log, subprocess.Popen(command, stdout=log.open("w"), stderr=subprocess.STDOUT)))

    broken = []
    for part, log, process in processes:
        try:
            status = process.wait(timeout=max(1.0, args.timeout - (time.monotonic() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            broken.append(f"part {part} timed out after {args.timeout:.0f} s")
            continue
        if status != 0:
            broken.append(f"part {part} ended with status {status}")
    elapsed = time.monotonic() - started

    # Every part must say how many trials it ran, and that many verdict lines must be there
    lines = []
    trials = 0
    matched = {}
    for part, log, _ in processes:
        text = log.read_text(errors="replace").splitlines()
        done = [line for line in text if re.match(rf"control-skew: part {part} done, \d+ trials", line)]
        verdicts = [line for line in text if line.startswith(("PASS |", "FAIL "))]
        if not done:
            broken.append(f"part {part} wrote no closing line (see {log})")
            continue
        count = int(re.search(r"done, (\d+) trials", done[0]).group(1))
        passed = sum(1 for line in verdicts if line.startswith("PASS |"))
        failed_trials = int(re.search(r"trials, (\d+) failed", done[0]).group(1))
        if passed + failed_trials != count:
            broken.append(f"part {part} reports {count} trials but {passed} passed and {failed_trials} failed")
        trials += count
        lines += verdicts
        for line in text:
            found = re.match(r"control-skew: part \d+, (\d+) flops .* match '(.*)', (\d+) whose .* match '(.*)'", line)
            if found:
                matched = {"early": (int(found.group(1)), found.group(2)), "late": (int(found.group(3)), found.group(4))}
    if not matched:
        broken.append("no part named the flops of the two named cases")

    (args.build / "trials.txt").write_text("".join(line + "\n" for line in sorted(lines)))

    failures = [line.split(" | ") for line in lines if line.startswith("FAIL ")]
    counts = Counter((fields[1], fields[0][len("FAIL "):]) for fields in failures)

    for group in GROUPS:
        for check in CHECKS:
            listed = [fields for fields in failures if fields[1] == group and fields[0] == f"FAIL {check}"]
            for fields in listed[:2]:
                print("control-skew: " + " | ".join(fields))

    for prefix, group, check, title in NAMED:
        hits = [fields for fields in failures if fields[1] == group and fields[2].startswith(prefix)]
        hits.sort(key=lambda fields: fields[0] != f"FAIL {check}")
        if hits:
            fields = hits[0]
            print(f"control-skew: case {title}: FAIL {fields[0][len('FAIL '):]} at {fields[4]} ({fields[3]}), {fields[5]}")
        else:
            print(f"control-skew: case {title}: passed")
    for key, (count, pattern) in sorted(matched.items()):
        if count == 0:
            print(f"control-skew: note, no flop matches '{pattern}', so that named case ran without skew")

    parts = []
    for group in GROUPS[:2]:
        total = sum(counts[(group, check)] for check in CHECKS)
        detail = ", ".join(f"{check} {counts[(group, check)]}" for check in CHECKS)
        parts.append(f"{group} {'FAIL' if total else 'pass'} ({detail})")
    probe = sum(counts[("no reset", check)] for check in CHECKS)
    parts.append(f"no reset {'FAIL' if probe else 'pass'} ({probe} failed)")
    label = f" on {args.label}" if args.label else ""
    print(f"control-skew: {trials} trials{label} in {args.parts} processes, {elapsed:.1f} s: " + "; ".join(parts))

    for problem in broken:
        print(f"control-skew: {problem}")
    if broken or failures or trials == 0:
        print("control-skew: FAIL")
        return 1
    print("control-skew: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
