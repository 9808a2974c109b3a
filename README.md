# XENG

XENG is the sparse-baseline cross-correlator of one sub-band of the array's correlator ASIC, built in IHP SG13G2.
Each fill brings 64 complex samples from each of 32 stations on a 128-bit AXI4-Stream, and the block correlates a programmed list of up to 256 station pairs, giving one 24-bit complex visibility per baseline and fill on a 64-bit AXI4-Stream.
It is one flat level, `xeng`, of about 33,000 standard cells and nine kit SRAMs: eight two-port 256x32 channel-buffer banks and one single-port 256x16 baseline list.

![placed layout](runs/place_7p58.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 132 MHz (7.58 ns) | placed WNS -4.698 ns, slow corner, ideal clocks (estimate) | runs/first_placement.rst |
| core clock after the ECO | 137.5 MHz (7.27 ns) | placed WNS -4.999 ns (estimate) | runs/first_placement.rst |
| fill time, balanced list | at most 2,360 cycles | 2,167 to 2,241 in the cycle model at N = 12 to 24 (model result); bench not yet passing | runs/cycle_model.rst |
| standard cells | about 33,000 | 84,147 at N = 16 (buffers and ties aside) | runs/first_synthesis.rst |
| starting utilization | 50% | 50%, core 2391.36 x 1708.56 um | runs/first_placement.rst |
| outline | 1.4:1, long side east-west | 1.4:1 | runs/first_placement.rst |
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

runs the model's tests, the structural check of the handshake and list clears (on the RTL and on a bad copy that it must reject), `signoff run signoff/xeng.toml --only lock,design`, the flow from synthesis through global placement with its checks and the floorplan check, and `signoff run --early` on the placed database.
The bench is not yet in the test command, because it does not yet pass on the RTL (see below).
CI runs the same command through `.ci/run`.

## Open items

The design is not signed off and has not been routed.
Open items stand in `signoff/pending`, and the main ones are these.

- The testbench (`tb/xeng_tb.sv`) has not yet been run to a pass on the RTL. Its Verilator build grew past 39 GB and was stopped, so the bench must be restructured before `--only bench`, coverage and mutants can run.
- The first synthesis at N = 16 gives 84,147 cells against about 33,000, so the pairing buffer, queues and lanes must shrink before N is chosen.
- Placed timing misses by 4.7 ns. The worst paths are in the RTL (pairing-buffer write decode, lane accumulate with slot select, generator to queue insert), listed in runs/first_placement.rst.
- The resolver still takes two reads a queue and cycle, while the specification now allows three, because the cycle model shows that two miss 2,360 cycles at every N.
- Every review finding in doc/design_review.rst is still open.
