#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys

VERILATOR_ERRORS = r"%(Error|Fatal)"
VERILATOR_REPORT = r"^- "   # closing report after $finish
BUILD_TIMEOUT = 900


# RUNS
def seed_list(text):
    seeds = []
    for part in text.replace(",", " ").split():
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    return seeds


def plusarg(words, name):
    for word in words:
        if word.startswith(f"+{name}="):
            return word[len(name) + 2:]
    return None


def plan_runs(design, seeds, long_seeds, long_tests):
    clocks = design.get("clocks") or [{}]
    period = clocks[0].get("period_ns")
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        test = plusarg(words, "test") or "default"
        fixed_seed = plusarg(words, "seed")
        others = [word.lstrip("+") for word in words if not word.startswith(("+test=", "+seed="))]
        name = ",".join([test] + others)

        # An entry with its own seed runs over the list too, and at its seed.
        entry_seeds = list(long_seeds if test in long_tests else seeds)
        if fixed_seed is not None and int(fixed_seed) not in entry_seeds:
            entry_seeds.append(int(fixed_seed))
        words = [word for word in words if not word.startswith("+seed=")]
        entry_runs = [(seed, words + [f"+seed={seed}"]) for seed in entry_seeds]

        # Sign-off adds the first clock's period last.
        for seed, plusargs in entry_runs:
            if period is not None:
                plusargs = plusargs + [f"+period_ns={period}"]
            runs.append({"row": len(runs), "test": name, "seed": seed, "plusargs": " ".join(plusargs)})
    return runs


def read_runs(out):
    with open(os.path.join(out, "runs.csv"), newline="") as table:
        return [dict(run, row=int(run["row"]), seed=int(run["seed"])) for run in csv.DictReader(table)]


def plan(arguments):
    with open(arguments.design) as text:
        design = json.load(text)
    bench = design["bench"]
    replace = dict(pair.split("=", 1) for pair in arguments.replace)
    for path in replace:
        if path not in bench["files"]:
            sys.exit(f"FAIL: {path} is no file of the bench")
    bench_files = [replace.get(path, path) for path in bench["files"]]
    for path in bench_files:
        if not os.path.isfile(path):
            sys.exit(f"FAIL: no bench file {path}")

    os.makedirs(arguments.out, exist_ok=True)
    sources = design["files"] + arguments.models.split()
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        files.write("".join(f"{path}\n" for path in sources + arguments.cells.split() + bench_files))
    with open(os.path.join(arguments.out, "files_vl.f"), "w") as files:
        files.write("".join(f"{path}\n" for path in sources + bench_files))

    runs = plan_runs(design, seed_list(arguments.seeds), seed_list(arguments.long_seeds),
                     arguments.long_tests.split())
    if not runs:
        sys.exit("FAIL: no run to make")
    with open(os.path.join(arguments.out, "runs.csv"), "w", newline="") as table:
        writer = csv.DictWriter(table, ["row", "test", "seed", "plusargs"])
        writer.writeheader()
        writer.writerows(runs)
    with open(os.path.join(arguments.out, "rows.txt"), "w") as rows:
        rows.write("".join(f"{run['plusargs']}\n" for run in runs))
    with open(os.path.join(arguments.out, "top.txt"), "w") as top:
        top.write(f"{bench['top']}\n")
    print(f"regress: {len(runs)} runs of {bench['top']} in {arguments.out}")


# VERILATOR
def run_one(binary, run, folder, timeout):
    log_path = os.path.join(folder, f"{run['row']}.log")
    with open(log_path, "w") as log:
        try:
            process = subprocess.run([binary] + run["plusargs"].split(), stdout=log, stderr=subprocess.STDOUT,
                                     stdin=subprocess.DEVNULL, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "timeout"
    if process.returncode < 0:
        return f"signal={-process.returncode}"
    return f"exit={process.returncode}"


def verilator(arguments):
    runs = read_runs(arguments.out)
    with open(os.path.join(arguments.out, "top.txt")) as text:
        top = text.read().strip()
    folder = os.path.join(arguments.out, "verilator")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Build as sign-off does
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(arguments.jobs),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "--top-module", top,
             "--Mdir", os.path.join(folder, "obj"), "-f", os.path.join(arguments.out, "files_vl.f")]
    build += arguments.cells.split()
    binary = os.path.join(folder, "obj", f"V{top}")
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(" ".join(build) + "\n")
        log.flush()
        try:
            built = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   timeout=BUILD_TIMEOUT).returncode == 0
        except subprocess.TimeoutExpired:
            built = False
    built = built and os.access(binary, os.X_OK)

    # Runs
    status = {}
    seconds = {}
    if built:
        def timed(run):
            start = os.times().elapsed
            result = run_one(binary, run, folder, arguments.timeout)
            return run["row"], result, os.times().elapsed - start

        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            for row, result, elapsed in pool.map(timed, runs):
                status[row] = result
                seconds[row] = elapsed
    with open(os.path.join(folder, "status.txt"), "w") as text:
        for run in runs:
            row = run["row"]
            text.write(f"{row} {status.get(row, 'build-failed')} {seconds.get(row, 0.0):.2f}\n")
    print(f"regress: verilator {'built' if built else 'build FAILED'}, {len(status)} runs in {folder}")


# VERDICTS
def first_line(path, pattern):
    if not os.path.isfile(path):
        return ""
    with open(path, errors="replace") as log:
        for line in log:
            if re.search(pattern, line):
                return line.strip()
    return ""


def judge(folder, row, status, errors, report):
    """Result, check, mismatch and the lines the simulators must share."""
    if status is None:
        return "no-status", "no status from the simulator", "", None
    if status == "build-failed":
        return "build-failed", first_line(os.path.join(folder, "build.log"), errors), "", None
    log_path = os.path.join(folder, f"{row}.log")
    if not os.path.isfile(log_path):
        return "no-log", f"no log ({status})", "", None
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]

    # Output after the first verdict or error is left out of the comparison,
    # because one simulator stops at once where another ends the time step
    # or the run.
    shared = []
    for line in lines:
        if re.search(errors, line):
            break
        if line.startswith(("INFO", "FIGURE", "BENCH PASS")):
            shared.append(line)
        if line.startswith(("BENCH PASS", "BENCH FAIL")):
            break
    fail_line = next((line for line in lines if line.startswith("BENCH FAIL")), "")
    before_fail = lines[:lines.index(fail_line)] if fail_line else []
    mismatch = next((line for line in before_fail if line.startswith("MISMATCH")), "")
    error_line = next((line.strip() for line in lines if re.search(errors, line)), "")
    bench_lines = [line for line in lines if line.strip() and not re.search(report, line)]
    last = bench_lines[-1] if bench_lines else ""

    if status == "timeout":
        result, check = "timeout", "no end within the time-out" + (f", last line: {last}" if last else "")
    elif fail_line:
        result, check = "fail", fail_line
    elif error_line:
        result, check = "error", error_line
    elif status != "exit=0":
        result, check = "crash", f"{status}, last line: {last}"
    elif last != "BENCH PASS":
        result, check = "no-verdict", f"last line: {last}" if last else "empty log"
    else:
        result, check = "pass", ""

    # An error's words are the simulator's own, so only its result is
    # compared. A run that was stopped leaves as much output as its buffers
    # held, so only the time-out is compared.
    if result == "timeout":
        return result, check, mismatch, (result,)
    return result, check, mismatch, (result, fail_line, mismatch, shared)


def read_status(folder):
    status = {}
    seconds = {}
    path = os.path.join(folder, "status.txt")
    if os.path.isfile(path):
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0].isdigit():
                    status[int(words[0])] = words[1]
                    seconds[int(words[0])] = words[2] if len(words) > 2 else ""
    return status, seconds


def table(arguments):
    runs = read_runs(arguments.out)
    simulators = arguments.sims.split()
    errors = dict(pair.split("=", 1) for pair in arguments.errors)
    errors.setdefault("verilator", VERILATOR_ERRORS)
    reports = {"verilator": VERILATOR_REPORT}
    rows = []
    agreement = {}
    for simulator in simulators:
        folder = os.path.join(arguments.out, simulator)
        status, seconds = read_status(folder)
        for run in runs:
            row = run["row"]
            result, check, mismatch, shared = judge(folder, row, status.get(row), errors.get(simulator, r"$^"),
                                                    reports.get(simulator, r"$^"))
            agreement.setdefault(row, []).append(shared)
            rows.append({"test": run["test"], "seed": run["seed"], "simulator": simulator, "result": result,
                         "check": check, "mismatch": mismatch, "seconds": seconds.get(row, ""),
                         "log": os.path.join(folder, f"{row}.log"), "row": row})

    # Both simulators must give the same run
    agree = {}
    for row, outcomes in agreement.items():
        if len(outcomes) < 2:
            agree[row] = "-"
        else:
            agree[row] = "yes" if outcomes[0] is not None and all(o == outcomes[0] for o in outcomes) else "no"
    for entry in rows:
        entry["agree"] = agree[entry.pop("row")]

    columns = ["test", "seed", "simulator", "result", "check", "mismatch", "seconds", "agree", "log"]
    with open(os.path.join(arguments.out, "results.csv"), "w", newline="") as csv_file:
        writer = csv.DictWriter(csv_file, columns)
        writer.writeheader()
        writer.writerows(rows)

    summary = summarize(runs, rows, simulators, agree)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as text:
        text.write(summary)
    print(summary, end="")
    failed = [entry for entry in rows if entry["result"] != "pass"]
    if not rows or failed or "no" in agree.values():
        sys.exit(1)


def seed_text(seeds):
    return " ".join(str(seed) for seed in seeds)


def summarize(runs, rows, simulators, agree):
    tests = list(dict.fromkeys(run["test"] for run in runs))
    lines = [f"{'test':14} {'simulator':10} {'runs':>5} {'passes':>6} {'failures':>8}  failed seeds"]
    pairs = [(test, simulator) for simulator in simulators for test in tests + ["all"]]
    if len(simulators) > 1:
        pairs.append(("all", "all"))
    for test, simulator in pairs:
        chosen = [entry for entry in rows if test in ("all", entry["test"]) and simulator in ("all", entry["simulator"])]
        failed = [entry for entry in chosen if entry["result"] != "pass"]
        seeds = seed_text(sorted({entry["seed"] for entry in failed})) if test != "all" else ""
        lines.append(f"{test:14} {simulator:10} {len(chosen):5} {len(chosen) - len(failed):6} "
                     f"{len(failed):8}  {seeds}".rstrip())
        if test == "all":
            lines.append("")

    # Agreement
    if len(simulators) > 1:
        lines.append(f"{'test':14} {'compared':>8} {'disagree':>8}  seeds where the simulators disagree")
        for test in tests:
            rows_of_test = [run["row"] for run in runs if run["test"] == test]
            seeds = [run["seed"] for run in runs if run["test"] == test and agree[run["row"]] == "no"]
            lines.append(f"{test:14} {len(rows_of_test):8} {len(seeds):8}  {seed_text(seeds)}".rstrip())
        lines.append(f"{'all':14} {len(runs):8} {sum(value == 'no' for value in agree.values()):8}")
        lines.append("")

    failures = sum(entry["result"] != "pass" for entry in rows)
    disagreements = sum(value == "no" for value in agree.values())
    verdict = "PASS" if rows and failures == 0 and disagreements == 0 else "FAIL"
    lines.append(f"REGRESS {verdict}: {len(rows)} runs, {failures} failed, {disagreements} disagreements")
    return "\n".join(lines) + "\n"


# COMMAND LINE
parser = argparse.ArgumentParser()
parser.add_argument("stage", choices=["plan", "verilator", "table"])
parser.add_argument("--out", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=NEW",
                    help="run with NEW in place of the bench file FILE")
parser.add_argument("--models", default="")
parser.add_argument("--cells", default="")
parser.add_argument("--seeds", default="1-50")
parser.add_argument("--long-seeds", default="1-10")
parser.add_argument("--long-tests", default="workload sustained")
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("--timeout", type=float, default=120)
parser.add_argument("--sims", default="verilator")
parser.add_argument("--errors", action="append", default=[], metavar="SIMULATOR=REGEX",
                    help="lines that fail a run of that simulator")
arguments = parser.parse_args()
{"plan": plan, "verilator": verilator, "table": table}[arguments.stage](arguments)
