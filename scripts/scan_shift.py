#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
HEADER = "chain position instance clock inverting"


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# The first argument is a gate netlist, the second the chain list that the scan stage wrote.
if len(sys.argv) not in (2, 3):
    fail("usage: scan_shift.py NETLIST [CHAIN_LIST]")
root = Path(__file__).resolve().parent.parent
netlist = Path(sys.argv[1]).absolute()
chain_list = Path(sys.argv[2]).absolute() if len(sys.argv) == 3 else root / "build/acq/reports/scan_chains.txt"
os.chdir(root)

# TOOLS AND INPUTS
# Icarus 12 leaves the delayed signals of the cells' timing checks undriven, so version 13 or later is
# needed, with vvp from the same installation.
iverilog = shutil.which("iverilog")
if iverilog is None:
    fail("iverilog not found")
version = re.search(r"version (\d+)\.", subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout)
if version is None or int(version.group(1)) < 13:
    fail(f"Icarus Verilog 13 or later is needed, {iverilog} is version {version.group(1) if version else 'unknown'}")
vvp = Path(iverilog).parent / "vvp"
if not os.access(vvp, os.X_OK):
    fail(f"{vvp} not found")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
kit_verilog = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog"
cell_models = [kit_verilog / f"stdcell/asap7sc7p5t_{group}_RVT_TT_201020.v" for group in ("AO", "INVBUF", "OA", "SIMPLE")]
cell_models += [kit_verilog / "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v", kit_verilog / "stdcell/empty.v"]
bench = Path("tests/scan_shift_tb.sv")
register_file = Path("model/fakeregfile_128x64.v")
for file in cell_models + [kit_verilog / "fakeram_256x64.v", register_file, bench, netlist, chain_list]:
    if not file.is_file():
        fail(f"missing {file}")

# CHAIN LIST
lines = chain_list.read_text().splitlines()
if not lines or lines[0].split() != HEADER.split():
    fail(f"{chain_list} does not begin with the line '{HEADER}'")
lengths = [0] * CHAINS
inversions = [0] * CHAINS
for number, line in enumerate(lines[1:], start=2):
    fields = line.split()
    if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("yes", "no"):
        fail(f"{chain_list} line {number} is not understood: {line}")
    chain, position = int(fields[0]), int(fields[1])
    if chain >= CHAINS or position != lengths[chain]:
        fail(f"{chain_list} line {number} is out of order: {line}")
    lengths[chain] += 1
    inversions[chain] += fields[4] == "yes"
if 0 in lengths:
    fail(f"{chain_list} has no flop on chain {lengths.index(0)}")

work = Path("build/scan/shift") / netlist.stem
work.mkdir(parents=True, exist_ok=True)
(work / "chains.txt").write_text("".join(f"{k} {lengths[k]} {inversions[k]}\n" for k in range(CHAINS)))

# MACRO MODELS
# The specify block of the kit's fakeram_256x64 model does not parse in Icarus, so a copy without it is read.
ram_model = (kit_verilog / "fakeram_256x64.v").read_text()
ram_model = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", ram_model, flags=re.S | re.M)
if "specify" in ram_model:
    fail("the kit's fakeram_256x64 model has changed, its specify block could not be removed")
(work / "fakeram_256x64.v").write_text(ram_model)

# NETLIST COPY
# The kit ships models for the RVT cells only, and the LVT and SLVT cells have the same function, so the
# copy names them as RVT. The models have no clock-to-output delay: a flop that sits behind more clock
# buffers than its predecessor would take the predecessor's new value. Each flop output is delayed by
# 50 ps in the copy to avoid that.
vt = re.compile(r"\b([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)\b")
flop = re.compile(r"^\s*(SDF|DFF)[HL]\w*_ASAP7_75t_R\s")
output = re.compile(r"\.QN\(([^()]*\S[^()]*)\)")
copy = ["`timescale 1ns/1ps\n"]
block = []
delayed = 0
with open(netlist) as source:
    for line in source:
        line = vt.sub(r"\1_R", line)
        if not block and not flop.match(line):
            copy.append(line)
            continue
        block.append(line)
        if not line.rstrip().endswith(");"):
            continue
        text = "".join(block)
        block = []
        found = output.search(text)
        if found is None:
            copy.append(text)
            continue
        delayed += 1
        copy.append(f" wire scan_qn{delayed};\n")
        copy.append(text[:found.start()] + f".QN(scan_qn{delayed})" + text[found.end():])
        copy.append(f" assign #0.05 {found.group(1)} = scan_qn{delayed};\n")
if block:
    fail(f"{netlist} ends inside a flop instance")
if delayed < sum(lengths):
    fail(f"{netlist} has {delayed} flops with an output, the chain list {sum(lengths)}")
(work / "netlist.v").write_text("".join(copy))

# BUILD
start = time.time()
sources = [bench, work / "netlist.v", work / "fakeram_256x64.v", register_file] + cell_models
build = subprocess.run([iverilog, "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb"]
                       + [str(file) for file in sources], capture_output=True, text=True)
(work / "iverilog.log").write_text(build.stdout + build.stderr)
for line in (build.stdout + build.stderr).splitlines():
    if "sorry: ifnone with an edge-sensitive path" not in line and "sorry: constant selects in always_" not in line:
        print(line)
if build.returncode != 0:
    fail(f"iverilog could not build the simulation of {netlist} (log in {work}/iverilog.log)")

# RUN
run = subprocess.run([str(vvp), "-n", str(work / "scan_shift.vvp"), f"+chains={work}/chains.txt"],
                     capture_output=True, text=True)
(work / "run.log").write_text(run.stdout + run.stderr)
# The macros see unknown addresses while the core shifts, which their model reports on every access.
shown = [line for line in run.stdout.splitlines() if not line.startswith("warning: ce_in=1")]
print("\n".join(shown[-40:]))
print(f"scan shift {netlist.stem}: {sum(lengths)} flops, {time.time() - start:.0f} s to build and run")
if run.returncode != 0:
    fail(f"vvp exited with {run.returncode}")
if "SCAN SHIFT FAIL" in run.stdout:
    sys.exit(1)
if "SCAN SHIFT PASS" not in run.stdout:
    fail(f"the run did not finish (log in {work}/run.log)")
