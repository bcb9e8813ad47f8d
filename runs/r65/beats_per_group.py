#!/usr/bin/env python3
"""Beats per gyro group at one pixel a cycle"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import rsc_model as model  # noqa: E402

HEIGHT = 64
FRAMES = 2
RATES = (24, -16, 40)
FULL_RATE = 0.999
OVERHEAD = 88
THROUGHPUT_ERROR = re.compile(r"throughput [0-9.]+ pixels per cycle is below 0\.999")


# Gyro streams

def group_deltas(row_time, beats):
    """Deltas of one group's beats, whose ends split its two row times evenly."""
    span = 2 * row_time
    ends = [(k * span + beats // 2) // beats for k in range(beats + 1)]
    return [b - a for a, b in zip(ends, ends[1:])]


def even_stream(row_time, beats, groups):
    """One beat up to the first frame's start, then `beats` to every group."""
    stream = [(*RATES, 2 * row_time)]
    for _ in range(groups):
        stream += [(*RATES, delta) for delta in group_deltas(row_time, beats)]
    stream.append((*RATES, 2 * row_time))
    return stream


# Cases

def build_case(name, width, height, row_time, frames, stream, entries, seed):
    case = gen_cases.Case(name, seed)
    case.entries = entries
    start = 2 * row_time
    for _ in range(frames):
        config = gen_cases.frame_config(width, height, start, row_time)
        case.config(config)
        case.frame(config, gen_cases.scene_image(case.rng, width, height))
        start += height * row_time
    case.gyro = stream
    return case


def rule_breaks(stream, row_time):
    return sum(1 for beat in stream if not model.within_beat_rule(beat[3], row_time))


def write_case(directory, case):
    model.ENTRIES = case.entries
    gen_cases.generate(case, os.path.join(directory, case.name))


# Simulation

def rtl_copy(entries, out):
    """RTL file list with rsc_top's ENTRIES set to `entries`."""
    files = make_value("RTL_FILES").split()
    top = os.path.join(ROOT, "rtl", "rsc_top.sv")
    text = open(top).read()
    pattern = re.compile(r"parameter int ENTRIES = (\d+)")
    built = pattern.findall(text)
    if len(built) != 1:
        raise SystemExit(f"rtl/rsc_top.sv: expected one ENTRIES parameter, found {len(built)}")
    if int(built[0]) == entries:
        return None
    folder = os.path.join(out, f"rtl_e{entries}")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in files:
        target = os.path.join(folder, os.path.basename(path))
        if os.path.basename(path) == "rsc_top.sv":
            with open(target, "w") as handle:
                handle.write(pattern.sub(f"parameter int ENTRIES = {entries}", text))
        else:
            shutil.copyfile(os.path.join(ROOT, path), target)
        copies.append(os.path.relpath(target, ROOT))
    return " ".join(copies)


def make_value(name):
    rule = f"r65-value:\n\t@echo '$({name})'\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "Makefile", "-f", "-", "r65-value"],
                            cwd=ROOT, input=rule, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"make could not give {name}: {result.stderr.strip()}")
    return result.stdout.strip()


def simulate(cases, name, rtl, log):
    command = ["make", "--no-print-directory", "-s", "-f", "Makefile", "-f", "runs/r65/sim.mk",
               "r65-run", "THREADS=1", f"R65_CASES={cases}", f"R65_CASE={name}", f"R65_LOG={log}"]
    if rtl:
        command.append(f"R65_RTL={rtl}")
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, time.time() - started


def read_log(log, frames, width, height):
    """FIGURE lines of a run, or the reason that the run does not count."""
    if not os.path.isfile(os.path.join(ROOT, log)):
        return None, "no log"
    text = open(os.path.join(ROOT, log)).read()
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    if "pixels_per_cycle" not in figures or "cycles" not in figures:
        return None, "no FIGURE line"
    errors = re.findall(r"^ERROR at .*?: (.*)$", text, re.M)
    others = [line for line in errors if not THROUGHPUT_ERROR.fullmatch(line)]
    if others:
        return None, others[0]
    last = re.findall(rf"frame {frames} done, {width} x {height}, (\d+) errors so far", text)
    if len(last) != 1 or last[0] != "0":
        return None, "last frame not checked whole"
    lines = text.rstrip().splitlines()
    if not errors:
        if lines[-1] != "BENCH PASS" or "ERROR" in text:
            return None, f"log ends in {lines[-1]!r}"
        if not re.search(rf"^workload: {frames * width * height} output beats checked", text, re.M):
            return None, "output beats not all checked"
        return (float(figures["pixels_per_cycle"]), int(figures["cycles"])), None

    # A run below full rate fails the bench with the throughput error alone
    expected = [f"workload: {len(errors)} errors", "BENCH FAIL"]
    if "BENCH FAIL" not in lines or lines[lines.index("BENCH FAIL") - 1:lines.index("BENCH FAIL") + 1] != expected:
        return None, "no BENCH FAIL after the throughput error"
    after = lines[lines.index("BENCH FAIL") + 1:]
    if len([line for line in after if line.startswith("ERROR")]) != 1 \
            or not any(line.endswith(f"workload failed with {len(errors)} errors") for line in after):
        return None, "unexpected lines after BENCH FAIL"
    return (float(figures["pixels_per_cycle"]), int(figures["cycles"])), None


# Runs

class Run:
    def __init__(self, label, entries, width, height, row_time, beats, stream, seed=1):
        self.label = label
        self.entries = entries
        self.width = width
        self.height = height
        self.row_time = row_time
        self.beats = beats
        self.stream = stream
        self.seed = seed
        self.name = f"{label}_w{width}_h{height}_rt{row_time}_b{beats}_s{seed}"
        self.figure = None
        self.cycles = None
        self.seconds = None


def sweep_runs(entries, widths, beat_range, row_times):
    runs = []
    for width in widths:
        for row_time in row_times(width):
            for beats in beat_range:
                groups = FRAMES * HEIGHT // 2 - 1
                stream = even_stream(row_time, beats, groups)
                runs.append(Run("even", entries, width, HEIGHT, row_time, beats, stream))
    return runs


def example_runs(entries, seeds):
    """The 128 x 88 frames with beats of 306 to 612 units, at several seeds."""
    runs = []
    row_time = 1529
    height = 88
    for seed in seeds:
        rng = random.Random(seed)
        until = (2 + FRAMES * height + 2) * row_time
        stream = gen_cases.walk(rng, until, 3000, 400, list(range(306, 613)))
        runs.append(Run("random", entries, 128, height, row_time, "306-612", stream, seed))
    return runs


def execute(run, out):
    cases = os.path.relpath(os.path.join(out, f"cases_e{run.entries}"), ROOT)
    log = os.path.relpath(os.path.join(out, "logs", f"e{run.entries}_{run.name}.log"), ROOT)
    status, run.seconds = simulate(cases, run.name, run.rtl, log)
    values, problem = read_log(log, FRAMES, run.width, run.height)
    if problem is None and status != 0 and values[0] >= FULL_RATE:
        problem = f"simulator exit {status} at full rate"
    if problem is None and status == 0 and values[0] < FULL_RATE:
        problem = "run passed below full rate"
    if problem:
        return f"{run.name} at ENTRIES {run.entries}: {problem}, log {log}"
    run.figure, run.cycles = values
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "r65"))
    parser.add_argument("--entries", type=int, nargs="+", default=[12, 16])
    parser.add_argument("--widths", type=int, nargs="*", default=[128, 144, 160, 192, 256])
    parser.add_argument("--beats", type=int, nargs=2, default=[1, 31], metavar=("FIRST", "LAST"))
    parser.add_argument("--other-row-times", action="store_true",
                        help="also run 128 at row_time 1529 and 192 at row_time 768")
    parser.add_argument("--examples", type=int, nargs="*", default=[1, 2, 3], metavar="SEED",
                        help="seeds of the 128 x 88 frames with random beats")
    parser.add_argument("--points", nargs="*", default=[], metavar="W:ROW_TIME:B",
                        help="single points beyond the sweep, at every ENTRIES given")
    parser.add_argument("--jobs", type=int, default=1,
                        help="simulations side by side; each takes two to three CPUs")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)

    # Write every case first
    runs = []
    beat_range = range(arguments.beats[0], arguments.beats[1] + 1)
    for entries in arguments.entries:
        runs += sweep_runs(entries, arguments.widths, beat_range, lambda width: [width])
        if arguments.other_row_times:
            runs += sweep_runs(entries, [128], beat_range, lambda width: [1529])
            runs += sweep_runs(entries, [192], beat_range, lambda width: [768])
        runs += example_runs(entries, arguments.examples)
        for point in arguments.points:
            width, row_time, beats = (int(value) for value in point.split(":"))
            runs += sweep_runs(entries, [width], [beats], lambda width: [row_time])
    print(f"r65: writing {len(runs)} cases into {os.path.relpath(out, ROOT)}", flush=True)
    for run in runs:
        breaks = rule_breaks(run.stream, run.row_time)
        if breaks:
            print(f"r65: {run.name}: {breaks} beats break 16 x delta > row_time", flush=True)
        case = build_case(run.name, run.width, run.height, run.row_time, FRAMES, run.stream,
                          run.entries, run.seed)
        write_case(os.path.join(out, f"cases_e{run.entries}"), case)

    # The bench takes rsc_top with its own ENTRIES, so other depths run on a
    # copy of the RTL whose default is changed.
    copies = {entries: rtl_copy(entries, out) for entries in arguments.entries}
    for run in runs:
        run.rtl = copies[run.entries]

    # Simulate
    failures = []
    started = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for index, (run, problem) in enumerate(zip(runs, pool.map(lambda run: execute(run, out), runs))):
            if problem:
                failures.append(problem)
                print(f"r65: [{index + 1}/{len(runs)}] FAILED {problem}", flush=True)
            else:
                print(f"r65: [{index + 1}/{len(runs)}] ENTRIES {run.entries} {run.name}: "
                      f"{run.figure:.6f} pixels a cycle, {run.cycles} cycles, {run.seconds:.1f} s",
                      flush=True)
    print(f"r65: {len(runs)} simulations in {time.time() - started:.0f} s", flush=True)

    # Tabulate
    table = os.path.join(out, "results.tsv")
    with open(table, "w") as handle:
        handle.write("entries\tlabel\twidth\theight\trow_time\tbeats\tseed\tpixels_per_cycle\tcycles\n")
        for run in runs:
            if run.figure is not None:
                handle.write(f"{run.entries}\t{run.label}\t{run.width}\t{run.height}\t{run.row_time}\t"
                             f"{run.beats}\t{run.seed}\t{run.figure:.6f}\t{run.cycles}\n")
    print(f"r65: results in {os.path.relpath(table, ROOT)}", flush=True)

    # Largest B at full rate, against B <= (W - OVERHEAD) / 6
    for entries in arguments.entries:
        keys = sorted({(run.width, run.row_time) for run in runs
                       if run.entries == entries and run.label == "even"})
        for width, row_time in keys:
            points = sorted((run.beats, run.figure, run.cycles) for run in runs
                            if run.entries == entries and run.label == "even"
                            and run.width == width and run.row_time == row_time
                            and run.figure is not None)
            if not points:
                continue
            limit = (width - OVERHEAD) // 6
            wrong = [beats for beats, figure, _ in points if (figure >= FULL_RATE) != (beats <= limit)]
            full = [beats for beats, figure, _ in points if figure >= FULL_RATE]
            largest = max(full) if full else None
            after = next((f"{figure:.6f} ({cycles} cycles)" for beats, figure, cycles in points
                          if largest is not None and beats == largest + 1), "not run")
            print(f"r65: ENTRIES {entries}, W {width}, row_time {row_time}: B {points[0][0]} to "
                  f"{points[-1][0]}, largest at full rate {largest}, B + 1 gives {after}; "
                  + (f"(W - {OVERHEAD}) / 6 = {limit} agrees" if not wrong
                     else f"(W - {OVERHEAD}) / 6 = {limit} disagrees at B = {wrong}"), flush=True)

    if failures:
        print(f"r65: FAIL, {len(failures)} runs did not count:", flush=True)
        for problem in failures:
            print(f"r65:   {problem}", flush=True)
        sys.exit(1)
    print("r65: every run checked its output against the model", flush=True)


if __name__ == "__main__":
    main()
