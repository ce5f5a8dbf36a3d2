#!/usr/bin/env python3
"""Runs one test of the top-level testbench outside the sign-off run list, in
Verilator, with the kit's SRAM models (writes stored plainly, as in the
four-state simulation). CDU_BENCH_INSIDE lets these runs reach inside the
design: to set the counter registers near their wrap, and to check that the
register port's held request stays still while the clk side may read it. Exits
1 unless the run's last line is BENCH PASS."""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from four_state_sim import MACROS, macro_model  # noqa: E402


# The kit's clock gate, as its Verilog model's function: a latch open while the clock is low.
CLOCK_GATE = """
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("BENCH FAIL: FLOW_HOME is not set")
        return 1
    kit_verilog = os.path.join(flow_home, "platforms", "asap7", "verilog")
    os.makedirs(args.out, exist_ok=True)
    models = os.path.join(args.out, "models.sv")
    with open(models, "w") as handle:
        for name in MACROS:
            handle.write(macro_model(kit_verilog, name) + "\n")
        handle.write(CLOCK_GATE)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [models] + design["files"] + design["bench"]["files"]
    period = design["clocks"][0]["period_ns"]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
             "--top-module", design["bench"]["top"], "--Mdir", os.path.join(args.out, "obj"),
             "-Itb", "-Irtl", "-DCDU_BENCH_INSIDE", "-j", "2"] + sources
    log = os.path.join(args.out, "build.log")
    with open(log, "w") as handle:
        if subprocess.call(build, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT):
            print(f"BENCH FAIL: build failed, see {log}")
            return 1

    binary = os.path.join(args.out, "obj", "V" + design["bench"]["top"])
    run = [binary, f"+test={args.test}", f"+period_ns={period}"]
    try:
        result = subprocess.run(run, cwd=ROOT, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        print(f"BENCH FAIL: {args.test} timed out")
        return 1
    with open(os.path.join(args.out, f"{args.test}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    # Verilator's own closing lines start with "- "
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    misses = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    for line in misses[:10]:
        print(line)
    if result.returncode or not lines or lines[-1].strip() != "BENCH PASS":
        print(f"BENCH FAIL: {args.test}, {len(misses)} failing lines, log in {args.out}/{args.test}.log")
        return 1
    print(f"BENCH PASS: {args.test}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
