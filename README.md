# XENG

XENG is the sparse-baseline cross-correlator of one sub-band of the array's correlator ASIC, built in IHP SG13G2.
Each fill brings 64 complex samples from each of 32 stations on a 128-bit AXI4-Stream, and the block correlates a programmed list of up to 256 station pairs, giving one 24-bit complex visibility per baseline and fill on a 64-bit AXI4-Stream.
It is one flat level, `xeng`, planned at about 33,000 standard cells, with nine kit SRAMs: eight two-port 256x32 channel-buffer banks and one single-port 256x16 baseline list.
At 12 baselines in flight it synthesizes to 65,225 cells (see Open items).

![routed layout](runs/route_second_pass.png)

## Targets and results

Figures before extraction are estimates: placement and the tree stage use placement parasitics, global routing its own. The routed figures come from the sign-off run on the database that commit 8f62f64 builds (runs/second_full_pass.rst); the RTL is that of c31a817.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 132 MHz (7.58 ns) | after the clock tree WNS -0.086 ns (estimate); routed and extracted: setup WNS -0.303 ns at the slow corner, 40 endpoints; hold -0.231 ns fast, -0.140 ns typical, -0.076 ns slow | runs/second_full_pass.rst |
| core clock after the ECO | 137.5 MHz (7.27 ns) | placed WNS -0.335 ns, TNS -11.1 ns (estimate, 80 um channels) | runs/channels.rst |
| fill time, balanced list | at most 2,360 cycles | 2,269 cycles, bench `workload` at N = 12 (RTL) | doc/testbench.rst |
| standard cells | about 33,000 | 65,225 at N = 12 (buffers and ties aside) | runs/first_full_pass.rst |
| starting utilization | 50% | 50.00%, core 2312.16 x 1651.86 um | runs/second_full_pass.rst |
| die outline | 1.4:1, long side east-west | 2332.32 x 1674.54 um, 3,905,563 um2 | runs/second_full_pass.rst |
| clock insertion delay | at most 2.7 ns, slow corner, every sink | 2.089 to 3.039 ns over 9,729 core_clk sinks with the 17 SRAM clock pins (extracted) | runs/second_full_pass.rst |
| clock skew | at most 0.6 ns | 0.951 ns (core_clk, extracted); axil_clk 0.041 ns, balanced to core_clk | runs/second_full_pass.rst |
| line and branch coverage | 90% | 100% of lines, 99.3% of branches | sign-off coverage check |
| routing | clean | 430 violations in the sign-off's routing check and 36 shorts, all over banks 0 and 4; 1 LVS short, 1 DRC marker | runs/second_full_pass.rst |
| static IR drop | 3% per rail | 0.095% VDD, 0.075% VSS | runs/second_full_pass.rst |

## RTL freeze

The RTL is frozen at commit c31a817; `rtl/` has not changed since.
A later RTL change needs a reason from a report, a review or a failing test, and its commit message names it.
The die outline above is what that netlist and the 50% starting utilization give (flow/floorplan.tcl), and is the outline to lock as a goal: die_area_um2 = 3,905,563, width 2332.32 um, height 1674.54 um.

## Documents

- `doc/specification.rst`: the specification, with the pipeline, sizes, clocking, floorplan and power grid.
- `doc/interface.rst`: ports, registers, and what happens where requests meet.
- `doc/units.rst`: the signals between units.
- `doc/design_review.rst`: the review table.
- `doc/testbench.rst`: the bench and its runs.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The flow needs the tools installed on the build machine: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform ($FLOW_HOME), the IHP SG13G2 PDK ($PDK_ROOT), Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
Sign-off is the installed command `signoff`, configured in `signoff/xeng.toml`; the project needs it and does not carry it.

## Test

```
make test
```

runs the model's tests, the structural check of the handshake and list clears (on the RTL and on a bad copy that it must reject), the four-state reset check, `signoff run signoff/xeng.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through global placement and scan stitching with the floorplan and scan-chain check, `signoff run --early` on the placed database and the scan shift simulation of the stitched chains.
CI runs the same command through `.ci/run`.

`make place` continues through detailed placement with timing reports, `make route` and `make gds` through the clock tree, routing and the GDS.
`make signoff` rebuilds everything from a clean checkout to the GDS, runs `signoff run signoff/xeng.toml` whole (both modes, `func` and `shift`, at the slow, typical and fast corners) and then the project's own checks on the final database: the floorplan and scan-chain check, the four-state reset check, the scan shift simulation through all eight chains, and the clock insertion and skew check (`make check-clock-tree`). Each own check is also run on a bad input that it must reject (runs/own_checks.rst). Its exit status is the sign-off verdict's.

## Open items

The design is not signed off. Every miss of the sign-off run stands in `signoff/pending` with its figure and cause, and the main ones are these.

- Global routing leaves 27 nets over the lower banks 0 and 4, and the detailed router turns them into 430 violations, mostly Metal4 shorts against the banks' supply stripes, with 36 shorts in the routing check, 1 LVS short and 1 DRC marker. Their drivers stand below the banks because global placement runs before the mouth buffers are inserted, and hold buffers that the repair put over a bank were moved into the channel above it (runs/channels.rst).
- Routed setup misses by 0.303 ns at 40 endpoints and hold by up to 0.231 ns at the fast corner; 1,125 pins break the 1 ns slew limit at the slow corner. Nothing has been repaired on the routed database yet.
- The clock tree misses insertion (3.039 ns) and skew (0.951 ns).
- The design has 65,225 cells at N = 12 against the specification's about 33,000 (runs/synthesis_n12.rst). The locked limit of 66,000 cells allows 99,000, which we take to misstate the specification (`limits-cells`).
- The mutant check catches 25 of 30 mutants over all modules against a bar of 26. The survivors are argued in doc/testbench.rst.
- The channels are 150 um tall rather than the plan's 80 um, taken from the band below the banks (runs/channels.rst). The kit's extra DRC rules are left out of the sign-off's decks, as a release run leaves them out above 10,000 cells.
