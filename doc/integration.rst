Integration notes
=================

``realigner`` is a hard block for one ODUC2 protection group, and the chip carries four of them.
Each contains four ``member_rx`` partitions and eight SRAM macros. The ports, registers and
behaviour are bound by the Interface page, and the sizes and budgets below are derived in the
Specification.

Hand-off views
--------------

The Makefile builds every view of both levels from a clean checkout. The Liberty views are written
from the routed design, each in a session with one corner, from an SDC without the driving cell.

.. list-table::
   :header-rows: 1

   * - view
     - ``member_rx``
     - ``realigner``
   * - GDS
     - the partition with its standard cells
     - the top merged with the four partitions, the eight SRAM macros and the standard cells
   * - LEF abstract
     - signal pins on M5, power pins on M6, obstructions on M1 to M6
     - signal pins on M4 to M7, power on the M9 bump pads, obstructions on M1 to M9
   * - Liberty
     - SS (0.63 V, 100 C) and FF, one file per corner
     - SS and FF, one file per corner
   * - netlist
     - Verilog with scan stitched
     - Verilog with scan stitched, the partitions as instances of ``member_rx``
   * - SPEF
     - maximum RC with SS, minimum RC with FF
     - the same, for the top's own nets
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

With the views come the Gray pointer bus report and the clock tree report of each mode.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``core_clk``
     - 1.0 GHz from the line-card PLL, its jitter inside 30 ps of setup uncertainty
   * - ``rx_lane_clk_0`` to ``rx_lane_clk_15``
     - 873.5 MHz +/-100 ppm from the PHY lane CDRs, forwarded with the lane's data, which arrives
       0 to 400 ps after the clock edge at the port. The four lanes of a member must come from one
       transmitter, and their skew at the ports must stay inside the Specification's deskew
       tolerance.
   * - ``apb_clk``
     - 100 MHz, asynchronous to every other clock
   * - ``test_clk``
     - 100 MHz, used in shift only

Every reset is asynchronous and active low. It must be held for at least four cycles of its own
clock with that clock running, and the resets can be released in any order. A lane whose CDR
loses its clock should be held in reset until the clock runs again. Meanwhile its member drops
``beat_locked`` after 32 core cycles without a beat, and the group switches or governs as the
Interface page states. The resets are held inactive during shift.

Port placement
--------------

The outline is 498.5 x 164.43 um, frozen with the RTL, and the LEF is the reference for pin
positions.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - south
     - the 16 lanes (clock, reset, 32 data bits and valid) in member order W0, W1, P0, P1 from
       west to east, each member's 140 pins under its partition, on M5 and M7
   * - north
     - ``odu_data[255:0]``, ``odu_valid``, ``odu_mf_start``, on M5 and M7
   * - west
     - APB, ``signal_fail[3:0]``, ``core_clk``, ``core_rst_n``, ``test_clk``, ``scan_mode``,
       ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``, on M4 and M6

The block is timed with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF. The lane data must be placed next to the PHY, since its budget leaves only 400 ps. The
output bus is budgeted for the ODU switch across the die, with 500 ps of output delay. The APB
has 4.0 ns of input delay and 4.5 ns of output delay.

Signal fail
-----------

``signal_fail[3:0]`` carries the line's defect state of W0, W1, P0 and P1, as levels synchronous to
``core_clk`` with 0 to 450 ps of input delay. The block is planned to switch three cycles after it
samples a bit high. For a hitless switch, the bit must rise before the first beat that the fault has
reached is read. Counted from the first faulty word at the lane ports, this allows 586 ns at the
default fill target, and 73 ns in every state, including a group being brought in and excess delay.
The derivation is in the Specification (Sizes and margins). A monitor slower than 73 ns is hitless
only in steady state, and a fill target set lower than the default shortens the first figure in
proportion.

Scan
----

The chains are balanced by location and shift at up to 100 MHz with ``scan_mode`` and ``scan_en``
high. Only shift is timed at this level, with every port at 0 to 4.0 ns on ``test_clk``.
``scan_mode`` is a static input, held at 0 in functional operation.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
   * - 0 to 7
     - the top's own
   * - 8 to 15
     - ``u_member_w0``
   * - 16 to 23
     - ``u_member_w1``
   * - 24 to 31
     - ``u_member_p0``
   * - 32 to 39
     - ``u_member_p1``

A chain is planned at about 540 to 625 flops, so one load takes about 6.3 us at 100 MHz. The
netlist gives the exact lengths.

Power
-----

The block has one supply, VDD and VSS, reached at the M9 pads of the bump array. Each rail's bumps
are 50 um apart in a staggered array, each a 16 um pad, which is about 30 per rail over the block.
The static IR drop of 2% per rail is shared as 0.3% inside each partition and 1.7% at the top,
measured from the bumps at the slow corner. The drop in the package and bumps is outside this
share. The analysis counts 9 mW per SRAM macro, 72 mW for the eight.

SRAM model
----------

The macros are ``fakeram7_256x256`` from the ASAP7 platform, an abstract memory with a typical-only
timing view (0.7 V, 25 C), used with a 10% derate. Every figure that rests on it is an estimate,
among them the SRAM read path, the prefetch margin, the SRAM power and the top's IR drop. The
chip's own memory must replace it, and timing, power and IR of the top must then be run again.
