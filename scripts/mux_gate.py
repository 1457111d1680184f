import argparse
import glob
import os
import re
import subprocess
import sys
import time

# figure, bound, limit
# A narrowing figure holds each pulse seen while switching to the narrowest
# steady clk_a pulse at the same probe, within 1 ps. It tells a cut pulse
# apart from the duty-cycle distortion of the clock path.
LIMITS = [
    ("switches_to_a", "min", 50),
    ("switches_to_b", "min", 50),
    ("mux_high_min_ns", "min", 0.47),
    ("mux_low_min_ns", "min", 0.47),
    ("leaf_high_min_ns", "min", 0.47),
    ("leaf_low_min_ns", "min", 0.47),
    ("port_high_min_ns", "min", 0.47),
    ("port_low_min_ns", "min", 0.47),
    ("mux_high_switch_narrowing_ns", "max", 0.001),
    ("mux_low_switch_narrowing_ns", "max", 0.001),
    ("leaf_high_switch_narrowing_ns", "max", 0.001),
    ("leaf_low_switch_narrowing_ns", "max", 0.001),
    ("port_high_switch_narrowing_ns", "max", 0.001),
    ("port_low_switch_narrowing_ns", "max", 0.001),
    ("switch_old_cycles_max", "max", 4.0),
    ("switch_new_cycles_max", "max", 4.0),
    ("lost_samples", "max", 0),
    ("gate_overlaps", "max", 0),
    ("reversals", "min", 1),
    ("reversals_not_as_specified", "max", 0),
    ("bench_errors", "max", 0),
]

VT_TAGS = ["R", "L", "SL"]
SEQUENTIAL = re.compile(r"(DFF|SDF|ICG|DHL|DLL|SDL)")
NON_UNATE = re.compile(r"(XOR|XNOR)")
NEGATIVE = re.compile(r"(INV|CKINV|NAND|NOR|AOI|OAI|MAJI|A2O1A1I|O2A1O1I)")
POSITIVE = re.compile(r"(BUF|HB|AND|OR|AO|OA|MAJ)")
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")
ASYNCHRONOUS_PINS = ("SETN", "RESETN")
NO_ARCS = re.compile(r"(TIE|TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# CELL MODELS
# The kit ships RVT models only, so each Vt gets a renamed copy. The timing
# part of every model is cut: delays come from the netlist's own delay
# elements, and the delayed_* pins that the timing checks would drive are
# tied to their inputs instead.
def write_cell_models(platform, out):
    sources = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(platform, "verilog", "stdcell", "empty.v"))
    if len(sources) != 6:
        fail(f"cell models not found under {platform}/verilog/stdcell")
    text = ""
    for source in sources:
        with open(source) as handle:
            text += handle.read() + "\n"
    text = re.sub(r"`timescale[^\n]*", "", text)
    text = re.sub(r"// Timing\n.*?(?=endmodule)", "", text, flags=re.S)

    def tie(found):
        names = [name.strip() for name in found.group(1).split(",")]
        return "wire " + ", ".join(f"{name} = {name[len('delayed_'):]}" for name in names) + ";"

    text = re.sub(r"wire\s+(delayed_[A-Za-z0-9]+(?:\s*,\s*delayed_[A-Za-z0-9]+)*)\s*;", tie, text)
    if "$setuphold" in text or "specify" in text:
        fail("timing part left in the cell models")

    outputs = {}
    for found in re.finditer(r"module (\w+)_ASAP7_75t_R\b.*?endmodule", text, re.S):
        names = set()
        for declaration in re.finditer(r"^\s*output\s+([^;]+);", found.group(0), re.M):
            names.update(name.strip() for name in declaration.group(1).split(","))
        outputs[found.group(1)] = names

    path = os.path.join(out, "cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1fs\n")
        for tag in VT_TAGS:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
    return path, outputs


# MACRO PINS
def read_macro_pins(macro_dir):
    pins = {}
    files = sorted(glob.glob(os.path.join(macro_dir, "*.sv")))
    for source in files:
        with open(source) as handle:
            model = handle.read()
        found = re.search(r"module\s+(\w+)\s*\((.*?)\);", model, re.S)
        if not found:
            fail(f"no module header in {source}")
        ports = {}
        for direction, msb, name in re.findall(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", found.group(2)):
            ports[name] = (direction, int(msb) + 1 if msb else 1)
        pins[found.group(1)] = ports
    if not files:
        fail(f"no macro models under {macro_dir}")
    return files, pins


# SDF
# OpenSTA writes each value as (early::late). The slow corner takes the late
# value and the fast corner the early one. An unconditional arc is kept
# where there is one, and the worst of its conditional arcs otherwise.
TRIPLE = r"\((?:[-\d.]*::[-\d.]*)?\)"
IOPATH = re.compile(rf"\(IOPATH (\S+) (\S+) ({TRIPLE})(?: ({TRIPLE}))?\)")
INTERCONNECT = re.compile(rf"\(INTERCONNECT (\S+) (\S+) ({TRIPLE})(?: ({TRIPLE}))?\)")


def pick(triple, late):
    found = re.fullmatch(r"\(([-\d.]*)::([-\d.]*)\)", triple)
    if not found:
        return None
    return float(found.group(2) if late else found.group(1))


def unescape(name):
    return name.replace("\\", "")


def split_pin(name):
    # The last unescaped divider separates the pin.
    found = re.fullmatch(r"(.*[^\\])/([^/]+)", name)
    if not found:
        return None, name
    return unescape(found.group(1)), found.group(2)


def larger(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return max(first, second)


def read_sdf(sdf, late):
    with open(sdf) as handle:
        text = handle.read()
    if "(TIMESCALE 1ps)" not in text:
        fail(f"{sdf}: expected TIMESCALE 1ps")

    plain = {}
    conditional = {}
    wires = {}
    instance = None
    condition = False
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE"):
            instance = unescape(line[len("(INSTANCE"):-1].strip())
            continue
        if line.startswith("(COND"):
            condition = True
            continue
        found = IOPATH.match(line)
        if found:
            rise = pick(found.group(3), late)
            fall = pick(found.group(4), late) if found.group(4) else rise
            key = (instance, found.group(1), found.group(2))
            table = conditional if condition else plain
            old = table.get(key, (None, None))
            table[key] = (larger(old[0], rise), larger(old[1], fall))
            condition = False
            continue
        condition = False
        found = INTERCONNECT.match(line)
        if found:
            rise = pick(found.group(3), late)
            fall = pick(found.group(4), late) if found.group(4) else rise
            wires[split_pin(found.group(2))] = (rise or 0.0, fall if fall is not None else rise or 0.0)

    arcs = {}
    for key in set(plain) | set(conditional):
        first = plain.get(key, (None, None))
        second = conditional.get(key, (None, None))
        rise = first[0] if first[0] is not None else second[0]
        fall = first[1] if first[1] is not None else second[1]
        arcs.setdefault(key[0], {})[(key[1], key[2])] = (rise or 0.0, fall if fall is not None else rise or 0.0)
    if not arcs or not wires:
        fail(f"{sdf}: no cell or wire delays read")
    return arcs, wires


# FAULT
# The clk_a gate of the core mux becomes a plain AND on clk_a and the grant
# register's clk_b-domain output, which opens and closes at any phase of
# clk_a. It keeps the gate's clock delay.
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)


def break_mux(text, arcs, wires, out):
    gate = "u_clk/u_a_gate.u_cell"
    found = [hit for hit in INSTANCE.finditer(text) if unescape(hit.group(2)) == gate]
    if len(found) != 1 or not found[0].group(1).startswith("ICG"):
        fail(f"clock gate {gate} not found")
    hit = found[0]
    pins = {pin.group(1): pin.group(2).strip() for pin in CONNECTION.finditer(hit.group(3))}
    if "\\u_clk/a_grant " not in text:
        fail("net u_clk/a_grant not found")
    replacement = (f" AND2x2_ASAP7_75t_SL {hit.group(2)}  (.A({pins['CLK']}),\n"
                   f"    .B(\\u_clk/a_grant ),\n    .Y({pins['GCLK']}));")
    text = text[:hit.start()] + replacement + text[hit.end():]
    clock = arcs.get(gate, {}).get(("CLK", "GCLK"))
    if clock is None:
        fail(f"no CLK to GCLK delay for {gate}")
    arcs[gate] = {("A", "Y"): clock, ("B", "Y"): clock}
    wires[(gate, "A")] = wires.get((gate, "CLK"), (0.0, 0.0))
    path = os.path.join(out, "bsr_short_pulse.v")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"fault: {gate} is AND2x2_ASAP7_75t_SL on {pins['CLK']} and u_clk/a_grant; edited netlist {path}")
    return text


# NETLIST
# Every delay becomes a continuous assignment with rise and fall values, so
# no SDF is annotated in the simulator. A combinational cell takes its arc
# from each input on that input, added to the wire delay into it, with the
# rise and fall values swapped for an inverting arc. A register, clock gate
# or macro takes its clock-to-output delay on each output. Wires into output
# ports go on the port.
def cell_family(celltype):
    base = re.sub(r"_ASAP7_75t_\w+$", "", celltype)
    if NO_ARCS.match(base):
        return "none"
    if SEQUENTIAL.match(base):
        return "sequential"
    if NON_UNATE.match(base):
        return "non_unate"
    if NEGATIVE.match(base):
        return "negative"
    if POSITIVE.match(base):
        return "positive"
    fail(f"no delay rule for cell {celltype}")


def write_netlist(text, out, outputs, macros, arcs, wires, floor_ps):
    header = re.search(r"^module (\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail("no module header in the netlist")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M):
        ports.append((direction, width, name))
    output_bits = set()
    for direction, width, name in ports:
        if direction == "output":
            if width:
                msb, lsb = (int(value) for value in width[1:-1].split(":"))
                output_bits.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
            else:
                output_bits.add(name)

    elements = []
    declared = []
    pin_nets = {}
    counts = {"cells": 0, "elements": 0, "missing_arcs": 0}

    def escaped(net):
        return net + " " if net.startswith("\\") else net

    def element(source, target, rise, fall):
        elements.append(f"  assign #({rise / 1000.0:.6f}, {fall / 1000.0:.6f}) {escaped(target)} = {escaped(source)};")

    def rewrite(found):
        celltype, raw_name, body = found.group(1), found.group(2), found.group(3)
        name = unescape(raw_name)
        counts["cells"] += 1
        if celltype in macros:
            directions = {pin: info[0] for pin, info in macros[celltype].items()}
            family = "sequential"
        else:
            base = re.sub(r"_ASAP7_75t_\w+$", "", celltype)
            if base not in outputs:
                fail(f"no model for cell {celltype}")
            directions = {}
            family = cell_family(celltype)
        cell_arcs = arcs.get(name, {})

        def is_output(pin):
            if celltype in macros:
                return directions.get(pin) == "output"
            return pin in outputs[re.sub(r"_ASAP7_75t_\w+$", "", celltype)]

        def bit_delay(pin, bit_pin, net):
            wire = wires.get((name, bit_pin), (0.0, 0.0))
            if is_output(pin):
                if family in ("positive", "negative", "non_unate") and net not in output_bits:
                    return None
                rise, fall = (0.0, 0.0)
                if family == "sequential":
                    # The clock arc, or the worst arc of a cell without one.
                    # Set and reset arcs are left out, so an asynchronous
                    # change takes the clock-to-output delay.
                    clocked = [arc for (source, target), arc in cell_arcs.items()
                               if target == bit_pin and source in CLOCK_PINS]
                    others = [arc for (source, target), arc in cell_arcs.items()
                              if target == bit_pin and source not in ASYNCHRONOUS_PINS]
                    chosen = clocked or others
                    if not chosen:
                        counts["missing_arcs"] += 1
                    else:
                        rise, fall = max(arc[0] for arc in chosen), max(arc[1] for arc in chosen)
                port = wires.get((None, net), (0.0, 0.0)) if net in output_bits else (0.0, 0.0)
                return ("out", rise + port[0], fall + port[1])
            rise, fall = wire
            if family in ("positive", "negative", "non_unate"):
                targets = [target for source, target in cell_arcs if source == pin]
                if not targets:
                    counts["missing_arcs"] += 1
                else:
                    arc_rise, arc_fall = cell_arcs[(pin, targets[0])]
                    if family == "positive":
                        rise, fall = rise + arc_rise, fall + arc_fall
                    elif family == "negative":
                        rise, fall = rise + arc_fall, fall + arc_rise
                    else:
                        worst = max(arc_rise, arc_fall)
                        rise, fall = rise + worst, fall + worst
            return ("in", rise, fall)

        def connect(net, pin, bit_pin):
            if not net or re.match(r"\d+'", net):
                return net
            delay = bit_delay(pin, bit_pin, net)
            if delay is None or max(delay[1], delay[2]) < floor_ps:
                pin_nets[(name, bit_pin)] = net
                return net
            kind, rise, fall = delay
            counts["elements"] += 1
            wire = f"{kind}_delay_{counts['elements']}"
            declared.append(wire)
            if kind == "in":
                element(net, wire, rise, fall)
            else:
                element(wire, net, rise, fall)
            pin_nets[(name, bit_pin)] = wire
            return wire

        def pin_text(pin_found):
            pin, net = pin_found.group(1), pin_found.group(2).strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                width = len(bits)
                new = [connect(bit, pin, f"{pin}[{width - 1 - index}]") for index, bit in enumerate(bits)]
                new = [escaped(bit) for bit in new]
                return f".{pin}({{{', '.join(new)}}})"
            if celltype in macros and macros[celltype].get(pin, ("", 1))[1] > 1:
                fail(f"{name}/{pin}: a bus pin without a concatenation")
            return f".{pin}({escaped(connect(net, pin, pin))})"

        if family == "none":
            return found.group(0)
        return f" {celltype} {raw_name} ({CONNECTION.sub(pin_text, body)});"

    text = INSTANCE.sub(rewrite, text)
    declarations = "".join(f"  wire {name};\n" for name in declared)
    first = INSTANCE.search(text).start()
    text = text[:first] + declarations + text[first:]
    body = "\n".join(elements)
    text = text.replace("\nendmodule", "\n" + body + "\nendmodule", 1)
    path = os.path.join(out, "netlist.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1fs\n" + text)
    return path, ports, pin_nets, counts


# BENCH HEADER
# Port declarations and the instance come from the netlist, and the probes
# are found by query, so the bench names no net that synthesis made up.
def reference(net):
    # The preprocessor drops trailing blanks, which an escaped name needs.
    return f"(dut.{net} )" if net.startswith("\\") else f"dut.{net}"


def write_header(text, ports, pin_nets, out):
    cells = {}
    for found in INSTANCE.finditer(text):
        pins = {pin.group(1): pin.group(2).strip() for pin in CONNECTION.finditer(found.group(3))}
        cells[unescape(found.group(2))] = (found.group(1), pins)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in ("Y", "QN", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name

    def pin_net(instance, pin):
        if (instance, pin) not in pin_nets:
            fail(f"pin {instance}/{pin} not found")
        return pin_nets[(instance, pin)]

    mux = "u_clk/u_core_or.u_cell"
    if mux not in cells:
        fail(f"mux gate {mux} not found")
    # The resizer may clone the register; a clone has the same inputs and
    # carries the original's name with a number appended.
    grant = sorted((name for name in cells if name.startswith("u_clk/a_grant$")), key=len)
    if not grant or "QN" not in cells[grant[0]][1]:
        fail(f"grant register u_clk/a_grant not found ({grant})")
    grant = grant[:1]

    # The register behind the fft_valid port, through its output buffers
    net = "fft_valid"
    leaf = None
    for _ in range(8):
        name = drivers.get(net)
        if name is None:
            break
        cell, pins = cells[name]
        if cell.startswith(("DFF", "SDF")):
            leaf = name
            break
        net = pins.get("A", "")
    if leaf is None:
        fail("no register found behind fft_valid")

    lines = []
    for direction, width, name in ports:
        lines.append(f"  logic {width + ' ' if width else ''}{name};")
    lines.append("")
    lines.append("  bsr dut (")
    lines.append(",\n".join(f"    .{name}" for _, _, name in ports))
    lines.append("  );")
    lines.append("")
    lines.append(f"  wire mux_in_a = {reference(pin_net(mux, 'A'))};")
    lines.append(f"  wire mux_in_b = {reference(pin_net(mux, 'B'))};")
    lines.append(f"  wire mux_out = {reference(cells[mux][1]['Y'])};")
    lines.append(f"  wire leaf_clock = {reference(pin_net(leaf, 'CLK'))};")
    lines.append(f"  wire grant_n = {reference(cells[grant[0]][1]['QN'])};")
    lines.append(f"  localparam string LEAF_NAME = \"{leaf}/CLK\";")
    lines.append(f"  localparam string MUX_NAME = \"{mux}/Y\";")
    path = os.path.join(out, "bsr_gate_dut.svh")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, leaf


# CHECK
def read_log(log):
    figures = {}
    notes = []
    finished = False
    if not os.path.isfile(log):
        return figures, [f"FAIL {log} not found"], finished
    with open(log) as text:
        for line in text:
            line = line.rstrip()
            found = re.match(r"FIGURE (\w+) (\S+)$", line)
            if found:
                figures[found.group(1)] = float(found.group(2))
            elif line.startswith(("run:", "bsr_gate_tb:", "PULSE", "LATENCY", "PHASE", "WORST", "REVERSAL", "ERROR")):
                notes.append(line)
            elif line.startswith("BENCH END"):
                finished = True
    return figures, notes, finished


def check(log, title):
    figures, notes, finished = read_log(log)
    print(title)
    for line in notes[:80]:
        print(line)
    failures = 0
    if not finished:
        print(f"FAIL {log} has no BENCH END line: the simulation did not finish")
        failures += 1
    print(f"{'figure':<30} {'value':>8}  limit")
    for name, bound, limit in LIMITS:
        words = "at least" if bound == "min" else "at most"
        if name not in figures:
            print(f"{name:<30} {'missing':>8}  {words} {limit}  FAIL")
            failures += 1
            continue
        value = figures[name]
        met = value >= limit if bound == "min" else value <= limit
        print(f"{name:<30} {value:>8g}  {words} {limit}  {'pass' if met else 'FAIL'}")
        failures += not met
    if failures:
        print(f"gate-level mux switching: {failures} failed ({log})")
        return 1
    print(f"gate-level mux switching: passed ({log})")
    return 0


# RUN
def register_word(text):
    try:
        value = int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not a number")
    if not 0 <= value < 1 << 32:
        raise argparse.ArgumentTypeError(f"{text} does not fit 32 bits")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for the simulation files and log")
    parser.add_argument("--netlist", help="routed Verilog netlist")
    parser.add_argument("--sdf", help="SDF written by OpenSTA for the same netlist")
    parser.add_argument("--corner", choices=["SS", "FF"], help="SS takes the late delays, FF the early ones")
    parser.add_argument("--fault", choices=["short_pulse"], help="simulate an edited copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--id", type=register_word, default=0x42535203,
                        help="value the ID register must read, which changes with the revision")
    parser.add_argument("--switches", type=int, default=50, help="timed switches each way")
    parser.add_argument("--reversals", type=int, default=16, help="reversals each way")
    parser.add_argument("--floor-ps", type=float, default=0.01, help="shortest delay given an element")
    parser.add_argument("--timeout", type=int, default=10800, help="seconds for the simulation")
    parser.add_argument("--check", action="store_true", help="only check the log already in the folder")
    args = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    log = os.path.join(args.out, "sim.log")
    if args.check:
        return check(log, "gate-level mux switching")
    if not (args.netlist and args.sdf and args.corner):
        parser.error("--netlist, --sdf and --corner are needed for a run")
    for path in (args.netlist, args.sdf):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    os.makedirs(args.out, exist_ok=True)
    if os.path.exists(log):
        os.remove(log)

    # Simulation inputs
    started = time.time()
    cells, outputs = write_cell_models(platform, args.out)
    macro_files, macros = read_macro_pins(os.path.join(root, "rtl", "macros"))
    arcs, wires = read_sdf(args.sdf, args.corner == "SS")
    with open(args.netlist) as handle:
        text = handle.read()
    if args.fault:
        text = break_mux(text, arcs, wires, args.out)
    netlist, ports, pin_nets, counts = write_netlist(text, args.out, outputs, macros, arcs, wires, args.floor_ps)
    header, leaf = write_header(text, ports, pin_nets, args.out)
    summary = (f"{counts['cells']} instances, {counts['elements']} delay elements from "
               f"{sum(len(value) for value in arcs.values())} cell arcs and {len(wires)} wires, "
               f"{counts['missing_arcs']} pins without an arc")
    print(f"netlist: {summary}")
    if counts["missing_arcs"]:
        print("note: pins without an arc take only their wire delay")
    print(f"prepared in {time.time() - started:.0f} s")

    # Compile
    started = time.time()
    binary = os.path.join(args.out, "sim.vvp")
    bench = os.path.join(root, "tests", "gatesim_mux", "bsr_gate_tb.sv")
    command = ["iverilog", "-g2012", "-s", "bsr_gate_tb", "-I", args.out, "-o", binary,
               cells, *macro_files, netlist, bench]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.out, "compile.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode:
        print("\n".join(result.stdout.splitlines()[-20:]))
        fail(f"iverilog exited with {result.returncode}")
    print(f"compiled in {time.time() - started:.0f} s")

    # Simulate
    started = time.time()
    command = ["vvp", "-i", "-n", binary, f"+seed={args.seed}", f"+id={args.id:08x}",
               f"+switches={args.switches}", f"+reversals={args.reversals}"]
    with open(log, "w") as handle:
        handle.write(f"run: netlist {args.netlist}{', fault ' + args.fault if args.fault else ''}\n")
        handle.write(f"run: SDF {args.sdf} at {args.corner}, seed {args.seed}, ID 0x{args.id:08x}\n")
        handle.write(f"run: {summary}\n")
        handle.flush()
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"run: stopped after {args.timeout} s\n")
    with open(log, "a") as handle:
        handle.write(f"run: {time.time() - started:.0f} s of simulation\n")
    return check(log, f"gate-level mux switching at {args.corner}")


if __name__ == "__main__":
    sys.exit(main())
