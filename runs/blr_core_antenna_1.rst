blr_core antennas on the GDS, with the SRAMs
============================================

``make check-antenna-gds`` (``scripts/antenna_gds.py``) runs a copy of the kit's antenna deck, written into the build folder at run time, on the block's and the chip's GDS.
In the copy a driver's or a diode's diffusion counts for a layer only where the layers up to that one already join it to the gate; the kit's own deck counts it even where only a higher metal joins it.
It sees the gates and wire inside the SRAMs, which the sign-off command's antenna check (``check_antennas`` on the LEF views) does not.
Every marker fails the check.

Self-test
---------

``make antenna-self-test`` writes three small layouts, a gate of 0.5 um2 under a Metal3 plate of 200 um2 with no diode, with an n+ diode joined on Metal1, and with the same diode joined only by Metal4, and runs the copy on each (about 10 s):

.. code-block:: text

   antenna_self_test: PASS self-test bare 5 markers, 1 on Metal3: Ant.b_Metal3 at (1.00, 0.00), ratio 402.6; ...
   antenna_self_test: PASS self-test diode_m1 0 markers:
   antenna_self_test: PASS self-test diode_m4 5 markers, 1 on Metal3: Ant.b_Metal3 at (1.00, 0.00), ratio 402.6; ...
   antenna_self_test: 3 passed, 0 failed

The current build
-----------------

A clone of commit a00b34e, built from the tree stage of this session's build (same RTL and flow) through routing and the ECO stage, 8 threads; the check on its block GDS, 4 threads:

.. code-block:: text

   antenna_gds: FAIL marker Ant.b_Metal3 at (1214.35, 1393.49), ratio 200.6
   antenna_gds: FAIL marker Ant.b_Metal3 at (721.20, 1262.01), ratio 237.5
   antenna_gds: FAIL marker Ant.b_Metal3 at (1212.14, 305.17), ratio 203.8
   antenna_gds: FAIL blr_core 30 markers in core.lyrdb

The 30 markers are three nets, each marked at two gates on every layer from Metal3 up.
The one at 237.5 lies inside ``tap_mem/u_macro``, 39 um above its pin edge, which fits the input net ``tap_mem/u_macro/A_ADDR[4]`` reported at 238 on Metal3 for a clean checkout of a00b34e; the marker was not traced to its net.
The other two are gates of standard cells in the logic, at 200.6 and 203.8; the sign-off command's antenna check passes all three.
The current build therefore fails ``make check-antenna-gds``, and ``make signoff`` fails at its project checks until the faults are repaired.

Diodes at the SRAM inputs, tried and not adopted
------------------------------------------------

A flow change put an ``sg13g2_antennanp`` beside each of the 1,544 SRAM inputs on a signal or clock net, in the three rows of the halo next to the pin edge, after the repairs of global routing, with the halo blockage cut around them; the ECO stage joined each diode back to its pin's net after its repairs.
It was built from the same tree database through the ECO stage and the chip.
The SRAM net was gone from the check, but the build is not adopted:

* ``signoff run signoff/blr_core.toml`` failed ``drc`` with 20 markers of NW.b (NWell space 0.62 um), at the diode rows, where two diodes stand one site (0.48 um) apart with no fill between them in the halo.
* It failed ``antenna`` on one net, ``net12388`` (reset of ``u_lum_out/lum_data[15]``), at 264.37 on Metal2, which the ECO stage's three rounds of antenna repair left; the copy of the deck gives the same net 267.9 on Metal3 at the core's east edge.
* The two standard-cell nets at 200.6 and 203.8 remained in the copy's report, and the chip GDS showed the same three block nets and no net of its own (68 markers).
* Setup and hold passed (+0.438 ns, +0.054 ns).

The change is not part of the repository. A diode placement with no one-site gap, and a repair of the remaining nets below the limit, still have to be built and checked.
