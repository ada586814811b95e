import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
SUPPLY_V = 1.2
RUN_TIMEOUT = 3 * 3600
GROUND = {"VSS", "VSSA"}
# Hierarchy of each activity run down to the chip, as the SAIF file names it
SCOPES = {"bypass": "bench_activity_top/bench/dut", "shift": "shift_activity_tb/dut"}

failures = []


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)


def stop(text):
    print(f"FAIL ir: {text}")
    print("IR FAIL")
    sys.exit(1)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_source(path):
    fields = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        fields[key] = value
    for key in ("run", "bench", "netlist", "period_ns", "duration_ps", "activity"):
        if key not in fields:
            stop(f"{path} gives no {key}")
    return fields


def worst_drop(path, net):
    """(drop in V, instance, x, y) over every node of the solver's voltage file."""
    worst = None
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            stop(f"{path} does not start with the solver's header")
        count = 0
        for row in rows:
            try:
                volts = float(row[5])
            except (IndexError, ValueError):
                stop(f"{path}: unparsed line {','.join(row)}")
            drop = volts if net in GROUND else SUPPLY_V - volts
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], row[3], row[4])
    if not count:
        stop(f"{path} has no nodes")
    return worst


def judge(mode, nets, out, limit_pct):
    for net in nets:
        voltages = out / f"{net}.voltage.csv"
        if not voltages.is_file():
            reason = next((line.split(":", 1)[1].strip() for line in (out / "ir.log").read_text().splitlines()
                           if line.startswith(f"IR ERROR {net}:")), "no voltage file") if (out / "ir.log").is_file() \
                else "no voltage file"
            verdict(False, f"ir {mode} {net}: not solved ({reason})")
            continue
        drop, instance, x, y = worst_drop(voltages, net)
        percent = 100 * drop / SUPPLY_V
        verdict(percent <= limit_pct, f"ir {mode} {net}: {percent:.4f} % (at most {limit_pct:g}), "
                                      f"{1e3 * drop:.3f} mV at {instance} ({x}, {y})")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop and DC electromigration in one mode, from that mode's activity.")
    parser.add_argument("--mode", required=True, choices=sorted(SCOPES))
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path, help="the netlist that the activity run simulated")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path, help="typical extraction of the database")
    parser.add_argument("--activity", required=True, type=Path, help="folder of the activity run")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--judge-only", action="store_true", help="judge the files already in --out")
    args = parser.parse_args()

    # ACTIVITY SOURCE
    source_file = args.activity / f"{args.mode}.source"
    if not source_file.is_file():
        stop(f"no activity for {args.mode}: {source_file} is missing")
    source = read_source(source_file)
    saif = Path(source["activity"])
    if not saif.is_file():
        stop(f"no activity for {args.mode}: {saif} is missing")
    duration_ps = int(source["duration_ps"])
    cycles = duration_ps / (1e3 * float(source["period_ns"]))
    print(f"activity source: {source['bench']}, {duration_ps / 1e6:.1f} us ({cycles:.0f} cycles of "
          f"{source['period_ns']} ns), {saif}")

    args.out.mkdir(parents=True, exist_ok=True)
    if not args.judge_only:
        for path in (args.odb, args.netlist, args.sdc, args.spef):
            if not path.is_file():
                stop(f"{path} is missing")
        if source["netlist"].split("\t")[-1] != digest(args.netlist):
            stop(f"the {args.mode} activity was simulated on another netlist than {args.netlist}")
        for net in args.nets:
            for stale in (args.out / f"{net}.voltage.csv", args.out / f"{net}.current.csv"):
                stale.unlink(missing_ok=True)

        # ANALYSIS
        started = time.monotonic()
        environment = {"POWER_DB": str(args.odb), "POWER_SDC": str(args.sdc), "POWER_SPEF": str(args.spef),
                       "POWER_ACTIVITY": str(saif), "POWER_SCOPE": SCOPES[args.mode], "POWER_NETS": " ".join(args.nets),
                       "POWER_OUT": str(args.out), "POWER_THREADS": str(args.threads)}
        with open(args.out / "ir.log", "w") as log:
            try:
                run = subprocess.run(["openroad", "-no_init", "-exit", str(REPO / "scripts/ir_mode.tcl")],
                                     stdout=log, stderr=subprocess.STDOUT, cwd=REPO, timeout=RUN_TIMEOUT,
                                     env={**os.environ, **environment})
            except subprocess.TimeoutExpired:
                stop(f"openroad ran longer than {RUN_TIMEOUT} s, see {args.out / 'ir.log'}")
        if run.returncode != 0:
            stop(f"openroad failed, see {args.out / 'ir.log'}")
        (args.out / "inputs.json").write_text(json.dumps({"inputs": {str(args.odb): digest(args.odb)}}, indent=1))
        print(f"analysis took {time.monotonic() - started:.0f} s")

    # ANNOTATION AND POWER
    # Antenna diodes are left out of the simulated netlist and carry no activity of their own.
    log = (args.out / "ir.log").read_text()
    annotated = re.search(r"^saif\s+(\d+)$", log, re.M)
    unannotated_file = args.out / "unannotated.txt"
    if not annotated or not unannotated_file.is_file():
        stop(f"{args.out / 'ir.log'} has no activity annotation")
    missing = [line.strip() for line in unannotated_file.read_text().splitlines()[1:]
               if line.startswith(" ") and not line.strip().startswith("ANTENNA_")]
    pins = int(annotated[1]) + len(missing)
    percent = 100 * int(annotated[1]) / pins
    verdict(percent >= 95, f"ir {args.mode} activity: {percent:.2f} % of {pins} pins annotated from the "
                           f"{source['run']} run (at least 95)")
    if missing:
        print(f"unannotated pins: {', '.join(missing[:5])}{' and more' if len(missing) > 5 else ''}")
    try:
        power = json.loads((args.out / "power.json").read_text())
        total_mw = 1e3 * power["Total"]["total"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"{args.out / 'power.json'} cannot be read: {error}")
    print(f"power {args.mode}: {total_mw:.2f} mW at typical")

    # IR DROP
    judge(args.mode, args.nets, args.out, args.limit_pct)

    # ELECTROMIGRATION
    solved = [net for net in args.nets if (args.out / f"{net}.current.csv").is_file()]
    if solved:
        tech_lef = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
        em = subprocess.run([sys.executable, str(REPO / "scripts/check_em.py"), "--currents", str(args.out),
                             "--odb", str(args.odb), "--tech-lef", str(tech_lef), "--nets", *solved,
                             "--out", str(args.out / "em")], capture_output=True, text=True, cwd=REPO)
        for line in em.stdout.splitlines():
            if line.startswith(("PASS em", "FAIL em")):
                print(line.replace(" em ", f" em {args.mode} ", 1))
        if em.returncode != 0:
            failures.append("em")
    for net in sorted(set(args.nets) - set(solved)):
        verdict(False, f"em {args.mode} {net}: no currents, since the net was not solved")

    print(f"IR {'FAIL' if failures else 'PASS'} {args.mode}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
