import os
import re
import sys

folder = sys.argv[1]
design = "p2pr"
failures = []


def fail(view, reason):
    failures.append(f"FAIL {view}: {reason}")


def bits(declarations):
    names = set()
    for msb, lsb, name in declarations:
        if msb == "":
            names.add(name)
            continue
        low, high = sorted((int(msb), int(lsb)))
        names.update(f"{name}[{index}]" for index in range(low, high + 1))
    return names


def compare(view, found, others=frozenset()):
    if ports is None:
        return
    expected = ports | others
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing:
        fail(view, f"ports without a pin: {len(missing)} ({missing[0]} first)")
    if extra:
        fail(view, f"pins that are no port: {len(extra)} ({extra[0]} first)")


def module_ports(text):
    header = re.search(rf"^module {design} \(", text, re.M)
    if not header:
        return None
    body = text[header.end():text.find("endmodule", header.end())]
    return bits(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M))


def read(view):
    with open(os.path.join(folder, view), errors="replace") as handle:
        return handle.read()


views = ["p2pr.gds", "p2pr.v", "p2pr.pg.v", "p2pr.lef", "p2pr.spef",
         "p2pr_slow.lib", "p2pr_fast.lib", "p2pr_func.sdc", "p2pr_shift.sdc"]
present = set()
for view in views:
    path = os.path.join(folder, view)
    if not os.path.isfile(path):
        fail(view, "missing")
    elif os.path.getsize(path) == 0:
        fail(view, "empty")
    else:
        present.add(view)


# the netlist's ports are the reference for every other view
supplies = {"VDD", "VSS"}
ports = None
if "p2pr.v" in present:
    ports = module_ports(read("p2pr.v"))
    if not ports:
        fail("p2pr.v", f"no ports of module {design}")
        ports = None
    elif ports & supplies:
        fail("p2pr.v", "supply ports in the netlist without supplies")
if ports is None:
    fail("views", "no port list in p2pr.v, so no view's pins are compared")

if "p2pr.pg.v" in present:
    found = module_ports(read("p2pr.pg.v")) or set()
    compare("p2pr.pg.v", found, supplies)

if "p2pr.lef" in present:
    text = read("p2pr.lef")
    macro = re.search(rf"^MACRO {design}\s*$(.*?)^END {design}\s*$", text, re.M | re.S)
    if not macro:
        fail("p2pr.lef", f"no macro {design}")
    else:
        if not re.search(r"^\s*CLASS BLOCK ;", macro.group(1), re.M):
            fail("p2pr.lef", "not of class BLOCK")
        pins = set(re.findall(r"^\s*PIN (\S+)\s*$", macro.group(1), re.M))
        compare("p2pr.lef", pins, supplies)

for corner in ("slow", "fast"):
    view = f"p2pr_{corner}.lib"
    if view not in present:
        continue
    text = read(view)
    if not re.search(rf"^\s*library\s*\(\s*\"?{design}_{corner}\"?\s*\)", text, re.M):
        fail(view, f"no library {design}_{corner}")
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{design}\"?\s*\)", text, re.M)
    if not cell:
        fail(view, f"no cell {design}")
        continue
    body = text[cell.end():]
    widths = {name: (int(high), int(low)) for name, high, low in re.findall(
        r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;", text, re.S)}
    found = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\s\"()]+)\"?\s*\)", body, re.M))
    for name, bus_type in re.findall(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?\s*;", body, re.M):
        if bus_type not in widths:
            fail(view, f"bus {name} of unknown type {bus_type}")
            continue
        found |= bits([(*map(str, widths[bus_type]), name)])
    compare(view, found)
    if not re.search(r"^\s*timing\s*\(", body, re.M):
        fail(view, "no timing arc")

    # scan_en is timed against clk in scan test, so the model carries its setup and hold
    scan_en = re.search(r"^\s*pin\s*\(\s*\"?scan_en\"?\s*\)(.*?)(?=^\s*(?:pin|bus)\s*\()", body, re.M | re.S)
    for check in ("setup_rising", "hold_rising"):
        if not scan_en or not re.search(rf"timing_type\s*:\s*\"?{check}\"?\s*;", scan_en.group(1)):
            fail(view, f"no {check} arc on scan_en")

if "p2pr.spef" in present:
    design_line = None
    nets = False
    with open(os.path.join(folder, "p2pr.spef"), errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design_line = line.split()[1].strip('"')
            if line.startswith("*D_NET "):
                nets = True
                break
    if design_line != design:
        fail("p2pr.spef", f"design {design_line}, not {design}")
    if not nets:
        fail("p2pr.spef", "no net parasitics")

# times in ps, the kit's unit
for mode, period in (("func", 1250), ("shift", 10000)):
    view = f"p2pr_{mode}.sdc"
    if view not in present:
        continue
    text = read(view)
    clock = re.search(r"^create_clock -name core_clk -period ([\d.]+) \[get_ports \{?clk\}?\]", text, re.M)
    if not clock:
        fail(view, "no core_clk on clk")
    elif abs(float(clock.group(1)) - period) > 1e-3:
        fail(view, f"core_clk period {float(clock.group(1)):g} ps, not the {mode} mode's {period}")
    held = re.findall(r"^set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]", text, re.M)
    if mode == "func" and held != ["0"]:
        fail(view, "scan_en not held at 0")
    if mode == "shift":
        if held:
            fail(view, f"scan_en held at {held[0]}")
        budget = [float(value) for value in re.findall(
            r"^set_input_delay ([\d.]+) .*-max .*\[get_ports \{?scan_en\}?\]\s*$", text, re.M)]
        if not budget:
            fail(view, "no input delay on scan_en")
        elif abs(budget[0] - 0.4 * period) > 1e-3:
            fail(view, f"scan_en input delay {budget[0]:g} ps, not 40% of the period")
    if not re.search(r"^set_propagated_clock \[get_clocks \{?core_clk\}?\]", text, re.M):
        fail(view, "core_clk not propagated")

if "p2pr.gds" in present:
    # a HEADER record first, and a structure named after the design
    name = design.encode()
    record = (len(name) + len(name) % 2 + 4).to_bytes(2, "big") + b"\x06\x06" + name + b"\x00" * (len(name) % 2)
    with open(os.path.join(folder, "p2pr.gds"), "rb") as handle:
        head = handle.read(4)
        handle.seek(0)
        found = False
        tail = b""
        while not found:
            chunk = handle.read(1 << 24)
            if not chunk:
                break
            found = record in tail + chunk
            tail = chunk[-len(record):]
    if head != b"\x00\x06\x00\x02":
        fail("p2pr.gds", "no GDSII header")
    elif not found:
        fail("p2pr.gds", f"no structure {design}")

for line in failures:
    print(line)
if failures:
    print(f"views: {len(failures)} failures in {folder}")
    sys.exit(1)
print(f"views: all {len(views)} views in {folder}, with the {len(ports)} ports of {design}")
