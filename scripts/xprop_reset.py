#!/usr/bin/env python3

import argparse
import json
import subprocess
import sys
from pathlib import Path

CONTROL_OUTPUTS = [
    "lk0_req_ready", "lk0_rsp_valid", "lk1_req_ready", "lk1_rsp_valid",
    "l2_req_valid", "l2_req_op", "l2_req_id", "l2_rsp_ready",
    "inv_ready", "inv_done",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp",
    "scan_out",
]

TESTBENCH = """`timescale 1ps/1fs
module xprop_tb;
  import mmu_pkg::*;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // idle inputs
  logic lk0_req_valid = 1'b0;
  logic [REQ_W-1:0] lk0_req_data = '0;
  logic lk1_req_valid = 1'b0;
  logic [REQ_W-1:0] lk1_req_data = '0;
  logic l2_req_ready = 1'b1;
  logic l2_rsp_valid = 1'b0;
  logic [3:0] l2_rsp_id = '0;
  logic [63:0] l2_rsp_data = '0;
  logic l2_rsp_err = 1'b0;
  logic inv_valid = 1'b0;
  logic [127:0] inv_data = '0;
  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b1;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // outputs
  logic lk0_req_ready;
  logic lk0_rsp_valid;
  logic [RSP_W-1:0] lk0_rsp_data;
  logic lk1_req_ready;
  logic lk1_rsp_valid;
  logic [RSP_W-1:0] lk1_rsp_data;
  logic l2_req_valid;
  logic [1:0] l2_req_op;
  logic [3:0] l2_req_id;
  logic [55:3] l2_req_addr;
  logic [63:0] l2_req_cmp;
  logic [63:0] l2_req_swap;
  logic l2_rsp_ready;
  logic inv_ready;
  logic inv_done;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  mmu dut (.*);

  // axi_clk rises with every second rise of clk, in the same time step
  always begin
    #555.5 clk = 1'b0;
    #555.5 clk = 1'b1;
    axi_clk = ~axi_clk;
  end

  integer core_cycles;
  integer axi_cycles;
  integer idle_cycles;
  integer unknown;
  logic [%COUNT%-1:0] reported = '0;

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles)) core_cycles = 6;
    if (!$value$plusargs("axi_cycles=%d", axi_cycles)) axi_cycles = 2;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 64;
    unknown = 0;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (axi_cycles) @(posedge axi_clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
      end
    join
    repeat (idle_cycles) begin
      @(negedge clk);
%CHECKS%
    end
    $display("RESULT %0d unknown", unknown);
    $finish;
  end
endmodule
"""

CHECK = """      if ((^{name}) === 1'bx) begin
        if (!reported[{index}]) $display("UNKNOWN {name} = %b from %0.1f ns", {name}, $realtime / 1000.0);
        reported[{index}] = 1'b1;
        unknown = unknown + 1;
      end"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/mmu.json")
    parser.add_argument("--source-dir", default=".", help="folder that the design file's paths start from")
    parser.add_argument("--models", nargs="*", default=["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv"])
    parser.add_argument("--lengths", nargs="*", default=["6:2", "32:16"], help="reset lengths, clk:axi_clk cycles")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    design = json.loads(Path(args.design).read_text())
    sources = [Path(args.source_dir) / name for name in design["files"]] + [Path(m) for m in args.models]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        print(f"FAIL xprop: missing {' '.join(missing)}")
        return 1
    checks = "\n".join(CHECK.format(name=name, index=index) for index, name in enumerate(CONTROL_OUTPUTS))
    (work / "xprop_tb.sv").write_text(TESTBENCH.replace("%CHECKS%", checks).replace("%COUNT%", str(len(CONTROL_OUTPUTS))))

    build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "xprop_tb.vvp"), "-s", "xprop_tb",
                            *map(str, sources), str(work / "xprop_tb.sv")], capture_output=True, text=True)
    if build.returncode:
        print(build.stderr[-3000:])
        print("FAIL xprop: the RTL does not compile in Icarus")
        return 1

    failed = False
    for length in args.lengths:
        core, axi = length.split(":")
        run = subprocess.run(["vvp", "-n", str(work / "xprop_tb.vvp"), f"+core_cycles={core}", f"+axi_cycles={axi}"],
                             capture_output=True, text=True, timeout=1800)
        (work / f"reset_{core}_{axi}.log").write_text(run.stdout + run.stderr)
        result = [line for line in run.stdout.splitlines() if line.startswith("RESULT ")]
        for line in run.stdout.splitlines():
            if line.startswith("UNKNOWN "):
                print(f"  {line}")
        if not result:
            print(f"reset of {core} clk and {axi} axi_clk cycles: the simulation did not finish")
            failed = True
            continue
        unknown = int(result[0].split()[1])
        print(f"reset of {core} clk and {axi} axi_clk cycles: {unknown} unknown control output values in 64 idle cycles")
        failed |= unknown > 0

    if failed:
        print("FAIL xprop: a control output of mmu is unknown after reset")
        return 1
    print(f"PASS xprop: every control output of mmu is known in 64 cycles after each reset ({', '.join(args.lengths)} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
