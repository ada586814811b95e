import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
CHAINS = 4
PATTERNS = ("0011", "1010")
MARGIN = 128
SEEDS = (1, 2)
BUILD_JOBS = 4
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 600
HEADER = ["chain", "position", "instance", "master"]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

passed = 0
failed = 0


def verdict(ok, item, detail):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {item}: {detail}")
    else:
        failed += 1
        print(f"FAIL {item}: {detail}")


def finish():
    print(f"scan shift check: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


def stop(item, detail):
    verdict(False, item, detail)
    finish()


def bare(name):
    return name.replace("\\", "").strip()


def family(master):
    return re.sub(r"_\d+$", "", master)


# CHAIN FILE
def read_chains(path):
    if not path.is_file():
        stop("scan chains", f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        stop("scan chains", f"{path} does not start with the header {' '.join(HEADER)}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            stop("scan chains", f"{path} line {number} is not chain, position, instance and master")
        chain, position, instance, master = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if re.match(r"sg13g2_dl[hl]", master):
            kind = "latch"
        elif re.match(r"sg13g2_s?df", master):
            kind = "flop"
        else:
            stop("scan chains", f"{path} line {number} has {master}, neither a flop nor a latch")
        chains.setdefault(chain, []).append((position, bare(instance), master, kind))
    if sorted(chains) != list(range(CHAINS)):
        stop("scan chains", f"{path} has chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, elements in chains.items():
        positions = sorted(element[0] for element in elements)
        if positions != list(range(len(elements))):
            stop("scan chains", f"chain {chain} positions are not 0 to {len(elements) - 1} once each")
        elements.sort()
    return chains


# NETLIST
def read_netlist(path):
    if not path.is_file():
        stop("scan netlist", f"{path} is missing")
    text = path.read_text()
    if not re.search(r"^\s*module\s+dochart_arx\b", text, re.M):
        stop("scan netlist", f"{path} has no module dochart_arx")
    masters = {}
    connected = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", re.M)
    for match in pattern.finditer(text):
        master, instance, empty = match.groups()
        if master in KEYWORDS:
            continue
        masters[bare(instance)] = master
        if not empty:
            connected.add(master)
    return masters, connected


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


# TRACE
def read_trace(path):
    streams = {}
    gated = None
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "pattern" and fields[1] in PATTERNS:
            current = streams.setdefault(fields[1], [])
        elif len(fields) == 2 and fields[0] == "gated" and re.fullmatch(r"[01]{4}", fields[1]):
            gated = fields[1]
        elif current is not None and re.fullmatch(r"[01] [01]{4}", line):
            current.append((int(fields[0]), fields[1]))
        else:
            return None, None
    return streams, gated


def first_mismatch(stream, chain, delay):
    return next((cycle for cycle in range(delay, len(stream))
                 if stream[cycle][1][chain] != str(stream[cycle - delay][0])), None)


# The first one on scan_out after the zeros gives the delay, which counts only if scan_out
# then repeats scan_in at that delay to the end of the stream.
def measured_delay(stream, chain, zeros, pattern):
    first_in = zeros + pattern.index("1")
    first_out = next((cycle for cycle in range(first_in, len(stream)) if stream[cycle][1][chain] == "1"), None)
    if first_out is None or first_mismatch(stream, chain, first_out - first_in) is not None:
        return None
    return first_out - first_in


def judge(chain, length, name, runs, zeros):
    stream = runs[0][name]
    problems = []
    delay = measured_delay(stream, chain, zeros, name)
    if delay != length:
        shown = "none" if delay is None else str(delay)
        problems.append(f"measured delay {shown}, chain file {length} flops")
    mismatch = first_mismatch(stream, chain, length)
    if mismatch is not None:
        problems.append(f"first mismatch at shift cycle {mismatch} of {len(stream)}")
    unknown = next((cycle for cycle in range(length, len(stream))
                    if len({run[name][cycle][1][chain] for run in runs}) > 1), None)
    if unknown is not None:
        problems.append(f"scan_out unknown from shift cycle {unknown}, it differs between power-up states")
    detail = ", ".join(problems) or f"delay {length} cycles, {len(stream) - length} bits match"
    verdict(not problems, f"scan chain {chain} pattern {name}", detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # TOOLS AND MODELS
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            stop("scan tools", f"{tool} not found")
    if not os.environ.get("PDK_ROOT"):
        stop("scan tools", "PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    liberty = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
               kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    sram = [kit / "sg13g2_sram/verilog" / name for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v")]
    bench = [REPO / "tests/scan/cell_models.sv", REPO / "tb/arx_pll_model.sv", REPO / "tests/scan/scan_shift_tb.sv"]
    for path in liberty + sram + bench:
        if not path.is_file():
            stop("scan tools", f"{path} is missing")

    chains = read_chains(args.chains)
    masters, connected = read_netlist(args.netlist)
    lengths = [sum(element[3] == "flop" for element in chains[chain]) for chain in range(CHAINS)]

    # CHAIN FILE AGAINST NETLIST
    # Sizing after insertion may change a cell's drive strength, so only the cell family must agree.
    strays = [(chain, position, instance) for chain in range(CHAINS)
              for position, instance, master, kind in chains[chain]
              if family(masters.get(instance, "")) != family(master)]
    detail = f"{sum(lengths)} flops and {sum(len(c) for c in chains.values()) - sum(lengths)} lockup latches " \
             f"in chains of {', '.join(map(str, lengths))} flops"
    if strays:
        chain, position, instance = strays[0]
        found = masters.get(instance, "no instance")
        detail = f"{len(strays)} elements differ from the netlist, first chain {chain} position {position} " \
                 f"{instance}: {found}"
    verdict(not strays, "scan chains", detail)
    if strays:
        finish()

    # CELL MODELS
    # The Liberty views give every logic cell a zero-delay model that Verilator compiles; the
    # analog pad's view drives its own pin and is replaced by the model in cell_models.sv.
    started = time.monotonic()
    args.out.mkdir(parents=True, exist_ok=True)
    kit_cells = args.out / "kit_cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(map(str, liberty))}; " \
             f"delete sg13g2_IOPadAnalog; write_verilog -noattr {kit_cells}"
    result = subprocess.run(["yosys", "-q", "-l", str(args.out / "kit_cells.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        stop("scan models", f"yosys could not write the cell models, see {args.out / 'kit_cells.log'}")

    # Pad fillers and corners connect nothing, so an empty module stands for each.
    models = [kit_cells] + sram + bench
    known = module_names(models)
    unmodelled = sorted(set(masters.values()) - known - connected)
    hollow = args.out / "hollow_cells.v"
    hollow.write_text("".join(f"module {master} ();\nendmodule\n" for master in unmodelled))
    missing = sorted(connected - known)
    if missing:
        stop("scan models", f"no model for {', '.join(missing)}")

    # BUILD
    binary = args.out / "obj" / "Vscan_shift_tb"
    # The generated code is large and runs for seconds only, so the C++ is built without optimization.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", str(args.out / "obj"),
               "--build-jobs", str(BUILD_JOBS), "--x-assign", "unique", "--x-initial", "unique",
               "-CFLAGS", "-O0", "+define+FUNCTIONAL",
               *map(str, [kit_cells, hollow, *sram, *bench[:2], args.netlist, bench[2]])]
    with open(args.out / "verilator.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            stop("scan build", f"Verilator took longer than {BUILD_TIMEOUT} s")
    if result.returncode != 0 or not binary.is_file():
        stop("scan build", f"Verilator failed, see {args.out / 'verilator.log'}")
    built = time.monotonic()

    # SIMULATE
    # Verilator has two states only, so the bench runs from two random power-up states, and a
    # scan_out bit that differs between them after the fill stands for an unknown.
    zeros = max(lengths) + MARGIN
    runs = []
    for seed in SEEDS:
        trace = args.out / f"trace_{seed}.txt"
        trace.unlink(missing_ok=True)
        run_log = args.out / f"run_{seed}.log"
        with open(run_log, "w") as log:
            try:
                result = subprocess.run([str(binary), f"+trace={trace}", f"+stream={zeros}",
                                         "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                        stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
            except subprocess.TimeoutExpired:
                stop("scan simulation", f"seed {seed} ran longer than {RUN_TIMEOUT} s")
        if result.returncode != 0 or not trace.is_file():
            stop("scan simulation", f"seed {seed} failed, see {run_log}")
        streams, gated = read_trace(trace)
        if streams is None or sorted(streams) != sorted(PATTERNS) or gated is None or \
                any(len(streams[name]) != 2 * zeros for name in PATTERNS):
            stop("scan simulation", f"seed {seed} wrote an incomplete trace {trace}")
        runs.append((streams, gated))
    simulated = time.monotonic()

    # CHECKS
    for chain in range(CHAINS):
        for name in PATTERNS:
            judge(chain, lengths[chain], name, [streams for streams, _ in runs], zeros)
    high = sorted({chain for _, gated in runs for chain in range(CHAINS) if gated[chain] != "0"})
    verdict(not high, "scan_out gating", "low on every chain while scan_en is low" if not high
            else f"chains {', '.join(map(str, high))} not low while scan_en is low")

    print(f"scan shift times: models and build {built - started:.0f} s, "
          f"{len(SEEDS)} simulations {simulated - built:.0f} s")
    finish()


main()
