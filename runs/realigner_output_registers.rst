realigner output registers
==========================

The top's worst path on its first real netlist ran into the output register::

    Startpoint: u_protection_select.stage2_group_q$_DFF_P_
    Endpoint: u_protection_select.odu_data[123]$_DFF_P_
      stage2_group_q     0.069
      ... 11 buffers on the select's fan-out to 256 muxes    0.587
      OA331x1, NAND2x1    0.677
      ... 9 buffers, 8 of them for wire length               1.234
                                  -286.297   slack (VIOLATED)

The placer had pulled the 256 output registers up the gaps between the SRAM pairs towards their
pins on the north edge (mean y 151 um), while the muxes that feed them stayed in the channel below
the SRAMs (y 69 um). The output budget of 500 ps leaves room for the wire over the macros, but the
path into the register does not.

Run 1 used the output pins spread over 120 um. Run 2 put them within 60 um of the centre. Run 3
also held the 258 output registers (query ``*odu_*``, registers only) to a 100 um wide region in
the middle of the channel between the partitions and the SRAMs, as the floorplan plans.

Run 4 came before these, on a netlist of our own from the top's RTL at that time: it held every
register of ``u_protection_select`` in the middle of the die. That took the stage registers away
from the macro words that they wait on, and the slack fell from -290 to -470 ps, so it was dropped.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk WNS
     - TNS
     - failing ends
   * - 1
     - output pins over 120 um
     - -340.3 ps
     - -3,591 ps
     - 61
   * - 2
     - output pins over 60 um
     - -269.5 ps
     - -6,072 ps
     - 112
   * - 3
     - and output registers in the centre channel
     - -159.5 ps
     - -1,341 ps
     - 21
   * - 4
     - all selector registers in the centre
     - -470.2 ps
     - -62,707 ps
     - 497

The layout keeps runs 2 and 3. What is left on this path is the selection itself: one register of
each select bit drives all 256 bit muxes, whose inputs come from eight macros spread over 350 um.
That needs a change in the RTL, see :doc:`placement_pass`. Lane figures of run 3 were not kept.
