#!/usr/bin/env python3
"""Mutants of revision 1.2's changed lines in acb_csr.sv, each of which the ECO bench must fail."""

import argparse
import json
import pathlib
import shlex
import shutil
import subprocess
import sys
import time

CSR_FILE = "rtl/acb_csr.sv"

# event, clear and count of each counter's clock-gate enable
COUNTERS = {
    "drop": ("result_dropped", "clear_drop_count", "drop_count"),
    "start": ("start_refused", "clear_start_errors", "start_errors"),
    "beat": ("beat_refused", "clear_beat_errors", "beat_errors"),
}

ID_TEXT = "{24'hacb002, 8'(LANES)}"


def enable_mutants(counter, event, clear, count):
    reset = "~core_csr_rst_n"
    original = f"({event} & ~&{count}) | {clear} | {reset}"
    variants = {
        "wraps": f"{event} | {clear} | {reset}",
        "none_set": f"({event} & ~|{count}) | {clear} | {reset}",
        "low_bits": f"({event} & ~&{count}[14:0]) | {clear} | {reset}",
        "no_invert": f"({event} & &{count}) | {clear} | {reset}",
        "clear_gated": f"(({event} | {clear}) & ~&{count}) | {reset}",
        "stops_at_fffe": f"({event} & ({count} != 16'hFFFE)) | {clear} | {reset}",
        "reset_blocked": f"(({event} | {reset}) & ~&{count}) | {clear}",
    }
    return [(f"{counter}_{kind}", original, text) for kind, text in variants.items()]


def mutants():
    found = []
    for counter, (event, clear, count) in COUNTERS.items():
        found += enable_mutants(counter, event, clear, count)
    found.append(("id_acb001", ID_TEXT, "{24'hacb001, 8'(LANES)}"))
    found.append(("id_acb003", ID_TEXT, "{24'hacb003, 8'(LANES)}"))
    return found


def mutate(path, original, text):
    source = path.read_text()
    hits = source.count(original)
    if hits != 1:
        raise RuntimeError(f"{path}: '{original}' found {hits} times, expected once")
    path.write_text(source.replace(original, text))


def bench_sources(sources, design):
    rtl = [sources / "rtl" / pathlib.Path(name).name for name in design["files"]]
    bench = [sources / "tb" / pathlib.Path(name).name for name in design["bench"]["files"]]
    kit = [sources / "tb" / "kit_cells.sv", sources / "tb" / "fakeregfile_128x64.sv"]
    return kit + rtl + bench


# A run passes as in the bench makefiles: its last line ahead of the simulator's
# closing report is BENCH PASS and no line says BENCH FAIL.
def run_result(log):
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in lines):
        return "fail"
    if lines and lines[-1].strip() == "BENCH PASS":
        return "pass"
    return "error"


def first_failure(log):
    for line in log.splitlines():
        if "BENCH FAIL" in line:
            return line.strip()
    return ""


def build_and_run(name, work, sources, design, args, runs, mutation=None):
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    copy = folder / "src"
    copy.mkdir(parents=True)
    shutil.copytree(sources / "rtl", copy / "rtl")
    shutil.copytree(sources / "tb", copy / "tb")
    if mutation:
        mutate(copy / CSR_FILE, *mutation)

    # build
    command = shlex.split(args.verilator_cmd) + [
        "--top-module", design["bench"]["top"], f"-I{copy / 'tb'}", "--Mdir", str(folder / "obj")]
    command += [str(path) for path in bench_sources(copy, design)]
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.root)
    binary = folder / "obj" / f"V{design['bench']['top']}"
    if built.returncode != 0 or not binary.exists():
        return None, f"build failed, see {folder / 'build.log'}"

    # runs
    results = {}
    detail = ""
    for plusargs in runs:
        log_path = folder / (plusargs.replace("+", "").replace(" ", ",").replace("=", "_") + ".log")
        command = [str(binary)] + plusargs.split() + shlex.split(args.run_args)
        try:
            log = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=args.root,
                                 timeout=args.timeout).stdout
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            log = output + f"\nrun stopped after {args.timeout} s\n"
        log_path.write_text(log)
        results[plusargs] = run_result(log)
        if results[plusargs] == "fail" and not detail:
            detail = first_failure(log)
        elif results[plusargs] == "error" and not detail:
            detail = f"no verdict, see {log_path}"

    # the model takes about 180 MB, so only the logs are kept
    shutil.rmtree(folder / "obj")
    return results, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources-dir", required=True, type=pathlib.Path,
                        help="patched copy holding rtl/ and tb/")
    parser.add_argument("--design", required=True, type=pathlib.Path, help="the ECO's design file")
    parser.add_argument("--plusargs-file", required=True, type=pathlib.Path, help="the bench's runs, one a line")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--verilator-cmd", required=True)
    parser.add_argument("--run-args", default="", help="arguments added to every run")
    parser.add_argument("--tests", nargs="+", default=["saturate", "csr"], help="tests of the bench to run")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path.cwd(), help="folder the runs start in")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    sources = args.sources_dir.resolve()
    work = args.work.resolve()
    lines = [line.strip() for line in args.plusargs_file.read_text().splitlines() if line.strip()]
    runs = [line for line in lines if any(word == f"+test={test}" for test in args.tests for word in line.split())]
    missing = [test for test in args.tests if not any(f"+test={test}" in run.split() for run in runs)]
    if missing:
        sys.exit(f"eco1_mutants: no run of {', '.join(missing)} in {args.plusargs_file}")
    work.mkdir(parents=True, exist_ok=True)

    # every mutation must apply before anything is built
    for name, original, _ in mutants():
        hits = (sources / CSR_FILE).read_text().count(original)
        if hits != 1:
            sys.exit(f"eco1_mutants: {name}: '{original}' found {hits} times in {sources / CSR_FILE}, expected once")

    # the unchanged copy first: every run must pass on it
    started = time.time()
    results, detail = build_and_run("unchanged", work, sources, design, args, runs)
    if results is None or detail:
        print(f"eco1_mutants: the unchanged sources do not pass: {detail}")
        return 1
    print(f"{'unchanged':20s} {'PASS':9s} {time.time() - started:6.1f} s")

    rows = []
    for name, original, text in mutants():
        started = time.time()
        results, detail = build_and_run(name, work, sources, design, args, runs, (original, text))
        if results is None or "error" in results.values():
            result = "ERROR"
        elif "fail" in results.values():
            result = "CAUGHT"
        else:
            result = "SURVIVED"
        failing = [run.split()[0].replace("+test=", "") for run, verdict in (results or {}).items() if verdict == "fail"]
        seconds = time.time() - started
        row = f"{name:20s} {result:9s} {seconds:6.1f} s  {','.join(failing) or '-':14s} {detail}"
        print(row, flush=True)
        rows.append((name, result, row))

    (work / "summary.txt").write_text("\n".join(row for _, _, row in rows) + "\n")
    survived = [name for name, result, _ in rows if result == "SURVIVED"]
    errors = [name for name, result, _ in rows if result == "ERROR"]
    print(f"eco1_mutants: {len(rows) - len(survived) - len(errors)} of {len(rows)} caught"
          + (f", survived: {' '.join(survived)}" if survived else "")
          + (f", could not run: {' '.join(errors)}" if errors else ""))
    return 1 if survived or errors else 0


if __name__ == "__main__":
    sys.exit(main())
