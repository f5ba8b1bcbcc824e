# Shared steps of the project's own checks

import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"
RESULTS = ROOT / "build" / "clover_pva" / "results"
REPORTS = ROOT / "build" / "clover_pva" / "reports"
THREADS = 4

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_MASTERS = [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
]
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
}
SUPPLY_VOLTS = {"slow": 1.08, "fast": 1.32, "typ": 1.20}

# The design's scope in the gate-level bench's SAIF records
BENCH_SCOPE = "clover_pva_tb/clover_pva_tb/dut"

# The core clock, whose period design.json signs off
CORE_CLOCK = "clk"


class CheckFailed(Exception):
    pass


class Check:
    """Progress lines, failure and tool runs of one check"""

    def __init__(self, name):
        self.name = name
        self.start = time.time()

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    def fail(self, message):
        raise CheckFailed(message)

    def need_file(self, path, what):
        path = Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            self.fail(f"{what} {path} is missing or empty")
        return path

    def run(self, command, log, timeout, env=None, what=None):
        """Run a tool with its output in a log; a non-zero exit or a time-out fails the check"""
        log = Path(log)
        log.parent.mkdir(parents=True, exist_ok=True)
        what = what or Path(command[0]).name
        self.say(f"running {what} (log {shown(log)})")
        begin = time.time()
        with open(log, "w") as output:
            try:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                        env=env, cwd=ROOT).returncode
            except subprocess.TimeoutExpired:
                self.fail(f"{what} did not finish within {timeout} s")
            except OSError as error:
                self.fail(f"{what} could not start: {error}")
        if status != 0:
            tail = log.read_text(errors="replace").splitlines()[-25:]
            for line in tail:
                print(f"  | {line}", flush=True)
            self.fail(f"{what} exited with {status}")
        self.say(f"{what} done in {time.time() - begin:.0f} s")
        return log.read_text(errors="replace")

    def main(self, body):
        """Run the check's body and turn its outcome into the exit code"""
        try:
            body()
        except CheckFailed as error:
            self.say(f"FAIL: {error}")
            sys.exit(1)
        except KeyboardInterrupt:
            self.say("FAIL: interrupted")
            sys.exit(1)
        self.say(f"PASS in {time.time() - self.start:.0f} s")


def signed_period_ns():
    """The period of the core clock that design.json signs off (8.0 ns for the 125 MHz grade)"""
    design = json.loads((ROOT / "design.json").read_text())
    periods = [clock["period_ns"] for clock in design["clocks"] if clock.get("port") == CORE_CLOCK]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise CheckFailed(f"design.json gives no period of {CORE_CLOCK}")
    return float(periods[0])


# A check that times another speed grade of the same layout sets this (the power checks' --period-ns)
PERIOD_OVERRIDE_NS = None


def override_core_period(period_ns):
    """Run the bench and read the constraints at this period of the core clock in place of design.json's"""
    global PERIOD_OVERRIDE_NS
    if period_ns is not None and not period_ns > 0:
        raise CheckFailed(f"the period of {CORE_CLOCK} must be positive, not {period_ns}")
    PERIOD_OVERRIDE_NS = None if period_ns is None else float(period_ns)


def core_period_ns():
    """The period of the core clock: design.json's, or the check's override. The gate-level bench runs at it, frame
    lengths follow from it, and constraints/func.sdc is read at it (sdc_env)."""
    return PERIOD_OVERRIDE_NS if PERIOD_OVERRIDE_NS is not None else signed_period_ns()


def period_source():
    """Where the core clock's period comes from, as a report gives it"""
    if PERIOD_OVERRIDE_NS is None:
        return "design.json's period"
    return f"set by --period-ns, design.json signs off {signed_period_ns():g} ns"


def sdc_env(**variables):
    """The environment of a tool that reads the constraints, with CLOVER_PVA_CLK_PERIOD (constraints/clock_period.tcl) set to
    the core clock's period, so that the constraints and the bench agree whatever the caller's environment holds"""
    return dict(os.environ, CLOVER_PVA_CLK_PERIOD=f"{core_period_ns():g}", **variables)


def cell_models(check):
    """Functional models of the standard cells, read from the typical Liberty; the clock gate is modelled apart"""
    source = PLATFORM / "lib" / f"sg13g2_stdcell_{CORNERS['typ'][0]}.lib"
    check.need_file(source, "cell Liberty")
    target = BUILD / "cells" / "sg13g2_cells_started.v"
    if target.is_file() and target.stat().st_mtime > source.stat().st_mtime:
        return target
    target.parent.mkdir(parents=True, exist_ok=True)
    plain = target.with_name("sg13g2_cells_plain.v")
    check.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {source}; write_verilog -noattr {plain}"],
              BUILD / "cells" / "yosys.log", 300, what="cell models from Liberty")

    # Wake every register with an asynchronous clear or preset once, 1 ps into the run. A run that starts from
    # random values holds the resets low from time zero, so the clear has no edge, and in a build with activity
    # tracing a register whose clock is gated off (the frame's pass-through copy) keeps its random start.
    text, count = re.subn(r"^(\s*always @\((?:pos|neg)edge \w+, (?:pos|neg)edge \w+)\)$", r"\1, posedge _start_)",
                          plain.read_text(), flags=re.M)
    if not count:
        check.fail(f"no register with an asynchronous clear or preset in {shown(plain)}")
    text = re.sub(r"(module \w+\(.*?\);\n)(?=(?:(?!endmodule).)*_start_)",
                  r"\1  reg _start_ = 1'b0;\n  initial #0.001 _start_ = 1'b1;\n", text, flags=re.S)
    target.write_text(text)
    return target


def netlist_masters(netlist):
    """Masters and instance names of a flat netlist"""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    masters = {}
    names = []
    with open(netlist) as text:
        for line in text:
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
                names.append(found.group(2).lstrip("\\"))
    return masters, names


def verilog_modules(path):
    with open(path) as text:
        return set(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text.read(), re.M))


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(str(path).encode())
        total.update(Path(path).read_bytes())
    return total.hexdigest()


def shown(path):
    """A path as the reader knows it, from the project's root where it lies there"""
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def gate_bench(check, netlist, build):
    """Build the testbench around a netlist, with a SAIF record of every run; unchanged sources are not rebuilt"""
    # The bench's own SRAM models, which read the fault package, so the package comes first
    package = ROOT / "tb" / "clover_pva_fault_pkg.sv"
    models = [package] + [ROOT / "tb" / "sram" / f"{master}.v" for master in SRAM_MASTERS]
    models.append(ROOT / "tb" / "sram" / "clover_pva_sram_model.v")
    design = json.loads(check.need_file(ROOT / "design.json", "design description").read_text())
    bench = [ROOT / name for name in design["bench"]["files"] if ROOT / name != package]
    sources = [*models, cell_models(check), ROOT / "tests" / "gates" / "sg13g2_slgcp_1.v", netlist, *bench]
    for path in sources:
        check.need_file(path, "bench source")
    driver = check.need_file(ROOT / "tests" / "power" / "saif_main.cpp", "bench driver")
    build.mkdir(parents=True, exist_ok=True)
    stamp = build / "bench.sha256"
    binary = build / "obj" / "clover_pva_tb"
    sums = digest([*sources, driver])
    if binary.is_file() and stamp.is_file() and stamp.read_text() == sums:
        check.say(f"bench build in {shown(build)} is up to date")
        return binary, sums
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "-j", str(THREADS),
               "--top-module", design["bench"]["top"], "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--x-assign", "unique",
               "--x-initial", "unique", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Mdir", str(build / "obj"), "-o", "clover_pva_tb", "+define+FUNCTIONAL",
               *map(str, sources), str(driver)]
    stamp.unlink(missing_ok=True)
    check.run(command, build / "build.log", 3600, what="Verilator build of the bench")
    stamp.write_text(sums)
    return binary, sums


# A power window's record as the bench driver reports it
WINDOW_LINE = re.compile(r"^saif_main: (\w+) window (\d+) from (\d+) to (\d+) ps, record (\S+)$", re.M)


def window_records(check, log):
    """The power windows of a run's log: part, start and stop in ps, the record and the record of its first
    instant"""
    windows = []
    for part, number, start, stop, record in WINDOW_LINE.findall(log.read_text(errors="replace")):
        record = Path(record)
        first = record.with_suffix(".start.saif")
        for path in (record, first):
            check.need_file(path, f"record of {part} window {number}")
        windows.append({"part": part, "start_ps": int(start), "stop_ps": int(stop), "record": record,
                        "first": first})
    return windows


# Runs of the bench whose name is not the bench's own test: the power runs on the 1080p60 line schedule
LINE_SCHEDULE_RUNS = {f"{test}_1080p60": [f"+test={test}", "+lines=1080p60"]
                      for test in ("workload", "quarter", "idle", "pass_through")}


def bench_plusargs(run):
    """The plusargs that choose a run of the bench, as tb/run_bench.sh gives them"""
    return LINE_SCHEDULE_RUNS.get(run, [f"+test={run}"])


def bench_test(run):
    """The bench's test of a run, which names its case files"""
    return next(arg for arg in bench_plusargs(run) if arg.startswith("+test="))[len("+test="):]


def gate_runs(check, netlist, build, runs, seed, windows=False):
    """SAIF records of testbench runs on a netlist, at most THREADS at a time, each from a random start as sign-off
    runs them: one of the whole run, or with windows set, one of each power window that the bench marks. A run
    whose bench, case file, plusargs and seed are unchanged keeps its records."""
    binary, sums = gate_bench(check, netlist, build)
    design = json.loads((ROOT / "design.json").read_text())
    period = f"{core_period_ns():g}"
    cases = [ROOT / folder for folder in design["bench"]["data"]]
    kind = "windows" if windows else "whole"
    waiting = []
    outputs = {}
    for run in runs:
        log = build / (f"{run}.windows.log" if windows else f"{run}.log")
        saif = build / f"{run}.saif"
        stamp = build / f"{run}.{kind}.stamp"
        test = bench_test(run)
        case_files = sorted(path for folder in cases for path in folder.glob(f"{test}.*") if path.is_file())
        extra = [arg for arg in bench_plusargs(run) if arg != f"+test={test}"]
        key = f"{sums} {digest(case_files)} seed {seed} period {period} {kind}" + "".join(f" {arg}" for arg in extra)

        # The windows' records are listed in the run's log
        outputs[run] = log if windows else saif
        if outputs[run].is_file() and stamp.is_file() and stamp.read_text() == key:
            check.say(f"run {run}: records listed in {shown(log)} are up to date" if windows
                      else f"run {run}: record {shown(saif)} is up to date")
            continue
        stamp.unlink(missing_ok=True)
        if windows:
            for path in build.glob(f"{run}.*.saif"):
                if re.fullmatch(rf"{re.escape(run)}\.[a-z]+\d+(\.start)?\.saif", path.name):
                    path.unlink()
            record = f"+saif_windows={build / run}"
        else:
            saif.unlink(missing_ok=True)
            record = f"+saif={saif}"
        command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", *bench_plusargs(run),
                   f"+seed={seed}", f"+period_ns={period}", record]
        waiting.append((run, command, log, stamp, key))

    # Run at most THREADS simulations at once, each within an hour
    running = {}
    failed = []
    while waiting or running:
        while waiting and len(running) < THREADS:
            run, command, log, stamp, key = waiting.pop(0)
            process = subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, cwd=ROOT)
            running[run] = (process, log, stamp, key, time.time())
            check.say(f"run {run} started on the netlist ({' '.join(bench_plusargs(run))}, log {shown(log)})")
        time.sleep(1)
        for run, (process, log, stamp, key, started) in list(running.items()):
            status = process.poll()
            if status is None:
                if time.time() - started > 3600:
                    process.kill()
                    process.wait()
                    del running[run]
                    failed.append(f"{run} timed out")
                continue
            del running[run]
            lines = log.read_text(errors="replace").splitlines()
            passed = status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not any(
                "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines)
            check.say(f"run {run}: {'BENCH PASS' if passed else 'failed'}, exit {status}, "
                      f"{time.time() - started:.0f} s")
            if not passed:
                failed.append(f"{run} failed on the netlist (log {shown(log)})")
            elif windows and not WINDOW_LINE.search(log.read_text(errors="replace")):
                failed.append(f"{run} recorded no power window (log {shown(log)})")
            elif not windows and (not outputs[run].is_file() or outputs[run].stat().st_size == 0):
                failed.append(f"{run} wrote no SAIF")
            else:
                stamp.write_text(key)
    if failed:
        check.fail("; ".join(failed))
    if windows:
        return {run: window_records(check, outputs[run]) for run in runs}
    return outputs


def find_parasitics(check, layout, corner, given=None):
    """SPEF of a corner: the one given, else the flow's beside the layout if not older than it; None where there is
    none. Sign-off's extractions are taken only when given, since they need not belong to this layout."""
    if given:
        return check.need_file(given, "parasitics")
    stem = Path(layout).with_suffix("")
    candidates = [Path(f"{stem}.{corner}.spef"), Path(f"{stem}.spef")]
    for path in candidates:
        if path.is_file() and path.stat().st_size > 0 and path.stat().st_mtime >= Path(layout).stat().st_mtime:
            return path
    return None
