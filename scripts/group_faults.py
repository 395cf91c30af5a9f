#!/usr/bin/env python3
"""Planted faults in copies of the channel group's RTL, each of which some run of the group's own bench must catch."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIELD_SEPARATOR = re.compile(r"(?<!\\)\|")
BENCH_MESSAGE = re.compile(r"%Error: [^:]+:\d+: Assertion failed in [\w.$]+: (.*)")
CLEAN = "no_fault"


def read_faults(path):
    faults = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.replace("\\|", "|") for field in FIELD_SEPARATOR.split(line)]
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected NAME|FILE|old text|new text, found {len(fields)} fields")
            name, file_name, old, new = fields
            if not re.fullmatch(r"\w+", name) or name == CLEAN:
                sys.exit(f"{path}:{number}: bad fault name '{name}'")
            if any(fault["name"] == name for fault in faults):
                sys.exit(f"{path}:{number}: fault {name} is listed twice")
            faults.append({"name": name, "file": file_name, "old": old, "new": new})
    return faults


def check_sites(faults, rtl_dir):
    problems = []
    for fault in faults:
        path = os.path.join(rtl_dir, fault["file"])
        if not os.path.isfile(path):
            problems.append(f"{fault['name']}: no file {path}")
            continue
        with open(path) as source:
            count = source.read().count(fault["old"])
        if count != 1:
            problems.append(f"{fault['name']}: old text found {count} times in {path}")
        if fault["old"] == fault["new"]:
            problems.append(f"{fault['name']}: old and new text are the same")
    return problems


def run_name(plusargs):
    return " ".join(word.lstrip("+") for word in plusargs.split()).removeprefix("test=")


def log_name(name):
    return re.sub(r"[^\w.-]+", "_", name) + ".log"


def bench_setup(design_path, cell_models):
    with open(design_path) as source:
        design = json.load(source)
    bench = design["bench"]
    return {
        "models": [f"models/{macro}.sv" for macro in design["macros"]] + cell_models,
        "rtl": design["files"],
        "bench": bench["files"],
        "inc": design["inc"] + bench["inc"],
        "top": bench["top"],
        "timescale": bench.get("timescale", "1ns/1ps"),
        "runs": bench["plusargs"],
        "period": f"+period_ns={design['clocks'][0]['period_ns']}",
    }


def build(setup, work, verilator):
    # The design's assertions are compiled out, so that a fault is caught by
    # the bench's own checks and not by a check inside the RTL.
    rtl = [os.path.join(work, "rtl", os.path.relpath(path, "rtl")) if path.startswith("rtl/") else path
           for path in setup["rtl"]]
    command = [verilator, "--binary", "--timing", "--no-assert", "--build-jobs", "1",
               "--timescale", setup["timescale"], "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", setup["top"], "--Mdir", os.path.join(work, "obj"), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "-I" + os.path.join(work, "rtl")]
    command += ["-I" + folder for folder in setup["inc"]]
    command += setup["models"] + rtl + setup["bench"]
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0 and os.path.isfile(os.path.join(work, "obj", "bench"))


def judge(output, status):
    lines = [line for line in output.splitlines() if line.strip()]
    message = None
    for line in lines:
        if "%Error" in line:
            found = BENCH_MESSAGE.search(line)
            message = found.group(1) if found else line.split("%Error:", 1)[-1].strip()
            break
    # Verilator's closing report follows the bench's last line, each of its lines starting with "- ".
    bench_lines = [line for line in lines if not line.startswith("- ")]
    passed = status == 0 and bench_lines[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in lines and message is None
    if not passed and message is None:
        if "BENCH FAIL" in lines:
            message = "BENCH FAIL without a message"
        elif status != 0:
            message = f"exit status {status}"
        else:
            message = "no BENCH PASS at the end"
    return passed, message


def run_bench(setup, work, timeout):
    results = []
    for plusargs in setup["runs"]:
        name = run_name(plusargs)
        command = [os.path.join(work, "obj", "bench")] + plusargs.split() + [setup["period"]]
        try:
            done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, errors="replace",
                                  timeout=timeout)
            output = done.stdout + done.stderr
            passed, message = judge(output, done.returncode)
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            passed, message = False, f"no end after {timeout} s"
        with open(os.path.join(work, log_name(name)), "w") as log:
            log.write(" ".join(command) + "\n" + output)
        results.append({"run": name, "passed": passed, "message": message})
    return results


def try_fault(fault, setup, out_dir, verilator, timeout):
    start = time.time()
    work = os.path.join(out_dir, fault["name"])
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "rtl"))
    if fault["name"] != CLEAN:
        path = os.path.join(work, "rtl", fault["file"])
        with open(path) as source:
            text = source.read()
        with open(path, "w") as source:
            source.write(text.replace(fault["old"], fault["new"]))

    built = build(setup, work, verilator)
    runs = run_bench(setup, work, timeout) if built else []
    outcome = {**fault, "built": built, "runs": runs, "seconds": time.time() - start}
    with open(os.path.join(work, "result.txt"), "w") as result:
        if not built:
            result.write("build failed, see build.log\n")
        for run in runs:
            result.write(f"{run['run']:<16} {'pass' if run['passed'] else 'FAIL'}  {run['message'] or ''}\n")
    return outcome


def caught_by(outcome):
    return [run["run"] for run in outcome["runs"] if not run["passed"]]


def summary_row(outcome, run_count):
    if not outcome["built"]:
        return outcome["name"], "build failed", f"see {outcome['name']}/build.log"
    failed = caught_by(outcome)
    if not failed:
        runs = "none"
    elif len(failed) == run_count:
        runs = f"all {run_count}"
    else:
        runs = ", ".join(failed)
    first = next((run for run in outcome["runs"] if not run["passed"]), None)
    return outcome["name"], runs, f"{first['run']}: {first['message']}" if first else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", default="tests/cases/ede_group_faults.txt")
    parser.add_argument("--design", default="designs/ede_group.json")
    parser.add_argument("--cell-models", nargs="*", default=[],
                        help="Verilog models of the kit cells that the RTL instantiates")
    parser.add_argument("--out", default="build/group_faults")
    parser.add_argument("--jobs", type=int, default=3, help="builds at a time")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for one run of the bench")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--only", nargs="*", help="plant only these faults")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    faults = read_faults(arguments.faults)
    if arguments.only:
        unknown = set(arguments.only) - {fault["name"] for fault in faults}
        if unknown:
            sys.exit(f"no such fault: {' '.join(sorted(unknown))}")
        faults = [fault for fault in faults if fault["name"] in arguments.only]
    problems = check_sites(faults, "rtl")
    if problems:
        sys.exit("\n".join(problems))

    setup = bench_setup(arguments.design, [os.path.abspath(path) for path in arguments.cell_models])
    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    run_count = len(setup["runs"])

    # Unmodified RTL first
    clean = try_fault({"name": CLEAN, "file": "", "old": "", "new": ""}, setup, out_dir,
                      arguments.verilator, arguments.timeout)
    clean_failures = [f"{run['run']}: {run['message']}" for run in clean["runs"] if not run["passed"]]
    if not clean["built"] or clean_failures:
        print("group faults: the unmodified RTL does not pass the bench, so no fault can be judged")
        print("\n".join(clean_failures) if clean["built"] else f"build failed, see {out_dir}/{CLEAN}/build.log")
        return 1
    print(f"{CLEAN}: every one of {run_count} runs passes ({clean['seconds']:.0f} s)", flush=True)

    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        pending = {pool.submit(try_fault, fault, setup, out_dir, arguments.verilator, arguments.timeout): fault
                   for fault in faults}
        for future in concurrent.futures.as_completed(pending):
            outcome = future.result()
            outcomes[outcome["name"]] = outcome
            print(f"{outcome['name']}: {len(caught_by(outcome))} of {run_count} runs fail "
                  f"({outcome['seconds']:.0f} s)", flush=True)

    ordered = [outcomes[fault["name"]] for fault in faults]
    missed = [outcome["name"] for outcome in ordered if not outcome["built"] or not caught_by(outcome)]
    rows = [("fault", "runs that fail", "first failure")] + [summary_row(outcome, run_count) for outcome in ordered]
    widths = [max(len(row[column]) for row in rows) for column in (0, 1)]
    lines = [
        f"Faults planted in the channel group, each against every run of {setup['top']}",
        f"Runs: {', '.join(run_name(plusargs) for plusargs in setup['runs'])}",
        f"Unmodified RTL: all {run_count} runs pass",
        "",
    ]
    lines += [f"{name:<{widths[0]}}  {runs:<{widths[1]}}  {first}".rstrip() for name, runs, first in rows]
    lines.append("")
    if missed:
        lines.append(f"group faults: {len(ordered) - len(missed)} of {len(ordered)} caught, missed: {' '.join(missed)}")
    else:
        lines.append(f"group faults: {len(ordered)} of {len(ordered)} caught")
    with open(os.path.join(out_dir, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
