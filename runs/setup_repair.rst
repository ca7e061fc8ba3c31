Setup repair at placement
=========================

On the top's netlist of the latest synthesis, placement with design repair alone left core_clk at
-200 ps over 100 ends. Most of each late path was buffers, not logic::

    register                     from                             slack   logic  buffer  wire   distance
    u_protection_select.odu_data u_protection_select.stage2_group -200.3  200.9  770.1   112.5   94 um
    u_member_p1/cfg_frame_loss   u_settings_transfer.settings_q   -165.3   13.0  674.0    62.4  306 um
    u_member_p1/core_rst_n       core_rst_n                       -148.5    0.0  813.2    81.1  444 um
    u_member_p1/cfg_crc_check    u_settings_transfer.settings_q   -117.5   23.9  600.3    76.5  313 um

Design repair cuts long nets for slew with the smallest buffers and never looks at slack, so a
300 um net became a chain of weak buffers. Timing repair was only planned after the clock trees.
We now run a setup repair right after legalization, with wires estimated from the placement. It
resized 12,969 cells and added 8 buffers, for 0.5% of area, and took the top's WNS from -203 to
+56 ps at its own count.

.. list-table::
   :header-rows: 1

   * - figure
     - member_rx before
     - member_rx after
     - realigner before
     - realigner after
   * - core_clk WNS / TNS
     - +63.2 / 0 ps
     - +63.2 / 0 ps
     - -200.3 / -7,145 ps
     - +57.6 / 0 ps
   * - lanes WNS
     - +389.0 ps
     - +389.0 ps
     - +640.0 ps
     - +640.0 ps
   * - cells, cell area
     - 19,236, 2,777 um2
     - 19,236, 2,777 um2
     - 31,146, 4,224 um2
     - 30,967, 4,436 um2
   * - utilization
     - 61.9%
     - 61.9%
     - 64.0%
     - 64.3%
   * - placement run time
     - 9 s
     - 11 s
     - 39 s
     - 36 s

The partition had nothing to repair. The paths above are still the top's longest wires, and the
clock trees, the routed wires and the hold cells will take part of the 57 ps back. They are listed
for the RTL in :doc:`placement_pass`.
