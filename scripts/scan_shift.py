#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 17
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}
MAX_DEPTH = 64
MODELS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
          "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]
MACRO_MODELS = ["model/fakeregfile_128x64.sv", "model/fakeram_256x64.sv"]
BENCH = "tb/scan_shift_tb.sv"


class Failure(Exception):
    pass


def net_name(text):
    """One bit's name, with escapes and their closing blank removed."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_statements(text):
    """Splits at semicolons, skipping escaped names, which may hold one."""
    statements = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(text[start:index])
            start = index + 1
        index += 1
    return statements


def parse_connections(text):
    """Returns {pin: expression} of '.PIN(expression)' items."""
    pins = {}
    index = 0
    length = len(text)
    while True:
        index = text.find(".", index)
        if index < 0:
            return pins
        match = re.match(r"\.\s*([A-Za-z_]\w*)\s*\(", text[index:])
        if not match:
            index += 1
            continue
        pin = match.group(1)
        index += match.end()
        depth = 1
        begin = index
        while index < length and depth > 0:
            char = text[index]
            if char == "\\":
                while index < length and not text[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pins[pin] = text[begin:index - 1].strip()


class Netlist:
    def __init__(self, path):
        self.cells = {}                            # instance: cell
        self.pins = {}                             # instance: {pin: net}
        self.loads = defaultdict(list)             # net: [(instance, pin)]
        self.drivers = {}                          # net: (instance, pin)
        self.ports = {}                            # net: port bit
        self.alias = {}
        self.read(path)
        self.aliased_ports = defaultdict(list)     # net: ports joined to it by assign
        for alias in self.alias:
            if alias in self.ports:
                self.aliased_ports[self.find(alias)].append(alias)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read(self, path):
        text = strip_comments(Path(path).read_text())
        modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S)
        if len(modules) != 1:
            raise Failure(f"{path} holds {len(modules)} modules, expected exactly one flat module")
        instances = []
        for statement in split_statements(modules[0]):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.read_port(words[0], statement)
                continue
            if words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                if not re.match(r"\s*\d+'[bh]", right):
                    self.alias[net_name(left)] = net_name(right)
                continue
            if words[0] in KEYWORDS or words[0].startswith("module"):
                continue
            match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
            if match:
                instances.append((match.group(1), net_name(match.group(2)), match.group(3)))
        for cell, name, body in instances:
            self.cells[name] = cell
            pins = {}
            for pin, expression in parse_connections(body).items():
                if expression.startswith("{") or not expression or re.match(r"\d+'", expression):
                    continue
                net = self.find(net_name(expression))
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = pins

    def read_port(self, direction, statement):
        match = re.match(r"(input|output)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        bus = match.group(2)
        for name in match.group(5).split(","):
            name = net_name(name)
            if bus:
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = (direction, name, bit)
            else:
                self.ports[name] = (direction, name, None)

    def port_net(self, name):
        if name not in self.ports:
            raise Failure(f"port {name} is missing")
        return self.find(name)

    def forward(self, net):
        """Scan inputs and outputs reached from a net through buffers and inverters."""
        inputs = []
        outputs = []
        frontier = [(self.find(net), 0, 0)]
        seen = set()
        while frontier:
            net, inversions, depth = frontier.pop()
            if net in seen or depth > MAX_DEPTH:
                continue
            seen.add(net)
            for port in self.aliased_ports.get(net, []):
                outputs.append((port, inversions))
            if net in self.ports and self.ports[net][0] == "output":
                outputs.append((net, inversions))
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    inputs.append((instance, inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = self.pins[instance].get("Y")
                    if output:
                        frontier.append((output, inversions + (1 if INVERTER.match(cell) else 0), depth + 1))
        return inputs, outputs

    def root(self, net, through_gates):
        """The port behind a net, through buffers, inverters and, for clocks, clock gates."""
        net = self.find(net)
        for _ in range(MAX_DEPTH):
            if net in self.ports and self.ports[net][0] == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, _ = driver
            cell = self.cells[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[instance].get("A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pins[instance].get("CLK")
            else:
                return None
            if net is None:
                return None
        return None


def trace(netlist):
    chains = []
    problems = []
    visited = set()
    for index in range(CHAINS):
        name = f"scan_in[{index}]"
        net = netlist.port_net(name)
        flops = []
        inversions = 0
        end = None
        while True:
            inputs, outputs = netlist.forward(net)
            scan_outputs = [(port, extra) for port, extra in outputs if port.startswith("scan_out[")]
            where = flops[-1] if flops else name
            if len(inputs) + len(scan_outputs) > 1:
                targets = [instance for instance, _ in inputs] + [port for port, _ in scan_outputs]
                problems.append(f"chain {index} forks after {where} into {', '.join(targets[:4])}")
                break
            if inputs:
                flop, extra = inputs[0]
                if flop in visited:
                    problems.append(f"chain {index} runs into {flop}, which is already on a chain")
                    break
                visited.add(flop)
                flops.append(flop)
                inversions += extra
                qn = netlist.pins[flop].get("QN")
                if qn is None:
                    problems.append(f"chain {index}: {flop} has no QN connection")
                    break
                inversions += 1
                net = qn
                continue
            if scan_outputs:
                end, extra = scan_outputs[0]
                inversions += extra
            else:
                problems.append(f"chain {index} is broken after {where}")
            break
        clocks = set()
        for flop in flops:
            clocks.add(netlist.root(netlist.pins[flop].get("CLK", ""), True))
            if netlist.root(netlist.pins[flop].get("SE", ""), False) != "scan_en":
                problems.append(f"chain {index}: SE of {flop} is not driven from scan_en")
        if len(clocks) > 1:
            problems.append(f"chain {index} mixes the clocks {', '.join(sorted(str(c) for c in clocks))}")
        expected_end = f"scan_out[{index}]"
        if end is not None and end != expected_end:
            problems.append(f"chain {index} starts at {name} and ends at {end}")
        chains.append({"index": index, "flops": flops, "inversions": inversions, "end": end,
                       "clock": clocks.pop() if len(clocks) == 1 else None})
    loose = sorted(name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and name not in visited)
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, such as {', '.join(loose[:5])}")
    return chains, problems


def read_report(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)", line)
        if match:
            current = int(match.group(1))
            chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
        elif line.strip() and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
    return chains


def compare(chains, report):
    problems = []
    for chain in chains:
        index = chain["index"]
        listed = report.get(index)
        if listed is None:
            problems.append(f"chain {index} is not in the flow's report")
            continue
        traced = [flop.replace("\\", "") for flop in chain["flops"]]
        if listed["length"] != len(listed["flops"]):
            problems.append(f"chain {index}: the report gives length {listed['length']} "
                            f"but lists {len(listed['flops'])} flops")
        if len(traced) != listed["length"]:
            problems.append(f"chain {index}: traced length {len(traced)}, report {listed['length']}")
        elif traced != listed["flops"]:
            position = next(i for i, (a, b) in enumerate(zip(traced, listed["flops"])) if a != b)
            problems.append(f"chain {index}: flop {position} is {traced[position]} in the netlist "
                            f"and {listed['flops'][position]} in the report")
        if chain["clock"] is not None and chain["clock"] != listed["clock"]:
            problems.append(f"chain {index}: clocked by {chain['clock']}, report {listed['clock']}")
    extra = sorted(set(report) - {chain["index"] for chain in chains})
    if extra:
        problems.append(f"the report lists chains that the netlist lacks: {extra}")
    return problems


def write_table(path, netlist, chains, report):
    flops = sum(1 for cell in netlist.cells.values() if FLOP.match(cell))
    scan_flops = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell))
    lines = [f"{'chain':>5}  {'in':<12} {'out':<13} {'clock':<9} {'length':>6} {'report':>6} {'inverts':>7}"]
    for chain in chains:
        listed = report.get(chain["index"], {}).get("length", "-")
        lines.append(f"{chain['index']:>5}  scan_in[{chain['index']}]".ljust(20)
                     + f"{str(chain['end']):<13} {str(chain['clock']):<9} {len(chain['flops']):>6} "
                     + f"{listed:>6} {chain['inversions']:>7}")
    chained = sum(len(chain["flops"]) for chain in chains)
    lines.append("")
    lines.append(f"flops {flops}, scan flops {scan_flops}, on chains {chained}")
    for name, cell in sorted(netlist.cells.items()):
        if FLOP.match(cell) and not SCAN_FLOP.match(cell):
            lines.append(f"  not scan: {name} ({cell})")
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not Path(args.netlist).is_file():
        raise Failure(f"no netlist at {args.netlist}")
    if not Path(args.report).is_file():
        raise Failure(f"no chain report at {args.report}")
    netlist = Netlist(args.netlist)
    chains, problems = trace(netlist)
    report = read_report(args.report)
    problems += compare(chains, report)
    for line in write_table(out / "chains.rpt", netlist, chains, report):
        print(line)

    # The kit's models exist for the regular threshold voltage only.
    text = Path(args.netlist).read_text()
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL|SRAM)\b", r"\1_ASAP7_75t_R", text)
    (out / "netlist.v").write_text(text)
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    models = [f"{platform}/verilog/stdcell/asap7sc7p5t_{group}.v" for group in MODELS]
    for model in models:
        if not Path(model).is_file():
            raise Failure(f"missing cell model {model}")
    files = [str(out / "netlist.v")] + MACRO_MODELS + models + [BENCH]
    for chain in chains:
        files.append(f"+length{chain['index']}={len(chain['flops'])}")
        files.append(f"+invert{chain['index']}={chain['inversions'] % 2}")
        files.append(f"+cfg{chain['index']}={1 if chain['clock'] == 'clk_cfg' else 0}")
    (out / "files.f").write_text("\n".join(files) + "\n")

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        raise Failure(f"{len(problems)} problems in the chains of {args.netlist}")
    print(f"PASS: {len(chains)} chains traced, and they match {args.report}")


def judge(args):
    log = Path(args.log)
    if not log.is_file():
        raise Failure(f"no simulation log at {log}")
    lines = log.read_text().splitlines()
    results = [line for line in lines if line.startswith("CHAIN ")]
    with open(Path(args.out) / "chains.rpt", "a") as table:
        table.write("\nshift simulation\n")
        for line in results:
            table.write(line + "\n")
            print(line)
    for line in lines:
        if line.startswith("chain ") and "expected" in line:
            print(line)
    if len(results) != CHAINS or "SCAN SHIFT PASS" not in lines or any("SCAN SHIFT FAIL" in line for line in lines):
        raise Failure(f"scan shift simulation ({log})")
    print(f"PASS: scan shift simulation ({log})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("--netlist", required=True)
    trace_command.add_argument("--report", required=True)
    trace_command.add_argument("--out", required=True)
    verdict_command = commands.add_parser("verdict")
    verdict_command.add_argument("--log", required=True)
    verdict_command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "trace":
            prepare(args)
        else:
            judge(args)
    except Failure as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
