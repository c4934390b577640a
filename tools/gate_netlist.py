import glob
import gzip
import os
import re
import subprocess
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_GLOBS = [
    "lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*",
    "lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*",
    "lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*",
    "lib/NLDM/fakeregfile_64x64.lib",
    "lib/NLDM/fakeram7_64x256.lib",
]
MACROS = ("fakeregfile_64x64", "fakeram7_64x256")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)")


class CheckError(Exception):
    pass


def library_files():
    files = []
    for pattern in LIBRARY_GLOBS:
        found = sorted(glob.glob(os.path.join(PLATFORM, pattern)))
        if not found:
            raise CheckError(f"no Liberty file matches {pattern} under {PLATFORM}")
        files.extend(found)
    return files


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    with open(path, errors="replace") as handle:
        return handle.read()


def pin_directions(masters):
    wanted = set(masters)
    directions = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    for path in library_files():
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            match = cell_pattern.match(line)
            if match:
                cell = match.group(1) if match.group(1) in wanted else None
                pin = None
                if cell:
                    directions.setdefault(cell, {})
                continue
            if cell is None:
                continue
            match = pin_pattern.match(line)
            if match:
                pin = match.group(1).split("[")[0]
                continue
            match = direction_pattern.match(line)
            if match and pin is not None:
                directions[cell].setdefault(pin, match.group(1))
                pin = None
    return directions


def tokens(text):
    pattern = re.compile(r"\\(\S+)\s|(//[^\n]*)|(/\*.*?\*/)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+)"
                         r"|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+)|(\S)", re.S)
    for match in pattern.finditer(text):
        if match.group(2) or match.group(3):
            continue
        if match.group(1) is not None:
            yield ("name", match.group(1))
        elif match.group(4):
            yield ("constant", match.group(4))
        elif match.group(5):
            yield ("name", match.group(5))
        elif match.group(6):
            yield ("number", match.group(6))
        else:
            yield ("symbol", match.group(7))


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = []
        self.assigns = []

    def masters(self):
        counts = {}
        for master, _, _ in self.instances:
            counts[master] = counts.get(master, 0) + 1
        return counts


def expand_declaration(stream, first):
    width = None
    token = first
    if token == ("symbol", "["):
        msb = int(next(stream)[1])
        next(stream)
        lsb = int(next(stream)[1])
        next(stream)
        width = (msb, lsb)
        token = next(stream)
    names = []
    while token != ("symbol", ";"):
        if token[0] == "name":
            names.append(token[1])
        token = next(stream)
    return width, names


def read_connection(stream):
    token = next(stream)
    if token == ("symbol", ")"):
        return []
    if token == ("symbol", "{"):
        bits = []
        token = next(stream)
        while token != ("symbol", "}"):
            if token[0] in ("name", "constant"):
                bits.append(token[1])
            token = next(stream)
        next(stream)
        return bits
    bits = [token[1]]
    token = next(stream)
    if token != ("symbol", ")"):
        raise CheckError(f"unexpected connection syntax near {bits[0]}")
    return bits


def parse(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} does not exist")
    netlist = Netlist()
    stream = tokens(read_text(path))
    modules = 0
    for kind, value in stream:
        if kind != "name":
            raise CheckError(f"unexpected symbol {value} in {path}")
        if value == "module":
            modules += 1
            if modules > 1:
                raise CheckError(f"{path} holds more than one module")
            netlist.module = next(stream)[1]
            while next(stream) != ("symbol", ";"):
                pass
        elif value == "endmodule":
            continue
        elif value in ("input", "output", "inout"):
            width, names = expand_declaration(stream, next(stream))
            for name in names:
                netlist.ports[name] = (value, width)
        elif value == "wire":
            expand_declaration(stream, next(stream))
        elif value == "assign":
            left = next(stream)[1]
            next(stream)
            right = next(stream)[1]
            if next(stream) != ("symbol", ";"):
                raise CheckError(f"unsupported assign to {left} in {path}")
            netlist.assigns.append((left, right))
        else:
            master = value
            name = next(stream)[1]
            if next(stream) != ("symbol", "("):
                raise CheckError(f"unexpected syntax after instance {name} in {path}")
            pins = {}
            token = next(stream)
            while token != ("symbol", ")"):
                if token == ("symbol", "."):
                    pin = next(stream)[1]
                    if next(stream) != ("symbol", "("):
                        raise CheckError(f"unexpected syntax at {name}.{pin} in {path}")
                    pins[pin] = read_connection(stream)
                token = next(stream)
            if next(stream) != ("symbol", ";"):
                raise CheckError(f"missing semicolon after instance {name} in {path}")
            netlist.instances.append((master, name, pins))
    if netlist.module is None:
        raise CheckError(f"{path} holds no module")
    return netlist


def netlist_from(path, work_folder):
    if path.endswith(".odb"):
        if not os.path.isfile(path):
            raise CheckError(f"database {path} does not exist")
        os.makedirs(work_folder, exist_ok=True)
        verilog = os.path.join(work_folder, os.path.basename(path)[:-4] + ".v")
        script = tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=work_folder, delete=False)
        script.write(f"read_db {{{path}}}\nwrite_verilog {{{verilog}}}\n")
        script.close()
        result = subprocess.run(["openroad", "-no_init", "-exit", script.name], capture_output=True, text=True,
                                timeout=600)
        os.unlink(script.name)
        if result.returncode != 0 or not os.path.isfile(verilog):
            raise CheckError(f"openroad could not write a netlist from {path}: {result.stderr.strip()[-400:]}")
        return verilog
    return path


class Connectivity:
    def __init__(self, netlist):
        masters = netlist.masters()
        self.directions = pin_directions(masters)
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        for master, name, pins in netlist.instances:
            self.cells[name] = (master, pins)
            if not pins:
                continue
            if master not in self.directions:
                raise CheckError(f"master {master} of {name} is in no Liberty file")
            for pin, bits in pins.items():
                direction = self.directions[master].get(pin)
                if direction is None:
                    raise CheckError(f"pin {pin} of {master} is in no Liberty file")
                for index, net in enumerate(bits):
                    net = self.resolve(net)
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def pin_net(self, instance, pin_bit):
        master, pins = self.cells[instance]
        base = pin_bit.split("[")[0]
        bits = pins.get(base)
        if bits is None:
            return None
        if "[" in pin_bit:
            index = int(pin_bit.split("[")[1].rstrip("]"))
            return self.resolve(bits[len(bits) - 1 - index])
        return self.resolve(bits[0])

    def input_nets(self, instance):
        master, pins = self.cells[instance]
        nets = []
        for pin, bits in pins.items():
            if self.directions[master].get(pin) == "input":
                nets.extend(self.resolve(net) for net in bits)
        return nets


ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


# cell models come from the kit's Liberty functions, which cover the _L, _R and _SL flavors alike
def write_cell_models(masters, path):
    needed = sorted(master for master in masters if master not in MACROS)
    directions = pin_directions(needed)
    physical = [master for master in needed if PHYSICAL.match(master)]
    gates = [master for master in needed if master.startswith("ICG")]
    logic = [master for master in needed if master not in physical and master not in gates]
    unknown = [master for master in logic + gates if master not in directions]
    if unknown:
        raise CheckError(f"no Liberty cell for {', '.join(unknown)}")
    for master in gates:
        ports = {pin for pin, direction in directions[master].items() if direction in ("input", "output")}
        if ports != {"CLK", "ENA", "SE", "GCLK"}:
            raise CheckError(f"clock gate {master} has pins {sorted(ports)}")

    commands = []
    for library in library_files():
        if "fake" not in os.path.basename(library):
            commands.append(f"read_liberty -ignore_miss_func {library}")
    commands.append("select " + " ".join(logic))
    commands.append(f"write_verilog -noattr -selected {path}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise CheckError(f"yosys could not write cell models: {result.stderr.strip()[-400:]}")
    with open(path) as handle:
        text = handle.read()
    written = set(re.findall(r"^module (\S+?)\s*\(", text, re.M))
    absent = [master for master in logic if master not in written]
    if absent:
        raise CheckError(f"yosys wrote no model for {', '.join(absent)}")
    with open(path, "a") as handle:
        for master in gates:
            handle.write(ICG_MODEL.format(name=master))
        for master in physical:
            handle.write(f"module {master} ();\nendmodule\n")
