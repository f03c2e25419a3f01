# Trevally-BLR

Trevally-BLR is a mini-LED backlight field reconstructor for a 1920x1080, 60 Hz monitor with a 64 x 30 zone backlight, on IHP SG13G2 at 100 MHz.
In each vertical blank it takes the 1,920 zone levels from the dimming controller, spreads them into a 16-bit light field with a horizontal, a vertical and a regional residual filter pass on an eight-lane MAC array, and streams every pixel's backlight luminance to the timing controller, two 10-bit pixels a cycle.
The block `blr_core` holds all logic and ten SRAMs; the chip `blr_chip` adds the QFN-64 pad ring.

![blr_core routed](runs/blr_core_final.png)

`blr_core` routed (slew trim ECO, the adopted block): zone banks west, partial-sum banks east, tap memory north, field buffer south, lanes between the stacks, interpolators and output registers beside and under the field buffer.

**Status: `blr_core` signed off, `blr_chip` not signed off.** The whole sign-off run of `blr_core` gives SIGNOFF PASS with 29 checks passed, among them timing in both modes at all corners, slew, capacitance and fanout, DRC, LVS, antennas, IR drop, equivalence, gate-level simulation, coverage and mutants, and its figures are recorded in `runs/signoff.csv`. `blr_chip` has a sealed and filled GDS around that block, and its verdict is SIGNOFF OPEN: 29 checks pass, among them DRC with every density rule, LVS, antennas, IR drop, timing and the level check. The one open item, in `signoff/pending`, starts with `tool:`: the sign-off command counts the chip's ports, which are the kit's TopMetal2 bond pads, as signal wiring above Metal5. `make check-layers` stands in for it: none of the 42 signal nets of the chip is wired above Metal5, and every port pin above Metal5 lies on a bond pad. The same sign-off run reports 0 um of signal wire on TopMetal1 and TopMetal2. A stricter copy of the kit's antenna deck, run on the chip GDS as a probe, found one net over its limit on the earlier block and none on the adopted one, whose port diodes sit at the pins (record blr_chip_antenna_1). `make signoff` has rebuilt both levels from a clean checkout of an earlier commit in 2 hours 18 minutes, with the same verdicts as the block then adopted, and rebuilt `blr_core` with the slew trim ECO from a later one in 2 hours 23 minutes to a block that passes every check but the record, which that commit did not have yet (record release_1). The RTL is frozen.

## Targets

Sign-off figures come from the whole `signoff run` of each level on the adopted block (run sign-off 4), with extracted parasitics, one session per mode and corner, and 5% derates.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| core clock | 100 MHz, slow corner 1.08 V 125 C, 0.3 ns uncertainty, 5% OCV | setup +0.847 ns at slow, worst over both modes | `blr_core` sign-off 4 |
| hold | fast corner, 50 ps uncertainty | +0.036 ns | `blr_core` sign-off 4 |
| field latency | at most 46,500 cycles from the first level | 31,555 cycles (upper bound by polling; the chip's own count reads 31,118) | bench `test=workload` |
| line latency | at most 9 cycles | 7 cycles on every checked line | bench `test=workload`, `test=lines` |
| clock insertion delay | at most 3.5 ns from the clock pad (2.8 ns in the block) | 2.84 ns at slow and 1.25 ns at fast from the chip's `tcon_clk` pad, flat on both final netlists and parasitics; block tree 2.10 ns at slow | `make check-insertion-chip`, `make check-insertion` |
| utilization | die sized for 53% at RTL freeze | 53.0% at sizing (placed cells); 56.8% routed, without fill and decaps | floorplan 1, sign-off 4 |
| static IR drop | at most 3% per rail (1% chip, 2% block) | block 0.07% (VDD) at 21.0 mW; chip 0.11% (VDD and VSS) | sign-off 4 |
| package | QFN-64: 42 signal, 8 core supply, 14 I/O supply pads | 64 pads: 19 inputs, 23 outputs, 4 VDD, 4 VSS, 7 IOVDD, 7 IOVSS | chip gds |
| size | about 31,000 cells, lanes 6 to 10 | 30,628 cells at synthesis with 8 lanes, 36,648 routed without fill and decaps | synth 1, slew trim ECO |
| layout rules | IHP deck, no waiver | block and chip DRC and LVS pass; chip density 36.2% Activ and 18.6% GatPoly over the die | sign-off 4 |
| port timing at the pads | line and frame start 4.5 ns in, luminance 4.0 ns out, zone 10 ns in, SPI 20 ns in and out | every budget met at slow and fast in both modes, flat on both final netlists and parasitics (47 checks); luminance data trails `lum_clk` by at least 0.59 ns; figures in the board timing sheet | `make flat-timing` |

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
| `doc/` | plan (specification), interface, floorplan, pad ring, board timing sheet, design review |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model's checks, the sign-off command's function checks on both levels (lock, design, bench, and mutants on `blr_core`), the `blr_core` flow through global placement with the placement and floorplan checks, and the early constraint runs of both levels.

| target | does |
| --- | --- |
| `make model-test`, `make cases` | model checks, regenerate `tests/cases/` |
| `make function-core`, `make function-chip` | `signoff run --only` the function checks |
| `make flow-synth`, `make flow-place`, `make ci-place` | the block flow to synthesis, to detailed placement, through global placement with checks |
| `make early-core`, `make early-chip` | `signoff run --early` on the placed block and on the chip netlist |
| `make flow-final`, `make flow-hold-eco`, `make flow-electrical-eco`, `make flow-slew-eco`, `make flow-abstract` | the block to GDS, its ECOs on the routed block, and its LEF and Liberty views |
| `make chip-gds` | the chip's pad ring, routing, seal ring and fill around the block |
| `make check-scan`, `check-xreset`, `check-insertion`, `check-insertion-chip`, `check-utilization`, `check-tm2`, `check-layers`, `sso`, `flat-timing` | the project's own checks |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then `signoff run` on both levels and the project's own checks (about 2.5 hours on 8 threads) |

Tools needed: the `signoff` command (1.6d), OpenROAD-flow-scripts with the ihp-sg13g2 platform and OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11, and the IHP SG13G2 PDK in `$PDK_ROOT`.
Only a SIGNOFF PASS from `signoff` counts as signed off.

## Documents

The documents in `doc/` are reStructuredText engineering notes:

- Trevally-BLR design plan: the specification, with arithmetic, timeline, resets, clocks and unit interfaces
- Trevally-BLR interface specification: ports, protocols, registers and the outcome where requests meet
- blr_core floorplan and placement: floorplan, pins, power grid, utilization and scan of the block
- Trevally-BLR design review: review findings and the test or run that covers each
- Trevally-BLR pad ring: pad list by edge, bond order, supplies, die and rings
- Trevally-BLR board timing sheet: the figures at the chip's pins for each interface, from flat timing
