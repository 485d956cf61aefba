import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\([^;]*?\)\s*)?\\?\S+\s*\(([^;]*)\);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}


# Cells without a model or a Liberty view (bond pads, pad fillers, corners)
# are only drawn, so they become empty modules whose pins are inputs. A cell
# that has a Liberty view but no model is an error.
def stub_physical_cells(netlist, models, liberty, out):
    defined = set()
    for model in models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    timed = set()
    for lib in liberty:
        timed |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", Path(lib).read_text(), re.M))
    pins = {}
    for master, body in INSTANCE.findall(Path(netlist).read_text()):
        if master in defined or master in KEYWORDS:
            continue
        if master in timed:
            raise SystemExit(f"no model for {master}")
        pins.setdefault(master, set()).update(re.findall(r"\.(\w+)\s*\(", body))
    text = ""
    for master in sorted(pins):
        ports = sorted(pins[master])
        text += f"module {master} ({', '.join(ports)});\n"
        text += "".join(f"  input {port};\n" for port in ports)
        text += "endmodule\n"
    Path(out).write_text(text)
    return sorted(pins)
