#!/usr/bin/env python3
# Four-state reset check of the RTL top

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time

TOP = "marina_csum"
BENCH_TOP = "marina_csum_xprop_tb"
POWER_ON_FORMS = [(2, "both resets low from the first clk edge"),
                  (1, "rst_n low from the third clk edge")]


def tool_version(command):
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    return lines[0] if lines else " ".join(command)


def digest(parts, paths):
    hasher = hashlib.sha256()
    for part in parts:
        hasher.update(part.encode())
        hasher.update(b"\0")
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(handle.read())
        hasher.update(b"\0")
    return hasher.hexdigest()[:16]


def replace_stale(directory, pattern, keep):
    for path in glob.glob(os.path.join(directory, pattern)):
        if path != keep:
            os.remove(path)


def elaborate(args, design, sources, models, work):
    # Hash the sources, the blackbox port lists and the tools
    yosys = tool_version(["yosys", "-V"])
    key = digest([yosys, TOP] + design["files"], sources + models + [args.cells])
    netlist_dir = os.path.join(work, "netlist")
    netlist = os.path.join(netlist_dir, f"{TOP}_{key}.v")
    if os.path.isfile(netlist):
        print(f"xprop: reusing elaborated netlist {netlist}", flush=True)
        return netlist, key

    # Elaborate with slang, the macros and kit cells as blackboxes
    # Icarus 13 cannot compile the SystemVerilog RTL, so it runs on this plain
    # Verilog netlist instead. Slang lowers the processes itself and no other
    # pass runs, which keeps the registers, their names and the hierarchy.
    # The macro and cell models go to Icarus unchanged.
    os.makedirs(netlist_dir, exist_ok=True)
    partial = netlist + ".partial"
    script = os.path.join(netlist_dir, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -sv -lib {' '.join(models)}\n")
        handle.write(f"read_verilog -lib {args.cells}\n")
        handle.write(f"read_slang -j {args.threads} --top {TOP} --keep-hierarchy --ignore-assertions "
                     f"{' '.join(sources)}\n")
        handle.write(f"hierarchy -check -top {TOP}\n")
        handle.write(f"write_verilog -noattr {partial}\n")
    log = os.path.join(netlist_dir, "elaborate.log")
    print(f"xprop: elaborating {len(sources)} RTL files with {yosys} read_slang", flush=True)
    started = time.time()
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode or not os.path.isfile(partial):
        for line in (result.stdout + result.stderr).splitlines()[-40:]:
            print(line, flush=True)
        sys.exit(f"xprop: FAIL, Yosys cannot elaborate the RTL, see {log}")
    os.replace(partial, netlist)
    replace_stale(netlist_dir, f"{TOP}_*.v", netlist)
    print(f"xprop: wrote {netlist} ({time.time() - started:.0f} s)", flush=True)
    return netlist, key


def compile_bench(args, netlist, netlist_key, models, work):
    # Hash the netlist, models, cells, bench and simulator
    icarus = tool_version(["iverilog", "-V"])
    key = digest([icarus, netlist_key], models + [args.cells, args.bench])
    simulation = os.path.join(work, f"xprop_{key}.vvp")
    if os.path.isfile(simulation):
        print(f"xprop: reusing compiled bench {simulation}", flush=True)
        return simulation

    # Compile in four-state Icarus
    partial = simulation + ".partial"
    command = ["iverilog", "-g2012", "-o", partial, "-s", BENCH_TOP,
               args.cells] + models + [netlist, args.bench]
    print(f"xprop: compiling with {icarus}", flush=True)
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        print(line, flush=True)
    if result.returncode:
        sys.exit("xprop: FAIL, Icarus cannot compile the elaborated netlist")
    os.replace(partial, simulation)
    replace_stale(work, "xprop_*.vvp", simulation)
    print(f"xprop: compiled ({time.time() - started:.0f} s)", flush=True)
    return simulation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="tree that holds designs/ and rtl/")
    parser.add_argument("--models", required=True, help="directory of the macro models")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    started = time.time()

    # Read the file list of the top
    with open(os.path.join(args.root, "designs", f"{TOP}.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(args.root, path) for path in design["files"]]
    models = sorted(glob.glob(os.path.join(args.models, "*.sv")))
    if not models:
        sys.exit(f"xprop: FAIL, no macro models in {args.models}")
    for path in sources + models + [args.cells, args.bench]:
        if not os.path.isfile(path):
            sys.exit(f"xprop: FAIL, missing {path}")
    os.makedirs(args.work, exist_ok=True)

    netlist, netlist_key = elaborate(args, design, sources, models, args.work)
    simulation = compile_bench(args, netlist, netlist_key, models, args.work)

    # Name what a four-state run cannot show
    print("xprop: a four-state simulation cannot show a fault that depends on the divider's power-on value, "
          "since that value is unknown here; the two-state bench runs test it, the RTL from a zero start "
          "and the gate-level runs from random starts", flush=True)

    # Simulate each power-on form
    # The AXI4-Lite reset alone is left out: the divider is cleared only in a
    # joint reset, so s_axil_aclk would stay unknown throughout.
    failed = []
    logs = []
    for form, name in POWER_ON_FORMS:
        print(f"xprop: simulating, {name}", flush=True)
        try:
            result = subprocess.run(["vvp", "-n", simulation, f"+power_on={form}"], capture_output=True, text=True,
                                    timeout=600)
        except subprocess.TimeoutExpired:
            sys.exit(f"xprop: FAIL, simulation timed out, {name}")
        output = result.stdout + result.stderr
        logs.append(f"# {name}\n{output}")
        for line in output.splitlines():
            if line.startswith("xprop") or "ERROR" in line or "FATAL" in line:
                print(line, flush=True)

        # Name the outputs that failed, in or after the reset
        unknown = list(dict.fromkeys(re.findall(r"^xprop: (\w+): FAIL", output, re.M)))
        if unknown:
            print(f"xprop: X, Z or a reset value missed on {', '.join(unknown)}, {name}", flush=True)
        if result.returncode or unknown or not re.search(r"^xprop: PASS, ", output, re.M):
            failed.append(name)
    with open(os.path.join(args.work, "simulation.log"), "w") as handle:
        handle.write("\n".join(logs))

    elapsed = time.time() - started
    if failed:
        sys.exit(f"xprop: FAIL, {'; '.join(failed)} ({elapsed:.0f} s)")
    print(f"xprop: PASS ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
