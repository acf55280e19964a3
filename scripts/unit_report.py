"""Mersey-NSD unit report: cells, area and power of each unit and each kind of cell.

Run with OpenROAD's Python (make unit-report, flow/layout_checks.mk):

  openroad -python -no_splash -exit scripts/unit_report.py --db 6_final.odb \
    --power instances.tsv --synth 1_synth.v --hier unit_report_flat.v \
    --limits signoff/mersey_nsd.limits.toml [--signoff report.json] --run LABEL --out DIR

Inputs
  --db       final database (cell masters, LEF areas and connectivity of the layout)
  --power    sign-off's per-instance power table (instance, cell, internal_w,
             switching_w, leakage_w, total_w), one row for every instance of --db
  --synth    the flow's flat synthesized netlist (1_synth.v)
  --hier     flat copy of the second synthesis of scripts/unit_report_synth.tcl, where
             each RTL module was mapped as a module and each $alu/$macc as one of its own
  --limits   sign-off's limits: power.macro_mw, the fixed figure that sign-off adds to
             each macro's Liberty power (the instance table has only the latter)
  --signoff  sign-off's report.json: its cell, register, area and power figures must
             match what is measured here
Any input that cannot be read, any line or statement that is not understood, any
instance of the database without a row in the power table (or the reverse), any
register that no unit rule names, any cell master unknown to the database and a --hier
netlist with other registers than --synth stop the report with exit status 1.
Writes DIR/unit_report.rst (tables and log), DIR/unit_report.tsv (cells, area and
power of every stage, unit and kind) and DIR/unit_report_groups.tsv (register groups
and their labels).

Method (the same on both netlists)
  Units.  A register (flip-flop) belongs to the unit of its RTL name (UNIT_RULES). The
  clock network, from ports clk and pclk through buffers, inverters, delay cells and
  clock gates to register and macro clock pins, is traced; each clock cell is shared
  between units in proportion to the registers that it clocks (a macro clock pin
  counts for the SRAM wrappers). Every other cell is shared in proportion to the
  registers that its fan-out cone reaches (through combinational cells, up to register
  and clock-gate inputs; a clock gate counts with the share of the registers it
  clocks); a cell whose cone reaches no register (only macro inputs or output ports)
  is shared by the registers of its fan-in cone instead, and one with neither goes to
  'rest'. Antenna diodes take the share of the cell that drives their net. A cell that
  reaches registers of more than one unit is counted as ambiguous. The cells of the
  register-file read multiplexer, whose registers are in the APB bridge, go to regbank.
  Kinds.  From the master and the trace: flip-flops, clock cells (buffers and
  inverters, clock gates, delay cells), tie cells, antenna diodes. In the final
  netlist a cell whose name is not in the synthesized netlist was inserted by the flow
  (repair buffers, hold and delay cells, tie cells). A synthesized combinational cell
  is 'adders and multipliers' when every register that its cone reaches belongs to a
  register group (RTL name without bit index) whose input logic is mostly arithmetic
  in the --hier synthesis (at least ARITH_SHARE of the area of the cells that reach
  that group alone lies inside $alu/$macc modules), and 'register-array read
  multiplexers' when every register that it reaches matches READ_MUX_RULES.
"""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

GENERATOR = "scripts/unit_report.py"

# Units, and parts of two of them (unit.part), in the order of the tables
UNITS = ["ingest", "impulse", "covtrack", "whiten_qr.pool", "whiten_qr.rsqrt", "whiten_qr.other",
         "maxlog.fifo", "maxlog.other", "sequencer", "regbank", "apb_bridge", "channel_port",
         "sram_wrappers", "rest"]
UNIT_TITLES = {
    "ingest": "ingest", "impulse": "impulse", "covtrack": "covtrack",
    "whiten_qr": "whiten_qr", "whiten_qr.pool": "whiten_qr: pool multipliers (12)",
    "whiten_qr.rsqrt": "whiten_qr: rsqrt (3, with multipliers)", "whiten_qr.other": "whiten_qr: delay lines, scaling, QR",
    "maxlog": "maxlog", "maxlog.fifo": "maxlog: LLR FIFO", "maxlog.other": "maxlog: metrics, LLRs",
    "sequencer": "sequencer", "regbank": "regbank", "apb_bridge": "APB bridge",
    "channel_port": "channel port", "sram_wrappers": "SRAM wrappers (capture flops, macro clocks)",
    "rest": "rest (init sweep, reset sync, synchronizers, top glue)",
}


def parent_unit(unit):
    return unit.split(".")[0]


# Register name (without escapes) to unit, first match
UNIT_RULES = [
    (r"^u_apb_bridge\.u_\w+_sync\.", "rest"),
    (r"^u_apb_bridge\.", "apb_bridge"),
    (r"^u_regbank\.", "regbank"),
    (r"^u_ingest\.", "ingest"),
    (r"^u_impulse\.", "impulse"),
    (r"^u_covtrack\.", "covtrack"),
    (r"^u_whiten_qr\.pool\[\d+\]\.busy\.multiplier\.", "whiten_qr.pool"),
    (r"^u_whiten_qr\.rsqrt_\w+\.", "whiten_qr.rsqrt"),
    (r"^u_whiten_qr\.", "whiten_qr.other"),
    (r"^u_maxlog\.u_fifo\.", "maxlog.fifo"),
    (r"^u_maxlog\.", "maxlog.other"),
    (r"^u_sequencer\.", "sequencer"),
    (r"^u_channel_port\.", "channel_port"),
    (r"^u_(sym|chan|bgcov|imcov)\d+\.", "sram_wrappers"),
    (r"^u_(core_reset|apb_reset|core_alive|init_sweep|detect_gate)\.", "rest"),
    (r"^u_", None),  # an instance of the top that no rule names: stop
    (r"", "rest"),  # registers of the top itself
]
UNIT_RULES = [(re.compile(pattern), unit) for pattern, unit in UNIT_RULES]

# Register groups whose input cone is the read multiplexer of a register array, and
# the unit that holds the array (None: the unit of the register)
READ_MUX_RULES = [
    # operand choice of the whitening pool's multipliers among the delay-line taps
    (r"^u_whiten_qr\.pool\[\d+\]\.busy\.multiplier\.[ab]_held$", None),
    # head of the LLR FIFO
    (r"^u_maxlog\.u_fifo\.llr_(data|index|last)$", None),
    # register file read (regbank's response mux, held by the APB bridge)
    (r"^u_apb_bridge\.read_data_held$", "regbank"),
]
READ_MUX_RULES = [(re.compile(pattern), unit) for pattern, unit in READ_MUX_RULES]
ARITH_SHARE = 0.5

CLOCK_PORTS = ["clk", "pclk"]

# sky130hd masters by function
FLOP = re.compile(r"__(s?e?df|dl[rx])")
CLOCK_GATE = re.compile(r"__s?dlclkp")
DELAY = re.compile(r"__(clkdlybuf|dlygate|dlymetal)")
BUFINV = re.compile(r"__(buf|clkbuf|inv|clkinv|bufinv|bufbuf)")
TIE = re.compile(r"__conb")
DIODE = re.compile(r"__diode")

KINDS = [
    ("flip-flops", "flip-flops"),
    ("arith", "adders and multipliers"),
    ("read_mux", "register-array read multiplexers"),
    ("clock_buf", "clock network: buffers and inverters"),
    ("clock_gate", "clock network: clock gates (and their copies)"),
    ("clock_delay", "clock network: delay cells"),
    ("clock_other", "clock network: other cells on clock paths"),
    ("repair", "rest: buffers, inverters, delay cells inserted by the flow"),
    ("synth_buf", "rest: buffers and inverters from synthesis"),
    ("logic", "rest: other logic"),
    ("tie", "rest: tie cells"),
    ("diode", "rest: antenna diodes"),
]
KIND_TITLES = dict(KINDS)


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def unit_of_name(name):
    for pattern, unit in UNIT_RULES:
        if pattern.search(name):
            if unit is None:
                fail(f"register {name}: no unit rule for its instance (UNIT_RULES)")
            return unit
    fail(f"register {name}: no unit rule")


def register_group(name):
    """RTL register of a flip-flop: its name without the cell suffix and bit index."""
    base = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", base)


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Netlists


class Netlist:
    """Flat cell-level netlist: cells with input and output nets."""

    def __init__(self, label):
        self.label = label
        self.names = []
        self.masters = []
        self.areas = []
        self.blocks = []  # macro
        self.scopes = []  # RTL scope (hier run) or None
        self.inputs = []  # per cell: list of (net, is_clock_pin)
        self.outputs = []  # per cell: list of nets
        self.net_index = {}
        self.net_names = []
        self.input_ports = {}  # port name -> net
        self.output_ports = {}

    def net(self, key):
        index = self.net_index.get(key)
        if index is None:
            index = len(self.net_names)
            self.net_index[key] = index
            self.net_names.append(key)
        return index

    def add_cell(self, name, master, area, block, scope=None):
        self.names.append(name)
        self.masters.append(master)
        self.areas.append(area)
        self.blocks.append(block)
        self.scopes.append(scope)
        self.inputs.append([])
        self.outputs.append([])
        return len(self.names) - 1

    def finish(self):
        count = len(self.net_names)
        self.driver = [-1] * count  # -1 none or port
        self.sinks = [[] for _ in range(count)]
        for cell, nets in enumerate(self.outputs):
            for net in nets:
                if self.driver[net] >= 0:
                    fail(f"{self.label}: net {self.net_names[net]} has two drivers "
                         f"({self.names[self.driver[net]]}, {self.names[cell]})")
                self.driver[net] = cell
        for cell, pins in enumerate(self.inputs):
            for net, clock in pins:
                self.sinks[net].append((cell, clock))
        self.output_port_nets = set(self.output_ports.values())
        self.input_port_nets = set(self.input_ports.values())


class MasterInfo:
    """Pin directions, clock pins and area of the masters, from the database's LEF."""

    def __init__(self, db):
        self.db = db
        self.cache = {}

    def get(self, name):
        info = self.cache.get(name)
        if info is None:
            master = self.db.findMaster(name)
            if master is None:
                fail(f"master {name} is not in the database's libraries")
            pins = {}
            buses = defaultdict(list)
            block = master.isBlock()
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = mterm.getName()
                clock = mterm.getSigType() == "CLOCK" or (block and re.match(r"^clk\d*$", pin) is not None)
                pins[pin] = (mterm.getIoType(), clock)
                match = re.match(r"^(.*)\[(\d+)\]$", pin)
                if match:
                    buses[match.group(1)].append(int(match.group(2)))
            area = master.getWidth() * master.getHeight() / self.db.getChip().getBlock().getDbUnitsPerMicron() ** 2
            info = (pins, {bus: sorted(bits, reverse=True) for bus, bits in buses.items()}, area, block,
                    master.getType())
            self.cache[name] = info
        return info


def netlist_from_db(block, masters):
    netlist = Netlist("final")
    excluded = []  # (name, master) of fill and taps
    net_keys = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        index = netlist.net(net.getName())
        net_keys[net.getId()] = index
        if bterm.getIoType() == "INPUT":
            netlist.input_ports[bterm.getName()] = index
        elif bterm.getIoType() == "OUTPUT":
            netlist.output_ports[bterm.getName()] = index
        else:
            fail(f"port {bterm.getName()}: direction {bterm.getIoType()}")
    for inst in block.getInsts():
        master = inst.getMaster()
        name = plain(inst.getName())
        kind = master.getType()
        if kind in ("CORE_SPACER", "CORE_WELLTAP"):
            excluded.append((name, master.getName()))
            continue
        pins, _, area, is_block, _ = masters.get(master.getName())
        cell = netlist.add_cell(name, master.getName(), area, is_block)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            pin = iterm.getMTerm().getName()
            if pin not in pins:
                continue  # supply
            direction, clock = pins[pin]
            key = net_keys.get(net.getId())
            if key is None:
                key = netlist.net(net.getName())
                net_keys[net.getId()] = key
            if direction == "INPUT":
                netlist.inputs[cell].append((key, clock))
            elif direction == "OUTPUT":
                netlist.outputs[cell].append(key)
            else:
                fail(f"{name}/{pin}: direction {direction}")
    netlist.finish()
    return netlist, excluded


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attr>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<const>\d+'[bB][01xXzZ_]+|\d+'[hH][0-9a-fA-FxXzZ_]+|\d+'[dD][0-9_]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=])
  | (?P<bad>.)
""", re.S | re.X)

ATTRIBUTE = re.compile(r'(\w+)\s*=\s*"((?:[^"\\]|\\.)*)"')


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not text.strip():
        fail(f"{path} is empty")
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            fail(f"{path}:{line}: cannot parse {value!r}")
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")


def netlist_from_verilog(path, masters, label):
    """The flat structural Verilog that Yosys writes: one module of wires, ports, cell
    instances with named connections, and plain assigns."""
    netlist = Netlist(label)
    stream = tokens_of(path)
    pending = []  # tokens of the statement being read
    attributes = {}
    widths = {}  # vector wire -> (msb, lsb)
    directions = {}
    aliases = []
    modules = 0
    in_module = False

    def bits(name):
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(items, where):
        """Nets (msb first) of a connection expression: a name, name[bit], a constant
        or a concatenation of those."""
        nets = []
        position = 0
        if items and items[0][1] == "{":
            if items[-1][1] != "}":
                fail(f"{path}:{where}: unclosed concatenation")
            parts = [[]]
            for item in items[1:-1]:
                if item[1] == ",":
                    parts.append([])
                else:
                    parts[-1].append(item)
            for part in parts:
                nets.extend(expression(part, where))
            return nets
        while position < len(items):
            kind, value, _ = items[position]
            if kind in ("escaped", "ident"):
                name = value[1:] if kind == "escaped" else value
                following = [item[1] for item in items[position + 1:position + 6]]
                if following[:1] != ["["]:
                    nets.extend(bits(name))
                    position += 1
                elif len(following) >= 3 and following[2] == "]" and following[1].isdigit():
                    nets.append(f"{name}[{following[1]}]")
                    position += 4
                elif len(following) >= 5 and following[2] == ":" and following[4] == "]" \
                        and following[1].isdigit() and following[3].isdigit():
                    msb, lsb = int(following[1]), int(following[3])
                    step = -1 if msb >= lsb else 1
                    nets.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                    position += 6
                else:
                    fail(f"{path}:{where}: cannot parse a bit select of {name}")
            elif kind == "const":
                width, digits = value.split("'")
                base = digits[0].lower()
                if base != "b":
                    fail(f"{path}:{where}: constant {value} not in binary")
                digits = digits[1:].replace("_", "").rjust(int(width), "0")
                nets.extend(f"const:{digit}" for digit in digits[-int(width):])
                position += 1
            else:
                fail(f"{path}:{where}: unexpected {value!r} in a connection")
        return nets

    def statement(items):
        nonlocal in_module, modules
        kind, head, where = items[0]
        if head == "module":
            if in_module:
                fail(f"{path}:{where}: nested module")
            in_module = True
            modules += 1
            return
        if not in_module:
            fail(f"{path}:{where}: statement outside a module")
        if head in ("input", "output", "inout", "wire"):
            rest = items[1:]
            msb = lsb = None
            if rest and rest[0][1] == "[":
                if len(rest) < 5 or rest[2][1] != ":" or rest[4][1] != "]":
                    fail(f"{path}:{where}: cannot parse a range")
                msb, lsb = int(rest[1][1]), int(rest[3][1])
                rest = rest[5:]
            names = [item for item in rest if item[1] != ","]
            for name_kind, value, _ in names:
                if name_kind not in ("escaped", "ident"):
                    fail(f"{path}:{where}: cannot parse a declaration")
                name = value[1:] if name_kind == "escaped" else value
                if msb is not None:
                    widths[name] = (msb, lsb)
                if head != "wire":
                    directions[name] = head
            return
        if head == "assign":
            equal = [index for index, item in enumerate(items) if item[1] == "="]
            if len(equal) != 1:
                fail(f"{path}:{where}: cannot parse an assign")
            left = expression(items[1:equal[0]], where)
            right = expression(items[equal[0] + 1:], where)
            if len(left) != len(right):
                fail(f"{path}:{where}: assign of {len(right)} bits to {len(left)}")
            aliases.extend(zip(left, right))
            return
        if kind in ("escaped", "ident") and len(items) > 2 and items[1][0] in ("escaped", "ident") \
                and items[2][1] == "(":
            master = head
            name = items[1][1][1:] if items[1][0] == "escaped" else items[1][1]
            pins, buses, area, block, _ = masters.get(master)
            scope = attributes.get("hdlname") or attributes.get("scopename")
            cell = netlist.add_cell(name, master, area, block, scope)
            body = items[3:-1]
            if not items[-1][1] == ")":
                fail(f"{path}:{where}: cannot parse the connections of {name}")
            position = 0
            while position < len(body):
                if body[position][1] != "." or position + 2 >= len(body) or body[position + 2][1] != "(":
                    fail(f"{path}:{where}: cannot parse the connections of {name}")
                pin = body[position + 1][1]
                depth = 0
                end = position + 2
                while True:
                    if end >= len(body):
                        fail(f"{path}:{where}: unclosed connection {pin} of {name}")
                    if body[end][1] == "(":
                        depth += 1
                    elif body[end][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                nets = expression(body[position + 3:end], where)
                position = end + 1
                if position < len(body):
                    if body[position][1] != ",":
                        fail(f"{path}:{where}: cannot parse the connections of {name}")
                    position += 1
                if pin in buses:
                    pin_names = [f"{pin}[{bit}]" for bit in buses[pin]]
                else:
                    pin_names = [pin]
                if len(pin_names) != len(nets):
                    fail(f"{path}:{where}: {name}/{pin} has {len(pin_names)} bits, connected to {len(nets)}")
                for pin_name, net in zip(pin_names, nets):
                    if pin_name not in pins:
                        fail(f"{path}:{where}: {master} has no pin {pin_name}")
                    direction, clock = pins[pin_name]
                    if net.startswith("const:"):
                        continue
                    index = netlist.net(net)
                    if direction == "INPUT":
                        netlist.inputs[cell].append((index, clock))
                    elif direction == "OUTPUT":
                        netlist.outputs[cell].append(index)
                    else:
                        fail(f"{path}:{where}: {name}/{pin_name} direction {direction}")
            return
        fail(f"{path}:{where}: cannot parse a statement beginning {head!r}")

    for kind, value, line in stream:
        if kind == "attr":
            for key, text in ATTRIBUTE.findall(value):
                attributes[key] = text.replace("\\\\", "\\")
            continue
        if value == "endmodule" and not pending:
            if not in_module:
                fail(f"{path}:{line}: endmodule outside a module")
            in_module = False
            continue
        pending.append((kind, value, line))
        if value == ";":
            if kind != "punct":
                continue
            statement(pending[:-1])
            pending = []
            attributes = {}
    if pending:
        fail(f"{path}: the netlist ends inside a statement (line {pending[0][2]})")
    if modules != 1 or in_module:
        fail(f"{path}: expected one complete flat module, found {modules}")
    # ports
    for name, direction in directions.items():
        for bit in bits(name):
            index = netlist.net(bit)
            if direction == "input":
                netlist.input_ports[bit] = index
            elif direction == "output":
                netlist.output_ports[bit] = index
            else:
                fail(f"{path}: inout port {name}")
    # assigns: the left net takes the right net's driver; a merge of the two nets
    if aliases:
        parent = {}

        def root(key):
            while parent.get(key, key) != key:
                key = parent[key]
            return key

        for left, right in aliases:
            if right.startswith("const:"):
                continue
            parent[root(left)] = root(right)
        remap = {}
        for key, index in list(netlist.net_index.items()):
            top = root(key)
            if top != key:
                remap[index] = netlist.net(top)
        if remap:
            for cell in range(len(netlist.names)):
                netlist.inputs[cell] = [(remap.get(net, net), clock) for net, clock in netlist.inputs[cell]]
                netlist.outputs[cell] = [remap.get(net, net) for net in netlist.outputs[cell]]
            for ports in (netlist.input_ports, netlist.output_ports):
                for port, net in list(ports.items()):
                    ports[port] = remap.get(net, net)
    netlist.finish()
    return netlist


# ---------------------------------------------------------------------------
# Analysis


def popcount(value):
    return bin(value).count("1")


class Analysis:
    """Units and kinds of every cell of one netlist."""

    def __init__(self, netlist, synthesized_names=None, arith_groups=None):
        self.netlist = netlist
        count = len(netlist.names)
        self.klass = [None] * count
        for cell, master in enumerate(netlist.masters):
            if netlist.blocks[cell]:
                self.klass[cell] = "macro"
            elif CLOCK_GATE.search(master):
                self.klass[cell] = "clock_gate"
            elif FLOP.search(master):
                self.klass[cell] = "flop"
            elif DIODE.search(master):
                self.klass[cell] = "diode"
            elif TIE.search(master):
                self.klass[cell] = "tie"
            elif DELAY.search(master):
                self.klass[cell] = "delay"
            elif BUFINV.search(master):
                self.klass[cell] = "bufinv"
            else:
                self.klass[cell] = "logic"
        self.registers()
        self.clock_network()
        self.data_cones()
        self.attribute()
        self.kinds(synthesized_names, arith_groups)

    # registers, sorted by unit so that each unit's bits are one range
    def registers(self):
        netlist = self.netlist
        flops = [cell for cell in range(len(netlist.names)) if self.klass[cell] == "flop"]
        self.flop_unit = {cell: unit_of_name(netlist.names[cell]) for cell in flops}
        flops.sort(key=lambda cell: (UNITS.index(self.flop_unit[cell]), netlist.names[cell]))
        self.flops = flops
        self.endpoint_id = {}
        self.endpoint_units = []  # unit vector (dict) or None
        self.unit_ranges = {}
        for cell in flops:
            unit = self.flop_unit[cell]
            start, _ = self.unit_ranges.get(unit, (len(self.endpoint_units), 0))
            self.endpoint_id[("flop", cell)] = len(self.endpoint_units)
            self.endpoint_units.append({unit: 1.0})
            self.unit_ranges[unit] = (start, len(self.endpoint_units))
        self.flop_count = len(self.endpoint_units)
        self.unit_masks = {unit: ((1 << (end - start)) - 1) << start for unit, (start, end) in self.unit_ranges.items()}

    def clock_network(self):
        netlist = self.netlist
        clock_nets = []
        for port in CLOCK_PORTS:
            if port not in netlist.input_ports:
                fail(f"{netlist.label}: no clock port {port}")
            clock_nets.append(netlist.input_ports[port])
        self.clock_cells = set()
        self.clock_children = defaultdict(list)  # clock cell or port -> clock cells it drives
        self.clocked = defaultdict(list)  # clock cell -> registers/macros on its output
        self.clock_as_data = 0
        self.port_clocked = defaultdict(list)
        seen_nets = set()
        queue = [(net, None) for net in clock_nets]
        while queue:
            net, parent = queue.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            for cell, clock_pin in netlist.sinks[net]:
                klass = self.klass[cell]
                if klass in ("flop", "macro"):
                    if clock_pin:
                        (self.clocked[parent] if parent is not None else self.port_clocked[net]).append(cell)
                    else:
                        self.clock_as_data += 1
                    continue
                if klass == "diode":
                    continue
                if klass == "clock_gate" and not clock_pin:
                    self.clock_as_data += 1
                    continue
                if cell not in self.clock_cells:
                    self.clock_cells.add(cell)
                    if parent is not None:
                        self.clock_children[parent].append(cell)
                    for out in netlist.outputs[cell]:
                        queue.append((out, cell))
        # registers and macros below each clock cell
        self.clock_units = {}
        memo = {}

        def below(cell):
            if cell in memo:
                return memo[cell]
            counts = defaultdict(float)
            for sink in self.clocked.get(cell, []):
                counts["sram_wrappers" if self.klass[sink] == "macro" else self.flop_unit[sink]] += 1
            for child in self.clock_children.get(cell, []):
                for unit, value in below(child).items():
                    counts[unit] += value
            memo[cell] = counts
            return counts

        sys.setrecursionlimit(100000)
        for cell in self.clock_cells:
            counts = below(cell)
            total = sum(counts.values())
            self.clock_units[cell] = {unit: value / total for unit, value in counts.items()} if total else {"rest": 1.0}
        self.clock_sinks = {cell: sum(below(cell).values()) for cell in self.clock_cells}
        # clock gates and other clock cells as endpoints of data cones
        for cell in sorted(self.clock_cells):
            self.endpoint_id[("clock", cell)] = len(self.endpoint_units)
            self.endpoint_units.append(self.clock_units[cell])
        self.clock_end = len(self.endpoint_units)
        for cell in range(len(netlist.names)):
            if self.klass[cell] == "macro":
                self.endpoint_id[("macro", cell)] = len(self.endpoint_units)
                self.endpoint_units.append(None)
        for port, net in sorted(netlist.output_ports.items()):
            self.endpoint_id[("port", net)] = len(self.endpoint_units)
            self.endpoint_units.append(None)

    def data_cones(self):
        """Fan-out bitsets (registers and other endpoints reached) and fan-in bitsets
        (registers and macros read) of every combinational cell."""
        netlist = self.netlist
        count = len(netlist.names)
        comb = [self.klass[cell] in ("logic", "bufinv", "delay", "tie") and cell not in self.clock_cells
                for cell in range(count)]
        self.comb = comb
        fanout = [[] for _ in range(count)]
        indegree = [0] * count
        for cell in range(count):
            if not comb[cell]:
                continue
            for net in netlist.outputs[cell]:
                for sink, _ in netlist.sinks[net]:
                    if comb[sink]:
                        fanout[cell].append(sink)
                        indegree[sink] += 1
        order = [cell for cell in range(count) if comb[cell] and indegree[cell] == 0]
        position = 0
        while position < len(order):
            cell = order[position]
            position += 1
            for sink in fanout[cell]:
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    order.append(sink)
        if len(order) != sum(comb):
            fail(f"{netlist.label}: combinational loop through {sum(comb) - len(order)} cells")
        self.order = order
        # fan-out
        reach = [0] * count
        for cell in reversed(order):
            value = 0
            for net in netlist.outputs[cell]:
                if net in netlist.output_port_nets:
                    value |= 1 << self.endpoint_id[("port", net)]
                for sink, _ in netlist.sinks[net]:
                    klass = self.klass[sink]
                    if comb[sink]:
                        value |= reach[sink]
                    elif klass == "flop":
                        value |= 1 << self.endpoint_id[("flop", sink)]
                    elif sink in self.clock_cells:
                        value |= 1 << self.endpoint_id[("clock", sink)]
                    elif klass == "macro":
                        value |= 1 << self.endpoint_id[("macro", sink)]
            reach[cell] = value
        self.reach = reach
        # fan-in: registers (flop ids) and macros (macro ids)
        source = [0] * count
        for cell in order:
            value = 0
            for net, _ in netlist.inputs[cell]:
                driver = netlist.driver[net]
                if driver < 0:
                    continue
                klass = self.klass[driver]
                if comb[driver]:
                    value |= source[driver]
                elif klass == "flop":
                    value |= 1 << self.endpoint_id[("flop", driver)]
                elif klass == "macro":
                    value |= 1 << self.endpoint_id[("macro", driver)]
            source[cell] = value
        self.source = source

    def weights_of(self, bits):
        counts = {}
        flop_bits = bits & ((1 << self.flop_count) - 1)
        if flop_bits:
            for unit, mask in self.unit_masks.items():
                value = flop_bits & mask
                if value:
                    counts[unit] = float(popcount(value))
        rest = bits >> self.flop_count
        while rest:
            low = rest & -rest
            index = self.flop_count + low.bit_length() - 1
            rest ^= low
            vector = self.endpoint_units[index]
            if vector is not None:
                for unit, value in vector.items():
                    counts[unit] = counts.get(unit, 0.0) + value
            elif self.clock_end <= index < self.clock_end + self.macro_count:
                counts["sram_wrappers"] = counts.get("sram_wrappers", 0.0) + 1
        return counts

    def attribute(self):
        """Unit weights of every cell."""
        netlist = self.netlist
        count = len(netlist.names)
        self.macro_count = sum(1 for cell in range(count) if self.klass[cell] == "macro")
        self.weights = [None] * count
        self.how = [None] * count  # name, clock, fanout, fanin, none, driver
        for cell in range(count):
            klass = self.klass[cell]
            if klass == "flop":
                self.weights[cell] = {self.flop_unit[cell]: 1.0}
                self.how[cell] = "name"
            elif klass == "macro":
                self.weights[cell] = {"sram_wrappers": 1.0}
                self.how[cell] = "name"
            elif cell in self.clock_cells:
                self.weights[cell] = self.clock_units[cell]
                self.how[cell] = "clock"
        mask_flops_and_clock = (1 << self.clock_end) - 1
        for cell in self.order:
            reach = self.reach[cell] & mask_flops_and_clock
            counts = self.weights_of(reach) if reach else {}
            how = "fanout"
            if not counts:
                counts = self.weights_of(self.source[cell])
                how = "fanin"
            if not counts:
                counts = {"rest": 1.0}
                how = "none"
            total = sum(counts.values())
            self.weights[cell] = {unit: value / total for unit, value in counts.items()}
            self.how[cell] = how
        for cell in range(count):
            if self.weights[cell] is not None:
                continue
            # diodes (and cells off every clock and data path): the driver of their net
            weight = None
            for net, _ in netlist.inputs[cell]:
                driver = netlist.driver[net]
                if driver >= 0 and self.weights[driver] is not None:
                    weight = self.weights[driver]
                    break
            self.weights[cell] = weight or {"rest": 1.0}
            self.how[cell] = "driver" if weight else "none"

    def kinds(self, synthesized_names, arith_groups):
        netlist = self.netlist
        count = len(netlist.names)
        self.kind = [None] * count
        group_of_flop = {cell: register_group(netlist.names[cell]) for cell in self.flops}
        read_mux_bits = 0
        read_mux_unit = {}
        self.read_mux_groups = set()
        arith_bits = 0
        self.arith_groups_found = set()
        for cell in self.flops:
            group = group_of_flop[cell]
            bit = 1 << self.endpoint_id[("flop", cell)]
            for pattern, unit in READ_MUX_RULES:
                if pattern.search(group):
                    read_mux_bits |= bit
                    read_mux_unit[cell] = unit
                    self.read_mux_groups.add(pattern.pattern)
            if arith_groups is not None and group in arith_groups:
                arith_bits |= bit
                self.arith_groups_found.add(group)
        for pattern, _ in READ_MUX_RULES:
            if pattern.pattern not in self.read_mux_groups:
                fail(f"{netlist.label}: no register matches the read multiplexer rule {pattern.pattern}")
        flop_mask = (1 << self.flop_count) - 1
        self.arith_bits = arith_bits
        for cell in range(count):
            klass = self.klass[cell]
            if klass == "macro":
                self.kind[cell] = "macro"
            elif klass == "flop":
                self.kind[cell] = "flip-flops"
            elif cell in self.clock_cells:
                self.kind[cell] = {"clock_gate": "clock_gate", "delay": "clock_delay",
                                   "bufinv": "clock_buf"}.get(klass, "clock_other")
            elif klass == "diode":
                self.kind[cell] = "diode"
            elif klass == "tie":
                self.kind[cell] = "tie"
            elif klass == "clock_gate":
                self.kind[cell] = "clock_gate"  # a clock gate off the clock network
            elif synthesized_names is not None and netlist.names[cell] not in synthesized_names:
                self.kind[cell] = "repair" if klass in ("bufinv", "delay") else "logic"
            else:
                reach = self.reach[cell]
                flops_reached = reach & flop_mask
                only_flops = flops_reached == reach and flops_reached != 0
                if only_flops and flops_reached & read_mux_bits == flops_reached:
                    self.kind[cell] = "read_mux"
                    units = {read_mux_unit[self.flops_by_bit(bit)] for bit in self.bits_of(flops_reached, 4)}
                    units.discard(None)
                    if len(units) == 1:
                        self.weights[cell] = {units.pop(): 1.0}
                elif only_flops and arith_groups is not None and flops_reached & arith_bits == flops_reached:
                    self.kind[cell] = "arith"
                elif klass in ("bufinv", "delay"):
                    self.kind[cell] = "synth_buf"
                else:
                    self.kind[cell] = "logic"

    def bits_of(self, value, limit):
        found = []
        index = 0
        while value and len(found) < limit:
            low = value & -value
            found.append(low.bit_length() - 1)
            value ^= low
        return found

    def flops_by_bit(self, bit):
        return self.flops[bit]

    def group_stages(self):
        """For each register group: area of the cells that reach that group alone, and
        the part of it inside $alu/$macc modules."""
        netlist = self.netlist
        flop_mask = (1 << self.flop_count) - 1
        group_of_bit = [register_group(netlist.names[cell]) for cell in self.flops]
        group_mask = defaultdict(int)
        for bit, group in enumerate(group_of_bit):
            group_mask[group] |= 1 << bit
        stages = defaultdict(lambda: [0.0, 0.0])  # group -> [area, arith area]
        for cell in self.order:
            reach = self.reach[cell]
            if not reach or reach & flop_mask != reach:
                continue
            group = group_of_bit[(reach & -reach).bit_length() - 1]
            if reach & ~group_mask[group]:
                continue
            stages[group][0] += netlist.areas[cell]
            if is_arith_scope(netlist, cell):
                stages[group][1] += netlist.areas[cell]
        return stages


def is_arith_scope(netlist, cell):
    """A cell of the --hier netlist mapped inside an $alu/$macc module."""
    return re.search(r"\.arith_\d+$", netlist.names[cell]) is not None


def scope_unit(netlist, cell):
    """Unit of a cell of the --hier netlist by the RTL scope it was mapped in: the
    hdlname of a public cell without its last part, or the scopename of a private one."""
    scope = netlist.scopes[cell]
    name = netlist.names[cell]
    if scope is None:
        path = name.rsplit(".", 1)[0] + "." if "." in name else ""
    elif name.startswith("_") or " " not in scope:
        path = ".".join(scope.split(" ")) + "."
    else:
        path = ".".join(scope.split(" ")[:-1]) + "."
    if path in ("", "."):
        return "rest"
    for pattern, unit in UNIT_RULES:
        if pattern.search(path):
            return unit if unit is not None else "unknown"
    return "rest"


# ---------------------------------------------------------------------------
# Power


def read_power(path, expected):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    power = {}
    with handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: line not terminated (truncated table?)")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse the power of {fields[0]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: power of {fields[0]} is not finite")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total of {fields[0]} is not the sum of its parts")
            name = fields[0]
            if name in power:
                fail(f"{path}:{number}: instance {name} listed twice")
            power[name] = (fields[1], values[3])
    missing = [name for name in expected if name not in power]
    if missing:
        fail(f"{path}: {len(missing)} instances of the database have no power row, e.g. {missing[0]}")
    extra = len(power) - len(expected)
    if extra:
        fail(f"{path}: {extra} rows name no instance of the database")
    for name, master in expected.items():
        if power[name][0] != master:
            fail(f"{path}: instance {name} is {power[name][0]} in the table, {master} in the database")
    return {name: value for name, (_, value) in power.items()}


# ---------------------------------------------------------------------------
# Tables


def accumulate(analysis, power=None):
    netlist = analysis.netlist
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_kind = defaultdict(lambda: [0.0, 0.0, 0.0])
    cross = defaultdict(lambda: [0.0, 0.0, 0.0])
    ambiguous = defaultdict(lambda: [0.0, 0.0, 0.0])
    for cell, name in enumerate(netlist.names):
        kind = analysis.kind[cell]
        area = netlist.areas[cell]
        watts = power[name] if power is not None else 0.0
        if kind == "macro":
            key_unit = "sram_macros"
        else:
            key_unit = None
        for unit, share in analysis.weights[cell].items():
            unit = key_unit or unit
            for table, key in ((by_unit, unit), (by_kind, kind), (cross, (unit, kind))):
                row = table[key]
                row[0] += share
                row[1] += share * area
                row[2] += share * watts
        if kind != "macro" and len({parent_unit(unit) for unit in analysis.weights[cell]}) > 1:
            for unit, share in analysis.weights[cell].items():
                row = ambiguous[unit]
                row[0] += share
                row[1] += share * area
                row[2] += share * watts
    return by_unit, by_kind, cross, ambiguous


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                             for index, (cell, width) in enumerate(zip(header, widths))), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--hier", required=True)
    parser.add_argument("--signoff", default="")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[1:])

    import odb

    for path in (args.db, args.power, args.synth, args.hier, args.limits) + ((args.signoff,) if args.signoff else ()):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}")
    os.makedirs(args.out, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{args.db}: no block")
    block = chip.getBlock()
    masters = MasterInfo(db)
    log = []

    def say(text):
        print(text)
        log.append(text)

    final, excluded = netlist_from_db(block, masters)
    say(f"final: {len(final.names)} cells and macros, {len(excluded)} fill and tap cells")
    synth = netlist_from_verilog(args.synth, masters, "synthesis")
    say(f"synthesis: {len(synth.names)} cells and macros")
    hier = netlist_from_verilog(args.hier, masters, "hierarchical synthesis")
    say(f"hierarchical synthesis: {len(hier.names)} cells and macros")

    # Power table against every instance of the database
    expected = {name: final.masters[cell] for cell, name in enumerate(final.names)}
    expected.update({name: master for name, master in excluded})
    if len(expected) != len(final.names) + len(excluded):
        fail(f"{args.db}: instance names not unique without escapes")
    power = read_power(args.power, expected)

    # Hierarchical run: arithmetic register groups, and the attribution checked against
    # the scopes
    hier_analysis = Analysis(hier)
    stages = hier_analysis.group_stages()
    arith_groups = {group for group, (area, arith) in stages.items() if area > 0 and arith / area >= ARITH_SHARE}
    hier_analysis.kinds(None, arith_groups)
    agree = [0.0, 0.0]
    for cell in range(len(hier.names)):
        if hier_analysis.klass[cell] == "macro":
            continue
        truth = parent_unit(scope_unit(hier, cell))
        weight = sum(value for unit, value in hier_analysis.weights[cell].items() if parent_unit(unit) == truth)
        agree[0] += weight * hier.areas[cell]
        agree[1] += hier.areas[cell]
    direct = [0.0, 0.0, 0.0]  # arith area inside operators, labelled arith, both
    for cell in range(len(hier.names)):
        if not hier_analysis.comb[cell]:
            continue
        inside = is_arith_scope(hier, cell)
        labelled = hier_analysis.kind[cell] == "arith"
        area = hier.areas[cell]
        direct[0] += area if inside else 0.0
        direct[1] += area if labelled else 0.0
        direct[2] += area if inside and labelled else 0.0
    hier_std = [cell for cell in range(len(hier.names)) if not hier.blocks[cell]]
    hier_area = sum(hier.areas[cell] for cell in hier_std)
    hier_arith_units = defaultdict(float)
    for cell in hier_std:
        if is_arith_scope(hier, cell):
            hier_arith_units[scope_unit(hier, cell)] += hier.areas[cell]
    hier_units = defaultdict(lambda: [0.0, 0.0])
    for cell in hier_std:
        row = hier_units[scope_unit(hier, cell)]
        row[0] += 1
        row[1] += hier.areas[cell]
    if "unknown" in hier_units:
        fail(f"{args.hier}: {int(hier_units['unknown'][0])} cells in a scope that no unit rule names")

    synth_analysis = Analysis(synth, None, arith_groups)
    # The second synthesis must be of the RTL of the netlists: their register groups
    synth_groups = {register_group(synth.names[cell]) for cell in synth_analysis.flops}
    hier_groups = {register_group(hier.names[cell]) for cell in hier_analysis.flops}
    common = len(synth_groups & hier_groups)
    say(f"register groups: {len(synth_groups)} in the synthesized netlist, {len(hier_groups)} in the "
        f"hierarchical synthesis, {common} in both")
    if common < 0.95 * len(synth_groups):
        fail(f"{args.hier}: only {common} of the {len(synth_groups)} register groups of {args.synth}; "
             f"it was not synthesized from the same RTL")
    synthesized_names = set(synth.names)
    final_analysis = Analysis(final, synthesized_names, arith_groups)

    synth_unit, synth_kind, synth_cross, synth_ambiguous = accumulate(synth_analysis)
    final_unit, final_kind, final_cross, final_ambiguous = accumulate(final_analysis, power)

    # Totals. Sign-off adds a fixed figure per macro (power.macro_mw of the limits) to
    # what the macro's Liberty gives; the instance table holds only the latter.
    import tomllib
    try:
        with open(args.limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.limits}: {error}")
    macro_fixed = 0.0
    for cell in range(len(final.names)):
        if final.blocks[cell]:
            if final.masters[cell] not in macro_mw:
                fail(f"{args.limits}: no power.macro_mw for {final.masters[cell]}")
            macro_fixed += macro_mw[final.masters[cell]] * 1e-3
    macro_liberty = sum(power[final.names[cell]] for cell in range(len(final.names)) if final.blocks[cell])
    macro_power = macro_liberty + macro_fixed
    total_power = sum(power.values()) + macro_fixed
    excluded_power = sum(power[name] for name, _ in excluded)
    std_cells = [cell for cell in range(len(final.names)) if not final.blocks[cell]]
    placed = len(std_cells)
    placed_area = sum(final.areas[cell] for cell in std_cells)
    synth_std = [cell for cell in range(len(synth.names)) if not synth.blocks[cell]]
    synth_area = sum(synth.areas[cell] for cell in synth_std)
    say(f"final: {placed} placed cells, {placed_area:.1f} um2; power {total_power * 1e3:.3f} mW, macros "
        f"{macro_power * 1e3:.3f} mW ({macro_liberty * 1e3:.3f} mW from Liberty, {macro_fixed * 1e3:.3f} mW "
        f"power.macro_mw), standard cells {(total_power - macro_power) * 1e3:.3f} mW "
        f"(fill and taps {excluded_power * 1e3:.4f} mW)")
    say(f"synthesis: {len(synth_std)} cells, {synth_area:.1f} um2")
    if args.signoff:
        try:
            with open(args.signoff) as handle:
                figures = json.load(handle)["figures"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the figures of {args.signoff}: {error}")
        checks = [("placed_cells", placed, figures.get("placed_cells"), 0.5),
                  ("cell_area_um2", placed_area, figures.get("cell_area_um2"), 0.5),
                  ("synth_cells", len(synth_std), figures.get("synth_cells"), 0.5),
                  ("registers", len(synth_analysis.flops), figures.get("registers"), 0.5),
                  ("power_mw", total_power * 1e3, figures.get("power_mw"), 0.01),
                  ("macro_power_mw", macro_power * 1e3, figures.get("macro_power_mw"), 0.01)]
        for key, measured, reported, tolerance in checks:
            if reported is None:
                fail(f"{args.signoff}: no figure {key}")
            if abs(measured - reported) > tolerance:
                fail(f"{key}: measured {measured:.3f}, sign-off {reported:.3f}")
            say(f"reconciled {key}: {measured:.3f} (sign-off {reported:.3f})")

    # name continuity from synthesis to layout
    final_names = set(final.names)
    kept = sum(1 for cell in synth_std if synth.names[cell] in final_names)
    say(f"synthesized cells kept by name in the layout: {kept} of {len(synth_std)}")
    say(f"clock network: synthesis {len(synth_analysis.clock_cells)} cells, final "
        f"{len(final_analysis.clock_cells)} cells; clock pins used as data: {synth_analysis.clock_as_data}, "
        f"{final_analysis.clock_as_data}")
    for label, analysis in (("synthesis", synth_analysis), ("final", final_analysis)):
        hows = defaultdict(int)
        for how in analysis.how:
            hows[how] += 1
        say(f"{label}: attributed by " + ", ".join(f"{key} {value}" for key, value in sorted(hows.items())))
        amb = sum(row[0] for row in (synth_ambiguous if label == "synthesis" else final_ambiguous).values())
        say(f"{label}: cells reaching registers of more than one unit: {amb:.0f}")
    for label, analysis, watts in (("synthesis", synth_analysis, None), ("final", final_analysis, power)):
        moved = [0.0, 0.0, 0.0]
        for cell, weight in enumerate(analysis.weights):
            if len(weight) > 1 and analysis.kind[cell] != "macro":
                share = 1 - max(weight.values())
                moved[0] += share
                moved[1] += share * analysis.netlist.areas[cell]
                moved[2] += share * (watts[analysis.netlist.names[cell]] if watts else 0.0)
        say(f"{label}: majority instead of proportional shares would move {moved[0]:.0f} cells, "
            f"{moved[1]:.0f} um2" + (f", {moved[2] * 1e3:.2f} mW" if watts else "") + " between units")
    exclusive = defaultdict(lambda: [0, 0.0])
    for cell in final_analysis.clock_cells:
        weight = final_analysis.weights[cell]
        parents = {parent_unit(unit) for unit in weight}
        key = parents.pop() if len(parents) == 1 else "shared"
        exclusive[key][0] += 1
        exclusive[key][1] += power[final.names[cell]]
    say("final: clock cells serving one unit only, and shared: " + ", ".join(
        f"{key} {count} cells {watts * 1e3:.2f} mW" for key, (count, watts) in sorted(exclusive.items())))
    clock_masters = re.compile(r"__(clkbuf|clkinv|clkdlybuf)")
    on_clock = sum(1 for cell in final_analysis.clock_cells if clock_masters.search(final.masters[cell]))
    off_clock = sum(1 for cell, master in enumerate(final.masters)
                    if clock_masters.search(master) and cell not in final_analysis.clock_cells)
    off_clock_power = sum(power[final.names[cell]] for cell, master in enumerate(final.masters)
                          if clock_masters.search(master) and cell not in final_analysis.clock_cells)
    say(f"final: cells of clkbuf, clkinv and clkdlybuf masters: {on_clock} on the clock network, "
        f"{off_clock} on data nets ({off_clock_power * 1e3:.2f} mW)")
    by_master = defaultdict(lambda: [0, 0.0])
    for cell in range(len(final.names)):
        if final_analysis.klass[cell] in ("bufinv", "delay") and cell not in final_analysis.clock_cells:
            row = by_master[final_analysis.kind[cell]]
            row[0] += 1
            row[1] += power[final.names[cell]]
    say("final: buffers, inverters and delay cells off the clock network by kind: " + ", ".join(
        f"{kind} {count} cells {watts * 1e3:.2f} mW" for kind, (count, watts) in sorted(by_master.items())) +
        f"; all {sum(row[0] for row in by_master.values())} cells "
        f"{sum(row[1] for row in by_master.values()) * 1e3:.2f} mW")
    say(f"hierarchical synthesis: {len(hier_std)} cells, {hier_area:.1f} um2; "
        f"{len(arith_groups)} of {len(stages)} register groups arithmetic")
    say(f"hierarchical synthesis: fan-out attribution puts {100 * agree[0] / agree[1]:.1f}% of the area in the "
        f"unit of its RTL scope")
    say(f"hierarchical synthesis: cells inside $alu/$macc {direct[0]:.0f} um2, labelled by register group "
        f"{direct[1]:.0f} um2, both {direct[2]:.0f} um2 (precision {100 * direct[2] / max(direct[1], 1):.1f}%, "
        f"recall {100 * direct[2] / max(direct[0], 1):.1f}%)")
    say(f"register groups arithmetic in synthesis/final: {len(synth_analysis.arith_groups_found)}/"
        f"{len(final_analysis.arith_groups_found)} of {len(arith_groups)}")

    # TSV of every stage, unit and kind
    tsv = os.path.join(args.out, "unit_report.tsv")
    with open(tsv, "w") as handle:
        handle.write(f"# {GENERATOR}, run {args.run}: {args.db}, {args.power}, {args.synth}, {args.hier}; "
                     f"cells split between units count in shares; power (mW) of the final layout only\n")
        handle.write("stage\tunit\tkind\tcells\tarea_um2\tpower_mw\n")
        for stage, cross in (("synthesis", synth_cross), ("final", final_cross)):
            for (unit, kind), (cells, area, watts) in sorted(cross.items()):
                watts = f"{watts * 1e3:.4f}" if stage == "final" else ""
                handle.write(f"{stage}\t{unit}\t{kind}\t{cells:.2f}\t{area:.2f}\t{watts}\n")
        # the second synthesis by the RTL scope of its cells (not the release's netlist)
        for unit, (cells, area) in sorted(hier_units.items()):
            handle.write(f"hierarchical\t{unit}\tall\t{cells:.0f}\t{area:.2f}\t\n")
        for unit, area in sorted(hier_arith_units.items()):
            handle.write(f"hierarchical\t{unit}\tinside $alu/$macc\t\t{area:.2f}\t\n")

    # register groups and their labels
    groups_tsv = os.path.join(args.out, "unit_report_groups.tsv")
    with open(groups_tsv, "w") as handle:
        handle.write(f"# {GENERATOR}, run {args.run}: register groups of {args.hier}, area of the cells that "
                     f"reach each alone, the part inside $alu/$macc modules, and the kind given to them\n")
        handle.write("group\tstage_area_um2\tarith_share\tlabel\n")
        for group, (area, arith) in sorted(stages.items()):
            label = "arith" if group in arith_groups else ""
            if any(pattern.search(group) for pattern, _ in READ_MUX_RULES):
                label = "read_mux"
            handle.write(f"{group}\t{area:.2f}\t{arith / area if area else 0:.3f}\t{label}\n")

    # RST tables
    std_power = total_power - macro_power
    header = ["Unit", "Synth cells", "Synth um2", "Final cells", "Final um2", "Final mW", "% std mW",
              "Ambig. cells"]
    rows = []
    shown = []
    for unit in UNITS:
        parent = parent_unit(unit)
        if parent != unit and parent not in shown:
            shown.append(parent)
        shown.append(unit)

    def unit_sum(table, key):
        return [sum(row[index] for unit, row in table.items() if unit == key or parent_unit(unit) == key
                    and unit != "sram_macros") for index in range(3)]

    for key in shown:
        s = unit_sum(synth_unit, key)
        f = unit_sum(final_unit, key)
        a = unit_sum(final_ambiguous, key)
        rows.append([UNIT_TITLES[key], number(s[0]), number(s[1]), number(f[0]), number(f[1]),
                     number(f[2] * 1e3, 2), number(100 * f[2] / std_power, 1), number(a[0])])
    s_total = [sum(synth_unit[unit][index] for unit in UNITS if unit in synth_unit) for index in range(3)]
    f_total = [sum(final_unit[unit][index] for unit in UNITS if unit in final_unit) for index in range(3)]
    rows.append(["standard cells", number(s_total[0]), number(s_total[1]), number(f_total[0]),
                 number(f_total[1]), number(f_total[2] * 1e3, 2), "100.0",
                 number(sum(row[0] for row in final_ambiguous.values()))])
    m = final_unit.get("sram_macros", [0, 0, 0])
    rows.append([f"SRAM macros ({m[0]:.0f}), Liberty", number(synth_unit.get("sram_macros", [0])[0]),
                 number(synth_unit.get("sram_macros", [0, 0])[1]), number(m[0]), number(m[1]),
                 number(m[2] * 1e3, 2), "", ""])
    rows.append(["SRAM macros, power.macro_mw", "", "", "", "", number(macro_fixed * 1e3, 2), "", ""])
    rows.append(["fill and taps (not counted)", "", "", number(len(excluded)), "", number(excluded_power * 1e3, 2),
                 "", ""])
    rows.append(["total", number(s_total[0] + synth_unit.get("sram_macros", [0])[0]),
                 number(s_total[1] + synth_unit.get("sram_macros", [0, 0])[1]), number(f_total[0] + m[0]),
                 number(f_total[1] + m[1]), number(total_power * 1e3, 2), "", ""])
    unit_table = rst_table(header, rows)

    header = ["Kind", "Synth cells", "Synth um2", "Final cells", "Final um2", "Final mW", "% std mW"]
    rows = []
    for kind, title in KINDS:
        s = synth_kind.get(kind, [0, 0, 0])
        f = final_kind.get(kind, [0, 0, 0])
        rows.append([title, number(s[0]), number(s[1]), number(f[0]), number(f[1]), number(f[2] * 1e3, 2),
                     number(100 * f[2] / std_power, 1)])
    s_total = [sum(row[index] for kind, row in synth_kind.items() if kind != "macro") for index in range(3)]
    f_total = [sum(row[index] for kind, row in final_kind.items() if kind != "macro") for index in range(3)]
    rows.append(["standard cells", number(s_total[0]), number(s_total[1]), number(f_total[0]), number(f_total[1]),
                 number(f_total[2] * 1e3, 2), "100.0"])
    kind_table = rst_table(header, rows)

    # unit x kind, final power
    header = ["Unit"] + [key for key, _ in KINDS]
    rows = []
    for unit in UNITS:
        rows.append([unit] + [number(final_cross.get((unit, kind), [0, 0, 0])[2] * 1e3, 2) for kind, _ in KINDS])
    cross_table = rst_table(header, rows)
    rows = []
    for unit in UNITS:
        rows.append([unit] + [number(synth_cross.get((unit, kind), [0, 0, 0])[1]) for kind, _ in KINDS])
    cross_area_table = rst_table(header, rows)
    rows = []
    for unit in UNITS:
        rows.append([unit] + [number(final_cross.get((unit, kind), [0, 0, 0])[1]) for kind, _ in KINDS])
    cross_final_area_table = rst_table(header, rows)

    rst = os.path.join(args.out, "unit_report.rst")
    with open(rst, "w") as handle:
        handle.write(f".. Generated by {GENERATOR} for run {args.run} from {args.db}, {args.power},\n"
                     f"   {args.synth} and {args.hier}\n\n")
        handle.write("By unit\n-------\n\n" + unit_table + "\n\nBy kind\n-------\n\n" + kind_table + "\n\n")
        handle.write("Final power by unit and kind (mW)\n---------------------------------\n\n" + cross_table + "\n\n")
        handle.write("Synthesized area by unit and kind (um2)\n---------------------------------------\n\n"
                     + cross_area_table + "\n\n")
        handle.write("Final area by unit and kind (um2)\n---------------------------------\n\n"
                     + cross_final_area_table + "\n\n")
        handle.write("Log\n---\n\n::\n\n" + "\n".join("   " + line for line in log) + "\n")
    print(unit_table)
    print(kind_table)
    print(cross_table)
    print(f"wrote {tsv} and {rst}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"unit report: FAIL {error}", file=sys.stderr)
        sys.exit(1)
