"""APB timing around the clk domain's reset, on the RTL (tests/apb_timing/tpp_apb_timing_tb.sv).

Four sweeps, each a set of simulations in parallel:
  ratio    clk periods from 7.5 to 20 ns: a short rst_n pulse, then three reads one after another; a read that has
           no PREADY after 60 access cycles is a hang. At periods up to --bound there must be none, and each read
           ends with PSLVERR or returns CTRL's reset value; above it the hangs are counted and reported only.
  release  rst_n rises at ten offsets from a pclk edge; a read set up at edges -6 to +6 from it, alone or right
           after another read. Setup at or before the last edge before the rise must give PSLVERR alone, setup at
           the third edge after it or later must be served, and the first and second edges may give either.
  held     rst_n low throughout: every read ends with PSLVERR, after one wait state alone or after an idle
           cycle, and after two right after another read.
  stop     pclk stops for 1 us between transfers, with no reset, a 2 ns rst_n pulse, or rst_n low until after
           the restart: no read hangs, a read with no reset returns the written value, and after a reset the
           last of three reads is served.
Every simulation must end with its DONE line and every case line must parse; otherwise the check fails.
Writes OUT/report.txt and exits 1 on any failure.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

BENCH = "tests/apb_timing/tpp_apb_timing_tb.sv"
RATED_CLK_PS = 7500

LINE = {
    "ratio": re.compile(r"^RATIO clk_ps=(\d+) phase=(\d+) width=([\d.]+) offset=([\d.]+) setup=(\d+): (.+)$"),
    "release": re.compile(r"^RELEASE clk_ps=(\d+) phase=(\d+) rise=([\d.]+) setup=(-?\d+) after_another=([01]): "
                          r"(\S+) waits=(\d+)$"),
    "held": re.compile(r"^HELD clk_ps=(\d+) phase=(\d+) (after_another|after_idle)=([01]): (\S+) waits=(\d+)$"),
    "stop": re.compile(r"^STOP clk_ps=(\d+) phase=(\d+) pulse=([012]) setup=(\d+): (\S+) \| (.+)$"),
}


def phases(period, count):
    # spread over the clk period, off the 1 ns grid of the bench's own events
    return [index * period // count + 37 for index in range(count)]


def run(vvp, folder, mode, period, phase):
    log = os.path.join(folder, f"{mode}_{period}_{phase}.log")
    result = subprocess.run(["vvp", "-n", vvp, f"+mode={mode}", f"+clk_ps={period}", f"+phase={phase}"],
                            capture_output=True, text=True, timeout=600)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return mode, period, phase, result.stdout.splitlines(), result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--bound", type=int, default=12000, help="the largest clk period (ps) that must not hang")
    parser.add_argument("--ratio-periods", help="comma-separated clk periods (ps) for the ratio sweep")
    parser.add_argument("--only-ratio", action="store_true", help="the ratio sweep alone")
    arguments = parser.parse_args()

    out = arguments.out
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    subprocess.run([sys.executable, "scripts/four_state.py", "--design", arguments.design, "--bench", BENCH,
                    "--out", out], check=True, stdout=subprocess.DEVNULL)
    vvp = os.path.join(out, "apb_timing.vvp")
    subprocess.run(["iverilog", "-g2012", "-Wno-timescale", "-s", "tpp_apb_timing_tb", "-o", vvp, "-c",
                    os.path.join(out, "files.f")], check=True)

    if arguments.ratio_periods:
        ratio_periods = sorted({int(value) for value in arguments.ratio_periods.split(",")})
        fine = set(ratio_periods)
    else:
        coarse = list(range(7500, 20001, 500))
        fine = set(range(12100, 13000, 100))
        ratio_periods = sorted(set(coarse) | fine)
    runs = []
    for period in ratio_periods:
        runs += [("ratio", period, phase) for phase in phases(period, 16 if period in fine else 8)]
    if not arguments.only_ratio:
        for period in (RATED_CLK_PS, arguments.bound):
            runs += [("release", period, phase) for phase in phases(period, 8)]
            runs += [("held", period, phase) for phase in phases(period, 4)]
            runs += [("stop", period, phase) for phase in phases(period, 4)]

    failures = []
    cases = collections.defaultdict(list)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for mode, period, phase, lines, text in pool.map(lambda job: run(vvp, os.path.join(out, "logs"), *job),
                                                          runs):
            done = f"APB TIMING DONE mode={mode} clk_ps={period} phase={phase}"
            if done not in lines:
                failures.append(f"{mode} clk_ps={period} phase={phase}: no DONE line: {text.strip()[-300:]}")
            for line in lines:
                if line.startswith(("APB TIMING DONE", "VCD info")) or "$finish called" in line:
                    continue
                match = LINE[mode].match(line)
                if not match:
                    failures.append(f"{mode} clk_ps={period} phase={phase}: line not parsed: {line}")
                    continue
                cases[mode].append(match.groups())

    report = []

    # ratio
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

    if not arguments.only_ratio:
        # release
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

        # held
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

        # stop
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
    parts = collections.Counter(failure.split()[0] for failure in failures)
    if parts:
        report.append("  failures by part: " + ", ".join(f"{part} {parts[part]}" for part in sorted(parts)))
    report += [f"  FAIL {failure}" for failure in failures[:40]]
    report.append("APB TIMING PASS" if not failures else "APB TIMING FAIL")
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


main()
