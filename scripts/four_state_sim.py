#!/usr/bin/env python3
"""Four-state simulation of cdu in Icarus, with resets at power-up and in mid-traffic"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# power-up reset only, and resets of each domain in mid-traffic
BENCHES = {"power_up": ("tb/cdu_x_tb.sv", "cdu_x_tb"), "resets": ("tb/cdu_x_reset_tb.sv", "cdu_x_reset_tb")}
MACROS = ["fakeram7_256x34", "fakeram_256x128", "fakeram_256x64", "fakeram7_2048x39"]
BANK_MACROS = ["fakeram7_256x34", "fakeram_256x128"]
CELL_LIBRARY = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
SIM_SECONDS = 240


def fail(message):
    print(f"FOUR-STATE FAIL: {message}")
    sys.exit(1)


def strip_specify(text):
    return re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)


def macro_model(kit_verilog, name):
    """The kit's behavioural SRAM model. Its write ORs the new word into the
    old one, which keeps an X word at X for ever, so the write is made a plain
    store. Icarus rejects the edge-sensitive path in its specify block."""
    with open(os.path.join(kit_verilog, f"{name}.v")) as handle:
        text = handle.read()
    fixed = text.replace("(wd_in) | (mem[addr_in])", "(wd_in)")
    if fixed == text:
        fail(f"write of {name} not found in the kit's model")
    return strip_specify(fixed)


def checked_macro_model(kit_verilog, name, bench_top):
    """The macro model with a check of its enables. Icarus takes an unknown chip
    enable as 0, so such a write would be lost without a trace. The bank macros
    are swept after reset and must never be written with unknown data."""
    text = macro_model(kit_verilog, name)
    written = " || (ce_in && we_in && $isunknown(wd_in))" if name in BANK_MACROS else ""
    check = f"""
   always @(posedge clk)
      if ({bench_top}.armed && ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in))){written}))
         {bench_top}.fail($sformatf("%m: ce_in %b we_in %b addr_in %h", ce_in, we_in, addr_in));

endmodule"""
    head, found, tail = text.rpartition("endmodule")
    if not found:
        fail(f"end of {name} not found in the kit's model")
    return head + check + tail


def clock_gate_model(kit_verilog, bench_top=None):
    """The kit's ICG cell with its latch primitive. The timing checks drive
    the delayed copies of the inputs, which Icarus leaves floating, so the
    function reads the pins themselves. An unknown enable makes the gated
    clock rise from 0 to x, which Icarus counts as an edge, so the register
    behind it loads as if enabled. The check makes that enable visible."""
    with open(os.path.join(kit_verilog, "stdcell", CELL_LIBRARY)) as handle:
        text = handle.read()
    cell = re.search(r"module ICGx1_ASAP7_75t_R\b.*?endmodule", text, re.S)
    latch = re.search(r"primitive altos_latch\b.*?endprimitive", text, re.S)
    if not cell or not latch:
        fail("ICGx1_ASAP7_75t_R or altos_latch not found in the kit's cell models")
    body = strip_specify(cell.group(0))
    body = re.sub(r"wire delayed_[^;]*;", "", body)
    body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
    check = f"""
	always @(posedge CLK)
		if ({bench_top}.armed && $isunknown(ENA))
			{bench_top}.fail($sformatf("%m: enable %b", ENA));

endmodule"""
    if bench_top is None:
        return "`timescale 1ns/10ps\n" + latch.group(0) + "\n" + body + "\n"
    head, _, tail = body.rpartition("endmodule")
    return "`timescale 1ns/10ps\n" + latch.group(0) + "\n" + head + check + tail + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder that holds the RTL files of design.json")
    parser.add_argument("--out", default="build/four_state")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bench's traffic")
    parser.add_argument("--bench", choices=sorted(BENCHES), default="power_up")
    arguments = parser.parse_args()
    bench, bench_top = BENCHES[arguments.bench]
    checked = arguments.bench == "resets"
    os.chdir(ROOT)

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    kit_verilog = os.path.join(flow_home, "platforms", "asap7", "verilog")

    with open("design.json") as handle:
        design = json.load(handle)
    sources = [os.path.join(arguments.rtl, os.path.relpath(path, "rtl")) for path in design["files"]]
    for path in sources + [bench]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # run-time copies of the kit's models
    os.makedirs(arguments.out, exist_ok=True)
    models = []
    for name in MACROS:
        path = os.path.join(arguments.out, f"{name}.v")
        with open(path, "w") as handle:
            handle.write(checked_macro_model(kit_verilog, name, bench_top) if checked else macro_model(kit_verilog, name))
        models.append(path)
    path = os.path.join(arguments.out, "clock_gate.v")
    with open(path, "w") as handle:
        handle.write(clock_gate_model(kit_verilog, bench_top if checked else None))
    models.append(path)

    # compile
    image = os.path.join(arguments.out, "cdu_x_tb.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", bench_top] + models + sources + [bench]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        fail("iverilog not found")
    with open(os.path.join(arguments.out, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    # Icarus widens the sensitivity of some always_comb blocks and says so;
    # that changes no result, so only other messages are shown.
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                if "constant selects in always_* processes" not in line]
    if compiled.returncode != 0:
        print("\n".join(messages[:40]))
        fail(f"iverilog exited with {compiled.returncode}")
    if messages:
        print("\n".join(messages[:40]))

    # run, logging straight to the file so that a run cut off by the time limit leaves its lines
    log = os.path.join(arguments.out, "sim.log")
    with open(log, "w") as handle:
        try:
            run = subprocess.run(["vvp", "-n", image, f"+seed={arguments.seed}"], stdout=handle,
                                 stderr=subprocess.STDOUT, timeout=SIM_SECONDS)
        except subprocess.TimeoutExpired:
            run = None
        except FileNotFoundError:
            fail("vvp not found")
    with open(log) as handle:
        output = handle.read()
    for line in output.splitlines():
        if line.startswith("X-CHECK FAIL") or line.startswith("FOUR-STATE "):
            print(line)
    if run is None:
        fail(f"vvp ran past {SIM_SECONDS} s")
    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode}")

    # The kit's macro models print a warning when they corrupt their contents.
    corrupted = [line for line in output.splitlines() if line.startswith("warning:")]
    if corrupted:
        print("\n".join(corrupted[:10]))
        fail(f"{len(corrupted)} macro warnings")
    verdict = [line for line in output.splitlines() if re.match(r"FOUR-STATE (PASS|FAIL)", line)]
    if len(verdict) != 1:
        fail("no summary line from the bench")
    sys.exit(0 if verdict[0].startswith("FOUR-STATE PASS") else 1)


if __name__ == "__main__":
    main()
