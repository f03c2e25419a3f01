# Trevally-BLR

Trevally-BLR is a mini-LED backlight field reconstructor for a 1920x1080, 60 Hz monitor with a 64 x 30 zone backlight, on IHP SG13G2 at 100 MHz.
In each vertical blank it takes the 1,920 zone levels from the dimming controller, spreads them into a 16-bit light field with a horizontal, a vertical and a regional residual filter pass on an eight-lane MAC array, and streams every pixel's backlight luminance to the timing controller, two 10-bit pixels a cycle.
The block `blr_core` holds all logic and ten SRAMs; the chip `blr_chip` adds the QFN-64 pad ring.

![blr_core routed](runs/blr_core_final.png)

`blr_core` routed (build of commit 4b65a80, `make layout-image REPORT_ODB=6_final.odb`): zone banks west, partial-sum banks east, tap memory north, field buffer south, lanes between the stacks, interpolators and output registers beside and under the field buffer, pins facing their pads.

**The current build passes the GDS antenna check at both levels, and sign-off at both levels.**
`make check-antenna-gds` sees the gates and wire inside the SRAMs, which the sign-off command's antenna check does not, and found three nets over the limit of 200 in the build of the reset repairs (up to 237.5).
Every SRAM input now has a diode in its halo, every gate that an SRAM output drives has one beside it, and the ECO stage puts one beside every gate input above 90% of its antenna limit (record blr_core_antenna_1).
The build of commit 4b65a80 (ECO stage onward, on the detailed route of a clean-checkout build of 9eef6fa) has no marker on the block or the chip GDS and gave SIGNOFF PASS for `blr_core` (setup +0.407 ns, hold +0.062 ns, 14.21 mW) and `blr_chip` (setup +0.810 ns, hold +0.473 ns), with every project check and the hand-off passing, and `signoff run --release` then passed both levels with the record check at 19 of 19. A clean-checkout `make signoff` of that commit has not been run.


**The build before the antenna work carried three reset repairs on the release 2.1 base, and `signoff` gave it SIGNOFF PASS at both levels from a clean checkout.**
A frame that `rst_n` cuts while `spi_cs_n` stays low no longer goes on as a new command, `FIELD_CYCLES` keeps its field's count through a zone soft reset in the engine run, and an engine soft reset clears the luminance outputs at a clock edge instead of through the engine's reset tree (record blr_core_resets_1, Trevally-BLR design review rows F1 to F3).
The repairs change the SPI slave, the registers, the zone writer and the output registers, and the build also moves clock sinks that sit across an SRAM from their leaf, after the release build of release 2.1 failed the block's clock slew limit at four SPI registers.
`make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit 770810e rebuilt both levels, ran the sign-off command, every project check and the hand-off, and gave SIGNOFF PASS for `blr_core` (setup +0.395 ns, hold +0.067 ns, 14.20 mW) and `blr_chip` (setup +0.819 ns, hold +0.439 ns) in 1 hour 46 minutes, with the checkout left unchanged.
`signoff run --release` then passed on both levels in the same clone, and the kit's whole DRC deck gave the chip GDS the same rules and marker counts as releases 1.0 and 2.0.
Release 2.1's own work order (spare cells and port loads, below) is otherwise where it stood: its per-output bus table is still to come, and the build does not keep release 2.0's setup and chip hold margins (Open).

Release 2.1 keeps release 2.0's function, outline, pins, macro places, pad ring, grid and clock plan, adds 495 spare cells in 49 groups so that a later fix can be made in the metal layers alone, and takes the block's port loads and drivers from the chip instead of a flat 0.1 pF and `sg13g2_buf_2` (records blr_core_spares_1, blr_core_ports_1 and release_2_1).
Its first full build failed sign-off on one hold path of 1.8 ps in the block; the release build of the fixes passed the block's timing but failed its clock slew limit at four SPI registers, and gave the chip +0.959 ns of setup against release 2.0's +1.087 ns, because the bus trail overshoots its bound in coarse delay steps.

| release 2.1 | what it does | first build (record release_2_1) |
| --- | --- | --- |
| spare groups placed fixed before global placement by `flow/blr_core/spare_cells.tcl` from `flow/blr_core/spare_plan.txt`: 43 common groups (a scan flop and six gates) and 6 control groups (two scan flops, eleven gates and a clock gate) below the tap memory, in the lane region and beside the field buffer | 495 cells, 7,626 um2, 1.6% of the cells of synthesis; 55 spare flops on the ungated tree in the scan chains | every placed cell within 148.0 um of a group (`make check-spares`, 2,969 items); utilization 53.60% with spares, 53.22% without; block 14.10 mW against release 2.0's 14.01 mW |
| port loads from the chip's extraction (53 to 55 fF); each input driven by the weakest kit buffer no slower than its pad at the fast corner | block and chip agree on the bus up to the block budget's 0.85 ns parent allowance and the pads | the first rule, `sg13g2_buf_1` on most inputs, cost the chip 0.10 ns of input hold, and was replaced |
| ECO stage: bus trail bound 1.57 ns on the new loads, `sg13g2_buf_2` floor on bus port buffers kept, hold repaired again after its late repair; global routing with 0.05 more of Metal2 and Metal3; block Metal5 fill 0.8 um apart | keeps release 2.0's chip trail, setup, hold and Metal5 density | the first build without these lost chip setup (+0.915 ns), bus hold, block hold (-0.002 ns) and Metal5 density (58.39%), and stopped once in global routing |
| `make handoff` writes the spare list, and the integration notes say how a metal-only fix is made on this base and how its `[frozen]` table reads | | |

**Release 2.0, a power release, is signed off at both levels.**
It keeps the function, bench, outline, pins, macro places and pad ring of release 1.1, with a new netlist, clock tree and layout that spend less.
`make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit 304947e rebuilt both levels, ran the sign-off command, every project check and the hand-off, and gave SIGNOFF PASS for `blr_core` and `blr_chip` in 2 hours 8 minutes; `signoff run --release` then passed on both levels in the same clone (record release_2_0).
The sign-off is the installed `signoff` command, and only its SIGNOFF PASS counts as signed off.

Its base is release 1.1's function built the release 1.0 way: the forced luminance change (`LUM_FORCE` at 0x0007, `ID` revision 2) is part of `rtl/`, `tb/` and `designs/`, the functional ECO stage stays at release 1.1's commit, and the block's Metal5 fill keeps the 0.7 um spacing that release 1.1 gave it.
The merged base needed more global routing room around the field buffer (record blr_core_grt_3).
Its power breakdown (record power_1) put 11.2 of its 21.7 mW in the clock network, 8.3 mW of it in an always-running tree of `sg13g2_buf_16`, so the power measures are in the clock tree and the ECO stage, and change no RTL.

| block power on the workload, typical corner | merged base (record power_1) | release 2.0 (record power_2) |
| --- | --- | --- |
| whole window, sign-off | 21.69 mW | 14.01 mW |
| clock network | 11.22 mW | 3.64 mW |
| sequential | 5.68 mW | 5.58 mW |
| combinational | 2.37 mW | 2.37 mW |
| SRAMs | 2.42 mW | 2.42 mW |
| blank part of the window (engine running) | 29.79 mW | 20.06 mW (third build) |
| active part of the window (lines 0 to 39) | 15.40 mW | 9.26 mW (third build) |
| frame average (31 blank, 1,080 active lines) | 15.80 mW | 9.57 mW (third build) |
| `blr_chip`, block and pads | 37.92 mW (release 1.1) | 30.53 mW |

The parts of the window were measured with `make power-windows` on the third power build's netlist; release 2.0 differs from it only in the ECO stage and draws 0.02 mW more in the whole window.

| measure | what it gave | record |
| --- | --- | --- |
| tree buffer list `sg13g2_buf_2`, `_4`, `_8`, leaves sized to their clusters, no dummy loads, a `sg13g2_buf_16` at the pin | clock network from 11.2 to about 4 mW on the tree database | power_1, power_2 (first build) |
| clock gate clones at their registers, direct drive up to 8 registers and 30 fF, else one `sg13g2_buf_2` per 8 registers behind the clone, which switches only while the gate is open | 14.39 mW in the first build (clusters of 16) | power_2 |
| clusters of up to 24 registers within 200 um (224 clones instead of 367) | 13.99 mW in the third build | power_2 |
| ECO stage: port registers against the clock's mean, slow nets buffered at their driver, bus trail tuned to 1.505 ns, port buffers at least `sg13g2_buf_2` | the third build's two sign-off failures gone, bus setup from +0.587 to +0.783 ns, 14.01 mW | power_2 |

**Release 1.1: forced luminance, signed off at both levels.** Release 1.1 added `LUM_FORCE` as a functional ECO on the routed release 1.0 block (record blr_core_eco_force_1). `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit a6a9c64 rebuilt release 1.0 at both levels, applied the ECO and rebuilt the chip, and gave SIGNOFF PASS for all four configurations (record release_1_1).

**Release 1.0.1** is the design of release 1.0; its `make signoff` from a clean checkout of commit da0d44a exited 0 at its own commit (record release_1_0_1).

Open:

- Antennas on the GDS: nothing in the flow makes the router join an SRAM input diode on Metal2 or Metal3. In the clean build of 9eef6fa, `psum_bank2/u_macro/A_MEN` reached 213.7 on Metal3 before the ECO stage because its diode was joined only through Metal4, and the ECO stage's new route of that net cleared it. The ECO stage lists an SRAM pin above 90% of its limit but adds nothing there. The chip has no diodes of its own at the pads (record blr_core_antenna_1).
- Release 2.1's per-output table of bus hold and setup at the block and the chip, split into budget, load and chip wire and pad, has not been written.
- The ECO stage lands the luminance outputs at 1.57 to 1.68 ns behind `lum_clk` at fast against its 1.57 ns bound, in coarse delay steps, which leaves the block +0.407 ns of setup at `lum_valid` and the chip +0.810 ns in the build of 4b65a80, below release 2.0's +0.783 and +1.087 ns. Both pass sign-off; finer trims were not tried.
- The zone FIFO pointers are cleared asynchronously by the zone soft reset in both domains, and their synchronizers sit under the same reset; the margin between the two reset trees is argued in the plan, not timed, since the timing checks leave clear arcs out.
- Mutant 112 of `blr_core`'s control draw (`u_csr.tap_req` stuck at 1) survives: it repeats the last tap memory access in free cycles, which changes no value at the ports (record blr_core_resets_1).
- The spare flops are fixed but not `dont_touch`, because their scan inputs share nets with the design and the resizer will not buffer a net with a `dont_touch` load (RSZ-3006). The spare check compares their masters and places in the final database.
- Both ECO stages route only the nets they touch, but the router still moves neighbours, each listed by the stage's wire digest (196 nets in release 2.0).
- The horizontal interpolator is still placed in two groups on either side of the field buffer; only routing room was added for it (record blr_core_grt_3).
- The switching estimate with the ring's rail resistance passes the first plan's pad ring too (0.28 V against 0.33 V); `make sso` shows it failing on a ring with one IOVDD pad instead (record blr_chip_pads_2).

## Targets

Figures below come from the clean-checkout run of record blr_core_resets_1 (commit 770810e), the build before the antenna diodes: the whole `signoff run` of each level with extracted parasitics, one session per mode and corner and 5% derates, and the project's checks in the same run. Release 2.0's figures, the signed-off release before it, are given in parentheses. The build of 4b65a80 with the diodes gave block setup +0.407 ns, hold +0.062 ns and 14.21 mW, and chip setup +0.810 ns and hold +0.473 ns (record blr_core_antenna_1); its other figures are in `runs/signoff.csv` and were not copied into this table.

| target | requirement | measured, current build (release 2.0) | run |
| --- | --- | --- | --- |
| core clock | 100 MHz, slow corner 1.08 V 125 C, 0.3 ns uncertainty, 5% OCV | `blr_core` setup +0.395 ns at a bus output (+0.783), `blr_chip` +0.819 ns (+1.087), worst over both modes | sign-off |
| hold | fast corner, 50 ps uncertainty | `blr_core` +0.067 ns (+0.055), `blr_chip` +0.439 ns (+0.483) | sign-off |
| power | `blr_core` at most 15.0 mW on the workload (goal of release 2.0) | 14.20 mW, clock network 3.63 mW (14.01 and 3.64 mW) | sign-off `goals` |
| modes | functional and scan shift with full scan | both timed at all corners; shift leaves `scan_en` free, so it also times capture (setup +3.012 ns, hold +0.067 ns); 8 chains of 403 to 404 flops, 39 shift checks passed | sign-off and `make check-scan` |
| field latency | at most 46,500 cycles from the first level | 31,555 cycles (upper bound by polling; the chip's own count reads 31,118) | bench `test=workload`, `test=zone_reset_field` |
| line latency | at most 9 cycles | 7 cycles on every checked line, forced lines included | bench `test=workload`, `test=lines`, `test=force` |
| clock insertion delay | at most 3.5 ns from the clock pad (2.8 ns in the block) | 3.251 ns at slow and 1.339 ns at fast from the chip's `tcon_clk` pad, flat on both final netlists and parasitics; block 2.687 ns at slow (2.863, 1.202 and 2.384 ns) | `make check-insertion-chip`, `make check-insertion` |
| utilization | die sized for 53% at RTL freeze | 53.60% of the core with placed cells, spares and SRAMs, 53.21% without the spares (53.22%) | `make check-utilization` |
| static IR drop | at most 3% per rail (1% chip, 2% block) | block 0.093% at 14.20 mW on the workload; chip 0.078% (0.042% and 0.077%) | sign-off |
| package | QFN-64: 42 signal, 8 core supply, 14 I/O supply pads | 64 pads: 19 inputs, 23 outputs, 4 VDD, 4 VSS, 7 IOVDD, 7 IOVSS, clock pad eighth of the south edge; unchanged since release 1.0 | Trevally-BLR pad ring |
| edges | TCON south and south end of east, zone north, SPI, reset and test west, supplies on all four | as required, with the east edge full of luminance pads and I/O supply pads; switching estimate 0.18 V worst pad against 0.33 V | Trevally-BLR pad ring, `make sso` |
| size | about 31,000 cells, lanes 6 to 10 | 30,795 cells at synthesis with 8 lanes; 519,299 um2 of cells routed, spares included (510,893 um2); the bench's reset tests also pass with 6 lanes | sign-off, `make bench-lanes6` |
| layers | signals on Metal1 to Metal5 | 0 um of signal wire on TopMetal1 and TopMetal2 at both levels | sign-off |
| layout rules | IHP deck, no waiver | block and chip DRC and LVS pass; chip density Activ 36.09%, GatPoly 18.66%, Metal5 57.52% (maximum 60%, aim 58%; 57.87%); the kit's extra rules give the same rules and counts as release 1.0, whose markers lie inside kit cells | sign-off, `run_drc.py` |
| port timing at the pads | line and frame start 4.5 ns in, luminance 4.0 ns out, zone 10 ns in, SPI 20 ns in and out | every budget met at slow and fast in both modes, flat on both final netlists and parasitics (47 checks); luminance data changes 0.966 ns after `lum_clk` at the earliest (0.953 ns); figures in the board timing sheet | `make flat-timing`, `make check-board-timing` |

Figures that rest on the SRAMs' Liberty views are estimates of the kit's models, which the project has not characterized.

## Rebuilding earlier releases

Each earlier release is rebuilt from a clone of its own commit, with its own `make signoff`.

| release | commit | how to build it |
| --- | --- | --- |
| 1.0.1 | da0d44a | `git clone` the repository, `git checkout da0d44a`, `make signoff SIGNOFF_RECORD=--record`; both levels under `build/` |
| 1.1 | a6a9c64 (records and documents up to f4c81fa) | `git clone` the repository, `git checkout f4c81fa`, `make signoff SIGNOFF_RECORD=--record`; this rebuilds release 1.0 and applies the ECO, with the block variant `eco` and the chip under `build/blr_chip_eco` |
| 2.0 | 304947e (records and documents up to 443639f) | `git clone` the repository, `git checkout 443639f`, `make signoff SIGNOFF_RECORD=--record`; both levels under `build/`. A clone of 443639f beside the locked files rebuilt it in release 2.1's work with every figure of release 2.0 (record release_2_1) |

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

The test command is `bash .ci/run`, which runs `make ci`: the model's checks, the sign-off command's function checks on both levels (lock, design, bench, and mutants on `blr_core`), the reset tests on `blr_core` with six lanes, the `blr_core` flow through global placement with the placement and floorplan checks, the early constraint runs of both levels, and the self-test of the GDS antenna check.

| target | does |
| --- | --- |
| `make model-test`, `make cases` | model checks, regenerate `tests/cases/` |
| `make function-core`, `make function-chip` | `signoff run --only` the function checks |
| `make bench-lanes6` | the reset tests of the bench on `blr_core` with `LANES` = 6, built with Verilator |
| `make flow-synth`, `make flow-place`, `make ci-place` | the block flow to synthesis, to detailed placement, through global placement with checks |
| `make early-core`, `make early-chip` | `signoff run --early` on the placed block and on the chip netlist |
| `make flow-final`, `make flow-route-eco`, `make flow-abstract` | the block to GDS, its one ECO stage on the routed block, and its LEF and Liberty views |
| `make chip-gds` | the chip's pad ring, routing, seal ring and fill around the block |
| `make check-scan`, `check-xreset`, `bench-lanes6`, `check-insertion`, `check-insertion-chip`, `check-utilization`, `check-spares`, `check-tm2`, `sso`, `flat-timing`, `check-board-timing`, `check-antenna-gds` | the project's own checks |
| `make check-antenna-gds` | antennas on the block's and the chip's GDS with a stricter copy of the kit's deck, made at run time, which counts a diode or driver for a layer only where the layers up to it join it to the gate; first on three small layouts, two of which it must fail. It stands in for the part of antenna checking that the sign-off command's `check_antennas` on LEF views cannot see, inside the SRAMs and pads |
| `make check-spares`, `make spare-list` | the spare cells of the final block against their plan (first on a copy with one spare removed, where it must fail), and their list |
| `make port-loads` | writes `constraints/blr_core_ports.tcl` from a chip sign-off run's extraction |
| `make clock-power REPORT_ODB=4_cts.odb` | power of the tree database on the workload's activity, with the spares' share |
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
