Constraint gates on the committed SDC
=====================================

The floorplan stage reads each level's constraints and stops on any warning, and on any endpoint
that no timing path reaches. Both gates stopped the first runs on the committed files.

Run 1, member_rx: reset synchronizers
-------------------------------------

::

    FLOW-FAIL: unconstrained endpoints:
    g_lane[0].u_lane_reset_core_sync.u_sync.stage1$_DFF_P_/D
    ...
    u_core_reset_sync.u_sync.stage1$_DFF_P_/D

The reset ports have no input delay, only a ``set_max_delay 800 -ignore_clock_latency``. The
timer's own setup check lists the first synchronizer stage behind them as unconstrained, yet times
the path by the bound::

    Startpoint: core_rst_n (input port)
    Endpoint: u_core_reset_sync.u_sync.stage1$_DFF_P_
    Path Group: path delay
     800.00  800.00   max_delay
             769.30   slack (MET)

sign-off's own check of the same constraints passed. So the gate was too strict, not the
constraints. It now takes an endpoint from the setup check's list as unconstrained only when no
timed path reaches it, and stops if it cannot read the list. Until the gate was mended, runs used a
copy of the constraints with a zero input delay on the resets.

Run 2, realigner: lane input pattern
------------------------------------

::

    [WARNING STA-9738] constraints/realigner.func.sdc line 54, set_input_delay: with no -add_delay
    it ousts the delay for clock rx_lane_clk_1, first at rx_lane_data_10[31].

The pattern ``rx_lane_data_${lane}*`` of lane 1 also matches lanes 10 to 15, so their inputs are
first put on ``rx_lane_clk_1`` and only later on their own clocks. The result is right because lanes
10 to 15 come last in the loop, but the pattern is wrong, and the gate rightly stops. The pattern
``rx_lane_data_${lane}[*]`` matches one lane. The top's placement runs so far used a copy of the
constraints with that pattern; the committed file still has the old one.
