blr_core antennas on the GDS, with the SRAMs
============================================

``make check-antenna-gds`` (``scripts/antenna_gds.py``) runs a copy of the kit's antenna deck, written into the build folder at run time, on the block's and the chip's GDS.
In the copy a driver's or a diode's diffusion counts for a layer only where the layers up to that one already join it to the gate; the kit's own deck counts it even where only a higher metal joins it.
It sees the gates and wire inside the SRAMs, which the sign-off command's antenna check (``check_antennas`` on the LEF views) does not.
Every marker fails the check, including those between 200 and 220.

Self-test
---------

``make antenna-self-test`` writes three small layouts, a gate of 0.5 um2 under a Metal3 plate of 200 um2 with no diode, with an n+ diode joined on Metal1, and with the same diode joined only by Metal4, and runs the copy on each (about 10 s):

.. code-block:: text

   antenna_self_test: PASS self-test bare 5 markers, 1 on Metal3: Ant.b_Metal3 at (1.00, 0.00), ratio 402.6; ...
   antenna_self_test: PASS self-test diode_m1 0 markers:
   antenna_self_test: PASS self-test diode_m4 5 markers, 1 on Metal3: Ant.b_Metal3 at (1.00, 0.00), ratio 402.6; ...
   antenna_self_test: 3 passed, 0 failed

Cause
-----

A build of a00b34e (tree stage onward, 8 threads) gave 30 markers on three nets, each marked at two gates on every layer from Metal3 up.
One lies inside ``tap_mem/u_macro`` at 237.5, 39 um above its pin edge, where an address input enters the macro.
The macro's LEF gives ``check_antennas`` the gate area at the pin but not the SRAM's own wire behind it, which takes up to 70 of the limit of 200 (``ANTENNAMAXAREACAR`` of ``A_ADDR[5]``).
The other two are standard-cell inputs at 200.6 and 203.8, which ``check_antennas`` reads at 199.6 and 199.9 on the same wires: the copy counts slightly more metal, and the flow's repair after detailed routing works to the limit itself.

Fix
---

* ``sram_diodes.tcl`` (after the repairs of global routing, and again in the ECO stage) puts an ``sg13g2_antennanp`` beside every SRAM input on a signal or clock net, 1,544 in all, in the three halo rows at the pin edge, and one beside every gate that an SRAM output drives (317 in this build). The halo blockage in those rows is cut around the input diodes.
* Diodes in rows that share an NWell stand within one site of each other or at least three sites apart. A diode's NWell reaches 0.24 um past its sides, so a gap of two sites leaves 0.48 um of NWell spacing against the 0.62 um of NW.b, and the halo has no fill to close it.
* ``margin_diodes.tcl`` (ECO stage, before its route) reads ``check_antennas -verbose`` and puts a diode beside every standard-cell input above 90% of a gate-area limit, 34 in this build. ``repair_antennas -ratio_margin`` did not serve here: on the routed database of the 9eef6fa build, with the global routes read back from the guides, it found nothing at a margin of 10% although one pin stood at 197.4. The cause was not traced further.
* The ECO stage's own antenna loop runs up to five rounds, against three before.
* The spare check's spread rule leaves antenna diodes out. The SRAM input diodes stand in the halos, 150 to 171.4 um from a spare group in the clean build below, and a diode carries no function for a metal fix.

Runs
----

.. list-table::
   :header-rows: 1

   * - build
     - GDS check, block
     - GDS check, chip
     - sign-off
   * - a00b34e, tree stage onward
     - 30 markers, 3 nets (237.5, 200.6, 203.8)
     - not run
     - PASS (recorded in the run table)
   * - first trial of input diodes only, not committed
     - the SRAM net gone, the two logic nets left
     - block nets only
     - ``blr_core`` FAIL: 20 NW.b markers at diodes two sites apart, one reset net at 264.37 on Metal2 after three ECO antenna rounds
   * - 9eef6fa, clean checkout, ``make signoff SIGNOFF_RECORD=--record``
     - 20 markers, 2 nets (200.6, 203.8)
     - 20 markers, the same nets
     - PASS at both levels; project checks failed: the GDS check, the spare spread (84 diodes) and the board timing sheet
   * - 4b65a80, ECO stage onward on the 9eef6fa clean build's detailed route
     - 0 markers
     - 0 markers
     - PASS at both levels (block setup +0.407 ns, hold +0.062 ns, 14.21 mW; chip setup +0.810 ns, hold +0.473 ns)

.. code-block:: text

   antenna_gds: PASS blr_core 0 markers in blr_core.lyrdb
   antenna_gds: PASS blr_chip 0 markers in blr_chip.lyrdb
   [INFO FLW-0988] SRAM diodes: 1544 at inputs and 311 beside gates placed, 0 joined back, 0 removed.
   [INFO FLW-0988] SRAM diodes: 0 at inputs and 6 beside gates placed, 19 joined back, 0 removed.
   [INFO FLW-0977] 34 pins above 90% of their antenna limit, 34 diodes added beside them.
   SIGNOFF PASS blr_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` on the same build, after the figures were written, passed both levels with ``record`` at 19 of 19, and ``make handoff`` passed (14 of 14).

The block has 2,110 diodes, 1,544 at SRAM inputs, 317 at SRAM loads, 34 from the margin step and 215 from the flow's repairs, and 10,406 um2 more cell area than the a00b34e build.
Against the a00b34e build, block setup went from +0.395 to +0.407 ns and hold from +0.067 to +0.062 ns, and chip setup from +0.819 to +0.810 ns and hold from +0.439 to +0.473 ns.

Not covered
-----------

* The GDS of the 9eef6fa build before its ECO stage also showed ``psum_bank2/u_macro/A_MEN`` at 213.7 on Metal3. Its diode stood straight below the pin, three rows out, but the router joined it through Metal4, so the 196 um of Metal3 that reached the pin had no diode. The ECO stage routed that net again and it passed in both later GDS. Nothing in the flow makes the router join an SRAM input diode on Metal2 or Metal3, so a new route can bring such a net back. ``margin_diodes.tcl`` lists an SRAM pin above 90% (FLW-0978) and adds nothing; this build lists none.
* 109 of the 317 diodes at SRAM loads stand more than 5 um from their gate after legalization, up to 29.9 um.
* The chip has no rows, so the pad inputs from the core and the core outputs at the pads have no diodes of the chip's own. The chip GDS check found no net of the chip's own in either build that was checked.
* The 4b65a80 build is not a clean checkout: its stages up to detailed routing come from the 9eef6fa clean build, which the flow change does not reach, and the ECO stage, finish, abstract and chip were rebuilt from the committed scripts.
