#!/usr/bin/env python3
# Tag and version timing probe

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))
import tcu_ref  # noqa: E402

# The checker sweeps its last-writer table for 128 cycles after rst_n and holds ingest meanwhile
SWEEP_WAIT = 160

parser = argparse.ArgumentParser(description="Measure version and tag timing of one-record transactions on the RTL")
parser.add_argument("--out", default=os.path.join(ROOT, "build", "tagprobe"), help="work folder")
parser.add_argument("--gaps", default="0-23", help="FLIP_GAP values, for example 0-23 or 0,8,23")
parser.add_argument("--transactions", type=int, default=3000, help="one-record transactions for each FLIP_GAP")
parser.add_argument("--window-margin", type=int, default=256,
                    help="transactions left out at each end of the steady-state window")
parser.add_argument("--key-sets", type=int, default=8, help="key sets for each FLIP_GAP")
parser.add_argument("--latency", type=int, default=15, help="RTN_LATENCY")
parser.add_argument("--threads", type=int, default=2, help="Verilator build jobs and simulations at once")
parser.add_argument("--logs", action="store_true", help="read the simulation logs of an earlier run and simulate nothing")
arguments = parser.parse_args()

started = time.time()


def say(text):
    print(f"tag_probe: {text}", flush=True)


def elapsed():
    return f"{time.time() - started:.0f} s"


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def parse_gaps(text):
    gaps = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            gaps.extend(range(int(low), int(high) + 1))
        else:
            gaps.append(int(part))
    return gaps


gaps = parse_gaps(arguments.gaps)
if arguments.transactions < 2 * arguments.window_margin + 64:
    fail(f"{arguments.transactions} transactions leave no steady-state window after {arguments.window_margin} at each end")
cases_dir = os.path.join(arguments.out, "tests", "cases")
os.makedirs(cases_dir, exist_ok=True)

# Write one case per FLIP_GAP and key set with the reference model
# Each case draws its own keys, because the bank choice and the recency filter move the pick by a few cycles.
runs = [(gap, key_set) for gap in gaps for key_set in range(1, arguments.key_sets + 1)]
say(f"{'Drawing' if arguments.logs else 'Writing'} {len(runs)} cases of {arguments.transactions} one-record "
    f"transactions at RTN_LATENCY {arguments.latency}, {arguments.key_sets} key sets for each FLIP_GAP")
cases = {}
for gap, key_set in runs:
    case = tcu_ref.Case(f"tag_probe_gap{gap:02d}_keys{key_set}", gap * arguments.key_sets + key_set,
                        SWEEP_WAIT + 4 * arguments.transactions + 4000)
    case.axi_write(tcu_ref.REG_RTN_LATENCY, arguments.latency)
    case.axi_read(tcu_ref.REG_RTN_LATENCY, arguments.latency)
    case.axi_write(tcu_ref.REG_FLIP_GAP, gap)
    case.axi_read(tcu_ref.REG_FLIP_GAP, gap, 0xFFFF)
    case.script.append(("wait_cycles", SWEEP_WAIT))
    case.mark(f"one-record, FLIP_GAP {gap}")
    for _ in range(arguments.transactions):
        case.simple(1)
    case.wait_idle()
    case.rate(f"flip_gap_{gap}", arguments.window_margin, arguments.transactions - 1 - arguments.window_margin)
    case.finish()
    if not arguments.logs:
        tcu_ref.write_case(case, cases_dir)
    cases[gap, key_set] = case

# Build the bench with the probe harness as Verilator does for sign-off
binary = os.path.join(arguments.out, "obj", "tag_probe_sim")
if not arguments.logs:
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    # Take the clock gate cell's model from the four-state check
    sources = [os.path.join(ROOT, "tests", "xcheck", "ICGx1_ASAP7_75t_R.v")]
    sources += sorted(os.path.join(ROOT, "rtl", "macros", name) for name in os.listdir(os.path.join(ROOT, "rtl", "macros")))
    sources += [os.path.join(ROOT, path) for path in design["files"] + design["bench"]["files"]]
    sources.append(os.path.join(HERE, "tag_probe_harness.sv"))
    build = os.path.join(arguments.out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tag_probe_harness",
               "-Mdir", build, "-o", "tag_probe_sim"] + sources
    say(f"Building the bench with the probe harness ({arguments.threads} jobs)")
    with open(os.path.join(arguments.out, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Verilator build failed, see {arguments.out}/build.log")
    say(f"  built ({elapsed()})")


# Run one case with the trace on
def simulate(run):
    name = cases[run].name
    with open(os.path.join(arguments.out, f"{name}.log"), "w") as log:
        result = subprocess.run([binary, f"+test={name}", "+trace", "+period_ns=0.889"], cwd=arguments.out,
                                stdout=log, stderr=subprocess.STDOUT)
    return run, result.returncode


exit_codes = {}
if not arguments.logs:
    say(f"Simulating {len(runs)} cases, {arguments.threads} at a time")
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        for run, code in pool.map(simulate, runs):
            exit_codes[run] = code
            if run[1] == arguments.key_sets:
                say(f"  FLIP_GAP {run[0]:2d} simulated ({elapsed()})")

ACCEPT = re.compile(r"cycle (\d+): record (\d+) accepted$")
WRITE = re.compile(r"cycle (\d+):\s+WRITE group \d entry ([0-9a-f]+) ver (\d)")
VERSION = re.compile(r"cycle (\d+): version (\d)$")
TAG = re.compile(r"cycle (\d+): tag (\d+) (in flight|released)$")


# Pair each record with its write, version change, tag claim and tag release
def measure(run):
    case = cases[run]
    label = f"FLIP_GAP {run[0]}, key set {run[1]}"
    log_path = os.path.join(arguments.out, f"{case.name}.log")
    if not os.path.isfile(log_path):
        fail(f"{label}: no simulation log {log_path}")
    accepts = {}
    writes = {}
    flips = []
    claims = {tag: [] for tag in range(64)}
    releases = {tag: [] for tag in range(64)}
    passed = False
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = ACCEPT.match(line)
            if match:
                accepts[int(match.group(2))] = int(match.group(1))
                continue
            match = WRITE.match(line)
            if match:
                writes[int(match.group(2), 16)] = (int(match.group(1)), int(match.group(3)))
                continue
            match = VERSION.match(line)
            if match:
                flips.append((int(match.group(1)), int(match.group(2))))
                continue
            match = TAG.match(line)
            if match:
                table = claims if match.group(3) == "in flight" else releases
                table[int(match.group(2))].append(int(match.group(1)))
                continue
            if line == "BENCH PASS":
                passed = True
    if not passed or exit_codes.get(run, 0) != 0:
        fail(f"{label}: the bench did not pass, see {log_path}")

    # Each key is written once, and each tag is claimed and released once per transaction that carries it
    rows = []
    seen = {tag: 0 for tag in range(64)}
    for number, record in enumerate(case.records):
        if number not in accepts:
            fail(f"{label}: record {number} was never accepted")
        if record.key not in writes:
            fail(f"{label}: record {number} has no write on the ports")
        accept = accepts[number]
        write, ver = writes[record.key]
        change = next((cycle for cycle, version in flips if cycle > write and version == ver), None)
        if change is None:
            fail(f"{label}: record {number} written at cycle {write} never becomes visible")
        tag = record.tag
        occurrence = seen[tag]
        seen[tag] += 1
        if occurrence >= len(claims[tag]) or occurrence >= len(releases[tag]):
            fail(f"{label}: record {number} finds no claim or release of tag {tag}")
        claim = claims[tag][occurrence]
        release = releases[tag][occurrence]
        if not accept <= claim <= change <= release:
            fail(f"{label}: record {number} out of order: accepted {accept}, tag claimed {claim}, "
                 f"version change {change}, tag released {release}")
        rows.append((accept, write, change, claim, release))

    # Maxima and rates over the steady-state window
    first = arguments.window_margin
    last = arguments.transactions - 1 - arguments.window_margin
    window = rows[first:last + 1]
    start = window[0][1]
    finish = window[-1][1]
    committed = sum(1 for row in rows if start <= row[1] <= finish)
    intervals = [after[0] - before[0] for before, after in zip(flips, flips[1:])
                 if window[0][0] <= before[0] and after[0] <= window[-1][2]]
    if not intervals:
        fail(f"{label}: no two version changes in the window")
    return {
        "interval": (min(intervals), max(intervals)),
        "write": max(row[2] - row[1] for row in window),
        "accept": max(row[2] - row[0] for row in window),
        "tag": max(row[4] - row[0] for row in window),
        "claim": max(row[4] - row[3] for row in window),
        "release": (min(row[4] - row[2] for row in window), max(row[4] - row[2] for row in window)),
        "stalls": sum(after[0] - before[0] - 1 for before, after in zip(window, window[1:])),
        "accepted_rate": len(window) / (window[-1][0] - window[0][0] + 1),
        "committed_rate": committed / (finish - start + 1),
        "whole": (max(row[2] - row[1] for row in rows), max(row[2] - row[0] for row in rows),
                  max(row[4] - row[0] for row in rows)),
    }


say(f"Pairing records with writes, version changes and tag releases; steady-state window of transactions "
    f"{arguments.window_margin} to {arguments.transactions - 1 - arguments.window_margin}")
results = {run: measure(run) for run in runs}

# Print one row per FLIP_GAP, the worst over its key sets
say("Cycles are the bench's, maxima over the window and the key sets:")
say("  interval  cycles between version changes")
say("  write     write on the port to its version change")
say("  accept    record accepted to its version change")
say("  tag       record accepted to its tag's release")
say("  claim     tag claimed to its release")
say("  release   version change to the tag's release")
say("  stalls    cycles without an acceptance in the window, summed over the key sets")
say("  rates     accepted records and committed writes per cycle, lowest and highest key set")
print(f"{'FLIP_GAP':>8} {'interval':>9} {'write':>6} {'accept':>7} {'tag':>4} {'claim':>6} {'release':>8} "
      f"{'stalls':>7} {'accepted/cycle':>16} {'committed/cycle':>16}", flush=True)


def span(values, form):
    low, high = min(values), max(values)
    return form.format(low) if low == high else (form + "-" + form).format(low, high)


for gap in gaps:
    mine = [results[gap, key_set] for key_set in range(1, arguments.key_sets + 1)]
    interval = span([value for result in mine for value in result["interval"]], "{}")
    release = span([value for result in mine for value in result["release"]], "{}")
    accepted = span([result["accepted_rate"] for result in mine], "{:.4f}")
    committed = span([result["committed_rate"] for result in mine], "{:.4f}")
    print(f"{gap:8d} {interval:>9} {max(r['write'] for r in mine):6d} {max(r['accept'] for r in mine):7d} "
          f"{max(r['tag'] for r in mine):4d} {max(r['claim'] for r in mine):6d} {release:>8} "
          f"{sum(r['stalls'] for r in mine):7d} {accepted:>16} {committed:>16}", flush=True)

# Sum up over every case, and over whole runs with their start and drain
every = list(results.values())
say(f"All {len(every)} cases: write {max(r['write'] for r in every)}, accept {max(r['accept'] for r in every)}, "
    f"tag {max(r['tag'] for r in every)}, claim {max(r['claim'] for r in every)}, "
    f"{span([r['accepted_rate'] for r in every], '{:.4f}')} accepted and "
    f"{span([r['committed_rate'] for r in every], '{:.4f}')} committed per cycle")
say(f"Whole runs: write {max(r['whole'][0] for r in every)}, accept {max(r['whole'][1] for r in every)}, "
    f"tag {max(r['whole'][2] for r in every)}")
say(f"done ({elapsed()})")
