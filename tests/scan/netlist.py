"""Reads a flat ASAP7 netlist and writes the kit cell models that simulate it.

Usage: netlist.py models NETLIST OUTPUT

The kit ships RVT models only (_R). Each cell that the netlist uses is written out from its RVT model
under the netlist's name (_L, _SL and so on); physical cells without pins get empty modules.
"""
import os
import re
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_([A-Z]+)$")

# Flop outputs get 10 ps, so that a chain cannot shift two bits at once where one flop's clock passes
# through more buffers or a clock gate than its neighbour's, whatever order the simulator takes
# within one time step.
CLOCK_TO_OUTPUT = "0.01"


def kit_library():
    """Kit models by base name: (text, output pins, input pins), and the primitives' text."""
    modules = {}
    primitives = []
    for name in KIT_FILES:
        with open(os.path.join(KIT_MODELS, name)) as source:
            text = source.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.MULTILINE | re.DOTALL):
            if match.group(1) not in {re.match(r"primitive\s+(\w+)", p).group(1) for p in primitives}:
                primitives.append(match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.MULTILINE | re.DOTALL):
            body = match.group(0)
            outputs, inputs = [], []
            for kind, names in re.findall(r"^\s*(output|input)\s+([^;]+);", body, re.MULTILINE):
                names = [n.strip() for n in names.replace("reg", "").split(",")]
                (outputs if kind == "output" else inputs).extend(names)
            modules[match.group(1)] = (body, outputs, inputs)
    return modules, primitives


def read_instances(path):
    """Instances of a flat netlist: name -> (cell, {pin: [net, ...]}), plus the assigns."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = text.index(";", text.index("module")) + 1
    end = text.rindex("endmodule")
    instances = {}
    assigns = []
    token = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(rf"(\w+)\s+({token})\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            raise SystemExit(f"{path}: cannot read statement: {statement[:120]}")
        cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            value = value.strip()
            if value.startswith("{"):
                items = re.findall(token, value[1:-1] + " ")
                pins[pin] = [net_name(item) for item in items]
            elif value:
                pins[pin] = [net_name(value)]
            else:
                pins[pin] = []
        instances[name] = (cell, pins)
    return instances, assigns


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def write_models(netlists, output):
    modules, primitives = kit_library()
    cells = set()
    for path in netlists:
        with open(path) as source:
            cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", source.read(), re.MULTILINE))
    missing = []
    with open(output, "w") as target:
        target.write("`timescale 1ns/1ps\n`celldefine\n\n")
        for primitive in primitives:
            target.write(primitive + "\n\n")
        for cell in sorted(cells):
            base = CELL_NAME.match(cell).group(1)
            if base not in modules:
                missing.append(cell)
                continue
            body = modules[base][0].replace(f"{base}_ASAP7_75t_R", cell, 1)
            if "altos_dff" in body:
                body = re.sub(r"^(\s*)buf\s*\((Q|QN),", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2,", body,
                              flags=re.MULTILINE)
            target.write(body + "\n\n")
        target.write("`endcelldefine\n")
    if missing:
        raise SystemExit(f"no kit model for: {' '.join(sorted(missing))}")
    print(f"{output}: {len(cells)} cells")


def main():
    if len(sys.argv) < 4 or sys.argv[1] != "models":
        raise SystemExit(__doc__.strip())
    write_models(sys.argv[2:-1], sys.argv[-1])


if __name__ == "__main__":
    main()
