blr_core global route run 2: stacks above the field buffer
==========================================================

With the stacks ending above the field buffer (global route run 1) the same flow routed without overflow at the first pass:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          121939         63352           51.95%             0 /  0 /  0
   Metal3          225481         99544           44.15%             0 /  0 /  0
   Metal4          298412         48329           16.20%             0 /  0 /  0
   Metal5          381205         35781            9.39%             0 /  0 /  0
   Total          1027037        247006           24.05%             0 /  0 /  0

The tree was the final one of clock tree run 4.
The same floorplan with the earlier trees gave the same picture (0 overflow, Metal2 51.7 to 51.8%).
After the global route the flow repaired slew, capacitance and fanout violations with 127 buffers, found no setup violation and inserted 3 hold buffers.
Antenna repair with a ratio margin of 20% took five rounds, 66 jumpers and 135 diodes, and ended clean:

.. code-block:: text

   [INFO GRT-0012] Found 133 antenna violations.
   [INFO GRT-0302] Inserted 64 jumpers for 63 nets.
   [INFO GRT-0015] Inserted 128 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - quantity
     - run 1
     - run 2
   * - total overflow
     - 25,945 after 25 extra iterations
     - 0
   * - Metal2 / Metal3 usage
     - not reached
     - 51.7% / 44.1%
   * - wire length
     - not reached
     - 2,398,456 um
   * - setup / hold WNS, flow session
     - not reached
     - +1.53 / +0.05 ns
   * - run time of the step
     - stopped after 14 minutes
     - 2:15

The flow session leaves the luminance bus out, so the bus slack of this stage was not read.
The placement of this floorplan is in ``blr_core_place_2.png``.
