#!/usr/bin/env python3
"""Mutants of the lines that mend starts in a CSR reset and completion behind drops; the 1.1 bench must fail each."""

import argparse
import concurrent.futures
import json
import pathlib
import shlex
import shutil
import subprocess
import sys
import time

TOP = "rtl/acb.sv"
LAYER = "rtl/acb_layer.sv"
DRAIN = "rtl/acb_drain.sv"

# the two connections of the core-side copy of csr_rst_n, told apart by the line above each
CSR_LINK = ".armed          (armed),\n    .core_csr_rst_n (core_csr_rst_n),"
LAYER_LINK = ".armed         (armed),\n    .core_csr_rst_n (core_csr_rst_n),"
START_ALLOWED = "assign start_allowed = armed & core_csr_rst_n & (~layer_busy | final_beat) & ~unfinished[3];"

THRESHOLD = "assign threshold     = kept_q + {4'd0, d2_valid_q} + {4'd0, d1_valid_q} + {4'd0, s5_drain};"
KEPT = "kept_q           <= kept_q + {4'd0, d2_valid_q} - {4'd0, result_dropped_q};"
MARK_VALUE = "threshold_q[q] <= kept_q - {4'd0, result_dropped_q};"
SENT = "sent_q           <= sent_q + {4'd0, out_valid_q && drain_ready};"
PUSH_WRITE = "if (layer_push && push_pointer_q[2:0] == 3'(q)) begin"
MARK_WRITE = "end else if (mark_d3_q && mark_d3_slot_q == 3'(q)) begin"

# name, file, original text, mutated text
MUTANTS = [
    # the core-side copy of csr_rst_n on its way to the layer control
    ("csr_copy_unconnected", TOP, CSR_LINK, ".armed          (armed),\n    .core_csr_rst_n (),"),
    ("layer_copy_tied_high", TOP, LAYER_LINK, ".armed         (armed),\n    .core_csr_rst_n (1'b1),"),
    ("layer_takes_raw_reset", TOP, LAYER_LINK, ".armed         (armed),\n    .core_csr_rst_n (csr_rst_n),"),

    # start acceptance against the CSR reset
    ("start_ignores_csr_reset", LAYER, START_ALLOWED,
     "assign start_allowed = armed & (~layer_busy | final_beat) & ~unfinished[3];"),
    ("start_only_in_csr_reset", LAYER, START_ALLOWED,
     "assign start_allowed = armed & ~core_csr_rst_n & (~layer_busy | final_beat) & ~unfinished[3];"),
    ("reset_spares_idle_start", LAYER, START_ALLOWED,
     "assign start_allowed = armed & (core_csr_rst_n | ~layer_busy) & (~layer_busy | final_beat) & ~unfinished[3];"),
    ("reset_spares_last_beat", LAYER, START_ALLOWED,
     "assign start_allowed = armed & (core_csr_rst_n | final_beat) & (~layer_busy | final_beat) & ~unfinished[3];"),

    # the early threshold at S5
    ("threshold_misses_d2", DRAIN, THRESHOLD,
     "assign threshold     = kept_q + {4'd0, d1_valid_q} + {4'd0, s5_drain};"),
    ("threshold_misses_d1", DRAIN, THRESHOLD,
     "assign threshold     = kept_q + {4'd0, d2_valid_q} + {4'd0, s5_drain};"),
    ("threshold_misses_own", DRAIN, THRESHOLD,
     "assign threshold     = kept_q + {4'd0, d2_valid_q} + {4'd0, d1_valid_q};"),

    # reports against transfers
    ("distance_one_early", DRAIN, "assign head_distance = sent_q - threshold_q[pop_pointer_q[2:0]];",
     "assign head_distance = sent_q + 5'd1 - threshold_q[pop_pointer_q[2:0]];"),

    # kept and transferred results
    ("kept_kept_in_reset", DRAIN, "      kept_q           <= 5'd0;", "      kept_q           <= kept_q;"),
    ("sent_kept_in_reset", DRAIN, "      sent_q           <= 5'd0;", "      sent_q           <= sent_q;"),
    ("kept_counts_drops", DRAIN, KEPT, "kept_q           <= kept_q + {4'd0, d2_valid_q};"),
    ("kept_drop_at_once", DRAIN, KEPT, "kept_q           <= kept_q + {4'd0, d2_valid_q} - {4'd0, drop};"),
    ("drops_leave_at_once", DRAIN, SENT, "sent_q           <= sent_q + {4'd0, (out_valid_q && drain_ready) || drop};"),
    ("sent_without_valid", DRAIN, SENT, "sent_q           <= sent_q + {4'd0, drain_ready};"),
    ("sent_while_held", DRAIN, SENT, "sent_q           <= sent_q + {4'd0, out_valid_q};"),

    # the marker and its slot
    ("marker_never_set", DRAIN, "mark_d1_q        <= layer_push;", "mark_d1_q        <= 1'b0;"),
    ("marker_two_early", DRAIN, "mark_d2_q        <= mark_d1_q;", "mark_d2_q        <= layer_push;"),
    ("marker_one_early", DRAIN, "mark_d3_q        <= mark_d2_q;", "mark_d3_q        <= mark_d1_q;"),
    ("marker_slot_next", DRAIN, "mark_d1_slot_q <= push_pointer_q[2:0];",
     "mark_d1_slot_q <= push_pointer_q[2:0] + 3'd1;"),
    ("marker_slot_two_early", DRAIN, "mark_d2_slot_q <= mark_d1_slot_q;", "mark_d2_slot_q <= push_pointer_q[2:0];"),
    ("marker_slot_one_early", DRAIN, "mark_d3_slot_q <= mark_d2_slot_q;", "mark_d3_slot_q <= mark_d1_slot_q;"),

    # the threshold queue's writes
    ("push_yields_to_marker", DRAIN, PUSH_WRITE,
     "if (layer_push && push_pointer_q[2:0] == 3'(q) && !mark_d3_q) begin"),
    ("push_writes_kept", DRAIN, "threshold_q[q] <= threshold;", "threshold_q[q] <= kept_q - {4'd0, result_dropped_q};"),
    ("marker_every_slot", DRAIN, MARK_WRITE, "end else if (mark_d3_q) begin"),
    ("marker_counts_d2", DRAIN, MARK_VALUE, "threshold_q[q] <= kept_q - {4'd0, result_dropped_q} + {4'd0, d2_valid_q};"),
    ("marker_one_short", DRAIN, MARK_VALUE, "threshold_q[q] <= kept_q - {4'd0, result_dropped_q} - 5'd1;"),
    ("marker_keeps_late_drop", DRAIN, MARK_VALUE, "threshold_q[q] <= kept_q;"),
]


def hits(sources, name, file, original):
    count = (sources / file).read_text().count(original)
    if count != 1:
        return f"{name}: '{original.splitlines()[0].strip()}' found {count} times in {sources / file}, expected once"
    return ""


def bench_sources(copy, design, models):
    rtl = [copy / "rtl" / pathlib.Path(name).name for name in design["files"]]
    bench = [copy / "tb" / pathlib.Path(name).name for name in design["bench"]["files"]]
    return models + rtl + bench


def run_label(plusargs):
    return plusargs.replace("+test=", "").replace("+", "").replace(" ", ",")


# A run passes as the bench makefile decides: its last line ahead of the simulator's
# closing report is BENCH PASS and no line says BENCH FAIL.
def run_verdict(log):
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    failure = next((line.strip() for line in lines if "BENCH FAIL" in line), "")
    if failure:
        return "fail", failure
    if lines and lines[-1].strip() == "BENCH PASS":
        return "pass", ""
    return "fail", "no BENCH PASS at the end"


def run_once(binary, plusargs, args, folder):
    log_path = folder / (run_label(plusargs).replace("=", "_") + ".log")
    command = [str(binary)] + plusargs.split() + shlex.split(args.run_args)
    try:
        log = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=args.root,
                             timeout=args.timeout, stdin=subprocess.DEVNULL).stdout
        verdict, detail = run_verdict(log)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log = output + f"\nrun stopped after {args.timeout} s\n"
        verdict, detail = "fail", f"timed out after {args.timeout} s"
    log_path.write_text(log)
    return plusargs, verdict, detail


def build_and_run(name, args, design, runs, mutation=None):
    folder = args.work / name
    shutil.rmtree(folder, ignore_errors=True)
    copy = folder / "src"
    copy.mkdir(parents=True)
    shutil.copytree(args.sources_dir / "rtl", copy / "rtl")
    shutil.copytree(args.sources_dir / "tb", copy / "tb")
    if mutation:
        file, original, text = mutation
        source = (copy / file).read_text()
        (copy / file).write_text(source.replace(original, text, 1))

    # build
    top = design["bench"]["top"]
    command = shlex.split(args.build_cmd) + ["--top-module", top, f"-I{copy / 'tb'}", "--Mdir", str(folder / "obj")]
    command += [str(path) for path in bench_sources(copy, design, args.models)]
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.root)
    binary = folder / "obj" / f"V{top}"
    if built.returncode != 0 or not binary.exists():
        return None, f"build failed, see {folder / 'build.log'}"

    # runs, side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_once(binary, plusargs, args, folder), runs))

    # the model takes about 180 MB, so only the logs are kept
    shutil.rmtree(folder / "obj")
    return results, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources-dir", required=True, type=pathlib.Path,
                        help="copy holding rtl/ and the patched tb/")
    parser.add_argument("--design", required=True, type=pathlib.Path, help="the release's design file")
    parser.add_argument("--plusargs-file", required=True, type=pathlib.Path, help="the bench's runs, one a line")
    parser.add_argument("--models", nargs="+", required=True, type=pathlib.Path,
                        help="cell and bank models built ahead of the RTL")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--build-cmd", required=True, help="simulator build command, without top, folders or files")
    parser.add_argument("--run-args", default="", help="arguments added to every run")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--timeout", type=int, default=120, help="seconds per run")
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path.cwd(), help="folder the runs start in")
    args = parser.parse_args()

    args.sources_dir = args.sources_dir.resolve()
    args.work = args.work.resolve()
    args.models = [model.resolve() for model in args.models]
    design = json.loads(args.design.read_text())
    runs = [line.strip() for line in args.plusargs_file.read_text().splitlines() if line.strip()]
    if not runs:
        sys.exit(f"fix_mutants: no runs in {args.plusargs_file}")
    args.work.mkdir(parents=True, exist_ok=True)

    # every mutation must apply before anything is built
    problems = [problem for name, file, original, _ in MUTANTS if (problem := hits(args.sources_dir, name, file, original))]
    names = [name for name, *_ in MUTANTS]
    problems += [f"{name}: listed twice" for name in set(names) if names.count(name) > 1]
    if problems:
        print("\n".join(f"fix_mutants: {problem}" for problem in problems))
        return 1

    # the unchanged copy first: every run must pass on it
    begun = time.time()
    started = time.time()
    results, detail = build_and_run("unchanged", args, design, runs)
    failing = [(plusargs, why) for plusargs, verdict, why in results or [] if verdict != "pass"]
    if results is None or failing:
        print(f"fix_mutants: the unchanged sources do not pass: {detail}")
        for plusargs, why in failing:
            print(f"  {run_label(plusargs)}: {why}")
        return 1
    print(f"{'unchanged':26s} {'PASS':9s} {time.time() - started:6.1f} s  {len(runs)} runs", flush=True)

    rows = []
    for name, file, original, text in MUTANTS:
        started = time.time()
        results, detail = build_and_run(name, args, design, runs, (file, original, text))
        failing = [(plusargs, why) for plusargs, verdict, why in results or [] if verdict != "pass"]
        if results is None:
            result = "ERROR"
        elif failing:
            result = "CAUGHT"
            detail = failing[0][1]
        else:
            result = "SURVIVED"
        caught_by = " ".join(run_label(plusargs) for plusargs, _ in failing) or "-"
        row = f"{name:26s} {result:9s} {time.time() - started:6.1f} s  {caught_by}: {detail}"
        print(row, flush=True)
        rows.append((name, result, row))

    (args.work / "summary.txt").write_text("\n".join(row for _, _, row in rows) + "\n")
    survived = [name for name, result, _ in rows if result == "SURVIVED"]
    errors = [name for name, result, _ in rows if result == "ERROR"]
    print(f"fix_mutants: {len(rows) - len(survived) - len(errors)} of {len(rows)} caught"
          f" in {time.time() - begun:.0f} s"
          + (f", survived: {' '.join(survived)}" if survived else "")
          + (f", could not build: {' '.join(errors)}" if errors else ""))
    return 1 if survived or errors else 0


if __name__ == "__main__":
    sys.exit(main())
