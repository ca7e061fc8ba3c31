First sign-off runs
===================

The partition had its first whole sign-off run on the routed layout of commit 9f54cf2, and the top
a timing-only run (``--only slack,electrical,clocks``) on its routed layout of the same flow. Our
own checks ran on the routed builds of the flow of commit 7b95969, whose scan stage was still being
reworked.

Partition
---------

Every layout, deck and logic check passes: DRC and LVS clean, no router violation, IR drop
0.19% against the partition's 0.3% share, crossings 11 of 11, equivalence and the RTL proof, and
coverage of 99.0% of lines and 98.6% of branches. The run fails on three related items, all from
scan in the functional mode::

    slack  setup/func/SS -0.2258 ns, scan_lockup_2_2/Q to u_lane_deskew.entry[3][15][23]$_DFFE_PP_/SI;
           8 of 11426 endpoints miss
    slack  hold/func/FF -0.020872 ns, scan_lockup_4_4/Q to u_lane_deskew.entry[3][9][5]$_DFFE_PP_/SI
    constrained  output_delay/func: 8 outputs have no set_output_delay: scan_out[0] ...
    exceptions   1 of 18 exceptions match no path: set_false_path at constraints/member_rx.func.sdc:66

The lockup latches feed the next chain segment's SI pins, and the functional constraints time that
path although ``scan_en`` is held at 0. The scan flop's SI setup arc carries no condition on SE, so
case analysis does not remove it. The fix is a bounded exception on SI in the functional mode,
proved by the equivalence check with ``scan_en`` held at 0, and an output delay on ``scan_out`` in
place of the false path that now matches nothing. Neither is in this commit.

Top
---

Setup is met at every corner (+34 ps at SS in func, +1.47 ns in shift), and the top's own clock
skew is 55 ps. Hold misses by 77.5 ps at six endpoints, again a lockup latch into an SI pin
(``scan_lockup_4_4/Q`` to ``u_status_snapshot.core_snapshot_q[552]/SI``), and 16 partition
``scan_in`` pins are over their slew limit (worst 1.015 ns on ``u_member_p0/scan_in[2]``), because
the top's scan wires to the partitions are not buffered yet.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run, both levels
     - pass, no unknown control output after reset
   * - scan shift, 40 chains
     - pass (partition chains of 714 and 715 flops, top chains of 841 and 842)
   * - Gray pointer buses
     - pass, worst 242.5 ps end to end and 37.6 ps skew (800 and 200)
   * - clock trees over both levels
     - pass, core_clk 88.3 ps skew and 486.2 ps insertion (100 and 595), lanes 40.7 ps and
       170.8 ps (80 and 350)
   * - flat timing
     - fail, setup met (+22.3 ps) but fast-corner hold misses between the levels: -28.3 ps at
       357 endpoints in shift, -6.2 ps into lockup latches, -1.9 ps into ``signal_fail_q[3]``
   * - SLVT share
     - pass, 1.20% (partition) and 7.93% (top)

Not run yet: the top's whole sign-off run (DRC, LVS, IR, power, levels), and the own checks on
the layout of this commit.
