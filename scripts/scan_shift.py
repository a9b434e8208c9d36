#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 16
ICG_MODEL = """module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE); logic state; always_latch if (!CLK) state = ENA | SE; assign GCLK = CLK & state; endmodule
"""
ICG_MASTER = re.compile(r"ICGx\w+_ASAP7_75t_\w+")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"scan shift: {message}", flush=True)


def run(command, log, seconds):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {seconds} s, see {log}")
    except OSError as error:
        fail(f"{command[0]} could not start: {error}")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} ended with status {result.returncode}, see {log}")


# Read the chain list
# Each row gives the chain, the position, the flop and whether the bit that
# the flop stores is inverted against scan_in. The columns are found by the
# header. Anything after the first blank line that follows the rows is a
# summary and is not read.
def read_chains(path):
    chains = {}
    rows = 0
    with open(path) as report:
        lines = report.read().splitlines()
    header = lines[0].split() if lines else []
    columns = {}
    for name, aliases in (("chain", ["chain"]), ("position", ["position"]), ("flop", ["flop"]),
                          ("inverted", ["inverted", "inversion"])):
        found = [header.index(alias) for alias in aliases if alias in header]
        if len(header) != 4 or not found:
            fail(f"{path} does not start with a header of chain, position, flop and inversion")
        columns[name] = found[0]
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 4 or not all(fields[columns[name]].isdigit() for name in ("chain", "position")) \
                or fields[columns["inverted"]] not in ("0", "1"):
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(fields[columns["chain"]]), int(fields[columns["position"]])
        inverted = int(fields[columns["inverted"]])
        flop = fields[columns["flop"]].replace("\\[", "[").replace("\\]", "]")
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        flops.append((flop, inverted))
        rows += 1
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains, rows


# Find every instance and its master in the netlist
def read_instances(path):
    pattern = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)")
    instances = {}
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            name = match.group(2).lstrip("\\")
            instances[name] = (match.group(1), match.group(3).strip().startswith(");"))
    return instances


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of the netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--odb")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    # Check the tools and inputs
    for tool in ("yosys", "verilator", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in (arguments.netlist or arguments.odb, arguments.chains, "scripts/scan_shift.sv"):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    macros = sorted(glob.glob("sim/macros/*.sv"))
    if len(macros) != 4:
        fail(f"expected four macro models in sim/macros, found {len(macros)}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Write the netlist of the database
    if arguments.odb:
        step(f"writing the netlist of {arguments.odb}")
        arguments.netlist = str(work / "netlist.v")
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {arguments.odb}\nwrite_verilog {arguments.netlist}\n")
        os.environ["QT_QPA_PLATFORM"] = "offscreen"
        run(["timeout", "900", "openroad", "-exit", "-no_init", "-threads", "1", str(script)], work / "netlist.log", 960)

    # Read the chains and match them to the netlist
    chains, rows = read_chains(arguments.chains)
    step(f"{rows} flops in {len(chains)} chains in {arguments.chains}")
    instances = read_instances(arguments.netlist)
    # Unused spare flops stay off the chains; a spare on a chain is shifted
    spare_flop = re.compile(r"spare_\d+_flop\d+")
    all_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    listed = set()
    for chain, flops in chains.items():
        for flop, _ in flops:
            if flop not in all_flops:
                fail(f"chain {chain}: {flop} is not a scan flop of {arguments.netlist}")
            listed.add(flop)
    spares = {name for name in all_flops - listed if spare_flop.fullmatch(name)}
    scan_flops = all_flops - spares
    if len(listed) != rows:
        fail(f"{rows - len(listed)} flops are listed twice")
    if listed != scan_flops:
        missing = sorted(scan_flops - listed)
        fail(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
    step(f"{len(instances)} instances and {len(scan_flops)} scan flops in {arguments.netlist}, {len(spares)} spare flops off the chains")

    # Build the cell models from the Liberty files
    # The clock gate has no function in Liberty, so read_liberty leaves it
    # out and its model is written here.
    libraries = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {vt} Liberty file at SS")
            libraries.append(found[0])
    cells = work / "cells.v"
    run(["timeout", "600", "yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"],
        work / "cells.log", 660)
    # Give every clock gate master of the netlist the same model, in case
    # the clock tree has resized some.
    gates = sorted({master for master, _ in instances.values() if ICG_MASTER.fullmatch(master)} | {"ICGx1_ASAP7_75t_L"})
    icg = "".join(ICG_MODEL.replace("ICGx1_ASAP7_75t_L", master) for master in gates)
    (work / "icg.v").write_text(icg)
    modelled = set(re.findall(r"^module\s+(\w+)", cells.read_text() + icg, re.MULTILINE))
    for model in macros:
        modelled.update(re.findall(r"^module\s+(\w+)", Path(model).read_text(), re.MULTILINE))

    # Give physical cells without pins an empty model
    physical = set()
    for name, (master, unconnected) in instances.items():
        if master in modelled:
            continue
        if not unconnected:
            fail(f"no model for {master} ({name})")
        physical.add(master)
    (work / "physical.v").write_text("".join(f"module {master}();\nendmodule\n" for master in sorted(physical)))
    step(f"{len(modelled)} cell and macro models, empty models for {', '.join(sorted(physical)) or 'no cell'}")

    # Compile with Verilator
    step("compiling with Verilator")
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    sources = [str(cells), str(work / "icg.v"), str(work / "physical.v"), *macros, arguments.netlist, "scripts/scan_shift.sv"]
    run(["timeout", "3000", "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "--Mdir", str(objects), "-j", str(arguments.threads),
         "-CFLAGS", "-O1", *sources], work / "compile.log", 3060)

    # Shift every chain
    # scan_out is the QN of the last flop, so it is inverted against the
    # bit that the last flop stores.
    plusargs = []
    for chain in range(CHAINS):
        flops = chains[chain]
        plusargs.append(f"+length{chain}={len(flops)}")
        plusargs.append(f"+invert{chain}={flops[-1][1] ^ 1}")
    step("shifting")
    log = work / "run.log"
    run(["timeout", "900", str(objects / "Vscan_shift_tb"), *plusargs], log, 960)
    output = log.read_text()
    print(output, end="", flush=True)
    verdicts = [line for line in output.splitlines() if line.startswith("SCAN SHIFT ")]
    if not verdicts or not verdicts[-1].startswith("SCAN SHIFT PASS"):
        fail(f"no PASS line in {log}")


if __name__ == "__main__":
    main()
