# XENG

XENG is the sparse-baseline cross-correlator of one sub-band of the array's correlator ASIC, built in IHP SG13G2.
Each fill brings 64 complex samples from each of 32 stations on a 128-bit AXI4-Stream, and the block correlates a programmed list of up to 256 station pairs, giving one 24-bit complex visibility per baseline and fill on a 64-bit AXI4-Stream.
It is one flat level, `xeng`, planned at about 33,000 standard cells, with nine kit SRAMs: eight two-port 256x32 channel-buffer banks and one single-port 256x16 baseline list.
At 12 baselines in flight it synthesizes to 64,591 cells (see Open items).

![placed layout](runs/place_7p58.png)

## Targets and results

Timing before the clock tree is with ideal clocks and placement parasitics, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 132 MHz (7.58 ns), placed WNS no worse than -0.38 ns | placed WNS -0.017 ns, TNS -0.078 ns, slow corner (estimate) | runs/placement_n12.rst |
| core clock after the ECO | 137.5 MHz (7.27 ns) | placed WNS -0.317 ns, TNS -17.9 ns (estimate) | runs/placement_n12.rst |
| fill time, balanced list | at most 2,360 cycles | 2,269 cycles, bench `workload` at N = 12 | doc/testbench.rst |
| standard cells | about 33,000 | 64,591 at N = 12 (buffers and ties aside) | runs/synthesis_n12.rst |
| starting utilization | 50% | 50%, core 2304.00 x 1648.08 um | runs/synthesis_n12.rst |
| outline | 1.4:1, long side east-west | 1.4:1 | runs/synthesis_n12.rst |
| clock insertion delay, skew | 2.7 ns, 0.6 ns | not yet built | |
| static IR drop | 3% per rail | not yet built | |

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

runs the model's tests, the structural check of the handshake and list clears (on the RTL and on a bad copy that it must reject), `signoff run signoff/xeng.toml --only lock,design,bench,mutants`, the flow from synthesis through global placement and scan stitching with its checks and the floorplan and scan-chain check, and `signoff run --early` on the placed database.
CI runs the same command through `.ci/run`.
`make place` continues through detailed placement with timing reports, and `make route` and `make gds` through the clock tree, routing and the GDS.

## Open items

The design is not signed off, and its routing is not finished.
Open items stand in `signoff/pending`, and the main ones are these.

- The design has 64,591 cells at N = 12 against the specification's about 33,000. The pairing buffer (48 entries of two words, each half written from any of eight banks), the 32 multipliers and the bank queues take most of them, and N = 8 would miss the fill time (runs/synthesis_n12.rst). The locked limit of 66,000 cells allows 99,000, which we take to misstate the specification (`limits-cells`).
- The mutant check catches 25 of 30 mutants over all modules against a bar of 26. The survivors are argued in doc/testbench.rst.
- At 7.27 ns the placed design misses by 0.317 ns in the resolver's write stage and the accept loop, which the ECO may not be able to recover by sizing.
- The first clock tree misses the insertion limit (core flops up to 3.31 ns against 2.7 ns) and the skew limit, and the `axil_clk` tree is not balanced to `core_clk` (runs/route_n12.rst).
- Global routing leaves 6,890 overflow at the SRAM pin edges, and the first detailed route stalled at 8,658 violations, most of them Metal4 shorts against the supply at the lower pair of banks. No GDS has been written and the full sign-off has not run.
- R8, R12 and R13 of the review table are open until gate-level simulation and the routed sign-off run.
