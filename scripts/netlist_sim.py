import os
import re
import subprocess

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Project models that stand in for kit cells or macros in every netlist run.
# The clock gate's own model replaces the kit's one of the same name.
project_models = [
    "tb/models/sky130_fd_sc_hd__sdlclkp_4.v",
    "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
    "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
]


class NetlistError(Exception):
    pass


def kit_verilog():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise NetlistError("PDK_ROOT is not set")
    folder = os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    files = [os.path.join(folder, name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
    for path in files:
        if not os.path.isfile(path):
            raise NetlistError(f"missing kit model {path}")
    return files


def cell_outputs():
    text = open(kit_verilog()[1]).read()
    outputs = {}
    for match in re.finditer(r"^module (\w+) \((.*?)^endmodule", text, re.M | re.S):
        pins = re.findall(r"^\s*output\s+(\w+)\s*;", match.group(2), re.M)
        outputs.setdefault(match.group(1), set()).update(pins)
    outputs["sky130_sram_1kbyte_1rw1r_32x256_8"] = {"dout0", "dout1"}
    outputs["sky130_sram_2kbyte_1rw1r_32x512_8"] = {"dout0", "dout1"}
    return outputs


def simulation_sources(work_dir):
    primitives, cells = kit_verilog()
    text = open(cells).read()
    for model in project_models:
        name = os.path.splitext(os.path.basename(model))[0]
        if not name.startswith("sky130_fd_sc_hd__"):
            continue
        text, count = re.subn(rf"^module {name} \(.*?^endmodule", "", text, flags=re.M | re.S)
        if count == 0:
            raise NetlistError(f"kit models hold no {name} to replace")
    trimmed = os.path.join(work_dir, "kit_cells.v")
    with open(trimmed, "w") as handle:
        handle.write(text)
    return [primitives, trimmed] + [os.path.join(root, model) for model in project_models]


def netlist_from(design, work_dir):
    if not design.endswith(".odb"):
        return design
    if not os.path.isfile(design):
        raise NetlistError(f"missing database {design}")
    netlist = os.path.join(work_dir, "netlist.v")
    script = os.path.join(work_dir, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(design)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise NetlistError(f"openroad could not write the netlist of {design}: {(result.stdout + result.stderr)[-400:]}")
    return netlist


# NETLIST READER
# Reads the structural Verilog written by Yosys or OpenROAD: one module,
# declarations, cell instances with named connections, and assigns.
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return token_pattern.findall(text)


class Netlist:
    def __init__(self, path):
        self.ports = {}        # name: (direction, width)
        self.instances = {}    # name: (master, {pin: net})
        self.assigns = []      # (left, right)
        self._read(path)
        self._connect()

    def _read(self, path):
        if not os.path.isfile(path):
            raise NetlistError(f"missing netlist {path}")
        items = tokens(open(path).read())
        position = 0
        count = len(items)

        def name_at(index):
            word = items[index]
            if word.startswith("\\"):
                return word[1:], index + 1
            if index + 3 < count and items[index + 1] == "[" and items[index + 3] == "]":
                return f"{word}[{items[index + 2]}]", index + 4
            return word, index + 1

        def skip_statement(index):
            while items[index] != ";":
                index += 1
            return index + 1

        modules = 0
        while position < count:
            word = items[position]
            if word == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{path}: more than one module")
                position = skip_statement(position)
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                width = 1
                if items[position] == "[":
                    high, low = int(items[position + 1]), int(items[position + 3])
                    width = abs(high - low) + 1
                    position += 5
                while items[position] != ";":
                    if items[position] != ",":
                        name, position = name_at(position)
                        if word != "wire":
                            self.ports[name] = (word, width)
                    else:
                        position += 1
                position += 1
            elif word == "assign":
                left, position = name_at(position + 1)
                if items[position] != "=":
                    raise NetlistError(f"{path}: unread assign to {left}")
                right, position = name_at(position + 1)
                if items[position] != ";":
                    raise NetlistError(f"{path}: unread assign to {left}")
                self.assigns.append((left, right))
                position += 1
            else:
                master = word
                instance, position = name_at(position + 1)
                if items[position] != "(":
                    raise NetlistError(f"{path}: unread statement at {master} {instance}")
                position += 1
                pins = {}
                while items[position] != ")":
                    if items[position] == ",":
                        position += 1
                        continue
                    if items[position] != ".":
                        raise NetlistError(f"{path}: positional connection on {instance}")
                    pin = items[position + 1]
                    position += 3
                    if items[position] == ")":
                        position += 1
                        continue
                    if items[position] == "{":
                        depth = 0
                        while True:
                            depth += {"{": 1, "}": -1}.get(items[position], 0)
                            position += 1
                            if depth == 0:
                                break
                        pins[pin] = None
                    else:
                        pins[pin], position = name_at(position)
                    if items[position] != ")":
                        raise NetlistError(f"{path}: unread connection {instance}/{pin}")
                    position += 1
                position += 1
                if items[position] != ";":
                    raise NetlistError(f"{path}: unread statement at {master} {instance}")
                position += 1
                self.instances[instance] = (master, pins)
        if modules != 1:
            raise NetlistError(f"{path}: no module")

    # An assign joins two names into one net.
    def _connect(self):
        self.parent = {}
        for left, right in self.assigns:
            left, right = self.net(left), self.net(right)
            if left != right:
                self.parent[left] = right

    def net(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name

    def names_of(self, net):
        return {name for name in set(self.parent) | {net} if self.net(name) == net}


# The kit's functional models give only flops and latches a delay, so with
# UNIT_DELAY at 1 ns every clock gate and buffer settles in zero time and no
# flop sees a neighbour's new value at the same edge.
def icarus(work_dir, sources, top, plusargs, log_path, timeout):
    image = os.path.join(work_dir, f"{top}.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top, "-o", image] + sources
    run_command = ["vvp", "-n", image] + plusargs
    with open(log_path, "w") as log:
        log.write(" ".join(compile_command) + "\n")
        log.flush()
        result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT, cwd=root)
        if result.returncode != 0:
            raise NetlistError(f"iverilog failed, see {log_path}")
        log.write(" ".join(run_command) + "\n")
        log.flush()
        try:
            result = subprocess.run(run_command, stdout=log, stderr=subprocess.STDOUT, cwd=root, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"simulation timed out after {timeout} s, see {log_path}")
        if result.returncode != 0:
            raise NetlistError(f"vvp failed with exit code {result.returncode}, see {log_path}")
