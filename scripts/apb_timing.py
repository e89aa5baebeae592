"""APB timing around the clk domain's reset, on the RTL (tests/apb_timing/tpp_apb_timing_tb.sv).

Five sweeps, each a set of simulations in parallel:
  ratio    clk periods from 7.5 to 80 ns: a short rst_n pulse, then three reads one after another; a read that has
           no PREADY after 60 access cycles is a hang. At periods up to --bound there must be none, and each read
           ends with PSLVERR or returns CTRL's reset value; above it the hangs are counted and reported only.
  both     clk periods from 7.5 ns to --bound: rst_n and presetn fall together, and presetn rises from 52 ns before
           rst_n to 52 ns after it, with rst_n's rise at eight offsets from a pclk edge; three reads follow, the
           first set up at the first, second or third pclk edge after presetn rises. No read may hang, each ends
           with PSLVERR or returns CTRL's reset value, and the third is served.
  release  rst_n rises at ten offsets from a pclk edge; a read set up at edges -6 to +6 from it, alone or right
           after another read. Setup at or before the last edge before the rise must give PSLVERR alone, setup at
           the third edge after it or later must be served, and the first and second edges may give either.
  held     rst_n low throughout: every read ends with PSLVERR, after one wait state alone or after an idle
           cycle, and after two right after another read.
  stop     pclk stops for 1 us between transfers, with no reset, a 2 ns rst_n pulse, or rst_n low until after
           the restart: no read hangs, a read with no reset returns the written value, and after a reset the
           last of three reads is served.
Every simulation must end with its DONE line and every case line must parse; otherwise the check fails.
--patch runs the sweeps on a copy of the RTL with the patch applied (the self-test), --parts on some of them.
Writes OUT/report.txt and exits 1 on any failure.
"""

import argparse
import collections
import concurrent.futures
import os
import json
import re
import shutil
import subprocess
import sys

BENCH = "tests/apb_timing/tpp_apb_timing_tb.sv"
RATED_CLK_PS = 7500
PCLK_PS = 25000
PARTS = ("ratio", "both", "release", "held", "stop")

LINE = {
    "ratio": re.compile(r"^RATIO clk_ps=(\d+) phase=(\d+) width=([\d.]+) offset=([\d.]+) setup=(\d+): (.+)$"),
    "release": re.compile(r"^RELEASE clk_ps=(\d+) phase=(\d+) rise=([\d.]+) setup=(-?\d+) after_another=([01]): "
                          r"(\S+) waits=(\d+)$"),
    "held": re.compile(r"^HELD clk_ps=(\d+) phase=(\d+) (after_another|after_idle)=([01]): (\S+) waits=(\d+)$"),
    "stop": re.compile(r"^STOP clk_ps=(\d+) phase=(\d+) pulse=([012]) setup=(\d+): (\S+) \| (.+)$"),
    "both": re.compile(r"^BOTH clk_ps=(\d+) phase=(\d+) offset=(\d+) delta=(-?[\d.]+) setup=([012]): (.+)$"),
}


def phases(period, count):
    # spread over the clk period, off the 1 ns grid of the bench's own events
    return [index * period // count + 37 for index in range(count)]


def offsets(count):
    # rst_n's rise after a pclk edge, spread over the pclk period
    return [index * PCLK_PS // count + 137 for index in range(count)]


def patched(design_path, patch, out):
    """A copy of the RTL with the patch applied; returns the design.json that names it."""
    design = json.load(open(design_path))
    root = os.path.dirname(os.path.abspath(design_path))
    src = os.path.join(out, "src")
    shutil.rmtree(src, ignore_errors=True)
    for name in design["files"]:
        os.makedirs(os.path.dirname(os.path.join(src, name)), exist_ok=True)
        shutil.copy(os.path.join(root, name), os.path.join(src, name))
    subprocess.run(["patch", "-s", "-p1", "-d", src, "-i", os.path.abspath(patch)], check=True)
    design["files"] = [os.path.join(os.path.abspath(src), name) for name in design["files"]]
    copy = os.path.join(out, "design.json")
    json.dump(design, open(copy, "w"), indent=2)
    print(f"patch {patch} applied to a copy of the RTL")
    return copy


def run(vvp, folder, mode, period, phase, offset=None):
    extra = [] if offset is None else [f"+offset={offset}"]
    log = os.path.join(folder, f"{mode}_{period}_{phase}{'' if offset is None else f'_{offset}'}.log")
    result = subprocess.run(["vvp", "-n", vvp, f"+mode={mode}", f"+clk_ps={period}", f"+phase={phase}"] + extra,
                            capture_output=True, text=True, timeout=900)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return mode, period, phase, offset, result.stdout.splitlines(), result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--bound", type=int, default=75000, help="the largest clk period (ps) that must not hang")
    parser.add_argument("--ratio-periods", help="comma-separated clk periods (ps) for the ratio sweep")
    parser.add_argument("--both-periods", help="comma-separated clk periods (ps) for the both sweep")
    parser.add_argument("--parts", default=",".join(PARTS), help="comma-separated sweeps to run")
    parser.add_argument("--patch", help="a patch to apply to a copy of the RTL")
    arguments = parser.parse_args()
    parts = arguments.parts.split(",")
    for part in parts:
        if part not in PARTS:
            sys.exit(f"apb_timing: unknown part {part}")

    out = arguments.out
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    design = patched(arguments.design, arguments.patch, out) if arguments.patch else arguments.design
    subprocess.run([sys.executable, "scripts/four_state.py", "--design", design, "--bench", BENCH,
                    "--out", out], check=True, stdout=subprocess.DEVNULL)
    vvp = os.path.join(out, "apb_timing.vvp")
    subprocess.run(["iverilog", "-g2012", "-Wno-timescale", "-s", "tpp_apb_timing_tb", "-o", vvp, "-c",
                    os.path.join(out, "files.f")], check=True)

    if arguments.ratio_periods:
        ratio_periods = sorted({int(value) for value in arguments.ratio_periods.split(",")})
    else:
        ratio_periods = list(range(7500, 80001, 2500))
    if arguments.both_periods:
        both_periods = sorted({int(value) for value in arguments.both_periods.split(",")})
    else:
        both_periods = sorted({7500, 8500, 10000, 12000, 15000, 25000, 50000, arguments.bound})
    runs = []
    if "ratio" in parts:
        for period in ratio_periods:
            runs += [("ratio", period, phase) for phase in phases(period, 8)]
    if "both" in parts:
        for period in both_periods:
            runs += [("both", period, phase, offset) for phase in phases(period, 4) for offset in offsets(8)]
    for period in (RATED_CLK_PS, arguments.bound):
        if "release" in parts:
            runs += [("release", period, phase) for phase in phases(period, 8)]
        if "held" in parts:
            runs += [("held", period, phase) for phase in phases(period, 4)]
        if "stop" in parts:
            runs += [("stop", period, phase) for phase in phases(period, 4)]

    failures = []
    cases = collections.defaultdict(list)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for mode, period, phase, offset, lines, text in pool.map(
                lambda job: run(vvp, os.path.join(out, "logs"), *job), runs):
            done = f"APB TIMING DONE mode={mode} clk_ps={period} phase={phase}"
            where = f"{mode} clk_ps={period} phase={phase}" + ("" if offset is None else f" offset={offset}")
            if done not in lines:
                failures.append(f"{where}: no DONE line: {text.strip()[-300:]}")
            for line in lines:
                if line.startswith(("APB TIMING DONE", "VCD info")) or "$finish called" in line:
                    continue
                match = LINE[mode].match(line)
                if not match:
                    failures.append(f"{where}: line not parsed: {line}")
                    continue
                cases[mode].append(match.groups())

    report = []

    if "ratio" in parts:
        hangs = collections.Counter()
        count = collections.Counter()
        for period, phase, width, offset, setup, outcomes in cases["ratio"]:
            period = int(period)
            count[period] += 1
            results = outcomes.split()
            if "hang" in results:
                hangs[period] += 1
                if period <= arguments.bound:
                    failures.append(f"ratio clk_ps={period} phase={phase} width={width} offset={offset} "
                                    f"setup={setup}: {outcomes}")
            elif period <= arguments.bound and any(result not in ("pslverr", "served") for result in results):
                failures.append(f"ratio clk_ps={period} phase={phase} width={width} offset={offset} setup={setup}: "
                                f"{outcomes}")
        report.append(f"ratio: short rst_n pulses, then three reads; bound {arguments.bound} ps")
        report.append(f"  {'clk ps':>7} {'cases':>6} {'hangs':>6}")
        for period in ratio_periods:
            report.append(f"  {period:>7} {count[period]:>6} {hangs[period]:>6}")
        hung_periods = sorted(period for period in hangs)
        first_hang = hung_periods[0] if hung_periods else None
        clean = [period for period in ratio_periods if count[period] and not hangs[period]
                 and (first_hang is None or period < first_hang)]
        report.append(f"  largest period below the first hang: {clean[-1] if clean else 'none'} ps; "
                      f"first period with a hang: {first_hang if first_hang else 'none'} ps")
        for period in ratio_periods:
            if not count[period]:
                failures.append(f"ratio clk_ps={period}: no cases")

    if "both" in parts:
        both_hangs = collections.Counter()
        both_count = collections.Counter()
        both_seen = collections.defaultdict(collections.Counter)
        for period, phase, offset, delta, setup, outcomes in cases["both"]:
            period = int(period)
            both_count[period] += 1
            results = outcomes.split()
            both_seen[period][outcomes] += 1
            if "hang" in results:
                both_hangs[period] += 1
            if "hang" in results or len(results) != 3 or results[-1] != "served" or \
                    any(result not in ("pslverr", "served") for result in results):
                failures.append(f"both clk_ps={period} phase={phase} offset={offset} delta={delta} setup={setup}: "
                                f"{outcomes}")
        report.append("both: rst_n and presetn released from 52 ns apart in either order; three reads")
        report.append(f"  {'clk ps':>7} {'cases':>6} {'hangs':>6}  outcomes")
        for period in both_periods:
            outcomes = "; ".join(f"{text} {number}" for text, number in sorted(both_seen[period].items()))
            report.append(f"  {period:>7} {both_count[period]:>6} {both_hangs[period]:>6}  {outcomes}")
            if not both_count[period]:
                failures.append(f"both clk_ps={period}: no cases")

    if "release" in parts:
        seen = collections.defaultdict(set)
        waits = collections.defaultdict(set)
        for period, phase, rise, setup, after, outcome, wait in cases["release"]:
            seen[(int(period), int(after), int(setup))].add(outcome)
            waits[(int(period), int(after), int(setup), outcome)].add(int(wait))
            setup = int(setup)
            if outcome not in ("pslverr", "served") or (setup <= 0 and outcome != "pslverr") or \
                    (setup >= 3 and outcome != "served"):
                failures.append(f"release clk_ps={period} phase={phase} rise={rise} setup={setup} "
                                f"after_another={after}: {outcome}")
        report.append("release: setup edge of a read against the rise of rst_n (0: last edge before it)")
        for period in (RATED_CLK_PS, arguments.bound):
            for after in (0, 1):
                row = []
                for setup in range(-6, 13):
                    if (period, after, setup) in seen:
                        row.append(f"{setup}:{'/'.join(sorted(seen[(period, after, setup)]))}")
                label = "right after another read" if after else "alone"
                report.append(f"  clk {period} ps, {label}: {' '.join(row)}")
                if not row:
                    failures.append(f"release clk_ps={period} after_another={after}: no cases")

    if "held" in parts:
        held = collections.defaultdict(set)
        for period, phase, kind, flag, outcome, wait in cases["held"]:
            label = "right after another read" if kind == "after_another" else "after one idle cycle"
            if kind == "after_another" and flag == "0":
                label = "alone"
            held[(int(period), label)].add(f"{outcome} after {wait} wait states")
            expected = 2 if label == "right after another read" else 1
            if outcome != "pslverr" or int(wait) != expected:
                failures.append(f"held clk_ps={period} phase={phase} {label}: {outcome} waits={wait}")
        report.append("held: rst_n low throughout")
        for (period, label), outcomes in sorted(held.items()):
            report.append(f"  clk {period} ps, {label}: {', '.join(sorted(outcomes))}")
        if not held:
            failures.append("held: no cases")

    if "stop" in parts:
        stop = collections.defaultdict(set)
        for period, phase, pulse, setup, before, after in cases["stop"]:
            results = after.split()
            stop[(int(period), int(pulse))].add(after)
            bad = "hang" in results or before != "read_21" or len(results) != 3
            if pulse == "0":
                bad = bad or any(result != "read_21" for result in results)
            else:
                bad = bad or any(result not in ("pslverr", "served") for result in results) or results[-1] != "served"
            if bad:
                failures.append(f"stop clk_ps={period} phase={phase} pulse={pulse} setup={setup}: {before} | {after}")
        report.append("stop: pclk stopped for 1 us between transfers; three reads after the restart")
        names = {0: "no reset", 1: "2 ns rst_n pulse", 2: "rst_n low past the restart"}
        for (period, pulse), outcomes in sorted(stop.items()):
            report.append(f"  clk {period} ps, {names[pulse]}: {'; '.join(sorted(outcomes))}")
        if not stop:
            failures.append("stop: no cases")

    total = sum(len(value) for value in cases.values())
    report.append(f"apb timing: {len(runs)} simulations, {total} cases, {len(failures)} failures")
    by_part = collections.Counter(failure.split()[0] for failure in failures)
    if by_part:
        report.append("  failures by part: " + ", ".join(f"{part} {by_part[part]}" for part in sorted(by_part)))
    report += [f"  FAIL {failure}" for failure in failures[:40]]
    report.append("APB TIMING PASS" if not failures else "APB TIMING FAIL")
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


main()
