#!/usr/bin/env python3

import argparse
import json
import os
import random
import re
import subprocess
import sys
import tomllib
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
STDCELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.S)
SHIFT_MARGIN = 64


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.insts = []
        self.aliases = {}

    def canon(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def bits_of(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_netlist(path, modules):
    tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("//", "/*"))]
    pos = 0

    def take():
        nonlocal pos
        pos += 1
        return tokens[pos - 1]

    def expression(module):
        token = take()
        if token == "{":
            found = []
            while tokens[pos] != "}":
                found += expression(module)
                if tokens[pos] == ",":
                    take()
            take()
            return found
        if "'" in token:
            return ["const"] * int(token.split("'")[0])
        name = token[1:] if token.startswith("\\") else token
        if tokens[pos] == "[":
            take()
            msb = int(take())
            lsb = msb
            if tokens[pos] == ":":
                take()
                lsb = int(take())
            take()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return bits_of(name, module.ranges)

    while pos < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while tokens[pos] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if tokens[pos] == "[":
                    take()
                    msb = int(take())
                    take()
                    span = (msb, int(take()))
                    take()
                while True:
                    name = take().lstrip("\\")
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports.append((keyword, name))
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression(module)
                take()
                right = expression(module)
                take()
                for a, b in zip(left, right):
                    if b != "const" and module.canon(a) != module.canon(b):
                        module.aliases[module.canon(a)] = module.canon(b)
            else:
                name = take().lstrip("\\")
                take()
                pins = {}
                while tokens[pos] != ")":
                    take()
                    pin = take()
                    take()
                    pins[pin] = expression(module) if tokens[pos] != ")" else []
                    take()
                    if tokens[pos] == ",":
                        take()
                take()
                take()
                module.insts.append((keyword, name, pins))
        take()
        modules[module.name] = module


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.views = {}

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        loads, drivers, pins_of = {}, {}, {}
        outputs = {name: {p for d, p in sub.ports if d == "output"} for name, sub in self.modules.items()}
        for cell, inst, pins in module.insts:
            sub = self.modules.get(cell)
            bit_pins = {}
            for pin, bits in pins.items():
                if sub and pin in sub.ranges:
                    names = bits_of(pin, sub.ranges)
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    if net == "const":
                        continue
                    net = module.canon(net)
                    bit_pins[pin_bit] = net
                    output = pin in outputs[cell] if sub else pin in OUTPUT_PINS
                    (drivers if output else loads).setdefault(net, []).append((inst, pin_bit))
            pins_of[inst] = (cell, bit_pins)
        port_nets = {}
        for direction, port in module.ports:
            for bit in bits_of(port, module.ranges):
                port_nets[module.canon(bit)] = (direction, bit)
        self.views[name] = (module, loads, drivers, pins_of, port_nets)
        return self.views[name]


def is_flop(cell):
    return bool(STDCELL.search(cell)) and re.match(r"(SDF|DFF)", cell)


def is_buffer(cell):
    return bool(STDCELL.search(cell)) and re.match(r"(BUF|HB|INV)", cell)


class Tracer:
    def __init__(self, design, top, asynchronous):
        self.design = design
        self.top = top
        self.asynchronous = set(asynchronous)
        self.walks = {}

    def source(self, name, net):
        """Driver of a net past buffers and inverters: ('port', name), ('flop', inst) or None."""
        module, loads, drivers, pins_of, port_nets = self.design.view(name)
        for _ in range(64):
            if net in port_nets and port_nets[net][0] == "input":
                return ("port", port_nets[net][1])
            found = drivers.get(net, [])
            if len(found) != 1:
                return None
            inst, pin = found[0]
            cell, bit_pins = pins_of[inst]
            if is_buffer(cell):
                net = bit_pins.get("A")
            elif is_flop(cell):
                return ("flop", inst)
            else:
                return None
        return None

    def next_stage(self, name, net):
        module, loads, drivers, pins_of, port_nets = self.design.view(name)
        found, stack, seen = [], [(net, 0)], set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in port_nets and port_nets[net][0] == "output" and port_nets[net][1].startswith("scan_out"):
                found.append(("out", port_nets[net][1], inverted))
            for inst, pin in loads.get(net, []):
                cell, bit_pins = pins_of[inst]
                if is_flop(cell) and pin == "SI":
                    found.append(("flop", inst, inverted))
                elif is_buffer(cell) and pin == "A" and "Y" in bit_pins:
                    stack.append((bit_pins["Y"], inverted ^ cell.startswith("INV")))
                elif cell in self.design.modules and pin.startswith("scan_in"):
                    found.append(("sub", (inst, pin), inverted))
        return found

    def walk(self, name, net):
        """Flops from a net to a scan_out port: (flops, inversions, port) or an error string."""
        key = (name, net)
        if key in self.walks:
            return self.walks[key]
        module, loads, drivers, pins_of, port_nets = self.design.view(name)
        flops, inversions, seen = [], 0, set()
        result = None
        while result is None:
            stages = self.next_stage(name, net)
            if len(stages) != 1:
                where = flops[-1][0] if flops else net
                result = f"breaks after {len(flops)} flops at {where} ({len(stages)} scan loads)"
                break
            kind, target, inverted = stages[0]
            inversions += inverted
            if kind == "out":
                result = (flops, inversions, target)
            elif kind == "flop":
                if target in seen:
                    result = f"loops at {target}"
                    break
                seen.add(target)
                cell, bit_pins = pins_of[target]
                clock = self.source(name, bit_pins.get("CLK"))
                first = name == self.top and self.is_first_stage(name, bit_pins.get("D"))
                flops.append((target, "", clock, first, bit_pins))
                output = "QN" if "QN" in bit_pins else "Q"
                inversions += output == "QN"
                net = bit_pins.get(output)
            else:
                inst, pin = target
                cell, bit_pins = pins_of[inst]
                inner = self.walk(cell, self.design.view(cell)[0].canon(pin))
                if isinstance(inner, str):
                    result = f"{inner} inside {inst}"
                    break
                flops += [(f"{inst}/{flop}", f"{inst}/{level}", clock, False, None) for flop, level, clock, _, _ in inner[0]]
                inversions += inner[1]
                net = bit_pins.get(inner[2])
                if net is None:
                    result = f"{inst}/{inner[2]} is open"
        self.walks[key] = result
        return result

    def is_first_stage(self, name, net):
        return self.source(name, net) in [("port", port) for port in self.asynchronous]

    def all_flops(self, name, prefix=""):
        module, loads, drivers, pins_of, port_nets = self.design.view(name)
        found = []
        for inst, (cell, bit_pins) in pins_of.items():
            if is_flop(cell):
                found.append(prefix + inst)
            elif cell in self.design.modules:
                found += self.all_flops(cell, f"{prefix}{inst}/")
        return found


def cell_models(work):
    path = work / "asap7_cells.v"
    sources = sorted((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_*.v")) + [PLATFORM / "verilog/stdcell/empty.v"]
    if len(sources) != 6 or not sources[-1].exists():
        raise SystemExit(f"FAIL scan: the cell models under {PLATFORM}/verilog/stdcell are not complete")
    text = "\n".join(source.read_text() for source in sources)
    with path.open("w") as out:
        for flavour in ("R", "L", "SL"):
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    return path


def macro_model(name, root):
    for candidate in [root / f"tb/models/{name}.sv", PLATFORM / f"verilog/{name}.sv", PLATFORM / f"verilog/{name}.v"]:
        if candidate.exists():
            return candidate
    return None


def write_netlist(odb, work):
    netlist = work / f"{odb.parent.parent.name}_{odb.stem}.v"
    views = Path(__file__).with_name("odb_views.tcl")
    run = subprocess.run(["openroad", "-no_init", "-exit", str(views)], capture_output=True, text=True,
                         env={**os.environ, "ODB": str(odb), "VERILOG": str(netlist)})
    if run.returncode or not netlist.exists():
        raise SystemExit(f"FAIL scan: openroad could not write a netlist from {odb}\n{run.stdout[-2000:]}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", help="design file, for clocks and resets")
    parser.add_argument("--config", help="signoff configuration, for asynchronous inputs")
    parser.add_argument("--limit", type=int, default=1000)
    parser.add_argument("--work", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("inputs", nargs="+", help="netlists (.v) or databases (.odb), top first")
    args = parser.parse_args()
    root = Path(args.root)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    for path in args.inputs:
        if not Path(path).exists():
            print(f"FAIL scan {args.top}: {path} does not exist")
            return 1
    netlists = [write_netlist(Path(p).resolve(), work) if p.endswith(".odb") else Path(p) for p in args.inputs]
    modules = {}
    for netlist in netlists:
        parse_netlist(netlist, modules)
    if args.top not in modules:
        print(f"FAIL scan {args.top}: no module {args.top} in {' '.join(map(str, netlists))}")
        return 1

    clocks, held = ["clk"], {"test_mode": 1, "scan_en": 1}
    if args.design:
        design_file = json.loads((root / args.design).read_text())
        clocks = [clock["port"] for clock in design_file["clocks"]]
        for reset in [design_file.get("reset")] + design_file.get("more_resets", []):
            if reset:
                held[reset["port"]] = 1 if reset["active"] == "low" else 0
    asynchronous = []
    if args.config:
        config = tomllib.loads((root / args.config).read_text())
        for crossing in config.get("crossing", []):
            asynchronous += crossing.get("from", [])

    # chains
    design = Design(modules)
    tracer = Tracer(design, args.top, asynchronous)
    top, loads, drivers, pins_of, port_nets = design.view(args.top)
    chain_count = len(bits_of("scan_in", top.ranges)) if any(p == "scan_in" for d, p in top.ports) else 0
    if chain_count == 0:
        print(f"FAIL scan {args.top}: no scan_in port")
        return 1
    failures, chains, chained = [], {}, set()
    for chain in range(chain_count):
        port = f"scan_in[{chain}]" if "scan_in" in top.ranges else "scan_in"
        result = tracer.walk(args.top, top.canon(port))
        if isinstance(result, str):
            failures.append(f"chain {chain} {result}")
            continue
        flops, inversions, end = result
        expected_end = port.replace("scan_in", "scan_out")
        if end != expected_end:
            failures.append(f"chain {chain} ends on {end}, not {expected_end}")
        if len(flops) > args.limit:
            failures.append(f"chain {chain} has {len(flops)} flops, more than {args.limit}")
        if not flops:
            failures.append(f"chain {chain} holds no flop")
            continue
        if len({level for _, level, *_ in flops}) > 1:
            failures.append(f"chain {chain} crosses a partition boundary")
        if len({clock for _, _, clock, *_ in flops}) > 1:
            failures.append(f"chain {chain} mixes clocks {sorted(map(str, {clock for _, _, clock, *_ in flops}))}")
        for index, (flop, level, clock, first, bit_pins) in enumerate(flops):
            if not first:
                continue
            if index == len(flops) - 1:
                failures.append(f"chain {chain} ends on the synchronizer first stage {flop}")
            elif flops[index + 1][4] is None or tracer.source(args.top, flops[index + 1][4].get("D")) != ("flop", flop):
                failures.append(f"chain {chain}: synchronizer first stage {flop} is followed by {flops[index + 1][0]}, not its second stage")
        chained.update(flop for flop, *_ in flops)
        chains[chain] = (len(flops), inversions % 2)
    unchained = [flop for flop in tracer.all_flops(args.top) if flop not in chained]
    if unchained:
        failures.append(f"{len(unchained)} flops are on no chain, such as {unchained[:3]}")

    # shift simulation
    length = max([n for n, _ in chains.values()] + [0]) + SHIFT_MARGIN
    generator = random.Random(1)
    patterns = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(length)]
    (work / "pattern.mem").write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in patterns))
    connections = []
    for direction, port in top.ports:
        if direction != "input":
            if port == "scan_out":
                connections.append(f".{port}(scan_out)")
            continue
        if port in clocks:
            value = "clk"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = f"'{held.get(port, 0)}" if port in top.ranges else f"1'b{held.get(port, 0)}"
        connections.append(f".{port}({value})")
    (work / "scan_tb.sv").write_text(f"""`timescale 1ns/1ps
module scan_tb;
  reg clk = 1'b0;
  reg [{chain_count - 1}:0] scan_in = '0;
  wire [{chain_count - 1}:0] scan_out;
  reg [{chain_count - 1}:0] pattern [0:{length - 1}];
  integer cycle;

  {args.top} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  always #5 clk = ~clk;

  initial begin
    $readmemb("{(work / 'pattern.mem').resolve()}", pattern);
    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin
      @(negedge clk);
      $display("shift %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
""")
    models = [cell_models(work)]
    masters = {cell for module in modules.values() for cell, *_ in module.insts}
    for master in sorted(masters):
        if master in modules or STDCELL.search(master):
            continue
        model = macro_model(master, root)
        if model is None:
            print(f"FAIL scan {args.top}: no simulation model for {master}")
            return 1
        models.append(model)
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(work / "scan_tb.vvp"), "-s", "scan_tb",
                                  str(work / "scan_tb.sv"), *map(str, netlists), *map(str, models)],
                                 capture_output=True, text=True)
    if compile_run.returncode:
        print(compile_run.stderr[-3000:])
        print(f"FAIL scan {args.top}: the netlist does not compile in Icarus")
        return 1
    sim = subprocess.run(["vvp", "-n", str(work / "scan_tb.vvp")], capture_output=True, text=True, timeout=7200)
    (work / "shift.log").write_text(sim.stdout + sim.stderr)
    seen = [line.split()[2][::-1] for line in sim.stdout.splitlines() if line.startswith("shift ")]
    if len(seen) != length:
        print(f"FAIL scan {args.top}: the simulation stopped after {len(seen)} of {length} cycles")
        return 1
    for chain, (flops, polarity) in sorted(chains.items()):
        bad = [cycle for cycle in range(flops, length)
               if seen[cycle][chain] != str(patterns[cycle - flops][chain] ^ polarity)]
        if bad:
            out = "".join(seen[cycle][chain] for cycle in range(length))
            shifted = [(delay, p) for delay in range(length - SHIFT_MARGIN // 2) for p in (0, 1)
                       if all(out[c] == str(patterns[c - delay][chain] ^ p) for c in range(delay, length))]
            found = f"it shifts {shifted[0][0]} flops with inversion {shifted[0][1]}" if shifted else "the pattern does not come out"
            failures.append(f"chain {chain}: traced {flops} flops with inversion {polarity}, but {found} (first miss in cycle {bad[0]})")
        print(f"chain {chain}: {flops} flops, {'inverting' if polarity else 'non-inverting'}, {'fails' if bad else 'shifts'}")

    for failure in failures:
        print(f"FAIL {failure}")
    total = sum(n for n, _ in chains.values())
    if failures:
        print(f"FAIL scan {args.top}: {len(failures)} faults in {chain_count} chains")
        return 1
    print(f"PASS scan {args.top}: {chain_count} chains, {total} flops, longest {max(n for n, _ in chains.values())}, every chain shifts its pattern")
    return 0


if __name__ == "__main__":
    sys.exit(main())
