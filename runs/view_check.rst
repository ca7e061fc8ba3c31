Partition models against the flat run
=====================================

The hand-off carries the partition's Liberty models, and the top's own runs and sign-off time the
top with them. ``make check-views`` checks that the models tell the truth: it times the top with
the partition's model of each corner (both modes joined) and the same top read flat with the
partition netlists and their parasitics, at SS and FF in both modes, each in a session of one
corner, and compares the worst setup and hold slack of each clock in three classes of path. A
difference over 5 ps is listed, and one over 10 ps fails unless it is explained. Both sessions take
the port references that sign-off takes, those of the top's own registers.

The run below is on the partition's layout of commit e79f91d and the top's of run G
(:doc:`shift_timing_closure`), two sessions at a time, in about 15 minutes. Figures in ps,
difference = model - flat::

    scene     class            group               setup flat  model   diff    hold flat  model  diff
    func_SS   top              core_clk            23.3        23.3    +0.0    56.8       56.8   +0.0
    func_SS   from_partitions  core_clk            162.0       158.7   -3.3    89.2       88.0   -1.2
    func_SS   into_partitions  core_clk            124.4       124.4   +0.1    182.3      179.5  -2.9
    func_SS   into_partitions  core_clk/max_delay  64.5        204.4   +139.9  none       none   -
    func_SS   into_partitions  rx_lane_clk_*       479.2       479.3   +0.1    85.7       83.4   -2.3
    func_FF   top              core_clk            267.3       267.3   +0.0    12.1       12.1   +0.0
    func_FF   from_partitions  core_clk            507.6       505.4   -2.2    29.1       29.0   -0.1
    func_FF   into_partitions  core_clk/max_delay  408.8       498.1   +89.2   none       none   -
    func_FF   into_partitions  rx_lane_clk_*       622.8       622.7   -0.1    17.1       15.5   -1.7
    shift_SS  from_partitions  test_clk            5114.7      5110.0  -4.7    110.3      109.1  -1.2
    shift_SS  into_partitions  test_clk            3381.3      3381.3  -0.1    114.9      110.6  -4.3
    shift_FF  top              test_clk            1602.4      1602.4  +0.0    12.1       12.1   +0.0
    shift_FF  from_partitions  test_clk            5375.6      5372.7  -2.9    34.6       34.6   -0.0
    shift_FF  into_partitions  test_clk            4480.7      4480.6  -0.1    39.1       36.2   -2.9
    PASS

Every difference is under 5 ps but one class. The resets into the partitions are bounded by
``set_max_delay -ignore_clock_latency`` at the partition pins, and the model's setup arc at
``core_rst_n`` takes off the partition's own clock insertion, which the bound ignores, so the model
gives them about that insertion more slack (139.9 ps at SS, 89.2 ps at FF). The flat timing check
holds the bound itself. Where the models differ otherwise, they read slightly worse than flat
(hold into the partitions 1.7 to 4.3 ps, setup out of them 2 to 5 ps), which is the safe side.

The check was seen to fail on models from the wrong corner and mode, on an earlier copy of these
layouts:

- the FF model given as the SS one: 37 faults, among them the top's ``core_clk`` hold at -88.2 ps
  against the flat run, hold out of the partitions at -120.5 ps and the lane setup 123 to 132 ps
  off;
- the functional model alone in shift: both partition classes have paths only in the flat run,
  which fails at once.
