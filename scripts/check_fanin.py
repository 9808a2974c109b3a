#!/usr/bin/env python3
"""Fan-in check of the handshake, request and list flops on the flattened RTL netlist.

No asynchronously cleared flop and no reset port may reach the data, enable or clear inputs of
these flops through logic alone. A reset may reach them only through a flop that samples it at a
clock edge, which is what the clear synchronizers do. The trace is made in the functional mode,
so a mux selected by scan_mode is followed on its scan_mode = 0 input only.
"""

import argparse
import json
import re
import sys

ASYNC = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr"}
SYNC = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch"}
RESET_PORTS = {"core_rst_n", "axil_rst_n"}
MODE_PORT = "scan_mode"

PROTECTED = [
    r"u_axil\.request_toggle",
    r"u_axil\.ack_copy",
    r"u_axil\.request_write",
    r"u_axil\.request_address",
    r"u_axil\.request_data",
    r"u_regs\.request_copy",
    r"u_regs\.ack_toggle",
    r"u_regs\.ack_error",
    r"u_regs\.ack_data",
    r"u_regs\.list_busy",
    r"u_regs\.list_request",
    r"u_regs\.list_write",
    r"u_regs\.list_index",
    r"u_regs\.list_write_data",
    r"u_list\..*",
]


class NetlistError(Exception):
    pass


def cell_signal(name, cell):
    if name.startswith("$driver$"):
        return name[len("$driver$"):]
    if cell["type"] in ("$memwr_v2", "$memrd_v2"):
        return cell["parameters"]["MEMID"].lstrip("\\")
    return name


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    top = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        raise NetlistError(f"expected one top module, found {top}")
    return design["modules"][top[0]]


def trace(module, protected_patterns):
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)
    port_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_bits[bit] = name
    mode_bits = {bit for bit, name in port_bits.items() if name == MODE_PORT}

    patterns = [re.compile(pattern + r"$") for pattern in protected_patterns]
    protected = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in SYNC or kind in ASYNC or kind == "$memwr_v2":
            if any(p.match(cell_signal(name, cell)) for p in patterns):
                protected.append(name)
    if not protected:
        raise NetlistError("no protected flop found")

    violations = []
    for target in sorted(protected):
        cell = cells[target]
        if cell["type"] in ASYNC:
            violations.append((cell_signal(target, cell), "asynchronous clear on the flop itself"))
        start = []
        for port, bits in cell["connections"].items():
            if port in ("CLK", "Q", "RD_DATA") or cell["port_directions"].get(port) == "output":
                continue
            start.extend(bit for bit in bits if isinstance(bit, int))
        seen = set()
        stack = list(start)
        sources = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in port_bits:
                if bit in mode_bits:
                    raise NetlistError(f"{MODE_PORT} reaches {cell_signal(target, cell)} other than as a mux select")
                if port_bits[bit] in RESET_PORTS:
                    sources.add(("port", port_bits[bit]))
                continue
            if bit not in driver:
                continue
            name, _ = driver[bit]
            source = cells[name]
            kind = source["type"]
            if kind in ASYNC:
                sources.add(("async", cell_signal(name, source)))
                continue
            if kind in SYNC:
                continue
            if kind == "$memrd_v2":
                for port in ("ADDR", "EN", "ARST", "SRST"):
                    stack.extend(b for b in source["connections"].get(port, []) if isinstance(b, int))
                continue
            if not kind.startswith("$"):
                continue
            if kind in ("$mux", "$pmux") and any(b in mode_bits for b in source["connections"]["S"]):
                if kind != "$mux":
                    raise NetlistError(f"{MODE_PORT} selects a {kind}")
                stack.extend(b for b in source["connections"]["A"] if isinstance(b, int))
                continue
            for port, direction in source["port_directions"].items():
                if direction == "input":
                    stack.extend(b for b in source["connections"][port] if isinstance(b, int))
        for kind, name in sorted(sources):
            what = "reset port" if kind == "port" else "asynchronously cleared flop"
            violations.append((cell_signal(target, cell), f"{what} {name}"))
    return protected, violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of the flattened design after proc")
    arguments = parser.parse_args()
    try:
        module = load(arguments.netlist)
        protected, violations = trace(module, PROTECTED)
    except (OSError, KeyError, ValueError, NetlistError) as error:
        print(f"CHECK ERROR fanin: {error}")
        return 2
    for target, reason in sorted(set(violations)):
        print(f"FANIN {target} <- {reason}")
    if violations:
        print(f"CHECK FAIL fanin: {len(set(violations))} paths into {len(protected)} protected flops")
        return 1
    print(f"CHECK PASS fanin: {len(protected)} protected flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
