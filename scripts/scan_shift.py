#!/usr/bin/env python3
import os
import random
import re
import shutil
import sys
import time
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_run  # noqa: E402

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["axil_clk"]
EXTRA_CYCLES = 256
Q_DELAY_NS = 0.1

database = os.environ.get("SCAN_DB", "build/flow/route.odb")
work = os.environ.get("SCAN_WORK", "build/checks/scan")
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
cell_models = [
    f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
]
macro_models = [
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
]
here = os.path.dirname(os.path.abspath(__file__))


fail = check_run.failer("scan_shift", "SCAN SHIFT FAIL")


def run(command, seconds, log):
    return check_run.run(command, seconds, log, fail)


# TOOLS AND INPUTS
for tool in ("openroad", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
for path in [database] + cell_models + macro_models:
    if not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(work, exist_ok=True)
start = time.time()

# NETLIST
netlist_file = os.path.join(work, "netlist.v")
os.environ["SCAN_NETLIST"] = netlist_file
run(["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(here, "scan_shift.tcl")],
    120, os.path.join(work, "netlist.log"))

# PIN DIRECTIONS
outputs_of = {}
for path in cell_models + macro_models:
    text = open(path).read()
    for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        outputs_of[name] = set()
        for declaration in re.findall(r"\boutput\b([^;]*);", body):
            declaration = re.sub(r"\[[^]]*\]|\breg\b|\bwire\b", " ", declaration)
            outputs_of[name].update(word.strip() for word in declaration.split(",") if word.strip())


# PARSE
def net_list(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        connection = connection[1:-1]
    return [part.strip() for part in connection.split(",") if part.strip()]


header = []
assigns = []
instances = []
statements = open(netlist_file).read().split(";")
for statement in statements:
    text = statement.strip()
    if not text or text == "endmodule":
        continue
    keyword = text.split(None, 1)[0]
    if keyword in ("module", "input", "output", "wire"):
        header.append(text + " ;")
        continue
    if keyword == "assign":
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", text, re.S)
        if not match:
            fail(f"unparsed line in {netlist_file}: {text[:80]}")
        assigns.append((match.group(1).strip(), match.group(2).strip()))
        continue
    match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", text, re.S)
    if not match:
        fail(f"unparsed line in {netlist_file}: {text[:80]}")
    cell, name, connections = match.group(1), match.group(2).strip(), match.group(3)
    if cell not in outputs_of:
        fail(f"no model for cell {cell} ({name})")
    pins = {pin: net_list(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
    instances.append((cell, name, pins))

# DRIVERS
driver = {}
for index, (cell, name, pins) in enumerate(instances):
    for pin in outputs_of[cell]:
        for net in pins.get(pin, []):
            driver[net] = ("cell", index, pin)
for target, source in assigns:
    driver[target] = ("assign", source, None)

scan_flops = [index for index, (cell, _, pins) in enumerate(instances) if "SCD" in pins and "Q" in pins]


def single(index, pin):
    nets = instances[index][2].get(pin, [])
    return nets[0] if nets else None


def clock_source(net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net not in driver:
            return net
        kind, item, _ = driver[net]
        if kind == "assign":
            net = item
            continue
        cell = instances[item][0]
        if cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_slgcp_")):
            net = single(item, "A" if "A" in instances[item][2] else "CLK")
        else:
            return f"{cell} {instances[item][1]}"
    return "a loop"


# CHAINS IN THE NETLIST
# Each chain is followed back from scan_out[k] through buffers, inverters and SCD pins.
chains = []
on_chain = set()
for chain in range(CHAINS):
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    problem = None
    seen = set()
    while True:
        if net in seen:
            problem = f"loop at {net}"
            break
        seen.add(net)
        if net == f"scan_in[{chain}]":
            break
        if net not in driver:
            problem = f"{net} has no driver"
            break
        kind, item, pin = driver[net]
        if kind == "assign":
            net = item
            continue
        cell, name, pins = instances[item]
        if item in scan_flops and pin == "Q":
            flops.append(item)
            net = single(item, "SCD")
        elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = single(item, "A")
        elif cell.startswith("sg13g2_inv_"):
            inversions += 1
            net = single(item, "A")
        else:
            problem = f"passes through {cell} {name}"
            break
        if net is None:
            problem = f"{name} has an open input"
            break
    flops.reverse()
    clocks = sorted({clock_source(single(index, "CLK")) for index in flops})
    chains.append({"flops": flops, "parity": inversions % 2, "problem": problem, "clocks": clocks})
    on_chain.update(flops)

missing = [instances[index][1] for index in scan_flops if index not in on_chain]
repeated = sum(len(entry["flops"]) for entry in chains) - len(on_chain)

# SHIFT CONE
# Only what can reach a scan_out in shift mode is simulated. D of a scan flop and GATE of a
# clock gate are left open, so they read as X: scan_en must make them irrelevant, and any
# cell that still depends on them passes the X on to scan_out.
cut_pins = {"D", "GATE"}
keep = set()
queue = deque(f"scan_out[{chain}]" for chain in range(CHAINS))
visited = set()
while queue:
    net = queue.popleft()
    if net in visited or net not in driver:
        continue
    visited.add(net)
    kind, item, _ = driver[net]
    if kind == "assign":
        queue.append(item)
        continue
    cell, name, pins = instances[item]
    if cell.startswith("RM_IHPSG13"):
        continue
    keep.add(item)
    for pin, nets in pins.items():
        if pin in outputs_of[cell] or ("SCE" in pins and pin in cut_pins):
            continue
        queue.extend(nets)

# SIMULATION NETLIST
# The kit's models have no delays, and behind a clock tree Icarus can then pass a bit through
# two flops on one edge. Every kept flop gets a small Q delay to avoid that race.
shift_netlist = os.path.join(work, "shift_netlist.v")
with open(shift_netlist, "w") as handle:
    handle.write("`timescale 1ns/10ps\n")
    handle.write("\n".join(header) + "\n")
    for target, source in assigns:
        handle.write(f"assign {target} = {source} ;\n")
    for index in sorted(keep):
        cell, name, pins = instances[index]
        connections = []
        for pin, nets in pins.items():
            if "SCE" in pins and pin in cut_pins:
                continue
            if index in scan_flops and pin == "Q":
                delayed = f"shift_q_{index}"
                handle.write(f"wire {delayed};\nassign #{Q_DELAY_NS} {nets[0]} = {delayed};\n")
                nets = [delayed]
            text = nets[0] if len(nets) == 1 else "{" + ", ".join(nets) + "}"
            connections.append(f".{pin}({text} )")
        handle.write(f"{cell} {name} ({', '.join(connections)});\n")
    handle.write("endmodule\n")

# PATTERN
lengths = [len(entry["flops"]) for entry in chains]
cycles = max(lengths) + EXTRA_CYCLES
generator = random.Random(2024)
pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
pattern_file = os.path.join(work, "pattern.txt")
with open(pattern_file, "w") as handle:
    for bits in pattern:
        handle.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")

# SIMULATION
compiled = os.path.join(work, "shift.vvp")
run(["iverilog", "-o", compiled, "-s", "scan_shift_tb", os.path.join(here, "scan_shift_tb.v"),
     shift_netlist] + cell_models, 120, os.path.join(work, "iverilog.log"))
log = run(["vvp", "-n", compiled, f"+cycles={cycles}", f"+patterns={pattern_file}"],
          300, os.path.join(work, "vvp.log"))
if "SHIFT DONE" not in log:
    fail("the simulation did not finish")
samples = {}
for line in log.splitlines():
    match = re.match(r"OUT (\d+) ([01xz]{8})$", line)
    if match:
        samples[int(match.group(1))] = match.group(2)[::-1]
if len(samples) != cycles + 1:
    fail(f"{len(samples)} samples read of {cycles + 1}")

# RESULTS
# The flops start at X, so the first known bit at scan_out[k] gives the measured length.
failures = 0
for chain, entry in enumerate(chains):
    netlist_length = len(entry["flops"])
    column = [samples[cycle][chain] for cycle in range(cycles + 1)]
    known = [cycle for cycle, bit in enumerate(column) if bit in "01"]
    measured = known[0] if known else None
    problems = []
    if entry["problem"]:
        problems.append(f"netlist trace stops: {entry['problem']}")
    if entry["clocks"] != [CHAIN_CLOCKS[chain]]:
        problems.append(f"clocked from {', '.join(entry['clocks']) or 'nothing'}, not {CHAIN_CLOCKS[chain]}")
    if measured is None:
        problems.append(f"scan_out[{chain}] never leaves X")
    else:
        if measured != netlist_length:
            problems.append(f"measured length {measured} against {netlist_length} in the netlist")
        for cycle in range(measured, cycles + 1):
            bit = column[cycle]
            if bit not in "01":
                problems.append(f"{bit} at scan_out[{chain}] in cycle {cycle}, after the flush")
                break
            expected = pattern[cycle - measured][chain] ^ entry["parity"]
            if int(bit) != expected:
                problems.append(f"scan_out[{chain}] is {bit} in cycle {cycle}, expected {expected}")
                break
    shown = measured if measured is not None else "unknown"
    verdict = "PASS" if not problems else "FAIL: " + "; ".join(problems)
    clocks = " ".join(entry["clocks"]) or "none"
    print(f"chain {chain}: length {shown} (netlist {netlist_length}), clock {clocks}, {verdict}")
    failures += bool(problems)

if missing or repeated:
    print(f"scan flops on no chain: {len(missing)} ({', '.join(missing[:3])}), on two chains: {repeated}")
    failures += 1
print(f"{len(scan_flops)} scan flops, {len(keep)} cells simulated, {cycles} cycles, "
      f"{time.time() - start:.0f} s, database {database}")
print("SCAN SHIFT PASS" if failures == 0 else "SCAN SHIFT FAIL")
sys.exit(1 if failures else 0)
