#!/usr/bin/env python3
"""Mutants of the lines that release 1.4 changes in the RTL, each of which the 64-row bench must fail."""

import argparse
import concurrent.futures
import json
import pathlib
import shlex
import shutil
import subprocess
import sys
import time

ADDRGEN = "rtl/acb_addrgen.sv"
CSR = "rtl/acb_csr.sv"
FORWARD = "rtl/acb_forward.sv"
DRAIN = "rtl/acb_drain.sv"
BANK = "rtl/acb_bank.sv"

ROW_SUM = "assign row_stepped = row + stride0;"
START1_SUM = "assign start1_stepped = start1_now + stride1;"
START2_SUM = "assign start2_stepped = start2_now + stride2;"
ROWS_READ = "WORD_ROWS:         read_value[15:0] = 16'(ROWS);"
WRITE_DECODE = "assign write_mapped = (write_word <= WORD_ROWS) & (write_word != 10'd7);"
BANK_PORTS = """    fakeregfile_64x64 u_bank (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_row),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_row),"""


def row_compare(older):
    return f"({older}_row_q == s3_row_q)", f"({older}_row_q[ROW_W-2:0] == s3_row_q[ROW_W-2:0])"


# name, file, original text, mutated text
MUTANTS = [
    # row sum and its wrap at 64
    ("row_wraps_at_63", ADDRGEN, ROW_SUM,
     "assign row_stepped = ROW_W'((7'(row) + 7'(stride0)) % 7'd63);"),
    ("row_stops_at_63", ADDRGEN, ROW_SUM,
     "assign row_stepped = (7'(row) + 7'(stride0) > 7'd63) ? 6'd63 : row + stride0;"),
    ("base_7_bit_fields", ADDRGEN, "assign base_now = base[ROW_W*group +: ROW_W];",
     "assign base_now = base[7*group +: ROW_W];"),

    # level-1 and level-2 start rows
    ("start1_carry_kept", ADDRGEN, START1_SUM,
     "assign start1_stepped = ROW_W'(7'(start1_now) + 7'(stride1) + ((7'(start1_now) + 7'(stride1)) >> ROW_W));"),
    ("start1_stride_5_bits", ADDRGEN, START1_SUM,
     "assign start1_stepped = start1_now + ROW_W'(stride1[ROW_W-2:0]);"),
    ("start2_carry_kept", ADDRGEN, START2_SUM,
     "assign start2_stepped = ROW_W'(7'(start2_now) + 7'(stride2) + ((7'(start2_now) + 7'(stride2)) >> ROW_W));"),
    ("start2_stops_at_63", ADDRGEN, START2_SUM,
     "assign start2_stepped = (7'(start2_now) + 7'(stride2) > 7'd63) ? 6'd63 : start2_now + stride2;"),

    # stride and base storage in the CSR block
    ("csr_7_bit_rows", CSR, "parameter int ROW_W = $clog2(ROWS)", "parameter int ROW_W = $clog2(ROWS) + 1"),
    ("data_slot_short", CSR, "write_data <= axil_wdata[24+ROW_W-1:0];", "write_data <= axil_wdata[24+ROW_W-2:0];"),
    ("stride_stores_5_bits", CSR, "stride_value <= write_data[8*b +: ROW_W];",
     "stride_value <= ROW_W'(write_data[8*b +: ROW_W-1]);"),
    ("base_stores_5_bits", CSR, " value <= write_data[8*b +: ROW_W];",
     " value <= ROW_W'(write_data[8*b +: ROW_W-1]);"),

    # stride and base read-back
    ("stride_reads_bit6", CSR, "read_value[8*b +: ROW_W] = loop_stride[b];",
     "read_value[8*b +: ROW_W+1] = {loop_stride[b][ROW_W-1], loop_stride[b]};"),
    ("stride_reads_5_bits", CSR, "read_value[8*b +: ROW_W] = loop_stride[b];",
     "read_value[8*b +: ROW_W-1] = loop_stride[b][ROW_W-2:0];"),
    ("base_reads_bit6", CSR, "read_value[8*b +: ROW_W] = cfg_base[ROW_W*b +: ROW_W];",
     "read_value[8*b +: ROW_W+1] = cfg_base[ROW_W*b +: ROW_W+1];"),

    # ROWS register
    ("rows_reads_128", CSR, ROWS_READ, "WORD_ROWS:         read_value[15:0] = 16'(2 * ROWS);"),
    ("rows_reads_63", CSR, ROWS_READ, "WORD_ROWS:         read_value[15:0] = 16'(ROWS - 1);"),
    ("rows_at_038", CSR, "WORD_ROWS         = 10'd13;", "WORD_ROWS         = 10'd14;"),
    ("rows_read_decerr", CSR, ROWS_READ,
     "WORD_ROWS:         begin read_value[15:0] = 16'(ROWS); read_mapped = 1'b0; end"),
    ("rows_write_decerr", CSR, WRITE_DECODE,
     "assign write_mapped = (write_word <= WORD_BASE) & (write_word != 10'd7);"),
    ("rows_write_stores", CSR, ROWS_READ,
     "WORD_ROWS:         read_value[15:0] = (write_word == WORD_ROWS && write_strobes[0])"
     " ? 16'(write_data[7:0]) : 16'(ROWS);"),
    ("rows_write_clears_drops", CSR, "assign write_drop_count = write_word == WORD_DROP_COUNT;",
     "assign write_drop_count = (write_word == WORD_DROP_COUNT) | (write_word == WORD_ROWS);"),

    # ID and the offset above ROWS
    ("id_acb002", CSR, "{24'hacb004, 8'(LANES)}", "{24'hacb002, 8'(LANES)}"),
    ("writes_038_okay", CSR, WRITE_DECODE,
     "assign write_mapped = (write_word <= WORD_ROWS + 10'd1) & (write_word != 10'd7);"),
    ("reads_038_as_rows", CSR, ROWS_READ, "WORD_ROWS, 10'd14: read_value[15:0] = 16'(ROWS);"),

    # forwarding row compares
    ("hit_s5_5_bits", FORWARD, *row_compare("s4")),
    ("hit_s6_5_bits", FORWARD, *row_compare("s5")),
    ("hit_s7_5_bits", FORWARD, *row_compare("s6")),

    # drain row tags
    ("drain_row_bit5_dropped", DRAIN, "assign drain_row   = out_tag_q[ROW_W-1:0];",
     "assign drain_row   = {1'b0, out_tag_q[ROW_W-2:0]};"),
    ("drain_row_bits_swapped", DRAIN, "assign drain_row   = out_tag_q[ROW_W-1:0];",
     "assign drain_row   = {out_tag_q[ROW_W-2], out_tag_q[ROW_W-1], out_tag_q[ROW_W-3:0]};"),
    ("queued_tag_bit5_dropped", DRAIN, "tag_q <= {d2_group_q, d2_row_q};",
     "tag_q <= {d2_group_q, 1'b0, d2_row_q[ROW_W-2:0]};"),
    ("head_tag_mask_short", DRAIN, "({(ROW_W+2){read_slot_q[0]}} & entry_tag[0])",
     "({(ROW_W+1){read_slot_q[0]}} & entry_tag[0])"),

    # bank addresses
    ("bank_read_bit5_dropped", BANK, BANK_PORTS,
     BANK_PORTS.replace(".raddr_in  (read_row)", ".raddr_in  ({1'b0, read_row[ROW_W-2:0]})")),
    ("bank_write_bits_swapped", BANK, BANK_PORTS,
     BANK_PORTS.replace(".waddr_in  (write_row)",
                        ".waddr_in  ({write_row[ROW_W-1:2], write_row[0], write_row[1]})")),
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


# A run passes as r64-bench decides: its last line ahead of the simulator's closing
# report is BENCH PASS and no line says BENCH FAIL.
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
    command = shlex.split(args.verilator_cmd) + ["--top-module", top, f"-I{copy / 'tb'}", "--Mdir", str(folder / "obj")]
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
    parser.add_argument("--sources-dir", required=True, type=pathlib.Path, help="composed copy holding rtl/ and tb/")
    parser.add_argument("--design", required=True, type=pathlib.Path, help="the derivative's design file")
    parser.add_argument("--plusargs-file", required=True, type=pathlib.Path, help="the bench's runs, one a line")
    parser.add_argument("--models", nargs="+", required=True, type=pathlib.Path,
                        help="cell and bank models built ahead of the RTL")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--verilator-cmd", required=True)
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
        sys.exit(f"r64_mutants: no runs in {args.plusargs_file}")
    args.work.mkdir(parents=True, exist_ok=True)

    # every mutation must apply before anything is built
    problems = [problem for name, file, original, _ in MUTANTS if (problem := hits(args.sources_dir, name, file, original))]
    names = [name for name, *_ in MUTANTS]
    problems += [f"{name}: listed twice" for name in set(names) if names.count(name) > 1]
    if problems:
        print("\n".join(f"r64_mutants: {problem}" for problem in problems))
        return 1

    # the unchanged copy first: every run must pass on it
    begun = time.time()
    started = time.time()
    results, detail = build_and_run("unchanged", args, design, runs)
    failing = [(plusargs, why) for plusargs, verdict, why in results or [] if verdict != "pass"]
    if results is None or failing:
        print(f"r64_mutants: the unchanged sources do not pass: {detail}")
        for plusargs, why in failing:
            print(f"  {run_label(plusargs)}: {why}")
        return 1
    print(f"{'unchanged':24s} {'PASS':9s} {time.time() - started:6.1f} s  {len(runs)} runs", flush=True)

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
        row = f"{name:24s} {result:9s} {time.time() - started:6.1f} s  {caught_by}: {detail}"
        print(row, flush=True)
        rows.append((name, result, row))

    (args.work / "summary.txt").write_text("\n".join(row for _, _, row in rows) + "\n")
    survived = [name for name, result, _ in rows if result == "SURVIVED"]
    errors = [name for name, result, _ in rows if result == "ERROR"]
    print(f"r64_mutants: {len(rows) - len(survived) - len(errors)} of {len(rows)} caught"
          f" in {time.time() - begun:.0f} s"
          + (f", survived: {' '.join(survived)}" if survived else "")
          + (f", could not build: {' '.join(errors)}" if errors else ""))
    return 1 if survived or errors else 0


if __name__ == "__main__":
    sys.exit(main())
