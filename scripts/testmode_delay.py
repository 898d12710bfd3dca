#!/usr/bin/env python3
"""Clock network cut and phase checks of the test-mode timing simulation."""
import argparse
import collections
import math
import re
import sys
from bisect import bisect_left, bisect_right

CLOCK_SCOPE = "u_clocks."
DRIVEN_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "RESET_B", "SET_B", "SCE"}
RATE_REGISTER_PIN = "D"
GATES = {
    "rate0": "u_clocks.u_rate_mux.u_gate0",
    "rate1": "u_clocks.u_rate_mux.u_gate1",
    "scan0": "u_clocks.u_scan_mux.u_gate0",
    "scan1": "u_clocks.u_scan_mux.u_gate1",
}
JOINS = {"rate": "u_clocks.u_rate_mux.u_join", "core": "u_clocks.u_scan_mux.u_join"}


class CheckError(Exception):
    pass


def plain(name):
    """Name without Verilog or SDF escapes"""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def read_liberty(path):
    """Pin directions and whether each cell stores state"""
    cells = {}
    stack = []
    cell = pin = None
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
    for match in token.finditer(open(path).read()):
        if match.group(1):
            group, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = argument
                cells[cell] = {"pins": {}, "state": False}
            elif group == "pin" and len(stack) == 3 and cell:
                pin = argument
            elif group in ("ff", "latch", "statetable") and cell:
                cells[cell]["state"] = True
        elif match.group(0) == "}":
            if stack:
                group = stack.pop()
                if group == "pin":
                    pin = None
                elif group == "cell":
                    cell = None
        elif match.group(3) == "direction" and cell and pin and len(stack) == 3:
            cells[cell]["pins"][pin] = match.group(4).strip()
    if not cells:
        raise CheckError(f"no cells in {path}")
    return cells


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"no module in {path}")
    body = text[header.end():text.rindex("endmodule")]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in match.group(3).split(","):
            ports[name.strip()] = (match.group(1), (match.group(2) or "").strip())
    cells = {}
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in instance.finditer(body):
        pins = {pin.group(1): pin.group(2).strip() for pin in connection.finditer(match.group(3))}
        cells[plain(match.group(2))] = (match.group(1), {pin: plain(net) for pin, net in pins.items()})
    if not cells:
        raise CheckError(f"no cell instances in {path}")
    return header.group(1), ports, cells


def port_name(net):
    return re.sub(r"\[\d+\]$", "", net)


def cut(args):
    """Clock network: every u_clocks cell and the logic that feeds it"""
    liberty = read_liberty(args.liberty)
    top, ports, cells = read_netlist(args.netlist)
    unknown = sorted({kind for kind, _ in cells.values() if kind.startswith("sky130_fd_sc") and kind not in liberty})
    if unknown:
        raise CheckError(f"cells missing from the Liberty: {' '.join(unknown[:5])}")
    driver = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if liberty.get(kind, {"pins": {}})["pins"].get(pin) == "output":
                driver[net] = name

    for instance in list(GATES.values()) + list(JOINS.values()):
        if instance not in cells:
            raise CheckError(f"{instance} not in the netlist")

    # Backward from the u_clocks cells, through logic, to ports or registers
    keep = {name for name in cells if name.startswith(CLOCK_SCOPE)}
    edge = set()
    todo = sorted(keep)
    while todo:
        name = todo.pop()
        kind, pins = cells[name]
        for pin, net in pins.items():
            if liberty[kind]["pins"].get(pin) != "input":
                continue
            if name in edge and pin not in DRIVEN_PINS:
                continue
            source = driver.get(net)
            if source is None or source in keep:
                continue
            if liberty[cells[source][0]]["state"]:
                edge.add(source)
            keep.add(source)
            todo.append(source)

    # Every net of the cut with its extracted wire at both corners
    loaded = {net for name in keep for pin, net in cells[name][1].items()
              if liberty[cells[name][0]]["pins"].get(pin) == "input"}
    for path in args.unannotated:
        for line in open(path):
            pin = plain(line.strip())
            instance, _, name = pin.rpartition("/")
            if instance in keep and cells[instance][1].get(name) in loaded:
                raise CheckError(f"{pin} drives a net of the clock network with no parasitics ({path})")

    # The rate register is the one register outside u_clocks, and the testbench drives its data
    outside = sorted(name for name in edge if not name.startswith(CLOCK_SCOPE))
    if len(outside) != 1 or not re.search(r"rate_lo", outside[0]):
        raise CheckError(f"expected the rate register alone at the edge of the clock network, found: {outside}")
    rate_register = outside[0]

    used_ports = set()
    tied = {}
    lines = []
    nets = set()
    for name in sorted(keep):
        kind, pins = cells[name]
        text = []
        for pin, net in pins.items():
            direction = liberty[kind]["pins"].get(pin)
            if name == rate_register and direction == "input" and pin not in DRIVEN_PINS:
                net = "rate_next" if pin == RATE_REGISTER_PIN else "1'b0"
                tied[pin] = net
            if net == "" or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net) or net == "rate_next":
                text.append(f".{pin}({net})")
                continue
            if direction == "input" and net not in driver and port_name(net) not in ports:
                raise CheckError(f"{name}/{pin} reads {net}, which nothing drives")
            if direction == "input" and net in driver and driver[net] not in keep:
                raise CheckError(f"{name}/{pin} reads {net} from {driver[net]}, outside the cut")
            if port_name(net) in ports:
                used_ports.add(port_name(net))
            else:
                nets.add(net)
            text.append(f".{pin}({verilog_name(net)})")
        lines.append(f" {kind} {verilog_name(name)} (" + ",\n    ".join(text) + ");")

    port_list = sorted(used_ports) + ["rate_next"]
    out = open(args.out, "w")
    out.write(f"// Clock network of {args.netlist}, cut by scripts/testmode_delay.py\n")
    out.write(f"module {top} ({', '.join(port_list)});\n")
    for port in sorted(used_ports):
        direction, width = ports[port]
        out.write(f" {direction} {width + ' ' if width else ''}{port};\n")
    out.write(" input rate_next;\n\n")
    for net in sorted(nets):
        out.write(f" wire {verilog_name(net)};\n")
    out.write("\n" + "\n".join(lines) + "\nendmodule\n")
    out.close()

    # Delays of the kept cells and of the wires into them
    for source, target in zip(args.sdf[::2], args.sdf[1::2]):
        kept = filter_sdf(source, target, keep, {rate_register: tied})
        print(f"cut: {source} -> {target}, {kept} cells and wires kept")

    kinds = collections.Counter(cells[name][0] for name in keep)
    print(f"cut: {len(keep)} of {len(cells)} cells ({sum(1 for n in keep if n.startswith(CLOCK_SCOPE))} in u_clocks), "
          f"ports {' '.join(sorted(used_ports))}, rate register {rate_register} with "
          f"{' '.join(f'{pin}={net}' for pin, net in sorted(tied.items()))}")
    print("cut: " + ", ".join(f"{count} {kind.replace('sky130_fd_sc_hd__', '')}" for kind, count in kinds.most_common()))


def filter_sdf(source, target, keep, tied):
    """Copy of an SDF with the cells of the cut and the wires between them"""
    text = open(source).read()
    if not text.lstrip().startswith("(DELAYFILE"):
        raise CheckError(f"{source} is not an SDF file")
    header, *blocks = re.split(r"\n(?= \(CELL\s)", text.rstrip().removesuffix(")").rstrip())
    out = [header]
    kept = 0
    for block in blocks:
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        if not block.startswith(" (CELL") or not instance:
            raise CheckError(f"unparsed SDF cell in {source}: {block[:80]}")
        name = plain(instance.group(1)) if instance.group(1).strip() else ""
        if name == "":
            lines = []
            for line in block.splitlines():
                wire = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)", line)
                if wire:
                    ends = [plain(pin).rsplit("/", 1) for pin in wire.groups()]
                    if not all(len(end) == 1 or end[0] in keep for end in ends):
                        continue
                    if len(ends[1]) == 2 and ends[1][1] in tied.get(ends[1][0], {}):
                        continue
                    kept += 1
                lines.append(line)
            out.append("\n".join(lines))
        elif name in keep:
            out.append(block)
            kept += 1
    if kept == 0:
        raise CheckError(f"nothing of the clock network in {source}")
    open(target, "w").write("\n".join(out) + "\n)\n")
    return kept


def read_events(path):
    signals = collections.defaultdict(list)
    marks = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if not words[0].isdigit() or len(words) < 2:
            raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
        if len(words) == 3 and "." in words[1]:
            signals[words[1]].append((int(words[0]), words[2]))
        else:
            marks.append((int(words[0]), words[1:]))
    return signals, marks


def ns(value):
    return f"{value / 1000:.3f} ns"


class Run:
    """Event log of one simulation, a corner and a mode"""

    def __init__(self, label, path):
        self.label = label
        self.signals, self.marks = read_events(path)
        self.failures = []
        if not any(words == ["done"] for _, words in self.marks):
            raise CheckError(f"{label}: the simulation did not finish ({path})")
        self.periods = {words[1]: int(words[2]) for _, words in self.marks if words[0] == "period"}
        mode = [words for _, words in self.marks if words[0] == "mode"]
        starts = [time for time, words in self.marks if words[0] == "start"]
        if not mode or not starts or set(self.periods) != {"clk_hi", "clk_lo", "clk_scan"}:
            raise CheckError(f"{label}: no mode, start or clock periods in {path}")
        self.mode, self.rate_source = mode[0][1], mode[0][2]
        self.start = starts[0]
        for name in [f"{gate}.{pin}" for gate in GATES for pin in "ABY"] + ["rate.Y", "core.Y"]:
            if not self.signals.get(name):
                raise CheckError(f"{label}: no events of {name}")
        self.times = {name: [time for time, _ in events] for name, events in self.signals.items()}
        self.falls = {name: [time for time, value in events if value == "0"] for name, events in self.signals.items()}
        self.rises = {name: [time for time, value in events if value == "1"] for name, events in self.signals.items()}
        self.windows()

    def fail(self, direction, text):
        self.failures.append((direction, text))

    def value(self, name, time):
        index = bisect_right(self.times[name], time) - 1
        return self.signals[name][index][1] if index >= 0 else "x"

    def windows(self):
        """Spans from each entry or exit to the next, with the sweep point of each"""
        self.spans = []
        self.steady = []
        direction, begin, point, current = "start", self.start, None, None
        steady_begin = None
        for time, words in self.marks:
            if words[0] == "point":
                current = (int(words[1]), int(words[2]))
            elif words[0] in ("entry", "exit", "done"):
                self.spans.append((direction, begin, time, point))
                direction, begin, point = words[0], time, current
            elif words[:2] == ["steady", "begin"]:
                steady_begin = (time, words[2])
            elif words[:2] == ["steady", "end"] and steady_begin:
                self.steady.append((steady_begin[0], time, steady_begin[1]))
                steady_begin = None
        self.resets = [time for time, words in self.marks if words[0] == "reset"]

    def last(self, edges, name, time):
        index = bisect_right(edges[name], time) - 1
        return edges[name][index] if index >= 0 else -1

    def source(self, time):
        """Input clock of a rising edge of the core clock, from the gates that fell last before it"""
        scan = self.last(self.falls, "scan1.Y", time)
        rate = self.last(self.falls, "scan0.Y", time)
        if scan < 0 and rate < 0:
            return "none"
        if scan > rate:
            return "clk_scan"
        moment = self.last(self.rises, "rate.Y", time)
        hi = self.last(self.falls, "rate0.Y", moment)
        lo = self.last(self.falls, "rate1.Y", moment)
        if moment < 0 or (hi < 0 and lo < 0):
            return "none"
        return "clk_hi" if hi > lo else "clk_lo"

    def phases(self):
        """Core clock phases as (level, start, length, source); a low phase takes the source of the next high"""
        edges = []
        for time, value in self.signals["core.Y"]:
            if time < self.start:
                continue
            if value not in "01":
                self.fail("run", f"core clock {value} at {ns(time)}")
            else:
                edges.append((time, value))
        result = []
        for (time, value), (after, _) in zip(edges, edges[1:]):
            source = self.source(time if value == "1" else after)
            result.append(("high" if value == "1" else "low", time, after - time, source))
        return result

    def margin(self, gate, time):
        """Distance of an enable change from the nearest high phase at the gate's clock pin, negative inside one"""
        events = self.signals[f"{gate}.A"]
        index = bisect_right(self.times[f"{gate}.A"], time) - 1
        if index < 0 or events[index][1] not in "01":
            return -math.inf
        previous = events[index][0]
        following = events[index + 1][0] if index + 1 < len(events) else math.inf
        distance = min(time - previous, following - time)
        return distance if events[index][1] == "0" else -distance

    def check(self):
        phases = self.phases()
        for name, events in self.signals.items():
            unknown = [time for time, value in events if time >= self.start and value not in "01"]
            if unknown:
                self.fail("run", f"{name} unknown at {ns(unknown[0])}")

        # Steady phases of each source at the core clock, and the limit that their distortion leaves
        self.steady_phases = collections.defaultdict(lambda: {"high": [], "low": []})
        starts = [phase[1] for phase in phases]
        for begin, end, expected in self.steady:
            inside = [phase for phase in phases[bisect_left(starts, begin):bisect_left(starts, end)]
                      if phase[1] + phase[2] <= end]
            if sum(1 for phase in inside if phase[0] == "high") < 4:
                self.fail("run", f"fewer than four {expected} cycles in the steady window at {ns(begin)}")
            for level, start, length, source in inside:
                if source != expected:
                    self.fail("run", f"steady {expected} window at {ns(begin)} runs on {source} at {ns(start)}")
                else:
                    self.steady_phases[source][level].append(length)
        self.limits = {}
        self.distortion = {}
        for source, levels in self.steady_phases.items():
            if levels["high"] and levels["low"]:
                half = self.periods[source] / 2
                self.distortion[source] = max(abs(length - half) for length in levels["high"] + levels["low"])
                self.limits[source] = half - self.distortion[source]
        for source in ("clk_hi", "clk_scan", self.rate_source):
            if source not in self.limits:
                raise CheckError(f"{self.label}: no steady {source} phases at the core clock")

        self.results = {direction: {"high": None, "low": None, "margin": None, "points": set()}
                        for direction in ("start", "entry", "exit")}
        for direction, begin, end, point in self.spans:
            inside = phases[bisect_left(starts, begin):bisect_left(starts, end)]
            self.check_span(direction, begin, end, point, inside)
        if not self.results["entry"]["points"] or not self.results["exit"]["points"]:
            self.fail("run", "no sweep points")

    def check_span(self, direction, begin, end, point, inside):
        result = self.results[direction]
        if point:
            result["points"].add(point)
        where = f"{direction} at +{ns(point[1])}" if point else direction

        # Whole phases at the core clock
        for level, start, length, source in inside:
            limit = self.limits.get(source)
            if limit is None:
                self.fail(direction, f"core clock {level} phase at {ns(start)} from {source} ({where})")
                continue
            if result[level] is None or length < result[level][0]:
                result[level] = (length, source, where)
            if length < limit:
                self.fail(direction, f"core clock {level} phase of {ns(length)} from {source} at {ns(start)}, "
                                     f"limit {ns(limit)} ({where})")

        # Enables steady while their gate's clock is high
        for gate in GATES:
            times = self.times[f"{gate}.B"]
            for time in times[bisect_left(times, begin):bisect_left(times, end)]:
                margin = self.margin(gate, time)
                if result["margin"] is None or margin < result["margin"][0]:
                    result["margin"] = (margin, gate, where)
                if margin <= 0:
                    self.fail(direction, f"{GATES[gate]} enable changes at {ns(time)} while its clock is high, "
                                         f"{ns(-margin)} into the phase ({where})")

        # The side that should run does run
        if direction == "entry":
            count = sum(1 for phase in inside if phase[0] == "high" and phase[3] == "clk_scan")
            if count < 5:
                self.fail(direction, f"{count} clk_scan cycles at the core clock in test mode ({where})")
        if direction == "exit":
            reset = min([time for time in self.resets if time > begin] + [end])
            count = sum(1 for phase in inside
                        if phase[0] == "high" and phase[1] < reset and phase[3] == self.rate_source)
            if count < 5:
                self.fail(direction, f"{count} {self.rate_source} cycles at the core clock after test mode ({where})")


def check(args):
    failed = False
    for item in args.run:
        label, path = item.split("=", 1)
        run = Run(label, path)
        run.check()
        steady = []
        for source in ("clk_hi", "clk_lo", "clk_scan"):
            if source in run.limits:
                levels = run.steady_phases[source]
                steady.append(f"{source} high {ns(min(levels['high']))} low {ns(min(levels['low']))}, "
                              f"distortion {ns(run.distortion[source])}, limit {ns(run.limits[source])}")
        print(f"{label} steady: " + "; ".join(steady))
        for direction in ("entry", "exit"):
            result = run.results[direction]
            parts = [f"{len(result['points'])} points"]
            for level in ("high", "low"):
                shortest = result[level]
                parts.append(f"shortest {level} " + (f"{ns(shortest[0])} ({shortest[1]}, {shortest[2]})"
                                                     if shortest else "none"))
            margin = result["margin"]
            if margin is None:
                parts.append("no enable change")
            elif math.isinf(margin[0]):
                parts.append(f"enable change at an unknown clock ({margin[1]}, {margin[2]})")
            else:
                parts.append(f"worst enable margin {ns(margin[0])} ({margin[1]}, {margin[2]})")
            misses = sum(1 for kind, _ in run.failures if kind == direction)
            parts.append(f"{misses} misses" if misses else "PASS")
            print(f"{label} {direction}: " + ", ".join(parts))
        if run.failures:
            kinds = collections.Counter(re.sub(r" (of|at) .*| changes .*", "", text) for _, text in run.failures)
            print(f"{label} misses: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        for _, text in run.failures[:args.show]:
            print(f"{label} FAIL: {text}")
        if len(run.failures) > args.show:
            print(f"{label} FAIL: {len(run.failures) - args.show} more")
        failed = failed or bool(run.failures)
    return failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cutter = commands.add_parser("cut")
    cutter.add_argument("--netlist", required=True)
    cutter.add_argument("--liberty", required=True)
    cutter.add_argument("--out", required=True)
    cutter.add_argument("--sdf", nargs="*", default=[], help="pairs of full and cut SDF files")
    cutter.add_argument("--unannotated", nargs="*", default=[], help="driver pins without parasitics")
    checker = commands.add_parser("check")
    checker.add_argument("--run", nargs="+", required=True, help="LABEL=EVENTS for each corner and mode")
    checker.add_argument("--show", type=int, default=12)
    args = parser.parse_args()
    try:
        if args.command == "cut":
            cut(args)
        elif check(args):
            print("TESTMODE_DELAY FAIL")
            sys.exit(1)
    except (CheckError, OSError, ValueError) as error:
        print(f"TESTMODE_DELAY FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
