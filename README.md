# Trevally-BLR

Trevally-BLR is a mini-LED backlight field reconstructor for a 1920x1080, 60 Hz monitor with a 64 x 30 zone backlight, on IHP SG13G2 at 100 MHz.
In each vertical blank it takes the 1,920 zone levels from the dimming controller, spreads them into a 16-bit light field with a horizontal, a vertical and a regional residual filter pass on an eight-lane MAC array, and streams every pixel's backlight luminance to the timing controller, two 10-bit pixels a cycle.
The block `blr_core` holds all logic and ten SRAMs; the chip `blr_chip` adds the QFN-64 pad ring.

![blr_core routed](runs/blr_core_final.png)

`blr_core` routed (release 1.0): zone banks west, partial-sum banks east, tap memory north, field buffer south, lanes between the stacks, interpolators and output registers beside and under the field buffer, pins facing their pads.

**Release 1.0.1: both levels signed off, and `make signoff` passes at its own commit.** `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit da0d44a rebuilt both levels from the RTL in 1 hour 49 minutes, gave SIGNOFF PASS for `blr_core` (29 checks) and `blr_chip` (30 checks), passed every project check and the hand-off, exited 0, and left the checkout unchanged (record release_1_0_1). The design is that of release 1.0; release 1.0.1 names the board timing sheet's data by a content digest that a rebuild reproduces, checks that the block holds no TopMetal2, and reads hold at every hand-off corner. Release 1.0 was stated from commit a23516e, whose run failed only the sheet's check (record release_1_0). The sign-off is the installed `signoff` command, and only its SIGNOFF PASS counts as signed off. `signoff/pending` is empty.

Open against this round's own goals, not against any limit:

- Setup slack at slow is +0.709 ns on the luminance bus, 0.14 ns less than the +0.847 ns of the previous block. With the output registers now beside their pins, the delay cells that hold the bus behind `lum_clk` at the fast corner cost 2.3 to 3.2 times as much at the slow corner (record release_1_0).
- The ECO stage routes only the nets that it touched, but the detailed router still moves some neighbours, and the antenna repair after its route adds diodes: 245 untouched nets got a new wire in the release run, each listed by the stage's wire digest (records blr_core_eco_4 and release_1_0).
- The switching estimate with the ring's rail resistance passes the first plan's pad ring too (0.28 V against 0.33 V), so it no longer fails on that arrangement. It fails on a ring with one IOVDD pad, which `make sso` checks (record blr_chip_pads_2).

## Targets

Figures come from the release run of commit a23516e (record release_1_0): the whole `signoff run` of each level with extracted parasitics, one session per mode and corner and 5% derates, and the project's checks in the same run.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| core clock | 100 MHz, slow corner 1.08 V 125 C, 0.3 ns uncertainty, 5% OCV | `blr_core` setup +0.709 ns, `blr_chip` +1.028 ns, worst over both modes | release 1.0, sign-off |
| hold | fast corner, 50 ps uncertainty | `blr_core` +0.043 ns, `blr_chip` +0.440 ns | release 1.0, sign-off |
| modes | functional and scan shift with full scan | both timed at all corners; shift leaves `scan_en` free, so it also times capture (setup +3.394 ns, hold +0.043 ns); 8 chains, 39 shift checks passed | release 1.0, sign-off and `make check-scan` |
| field latency | at most 46,500 cycles from the first level | 31,555 cycles (upper bound by polling; the chip's own count reads 31,118) | bench `test=workload` |
| line latency | at most 9 cycles | 7 cycles on every checked line | bench `test=workload`, `test=lines` |
| clock insertion delay | at most 3.5 ns from the clock pad (2.8 ns in the block) | 2.533 ns at slow and 1.149 ns at fast from the chip's `tcon_clk` pad, flat on both final netlists and parasitics; block 2.096 ns at slow | release 1.0, `make check-insertion-chip`, `make check-insertion` |
| utilization | die sized for 53% at RTL freeze | 53.00% of the core with placed cells and SRAMs | release 1.0, `make check-utilization` |
| static IR drop | at most 3% per rail (1% chip, 2% block) | block 0.086% (VDD) at 21.2 mW on the workload; chip 0.116% | release 1.0, sign-off |
| package | QFN-64: 42 signal, 8 core supply, 14 I/O supply pads | 64 pads: 19 inputs, 23 outputs, 4 VDD, 4 VSS, 7 IOVDD, 7 IOVSS, clock pad eighth of the south edge | Trevally-BLR pad ring |
| edges | TCON south and south end of east, zone north, SPI, reset and test west, supplies on all four | as required, with the east edge full of luminance pads and I/O supply pads; switching estimate 0.18 V worst pad against 0.33 V | Trevally-BLR pad ring, `make sso` |
| size | about 31,000 cells, lanes 6 to 10 | 30,628 cells at synthesis with 8 lanes; 551,740 um2 of cells routed | synth 1, release 1.0 |
| layers | signals on Metal1 to Metal5 | 0 um of signal wire on TopMetal1 and TopMetal2 at both levels | release 1.0, sign-off |
| layout rules | IHP deck, no waiver | block and chip DRC and LVS pass; chip density Activ 36.2%, GatPoly 18.6% | release 1.0, sign-off |
| port timing at the pads | line and frame start 4.5 ns in, luminance 4.0 ns out, zone 10 ns in, SPI 20 ns in and out | every budget met at slow and fast in both modes, flat on both final netlists and parasitics (47 checks); luminance data changes 0.94 ns after `lum_clk` at the earliest; figures in the board timing sheet | release 1.0, `make flat-timing` |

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
| `make flow-final`, `make flow-route-eco`, `make flow-abstract` | the block to GDS, its one ECO stage on the routed block, and its LEF and Liberty views |
| `make chip-gds` | the chip's pad ring, routing, seal ring and fill around the block |
| `make check-scan`, `check-xreset`, `check-insertion`, `check-insertion-chip`, `check-utilization`, `check-tm2`, `sso`, `flat-timing`, `check-board-timing` | the project's own checks |
| `make board-timing` | writes the tables of the board timing sheet from the last flat timing |
| `make signoff` | every level from a clean checkout to GDS, the ECO stage included, then `signoff run` on both levels, the project's own checks and the hand-off (1.5 hours on 8 threads); `SIGNOFF_RECORD=--record` records the figures |
| `make handoff` | every view for chip integration, packaging and the board under `build/handoff`, with a manifest, each read back once |

Tools needed: the `signoff` command (1.6d), OpenROAD-flow-scripts with the ihp-sg13g2 platform and OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11, and the IHP SG13G2 PDK in `$PDK_ROOT`.
Only a SIGNOFF PASS from `signoff` counts as signed off.

## Documents

The documents in `doc/` are reStructuredText engineering notes:

- Trevally-BLR design plan: the specification, with arithmetic, timeline, resets, clocks and unit interfaces
- Trevally-BLR interface specification: ports, protocols, registers and the outcome where requests meet
- blr_core floorplan and layout: floorplan, pins, power grid, utilization, scan, clock tree, repairs and the ECO stage of the block
- blr_core integration notes: what a parent needs to place the block, and what its views leave out
- Trevally-BLR design review: review findings and the test or run that covers each
- Trevally-BLR pad ring: pad list by edge, bond order, supplies, switching estimate, die, rings and fill
- Trevally-BLR board timing sheet: the figures at the chip's pins for each interface, written by a script from flat timing of the assembled chip
