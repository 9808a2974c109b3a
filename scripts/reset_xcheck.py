#!/usr/bin/env python3
import json
import os
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_run  # noqa: E402

rtl_dir = os.environ.get("RTL_DIR", "rtl")
work = os.environ.get("XCHECK_WORK", "build/checks/reset_xcheck")
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
here = os.path.dirname(os.path.abspath(__file__))


fail = check_run.failer("reset_xcheck", "RESET XCHECK FAIL")


def run(command, seconds, log):
    return check_run.run(command, seconds, log, fail)


# SOURCES
# The RTL list comes from design.json. RTL_DIR points it at a patched copy.
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
design = json.load(open("design.json"))
sources = [os.path.join(rtl_dir, os.path.relpath(path, "rtl")) for path in design["files"]]
models = [
    f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
for path in sources + models:
    if not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(work, exist_ok=True)
start = time.time()

# SIMULATION
compiled = os.path.join(work, "xcheck.vvp")
run(["iverilog", "-g2012", "-o", compiled, "-s", "reset_xcheck_tb",
     os.path.join(here, "reset_xcheck_tb.sv")] + sources + models, 120, os.path.join(work, "iverilog.log"))
log = run(["vvp", "-n", compiled], 300, os.path.join(work, "vvp.log"))

# RESULT
lines = [line for line in log.splitlines() if line.startswith(("XCHECK", "write", "read"))]
print("\n".join(lines))
passed = any(line.startswith("XCHECK PASS") for line in lines)
if not passed or any(line.startswith("XCHECK FAIL") for line in lines):
    print(f"RTL {rtl_dir}, {time.time() - start:.0f} s")
    print("RESET XCHECK FAIL")
    sys.exit(1)
print(f"RTL {rtl_dir}, {time.time() - start:.0f} s")
print("RESET XCHECK PASS")
