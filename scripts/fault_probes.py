import argparse
import json
import re
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def build(probe, args):
    folder = os.path.join(args.out, probe["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    sources = []
    for line in open(args.file_list).read().split():
        copy = os.path.join(folder, "rtl", os.path.basename(line))
        shutil.copy(line, copy)
        sources.append(copy)
    target = os.path.join(folder, "rtl", probe["file"])
    text = open(target).read()
    if text.count(probe["old"]) != 1:
        return f"{probe['name']}: the edited text occurs {text.count(probe['old'])} times in {probe['file']}"
    open(target, "w").write(text.replace(probe["old"], probe["new"]))
    command = [args.verilator, "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", "2", "--top-module", args.top, "-Mdir",
               os.path.join(folder, "obj")] + sources + args.bench
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            return f"{probe['name']}: bench build failed"
    return None


def run(probe, args):
    problem = build(probe, args)
    if problem:
        return problem, False
    binary = os.path.join(args.out, probe["name"], "obj", "V" + args.top)
    for test in args.tests:
        log_path = os.path.join(args.out, probe["name"], test.replace("/", "_") + ".log")
        with open(log_path, "w") as log:
            try:
                subprocess.call([binary, f"+test={test}", "+seed=1", f"+period_ns={args.period_ns}"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=600)
            except subprocess.TimeoutExpired:
                pass
        lines = open(log_path).read().splitlines()
        if "error" in probe:
            # a bench check, which reports an ERROR line and ends on BENCH FAIL
            errors = [line for line in lines if line.startswith("ERROR")]
            verdicts = [line for line in lines if line.startswith("BENCH ")]
            if not verdicts or not verdicts[-1].startswith("BENCH FAIL"):
                continue
            if not errors:
                return f"{probe['name']}: {test}: BENCH FAIL with no ERROR line", False
            matching = [line for line in errors if probe["error"] in line]
            verdict = probe["catches"] if matching else f"another check than '{probe['error']}'"
            return f"{probe['name']}: {test}: {(matching or errors)[0].strip()} ({verdict})", bool(matching)
        failed = [line for line in lines if "Assertion failed" in line]
        if failed:
            # the assertion that failed first must be the one the fault is planted for
            match = re.search(r"(\w+\.sv):(\d+): Assertion failed", failed[0])
            if not match:
                return f"{probe['name']}: {test}: unread assertion line: {failed[0].strip()}", False
            copies = {os.path.basename(path): path for path in args.bench}
            copies.update({name: os.path.join(args.out, probe["name"], "rtl", name)
                           for name in os.listdir(os.path.join(args.out, probe["name"], "rtl"))})
            if match.group(1) not in copies:
                return f"{probe['name']}: {test}: assertion in an unknown file: {failed[0].strip()}", False
            source = open(copies[match.group(1)]).read().splitlines()
            number = int(match.group(2))
            text = " ".join(source[number - 1:number + 1])
            caught = probe["assertion"] in text
            verdict = probe["catches"] if caught else f"another assertion than {probe['assertion']}"
            return f"{probe['name']}: {test}: {failed[0].strip()} ({verdict})", caught
    return f"{probe['name']}: nothing failed in {', '.join(args.tests)}", False


def main():
    parser = argparse.ArgumentParser(description="assertions and checks against planted design faults")
    parser.add_argument("--probes", required=True)
    parser.add_argument("--file-list", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--period-ns", default="0.943")
    parser.add_argument("--tests", nargs="+", default=["backpressure", "partial/112x20_3"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--top", default="keila_dnp_tb")
    parser.add_argument("bench", nargs="+", help="bench and model files")
    args = parser.parse_args()

    probes = json.load(open(args.probes))
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda probe: run(probe, args), probes))
    for message, caught in results:
        print(("caught  " if caught else "MISSED  ") + message)
    missed = [message for message, caught in results if not caught]
    print("PROBES PASS" if not missed else "PROBES FAIL")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
