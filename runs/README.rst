Layout runs
===========

This folder keeps the placement runs that decided something about the floorplan, the power grid
or the flow, failed ones included. Every run is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates, ideal clocks and wires estimated from the placement, and reports the worst setup slack
(WNS) and total negative slack (TNS) of each clock. Hold is the worst hold slack before the clock
trees and hold repair, so the lane figure only shows the inputs that still need their delay cells.
Overflow is that of a global route of the placed design, which is not kept, and for routed runs
that of their own global route. DRC is the router's count of violations after detailed routing.

The lane columns give the worst of the four (partition) or sixteen (top) lane clocks. ``util`` is
counted as sign-off counts it: cells, taps and macros over the core. All runs used four threads.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - core_clk WNS / TNS (ps)
     - lanes WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area
   * - :doc:`member_rx_outline` 1
     - member_rx
     - placed
     - -62.1 / -444.8
     - +436.6
     - -21.8
     - 0
     - not routed
     - 19,248 cells, 2,780 um2, util 41.7%
   * - :doc:`member_rx_outline` 2
     - member_rx
     - placed
     - +3.5 / 0
     - +519.7 (lane 0)
     - -21.8
     - 0
     - not routed
     - 19,231 cells, 2,780 um2, util 62.0%
   * - :doc:`constraint_gates` 1
     - member_rx
     - stopped at floorplan
     - 
     - 
     - 
     - 
     - 
     - nine reset synchronizer inputs taken for unconstrained
   * - :doc:`constraint_gates` 2
     - realigner
     - stopped at floorplan
     - 
     - 
     - 
     - 
     - 
     - lane input pattern matches six lanes too many
   * - :doc:`realigner_channels` 1
     - realigner
     - stopped at placement
     - 
     - 
     - 
     - 
     - 
     - rows left under the channel blockages
   * - :doc:`realigner_output_registers` 1
     - realigner
     - placed
     - -340.3 / -3,591
     - +640.3
     - -19.1
     - 0
     - not routed
     - 27,612 cells, 3,896 um2, util 63.6%
   * - :doc:`realigner_output_registers` 2
     - realigner
     - placed
     - -269.5 / -6,072
     - +640.3
     - -19.1
     - 0
     - not routed
     - 28,129 cells, 3,945 um2, util 63.6%
   * - :doc:`realigner_output_registers` 3
     - realigner
     - placed
     - -159.5 / -1,341
     - not kept
     - 
     - 0
     - not routed
     - util 63.8%
   * - :doc:`realigner_output_registers` 4
     - realigner
     - placed
     - -470.2 / -62,707
     - +640.3
     - -19.1
     - 0
     - not routed
     - 31,230 cells, 4,176 um2, util 64.0%
   * - :doc:`layout_gates`
     - both
     - stopped, as meant
     - 
     - 
     - 
     - 
     - 
     - four provoked faults
   * - :doc:`setup_repair` before
     - realigner
     - placed
     - -200.3 / -7,145
     - +640.0
     - -19.1
     - 0
     - not routed
     - 31,146 cells, 4,224 um2, util 64.0%
   * - :doc:`placement_pass` member_rx
     - member_rx
     - placed
     - +63.2 / 0
     - +389.0
     - -21.8
     - 0
     - not routed
     - 19,236 cells, 2,777 um2, util 61.9%
   * - :doc:`placement_pass` realigner
     - realigner
     - placed
     - +58.4 / 0
     - +640.0
     - -19.1
     - 0
     - not routed
     - 31,392 cells, 4,631 um2, util 64.6%
   * - :doc:`scan_insertion` 1
     - member_rx
     - stopped at scan
     - 
     - 
     - 
     - 
     - 
     - every SE and SI pin unconstrained
   * - :doc:`scan_insertion` 3
     - member_rx
     - stopped at placement
     - 
     - 
     - 
     - 
     - 
     - stitched scan outputs untimed
   * - :doc:`scan_insertion` 4
     - member_rx
     - placed
     - -83.5 / -83.5
     - +435.9
     - +18.2
     - 0
     - not routed
     - 19,722 cells, 3,232 um2, util 72.0%
   * - :doc:`member_rx_back_end` 1
     - member_rx
     - clock trees
     - +228.6 / 0
     - +391.0
     - +6.7
     - 
     - not routed
     - 20,755 cells, 3,339 um2, 996 hold cells
   * - :doc:`member_rx_back_end` 2
     - member_rx
     - clock trees
     - +235.7 / 0
     - +353.4
     - +7.7
     - 
     - not routed
     - 22,925 cells, 1,164 hold cells
   * - :doc:`member_rx_back_end` 3
     - member_rx
     - clock trees
     - +202.4 / 0
     - +390.3
     - +6.2
     - 
     - not routed
     - 22,726 cells, 983 hold cells
   * - :doc:`member_rx_back_end` 4
     - member_rx
     - clock trees
     - +211.7 / 0
     - +404.3
     - +5.7
     - 
     - not routed
     - 22,624 cells, 815 hold cells
   * - :doc:`member_rx_back_end` routed 1
     - member_rx
     - final views, GDS
     - +241.7 / 0
     - +404.0
     - +12.4
     - 0
     - 0
     - 23,099 cells, util 64.5%
   * - :doc:`realigner_back_end` 1
     - realigner
     - clock trees
     - +46.2 / 0
     - +482.6
     - +9.2
     - 
     - not routed
     - 38,892 cells, 4,109 hold cells
   * - :doc:`realigner_back_end` 2
     - realigner
     - clock trees
     - +3.9 / 0
     - +482.3
     - -177.2
     - 
     - not routed
     - 39,774 cells, 7,821 hold cells
   * - :doc:`realigner_back_end` 6
     - realigner
     - clock trees
     - +32.1 / 0
     - +482.6
     - +7.9
     - 
     - not routed
     - 35,939 cells, 810 hold cells
   * - :doc:`realigner_back_end` route 1
     - realigner
     - stopped at global route
     - -76.5 / -3,856
     - 
     - 
     - 224
     - not routed
     - 20,870 design repair buffers
   * - :doc:`realigner_back_end` routed 1
     - realigner
     - final views, GDS
     - +37.2 / 0
     - +484.0
     - +9.8
     - 0
     - 0
     - 36,370 cells, util 66.9%
   * - :doc:`member_rx_back_end` routed 2
     - member_rx
     - final views, GDS
     - +226.3 / 0
     - +371.1
     - +13.4
     - 0
     - 0
     - 23,249 cells, util 62.3%
   * - :doc:`signoff_whole` top 2
     - realigner
     - final views, GDS
     - +5.1 / 0
     - +485.8
     - +10.2
     - 0
     - 0
     - 37,745 cells, util 66.7%
   * - :doc:`realigner_back_end` routed 2
     - realigner
     - final views, GDS
     - +5.1 / 0
     - +485.8
     - +10.2
     - 0
     - 0
     - 37,849 cells, util 66.7%
   * - :doc:`shift_timing_closure` partition
     - member_rx
     - final views, GDS
     - +223.5 / 0
     - +371.5
     - +13.3
     - 0
     - 0
     - 23,249 cells, util 62.3%
   * - :doc:`shift_timing_closure` A
     - realigner
     - final views, GDS
     - +28.0 / 0
     - +478.9
     - +8.3
     - 0
     - 0
     - 38,209 cells, util 66.6%
   * - :doc:`shift_timing_closure` B
     - realigner
     - final views, GDS
     - +63.3 / 0
     - +478.8
     - +5.6
     - 0
     - 0
     - 34,487 cells, util 66.2%
   * - :doc:`shift_timing_closure` C
     - realigner
     - final views, GDS
     - +41.2 / 0
     - +478.5
     - +7.4
     - 0
     - 0
     - 34,975 cells, util 66.2%
   * - :doc:`shift_timing_closure` D
     - realigner
     - final views, GDS
     - +31.5 / 0
     - +478.3
     - -10.4
     - 0
     - 0
     - 36,383 cells, util 66.5%
   * - :doc:`shift_timing_closure` E
     - realigner
     - stopped in the ECO
     -
     -
     -
     - 0
     -
     - 2,709 hold cells in the ECO
   * - :doc:`shift_timing_closure` F
     - realigner
     - stopped at global route
     -
     -
     -
     - 198
     -
     - output register region 100 um
   * - :doc:`shift_timing_closure` G
     - realigner
     - final views, GDS
     - +19.1 / 0
     - +479.3
     - +12.1
     - 0
     - 0
     - 35,039 cells, util 66.0%
   * - :doc:`eco_release_1_1` partition
     - member_rx
     - ECO, final views, GDS
     - +223.5 / 0
     - +371.5
     - +13.3
     - no global route
     - 0
     - 23,324 cells, util 62.4%; 77 cells added, 2 removed, 130 nets rerouted
   * - :doc:`eco_release_1_1` top
     - realigner
     - final views, GDS
     - +19.1 / 0
     - +479.3
     - +12.1
     - not routed again
     - 0
     - run G's layout with the mended partition
   * - :doc:`power_release_1_2` partition A
     - member_rx
     - final views, GDS
     - +100.2 / 0
     - +375.6
     - +8.8
     - 0
     - 0
     - 21,555 cells, util 59.1%; core_clk skew 95.8 ps, lanes up to 125.1 ps
   * - :doc:`power_release_1_2` partition B
     - member_rx
     - final views, GDS
     - +227.9 / 0
     - +365.7
     - +10.3
     - 0
     - 0
     - 19,689 cells, util 57.2%
   * - :doc:`power_release_1_2` partition C
     - member_rx
     - final views, GDS
     - +159.4 / 0
     - +357.3
     - +11.4
     - 0
     - 0
     - 19,679 cells, util 57.2%
   * - :doc:`power_release_1_2` partition D
     - member_rx
     - final views, GDS
     - +155.5 / 0
     - +367.9
     - +9.5
     - 0
     - 0
     - 19,598 cells, util 62.2%
   * - :doc:`power_release_1_2` partition E
     - member_rx
     - final views, GDS
     - +92.2 / 0
     - +389.0
     - +10.3
     - 0
     - 0
     - 19,661 cells, util 62.4%, the release 1.2 layout
   * - :doc:`power_release_1_2` top 1
     - realigner
     - stopped at detailed route
     - -258 at GR start
     - not kept
     - not kept
     - 0
     - 85
     - markers all in W1's SRAM channel
   * - :doc:`power_release_1_2` top 2
     - realigner
     - stopped at global route
     - 
     - 
     - 
     - 2,090
     - not routed
     - west strip 63.4 um
   * - :doc:`power_release_1_2` top 3
     - realigner
     - final views, GDS
     - +11.6 / 0
     - not kept
     - +12.4
     - 0
     - 0
     - 36,045 cells, util 63.6%, routability-driven placement
   * - :doc:`power_release_1_2` top 3c
     - realigner
     - final views, GDS
     - +2.7 / 0
     - not kept
     - +19.1
     - 0
     - 0
     - routed hold aimed at 20 ps, the release 1.2 layout
   * - :doc:`power_release_1_2` top 4
     - realigner
     - final views, GDS
     - +15.2 / 0
     - not kept
     - +11.9
     - 0
     - 0
     - SRAM channels 23.76 um, density 0.60
   * - :doc:`release_1_3` partition
     - member_rx
     - final views, GDS
     - +85.7 / 0
     - +315.3
     - +6.5
     - 0
     - 0
     - 19,740 cells, 3,440 um2, util 61.6%, 352 spare cells, 214 rows
   * - :doc:`release_1_3` top 1
     - realigner
     - stopped at global route
     -
     -
     -
     - 6
     - not routed
     - no buffering in either global placement, spare cells, hold aimed at 10 ps
   * - :doc:`release_1_3` top 2
     - realigner
     - final views
     - +14.1 / 0
     - not kept
     - +9.2
     - 0
     - 0
     - SRAMs 90 ps ahead, three-level scan_en tree on M6 and M7, 3,499 hold cells
   * - :doc:`release_1_3` top 2b
     - realigner
     - final views, GDS
     - +13.9 / 0
     - +447.8
     - +10.1
     - 0
     - 0
     - 32,676 cells, 5,129 um2, util 64.0%, 363 spare cells, 3,497 hold cells, the first release 1.3 build (e8a23f3)
   * - :doc:`release_1_3` top 3
     - realigner
     - final views
     - +15.1 / 0
     - not kept
     - +3.3
     - 0
     - 0 after 57 passes
     - tree branches evened out, 1,402 hold cells
   * - :doc:`release_1_3` top 4
     - realigner
     - stopped at detailed route
     -
     -
     -
     - 0
     - 66
     - SRAMs fed from the latest tree net that gives 90 ps
   * - :doc:`release_1_3` top 5
     - realigner
     - stopped at global route
     -
     -
     -
     - 4,752
     - not routed
     - global route keeps 30% of M6 free
   * - :doc:`release_1_3` top 6
     - realigner
     - final views, GDS
     - +14.9 / 0
     - not kept
     - +3.0
     - 0
     - 0 after 45 passes
     - 3 and 4 together, 1,200 hold cells, 71 pins over their slew limit
   * - :doc:`release_1_3` top 7
     - realigner
     - final views, GDS
     - +25.4 / 0
     - not kept
     - +10.2
     - 0
     - 0
     - scan_en tree held in the trees' design repair, 4,776 hold cells
   * - :doc:`release_1_3` top 8
     - realigner
     - final views, GDS
     - +19.0 / 0
     - not kept
     - +10.3
     - 0
     - 0
     - placer's buffering kept at the top, 37,531 cells, 2,566 hold cells, own logic 6.13 mW
   * - :doc:`release_1_3` top 9
     - realigner
     - stopped at detailed route
     -
     -
     -
     - 0
     - 1,453
     - prefetch registers in regions between the SRAMs; -177 ps on the global routes
   * - :doc:`release_1_3` top 10
     - realigner
     - stopped at detailed route
     -
     -
     -
     - 0
     - 704 after 9 passes
     - 9 with spare clusters in the regions and power recovery after the trees
   * - :doc:`release_1_3` top 11
     - realigner
     - stopped after the trees
     - -213.0 after the trees
     -
     -
     -
     - not routed
     - 10 with the placer's buffering kept
   * - :doc:`release_1_3` top 12
     - realigner
     - stopped at global route
     -
     -
     -
     - 1
     - not routed
     - placer's buffering kept in the main placement, power recovery after the trees
   * - :doc:`release_1_3` top 13
     - realigner
     - final views, GDS
     - +17.8 / 0
     - not kept
     - +10.1
     - 0
     - 0
     - placer's buffering kept in the main placement, 17,906 repair buffers, own logic 6.900 mW
   * - :doc:`release_1_3` top 14
     - realigner
     - stopped in the ECO
     - 0.0 / 0 at the ECO
     - not kept
     - +5.3
     - 0
     - 0
     - prefetch registers drawn back, SRAMs 90 ps ahead, 5,170 hold cells before the ECO
   * - :doc:`release_1_3` top 15
     - realigner
     - final views, GDS
     - +13.2 / 0
     - +447.8
     - +10.2
     - 0
     - 0
     - 31,943 cells, util 64.0%, 3,257 hold cells, 10,638 repair buffers, own logic 6.024 mW; flat setup -133.5 ps on the resets into the partitions
   * - :doc:`release_1_3` top 15b
     - realigner
     - final views, GDS
     - +15.5 / 0
     - +447.8
     - +10.2
     - 0
     - 0
     - 31,943 cells, util 64.0%, 363 spare cells, 3,257 hold cells, 10,638 repair buffers, own logic 6.030 mW, the release 1.3 layout

The placement pass rows were the layouts of the placement pass, from the netlists of that
synthesis. The top's rows before them used earlier netlists of the same RTL, which was still
changing, and row 4 of the output registers a netlist of our own from that RTL.

From the clock trees on, every run is timed in four scenes (``func`` and ``shift`` at the slow
and the fast corner): WNS is at SS, hold is the worst after hold repair at FF in either mode, and
routed rows are on extracted wires. The ``routed 2`` rows are the present layouts, the
partition's of commit 866b396 (unchanged, bit for bit, through commit 301ca1a) and the top's of
commit 301ca1a, and the ``top 2`` row the layout of the top's second whole sign-off run (commit
a71f07a). The ``routed 1`` rows had the partition's first outline, 64.5% used once routed. The
back-end runs used eight threads. Runs A to G of the top (closure of the shift timing, hold cells
and setup margin) sit on the partition's layout of commit e79f91d, and run G is the present top.
Sign-off's own readings of those layouts are in :doc:`shift_timing_closure` and
:doc:`signoff_closure`. The two ``eco_release_1_1`` rows are release 1.1, the ECO on the
partition of release 1.0 and the top's unchanged layout with it. The ``power_release_1_2`` rows
are release 1.2: WNS is the flow's own figure on the final layout, and for the top that of the
routed ECO. The ``release_1_3`` rows are release 1.3 and its attempts, built on four or six
threads, which gave the same layouts; the top's row 2b is the release layout.
   * - :doc:`release_1_4` partition
     - member_rx
     - final views, GDS
     - +90.2 / 0
     - +315.1
     - +6.7
     - 0
     - 0
     - 19,728 cells, 3,439 um2, util 61.6%, mended RTL, same outline and pins
   * - :doc:`release_1_4` top 1
     - realigner
     - final views, GDS
     - +12.9 / 0 at the ECO
     - not kept
     - +10.1
     - 0
     - 0
     - mended RTL; sign-off read 353 ps of slew at the status snapshot's capture gate enable
   * - :doc:`release_1_4` top 2
     - realigner
     - final views, GDS
     - +18.2 / 0
     - +430.1
     - +10.1
     - 0
     - 0
     - ECO redone with the slew split, 31,747 cells, util 64.1%, 5,339 hold cells, 8,050 repair buffers

.. toctree::
   :maxdepth: 1

   member_rx_outline
   constraint_gates
   realigner_channels
   realigner_output_registers
   setup_repair
   layout_gates
   placement_pass
   signoff_first
   signoff_whole
   scan_insertion
   clock_tree_plan
   member_rx_back_end
   realigner_back_end
   shift_timing_closure
   realigner_worst_paths
   realigner_west_region
   clock_tree_corners
   view_check
   mutant_survivors
   signoff_closure
   eco_release_1_1
   power_breakdown
   power_release_1_2
   release_1_3
   release_1_4
