Top placement by region
=======================

The top is 498.5 x 164.43 um. The four partitions fill the south edge from x = 64.8 um east, the
eight SRAMs stand along the north edge from y = 79.34 um, and the floorplan leaves a west region
of 63.7 x 162.3 um (x below 64.8 um) next to the APB and ``signal_fail`` pins. The specification
gives that strip to ``apb_regs``, the DPLL and the clock and reset entry. This record counts where
the placer put the top's own cells in the final layout of commit 301ca1a, to see whether the
region is used and how full the channels between the SRAMs are.

The figures come from the final DEF (cell origins and sizes from the LEFs, the routed wires of
every signal net), counted with a short script that is not kept in the repository. Registers keep
their module's name after synthesis, so they are counted by name. Every other cell is counted with
the module of the first named register that its output reaches, so a buffer on a path into the
output registers counts for ``u_protection_select``.

Regions
-------

.. list-table::
   :header-rows: 1

   * - region
     - bounds (um)
     - free area
     - cell area used
     - signal tracks used, M2 to M7
   * - west region
     - x 1.08 to 64.8, full height
     - 10,340 um2
     - 3.1%
     - 1%, 2%, 3%, 1%, 2%, 1%
   * - channel below the SRAMs
     - y 68.04 to 79.34, x from 64.8
     - 4,890 um2
     - 24.2%
     - 37%, 14%, 60%, 16%, 58%, 10%
   * - gaps between the SRAMs
     - y from 79.34, outside the macros
     - 13,999 um2
     - 28.4%
     - see the next table
   * - lane rows
     - y 1.08 to 6.48, under the partitions
     - 2,336 um2
     - 9.2%
     - not counted

Track use is the routed length on a layer over the region's area divided by the layer's pitch.
The gaps between the SRAMs differ widely, so they are listed one by one. The pin channels are
those between the two SRAMs of one member, which face each other.

.. list-table::
   :header-rows: 1

   * - gap (x, um)
     - width
     - cells
     - cell area used
     - tracks used M3, M4, M5, M6
     - largest users
   * - 64.8 to 73.5, west of W0's SRAMs
     - 8.7 um
     - 803
     - 16.1%
     - 7%, 6%, 7%, 5%
     - settings transfer 559, APB registers 141
   * - 106.7 to 126.2, W0 pin channel
     - 19.5 um
     - 5,385
     - 47.7%
     - 40%, 35%, 44%, 28%
     - W0 deskew buffer 3,313, selector 823, fill monitor 407
   * - 159.5 to 183.2, W0 to W1
     - 23.7 um
     - 7,131
     - 51.3%
     - 32%, 21%, 35%, 21%
     - DPLL 3,626, fill monitor 2,177, selector 428
   * - 216.5 to 236.0, W1 pin channel
     - 19.5 um
     - 4,422
     - 41.3%
     - 34%, 33%, 43%, 23%
     - W1 deskew buffer 2,670, selector 569, DPLL 406
   * - 269.2 to 292.9, W1 to P0
     - 23.7 um
     - 3,213
     - 23.0%
     - 22%, 15%, 32%, 19%
     - selector 1,455, status snapshot 472, port buffers 421
   * - 326.2 to 345.7, P0 pin channel
     - 19.5 um
     - 2,565
     - 29.1%
     - 18%, 27%, 22%, 15%
     - P0 deskew buffer 1,858, selector 591
   * - 378.9 to 402.7, P0 to P1
     - 23.7 um
     - 276
     - 1.4%
     - 3%, 1%, 2%, 4%
     - P1 deskew buffer 229
   * - 435.9 to 455.4, P1 pin channel
     - 19.5 um
     - 2,422
     - 25.4%
     - 15%, 25%, 19%, 6%
     - P1 deskew buffer 2,004, selector 387
   * - 488.7 to 497.4, east of P1's SRAMs
     - 8.7 um
     - 0
     - 0%
     - 0%
     - 

The routing report of the route stage points the same way. Before its repair, global routing
found 11% of the die asking for more than detailed routing can fill, up to 131% near (127.7,
151.6) um in the W0 pin channel, and during repair 9%, up to 146% near (237.1, 99.2) um in the W1
pin channel. The final route has no overflow.

Cells by module
---------------

Cells, with the named registers among them in parentheses.

.. list-table::
   :header-rows: 1

   * - module
     - west region
     - channel below SRAMs
     - gaps between SRAMs
     - lane rows
     - total
   * - ``u_apb_regs``
     - 672 (83)
     - 717 (0)
     - 262 (37)
     - 104 (0)
     - 1,755 (120)
   * - ``u_settings_transfer``
     - 299 (59)
     - 141 (10)
     - 870 (123)
     - 0
     - 1,310 (192)
   * - ``u_status_snapshot``
     - 826 (220)
     - 2,965 (880)
     - 1,059 (251)
     - 550 (148)
     - 5,400 (1,499)
   * - ``u_dpll``
     - 0
     - 11 (2)
     - 4,350 (496)
     - 0
     - 4,361 (498)
   * - ``u_fill_monitor``
     - 33 (4)
     - 965 (70)
     - 2,707 (392)
     - 17 (0)
     - 3,722 (466)
   * - ``u_protection_select``
     - 0
     - 1,417 (12)
     - 4,268 (274)
     - 104 (0)
     - 5,789 (286)
   * - ``u_read_sequencer``
     - 0
     - 7 (0)
     - 209 (47)
     - 0
     - 216 (47)
   * - ``u_buffer_w0``
     - 0
     - 198 (39)
     - 3,531 (862)
     - 15 (5)
     - 3,744 (906)
   * - ``u_buffer_w1``
     - 0
     - 91 (0)
     - 3,076 (906)
     - 43 (0)
     - 3,210 (906)
   * - ``u_buffer_p0``
     - 0
     - 162 (18)
     - 2,126 (888)
     - 1 (0)
     - 2,289 (906)
   * - ``u_buffer_p1``
     - 0
     - 754 (132)
     - 2,343 (774)
     - 0
     - 3,097 (906)
   * - port buffers, clock tree, partition inputs
     - 614
     - 237
     - 1,416
     - 689
     - 2,956
   * - all of the top's cells
     - 2,444
     - 7,665
     - 26,217
     - 1,523
     - 37,849

So the west region holds 6.5% of the top's cells on 3.1% of its area, and 69% of them stand in
the gaps between the SRAMs. Of the 258 output registers, 249 are in those gaps (116 between W1
and P0, 65 between W0 and W1, 63 in W1's pin channel, 5 in W0's) and 9 in the channel below. The
floorplan's region for them, x 231.1 to 331.1 um in that channel, holds none of them, for the
reason given in :doc:`realigner_worst_paths`.

APB, settings and status
------------------------

The west pins are ``apb_*`` (83 pins at x = 0, y 9.0 to 84.5 um), ``signal_fail[3:0]`` (y 3.5 to
6.2 um), ``core_clk`` and ``core_rst_n`` (y 8.1 and 7.2 um) and the scan pins (y 86.4 to 161.0
um).

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - x (um)
     - y (um)
     - in the west region
   * - ``u_apb_regs.prdata``
     - 32
     - 18.0 to 54.9
     - 42.0 to 76.5
     - 32
   * - ``u_apb_regs`` settings (dwell, fill target, gains, guards, hysteresis, slew)
     - 82
     - 58.0 to 68.3
     - 79.5 to 95.7
     - 45
   * - ``u_settings_transfer.transfer_q``
     - 87
     - 57.1 to 70.3
     - 79.2 to 98.4
     - 38
   * - ``u_settings_transfer.settings_q``
     - 87
     - 63.4 to 174.0, median 110.0
     - 77.1 to 133.5
     - 3
   * - ``u_status_snapshot.core_snapshot_q``
     - 681
     - 56.5 to 287.4, median 129.2
     - 1.5 to 150.0
     - 87
   * - ``u_status_snapshot.apb_snapshot_q``
     - 681
     - 57.6 to 286.4, median 122.9
     - 1.5 to 162.4
     - 86
   * - ``u_fill_monitor.signal_fail_q``
     - 4
     - 55.9 to 59.5
     - 66.8 to 78.2
     - 4
   * - ``u_dpll`` (all)
     - 498
     - 109.7 to 225.5, most 163 to 180
     - 75.2 to 162.1
     - 0
   * - ``u_fill_monitor`` (all)
     - 466
     - 55.9 to 180.2, most 109 to 180
     - 66.8 to 125.4
     - 4

The distances below are Manhattan, from each register to the registers, pins or ports at the
other end of its logic, counted once for every such pair.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - pairs
     - median
     - largest
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable`` ports
     - ``u_apb_regs.prdata``
     - 448
     - 29 to 50 um
     - 121 um
   * - ``u_apb_regs.prdata``
     - ``apb_prdata`` ports
     - 32
     - 26 um
     - 109 um
   * - ``u_apb_regs`` settings
     - ``transfer_q``
     - 110
     - 4 um
     - 17 um
   * - ``transfer_q``
     - ``settings_q``
     - 87
     - 47 um
     - 155 um
   * - ``settings_q``
     - ``u_dpll.setpoint_q``
     - 1,050
     - 120 um
     - 140 um
   * - ``settings_q``
     - other DPLL registers
     - 1,408
     - 13 to 54 um
     - 69 um
   * - partition ``oh_*`` and ``stat_*`` pins
     - ``core_snapshot_q``
     - 304
     - 92 to 171 um
     - 431 um
   * - ``u_fill_monitor``
     - ``core_snapshot_q``
     - 168
     - 39 to 51 um
     - 141 um
   * - ``core_snapshot_q``
     - ``apb_snapshot_q``
     - 681
     - 3 um
     - 231 um
   * - ``apb_snapshot_q``
     - ``u_apb_regs.prdata``
     - 736
     - 143 um
     - 320 um

The APB registers and the transfer registers sit where the plan puts them, at the west edge
within 20 to 70 um of their pins, half of them just east of the region's edge at the foot of W0's
first SRAM. The settings in force (``settings_q``) have drifted halfway to the DPLL, whose
setpoint registers are 120 um away, and those are the paths of the class "logic depth" in
:doc:`realigner_worst_paths` (+48.7 ps). Their input is the transfer register under an 800 ps bound
with 262 ps to spare, so they could stand beside the DPLL. The status snapshot follows its
sources: its core side is fed from the partitions' overhead and status pins across 430 um, and
each APB copy sits next to its core register. 80 core registers and 68 APB copies stand in the
lane rows under the partitions. Its APB read mux then reaches the copies over 143 um (median) in
the 10 ns APB cycle. The ``signal_fail`` registers are in the west region, 123 um from their pins.
None of the DPLL's 498 registers is in the west strip that the specification gives it. The DPLL
sits with the fill monitor in the gap between W0 and W1, and it has paths of +50.2 and +52.6 ps
into the fill monitor.

What the figures suggest:

- The west region is nearly empty (3.1% of its area, 1% to 3% of its tracks), while the gaps
  between the SRAMs of W0 and W1 are the fullest area of the top (41% to 51% of their area, up to
  44% of their M5 tracks) and the channel below the SRAMs uses 60% of its M4 and 58% of its M6
  tracks.
- The APB side of the status crossing (681 copies), the APB registers and the transfer registers
  would fit the west region many times over (about 900 registers). Moving the APB copies there
  stretches each crossing by the distance of its core register from the region, a median of 64 um
  and up to 223 um. The 800 ps bound takes today's longest pair, 231 um apart, with 229 ps to
  spare.
- ``settings_q`` beside the DPLL would shorten the setpoint paths by about 100 um.
- Holding the output registers in their region again would take 249 registers out of the gaps of
  W0, W1 and P0, where the DPLL, the fill monitor and W1's deskew buffer are crowded.
- Moving the DPLL into the west strip, as the specification plans, would stretch its paths into
  the fill monitor (+50.2 ps today) by about 100 um, and moving the fill monitor with it would
  stretch the partition outputs into it, which already need the repeaters that the ECO stage added
  after routing. The figures speak for leaving the DPLL where it is.

Decision
--------

No region is added for the APB registers, the settings transfer or the status snapshot. The APB
registers and the transfer registers already sit at the west edge, within 20 to 70 um of their
pins. The status snapshot's APB copies stand next to their core registers, so all 681 crossings
stay short, and the APB read mux that gathers them has the 10 ns APB cycle. A region by the west
pins would stretch every crossing instead, by up to 223 um. ``settings_q`` stays free too, since
its paths into the DPLL are logic-depth paths with 48.7 ps in hand. The DPLL and the fill monitor
stay in the gap between W0 and W1, next to the deskew buffers whose positions they read and whose
read strobe they drive, and the specification now says so.

The one change is the output registers' region, which the scan stage had emptied. Run G of
:doc:`shift_timing_closure` holds the 258 registers in a 200 um region of the channel below the
SRAMs, out of the gaps of W0, W1 and P0 (a 100 um region overflowed the global route by 198 at its
west end). Its global route has no overflow, and the empty west region costs area only: the
outline is locked, and the region is 13% of it.
