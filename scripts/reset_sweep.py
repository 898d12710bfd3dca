#!/usr/bin/env python3
"""pclk side cut and outcome checks of the timed rf_rst_n sweep."""
import argparse
import bisect
import collections
import re
import sys

from testmode_delay import CheckError, plain, port_name, read_liberty, read_netlist, verilog_name

CLOCK_PORT = "pclk"
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_DATA_PIN = "SCD"
OUTPUT_PORTS = re.compile(r"(pl|apb)_")
RF_RESET_PORT = "rf_rst_n"
FIRST_STAGE = re.compile(r".*\.stage\[0\]")

# The pclk side's view of the crossing reset in each release. Up to 1.3 it is a reset synchronizer
# whose output clears the pclk end of every crossing asynchronously. From 2.0 it is xrst_live, a
# two-stage synchronizer of both pins that clears and masks in step with pclk, so no pclk register
# may then take a reset from it. last_load is the last pclk edge after the fall, counted at the pins,
# at which the output stage may load a byte, and the edge after it counts where the fall is within
# the recovery window before the first (see check_reset_edge).
# A fall that comes after the pin's own edge less this, and before that edge reaches the registers,
# may miss it (ps)
RECOVERY_WINDOW = 1000

RELEASES = {
    "1.3": {"crossing": "u_clocks.u_sync_xreset_apb.stage[1]", "clears": True, "last_load": 0, "version": 0x01},
    "2.0": {"crossing": "u_regs.u_sync_xrst.stage[1]", "clears": False, "last_load": 2, "version": 0x02},
    "3.0": {"crossing": "u_regs.u_sync_xrst.stage[1]", "clears": False, "last_load": 2, "version": 0x03},
}

# Registers of the capture and core domains that the pclk side reads, each standing in the cut
# as a testbench input: (register, port, width, bit)
FOREIGN = [
    (r"u_payload\.u_fifo\.entry\[(\d+)\]\[(\d)\]", "fifo_entry", 144, lambda m: 9 * int(m[1]) + int(m[2])),
    (r"u_payload\.u_fifo\.wr_gray\[(\d)\]", "fifo_wr_gray", 5, lambda m: int(m[1])),
    (r"u_capture\.ev_delay_short", "event_toggle", 6, 0),
    (r"u_capture\.ev_start_rejected", "event_toggle", 6, 1),
    (r"u_capture\.ev_reset_abort", "event_toggle", 6, 2),
    (r"u_cir\.ev_cir_dropped", "event_toggle", 6, 3),
    (r"u_sequencer\.ev_overflow", "event_toggle", 6, 4),
    (r"u_sequencer\.ev_packet_done", "event_toggle", 6, 5),
    (r"u_capture\.cap_busy", "cap_busy", 1, 0),
    (r"u_sequencer\.core_busy", "core_busy", 1, 0),
    (r"u_capture\.cfg_valid", "cfg_valid", 1, 0),
    (r"u_capture\.cfg_ack", "cfg_ack", 1, 0),
    (r"u_clocks\.rate_lo_active", "rate_lo_active", 1, 0),
    (r"u_clocks\.rate_switching", "rate_switching", 1, 0),
    (r"u_picker\.done", "picker_done", 1, 0),
    (r"u_picker\.peak\[(\d)\]", "peak", 10, lambda m: int(m[1])),
    (r"u_picker\.span_start\[(\d)\]", "span_start", 10, lambda m: int(m[1])),
]

# pclk registers whose outputs the testbench reads to model the other side of a handshake
OBSERVED = [
    (r"u_payload\.u_fifo\.rd_gray\[(\d)\]", "fifo_rd_gray", 5, lambda m: int(m[1])),
    (r"u_regs\.cfg_req", "cfg_req", 1, 0),
]

# Registers that keep their value through rf_rst_n but whose window hits do not fail: the shadow
# is loaded again at every edge while the crossing reset lasts, and CIR_PEAK is undefined while
# PICKER_DONE is low, which the reset forces
EXEMPT = [r"u_regs\.cfg_shadow", r"u_regs\.cir_(peak|span)"]


def register(instance):
    return instance.split("$", 1)[0]


def match_table(table, name):
    for pattern, port, width, bit in table:
        found = re.fullmatch(pattern, name)
        if found:
            return port, width, bit(found) if callable(bit) else bit
    return None


class Netlist:
    def __init__(self, path, liberty_path):
        self.liberty = read_liberty(liberty_path)
        self.top, self.ports, self.cells = read_netlist(path)
        unknown = sorted({kind for kind, _ in self.cells.values()
                          if kind.startswith("sky130_fd_sc") and kind not in self.liberty})
        if unknown:
            raise CheckError(f"cells missing from the Liberty: {' '.join(unknown[:5])}")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = self.direction(name, pin)
                if direction == "output":
                    self.driver[net] = name
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def direction(self, name, pin):
        return self.liberty.get(self.cells[name][0], {"pins": {}})["pins"].get(pin)

    def state(self, name):
        return self.liberty.get(self.cells[name][0], {"state": True})["state"]

    def inputs(self, name):
        return [(pin, net) for pin, net in self.cells[name][1].items() if self.direction(name, pin) == "input"]

    def outputs(self, name):
        return [net for pin, net in self.cells[name][1].items() if self.direction(name, pin) == "output"]

    def source(self, net):
        """First cell behind a net that is not a buffer or inverter, or the port"""
        while net in self.driver:
            name = self.driver[net]
            ins = self.inputs(name)
            if self.state(name) or len(ins) != 1:
                return name
            net = ins[0][1]
        return net

    def cone(self, net):
        """Ports and state cells that reach a net through logic"""
        found = set()
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            name = self.driver.get(net)
            if name is None:
                found.add(port_name(net))
            elif self.state(name):
                found.add(name)
            else:
                todo.extend(inner for _, inner in self.inputs(name))
        return found

    def clock_domain(self, port):
        """State cells clocked from a port, through buffers, muxes and clock gates"""
        flops = set()
        todo = [port]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[net]:
                if self.state(name) and "dlclkp" not in self.cells[name][0]:
                    if pin in CLOCK_PINS:
                        flops.add(name)
                    continue
                todo.extend(self.outputs(name))
        return flops


def cut(args):
    if len(args.corners) * 2 != len(args.sdf):
        raise CheckError("give a corner name for each pair of SDF files")
    netlist = Netlist(args.netlist, args.liberty)
    cells = netlist.cells
    flops = netlist.clock_domain(CLOCK_PORT)
    if not flops:
        raise CheckError(f"no registers on {CLOCK_PORT}")
    by_register = {register(name): name for name in flops}
    release = RELEASES[args.release]
    if release["crossing"] not in by_register:
        raise CheckError(f"{release['crossing']} not among the {CLOCK_PORT} registers, so this is no "
                         f"release {args.release} netlist")
    crossing_flop = by_register[release["crossing"]]

    # Backward from the pclk registers and the stream and APB outputs, to ports and other domains
    keep = set(flops)
    for name in cells:
        if any(OUTPUT_PORTS.match(port_name(net)) and port_name(net) in netlist.ports
               for net in netlist.outputs(name)):
            keep.add(name)
    foreign = {}
    todo = sorted(keep)
    while todo:
        name = todo.pop()
        for pin, net in netlist.inputs(name):
            source = netlist.driver.get(net)
            if pin == SCAN_DATA_PIN or source is None or source in keep:
                continue
            if netlist.state(source):
                entry = match_table(FOREIGN, register(source))
                if entry is None:
                    raise CheckError(f"{name}/{pin} reads {source}, a register of another domain with no "
                                     f"testbench input")
                foreign[net] = entry
                continue
            keep.add(source)
            todo.append(source)

    # Every net of the cut with its extracted wire at both corners
    loaded = {net for name in keep for _, net in netlist.inputs(name)}
    for path in args.unannotated:
        for line in open(path):
            pin = plain(line.strip())
            instance, _, name = pin.rpartition("/")
            if instance in keep and cells[instance][1].get(name) in loaded:
                raise CheckError(f"{pin} drives a net of the cut with no parasitics ({path})")

    # Registers cleared by the crossing reset, and synchronizers of that reset
    if release["clears"]:
        roots = {crossing_flop}
        for name in flops:
            for pin, net in cells[name][1].items():
                source = netlist.source(net)
                if pin in RESET_PINS and source in cells and not netlist.state(source) and \
                        any(netlist.source(inner) == crossing_flop for _, inner in netlist.inputs(source)):
                    roots.add(source)
        cleared = {name for name in flops
                   if any(netlist.source(net) in roots for pin, net in cells[name][1].items() if pin in RESET_PINS)}
        if not cleared:
            raise CheckError("no register is cleared by the crossing reset")
        synchronizers = {name for name in flops if netlist.source(cells[name][1].get("D", "")) in roots}
        watched = flops - cleared - synchronizers - {crossing_flop}
    else:
        cleared = set()
        for name in sorted(flops):
            for pin, net in cells[name][1].items():
                if pin in RESET_PINS and (RF_RESET_PORT in netlist.cone(net) or crossing_flop in netlist.cone(net)):
                    raise CheckError(f"{name}/{pin} is cleared asynchronously by rf_rst_n, which release "
                                     f"{args.release} does not do")

        # First stages that sample another domain or the reset pins, by design at any time
        synchronizers = set()
        for name in flops:
            sources = netlist.cone(cells[name][1].get("D", ""))
            if FIRST_STAGE.fullmatch(register(name)) and \
                    (RF_RESET_PORT in sources or any(source in cells and source not in flops for source in sources)):
                synchronizers.add(name)
        if release["crossing"].replace("stage[1]", "stage[0]") not in {register(name) for name in synchronizers}:
            raise CheckError(f"{release['crossing']} has no first stage that samples {RF_RESET_PORT}")
        watched = flops - synchronizers
    watched = sorted(watched, key=lambda name: (register(name), name))
    missing = [pattern for pattern, *_ in OBSERVED if not any(re.fullmatch(pattern, name) for name in by_register)]
    if missing:
        raise CheckError(f"no register for {' '.join(missing)}")

    # The cut as a module of its own
    used_ports = set()
    tied = set()
    lines = []
    nets = set()
    observed = {}
    for name in sorted(keep):
        kind, pins = cells[name]
        text = []
        for pin, net in pins.items():
            direction = netlist.direction(name, pin)
            if direction == "input" and pin == SCAN_DATA_PIN and netlist.driver.get(net) not in keep:
                tied.add((name, pin))
                net = "1'b0"
            if direction == "output" and name in flops:
                entry = match_table(OBSERVED, register(name))
                if entry:
                    observed[net] = entry
            if net == "" or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                text.append(f".{pin}({net})")
                continue
            if net in foreign:
                port, _, bit = foreign[net]
                text.append(f".{pin}({port}[{bit}])")
                continue
            if direction == "input" and net not in netlist.driver and port_name(net) not in netlist.ports:
                raise CheckError(f"{name}/{pin} reads {net}, which nothing drives")
            if port_name(net) in netlist.ports:
                used_ports.add(port_name(net))
            else:
                nets.add(net)
            text.append(f".{pin}({verilog_name(net)})")
        lines.append(f" {kind} {verilog_name(name)} (" + ",\n    ".join(text) + ");")

    inputs = {port: width for _, port, width, _ in FOREIGN}
    outputs = {port: width for _, port, width, _ in OBSERVED}
    port_list = sorted(used_ports) + sorted(inputs) + sorted(outputs)
    with open(args.out, "w") as out:
        out.write(f"// pclk side of {args.netlist}, cut by scripts/reset_sweep.py\n")
        out.write(f"module {netlist.top} ({', '.join(port_list)});\n")
        for port in sorted(used_ports):
            direction, width = netlist.ports[port]
            out.write(f" {direction} {width + ' ' if width else ''}{port};\n")
        for port, width in sorted(inputs.items()):
            out.write(f" input [{width - 1}:0] {port};\n")
        for port, width in sorted(outputs.items()):
            out.write(f" output [{width - 1}:0] {port};\n")
        out.write("\n")
        for net in sorted(nets):
            out.write(f" wire {verilog_name(net)};\n")
        for net, (port, _, bit) in sorted(observed.items()):
            out.write(f" assign {port}[{bit}] = {verilog_name(net)};\n")
        out.write("\n" + "\n".join(lines) + "\nendmodule\n")

    # Delays of the kept cells and wires, and the setup and hold limits of the watched registers
    limits = {}
    for source, target in zip(args.sdf[::2], args.sdf[1::2]):
        kept, checks, pin_wires = filter_sdf(source, target, keep, tied, set(watched))
        limits[target] = checks
        print(f"cut: {source} -> {target}, {kept} cells and wires kept, {len(pin_wires)} wires to output pins "
              f"left out (at most {1000 * max(pin_wires, default=0):.1f} ps)")

    # Probes of the testbench, and the limits of each watched register at each corner
    with open(args.probes, "w") as out:
        out.write("// Probes of the pclk registers, written by scripts/reset_sweep.py\n")
        for name in sorted(flops):
            out.write(f"`CLOCK_PROBE(dut.{verilog_name(name)}.CLK)\n")
        output = [pin for pin in cells[crossing_flop][1] if netlist.direction(crossing_flop, pin) == "output"]
        out.write(f"`CROSSING_PROBE(dut.{verilog_name(crossing_flop)}.{output[0]})\n")
        for index, name in enumerate(watched):
            out.write(f"`DATA_PROBE({index}, dut.{verilog_name(name)}.D, dut.{verilog_name(name)}.CLK)\n")
    with open(args.watch, "w") as out:
        out.write("# corners " + " ".join(args.corners) + "\n")
        for index, name in enumerate(watched):
            exempt = any(re.match(pattern, register(name)) for pattern in EXEMPT)
            row = [str(index), register(name), "exempt" if exempt else "kept"]
            for target in args.sdf[1::2]:
                if not limits[target].get(name):
                    raise CheckError(f"no setup or hold limit of {name}/D in {target}")
                row.append(",".join(f"{value:.4f}" for value in limits[target][name]))
            out.write(" ".join(row) + "\n")

    kinds = collections.Counter(cells[name][0] for name in keep)
    print(f"cut: release {args.release}, crossing reset {release['crossing']}")
    print(f"cut: {len(keep)} of {len(cells)} cells, {len(flops)} registers on {CLOCK_PORT} "
          f"({len(cleared)} cleared by the crossing reset, {len(synchronizers)} sampling "
          f"{'it' if release['clears'] else 'other domains or the reset pins'}, "
          f"{len(watched)} watched), {len(foreign)} inputs from other domains, {len(tied)} scan inputs tied")
    print("cut: " + ", ".join(f"{count} {kind.replace('sky130_fd_sc_hd__', '')}"
                              for kind, count in kinds.most_common()))


def filter_sdf(source, target, keep, tied, watched):
    """Copy of an SDF with the cells of the cut and the wires between them"""
    text = open(source).read()
    if not text.lstrip().startswith("(DELAYFILE"):
        raise CheckError(f"{source} is not an SDF file")
    header, *blocks = re.split(r"\n(?= \(CELL\s)", text.rstrip().removesuffix(")").rstrip())
    out = [header]
    kept = 0
    checks = {}
    pin_wires = []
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
                    if len(ends[1]) == 2 and (ends[1][0], ends[1][1]) in tied:
                        continue
                    # The simulator puts no wire delay on the scope's own output pins, so these
                    # wires are left out and only their largest delay is reported
                    if len(ends[1]) == 1:
                        pin_wires.append(max(float(value) for value in re.findall(r"[-\d.]+", line[wire.end():])))
                        continue
                    kept += 1
                lines.append(line)
            out.append("\n".join(lines))
        elif name in keep:
            out.append(block)
            kept += 1
            if name in watched:
                checks[name] = window(block, source)
    if kept == 0:
        raise CheckError(f"nothing of the cut in {source}")
    open(target, "w").write("\n".join(out) + "\n)\n")
    return kept, checks, pin_wires


def window(block, source):
    """Setup and hold of D at the rising clock, in ps: rising setup, falling setup, rising hold, falling hold"""
    values = {}
    for kind, edge, triple in re.findall(r"\((SETUP|HOLD) \((posedge|negedge) D\) \(posedge CLK\) \(([^)]*)\)\)",
                                         block):
        numbers = [float(value) for value in triple.split(":") if value.strip()]
        if not numbers:
            raise CheckError(f"empty {kind} limit in {source}")
        values[(kind, edge)] = 1000 * max(numbers)
    keys = [("SETUP", "posedge"), ("SETUP", "negedge"), ("HOLD", "posedge"), ("HOLD", "negedge")]
    if any(key not in values for key in keys):
        return None
    return [values[key] for key in keys]


ERROR_NAMES = ["DELAY_SHORT", "START_REJECTED", "CIR_DROPPED", "OVERFLOW", "RESET_ABORT"]
RESET_ABORT = 1 << 4


def read_watch(path):
    watch = {}
    corners = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:2] == ["#", "corners"]:
            corners = words[2:]
            continue
        if not corners or len(words) != 3 + len(corners) or words[2] not in ("kept", "exempt"):
            raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
        limits = {corner: [float(value) for value in field.split(",")] for corner, field in zip(corners, words[3:])}
        watch[int(words[0])] = (words[1], words[2] == "exempt", limits)
    if not watch:
        raise CheckError(f"no watched registers in {path}")
    return watch


class Trial:
    def __init__(self, words):
        self.variant, self.offset, self.reference = words[2], int(words[3]), int(words[4])
        self.crossing = []
        self.written = None
        self.packet = None
        self.samples = []
        self.fall = self.release = None
        self.write = None
        self.registers = None
        self.data = collections.defaultdict(list)
        self.clocks = collections.defaultdict(list)
        self.failures = []
        self.hits = []

    def fail(self, kind, text):
        self.failures.append((kind, text))


def ps(value):
    return f"{value / 1000:.3f} ns"


def since_fall(time, fall):
    return f"{ps(abs(time - fall))} {'after' if time >= fall else 'before'} the fall"


def read_run(path):
    period = step = lag = identity = None
    trials = []
    done = False
    trial = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if not words[0].isdigit() or len(words) < 2:
            raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
        time, kind, rest = int(words[0]), words[1], words[1:]
        try:
            if kind == "period":
                period, step = int(rest[1]), int(rest[3])
            elif kind == "lag":
                lag = int(rest[1])
            elif kind == "id":
                identity = int(rest[1], 16)
            elif kind == "trial":
                trial = Trial(rest)
                trials.append(trial)
            elif kind == "done":
                done = True
            elif trial is None:
                raise CheckError(f"{path} line {number} outside a trial: {line.strip()}")
            elif kind == "packet":
                trial.packet = ([int(value, 16) for value in rest[3:]], rest[2] == "1")
                if len(trial.packet[0]) != int(rest[1]):
                    raise CheckError(f"{path} line {number}: packet of the wrong length")
            elif kind == "s":
                trial.samples.append((time, *rest[1:5]))
            elif kind == "fall":
                trial.fall = time
            elif kind == "release":
                trial.release = time
            elif kind == "rate":
                if rest[3] != "pslverr" or rest[5] != "late":
                    raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
                trial.write = (int(rest[2]), rest[4])
                trial.write_late = int(rest[6])
            elif kind == "registers":
                trial.registers = rest[1:7]
            elif kind == "d":
                trial.data[int(rest[1])].append((time, rest[2]))
            elif kind == "c":
                trial.clocks[int(rest[1])].append(time)
            elif kind == "x":
                trial.crossing.append((time, rest[1]))
            elif kind == "written":
                trial.written = int(rest[1])
            elif kind != "end":
                raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
        except (IndexError, ValueError):
            raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
    if not done or period is None or lag is None or identity is None:
        raise CheckError(f"the simulation did not finish ({path})")
    for trial in trials:
        if trial.packet is None or trial.fall is None or trial.release is None or trial.write is None \
                or trial.registers is None or not trial.samples or trial.written is None:
            raise CheckError(f"trial at offset {trial.offset} ps incomplete in {path}")
    return period, step, lag, identity, trials


def check_reset_edge(trial, release, period, lag):
    """The last pclk edge at which the output stage may load a byte after the fall

    Edges are those of the receiver and the APB master, at the mean clock arrival on the pclk registers,
    numbered from 1, the first after the fall. The crossing reset's copy falls just after the edge at
    which the pclk side takes the reset (2.0 on), or at once (1.3)."""
    base = trial.reference + lag
    first = base + ((trial.fall - base) // period + 1) * period
    trial.number = lambda time: (time - first) // period + 1
    trial.recovery = trial.fall > first - lag - RECOVERY_WINDOW
    taken = [time for time, value in trial.crossing if value == "0" and time > trial.fall]
    trial.taken = None
    if not taken or re.search(r"[xXzZ]", "".join(value for _, value in trial.crossing)):
        trial.fail("reset", f"the crossing reset's copy {RELEASES[release]['crossing']} did not fall cleanly "
                            f"after the fall ({' '.join(value for _, value in trial.crossing) or 'no change'})")
        return
    trial.pin_lead = first - lag - trial.fall
    if not RELEASES[release]["clears"]:
        trial.taken = (taken[0] - first + period // 2) // period + 1
        allowed = [RELEASES[release]["last_load"]] + ([RELEASES[release]["last_load"] + 1] if trial.recovery else [])
        if trial.taken not in allowed:
            trial.fail("reset", f"the pclk side took the reset at edge {trial.taken} after the fall, not "
                                f"{' or '.join(str(edge) for edge in allowed)} (the fall "
                                f"{ps(first - trial.fall)} before the first edge, {ps(abs(trial.pin_lead))} "
                                f"{'before' if trial.pin_lead >= 0 else 'after'} its pin edge)")
    else:
        # the asynchronous clear races the first edge, which the windows judge
        trial.taken = RELEASES[release]["last_load"] + 1


def check_stream(trial):
    """Bytes in order, one closing byte after the fall, held bytes unchanged, no X"""
    expected, final = trial.packet
    position = 0
    held = None
    closed = closing = False
    for time, valid, ready, data, last in trial.samples:
        if re.search(r"[xXzZ]", valid + data + last):
            trial.fail("stream", f"pl_valid {valid} pl_data {data} pl_last {last} at the edge at {ps(time)}")
            return
        valid, ready, value, last = valid == "1", ready == "1", int(data, 16), last == "1"
        if held is not None:
            if not valid or (value, last) != held:
                trial.fail("stream", f"byte {held[0]:02x} (last {int(held[1])}) not held until taken: "
                                     f"pl_valid {int(valid)} pl_data {value:02x} pl_last {int(last)} at {ps(time)}")
                return
        elif valid:
            loaded = time - trial.period
            if trial.taken is not None and trial.fall < loaded < trial.release and \
                    trial.number(loaded) > trial.taken:
                trial.fail("stream", f"byte {value:02x} (last {int(last)}) loaded at edge {trial.number(loaded)} "
                                     f"after the fall ({since_fall(loaded, trial.fall)}), where the stream "
                                     f"stops at edge {trial.taken}")
                return
            want = (expected[position], final and position == len(expected) - 1) if position < len(expected) else None
            if closed:
                trial.fail("stream", f"byte {value:02x} (last {int(last)}) at {ps(time)} after the packet was closed")
                return
            if (value, last) == want:
                position += 1
            elif value == 0 and last and time > trial.release and not closing:
                closing = True
            else:
                wanted = f"byte {position} ({want[0]:02x}, last {int(want[1])})" if want else "nothing"
                if time > trial.release and not closing:
                    wanted += " or a closing byte"
                trial.fail("stream", f"byte {value:02x} (last {int(last)}) offered at {ps(time)}, "
                                     f"{since_fall(time, trial.fall)}, where {wanted} may come")
                return
        if valid and ready and last:
            closed = True
        held = (value, last) if valid and not ready else None
    if not closed:
        trial.fail("stream", f"the packet was not closed ({position} of {len(expected)} bytes taken, "
                             f"{'a' if closing else 'no'} closing byte)")
        return
    trial.closing = closing
    trial.lost = trial.written - position
    trial.closed_by = "closed by a closing byte" if closing else "closed by the packet's last byte"


def check_registers(trial, release):
    errors_before, errors_after, packets_before, packets_after, rate_before, rate_after = trial.registers
    written, error = trial.write
    if any(re.search(r"[xXzZ]", value) for value in trial.registers) or error not in "01":
        trial.fail("registers", f"unknown value: ERRORS {errors_before} {errors_after}, PACKETS {packets_before} "
                                f"{packets_after}, RATE {rate_before} {rate_after}, PSLVERR {error}")
        return
    errors_before, errors_after = int(errors_before, 16), int(errors_after, 16)
    if errors_before:
        trial.fail("registers", f"ERRORS {errors_before:#x} before the fall")
    extra = errors_after & ~RESET_ABORT
    if extra:
        names = [name for bit, name in enumerate(ERROR_NAMES) if extra >> bit & 1]
        trial.fail("registers", f"ERRORS {' '.join(names)} set by the reset")
    if hasattr(trial, "closing"):
        lost = trial.lost > 0 and not RELEASES[release]["clears"]
        wanted = trial.closing or lost
        if wanted and not errors_after & RESET_ABORT:
            trial.fail("registers", f"RESET_ABORT clear after {'a closing byte' if trial.closing else ''}"
                                    f"{' and ' if trial.closing and lost else ''}"
                                    f"{f'{trial.lost} bytes lost from the FIFO' if lost else ''}")
        if not wanted and errors_after & RESET_ABORT:
            trial.fail("registers", f"RESET_ABORT set with no closing byte"
                                    f"{'' if not RELEASES[release]['clears'] else ' (bytes lost from the FIFO set no flag)'}"
                                    f"{' and no byte lost from the FIFO' if not RELEASES[release]['clears'] else ''}")
    if packets_after != packets_before:
        trial.fail("registers", f"PACKETS {int(packets_before, 16)} -> {int(packets_after, 16)}")
    before, after = int(rate_before, 16) & 1, int(rate_after, 16) & 1
    trial.accepted = error == "0"
    if error == "1" and after != before:
        trial.fail("registers", f"RATE write of {written} completed with PSLVERR, but RATE changed "
                                f"{before} -> {after}")
    if error == "0" and after != written:
        trial.fail("registers", f"RATE write of {written} completed without PSLVERR but RATE reads {after}")

    # where the write's access phase ends: at or before the edge at which the pclk side takes the
    # reset (2.0 on), or before the fall (1.3), it is taken; later it gets PSLVERR, except at the first
    # edge after the fall in 1.3, which races the asynchronous clear
    edge = trial.number(trial.reference + trial.write_late * trial.period + trial.lag)
    trial.write_edge = edge
    if trial.taken is not None:
        if not RELEASES[release]["clears"]:
            refused = edge > trial.taken
        else:
            refused = None if edge == 1 else edge > 1
        if refused is not None and trial.accepted == refused:
            trial.fail("registers", f"RATE write ending at edge {edge} after the fall "
                                    f"{'taken without' if trial.accepted else 'refused with'} PSLVERR")


def check_windows(trial, watch, corner):
    """Data changes inside the setup and hold window of the register's clock edge"""
    for index, changes in trial.data.items():
        if index not in watch:
            raise CheckError(f"probe {index} not in the watch list")
        name, exempt, limits = watch[index]
        setup_rise, setup_fall, hold_rise, hold_fall = limits[corner]
        clocks = sorted(trial.clocks.get(index, []))
        for time, value in changes:
            setup, hold = {"1": (setup_rise, hold_rise), "0": (setup_fall, hold_fall)}.get(
                value, (max(setup_rise, setup_fall), max(hold_rise, hold_fall)))
            if setup + hold <= 0:
                continue
            inside = [clock for clock in clocks[bisect.bisect_right(clocks, time - hold):] if clock < time + setup]
            if inside:
                edge = inside[0]
                where = f"{ps(edge - time)} before" if edge >= time else f"{ps(time - edge)} after"
                limit = f"{ps(setup)} before to {ps(hold)} after" if hold >= 0 else \
                    f"{ps(setup)} to {ps(-hold)} before"
                text = (f"{name}/D {'rose' if value == '1' else 'fell' if value == '0' else 'went ' + value} "
                        f"{where} its clock edge (window {limit}), {since_fall(time, trial.fall)}")
                trial.hits.append((exempt, name, text))
                if not exempt:
                    trial.fail("window", text)


def ranges(values, step):
    """Offsets as runs of consecutive sweep points"""
    runs = []
    for value in sorted(values):
        if runs and value - runs[-1][1] <= step:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ", ".join(f"{low}" if low == high else f"{low}..{high}" for low, high in runs)


def check(args):
    watch = read_watch(args.watch)
    failed = False
    table = []
    for item in args.run:
        label, rest = item.split(":", 1)
        corner, path = rest.split("=", 1)
        if any(corner not in limits for _, _, limits in watch.values()):
            raise CheckError(f"{label}: no limits for corner {corner} in {args.watch}")
        period, step, lag, identity, trials = read_run(path)
        if not trials:
            raise CheckError(f"{label}: no trials in {path}")
        if identity >> 8 & 0xFF != RELEASES[args.release]["version"]:
            raise CheckError(f"{label}: ID reads {identity:#010x}, not a release {args.release} netlist")
        for trial in trials:
            trial.period, trial.lag = period, lag
            check_reset_edge(trial, args.release, period, lag)
            check_stream(trial)
            check_registers(trial, args.release)
            check_windows(trial, watch, corner)
            kinds = sorted({kind for kind, _ in trial.failures})
            table.append(f"{label} {trial.offset} {';'.join(kinds) or 'pass'}")
        offsets = [trial.offset for trial in trials]
        covered = sorted(set(offset % period for offset in offsets))
        gap = max([b - a for a, b in zip(covered, covered[1:])] + [covered[0] + period - covered[-1]])
        print(f"{label}: {len(trials)} trials, rf_rst_n falling {min(offsets)} to {max(offsets)} ps from a pclk edge "
              f"in steps of {step} ps (largest gap over the period {gap} ps), receiver {lag} ps behind the pin")
        edges = collections.defaultdict(list)
        for trial in trials:
            edges[getattr(trial, "taken", None)].append(trial.offset)
        if not RELEASES[args.release]["clears"]:
            print(f"{label} reset taken: " + ", ".join(
                f"at edge {edge} after the fall in {len(values)} trials ({ranges(values, step)})"
                for edge, values in sorted(edges.items(), key=lambda item: str(item[0]))))
        accepted = [trial.offset for trial in trials if getattr(trial, "accepted", None) is True]
        refused = [trial.offset for trial in trials if getattr(trial, "accepted", None) is False]
        print(f"{label} RATE write: refused at {ranges(refused, step) or 'none'}, accepted at "
              f"{ranges(accepted, step) or 'none'}")
        ends = collections.Counter(getattr(trial, "write_edge", None) for trial in trials)
        print(f"{label} RATE write ends: " + ", ".join(
            f"at edge {edge} after the fall in {count} trials"
            for edge, count in sorted(ends.items(), key=lambda item: str(item[0]))))
        closed = collections.Counter(getattr(trial, "closed_by", "with a stream miss") for trial in trials)
        print(f"{label} stream: " + ", ".join(f"{count} {how}" for how, count in sorted(closed.items())))
        hits = collections.defaultdict(list)
        for trial in trials:
            for exempt, name, _ in trial.hits:
                hits[(exempt, re.sub(r"\[\d+\]$", "", name))].append(trial.offset)
        for (exempt, name), values in sorted(hits.items()):
            print(f"{label} window {'(exempt) ' if exempt else ''}{name}: {len(values)} hits at offsets "
                  f"{ranges(set(values), step)}")
        failures = [(trial, kind, text) for trial in trials for kind, text in trial.failures]
        kinds = collections.Counter(kind for _, kind, _ in failures)
        failing = sorted({trial.offset for trial, _, _ in failures})
        if failures:
            print(f"{label} misses: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) +
                  f" in {len(failing)} trials, at offsets {ranges(failing, step)}")
        else:
            print(f"{label}: PASS")
        shown = collections.Counter()
        for trial, kind, text in failures:
            if shown[kind] < args.show:
                print(f"{label} FAIL: offset {trial.offset} ps ({trial.variant}): {text}")
            shown[kind] += 1
        for kind, count in sorted(shown.items()):
            if count > args.show:
                print(f"{label} FAIL: {count - args.show} more {kind}")
        failed = failed or bool(failures)
    if args.table:
        open(args.table, "w").write("\n".join(table) + "\n")
    return failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cutter = commands.add_parser("cut")
    cutter.add_argument("--netlist", required=True)
    cutter.add_argument("--release", required=True, choices=sorted(RELEASES))
    cutter.add_argument("--liberty", required=True)
    cutter.add_argument("--out", required=True)
    cutter.add_argument("--probes", required=True, help="testbench include of the register probes")
    cutter.add_argument("--watch", required=True, help="watched registers with their limits at each corner")
    cutter.add_argument("--sdf", nargs="*", default=[], help="pairs of full and cut SDF files")
    cutter.add_argument("--corners", nargs="*", default=[], help="a name for each pair")
    cutter.add_argument("--unannotated", nargs="*", default=[], help="driver pins without parasitics")
    checker = commands.add_parser("check")
    checker.add_argument("--watch", required=True)
    checker.add_argument("--release", required=True, choices=sorted(RELEASES))
    checker.add_argument("--run", nargs="+", required=True, help="LABEL:CORNER=EVENTS for each run")
    checker.add_argument("--table", help="outcome of every trial")
    checker.add_argument("--show", type=int, default=12)
    args = parser.parse_args()
    try:
        if args.command == "cut":
            cut(args)
        elif check(args):
            print("RESET_SWEEP FAIL")
            sys.exit(1)
    except (CheckError, OSError, ValueError) as error:
        print(f"RESET_SWEEP FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
