#!/usr/bin/env python3
# Scan shift simulation

import argparse
import csv
import os
import random
import re
import resource
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

CHAINS = 40
HCLK_CHAINS = {39}
SCAN_CELL = "SDFHx1_ASAP7_75t_R"
CHAIN_HEADER = ["chain", "clock", "position", "flop"]
SCAN_PORTS = {"clk": 1, "hclk": 1, "rst_n": 1, "hresetn": 1, "scan_en": 1, "scan_in": CHAINS, "scan_out": CHAINS}
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]
TOOLS = ["openroad", "yosys", "verilator"]
THREADS = 4
SIMULATION_TIMEOUT = 1800


class ScanFailure(Exception):
    pass


def log(message):
    print("scan: " + message, flush=True)


def shown(path):
    return os.path.relpath(path, ROOT)


def run(command, log_path, timeout, label):
    started = time.monotonic()
    try:
        with open(log_path, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ScanFailure(f"{label} timed out after {timeout} s, see {shown(log_path)}")
    elapsed = time.monotonic() - started
    if result.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        raise ScanFailure(f"{label} exited with {result.returncode}, see {shown(log_path)}")
    log(f"{label} done in {elapsed:.0f} s")


# Netlist names are escaped Verilog identifiers, while database names escape each bracket
def netlist_name(name):
    if name.startswith("\\"):
        return name[1:].rstrip()
    return name.strip()


def database_name(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


# Chain list

def read_chains(path):
    if not path.is_file():
        raise ScanFailure(f"chain list {path} is missing")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [field.strip() for field in rows[0]] != CHAIN_HEADER:
        raise ScanFailure(f"chain list {path} does not start with the header {','.join(CHAIN_HEADER)}")

    chains = {}
    clocks = {}
    problems = []
    for line_number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        if len(row) != 4:
            problems.append(f"line {line_number} has {len(row)} fields")
            continue
        chain_text, clock, position_text, flop = (field.strip() for field in row)
        try:
            chain = int(chain_text)
            position = int(position_text)
        except ValueError:
            problems.append(f"line {line_number} has a chain or position that is not a number")
            continue
        chains.setdefault(chain, {})
        if position in chains[chain]:
            problems.append(f"chain {chain} lists position {position} twice")
        chains[chain][position] = database_name(flop)
        clocks.setdefault(chain, set()).add(clock)

    failing = set()
    for chain in range(CHAINS):
        expected_clock = "hclk" if chain in HCLK_CHAINS else "clk"
        if chain not in chains:
            problems.append(f"chain {chain} is missing")
            failing.add(chain)
            continue
        positions = sorted(chains[chain])
        if positions != list(range(len(positions))):
            problems.append(f"chain {chain} positions are not 0 to {len(positions) - 1}")
            failing.add(chain)
        if clocks[chain] != {expected_clock}:
            problems.append(f"chain {chain} is listed on {' '.join(sorted(clocks[chain]))}, not {expected_clock}")
            failing.add(chain)
    for chain in sorted(set(chains) - set(range(CHAINS))):
        problems.append(f"chain {chain} is not a chain of the design")
        failing.add(chain)

    seen = {}
    for chain, flops in chains.items():
        for flop in flops.values():
            if flop in seen:
                problems.append(f"flop {flop} is on chains {seen[flop]} and {chain}")
                failing.update({seen[flop], chain})
            seen[flop] = chain

    if problems:
        for problem in problems[:40]:
            log("chain list: " + problem)
        raise ScanFailure("chain list is not usable", sorted(failing))
    return [[chains[chain][position] for position in range(len(chains[chain]))] for chain in range(CHAINS)]


# Netlist

class Netlist:
    instance_start = re.compile(r"^ (\S+) (\\\S+ |\S+) \(")
    port_declaration = re.compile(r"^ (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")

    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines()
        self.ports = {}
        self.instances = {}
        self.cell_types = set()
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            declaration = self.port_declaration.match(line)
            if declaration:
                direction, msb, lsb, name = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                self.ports[name] = (direction, width)
                index += 1
                continue
            start = self.instance_start.match(line)
            if start and start.group(1) not in ("module", "wire", "assign"):
                end = index
                while not self.lines[end].rstrip().endswith(");"):
                    end += 1
                cell = start.group(1)
                self.cell_types.add(cell)
                if cell == SCAN_CELL:
                    self.instances[netlist_name(start.group(2))] = (index, end)
                index = end + 1
                continue
            index += 1

    def pins(self, name):
        first, last = self.instances[name]
        text = " ".join(self.lines[first:last + 1])
        return {pin: net.strip() for pin, net in self.pin.findall(text)}

    def reconnect(self, name, pin, net):
        first, last = self.instances[name]
        pattern = re.compile(r"\." + pin + r"\([^()]*\)")
        connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
        for index in range(first, last + 1):
            if pattern.search(self.lines[index]):
                self.lines[index] = pattern.sub(lambda match: connection, self.lines[index])
                return
        raise ScanFailure(f"instance {name} has no {pin} pin")

    def write(self, path, header):
        Path(path).write_text(header + "\n".join(self.lines) + "\n")


def check_netlist(netlist, chains):
    for port, width in SCAN_PORTS.items():
        if port not in netlist.ports:
            raise ScanFailure(f"netlist has no port {port}")
        if netlist.ports[port][1] != width:
            raise ScanFailure(f"netlist port {port} is {netlist.ports[port][1]} bits wide, not {width}")

    listed = {flop: chain for chain, flops in enumerate(chains) for flop in flops}
    absent = [flop for flop in listed if flop not in netlist.instances]
    unlisted = [flop for flop in netlist.instances if flop not in listed]
    for flop in absent[:10]:
        log(f"chain {listed[flop]} lists {flop}, which is no {SCAN_CELL} in the netlist")
    for flop in unlisted[:10]:
        log(f"{SCAN_CELL} {flop} is on no chain")
    if absent or unlisted:
        raise ScanFailure(f"{len(absent)} listed flops are not in the netlist and {len(unlisted)} scan flops are on no chain",
                          sorted({listed[flop] for flop in absent}))
    log(f"netlist has {len(netlist.instances)} scan flops, every one on a listed chain")


def cut_chain(netlist, chains, seed):
    generator = random.Random(seed)
    chain = generator.randrange(CHAINS)
    length = len(chains[chain])
    if length < 3:
        raise ScanFailure(f"chain {chain} has {length} flops, too short to cut")
    position = generator.randrange(2, length)
    flop = chains[chain][position]
    bypassed = chains[chain][position - 1]
    source = chains[chain][position - 2]
    old_net = netlist.pins(flop).get("SI")
    new_net = netlist.pins(source).get("QN")
    if old_net is None or new_net is None:
        raise ScanFailure(f"cannot find the SI of {flop} or the QN of {source}")
    netlist.reconnect(flop, "SI", new_net)
    log(f"cut chain {chain} at position {position}: SI of {flop} moved from {old_net} to {new_net}, "
        f"the QN of position {position - 2} ({source}), so {bypassed} is left out")
    log(f"chain {chain} must now shift like {length - 1} flops and fail")
    return chain


# Testbench headers

def write_chain_header(path, chains, source, command):
    lengths = [len(flops) for flops in chains]
    on_hclk = ["1'b1" if chain in HCLK_CHAINS else "1'b0" for chain in range(CHAINS)]
    text = (f"// Generated by {command} from {source}; do not edit.\n"
            f"localparam int CHAINS = {CHAINS};\n"
            f"localparam int LONGEST = {max(lengths)};\n"
            f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n"
            f"localparam bit CHAIN_ON_HCLK [CHAINS] = '{{{', '.join(on_hclk)}}};\n")
    Path(path).write_text(text)


def write_dut_header(path, netlist, command):
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if port in SCAN_PORTS:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    text = (f"// Generated by {command} from the exported netlist; do not edit.\n"
            f"helicon_grf dut (\n" + ",\n".join(connections) + "\n  );\n")
    Path(path).write_text(text)


# Cell models

def build_cells(out_dir, liberty_files, netlist, command):
    model_modules = {Path(model).stem for model in MODELS}
    script = out_dir / "cells.ys"
    commands = [f"read_liberty -ignore_miss_func -ignore_buses {path}" for path in liberty_files]
    commands.append(f"write_verilog -noattr {out_dir / 'cells_raw.v'}")
    script.write_text("\n".join(commands) + "\n")
    run(["yosys", "-q", "-l", str(out_dir / "cells.log"), "-s", str(script)], out_dir / "cells.out", 900,
        "cell models from Liberty")

    text = (out_dir / "cells_raw.v").read_text()
    modules = re.findall(r"^module (.*?)\(.*?^endmodule\n", text, flags=re.S | re.M)
    blocks = re.findall(r"^module .*?^endmodule\n", text, flags=re.S | re.M)
    kept = [block for name, block in zip(modules, blocks) if name not in model_modules]
    header = (f"// Generated by {command} with yosys read_liberty from "
              f"{' '.join(str(path) for path in liberty_files)}; do not edit.\n")
    (out_dir / "cells.v").write_text(header + "".join(kept))

    defined = set(modules) | model_modules
    missing = sorted(netlist.cell_types - defined)
    if missing:
        raise ScanFailure("no simulation model for cells " + " ".join(missing))
    log(f"{len(kept)} cell models from Liberty, {len(model_modules)} from the project, "
        f"{len(netlist.cell_types)} cell types used")


# Flow

def simulate(args):
    started = time.monotonic()
    out_dir = ROOT / args.out
    command = "python3 scripts/scan_sim/scan_sim.py " + " ".join(sys.argv[1:])

    # Check tools and inputs
    missing_tools = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing_tools:
        raise ScanFailure("missing tools: " + " ".join(missing_tools))
    database = ROOT / args.odb
    chain_list = ROOT / args.chains
    for path in [database, ROOT / "flow/scripts/session.tcl"] + [ROOT / model for model in MODELS]:
        if not path.is_file():
            raise ScanFailure(f"{path} is missing")
    chains = read_chains(chain_list)
    lengths = [len(flops) for flops in chains]
    log(f"{CHAINS} chains from {args.chains}, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} per chain")

    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)

    # Export the netlist
    environment = dict(os.environ, SCAN_ODB=str(database), SCAN_OUT=str(out_dir))
    log(f"exporting the netlist of {args.odb}")
    export_log = out_dir / "export.log"
    try:
        with open(export_log, "w") as stream:
            result = subprocess.run(["openroad", "-threads", str(THREADS), "-no_init", "-exit", str(HERE / "export_netlist.tcl")],
                                    cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        raise ScanFailure(f"netlist export timed out, see {shown(export_log)}")
    if result.returncode != 0 or not (out_dir / "netlist.v").is_file():
        print("\n".join(export_log.read_text(errors="replace").splitlines()[-15:]))
        raise ScanFailure(f"netlist export failed, see {shown(export_log)}")
    for line in export_log.read_text().splitlines():
        if line.startswith("export:"):
            log(line[len("export: "):])

    netlist = Netlist(out_dir / "netlist.v")
    check_netlist(netlist, chains)
    cut = None
    if args.cut:
        cut = cut_chain(netlist, chains, args.cut_seed)
    netlist.write(out_dir / "netlist_sim.v", f"// Generated by {command} from {args.odb}; do not edit.\n")

    # Build the cell models
    liberty_files = [Path(line) for line in (out_dir / "liberty_files.txt").read_text().split()]
    absent = [str(path) for path in liberty_files if not path.is_file()]
    if not liberty_files or absent:
        raise ScanFailure("missing Liberty files: " + (" ".join(absent) or "none listed"))
    build_cells(out_dir, liberty_files, netlist, command)

    # Compile the testbench
    write_chain_header(out_dir / "scan_chains.svh", chains, args.chains, command)
    write_dut_header(out_dir / "scan_shift_dut.svh", netlist, command)
    verilator = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
                 "--Mdir", str(out_dir / "obj"), "-o", "scan_shift_sim", "-I" + str(out_dir),
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                 "-CFLAGS", "-O1", "-CFLAGS", "-fno-var-tracking",
                 str(HERE / "scan_shift_tb.sv"), str(out_dir / "netlist_sim.v"), str(out_dir / "cells.v")]
    verilator += [str(ROOT / model) for model in MODELS]
    log("compiling the testbench with Verilator")
    run(verilator, out_dir / "verilator.log", 3600, "Verilator build")

    # Simulate, killing a run that outlives its time limit
    log("simulating")
    sim_log = out_dir / "simulation.log"
    # Switch off core dumps, because Verilator ends a $fatal with an abort
    process = subprocess.Popen([str(out_dir / "obj" / "scan_shift_sim"), f"+seed={args.seed}"], cwd=out_dir,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               preexec_fn=lambda: resource.setrlimit(resource.RLIMIT_CORE, (0, 0)))
    watchdog = threading.Timer(SIMULATION_TIMEOUT, process.kill)
    watchdog.start()
    lines = []
    with open(sim_log, "w") as stream:
        for line in process.stdout:
            stream.write(line)
            lines.append(line.rstrip())
            print(line.rstrip(), flush=True)
    status = process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        raise ScanFailure(f"simulation killed after {SIMULATION_TIMEOUT} s, see {shown(sim_log)}")

    verdicts = [line for line in lines if line.startswith("SCAN ")]
    if not verdicts:
        raise ScanFailure(f"simulation ended with status {status} and no verdict, see {shown(sim_log)}")
    verdict = verdicts[-1]
    failing = sorted(int(chain) for chain in re.findall(r"\d+", verdict)) if verdict.startswith("SCAN FAIL") else []
    elapsed = time.monotonic() - started
    log(f"finished in {elapsed:.0f} s")

    if cut is None:
        if verdict == "SCAN PASS" and status == 0:
            return True
        if verdict == "SCAN PASS":
            raise ScanFailure(f"simulation printed SCAN PASS but exited with {status}")
        return False

    # The cut copy must fail on the cut chain and nowhere else
    if failing == [cut] and status != 0:
        log(f"broken netlist fails on chain {cut} alone, as it must")
        return True
    log(f"broken netlist should fail on chain {cut} alone, but the simulation reported: {verdict}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed or routed database")
    parser.add_argument("--odb", default="build/flow/final/helicon_grf.odb")
    parser.add_argument("--chains", default="build/flow/reports/3_scan_chains.csv")
    parser.add_argument("--out", default="build/scan_sim/intact")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", action="store_true", help="cut one chain link and expect that chain to fail")
    parser.add_argument("--cut-seed", type=int, default=7)
    args = parser.parse_args()

    try:
        passed = simulate(args)
    except ScanFailure as failure:
        reason = failure.args[0]
        chains = failure.args[1] if len(failure.args) > 1 else []
        log(reason)
        listed = " ".join(str(chain) for chain in chains)
        print(f"SCAN FAIL{' chains ' + listed if listed else ''} ({reason})", flush=True)
        if args.cut:
            log("the broken-chain run could not reach its verdict")
        return 1

    if args.cut:
        print("SCAN BROKEN-CHAIN CHECK PASS" if passed else "SCAN BROKEN-CHAIN CHECK FAIL", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
