#!/usr/bin/env python3
"""ECO rounds on the routed block: repair on the sign-off command's extraction, route, extract again."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def run(command, log):
    print("+ " + " ".join(command), flush=True)
    environment = dict(os.environ)
    while command and re.match(r"^[A-Z_]+=", command[0]):
        name, value = command[0].split("=", 1)
        environment[name] = value
        command = command[1:]
    with open(log, "a") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment)
    return result.returncode


def timing_items(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    checks = report["checks"]
    for name in ("parasitics", "slack", "electrical", "clocks"):
        if name not in checks or checks[name]["status"] in ("not run", "error"):
            sys.exit(f"eco rounds: the {name} check did not run ({report_path})")
    return checks


def summary(checks):
    rows = []
    misses = 0
    for item in checks["slack"]["items"]:
        # A pending row with nothing failing under it is reported as an item of its own. It is recorded,
        # but it is no timing miss and asks for no further round.
        if item["name"].startswith("pending/"):
            rows.append((item["name"], "", "", None, None, None))
            continue
        parts = item["name"].split("/")
        if len(parts) != 3:
            sys.exit(f"eco rounds: slack item not understood: {item['name']}: {item['text']}")
        kind, mode, corner = parts
        match = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
        if not match:
            sys.exit(f"eco rounds: slack item not understood: {item['name']}: {item['text']}")
        slack = float(match.group(1))
        total = re.search(r"by ([0-9.]+) ns in all", item["text"])
        count = re.search(r"(\d+) of (\d+) endpoints miss", item["text"])
        rows.append((kind, mode, corner, slack, -float(total.group(1)) if total else 0.0,
                     int(count.group(1)) if count else 0))
        if item["status"] != "pass":
            misses += 1
    # Slew, capacitance and fanout limits and the clock checks count as misses as timing does: a round
    # that leaves one asks for another round, which repairs it on this round's extraction
    for name in ("electrical", "clocks"):
        for item in checks[name].get("items", []):
            if item["status"] != "pass" and not item["name"].startswith("pending/"):
                rows.append((item["name"], "", "", None, None, None))
                misses += 1
    return rows, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--flow-work", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--jobs", default="8")
    parser.add_argument("--orfs", required=True, help="the flow's make command, as one string")
    parser.add_argument("--spef", required=True, help="extraction of the routed base")
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    results = os.path.join(args.flow_work, "results/ihp-sg13g2/beam_searcher")
    base = os.path.join(results, "base")
    eco = os.path.join(results, "eco")
    os.makedirs(eco, exist_ok=True)
    start = os.path.join(base, "6_final")
    spef = args.spef
    orfs = args.orfs.split()
    log = os.path.join(args.flow_work, "eco_rounds.log")

    with open(args.record, "w") as record:
        record.write("round\tcheck\tmode\tcorner\tworst_ns\ttotal_ns\tendpoints\n")

    for round_number in range(1, args.rounds + 1):
        shutil.copy(start + ".odb", os.path.join(eco, "eco_start.odb"))
        shutil.copy(start + ".sdc", os.path.join(eco, "eco_start.sdc"))
        status = run(orfs + ["FLOW_VARIANT=eco", "run", f"RUN_SCRIPT={os.path.abspath('flow/eco.tcl')}",
                             f"RUN_LOG_NAME_STEM=6_0_eco_round{round_number}", f"ECO_ROUND={round_number}",
                             f"ECO_SPEF_SLOW={os.path.abspath(spef)}/slow_1p08V_125C.spef",
                             f"ECO_SPEF_FAST={os.path.abspath(spef)}/fast_1p32V_m40C.spef"], log)
        if status:
            sys.exit(f"eco rounds: round {round_number} failed in flow/eco.tcl (see {log})")
        shutil.copy(os.path.join(eco, "6_1_fill.sdc"), os.path.join(eco, "6_final.sdc"))
        for stage in ("do-6_report", "do-gds"):
            if run(orfs + ["FLOW_VARIANT=eco", stage], log):
                sys.exit(f"eco rounds: round {round_number} failed in {stage} (see {log})")

        out = f"build/signoff/eco_round{round_number}"
        run(["signoff", "run", args.config, "-j", args.jobs, "-D", f"flow={args.flow_work}", "-D", "variant=eco",
             "--only", "parasitics,slack,electrical,clocks", "--out", out], log)
        rows, misses = summary(timing_items(os.path.join(out, "report.json")))
        with open(args.record, "a") as record:
            for row in rows:
                record.write("\t".join([str(round_number)] + ["" if value is None else str(value) for value in row]) + "\n")
        worst_setup = min(row[3] for row in rows if row[0] == "setup")
        worst_hold = min(row[3] for row in rows if row[0] == "hold")
        print(f"eco round {round_number}: worst setup {worst_setup:.3f} ns, worst hold {worst_hold:.3f} ns, "
              f"{misses} slack, electrical or clock items missed", flush=True)
        if misses == 0:
            return 0

        # The next round starts from this one's layout and its extraction
        kept = os.path.join(eco, f"round{round_number}")
        os.makedirs(kept, exist_ok=True)
        for suffix in (".odb", ".sdc"):
            shutil.copy(os.path.join(eco, "6_final" + suffix), os.path.join(kept, "6_final" + suffix))
        start = os.path.join(kept, "6_final")
        spef = os.path.join(out, "parasitics")

    # The last round's layout goes to sign-off as it is; its misses were read on its own extraction
    print(f"eco rounds: {misses} items still missed after {args.rounds} rounds; sign-off judges this layout",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
