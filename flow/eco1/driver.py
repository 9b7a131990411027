#!/usr/bin/env python3
"""First ECO (release 1.1) on release 1.0's final database: functional patch, then repair rounds on the
sign-off command's extraction until no slack is negative. Everything is written into the flow variant
eco1; 1.0's results are only read."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def run(command, log, environment_extra=None):
    print("+ " + " ".join(command), flush=True)
    environment = dict(os.environ)
    while command and re.match(r"^[A-Z_]+=", command[0]):
        name, value = command[0].split("=", 1)
        environment[name] = value
        command = command[1:]
    with open(log, "a") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment)
    return result.returncode


def slack_rows(report_path):
    with open(report_path) as handle:
        checks = json.load(handle)["checks"]
    for name in ("parasitics", "slack"):
        if name not in checks or checks[name]["status"] in ("not run", "error"):
            sys.exit(f"eco1: the {name} check did not run ({report_path})")
    rows, misses = [], 0
    for item in checks["slack"]["items"]:
        if item["name"].startswith("pending/"):
            rows.append((item["name"], "", "", None, None, None))
            continue
        parts = item["name"].split("/")
        match = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
        if len(parts) != 3 or not match:
            sys.exit(f"eco1: slack item not understood: {item['name']}: {item['text']}")
        total = re.search(r"by ([0-9.]+) ns in all", item["text"])
        count = re.search(r"(\d+) of (\d+) endpoints miss", item["text"])
        rows.append((*parts, float(match.group(1)), -float(total.group(1)) if total else 0.0,
                     int(count.group(1)) if count else 0))
        if item["status"] != "pass":
            misses += 1
    for name in ("parasitics", "electrical", "clocks"):
        for item in checks.get(name, {}).get("items", []):
            if item["status"] != "pass":
                rows.append((name + ":" + item["name"], "", "", None, None, None))
                misses += 1
    return rows, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-work", required=True)
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration")
    parser.add_argument("--jobs", default="8")
    parser.add_argument("--orfs", required=True, help="the flow's make command, as one string")
    parser.add_argument("--rounds", type=int, default=3, help="repair rounds after the patch")
    parser.add_argument("--record", required=True)
    parser.add_argument("--changed", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    results = os.path.join(args.flow_work, "results/ihp-sg13g2/beam_searcher")
    base = os.path.join(results, "eco")
    eco1 = os.path.join(results, "eco1")
    log = os.path.join(args.flow_work, "eco1.log")
    orfs = args.orfs.split() + ["FLOW_VARIANT=eco1"]
    here = os.path.dirname(os.path.abspath(__file__))
    open(log, "w").close()

    # Both netlists as flattened JSON, then the cone commands
    for name, netlist in (("old", os.path.join(results, "base", "1_2_yosys.v")),
                          ("new", os.path.join(eco1, "1_2_yosys.v"))):
        reads = " ".join(f"read_liberty -lib {path};" for path in args.liberty)
        script = (f"{reads} read_verilog {netlist}; hierarchy -top beam_searcher; "
                  f"setattr -mod -unset keep_hierarchy; flatten; write_json {eco1}/eco1_{name}.json")
        if run(["yosys", "-q", "-p", script], log):
            sys.exit(f"eco1: yosys could not read {netlist} (see {log})")
    commands = os.path.abspath(os.path.join(eco1, "eco1_commands.tcl"))
    if run(["python3", os.path.join(here, "cones.py"), "--old", f"{eco1}/eco1_old.json", "--new",
            f"{eco1}/eco1_new.json", "--report", f"{eco1}/eco1_registers.tsv", "--patch", commands,
            "--changed", *args.changed], log):
        sys.exit(f"eco1: cones.py failed (see {log})")

    # 1.0's instance names, which the repair rounds keep from the resizer
    shutil.copy(os.path.join(base, "6_final.odb"), os.path.join(eco1, "eco1_start.odb"))
    shutil.copy(os.path.join(base, "6_final.sdc"), os.path.join(eco1, "eco1_start.sdc"))
    names = os.path.abspath(os.path.join(eco1, "eco1_base_names.txt"))

    with open(args.record, "w") as record:
        record.write("round\tcheck\tmode\tcorner\tworst_ns\ttotal_ns\tendpoints\n")

    for round_number in range(0, args.rounds + 1):
        if round_number == 0:
            status = run(orfs + ["run", f"RUN_SCRIPT={here}/patch.tcl", "RUN_LOG_NAME_STEM=6_0_eco1_patch",
                                 f"ECO1_COMMANDS={commands}", f"ECO1_BASE_NAMES={names}"], log)
        else:
            status = run(orfs + ["run", f"RUN_SCRIPT={here}/round.tcl",
                                 f"RUN_LOG_NAME_STEM=6_0_eco1_round{round_number}", f"ECO1_ROUND={round_number}",
                                 f"ECO1_BASE_NAMES={names}",
                                 f"ECO1_SPEF_SLOW={os.path.abspath(spef)}/slow_1p08V_125C.spef",
                                 f"ECO1_SPEF_FAST={os.path.abspath(spef)}/fast_1p32V_m40C.spef"], log)
        if status:
            sys.exit(f"eco1: round {round_number} failed (see {log})")
        shutil.copy(os.path.join(eco1, "6_1_fill.sdc"), os.path.join(eco1, "6_final.sdc"))
        for stage in ("do-6_report", "do-gds"):
            if run(orfs + [stage], log):
                sys.exit(f"eco1: round {round_number} failed in {stage} (see {log})")

        out = f"build/signoff/eco1_round{round_number}"
        run(["signoff", "run", args.config, "-j", args.jobs, "-D", f"flow={args.flow_work}",
             "--only", "parasitics,slack,electrical,clocks", "--out", out], log)
        rows, misses = slack_rows(os.path.join(out, "report.json"))
        with open(args.record, "a") as record:
            for row in rows:
                record.write("\t".join([str(round_number)] + ["" if v is None else str(v) for v in row]) + "\n")
        setup = min(row[3] for row in rows if row[0] == "setup")
        hold = min(row[3] for row in rows if row[0] == "hold")
        print(f"eco1 round {round_number}: worst setup {setup:.3f} ns, worst hold {hold:.3f} ns, "
              f"{misses} items missed", flush=True)
        if misses == 0:
            return 0

        # The next round starts from this one's layout and extraction
        kept = os.path.join(eco1, f"round{round_number}")
        os.makedirs(kept, exist_ok=True)
        for suffix in (".odb", ".sdc"):
            shutil.copy(os.path.join(eco1, "6_final" + suffix), os.path.join(kept, "6_final" + suffix))
            shutil.copy(os.path.join(eco1, "6_final" + suffix), os.path.join(eco1, "eco1_round" + suffix))
        spef = os.path.join(out, "parasitics")

    print(f"eco1: items still missed after {args.rounds} repair rounds", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
