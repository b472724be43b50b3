#!/usr/bin/env python3

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

SCAN_NETLIST = """module shift_case (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0;
 wire a1;
 wire a1n;
 wire a2;
 wire q1;
 wire q2;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(a2), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(a2), .SE(scan_en), .SI(a0), .QN(a1));
 INVx1_ASAP7_75t_R i1 (.A(a1), .Y(a1n));
 SDFHx1_ASAP7_75t_SL f2 (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1n), .QN(a2));
 BUFx2_ASAP7_75t_R o0 (.A(a2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R s1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(q1));
 SDFHx1_ASAP7_75t_R s2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
 BUFx2_ASAP7_75t_R o1 (.A(q2), .Y(scan_out[1]));
endmodule
"""

SCAN_FAULTS = {
    "good": ([], 0, None),
    "broken_chain": ([(".SE(scan_en), .SI(a0)", ".SE(scan_en), .SI(1'b0)")], 1, "chain 0 breaks after 1 flops"),
    "enable_tied_low": ([(".SE(scan_en), .SI(a0)", ".SE(1'b0), .SI(a0)")], 1, "chain 0: traced 3 flops"),
    "ends_on_first_stage": ([(".SI(scan_in[1]), .QN(q1)", ".SI(q2), .QN(q1)"),
                             (".D(q1), .SE(scan_en), .SI(q1)", ".D(q1), .SE(scan_en), .SI(scan_in[1])"),
                             (".A(q2), .Y(scan_out[1])", ".A(q1), .Y(scan_out[1])")],
                            1, "ends on the synchronizer first stage s1"),
}

SLVT_CASE = """read_lef {platform}/lef/asap7_tech_1x_201209.lef
read_lef {platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef {platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip slvt_case]
set index 0
foreach master {{{masters}}} {{
  odb::dbInst_create $block [$db findMaster $master] cell[incr index]
}}
write_db {path}
"""

FLOORPLAN_FAULT = """read_db {source}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank [$block findInst u_bank3]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation [expr {{$x + 2 * $dbu}}] $y
set bterm [$block findBTerm lk0_req_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {{[$box yMax] - [$box yMin]}}]
set width [expr {{[$box xMax] - [$box xMin]}}]
set die [$block getDieArea]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {{[$die xMax] - $width}}] [$box yMin] [$die xMax] [expr {{[$box yMin] + $height}}]
$pin setPlacementStatus PLACED
write_db {path}
"""

FLAT_NETLIST = """module mmu (clk, a, y);
 input clk;
 input a;
 output y;

 mmu_bank u_bank0 (.clk(clk));
 BUFx2_ASAP7_75t_R b0 (.A(a), .Y(y));
endmodule
"""


def run(command, env=None, timeout=3600):
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT,
                            env={**os.environ, **(env or {})})
    return result.returncode, result.stdout + result.stderr


class Results:
    def __init__(self):
        self.rows = []

    def expect(self, check, case, code, output, fails, message):
        verdict = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]
        verdict = verdict[-1] if verdict else "no verdict"
        if fails:
            good = code != 0 and (message is None or message in output)
        else:
            good = code == 0
        self.rows.append(good)
        wanted = f"fails with '{message}'" if fails else "passes"
        print(f"{'ok ' if good else 'BAD'} {check} {case}: {wanted}; got exit {code}, {verdict}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--partition-odbs", nargs=2, required=True)
    args = parser.parse_args()
    work = (ROOT / args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    results = Results()

    # scan: a synchronizer chain and a plain chain, then each fault in a copy
    (work / "shift_case.json").write_text('{"clocks": [{"port": "clk"}], "reset": {"port": "rst_n", "active": "low"}}\n')
    (work / "shift_case.toml").write_text('[[crossing]]\nscheme = "reset"\nfrom = ["rst_n"]\n')
    for case, (edits, fails, message) in SCAN_FAULTS.items():
        text = SCAN_NETLIST
        for old, new in edits:
            if old not in text:
                raise SystemExit(f"selftest: scan case {case} does not apply")
            text = text.replace(old, new)
        netlist = work / f"scan_{case}.v"
        netlist.write_text(text)
        code, output = run([sys.executable, str(SCRIPTS / "scan_shift.py"), "--top", "shift_case",
                            "--design", str(work / "shift_case.json"), "--config", str(work / "shift_case.toml"),
                            "--work", str(work / f"scan_{case}"), str(netlist)])
        results.expect("scan", case, code, output, fails, message)
    code, output = run([sys.executable, str(SCRIPTS / "scan_shift.py"), "--top", "shift_case", "--limit", "2",
                        "--design", str(work / "shift_case.json"), "--config", str(work / "shift_case.toml"),
                        "--work", str(work / "scan_limit"), str(work / "scan_good.v")])
    results.expect("scan", "over_limit", code, output, True, "chain 0 has 3 flops, more than 2")

    # xprop: the front end's reset copy never loads, so its readies stay unknown
    shutil.copytree(ROOT / "rtl", work / "rtl")
    top = work / "rtl/mmu.sv"
    text = top.read_text()
    if "front_rst_n <= core_sync_n;" not in text:
        raise SystemExit("selftest: the xprop fault does not apply to rtl/mmu.sv")
    top.write_text(text.replace("front_rst_n <= core_sync_n;", "front_rst_n <= front_rst_n;"))
    code, output = run([sys.executable, str(SCRIPTS / "xprop_reset.py"), "--source-dir", str(work),
                        "--lengths", "6:2", "--work", str(work / "xprop")])
    results.expect("xprop", "front_reset_lost", code, output, True, "UNKNOWN lk0_rsp_valid")

    # slvt: one SLVT cell in four passes, three fail
    for case, masters, fails in [("quarter", "INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R", False),
                                 ("three_quarters", "INVx1_ASAP7_75t_SL BUFx2_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL INVx1_ASAP7_75t_R", True)]:
        odb = work / f"slvt_{case}.odb"
        script = work / f"slvt_{case}.tcl"
        script.write_text(SLVT_CASE.format(platform=PLATFORM, masters=masters, path=odb))
        code, output = run(["openroad", "-no_init", "-exit", str(script)])
        if code:
            raise SystemExit(f"selftest: could not build the SLVT case\n{output[-2000:]}")
        code, output = run(["openroad", "-no_init", "-exit", str(SCRIPTS / "slvt_share.tcl")],
                           env={"LEVELS": f"slvt_case {odb} 1"})
        results.expect("slvt", case, code, output, fails, "slvt_case: 75.0% SLVT" if fails else None)
    code, output = run(["openroad", "-no_init", "-exit", str(SCRIPTS / "slvt_share.tcl")],
                       env={"LEVELS": f"slvt_case {work / 'missing.odb'} 1"})
    results.expect("slvt", "missing_database", code, output, True, "does not exist")

    # floorplan: u_bank3 moved 2 um east and a lookup pin moved to the east edge, in a copy of the top
    for path in [args.top_odb, *args.partition_odbs]:
        if not Path(path).exists():
            print(f"BAD floorplan: {path} does not exist, so the floorplan fault cannot be planted")
            results.rows.append(False)
            break
    else:
        odb = work / "floorplan_fault.odb"
        script = work / "floorplan_fault.tcl"
        script.write_text(FLOORPLAN_FAULT.format(source=Path(args.top_odb).resolve(), path=odb))
        code, output = run(["openroad", "-no_init", "-exit", str(script)])
        if code:
            raise SystemExit(f"selftest: could not plant the floorplan fault\n{output[-2000:]}")
        partitions = f"mmu_bank {args.partition_odbs[0]} mmu_walker {args.partition_odbs[1]}"
        code, output = run(["openroad", "-no_init", "-exit", str(SCRIPTS / "floorplan_check.tcl")],
                           env={"TOP_ODB": str(odb), "PARTITIONS": partitions})
        results.expect("floorplan", "bank_moved", code, output, True, "channel between u_bank2 and u_bank3 is 14.0")
        results.expect("floorplan", "pin_on_wrong_edge", code, output, True, "port lk0_req_valid is not on the west edge")

    # flat: a partition without its netlist, and a parasitics file that does not exist
    netlist = work / "flat_case.v"
    netlist.write_text(FLAT_NETLIST)
    spef = work / "flat_case.spef"
    spef.write_text("*SPEF \"ieee 1481-1999\"\n")
    flat = {"CORNER": "SS", "MODE": "func", "TOP": "mmu", "NETLISTS": str(netlist), "SDC": "constraints/mmu.sdc"}
    code, output = run(["sta", "-no_init", "-exit", str(SCRIPTS / "flat_timing.tcl")],
                       env={**flat, "SPEFS": f"- {spef} u_bank0 {spef}", "REPORTS": str(work / "flat_black_box")})
    results.expect("flat", "partition_not_linked", code, output, True, "have no timing model")
    code, output = run(["sta", "-no_init", "-exit", str(SCRIPTS / "flat_timing.tcl")],
                       env={**flat, "SPEFS": f"- {work / 'missing.spef'}", "REPORTS": str(work / "flat_missing")})
    results.expect("flat", "missing_parasitics", code, output, True, "missing.spef does not exist")

    if not all(results.rows):
        print(f"FAIL selftest: {results.rows.count(False)} of {len(results.rows)} cases did not behave")
        return 1
    print(f"PASS selftest: every check failed on each of its planted faults ({len(results.rows)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
