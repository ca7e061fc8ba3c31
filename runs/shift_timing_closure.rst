Shift timing between the levels, references per corner, and hold cells
=======================================================================

The top reached sign-off on the layout of commit 301ca1a with three fixes that treated symptoms.
The ECO stage padded every shift input by 50 ps at FF and put six delay cells on each lane reset
into the partitions, and the top carried 4,575 hold cells. This record follows the runs that
replaced them (A to G below, all of the top; the partition's layout is that of commit e79f91d
throughout, and its own GDS did not change after A).

Shift arcs in the partition's views
-----------------------------------

The partition's Liberty models were written from the functional constraints, so they had no arc
from ``test_clk``. The top's runs could not see a shift path into or out of a partition, and only
the flat run of both levels found the lane resets' hold. Each corner's model is now written twice,
once per mode, each in a session with that corner alone, and the two are joined into one library
(778 arcs from ``test_clk`` added to the functional model). At the top, the shift constraints hold
``core_clk`` and the lane clocks at 0, so only the ``test_clk`` arcs act in that mode, and the
functional constraints hold ``test_clk``, so only the others act there.

With the arcs in place, the top's own hold repair sees the lane resets and the partition outputs
in shift. Both fixed-delay steps were removed from the ECO stage. No step of that kind is left.

References per corner
---------------------

The shift inputs count from the register whose clock arrival is nearest the mean. The flow timed
both corners in one session, where one register is chosen for both, and it read up to 17 ps late
at FF. Each scene is now a mode of its own, and while one corner's constraints are read the other
corner's clock ports are held at 0, so the choice sees one corner as sign-off's does. The ten worst
shift input paths at FF on run G (ps):

.. list-table::
   :header-rows: 1

   * - endpoint
     - flow (final stage)
     - one-corner session, flow's parasitics
     - one-corner session, sign-off's parasitics
   * - ``u_settings_transfer.u_apb_reset_sync.stage1/D``
     - 18.2
     - 20.2
     - 19.1
   * - ``u_dpll.dwell_count_q[16]/SE``
     - 25.1
     - 27.1
     - 25.7
   * - ``u_settings_transfer.transfer_q[34]/SI``
     - 27.7
     - 29.7
     - 27.7
   * - ``u_apb_regs.fill_target_q[0]/SI``
     - 31.0
     - 33.0
     - 31.0
   * - ``u_member_w0/rx_lane_rst_n_3``
     - 36.3
     - 36.2
     - 25.0
   * - ``u_member_w0/rx_lane_rst_n_1``
     - 36.4
     - 36.3
     - 25.0
   * - ``u_member_p0/rx_lane_rst_n_1``
     - 39.8
     - 39.7
     - 35.0
   * - ``u_member_p0/rx_lane_rst_n_3``
     - 39.8
     - 39.7
     - 35.1
   * - ``u_status_snapshot.apb_snapshot_q[208]/SI``
     - 40.1
     - 42.1
     - above 36.3
   * - ``apb_pready`` (output)
     - 20.7
     - not in its ten
     - not in its ten

The one-corner sessions are ``scripts/input_hold.tcl`` in sta (top netlist, the partition's FF
library, the committed shift constraints), the flow's figures come from the final stage's
``reports/shift_input_hold.rpt``. On the same parasitics the flow and a one-corner session agree
within 2 ps. The lane resets into the partitions read 5 to 11 ps less with sign-off's own
extraction, which puts less capacitance on the ``test_clk`` net to the partition pins than the
flow's (sign-off re-extracts the layout). Every path still has 19 ps or more.

``test_clk`` into the trees
---------------------------

In shift ``test_clk`` reaches every tree through its root mux. On the layout of commit 301ca1a the
``apb_clk`` tree's registers were 58 ps ahead of the ``core_clk`` tree's at SS, and the partitions'
registers about level with them. Delay cells ahead of the root muxes' test inputs and the
partitions' ``test_clk`` pins now place each tree. Run A made all trees level, which moved the
cost instead of removing it: the status copy of about 700 bits from ``core_clk`` registers into
``apb_clk`` registers, a plain register-to-register copy, then needed hold cells on every bit.
A copy needs none when its launching tree is the later one, so the plan follows the widest copy
between each pair of trees: the ``apb_clk`` tree 60 ps ahead, and the partitions' registers 20 ps
behind the top's ``core_clk`` tree (their beat, status and overhead outputs, about 230 bits each).
The specification states this plan, and that the shift mode covers the capture cycles too.

The partition needs no such plan. Its lane trees sit 13 to 18 ps ahead of its core tree in shift
at SS (166 to 171 against 184 ps), and its 1,459 hold cells are mostly the lane input delays that
the specification budgets (1,064 of them on the lane registers' D pins, about eight buffers for
each of the 132 inputs at FF).

Hold cells
----------

Hold cells at the top, by the registers they feed (layout of commit 301ca1a, runs B and G):

.. list-table::
   :header-rows: 1

   * - sink
     - 301ca1a
     - B
     - G
   * - status snapshot, APB copy (``apb_snapshot_q``)
     - 480 (both copies)
     - 715
     - under 10
   * - status snapshot, core copy (``core_snapshot_q``)
     -
     - 740
     - 489
   * - deskew buffers (``even_beat_q``, ``write_word_q``, read words)
     - 947
     - 488
     - 624
   * - settings transfer
     - 338
     - 130
     - 162
   * - lane resets into the partitions (ECO delay cells)
     - 96
     - 0
     - 0
   * - shift inputs (ECO delay cells)
     - 8
     - 0
     - 0
   * - all
     - 4,575
     - 3,010
     - 3,204

The other cells feed repeaters on long nets (550) or small groups. Two causes remain. Estimated
wires ahead of routing read hold 20 to 40 ps worse than the extracted ones on copies between
clock-gated branches (``even_beat_q`` to ``write_word_q`` in each deskew buffer, the partitions'
outputs into ``core_snapshot_q``), where a final layout showed 44 ps of slack on a path that had
taken two cells at placement. And the hold target went up: run G's ECO pads every
path to 12 ps on the extracted wires, so that the flat run keeps 10 ps. Run G lets hold repair use
the HB delay cells (1,251 HB2, 414 HB3 and 42 HB4 of its 3,204), each worth about three buffers at
FF.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow at the ECO, setup / hold (ps)
     - hold cells
     - result
   * - 301ca1a
     - before
     - +5.1 / +10.2
     - 4,575
     - sign-off +27.6 / +12.1, flat +5.8 / +3.9
   * - A
     - shift arcs, references per corner, trees level in shift, fixed delays removed
     - +28.0 / +8.3
     - 5,330
     - status copy into ``apb_clk`` took 2,517 cells
   * - B
     - ``apb_clk`` tree 35 ps ahead
     - +63.3 / +5.6
     - 3,010
     - sign-off +72.3 / +4.9, flat +64.5 / +5.6
   * - C
     - 60 ps ahead, partitions 20 ps behind, setup repair on failing paths only at global
       route, ECO hold margin 12 ps
     - +41.2 / +7.4
     - 2,614
     - the ECO held every net that kept its limits, so hold repair could add nothing
   * - D
     - settings transfer fix (first form), hold margin 0 ahead of routing, HB delay cells
     - +31.5 / -13.2
     - 2,771
     - same cause as C, now with a miss
   * - E
     - ECO in two steps: limits with nets held, then setup and hold with none
     - stopped
     - 2,709 in the ECO alone
     - 401 ends under 12 ps after margin 0 ahead of routing
   * - F
     - settings transfer fix (final form), scan flops keep their group, hold margin 5 ps
     - stopped at global route
     -
     - overflow 198 in the output registers' region
   * - G
     - output register region 200 um wide
     - +19.1 / +12.1
     - 3,204
     - sign-off +33.2 / +10.1, flat +23.3 / +12.1

Every figure is at SS for setup and FF for hold, 5% derates, extracted wires. Sign-off's figures
are its timing group on each layout (``signoff run --only timing``), the flat ones the project's
flat run of both levels.
