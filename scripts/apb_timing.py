"""APB timing around the two resets, on the RTL (tests/apb_timing/tpp_apb_timing_tb.sv).

--bound is the specification's clk period bound (1.5 times the pclk period: 37.5 ns). At clk periods up to it every
case of every sweep must pass; above it, failures are counted and reported only. Six sweeps, each a set of
simulations in parallel:
  ratio    clk periods from 7.5 to 80 ns: a short rst_n pulse, then three reads one after another; a read that has
           no PREADY after 60 access cycles is a hang. No read may hang, and each ends with PSLVERR or returns
           CTRL's reset value.
  both     clk periods from 7.5 to 75 ns: rst_n and presetn fall together, and presetn rises from 52 ns before rst_n
           to 52 ns after it, with rst_n's rise at eight offsets from a pclk edge; three reads follow, the first set
           up at the first, second or third pclk edge after presetn rises. No read may hang, each ends with PSLVERR
           or returns CTRL's reset value, and the third is served.
  presetn  presetn pulses alone (0.3, 6.2 and 20 ns) through a read of the position table, CTRL or STATUS, or a
           write of CTRL or the table, falling at every --presetn-step from the access's setup phase to a pclk
           period after its undisturbed end; the master drops PSEL at the fall, and holds its other pins or moves
           PADDR at once, in turn. A read of FIT follows, set up at the first to fourth pclk edge after presetn rises,
           then reads of CTRL, CLUSTER, FIT and the table entry. The FIT read must return FIT, every register its
           value (a write that presetn cut may have taken effect; one that completed must have), and the RTL's
           assertion on the held request must not fire. Also reports each access's length in pclk cycles.
  release  rst_n rises at ten offsets from a pclk edge; a read set up at edges -6 to +6 from it, alone or right
           after another read. Setup at or before the last edge before the rise must give PSLVERR alone, setup at
           the third edge after it or later must be served, and the first and second edges may give either.
  held     rst_n low throughout: every read ends with PSLVERR, after one wait state alone or after an idle
           cycle, and after two right after another read.
  stop     pclk stops for 1 us between transfers, with no reset, a 2 ns rst_n pulse, or rst_n low until after
           the restart: no read hangs, a read with no reset returns the written value, and after a reset the
           last of three reads is served.
release, held and stop run at the rated clk period and at the bound. Every simulation must end with its DONE line and
every line must parse; otherwise the check fails. --patch runs the sweeps on a copy of the RTL with the patch applied
(a self-test), --parts on some of them. Writes OUT/report.txt and exits 1 on any failure.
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
PARTS = ("ratio", "both", "release", "held", "stop", "presetn")
KINDS = ("read_pos", "read_ctrl", "read_status", "write_ctrl", "write_pos")
WIDTHS_PS = (300, 6200, 20000)
FIT_VALUE = "00000116"
# what the registers must read after a case, and what else they may read when the cut access wrote them
AFTER = {"ctrl": "00000015", "cluster": "00030155", "fit": FIT_VALUE, "pos": "000034f8"}
WRITTEN = {"write_ctrl": ("ctrl", "0000002a"), "write_pos": ("pos", "00005a3c")}
ASSERTION = "APB request changed while the clk domain was taking it"

LINE = {
    "ratio": re.compile(r"^RATIO clk_ps=(\d+) phase=(\d+) width=([\d.]+) offset=([\d.]+) setup=(\d+): (.+)$"),
    "release": re.compile(r"^RELEASE clk_ps=(\d+) phase=(\d+) rise=([\d.]+) setup=(-?\d+) after_another=([01]): "
                          r"(\S+) waits=(\d+)$"),
    "held": re.compile(r"^HELD clk_ps=(\d+) phase=(\d+) (after_another|after_idle)=([01]): (\S+) waits=(\d+)$"),
    "stop": re.compile(r"^STOP clk_ps=(\d+) phase=(\d+) pulse=([012]) setup=(\d+): (\S+) \| (.+)$"),
    "both": re.compile(r"^BOTH clk_ps=(\d+) phase=(\d+) offset=(\d+) delta=(-?[\d.]+) setup=([012]): (.+)$"),
    "presetn": re.compile(r"^PRESETN clk_ps=(\d+) phase=(\d+) kind=(\w+) width=([\d.]+) offset=([\d.]+) "
                          r"setup=(\d) idle=(held|addr): (cut|done) first=(\S+) cycles=(\d+) \|((?: \w+=\S+)*)$"),
    "plain": re.compile(r"^PLAIN clk_ps=(\d+) phase=(\d+) kind=(\w+) (alone|after_another)=(\d+)$"),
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


def run(vvp, folder, mode, period, phase, extra=()):
    """One simulation; extra holds (plusarg, value) pairs."""
    log = os.path.join(folder, "_".join([mode, str(period), str(phase)] + [str(value) for _, value in extra]) + ".log")
    result = subprocess.run(["vvp", "-n", vvp, f"+mode={mode}", f"+clk_ps={period}", f"+phase={phase}"] +
                            [f"+{name}={value}" for name, value in extra],
                            capture_output=True, text=True, timeout=1800)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return mode, period, phase, extra, result.stdout.splitlines(), result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--bound", type=int, default=37500,
                        help="the largest clk period (ps) at which every sweep must pass")
    parser.add_argument("--ratio-periods", help="comma-separated clk periods (ps) for the ratio sweep")
    parser.add_argument("--both-periods", help="comma-separated clk periods (ps) for the both sweep")
    parser.add_argument("--presetn-periods", help="comma-separated clk periods (ps) for the presetn sweep")
    parser.add_argument("--presetn-step", type=int, default=1700,
                        help="the step (ps) of presetn's fall through an access in the presetn sweep")
    parser.add_argument("--presetn-phases", type=int, default=4,
                        help="clk phases against pclk at each period of the presetn sweep")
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
        both_periods = sorted({7500, 8500, 10000, 12000, 15000, 25000, 50000, 75000, arguments.bound})
    if arguments.presetn_periods:
        presetn_periods = sorted({int(value) for value in arguments.presetn_periods.split(",")})
    else:
        presetn_periods = sorted({7500, 12000, 25000, 55000, arguments.bound})
    runs = []
    if "ratio" in parts:
        for period in ratio_periods:
            runs += [("ratio", period, phase) for phase in phases(period, 8)]
    if "both" in parts:
        for period in both_periods:
            runs += [("both", period, phase, (("offset", offset),)) for phase in phases(period, 4)
                     for offset in offsets(8)]
    if "presetn" in parts:
        for period in presetn_periods:
            runs += [("presetn", period, phase, (("kind", kind), ("width", width), ("step", arguments.presetn_step)))
                     for kind in range(len(KINDS)) for width in WIDTHS_PS
                     for phase in phases(period, arguments.presetn_phases)]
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
        for mode, period, phase, extra, lines, text in pool.map(
                lambda job: run(vvp, os.path.join(out, "logs"), *job), runs):
            done = f"APB TIMING DONE mode={mode} clk_ps={period} phase={phase}"
            where = " ".join([f"{mode} clk_ps={period} phase={phase}"] + [f"{name}={value}" for name, value in extra])
            if done not in lines:
                failures.append(f"{where}: no DONE line: {text.strip()[-300:]}")
            # the RTL's assertion on the held request prints two lines; a presetn case counts those before it
            fired = 0
            after_error = False
            for line in lines:
                if line.startswith(("APB TIMING DONE", "VCD info")) or "$finish called" in line:
                    continue
                if mode == "presetn" and line.startswith("ERROR: ") and line.endswith(ASSERTION):
                    fired += 1
                    after_error = True
                    continue
                if after_error and re.match(r"^\s+Time: \d+\s+Scope: \S+$", line):
                    after_error = False
                    continue
                after_error = False
                if mode == "presetn" and LINE["plain"].match(line):
                    cases["plain"].append(LINE["plain"].match(line).groups())
                    continue
                match = LINE[mode].match(line)
                if not match:
                    failures.append(f"{where}: line not parsed: {line}")
                    continue
                cases[mode].append(match.groups() + ((fired,) if mode == "presetn" else ()))
                fired = 0
            if fired:
                failures.append(f"{where}: the assertion fired after the last case")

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
        both_bad = collections.Counter()
        for period, phase, offset, delta, setup, outcomes in cases["both"]:
            period = int(period)
            both_count[period] += 1
            results = outcomes.split()
            both_seen[period][outcomes] += 1
            if "hang" in results:
                both_hangs[period] += 1
            if "hang" in results or len(results) != 3 or results[-1] != "served" or \
                    any(result not in ("pslverr", "served") for result in results):
                both_bad[period] += 1
                if period <= arguments.bound:
                    failures.append(f"both clk_ps={period} phase={phase} offset={offset} delta={delta} "
                                    f"setup={setup}: {outcomes}")
        report.append(f"both: rst_n and presetn released from 52 ns apart in either order; three reads; "
                      f"bound {arguments.bound} ps")
        report.append(f"  {'clk ps':>7} {'cases':>6} {'hangs':>6} {'bad':>6}  outcomes")
        for period in both_periods:
            outcomes = "; ".join(f"{text} {number}" for text, number in sorted(both_seen[period].items()))
            report.append(f"  {period:>7} {both_count[period]:>6} {both_hangs[period]:>6} {both_bad[period]:>6}"
                          f"  {outcomes}")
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

    if "presetn" in parts:
        # each case: the FIT read right after the pulse returns FIT, and every register reads its value, or the cut
        # access's value for the register that it wrote, which a completed write must have given
        count = collections.Counter()
        bad = collections.defaultdict(collections.Counter)
        cut_count = collections.Counter()
        for period, phase, kind, width, offset, setup, idle, cut, first, cycles, rest, fired in cases["presetn"]:
            period = int(period)
            count[period] += 1
            cut_count[period] += cut == "cut"
            values = dict(item.split("=") for item in rest.split())
            faults = []
            if first != FIT_VALUE:
                faults.append("hang" if "hang" in (first, *values.values()) else "wrong first read")
            expected = dict(AFTER)
            allowed = {name: {value} for name, value in AFTER.items()}
            if kind in WRITTEN:
                name, value = WRITTEN[kind]
                allowed[name].add(value)
                if cut == "done":
                    allowed[name] = {value}
            if "hang" in values.values() or len(values) != len(expected):
                faults.append("hang")
            elif any(values[name] not in allowed[name] for name in expected):
                faults.append("register changed")
            if fired:
                faults.append("assertion")
            for fault in sorted(set(faults)):
                bad[period][fault] += 1
            if faults and period <= arguments.bound:
                failures.append(f"presetn clk_ps={period} phase={phase} kind={kind} width={width} offset={offset} "
                                f"setup={setup} idle={idle}: {cut} first={first} |{rest}" +
                                (" assertion" if fired else ""))
        report.append(f"presetn: presetn pulses of {', '.join(str(width / 1000) for width in WIDTHS_PS)} ns "
                      f"through {', '.join(KINDS)}, falling in {arguments.presetn_step} ps steps, "
                      f"{arguments.presetn_phases} clk phases; a read of FIT and of every register follows; "
                      f"bound {arguments.bound} ps")
        faults = ("wrong first read", "register changed", "assertion", "hang")
        report.append(f"  {'clk ps':>7} {'cases':>6} {'cut':>6} " + " ".join(f"{fault:>16}" for fault in faults))
        for period in presetn_periods:
            report.append(f"  {period:>7} {count[period]:>6} {cut_count[period]:>6} " +
                          " ".join(f"{bad[period][fault]:>16}" for fault in faults))
            if not count[period]:
                failures.append(f"presetn clk_ps={period}: no cases")
        failing = sorted(period for period in bad if bad[period])
        clean = [period for period in presetn_periods if count[period] and (not failing or period < failing[0])]
        report.append(f"  largest period below the first failure: {clean[-1] if clean else 'none'} ps; "
                      f"first period with a failure: {failing[0] if failing else 'none'} ps")
        # the length of an undisturbed access, from its setup edge to its completing edge, in pclk cycles
        length = collections.defaultdict(list)
        for period, phase, kind, when, cycles in cases["plain"]:
            length[(int(period), kind, when)].append(int(cycles))
        report.append("access length in pclk cycles, setup edge to completing edge (alone / right after another)")
        report.append(f"  {'clk ps':>7} " + " ".join(f"{kind:>13}" for kind in KINDS))
        for period in presetn_periods:
            cells = []
            for kind in KINDS:
                spans = []
                for when in ("alone", "after_another"):
                    values = length[(period, kind, when)]
                    if not values:
                        failures.append(f"presetn clk_ps={period} kind={kind}: no {when} length")
                        spans.append("?")
                    else:
                        spans.append(f"{min(values)}" if min(values) == max(values) else
                                     f"{min(values)}-{max(values)}")
                cells.append("/".join(spans))
            report.append(f"  {period:>7} " + " ".join(f"{cell:>13}" for cell in cells))

    total = sum(len(value) for key, value in cases.items() if key != "plain")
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
