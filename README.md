# XENG

XENG is the sparse-baseline cross-correlator of one sub-band of the array's correlator ASIC, built in IHP SG13G2.
Each fill brings 64 complex samples from each of 32 stations on a 128-bit AXI4-Stream, and the block correlates a programmed list of up to 256 station pairs, giving one 24-bit complex visibility per baseline and fill on a 64-bit AXI4-Stream.
It is one flat level, `xeng`, of about 33,000 standard cells and nine kit SRAMs: eight two-port 256x32 channel-buffer banks and one single-port 256x16 baseline list.

![placed layout](runs/layout_placed.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 132 MHz (7.58 ns) | not yet routed | |
| core clock after the ECO | 137.5 MHz (7.27 ns) | not yet started | |
| fill time, balanced list | at most 2,360 cycles | see below | |
| standard cells | about 33,000 | see runs/ | |
| starting utilization | 50% | see runs/ | |
| outline | 1.4:1, long side east-west | see runs/ | |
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

runs the model's tests, `signoff run signoff/xeng.toml --only lock,design,bench`, the flow from synthesis through global placement with its checks, `signoff run --early` on the placed database and the floorplan check.
CI runs the same command through `.ci/run`.

## Open items

Open items stand in `signoff/pending`.
