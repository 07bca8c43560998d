#!/usr/bin/env python3
# Watermark ECO register cones

"""Find the registers of a unit whose next state the patch changes, and write
their fan-in cones from the patched synthesis as a Tcl patch for the routed
database.

usage: watermark_cones.py BASE_NETLIST PATCHED_NETLIST MODULE INSTANCE LIBERTY_LIST WORK_DIR
"""

import re
import subprocess
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
LITERAL = re.compile(r"\d+'[bh][0-9a-fA-Fx]+")


def log(message):
    print(f"watermark_cones: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


# Read one module of a Yosys netlist
class Module:
    def __init__(self, path, name):
        text = Path(path).read_text()
        match = re.search(r"^module \\" + re.escape(name) + r"\s*\(.*?^endmodule", text, re.S | re.M)
        if not match:
            fail(f"no module {name} in {path}")
        body = match.group(0)
        self.cells = {}
        for cell in re.finditer(r"^\s+(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            master, instance, connections = cell.groups()
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
            self.cells[instance.lstrip("\\")] = (master, pins)
        self.aliases = {}
        for left, right in re.findall(r"^\s+assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
            self.aliases[left.strip()] = right.strip()
        self.ports = {}
        for port in re.finditer(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
            direction, high, low, port_name = port.groups()
            width = None if high is None else (int(high), int(low))
            self.ports[port_name] = (direction, width)
        self.driver = {}
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = instance
        self.flops = {instance: cell for instance, cell in self.cells.items() if cell[0].startswith("DFF")}
        self.register = {instance.split("$")[0]: instance for instance in self.flops}
        self.flop_of_output = {cell[1]["QN"]: instance for instance, cell in self.flops.items()}

    def resolve(self, net):
        seen = set()
        while net not in self.driver and net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    # Skip the synthesis buffers, as the floorplan does, so that only repair buffers the copied cones
    def source(self, net):
        net = self.resolve(net)
        while net in self.driver and self.cells[self.driver[net]][0].startswith("BUFx"):
            net = self.resolve(self.cells[self.driver[net]][1]["A"])
        return net

    def port_of(self, net):
        name = re.sub(r"\s*\[\d+\]$", "", net).lstrip("\\")
        return name if name in self.ports else None


# Cut the registers out, leaving next-state functions of register outputs and inputs
def identifier(text):
    return re.sub(r"[^A-Za-z0-9]", "_", text)


def write_cones(module, tag, registers, path):
    def net_name(net):
        net = net.strip()
        if net in module.flop_of_output:
            return "q_" + identifier(module.flop_of_output[net].split("$")[0])
        if LITERAL.fullmatch(net):
            return net
        port = module.port_of(net)
        if port is not None:
            bit = re.search(r"\[(\d+)\]$", net)
            return "p_" + identifier(port) + (f"[{bit.group(1)}]" if bit else "")
        return f"{tag}_" + identifier(net.lstrip("\\"))

    ports, declarations, body, wires = [], [], [], set()
    for name, (direction, width) in module.ports.items():
        if name in ("clk", "pclk"):
            continue
        range_text = "" if width is None else f"[{width[0]}:{width[1]}] "
        if direction == "input":
            ports.append("p_" + identifier(name))
            declarations.append(f"  input {range_text}p_{identifier(name)};")
        else:
            declarations.append(f"  wire {range_text}p_{identifier(name)};")
    for register in sorted(registers):
        ports += ["q_" + identifier(register), "d_" + identifier(register)]
        declarations += [f"  input q_{identifier(register)};", f"  output d_{identifier(register)};"]
        if register not in module.register:
            body.append(f"  assign d_{identifier(register)} = 1'bx;")
    for instance, (master, pins) in module.cells.items():
        if instance in module.flops:
            body.append(f"  assign d_{identifier(instance.split('$')[0])} = {net_name(pins['D'])};")
            continue
        connections = []
        for pin, net in pins.items():
            name = net_name(net)
            if name.startswith(tag + "_"):
                wires.add(name)
            connections.append(f".{pin}({name})")
        body.append(f"  {master} {tag}_cell_{identifier(instance)} ({', '.join(connections)});")
    for left, right in module.aliases.items():
        left_name, right_name = net_name(left), net_name(right)
        if left_name.startswith("p_") and module.ports[module.port_of(left)][0] == "output":
            continue
        for name in (left_name, right_name):
            if name.startswith(tag + "_"):
                wires.add(name)
        body.append(f"  assign {left_name} = {right_name};")
    lines = [f"module cones_{tag}({', '.join(ports)});"] + declarations
    lines += [f"  wire {name};" for name in sorted(wires)] + body + ["endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


# Prove each common register's next state equal, first by equiv_simple, then by SAT
def changed_registers(base, patched, liberty, work):
    common = set(base.register) & set(patched.register)
    everything = set(base.register) | set(patched.register)
    write_cones(base, "base", everything, work / "cones_base.v")
    write_cones(patched, "patched", everything, work / "cones_patched.v")
    reads = [f"read_liberty -ignore_miss_func -ignore_miss_data_latch {library}" for library in liberty]
    reads += [f"read_verilog {work / 'cones_base.v'}", f"read_verilog {work / 'cones_patched.v'}"]
    script = reads + ["equiv_make cones_base cones_patched equiv", "hierarchy -top equiv", "flatten",
                      "opt_clean", "equiv_simple -undef", "equiv_status"]
    (work / "equiv.ys").write_text("\n".join(script) + "\n")
    log(f"proving {len(common)} common registers with equiv_simple")
    run = subprocess.run(["yosys", "-q", "-l", str(work / "equiv.log"), str(work / "equiv.ys")],
                         stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        fail(f"yosys equiv_simple failed, see {work / 'equiv.log'}")
    text = (work / "equiv.log").read_text()
    if "equiv cells." not in text and "Equivalence successfully proven" not in text:
        fail("equiv_status printed no summary")
    unproven = set(re.findall(r"Unproven \$equiv \S+ \\d_(\S+?)_gold", text))
    by_identifier = {identifier(register): register for register in everything}
    open_registers = sorted(by_identifier[name] for name in unproven if by_identifier[name] in common)
    log(f"{len(open_registers)} common registers left to SAT")

    script = reads + ["miter -equiv -flatten -make_outputs -ignore_gold_x cones_base cones_patched miter",
                      "hierarchy -top miter", "flatten", "opt_clean"]
    for register in open_registers:
        script += [f"log REGISTER {identifier(register)}",
                   f"sat -prove gold_d_{identifier(register)} gate_d_{identifier(register)} miter"]
    (work / "sat.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-l", str(work / "sat.log"), str(work / "sat.ys")],
                         stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        fail(f"yosys sat failed, see {work / 'sat.log'}")
    verdicts = re.findall(r"^REGISTER (\S+)$.*?SAT proof finished - (no model found: SUCCESS|model found: FAIL)",
                          (work / "sat.log").read_text(), re.S | re.M)
    if len(verdicts) != len(open_registers):
        fail(f"sat gave {len(verdicts)} verdicts for {len(open_registers)} registers")
    changed = sorted(by_identifier[name] for name, verdict in verdicts if "FAIL" in verdict)
    log(f"{len(open_registers) - len(changed)} more proved equal by SAT, {len(changed)} changed")
    return changed


# Collect the patched cone of each register down to register outputs, inputs and ties
def cones(patched, targets):
    cells = set()
    leaves = set()
    stack = [patched.cells[patched.register[target]][1]["D"] for target in targets]
    seen = set()
    while stack:
        net = patched.source(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        instance = patched.driver.get(net)
        if instance is None:
            leaves.add(net)
            continue
        if instance in patched.flops:
            continue
        cells.add(instance)
        master, pins = patched.cells[instance]
        stack += [value for pin, value in pins.items() if pin not in OUTPUT_PINS]
    return cells, leaves


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) != 7:
        fail(__doc__.strip())
    base_path, patched_path, module_name, instance, liberty_list, work = sys.argv[1:]
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    liberty = Path(liberty_list).read_text().split()
    base = Module(base_path, module_name)
    patched = Module(patched_path, module_name)
    log(f"{module_name}: {len(base.cells)} cells and {len(base.flops)} registers in the base, "
        f"{len(patched.cells)} and {len(patched.flops)} patched")

    removed = sorted(set(base.register) - set(patched.register))
    if removed:
        fail(f"the patch removes registers, which this ECO does not handle: {' '.join(removed)}")
    added = sorted(set(patched.register) - set(base.register))
    changed = changed_registers(base, patched, liberty, work)
    targets = added + changed
    cone_cells, leaves = cones(patched, targets)
    log(f"{len(added)} new registers, {len(changed)} changed: {' '.join(changed)}")
    log(f"{len(cone_cells)} cone cells, {len(leaves)} leaf nets")

    # Name each leaf by what the database can find: an existing register's
    # output, or the pins of base cells that read the same input of the unit
    prefix = instance + "/"
    lines = [f"# Generated by flow/watermark_cones.py from the base and patched synthesis of {module_name}",
             f"set wm_changed_count {len(changed)}", f"set wm_added_count {len(added)}", "set wm_cells {}",
             "set wm_registers {}", "set wm_leaves {}"]

    def reference(net):
        net = patched.source(net)
        if net in patched.flop_of_output:
            register = patched.flop_of_output[net].split("$")[0]
            if register in base.register:
                return "register " + tcl_word(prefix + base.register[register])
            return "net " + tcl_word("wm_" + identifier(net.lstrip("\\")))
        if net in leaves:
            return "leaf " + tcl_word(net)
        return "net " + tcl_word("wm_" + identifier(net.lstrip("\\")))

    base_readers = {}
    for name, (master, pins) in base.cells.items():
        for pin, value in pins.items():
            if pin not in OUTPUT_PINS:
                base_readers.setdefault(base.resolve(value), set()).add(name)
    for net in sorted(leaves):
        if LITERAL.fullmatch(net):
            fail(f"a cone reads the constant {net}: tie it in the RTL or add a tie cell here")
        port = patched.port_of(net)
        if port is None:
            fail(f"leaf net {net} is neither a register output nor an input of {module_name}")
        # Look through the synthesis buffers, which the floorplan removes
        readers = []
        nets = [net]
        while nets:
            current = nets.pop(0)
            for name in sorted(base_readers.get(current, ())):
                master, pins = base.cells[name]
                for pin, value in pins.items():
                    if pin not in OUTPUT_PINS and base.resolve(value) == current:
                        readers.append(f"{prefix}{name}/{pin}")
                if master.startswith("BUFx"):
                    nets.append(base.resolve(pins["Y"]))
        if not readers:
            fail(f"no base cell reads {net}, so its net cannot be found in the database")
        lines.append(f"lappend wm_leaves {tcl_word(net)} {tcl_word(' '.join(tcl_word(r) for r in readers))}")

    for name in sorted(cone_cells):
        master, pins = patched.cells[name]
        connections = " ".join(f"{pin} {tcl_word(reference(value))}" for pin, value in sorted(pins.items()))
        lines.append(f"lappend wm_cells {tcl_word(prefix + 'eco_' + name)} {master} {tcl_word(connections)}")
    for register in targets:
        flop = patched.register[register]
        master, pins = patched.cells[flop]
        clock = patched.resolve(pins["CLK"])
        if patched.port_of(clock) not in ("clk", "pclk"):
            fail(f"register {register} is clocked by {clock}, not by clk or pclk")
        kind = "changed" if register in base.register else "added"
        name = prefix + (base.register[register] if kind == "changed" else flop)
        connections = f"D {tcl_word(reference(pins['D']))} QN {tcl_word(reference(pins['QN']))}"
        lines.append(f"lappend wm_registers {tcl_word(name)} {kind} {master} {clock} {tcl_word(connections)}")
    (work / "cones.tcl").write_text("\n".join(lines) + "\n")
    log(f"wrote {work / 'cones.tcl'}")


if __name__ == "__main__":
    main()
