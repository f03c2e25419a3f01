Mutants 2: survivors of blr_core and blr_chip
==============================================

The sign-off mutant check of the RTL left four survivors in the draw on ``blr_core`` and seven in the draw on ``blr_chip``, which runs the same RTL under the pad ring.
Both levels passed their bars, but a survivor is a fault that no bench run catches, so we read each mutated line and decided from the Trevally-BLR interface specification and the Trevally-BLR design plan whether the fault can show at the chip's ports.
One of them can, and the bench now catches it.
The other ten change nothing that the specification lets a bench judge, and they stay listed.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - fault
     - seen at the ports
   * - ``blr_core``
     - 8
     - the upsampler reads again a field row that clamps onto the previous tap's row
     - no, same word, and only a late field's timing changes
   * - ``blr_core``
     - 16
     - a zone bank writes through to ``A_DOUT``
     - no, written words never reach a lane
   * - ``blr_core``
     - 27
     - ``done_field`` has no reset
     - no, set before every use
   * - ``blr_core``
     - 111
     - the line base turns from 31 to 30 in line 1206
     - no, blank lines only
   * - ``blr_chip``
     - 6
     - lane clock gate held open
     - no, power only
   * - ``blr_chip``
     - 14
     - field buffer clocked on the falling edge
     - no, same words in zero-delay simulation
   * - ``blr_chip``
     - 27
     - ``fetch_tap`` has no reset
     - no, qualified by a valid bit
   * - ``blr_chip``
     - 28
     - a dropped upsampler job keeps its issuing step
     - yes, line 0 after a reset
   * - ``blr_chip``
     - 97
     - a completed field no longer drops a start-set job in flight
     - no, the job reads final words anyway
   * - ``blr_chip``
     - 108
     - field writer buffer 0 follows the tile position every cycle
     - no, its words leave long before the position moves
   * - ``blr_chip``
     - 110
     - ``tile_row`` has no reset
     - no, loaded before every pass

The fault that shows
--------------------

The upsampler forms two column values per job in a pipeline, and a line start, or a completed field during a start-set job, drops the job in flight.
Mutant 28 holds ``~abort`` at 1 in the issue stage, so the step that was issuing when the job was dropped goes on down the pipeline.
When that step is the last tap of the odd column, it reaches the accumulator as the end of a job and marks the next job's pair ready five cycles later, before any of that job's own products are in.
The pair stored then is the dropped job's partial sum.

In the blank, the only job is the start set of line 0, which is formed after every reset and every completed field, and formed again from its first pair after each line start that cuts it.
A blank line start that cuts it at its last step leaves columns 0 and 1 of line 0 wrong until the next field, and the first 53 words of line 0 are formed from them.
The design plan requires line 0 to be exact when the line before it started at least 1,100 cycles earlier and the field completed at least 64 cycles before line 0 (section Line and frame timeline).
The runs that check line 0 after a reset start their blank lines at a few fixed spacings, and none of those cut the start set at its last step.

We added a step at the end of ``test=resets,seed=1``, after the field of case field_b has been checked.
It makes 19 passes, one for each length of the first blank line from 2 to 20 cycles:

* ``CONTROL.ENGINE_RESET`` is set and cleared, with the SPI frames started on a falling edge of ``tcon_clk`` so that the release falls on the same cycle in every pass,
* the first blank line starts 21 cycles after the 56th bit of the clearing write, the earliest edge that the bench uses against the 20 cycles of the interface specification (section Shared resources),
* a blank line of 1,100 cycles follows, then a frame start,
* every word of line 0 is compared with the case, and the pass fails unless all 960 words were compared.

After the passes ``FIELD_COUNT`` must still read the fields completed since the last ``rst_n``, because only ``rst_n`` clears it (section Registers of the interface specification).
The mutant fails the pass with a first blank line of 9 cycles, whose second start cuts the restarted job at its last step.
With a bench build that moved the first start 0 to 11 cycles later, the mutant failed in every case, at 9 cycles or, when the first start fell on the last step, at 14.
From 12 cycles on the start set is complete before the first start, and the mutant passes.
The step adds 61,891 cycles to the run (490,864 to 552,755) and 19 exact lines.

The faults that do not show
---------------------------

* Mutant 8 (``issue_read`` stuck open) reads the same address that the captured word came from. The data differ only when the engine writes that word between the two reads, in a field that completes during active lines. The extra reads also hold off engine writes by a cycle each. The interface specification promises exact words only when the field completed 64 cycles before line 0 and bounds the field latency only from above, and neither effect breaks those promises.
* Mutant 16 puts the written word on ``A_DOUT`` of one zone bank. Level writes happen only while the engine is idle, and the first step of every pass and every row of residual taps reads the banks afresh before any operand is used. No lane takes the written word.
* Mutants 27 on ``blr_core`` (``done_field``) and 110 on ``blr_chip`` (``tile_row``) lose their reset. The sequencer sets ``done_field`` at the last step of every tile, six cycles before the tile's sums are captured, and loads ``tile_row`` with 0 before the first tile of each pass. Before that, ``tile_row`` only moves the address pins of banks that are not enabled.
* Mutant 27 on ``blr_chip`` (``fetch_tap``) loses its reset. It is reloaded from a reset register at the first edge after release, and its stale value only reaches the weight and the first and last flags of a product that is not valid, which no accumulator takes.
* Mutant 111 changes the line base only once it has reached its limit of 31, in line 1170 and after. Those lines are blank, no job uses their base, and every frame start reloads it.
* Mutant 6 runs the lane clock while the engine is idle. The lanes restart their sums at the first step of a tile and their sums are captured only at its end. The extra clocks cost power and nothing else.
* Mutant 14 clocks the field buffer on the falling edge. Its inputs are all launched on the rising edge, the upsampler never reads in two consecutive cycles and writes leave ``A_DOUT`` alone, and each read still returns its word at the next rising edge. The only difference is one more field word written when a reset lands between a falling edge and the next rising edge during a field write. The design plan lets a reset that stops a field leave the field buffer partly written (section Resets), and no line is promised exact until the next field completes. The half-cycle path is a matter for timing.
* Mutant 97 lets a start-set job that is in flight at field completion run on, and the pair it replaces is not formed again. These jobs read only the field words of columns 0 to 3. The engine writes tiles in tile-row order, and those words of rows 28 and 29 (tiles (7, 0) and (7, 1)) are written about 30 tiles, some 2,200 cycles, before the last field write. A job of about 15 cycles in flight at completion therefore reads final words and stores the same pair.
* Mutant 108 gives buffer 0 of the field writer the position of the next tile once that tile ends, 74 cycles after its own capture. Its four words leave within a few cycles, because the upsampler reads at most every other cycle, and partial sums leave in the cycle after capture. No word is written with a moved address.

These arguments come from reading the RTL against the specification. No directed run was made for them beyond the mutant check itself, in which the whole bench passes with each of them.

Results
-------

.. code-block:: text

   survivor 28 (all): rtl/blr_vinterp.sv:327: '~abort' stuck at 1 in 'issuing & ~abort', in the logic of u_core.u_vinterp.issue_valid
   28,all,caught,"test=resets,seed=1","rtl/blr_vinterp.sv:327: '~abort' stuck at 1 in 'issuing & ~abort', ..."
   BENCH FAIL resets: field_b line 0 word 0 is 0x16c5b, expected 0x2f4bd (cycle 515621, 5156340000)

The first line is from the earlier ``blr_chip`` run, the other two from the new run's mutant list and the mutant's own log.
Both new runs drew the same mutants as the earlier ones.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``blr_core`` mutants, all
     - 27 of 30 caught (90%)
     - 27 of 30 caught (90%)
   * - ``blr_core`` mutants, control
     - 19 of 20 caught (95%)
     - 19 of 20 caught (95%)
   * - ``blr_core`` survivors
     - 8, 16, 27, 111
     - 8, 16, 27, 111
   * - ``blr_chip`` mutants, all
     - 26 of 30 caught (86.7%)
     - 27 of 30 caught (90%)
   * - ``blr_chip`` mutants, control
     - 17 of 20 caught (85%)
     - 17 of 20 caught (85%)
   * - ``blr_chip`` survivors
     - 6, 14, 27, 28, 97, 108, 110
     - 6, 14, 27, 97, 108, 110
   * - bench, both levels
     - 14 of 14 items passed
     - 14 of 14 items passed
   * - ``test=resets,seed=1``
     - 490,864 cycles, 18 lines exact
     - 552,755 cycles, 37 lines exact

The new runs ended with these lines, ``blr_core`` bench, ``blr_chip`` bench, ``blr_core`` mutants and ``blr_chip`` mutants in that order.
A comment in the bench changed after the other three, and the ``blr_core`` bench was run again on the final file.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 60 s
   PASS  bench        14 of 14 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 409 s
   PASS  mutants      2 of 2 items passed, 454 s

Not run
-------

Gate-level simulation, coverage and the other sign-off checks were not run with the extended bench.
The step lengthens ``test=resets,seed=1`` by about 13%, which gate-level simulation repeats on both netlists.
The ten survivors above remain, and with the RTL frozen they will stay unless the tool proves them or sets them aside.
