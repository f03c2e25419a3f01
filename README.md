# Trevally-BLR

Trevally-BLR is a mini-LED backlight field reconstructor for a 1920x1080, 60 Hz monitor with a 64 x 30 zone backlight, on IHP SG13G2 at 100 MHz.
In each vertical blank it takes the 1,920 zone levels from the dimming controller, spreads them into a 16-bit light field with a horizontal, a vertical and a regional residual filter pass on an eight-lane MAC array, and streams every pixel's backlight luminance to the timing controller, two 10-bit pixels a cycle.
The block `blr_core` holds all logic and ten SRAMs; the chip `blr_chip` adds the QFN-64 pad ring.

![blr_core routed](runs/blr_core_final.png)

`blr_core` routed (run final 1, before the electrical ECO): zone banks west, partial-sum banks east, tap memory north, field buffer south, lanes between the stacks, interpolators and output registers beside and under the field buffer.

**Status: not signed off.** `blr_core` is routed and passes 28 of the sign-off command's checks, among them timing in both modes at all corners, DRC, LVS, IR drop, equivalence, gate-level simulation, coverage and mutants; after two passes of the scripted electrical ECO its verdict is SIGNOFF OPEN, with 5 pins over the 1.0 ns slew limit at slow (worst 1.17 ns) standing in `signoff/pending`. `blr_chip` has a sealed and filled GDS around the routed block and its verdict is SIGNOFF OPEN with 26 checks passed, LVS, IR drop and output timing among them; its density rules (no fill inside the block yet), antenna check, level check and port layer check are open. Every open item, with its figure and cause, is in `signoff/pending`. The port layer row starts with `tool:`: the sign-off command counts the chip's ports, which are the kit's TopMetal2 bond pads, as signal wiring above Metal5, so the per-layer signal wire length of the same run (0 um on TopMetal1 and TopMetal2) stands in for that item. The RTL is frozen.

## Targets

Sign-off figures come from `signoff run signoff/blr_core.toml` on the routed block after the electrical ECO (run electrical ECO, 2 passes) (one session per mode and corner, extracted parasitics, 5% derates).

| target | requirement | measured | run |
| --- | --- | --- | --- |
| core clock | 100 MHz, slow corner 1.08 V 125 C, 0.3 ns uncertainty, 5% OCV | setup +0.34 ns at slow, worst over both modes | electrical ECO, sign-off |
| hold | fast corner, 50 ps uncertainty | +0.037 ns at fast | electrical ECO, sign-off |
| field latency | at most 46,500 cycles from the first level | 31,555 cycles (upper bound by polling; the chip's own count reads 31,118) | bench `test=workload` |
| line latency | at most 9 cycles | 7 cycles on every checked line | bench `test=workload`, `test=lines` |
| clock insertion delay | at most 3.5 ns from the clock pad (2.8 ns in the block) | 2.80 ns at slow and 1.23 ns at fast from the chip's `tcon_clk` pad, flat on both final netlists and parasitics; block tree 2.04 ns at slow before the electrical ECO | `make check-insertion-chip`, final 1 |
| utilization | die sized for 53% at RTL freeze | 52.9% at sizing (placed cells), 56.6% routed | floorplan 1, final 1 |
| static IR drop | at most 3% per rail (1% chip, 2% block) | block 0.04% at 20.9 mW; chip 0.11% | final 1, chip sign-off |
| package | QFN-64: 42 signal, 8 core supply, 14 I/O supply pads | 64 pads: 19 inputs, 23 outputs, 4 VDD, 4 VSS, 7 IOVDD, 7 IOVSS | chip gds |
| size | about 31,000 cells, lanes 6 to 10 | 30,628 cells at synthesis with 8 lanes, 36,195 placed | synth 1, final 1 |
| layout rules | IHP deck, no waiver | block DRC and LVS pass; chip LVS passes, chip DRC fails only the density rules | final 1, chip gds, sign-off |
| port timing at the pads | line and frame start 4.5 ns in, luminance 4.0 ns out, zone 10 ns in, SPI 20 ns in and out | every functional budget met at slow and fast in flat timing; luminance data trails `lum_clk` by at least 0.59 ns; one shift-mode path to the `lum_clk` pad misses by 0.13 ns | `make flat-timing` |

Figures that rest on the SRAMs' Liberty views are estimates of the kit's models, which the project has not characterized.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and simulation models of the two kit cells that the RTL instantiates |
| `model/` | the bit-exact reference model and the generator of the testbench cases |
| `tests/cases/` | generated testbench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration by level, the locked limits and the pending list |
| `doc/` | plan (specification), interface, floorplan, design review |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model's checks, the sign-off command's function checks on both levels (lock, design, bench, and mutants on `blr_core`), the `blr_core` flow through global placement with the placement and floorplan checks, and the early constraint runs of both levels.

| target | does |
| --- | --- |
| `make model-test`, `make cases` | model checks, regenerate `tests/cases/` |
| `make function-core`, `make function-chip` | `signoff run --only` the function checks |
| `make flow-synth`, `make flow-place`, `make ci-place` | the block flow to synthesis, to detailed placement, through global placement with checks |
| `make early-core`, `make early-chip` | `signoff run --early` on the placed block and on the chip netlist |

Tools needed: the `signoff` command (1.6d), OpenROAD-flow-scripts with the ihp-sg13g2 platform and OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11, and the IHP SG13G2 PDK in `$PDK_ROOT`.
Only a SIGNOFF PASS from `signoff` counts as signed off.

## Documents

The documents in `doc/` are reStructuredText engineering notes:

- Trevally-BLR design plan: the specification, with arithmetic, timeline, resets, clocks and unit interfaces
- Trevally-BLR interface specification: ports, protocols, registers and the outcome where requests meet
- blr_core floorplan and placement: floorplan, pins, power grid, utilization and scan of the block
- Trevally-BLR design review: review findings and the test or run that covers each
