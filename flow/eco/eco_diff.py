#!/usr/bin/env python3
"""Changed endpoints between the released and the patched synthesis.

Both netlists come from the same synthesis script, so an endpoint whose
fan-in cone is the same structure over the same named leaves has the same
function. The others are compared as functions of their leaves by Yosys's
equivalence prover, and only those it cannot prove equal are changed; an
undecided one counts as changed, which can only widen the patch. The
equivalence check at sign-off proves the result. Endpoints
are the input pins of registers, clock gates, SRAMs and partitions, and the
output ports. Writes the patch that flow/eco/apply.tcl copies into the
database, and a report.

    eco_diff.py RELEASED.json PATCHED.json PATCH.txt REPORT.txt
"""
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

TOP = "dpam_top"
BOUNDARY = re.compile(r"^(DFFHQN|SDFH|ICG|fakeram|dpam_chain$)")
REGISTER = re.compile(r"^(DFFHQN|SDFH)")
SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
ANONYMOUS = re.compile(r"^(_\d+_|\$.*)$")


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"][TOP]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        self.driver[bit] = ("cell", name, pin, index)
        self.memo = {}
        self.keys = {}
        named = {}
        for name, cell in self.cells.items():
            if BOUNDARY.match(cell["type"]) and not ANONYMOUS.match(name):
                key = SUFFIX.sub("", name)
                if key in named:
                    raise SystemExit(f"{path}: {name} and {named[key]} share the key {key}")
                named[key] = name
                self.keys[name] = key
        # Unnamed registers are known by their type, clock and input cone
        self.anonymous = set()
        for name, cell in self.cells.items():
            if BOUNDARY.match(cell["type"]) and ANONYMOUS.match(name):
                self.anonymous.add(name)
        for name in sorted(self.anonymous):
            cell = self.cells[name]
            leaves = set()
            for pin, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][pin] == "input":
                    leaves.add(f"{pin}:" + "+".join(sorted(self.leaves(bits[0]))))
            key = "anonymous:" + hashlib.sha1((cell["type"] + "|" + "|".join(sorted(leaves))).encode()).hexdigest()[:16]
            if key in named:
                raise SystemExit(f"{path}: two unnamed registers share the key {key}")
            named[key] = name
            self.keys[name] = key
        self.by_key = named
        self.memo = {}

    def bit_name(self, bit, pin_bits=1):
        if bit in ("0", "1", "x", "z"):
            return f"const:{bit}"
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return f"port:{source[1]}[{source[2]}]" if len(self.ports[source[1]]["bits"]) > 1 else f"port:{source[1]}"
        _, name, pin, index = source
        cell = self.cells[name]
        if BOUNDARY.match(cell["type"]):
            key = self.keys.get(name, "anonymous")
            width = len(cell["connections"][pin])
            return f"leaf:{key}/{pin}[{index}]" if width > 1 else f"leaf:{key}/{pin}"
        return None

    def bit_hash(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        leaf = self.bit_name(bit)
        if leaf is not None:
            self.memo[bit] = leaf
            return leaf
        # Iterative depth-first walk, so deep cones don't hit the recursion limit
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            _, name, pin, _ = self.driver[top]
            cell = self.cells[name]
            inputs = [(p, b[0]) for p, b in sorted(cell["connections"].items()) if cell["port_directions"][p] == "input"]
            pending = [b for _, b in inputs if b not in self.memo and self.bit_name(b) is None]
            for b in inputs:
                if b[1] not in self.memo:
                    leaf = self.bit_name(b[1])
                    if leaf is not None:
                        self.memo[b[1]] = leaf
            if pending:
                stack.extend(pending)
                continue
            text = cell["type"] + "." + pin + "(" + ",".join(f"{p}={self.memo[b]}" for p, b in inputs) + ")"
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[bit]

    def endpoints(self):
        found = {}
        for name, cell in self.cells.items():
            if not BOUNDARY.match(cell["type"]):
                continue
            key = self.keys[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                for index, bit in enumerate(bits):
                    label = f"{key}/{pin}[{index}]" if len(bits) > 1 else f"{key}/{pin}"
                    found[label] = (name, pin, index, bit)
        for name, port in self.ports.items():
            if port["direction"] != "output":
                continue
            for index, bit in enumerate(port["bits"]):
                label = f"port:{name}[{index}]" if len(port["bits"]) > 1 else f"port:{name}"
                found[label] = (None, name, index, bit)
        return found

    def leaves(self, bit):
        """Names of the leaves in a bit's cone"""
        found, seen, stack = set(), set(), [bit]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            leaf = self.bit_name(bit)
            if leaf is not None:
                found.add(leaf)
                continue
            cell = self.cells[self.driver[bit][1]]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(bits)
        return found

    def cone(self, bit, cells):
        stack = [bit]
        while stack:
            bit = stack.pop()
            if self.bit_name(bit) is not None:
                continue
            name = self.driver[bit][1]
            if name in cells:
                continue
            cells.add(name)
            cell = self.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(bits)


def write_cones(netlist, module, labels, ends, ports, out):
    """One module holding the cones of the labelled endpoints"""
    cells = set()
    for label in labels:
        netlist.cone(ends[label][3], cells)

    def signal(bit):
        leaf = netlist.bit_name(bit)
        if leaf is None:
            return f"{module}_w{bit}"
        if leaf.startswith("const:"):
            return "1'b1" if leaf.endswith("1") else "1'b0"
        return ports.setdefault(leaf, f"leaf{len(ports)}")

    body, wires = [], set()
    for name in sorted(cells):
        cell = netlist.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            bit = bits[0]
            if cell["port_directions"][pin] == "output":
                wires.add(f"{module}_w{bit}")
                pins.append(f".{pin}({module}_w{bit})")
            else:
                pins.append(f".{pin}({signal(bit)})")
        body.append(f"  {cell['type']} {module}_c{len(body)} ({', '.join(pins)});")
    for index, label in enumerate(labels):
        body.append(f"  assign end{index} = {signal(ends[label][3])};")
    return body, wires


def functional_filter(old, new, labels, old_ends, new_ends, folder):
    """The labels whose cones Yosys cannot prove equal"""
    if not labels:
        return []
    ports = {}
    old_body, old_wires = write_cones(old, "gold", labels, old_ends, ports, None)
    new_body, new_wires = write_cones(new, "gate", labels, new_ends, ports, None)
    names = [*ports.values(), *(f"end{index}" for index in range(len(labels)))]
    with open(os.path.join(folder, "cones.v"), "w") as out:
        for module, body, wires in (("gold", old_body, old_wires), ("gate", new_body, new_wires)):
            out.write(f"module {module} ({', '.join(names)});\n")
            out.writelines(f"  input {name};\n" for name in ports.values())
            out.writelines(f"  output end{index};\n" for index in range(len(labels)))
            out.writelines(f"  wire {wire};\n" for wire in sorted(wires))
            out.write("\n".join(body) + "\nendmodule\n")
    libraries = os.environ.get("ECO_LIBERTY", "").split()
    if not libraries:
        raise SystemExit("ECO_LIBERTY names no cell library")
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libraries]
    script += ["read_verilog cones.v", "hierarchy -check", "flatten", "opt_clean",
               "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_simple", "equiv_status"]
    with open(os.path.join(folder, "cones.ys"), "w") as out:
        out.write("\n".join(script) + "\n")
    done = subprocess.run(["yosys", "-q", "-l", "cones.log", "-s", "cones.ys"], cwd=folder, capture_output=True, text=True)
    log = open(os.path.join(folder, "cones.log")).read()
    if done.returncode != 0 or "Found " not in log:
        raise SystemExit(f"the equivalence run of the cones failed, see {folder}/cones.log")
    unproven = set(int(index) for index in re.findall(r"Unproven \$equiv .*?end(\d+)", log))
    if not re.search(r"Found \d+ \$equiv cells", log):
        raise SystemExit(f"no equivalence count in {folder}/cones.log")
    return [label for index, label in enumerate(labels) if index in unproven]


def main():
    released, patched, patch_path, report_path = sys.argv[1:5]
    old, new = Netlist(released), Netlist(patched)
    old_ends, new_ends = old.endpoints(), new.endpoints()

    changed, compared = [], []
    for label, (name, pin, index, bit) in sorted(new_ends.items()):
        if label not in old_ends:
            changed.append(label)
        elif old.bit_hash(old_ends[label][3]) != new.bit_hash(bit):
            compared.append(label)
    folder = os.path.dirname(os.path.abspath(report_path))
    proved_unequal = functional_filter(old, new, compared, old_ends, new_ends, folder)
    changed = sorted(changed + proved_unequal)
    added = sorted(key for key in new.by_key if key not in old.by_key)
    removed = sorted(key for key in old.by_key if key not in new.by_key)

    # Clock pins are joined to the built tree, never copied
    clock_pins = [label for label in changed if label.endswith("/CLK") or label.endswith("/clk")]
    unsupported = [label for label in clock_pins if label.rsplit("/", 1)[0] not in added]
    unsupported += [f"removed register {key}" for key in removed]
    unsupported += [label for label in changed if label.startswith("port:")]

    # New cells: the patched cones of the changed endpoints
    cells = set()
    for label in changed:
        if label in clock_pins or label.startswith("port:"):
            continue
        new.cone(new_ends[label][3], cells)

    def reference(bit):
        leaf = new.bit_name(bit)
        if leaf is None:
            return f"net eco_net_{bit}"
        if leaf.startswith("const:") or leaf == "undriven":
            unsupported.append(f"bit {bit} is {leaf}")
            return leaf
        if leaf.startswith("port:"):
            return "port " + leaf[5:]
        key, pin = leaf[5:].rsplit("/", 1)
        if key in old.by_key:
            return f"pin {old.by_key[key]} {pin}"
        return f"pin {new.by_key[key]} {pin}"

    lines = []
    for key in added:
        name = new.by_key[key]
        lines.append(f"register {name} {new.cells[name]['type']}")
    for name in sorted(cells):
        lines.append(f"cell eco_{name} {new.cells[name]['type']}")
    for name in sorted(cells):
        cell = new.cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            lines.append(f"connect eco_{name} {pin} {reference(bits[0])}")
    for key in added:
        name = new.by_key[key]
        cell = new.cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            if pin == "CLK":
                clock = new.bit_name(bits[0])
                lines.append(f"clock {name} {reference(bits[0]) if clock else 'unsupported'}")
            elif cell["port_directions"][pin] == "output":
                lines.append(f"connect {name} {pin} net eco_net_{bits[0]}")
    for label in changed:
        if label in clock_pins or label.startswith("port:"):
            continue
        key = label.rsplit("/", 1)[0]
        if key in added:
            name, pin, _, bit = new_ends[label]
            lines.append(f"connect {name} {pin} {reference(bit)}")
            continue
        _, pin, index, bit = new_ends[label]
        old_name = old.by_key[key]
        width = len(new.cells[new.by_key[key]]["connections"][pin])
        pin_name = f"{pin}[{index}]" if width > 1 else pin
        lines.append(f"rewire {old_name} {pin_name} {reference(bit)}")

    with open(patch_path, "w") as out:
        out.write("# Generated by flow/eco/eco_diff.py from the released and patched synthesis\n")
        out.write("\n".join(lines) + "\n")

    with open(report_path, "w") as out:
        out.write(f"endpoints      {len(old_ends)} released, {len(new_ends)} patched\n")
        out.write(f"changed        {len(changed)} ({len(compared)} cones differ in form, "
                  f"{len(compared) - len(proved_unequal)} of them proved equal)\n")
        out.write(f"registers      {len(added)} added, {len(removed)} removed\n")
        out.write(f"cells copied   {len(cells)}\n")
        out.write(f"unsupported    {len(unsupported)}\n")
        for label in changed:
            out.write(f"changed {label}\n")
        for key in added:
            out.write(f"added {new.by_key[key]}\n")
        for item in unsupported:
            out.write(f"unsupported {item}\n")
    print("".join(open(report_path).readlines()[:5]).rstrip())
    if unsupported:
        print("ECO DIFF FAIL: " + "; ".join(unsupported[:10]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
