#!/usr/bin/env python3
"""usage: scripts/scan_shift.py NETLIST CHAIN_REPORT BUILD_DIR"""

import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
PCLK_CHAIN = 7
TIME_LIMIT = 900

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_OUTPUTS = {"X": "A", "Y": "A", "GCLK": "CLK"}
CLOCKS = ("clk", "pclk")
IGNORED_MESSAGE = "sorry: ifnone with an edge-sensitive path is not supported"


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# netlist reading

def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(tokens, position):
    """Reads one net expression, returns (name, next position)."""
    token = tokens[position]
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.alias = {}
        self.outputs = set()
        self.read(path)
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        for port in self.outputs:
            self.ports.setdefault(self.find(port), []).append(port)
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((instance, pin))
                if pin in CLOCK_OUTPUTS:
                    self.drivers[self.find(net)] = instance

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[second] = first

    def read(self, path):
        with open(path) as source:
            tokens = tokens_of(source.read())
        modules = 0
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                modules += 1
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                declared = tokens[position + 1:end]
                width = None
                if declared and declared[0] == "[":
                    width = (int(declared[1]), int(declared[3]))
                    declared = declared[5:]
                if token == "output":
                    for item in declared:
                        if item == ",":
                            continue
                        name = item[1:] if item.startswith("\\") else item
                        if width is None:
                            self.outputs.add(name)
                        else:
                            low, high = sorted(width)
                            self.outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                position = end + 1
            elif token == "assign":
                left, position = net_name(tokens, position + 1)
                if tokens[position] != "=":
                    fail(f"unparsed assign of {left} in {path}")
                right, position = net_name(tokens, position + 1)
                if tokens[position] != ";":
                    fail(f"unparsed assign of {left} in {path}")
                self.join(right, left)
                position += 1
            elif token == "endmodule":
                position += 1
            else:
                position = self.read_instance(tokens, position, path)
        if modules != 1:
            fail(f"{path} holds {modules} modules, expected one flat module")

    def read_instance(self, tokens, position, path):
        cell = tokens[position]
        name, position = net_name(tokens, position + 1)
        if tokens[position] != "(":
            fail(f"unparsed statement at {cell} {name} in {path}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"unparsed connection of {cell} {name} in {path}")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            if tokens[position] == "{":
                # a bus pin, which no scan path uses
                position = tokens.index("}", position) + 1
                if tokens[position] != ")":
                    fail(f"unparsed connection of {name}.{pin} in {path}")
                position += 1
                continue
            net, position = net_name(tokens, position)
            if tokens[position] != ")":
                fail(f"unparsed connection of {name}.{pin} in {path}")
            pins[pin] = net
            position += 1
        if tokens[position + 1] != ";":
            fail(f"unparsed end of {cell} {name} in {path}")
        self.instances[name] = (cell, pins)
        return position + 2

    def scan_flops(self):
        return [name for name, (cell, pins) in self.instances.items() if "SCD" in pins]

    def clock_of(self, flop):
        """The clock port behind a flop's clock pin, through buffers, inverters and clock gates."""
        net = self.find(self.instances[flop][1].get("CLK", ""))
        for _ in range(100):
            for clock in CLOCKS:
                if net == self.find(clock):
                    return clock
            driver = self.drivers.get(net)
            if driver is None:
                return f"net {net}"
            cell, pins = self.instances[driver]
            source = next((CLOCK_OUTPUTS[pin] for pin in CLOCK_OUTPUTS if self.find(pins.get(pin, "")) == net), None)
            if not (BUFFER.match(cell) or INVERTER.match(cell) or cell.startswith("sg13g2_slgcp_")) or source not in pins:
                return f"{cell} {driver}"
            net = self.find(pins[source])
        return f"net {net}"

    def reach(self, net):
        """Scan inputs and ports behind a net, through buffers and inverters, with their polarity."""
        found = []
        ports = []
        pending = [(self.find(net), 0)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            ports += [(port, inverted) for port in self.ports.get(net, [])]
            for instance, pin in self.loads.get(net, []):
                cell, pins = self.instances[instance]
                if pin == "SCD":
                    found.append((instance, inverted))
                elif pin == "A" and BUFFER.match(cell) and "X" in pins:
                    pending.append((self.find(pins["X"]), inverted))
                elif pin == "A" and INVERTER.match(cell) and "Y" in pins:
                    pending.append((self.find(pins["Y"]), inverted ^ 1))
        return found, ports


def trace(netlist, chain):
    """Follows scan_in[chain] to scan_out[chain], returns (flops, inverted, problems)."""
    port = f"scan_out[{chain}]"
    flops = []
    on_chain = set()
    inverted = 0
    net = f"scan_in[{chain}]"
    while True:
        found, ports = netlist.reach(net)
        ends = [parity for name, parity in ports if name == port]
        if found and ends:
            return flops, inverted, [f"{net} reaches both {port} and the scan input of {found[0][0]}"]
        if ends:
            return flops, inverted ^ ends[0], []
        if not found:
            return flops, inverted, [f"{net} after {len(flops)} flops reaches neither a scan input nor {port}"]
        if len(found) > 1:
            return flops, inverted, [f"{net} after {len(flops)} flops reaches {len(found)} scan inputs"]
        flop, parity = found[0]
        if flop in on_chain:
            return flops, inverted, [f"the chain loops back to {flop} after {len(flops)} flops"]
        flops.append(flop)
        on_chain.add(flop)
        inverted ^= parity
        cell, pins = netlist.instances[flop]
        if "Q" not in pins:
            return flops, inverted, [f"{flop} has no Q connection"]
        net = pins["Q"]


def read_report(path):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"{path} line {number} is not 'chain instance': {line.rstrip()}")
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return chains


# simulation models

def delayed_cell_model(source, target):
    # The kit's flops change Q in the same time step as their clock edge. Behind a clock tree a flop
    # can then take its neighbor's new Q, and a chain shifts short. Every flop and latch output gets
    # 100 ps here, which no zero-delay clock path reaches.
    with open(source) as model:
        text = model.read()
    text, count_q = re.subn(r"\bbuf \(Q, int_fwire_IQ\);", "buf #(0.1) (Q, int_fwire_IQ);", text)
    text, count_qn = re.subn(r"\bbuf \(Q_N, int_fwire_IQN\);", "buf #(0.1) (Q_N, int_fwire_IQN);", text)
    if count_q == 0:
        fail(f"no flop output found in {source}")
    with open(target, "w") as model:
        model.write(f"// generated by scripts/scan_shift.py from {source}, with 100 ps on {count_q + count_qn} "
                    "flop and latch outputs\n")
        model.write(text)


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        sys.exit(2)
    netlist_path, report_path, build = sys.argv[1:]
    os.makedirs(build, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"missing tool: {tool}")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    cells = f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    bench = "tests/scan/chirp_acq_scan_tb.v"
    for path in (netlist_path, report_path, bench, f"{cells}/sg13g2_stdcell.v", f"{cells}/sg13g2_udp.v"):
        if not os.path.isfile(path):
            fail(f"missing file: {path}")

    # chains as stitched, and as found in the netlist
    expected = read_report(report_path)
    if sorted(expected) != list(range(CHAINS)):
        fail(f"{report_path} lists chains {sorted(expected)}, expected 0 to {CHAINS - 1}")
    start = time.time()
    netlist = Netlist(netlist_path)
    problems = []
    inverted = {}
    chained = set()
    print(f"{'chain':>5} {'clock':>5} {'stitched':>8} {'traced':>8}")
    for chain in range(CHAINS):
        flops, inverted[chain], found = trace(netlist, chain)
        chained.update(flops)
        clock = "pclk" if chain == PCLK_CHAIN else "clk"
        print(f"{chain:>5} {clock:>5} {len(expected[chain]):>8} {len(flops):>8}")
        problems += [f"chain {chain}: {problem}" for problem in found]
        if flops != expected[chain]:
            position = next((index for index, (traced, stitched) in enumerate(zip(flops, expected[chain]))
                             if traced != stitched), min(len(flops), len(expected[chain])))
            problems.append(f"chain {chain}: the netlist departs from the stitched order at flop {position}")
        if inverted[chain]:
            print(f"chain {chain} inverts between scan_in and scan_out")
        others = [(flop, source) for flop, source in ((flop, netlist.clock_of(flop)) for flop in flops)
                  if source != clock]
        if others:
            problems.append(f"chain {chain}: {len(others)} flops not on {clock}, {others[0][0]} on {others[0][1]} "
                            "the first")
    unchained = [flop for flop in netlist.scan_flops() if flop not in chained]
    if unchained:
        problems.append(f"{len(unchained)} of {len(netlist.scan_flops())} scan flops lie on no chain, the first "
                        f"{unchained[0]}")
    print(f"{len(chained)} of {len(netlist.scan_flops())} scan flops traced in {time.time() - start:.0f} s")
    for problem in problems:
        print(f"SCAN FAIL {problem}")

    # netlist with the kit's cells and memories
    model = f"{build}/sg13g2_stdcell_delayed.v"
    delayed_cell_model(f"{cells}/sg13g2_stdcell.v", model)
    macros = sorted({cell for cell, pins in netlist.instances.values() if cell.startswith("RM_IHPSG13_")})
    sources = [bench, netlist_path] + [f"{srams}/{macro}.v" for macro in macros]
    sources += [f"{srams}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                f"{srams}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing file: {path}")
    start = time.time()
    compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "chirp_acq_scan_tb",
                               "-o", f"{build}/scan.vvp", *sources, "-l", f"{cells}/sg13g2_udp.v", "-l", model],
                              capture_output=True, text=True)
    with open(f"{build}/compile.log", "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines() if IGNORED_MESSAGE not in line]
    if compiled.returncode != 0 or messages:
        print("\n".join(messages[:20]))
        fail(f"compilation (exit {compiled.returncode}), see {build}/compile.log")
    print(f"compiled in {time.time() - start:.0f} s")

    # shift
    arguments = [f"+length{chain}={len(expected[chain])}" for chain in range(CHAINS)]
    arguments += [f"+invert{chain}" for chain in range(CHAINS) if inverted[chain]]
    start = time.time()
    try:
        run = subprocess.run(["vvp", "-n", f"{build}/scan.vvp", *arguments], capture_output=True, text=True,
                             timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {TIME_LIMIT} s")
    with open(f"{build}/scan.log", "w") as log:
        log.write(run.stdout + run.stderr)
    print(run.stdout + run.stderr, end="")
    print(f"simulated in {time.time() - start:.0f} s")
    results = [line for line in run.stdout.splitlines() if line.startswith("SCAN ")]
    if run.returncode != 0 or not results or results[-1] != "SCAN PASS":
        fail("shift simulation" + (f", simulator exit {run.returncode}" if run.returncode else ""))
    if problems:
        fail(f"{len(problems)} structural problems")
    print("SCAN PASS every chain")


if __name__ == "__main__":
    main()
