# Trevally-BLR

Trevally-BLR is a mini-LED backlight field reconstructor for a 1920x1080, 60 Hz monitor with a 64 x 30 zone backlight, on IHP SG13G2 at 100 MHz.
In each vertical blank it takes the 1,920 zone levels from the dimming controller, spreads them into a 16-bit light field with a horizontal, a vertical and a regional residual filter pass on an eight-lane MAC array, and streams every pixel's backlight luminance to the timing controller, two 10-bit pixels a cycle.
The block `blr_core` holds all logic and ten SRAMs; the chip `blr_chip` adds the QFN-64 pad ring.

![blr_core routed](runs/blr_core_final.png)

`blr_core` routed (release 1.1): zone banks west, partial-sum banks east, tap memory north, field buffer south, lanes between the stacks, interpolators and output registers beside and under the field buffer, pins facing their pads.

**Release 2.0, a power release, is in progress and not signed off. Release 1.1 remains the signed-off release.**
Release 2.0 keeps the function of release 1.1 and its bench, with a new clock tree and layout that spend less power.
Its base is release 1.1's function built the release 1.0 way: the forced luminance change (`LUM_FORCE` at 0x0007, `ID` revision 2) is part of `rtl/`, `tb/` and `designs/`, the functional ECO stage stays at release 1.1's commit, and the block's Metal5 fill keeps the 0.7 um spacing that release 1.1 gave it.
The merged base needed more global routing room around the field buffer (record blr_core_grt_3).
Its power breakdown (record power_1) put 11.2 of its 21.7 mW in the clock network, 8.3 mW of it in an always-running tree of `sg13g2_buf_16`, so the power measures are in the clock tree alone and change no RTL: small buffers, gate clones at their registers, and buffers behind the clones that switch only while the gate is open (records power_1 and power_2).

| block power on the workload, typical corner | merged base (record power_1) | first power build | third power build (record power_2) |
| --- | --- | --- | --- |
| whole window, sign-off | 21.69 mW | 14.39 mW | 13.99 mW |
| clock network | 11.22 mW | 4.02 mW | 3.64 mW |
| sequential | 5.68 mW | 5.58 mW | 5.58 mW |
| combinational | 2.37 mW | 2.39 mW | 2.35 mW |
| SRAMs | 2.42 mW | 2.42 mW | 2.42 mW |
| blank part of the window (engine running) | 29.79 mW | 20.43 mW | 20.06 mW |
| active part of the window (lines 0 to 39) | 15.40 mW | 9.69 mW | 9.26 mW |
| frame average (31 blank, 1,080 active lines) | 15.80 mW | 9.99 mW | 9.57 mW |

The third power build (the flow of commit 9637d16, built in a development tree from the clock tree step on) meets the 15.0 mW goal at 13.99 mW, 35% below release 1.1, with hold at +0.044 ns.
Its sign-off run of `blr_core` still fails on four pins of two nets in the output stage with 1.12 to 1.13 ns of slew at slow against 1.0 ns, and on port skew (0.579 ns against 0.5 ns, the south-west luminance registers early), and the luminance bus setup is +0.587 ns against release 1.1's +0.691 ns (record power_2).
Release 2.0 has no clean-checkout `make signoff` yet, so the figures in the targets table below are those of release 1.1.

**Release 1.1: forced luminance, signed off at both levels.** Release 1.1 added `LUM_FORCE` as a functional ECO on the routed release 1.0 block (record blr_core_eco_force_1). `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit a6a9c64 rebuilt release 1.0 at both levels, applied the ECO and rebuilt the chip in 2 hours 16 minutes, exited 0 with the checkout unchanged, and gave SIGNOFF PASS for `blr_core`, `blr_chip`, `blr_core_eco` and `blr_chip_eco`, with every project check and the hand-off of release 1.1 passing (record release_1_1). `signoff run --release` passed on both ECO configurations. The sign-off is the installed `signoff` command, and only its SIGNOFF PASS counts as signed off.

**Release 1.0.1** is the design of release 1.0; its `make signoff` from a clean checkout of commit da0d44a exited 0 at its own commit (record release_1_0_1).

Open:

- Release 2.0: a clean-checkout `make signoff` with SIGNOFF PASS at both levels and the power goal (`power_mw` at most 15.0 mW in `signoff/blr_core.toml`), `signoff run --release`, the kit's extra DRC rules on the final chip GDS, the board timing sheet, integration notes and pad ring figures of release 2.0.
- Release 2.0 gives away setup on the luminance bus: the small-buffer tree from the root to the output registers has a higher ratio of slow to fast delay (about 2.8) than the delay cells that hold the bus behind `lum_clk` (2.65), so the bus setup at slow fell to +0.579 ns in the first power build and +0.587 ns in the third. Making that path `sg13g2_buf_16` again cost about 0.7 mW on the tree database (record power_2).
- The third power build's `blr_core` sign-off fails on four pins of two output-stage nets (slew up to 1.131 ns at slow) and on port skew (0.579 ns, which the ECO stage's own extraction read as under 0.3 ns). Its chip fails on `levels` alone, draws 30.51 mW against 37.92 mW in release 1.1, and keeps hold (+0.448 ns) but not setup (+0.867 against +1.012 ns); insertion is 2.379 ns in the block and 2.858 ns from the pad, chip Metal5 57.87% (record power_2).
- The merged base's own sign-off run failed the electrical check on one net (1.199 ns of slew against 1.0 ns at slow, record power_1); the power builds replace its tree and routing.
- Both ECO stages route only the nets they touch, but the router still moves neighbours, each listed by the stages' wire digest.
- The switching estimate with the ring's rail resistance passes the first plan's pad ring too (0.28 V against 0.33 V); `make sso` shows it failing on a ring with one IOVDD pad instead (record blr_chip_pads_2).

## Targets

Figures of release 1.1 come from the run of record release_1_1 at commit a6a9c64: the whole `signoff run` of each configuration with extracted parasitics, one session per mode and corner and 5% derates, and the project's checks in the same run. Release 1.0 figures are given where the ECO moved them.

| target | requirement | measured, release 1.1 | run |
| --- | --- | --- | --- |
| core clock | 100 MHz, slow corner 1.08 V 125 C, 0.3 ns uncertainty, 5% OCV | `blr_core` setup +0.691 ns (release 1.0: +0.709), `blr_chip` +1.012 ns (+1.028), worst over both modes | release 1.1, sign-off |
| hold | fast corner, 50 ps uncertainty | `blr_core` +0.027 ns (+0.043), `blr_chip` +0.448 ns (+0.440) | release 1.1, sign-off |
| modes | functional and scan shift with full scan | both timed at all corners; shift leaves `scan_en` free, so it also times capture (setup +3.374 ns, hold +0.027 ns); 8 chains of 396 to 397 flops, 39 shift checks passed | release 1.1, sign-off and `make check-scan` |
| field latency | at most 46,500 cycles from the first level | 31,555 cycles (upper bound by polling; the chip's own count reads 31,118) | bench `test=workload` |
| line latency | at most 9 cycles | 7 cycles on every checked line, forced lines included | bench `test=workload`, `test=lines`, `test=force` |
| clock insertion delay | at most 3.5 ns from the clock pad (2.8 ns in the block) | 2.545 ns at slow and 1.155 ns at fast from the chip's `tcon_clk` pad (2.533 and 1.149), flat on both final netlists and parasitics; block 2.106 ns at slow | release 1.1, `make check-insertion-chip`, `make check-insertion` |
| utilization | die sized for 53% at RTL freeze | 53.00% of the core with placed cells and SRAMs, on the placed release 1.0 block that the ECO keeps | release 1.1, `make check-utilization` |
| static IR drop | at most 3% per rail (1% chip, 2% block) | block 0.086% (VDD) at 21.41 mW on the workload; chip 0.117% | release 1.1, sign-off |
| package | QFN-64: 42 signal, 8 core supply, 14 I/O supply pads | 64 pads: 19 inputs, 23 outputs, 4 VDD, 4 VSS, 7 IOVDD, 7 IOVSS, clock pad eighth of the south edge; unchanged in release 1.1 | Trevally-BLR pad ring |
| edges | TCON south and south end of east, zone north, SPI, reset and test west, supplies on all four | as required, with the east edge full of luminance pads and I/O supply pads; switching estimate 0.18 V worst pad against 0.33 V | Trevally-BLR pad ring, `make sso` |
| size | about 31,000 cells, lanes 6 to 10 | 30,710 cells at synthesis of release 1.1 with 8 lanes (30,628 in release 1.0); 555,538 um2 of cells routed | release 1.1 |
| layers | signals on Metal1 to Metal5 | 0 um of signal wire on TopMetal1 and TopMetal2 at both levels | release 1.1, sign-off |
| layout rules | IHP deck, no waiver | block and chip DRC and LVS pass; chip density Activ 36.24%, GatPoly 18.58%, Metal5 57.23% (59.05% in release 1.0, maximum 60%) | release 1.1, sign-off |
| port timing at the pads | line and frame start 4.5 ns in, luminance 4.0 ns out, zone 10 ns in, SPI 20 ns in and out | every budget met at slow and fast in both modes, flat on both final netlists and parasitics (47 checks); luminance data changes 0.943 ns after `lum_clk` at the earliest; figures in the board timing sheet | release 1.1, `make flat-timing` |
| ECO | new cells in free sites, start cells kept, only touched nets routed | 171 cells added, 0 moved, resized or removed; 284 nets touched and routed, 492 nets with a different wire in sign-off's count | release 1.1, sign-off `frozen` |

Figures that rest on the SRAMs' Liberty views are estimates of the kit's models, which the project has not characterized.

## Rebuilding earlier releases

Each earlier release is rebuilt from a clone of its own commit, with its own `make signoff`.

| release | commit | how to build it |
| --- | --- | --- |
| 1.0.1 | da0d44a | `git clone` the repository, `git checkout da0d44a`, `make signoff SIGNOFF_RECORD=--record`; both levels under `build/` |
| 1.1 | a6a9c64 (records and documents up to f4c81fa) | `git clone` the repository, `git checkout f4c81fa`, `make signoff SIGNOFF_RECORD=--record`; this rebuilds release 1.0 and applies the ECO, with the block variant `eco` and the chip under `build/blr_chip_eco` |

The sign-off command's `lock` check compares a checkout with the locked bench, cases and limits of the release being built. Release 2.0 locks the bench of release 1.1, which release 1.0.1's commit lacks and release 1.1's commit keeps as a patch, so a clone of either commit checked against release 2.0's locked files fails `lock` on `tb/blr_tb.sv` in every configuration, and `blr_chip` then fails its `levels` check too.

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
| `make signoff` | both levels from a clean checkout to GDS, the block's ECO stage included, `signoff run` on both levels, the project's own checks and the hand-off; `SIGNOFF_RECORD=--record` records the figures |
| `make handoff` | every view for chip integration, packaging and the board under `build/handoff`, with a manifest, each read back once |

Tools needed: the `signoff` command (1.6d), GNU make, OpenROAD-flow-scripts with the ihp-sg13g2 platform and OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11, and the IHP SG13G2 PDK in `$PDK_ROOT`.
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
