"""Holds each timing model of rajang_pcon to the flat timing of the routed block, port by port.

Run by make abstract_check. For every mode and corner, the routed netlist with its parasitics and the wrapper
that holds the model alone are timed under the mode's port budgets, and each port's worst setup and hold slack
must agree within 5 ps. Prints one line per mode and corner and exits 1 if any fails or cannot be timed.
"""
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

TOLERANCE_PS = 5.0
CORNER_LIBRARIES = {"slow": "WC_LIB_FILES", "typical": "TC_LIB_FILES", "fast": "BC_LIB_FILES"}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "abstract_timing.tcl")


def write_wrapper(netlist, design, path):
    with open(netlist) as file:
        text = file.read()
    header = re.search(r"^module\s+" + re.escape(design) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise RuntimeError(f"no module {design} in {netlist}")
    body = text[header.end():text.index("endmodule", header.end())]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([\w$]+)\s*;", body, re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module {design}_wrapper ({', '.join(names)});"]
    lines += [f" {direction} {(width or '').strip()} {name};".replace("  ", " ") for direction, width, name in declarations]
    lines.append(f" {design} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            port, setup, hold = line.split()
            slacks[port] = {"setup": None if setup == "-" else float(setup), "hold": None if hold == "-" else float(hold)}
    if not slacks:
        raise RuntimeError(f"no ports in {path}")
    return slacks


def run_sta(sta, environment, log):
    with open(log, "w") as file:
        result = subprocess.run(shlex.split(sta) + [SCRIPT], env=environment, stdout=file, stderr=subprocess.STDOUT)
    if result.returncode:
        raise RuntimeError(f"timer exited {result.returncode} (see {log})")


def check(args, mode, corner):
    label = f"{mode}_{corner}" if args.model_mode is None else f"{args.model_mode}_model_{mode}_{corner}"
    model_mode = args.model_mode or mode
    out = os.path.join(args.out, label)
    os.makedirs(out, exist_ok=True)
    libraries = os.environ[CORNER_LIBRARIES[corner]]
    common = dict(os.environ, DESIGN=args.design, MODE=mode, OUT=out)
    try:
        run_sta(args.sta, dict(common, SIDE="block", LIBERTY=libraries, NETLIST=args.netlist, SPEF=args.spef,
                               SDC=os.path.join(args.constraints, f"{mode}.sdc")), os.path.join(out, "block.log"))
        model = os.path.join(args.views, f"{args.design}_{model_mode}_{corner}.lib")
        if not os.path.isfile(model):
            raise RuntimeError(f"no model {model}")
        wrapper = os.path.join(out, "wrapper.v")
        write_wrapper(args.netlist, args.design, wrapper)
        run_sta(args.sta, dict(common, SIDE="abstract", LIBERTY=f"{libraries} {model}", WRAPPER=wrapper,
                               BUDGETS=os.path.join(out, "budgets.sdc")), os.path.join(out, "abstract.log"))
        block = read_slacks(os.path.join(out, "block.slacks"))
        abstract = read_slacks(os.path.join(out, "abstract.slacks"))
    except (OSError, RuntimeError, ValueError) as error:
        return False, f"FAIL  {label}: cannot be timed: {error}"

    # Port by port
    differences = []
    missing = []
    compared = 0
    with open(os.path.join(out, "differences.txt"), "w") as report:
        for port in sorted(set(block) | set(abstract)):
            for kind in ("setup", "hold"):
                flat = block.get(port, {}).get(kind)
                model = abstract.get(port, {}).get(kind)
                if flat is None and model is None:
                    continue
                if flat is None or model is None:
                    missing.append(f"{port} {kind} ({'model' if model is None else 'flat'} has none)")
                    report.write(f"{port} {kind} flat {flat} model {model} missing\n")
                    continue
                compared += 1
                differences.append((abs(model - flat), model - flat, port, kind))
                report.write(f"{port} {kind} flat {flat:.2f} model {model:.2f} difference {model - flat:+.2f}\n")
    if not compared:
        return False, f"FAIL  {label}: no port timed on both sides"
    worst = max(differences)
    over = [d for d in differences if d[0] > TOLERANCE_PS]
    ok = not over and not missing
    line = (f"{'PASS' if ok else 'FAIL'}  {label}: {compared} port checks, worst difference {worst[1]:+.2f} ps "
            f"({worst[3]} at {worst[2]}), {len(over)} over {TOLERANCE_PS:.0f} ps, {len(missing)} missing")
    if missing:
        line += ": " + ", ".join(missing[:4]) + (" ..." if len(missing) > 4 else "")
    return ok, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="rajang_pcon")
    parser.add_argument("--views", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=["full", "half", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--model-mode", help="time this mode's model under the budgets of --modes")
    parser.add_argument("--sta", required=True, help="the timer's command line, without the script")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda run: check(args, *run), runs))
    for _, line in results:
        print(line)

    # Insertion delays, from the flat runs
    print(f"\n{'mode':6} {'corner':8} {'clock':14} {'registers':>9} {'mean':>7} {'least':>7} {'greatest':>8} "
          f"{'latest late':>11} (ps)")
    for mode, corner in runs:
        label = f"{mode}_{corner}" if args.model_mode is None else f"{args.model_mode}_model_{mode}_{corner}"
        path = os.path.join(args.out, label, "insertion.txt")
        if not os.path.isfile(path):
            continue
        with open(path) as file:
            for line in file:
                clock, count, mean, least, greatest, latest = line.split()
                print(f"{mode:6} {corner:8} {clock:14} {count:>9} {float(mean):7.1f} {float(least):7.1f} "
                      f"{float(greatest):8.1f} {float(latest):11.1f}")
    sys.exit(0 if all(ok for ok, _ in results) else 1)


if __name__ == "__main__":
    main()
