import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 2 * 3600
SCAN_PERIOD_NS = 50.0
BENCH_PERIOD_NS = 8.51
# Bench scopes above and beside the chip, left out of the trace, with the levels each rule covers
BENCH_SCOPES = {"bypass": [("bench_activity_top", 1), ("bench_activity_top.bench", 1), ("bench_activity_top.bench.u_*", 0)],
                "shift": [("shift_activity_tb", 1)]}


def fail(text):
    print(f"FAIL activity: {text}")
    sys.exit(1)


def read_masters(path):
    """Masters of the netlist's instances, and those with at least one connection."""
    masters, connected = set(), set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", re.M)
    for master, _, empty in pattern.findall(path.read_text()):
        if master in KEYWORDS:
            continue
        masters.add(master)
        if not empty:
            connected.add(master)
    return masters, connected


def longest_chain(path):
    if not path.is_file():
        fail(f"{path} is missing")
    counts = {}
    for line in path.read_text().splitlines()[1:]:
        chain = line.split("\t")[0]
        counts[chain] = counts.get(chain, 0) + 1
    if len(counts) != 4:
        fail(f"{path} lists chains {sorted(counts)}, not four")
    return max(counts.values())


def main():
    parser = argparse.ArgumentParser(description="Switching activity of the final netlist, as SAIF, from a bench run.")
    parser.add_argument("--run", required=True, choices=["bypass", "shift"])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", type=Path, help="scan chain list; the shift run fills every chain twice")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # TOOLS AND MODELS
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    if not args.netlist.is_file():
        fail(f"{args.netlist} is missing")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    liberty = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
               kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    sram = [kit / "sg13g2_sram/verilog" / name for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v")]
    models = [REPO / "tests/scan/cell_models.sv", REPO / "tb/arx_pll_model.sv"]
    if args.run == "shift":
        cycles = 2 * longest_chain(args.chains or Path())
        bench = [REPO / "tests/power/shift_activity_tb.sv"]
        top = "shift_activity_tb"
        plusargs = [f"+cycles={cycles}"]
        done = f"SHIFT DONE {cycles} cycles"
        period = SCAN_PERIOD_NS
    else:
        bench = [REPO / name for name in ("tb/adc_converter_model.sv", "tb/host_driver.sv", "tb/host_monitor.sv",
                                          "tb/register_shadow.sv", "tb/dochart_arx_tb.sv",
                                          "tests/power/bench_activity_top.sv")]
        top = "bench_activity_top"
        plusargs = ["+test=bypass", f"+period_ns={BENCH_PERIOD_NS}"]
        done = "BENCH PASS"
        period = BENCH_PERIOD_NS
    for path in liberty + sram + models + bench:
        if not path.is_file():
            fail(f"{path} is missing")

    # A run is repeated only when the netlist or a bench file has changed since the last one.
    digest = hashlib.sha256(args.netlist.read_bytes()).hexdigest()
    inputs = hashlib.sha256("".join(hashlib.sha256(path.read_bytes()).hexdigest()
                                    for path in [Path(__file__), *models, *bench]).encode()).hexdigest()
    activity = args.out / f"{args.run}.saif"
    record = args.out / f"{args.run}.source"
    if record.is_file() and activity.is_file() and f"netlist\t{args.netlist}\t{digest}\n" in record.read_text() \
            and f"inputs\t{inputs}\n" in record.read_text():
        print(f"activity {args.run}: {activity} is up to date")
        return

    started = time.monotonic()
    args.out.mkdir(parents=True, exist_ok=True)
    kit_cells = args.out / "kit_cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(map(str, liberty))}; " \
             f"delete sg13g2_IOPadAnalog; write_verilog -noattr {kit_cells}"
    result = subprocess.run(["yosys", "-q", "-l", str(args.out / "kit_cells.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not write the cell models, see {args.out / 'kit_cells.log'}")

    # A reset that is already asserted when the run starts makes no edge, so every flip-flop with an
    # asynchronous set or reset is also triggered once by a power-on pulse at 1 ns, which applies the reset or
    # takes the data input. Only the pins of a cell are traced, since the power analysis reads pins and the
    # cell's inner nets would double the trace.
    def power_on(match):
        body = match[0]
        if re.match(r"module \w+\(\);", body):
            return body
        ports = list(re.finditer(r"^  (?:input|output|inout) (?:\[[^]]*\] )?(\S+);\n  wire (?:\[[^]]*\] )?\1;\n",
                                 body, re.M))
        if not ports:
            fail(f"{kit_cells}: no pins found in {body.split('(', 1)[0]}")
        inner = ports[-1].end()
        pulse = "  reg power_on = 1'b0;\n  initial #1 power_on = 1'b1;\n" if "posedge power_on" in body else ""
        end = body.rindex("endmodule")
        return body[:inner] + "  /*verilator tracing_off*/\n" + pulse + body[inner:end] + \
            "  /*verilator tracing_on*/\n" + body[end:]
    text, count = re.subn(r"always @\((posedge CLK(?:, posedge \w+)+)\)", r"always @(\1, posedge power_on)",
                          kit_cells.read_text())
    if not count:
        fail(f"{kit_cells} has no flip-flop with an asynchronous set or reset")
    kit_cells.write_text(re.sub(r"^module \w+\(.*?^endmodule", power_on, text, flags=re.M | re.S))

    # Pad fillers and corners connect nothing, so an empty module stands for each.
    known = set()
    for path in [kit_cells, *sram, *models]:
        known.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    masters, connected = read_masters(args.netlist)
    missing = sorted(connected - known)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    hollow = args.out / "hollow_cells.v"
    hollow.write_text("".join(f"module {master} ();\nendmodule\n" for master in sorted(masters - known - connected)))

    # TRACE SCOPE
    # Only the chip is traced, since the power analysis reads nothing of the bench's own signals and models.
    trace_rules = args.out / "trace.vlt"
    trace_rules.write_text("`verilator_config\n" + "".join(
        f'tracing_off -scope "{scope}" -levels {levels}\n' for scope, levels in BENCH_SCOPES[args.run]))

    # BUILD
    # The model's hot code and the runtime are optimized, since a run at -O0 went at about 0.1 us of the
    # bypass run per second. Code that runs once (trace declarations, initial blocks) is left
    # unoptimized to keep the build short. Most cells and nets of the netlist are named with a leading
    # underscore, which Verilator leaves out of a trace unless told otherwise.
    binary = args.out / "obj" / f"V{top}"
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", top, "-Mdir", str(args.out / "obj"),
               "--build-jobs", str(args.jobs), "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O2", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "+define+FUNCTIONAL", str(trace_rules),
               *map(str, [kit_cells, hollow, *sram, *models, args.netlist, *bench])]
    with open(args.out / "verilator.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT, cwd=REPO)
        except subprocess.TimeoutExpired:
            fail(f"Verilator took longer than {BUILD_TIMEOUT} s")
    if result.returncode != 0 or not binary.is_file():
        fail(f"Verilator failed, see {args.out / 'verilator.log'}")
    built = time.monotonic()

    # SIMULATE
    # The bench reads its cases from the project's root.
    activity.unlink(missing_ok=True)
    record.unlink(missing_ok=True)
    run_log = args.out / "run.log"
    with open(run_log, "w") as log:
        try:
            result = subprocess.run([str(binary.resolve()), f"+activity={activity.resolve()}", *plusargs,
                                     "+verilator+rand+reset+2", "+verilator+seed+1"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT, cwd=REPO)
        except subprocess.TimeoutExpired:
            reached = re.findall(r"^activity at (.*)$", run_log.read_text(), re.M)
            fail(f"the {args.run} run took longer than {RUN_TIMEOUT} s"
                 f"{f', last at {reached[-1]}' if reached else ''}, see {run_log}")
    text = run_log.read_text()
    if result.returncode != 0 or done not in text or "BENCH FAIL" in text:
        fail(f"the {args.run} run did not finish with '{done}', see {run_log}")
    if not activity.is_file():
        fail(f"the {args.run} run wrote no {activity}")
    with open(activity, errors="replace") as stream:
        header = stream.read(2000)
    duration = re.search(r"\(DURATION\s+(\d+)\)", header)
    if not duration or int(duration[1]) == 0:
        fail(f"{activity} gives no duration")
    simulated = time.monotonic()

    # SOURCE RECORD
    # The power run names this file as its activity source.
    record.write_text(f"run\t{args.run}\nbench\t{top} {' '.join(plusargs)}\nnetlist\t{args.netlist}\t{digest}\n"
                      f"inputs\t{inputs}\nperiod_ns\t{period}\nduration_ps\t{duration[1]}\nactivity\t{activity}\n")
    print(f"activity {args.run}: {activity}, {int(duration[1]) / 1e6:.1f} us of {top} {' '.join(plusargs)}; "
          f"build {built - started:.0f} s, run {simulated - built:.0f} s")


if __name__ == "__main__":
    main()
