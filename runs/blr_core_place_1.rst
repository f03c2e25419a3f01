blr_core placement 1: floorplan and placed timing at 100 MHz
===========================================================

The first placement of the full block used the floorplan in the floorplan notes: a core of 1,500 um, the zone banks and partial-sum banks in two stacks of pin-facing pairs, the tap memory at the north and the field buffer at the south, each SRAM inside a 40 um hard halo.
Flops were replaced by scan flops after the floorplan and stitched into eight chains of 394 after global placement.
The run went through global placement, resizing and detailed placement on 8 threads (``make flow-place``), with both corners loaded and 5% derates and 0.3 ns of setup uncertainty from the block's constraints.

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 1.72
   worst slack min -1.13
   Startpoint: field_buf/u_macro
   Endpoint: u_vinterp/field_word[1]$_DFF_PN0_
                                        1.715   slack (MET)

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - run time
   * - synthesis
     - 30,648
     - 408,547
     - 0:33
   * - floorplan, scan flops
     - 29,977
     - 443,154
     - 0:14
   * - global placement
     - 32,976
     - 466,524
     - 1:36
   * - detailed placement
     - 33,588
     - 471,098
     - 1:15

Setup is met at the slow corner with ideal clocks.
The worst path is the field buffer's read into the capture register of the vertical interpolator (7.65 ns of access time at slow), which is the path the plan expected, with 1.72 ns to spare.
Next come the luminance outputs (+3.56 ns), the SPI bound (+4.5 ns) and reset recovery (+4.7 ns).
Utilization is 46.9% of the core.

Hold is -1.13 ns on the luminance outputs against ``lum_clk`` and about -0.15 ns on the zone and TCON inputs, with ideal clocks and before any repair, so these figures only say what the tree and the hold repair must do.
The congestion estimate (``blr_core_place_rudy.png``) is highest over the lane region between the stacks.
A trial of an earlier placement of the same floorplan, through the clock tree without repair, reached global routing with no overflow (Metal2 44%, Metal3 35%).

Not done in this run: a clock tree for the main clock (the forwarded ``lum_clk`` put a buffer on the root net, and the tree builder skipped it with CTS-0105), hold repair, routing, and the core size for 53% utilization, which is set at RTL freeze.
