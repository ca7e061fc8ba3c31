realigner channels and taps
===========================

The first top floorplan, on a stand-in netlist of the top with the partition's abstract, put a
placement blockage over each channel between the partitions. Rows stayed under the blockages, and
the taps at their ends with them, so legalization stopped::

    1446 of them are fixed and lie under a placement blockage
    [ERROR DPL-0033] detailed placement checks failed during check placement.

Rows that short beside a macro are no use for logic, and a row piece that gets no tap breaks the
kit's tap distance. The tap step now drops row pieces under ``row_min_width`` and the blockages are
gone. At 14 um this also emptied the gaps between the SRAM pairs, which are about 10 um wide and
are where the selector should sit, so the top now drops only slivers under 2.16 um. Every row piece
keeps a tap cell at each end, so the short ones in the SRAM gaps stay within the 30 um tap
distance.

.. list-table::
   :header-rows: 1

   * - figure
     - blockages
     - row_min_width 14 um
     - row_min_width 2.16 um
   * - rows after cutting
     - 4,116
     - 4,116
     - 2,784 (top resized)
   * - placement
     - DPL-0033
     - legal
     - legal
   * - rows in the SRAM gaps
     - 
     - none
     - 5.5 um wide, a tap at each end

The row counts are for different outlines and are not comparable across the last column. The tap
distance of the top was not judged by sign-off yet, since the top has no sign-off configuration.
