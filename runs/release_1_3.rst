Release 1.3: base layers with spare cells
=========================================

Release 1.3 keeps release 1.2's RTL, benches and mutant draw, and builds the layouts of both
levels again, with spare cells in both and with the top's hold cells and repair buffers worked on
at their causes. Release 1.2 had aimed the top's routed hold at 20 ps at every endpoint so that the
flat reading of both levels passed, which put 5,322 hold cells into the top and cost it setup (flat
+2.0 ps at SS). It also carried 15,291 repair buffers beside its 16,739 logic cells. Every layout
below was built from RTL on four or six threads, which give the same layout here: the top of
attempt 2b, built again on four threads from the release commit, came out the same, cell for cell.

The first release run of release 1.3 (commit e8a23f3, attempt 2b below) met the hold and margin
work but took 6.662 mW in the top's own logic, over the goal of 6.099 mW. The release layout is
attempt 15b. It draws the prefetch registers back to their SRAMs, clocks the SRAMs 60 ps ahead
again and gives RVT to cells with setup to spare after the ECO, and its own logic takes 6.030 mW
(Power of the top's own logic).

Where the hold cells came from
------------------------------

We first read the flat check's worst paths on release 1.2. The worst hold in ``func`` at FF ran
from ``signal_fail[3]`` into ``u_fill_monitor.signal_fail_q[3]`` (+2.8 ps flat), and in ``shift``
from ``scan_in[6]`` into the status snapshot (+7.6 ps). Both count from a port reference, the
register nearest the mean clock arrival. Read flat, the partitions' 14,376 ``core_clk`` registers
are among the candidates, and they were 18 to 29 ps ahead of the top's own registers at SS (W0 5 ps
behind) and 16 to 29 ps ahead at FF. The flat reference therefore lay 12 ps (SS) and 17 ps (FF)
ahead of the top's own, and every input path read that much worse. The partition's own insertion
matches its view (201 against the planned 199 ps at SS). The offset comes from the top's tree on
the routed wires, against the global-route estimate on which the partition pins are matched.

That explains the few port paths, but not the 5,322 cells. Traced from each hold cell to the start
and end of its path in the final netlists, they sat on these paths:

.. list-table::
   :header-rows: 1

   * - paths
     - release 1.2
     - release 1.3
   * - status snapshot: counters into the snapshot registers, and the snapshot's chain
     - 958
     - 1,442
   * - inside ``u_buffer_*`` (packing, prefetch, scan)
     - 1,169
     - 681
   * - partition beats into the beat registers of ``u_buffer_*``
     - 1,305
     - 481
   * - SRAM read data into the prefetch registers
     - 135
     - 241
   * - SRAM inputs (write data, address, enables)
     - 909
     - 109
   * - settings transfer
     - 368
     - 84
   * - other
     - 478
     - 459
   * - all
     - 5,322
     - 3,497

So we took the second of the two ways open: the input ports that the flat reading needs keep a
margin of their own, and every other endpoint is aimed at 10 ps on the routed wires, against the
20 ps of release 1.2. ``signal_fail*``, ``scan_in*`` and ``scan_en`` must keep 30 ps of hold at FF
in both modes (the 10 ps aim, the 17 ps of the reference and a 3 ps guard), and the ECO stage puts
delay cells right behind a port that keeps less. Their paths have hundreds of picoseconds of setup
in hand. In the release layout every one of them already kept 30 ps, so none was needed. Balancing
the partitions' clocks to the top's on the routed wires would have moved the setup and hold of the
900 or so bits between the levels, and would have left the causes below, which set the count.
The 10 ps aim is the margin that the flow adds beyond the sign-off constraints. A flat reading of
both levels reads the paths between the levels up to 4.7 ps otherwise than the partition's views
do (view check), so 10 ps keeps the flat goal of 5 ps. Setup on the routed top is aimed at 12 ps,
since the flat reading reads the same wires.

The causes that set the count, and what we did about each:

- The scan stage's first global placement, which only orders the chains, buffered for timing, and
  its 13,000 buffers stayed in the netlist. Both global placements now leave the netlist alone,
  and design and setup repair after the placement buffer where a limit or a path asks for it. The
  top's placement went from 34,343 to 25,014 cells.
- The SRAMs were clocked 60 ps ahead of the nearest leaf. Their write registers sit behind a clock
  gate on an early branch, and P0's and P1's SRAMs missed their write data's hold by up to 14 ps at
  some 900 pins after the trees. Clocked at least 90 ps ahead (attempts 2 to 13), the SRAM inputs
  took 109 hold cells in place of 909. W1's SRAMs came out 118 and 126 ps ahead, since no later
  tree net within reach gave 90 ps, and their read data then took more hold cells (241 in place
  of 135). Once the prefetch registers stood beside their SRAMs (attempt 14), the read data missed
  their hold by up to 30 ps at 90 ps, so the release layout is back at 60 ps.
- The tree builder balances the branches behind clock gates against the free ones only coarsely.
  In the release layout the status snapshot's gated counters come out 68 ps ahead of the snapshot
  registers that take them at FF, and that class grew to 1,442 cells. Evening the branches out after
  the tree (attempts 3 and 4) took it to about 450, but crowded the routes (below).
- On the global routes the selector's paths to ``odu_data`` missed setup by about 150 ps. The
  setup repair there was taken back when it cost hold, and hold repair then padded 363 endpoints
  with 3,236 cells while it resized 3,483 cells for setup. In attempts 3 and 4 the setup repair
  stood and the global-route stage took under 1,000 hold cells.
- The ECO stage's second repair, for setup and hold, also ran design repair, whose own reading
  counted some 1,700 pins at the ECO's slew limit that the first step's report does not see, and
  buffered them by the hundred. It now runs without design repair, after the first step has held
  every net to the limit.

Attempts
--------

Each attempt is the top built from RTL on the partition of its own flow. Flat figures are the flat
check of both levels (setup at SS in ``func``, hold at FF in each mode). Hold cells and repair
buffers are counted in the final netlist.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - outcome
     - hold cells
     - repair buffers
     - flat setup, hold func, hold shift
   * - release 1.2
     - aim 20 ps everywhere
     - routed
     - 5,322
     - 15,291
     - +2.0, +2.9, +7.6 ps
   * - 1
     - no buffering in either global placement, spares, aim 10 ps, ports 30 ps
     - global route overflowed by 6 at the foot of W1's second SRAM, not routed
     -
     - 7,791 at placement
     -
   * - 2
     - 1 with the SRAMs 90 ps ahead and the ``scan_en`` tree in three levels on M6 and M7
     - routed in 16 passes with 0 violations
     - 3,499
     - 11,400
     - not read
   * - 2b
     - 2 with the ECO's setup and hold repair without design repair (first release run, e8a23f3)
     - routed, ECO at +13.9 ps setup and +10.1 ps hold
     - 3,497
     - 11,336
     - +24.0, +14.1, +9.5 ps
   * - 3
     - 2 with the tree's branches evened out after the tree and no test-clock delay cell that
       overshoots
     - routed, but detailed routing took 57 passes and 34 minutes, and the ECO, still with design
       repair, ended at +3.3 ps of hold
     - 1,402
     - 10,511
     - not read
   * - 4
     - 2b with the SRAMs fed from the latest tree net that gives 90 ps
     - detailed routing left 66 violations (M6 shorts at the foot of the selector's channel)
     -
     -
     -
   * - 5
     - 4 with the global route keeping 30% of M6 free
     - global route overflowed by 4,752
     -
     -
     -
   * - 6
     - 3 and 4 together, with 2b's ECO
     - routed in 45 passes; the ECO's rounds did not route where the wires were crowded and went
       back: +3.0 ps of hold in ``shift`` at FF and 71 pins over their library slew limit
     - 1,200
     - not read
     - not read
   * - 7
     - 6 without 3's tree repair, with the ``scan_en`` tree held during the trees' design repair
     - routed in 18 passes, ECO at +25.4 ps setup and +10.2 ps hold
     - 4,776
     - 11,209
     - not read
   * - 8
     - 2b with the placer's buffering kept at the top (both global placements), after the release
       run
     - routed, ECO at +19.0 ps setup and +10.3 ps hold with 22 nets over the ECO's slew limit; own
       logic 6.13 mW (power check alone)
     - 2,566
     - 17,077
     - not read
   * - 9
     - 2b with the prefetch registers in a region between each buffer's two SRAMs, 40 um tall
     - after the trees +3.7 ps; on the global routes ``odu_data`` missed by 177 ps, and repair
       added 3,754 buffers and 4,264 hold cells; detailed routing stopped at 1,453 violations at
       the foot of the channel between W1's and P0's SRAMs
     -
     -
     -
   * - 10
     - 9 with the spare clusters in the regions' groups (one had been pushed 43 um out) and power
       recovery after the trees above 60 ps
     - +38.8 ps after the trees, -158 ps on the global routes, 3,977 hold cells there; detailed
       routing at 704 violations after nine passes, stopped
     -
     -
     -
   * - 11
     - 10 with the placer's buffering kept
     - -213 ps after the trees: the selector's select lines ran to all four channels; stopped
     -
     -
     -
   * - 12
     - 2b with the placer's buffering kept in the main placement and power recovery after the trees
     - global route overflowed by 1 at the west edge of W1's first SRAM
     -
     -
     -
   * - 13
     - 2b with the placer's buffering kept in the main placement
     - routed, ECO at +17.8 ps setup and +10.1 ps hold; own logic 6.900 mW (power check alone),
       since the placer's buffers leak 542 uW and 80 prefetch registers of P0's second SRAM still
       stood 170 to 230 um away
     - 3,401
     - 17,906
     - not read
   * - 14
     - 2b with every prefetch register drawn back within 20 um of its read pin after global
       placement (991 of 2,048 moved), and threshold recovery after the ECO
     - the read data missed hold at the prefetch registers by up to 30 ps on the global routes;
       5,170 hold cells after routing, and the ECO ended at 0.0 ps setup and +5.3 ps hold, under
       its aims
     - 5,170 before the ECO
     -
     - not read
   * - 15
     - 14 with the SRAMs clocked 60 ps ahead again (release run of c1de1a0)
     - routed in 23 passes, ECO at +15.4 ps setup and +10.2 ps hold, then 2,244 cells to RVT at
       +13.2 ps and +10.2 ps; own logic 6.024 mW; flat check failed on the resets into the
       partitions
     - 3,257
     - 10,638
     - -133.5, +13.7, +9.5 ps
   * - 15b (release)
     - 15 with the cells that feed the partitions' reset pins kept at their threshold
     - ECO as in 15, then 2,150 cells to RVT at +15.5 ps and +10.2 ps; own logic 6.030 mW
     - 3,257
     - 10,638
     - +16.1, +13.7, +9.5 ps

Attempts 3 and 6 meet the goal of 3,204 hold cells but leave a layout that the ECO could not
close. Attempt 8 meets it with a layout that closed in the flow, but brings the placer's 17,077
repair buffers back and still takes 6.13 mW in the top's own logic, over its goal. The release
layout (attempt 15b) has 3,257 hold cells, 1.7% over the goal, which stays listed as missed. The
cause left is the skew between gated and free branches of the top's ``core_clk`` tree, which set
1,442 cells in attempt 2b (status snapshot). The next step is to even the branches out in the tree
builder's own plan, with room kept for the routes at the foot of the selector's channel, where M6
also carries the SRAMs' power straps. Attempts 9 to 15 are on the power and are read in the next
section.

Power of the top's own logic
----------------------------

The first release run gave the top's own logic 6.662 mW, 0.79 mW over release 1.2. Two causes
stood out in its breakdown. The SRAM read data carried 784 repair buffers that took 0.51 mW, and
SLVT cells off the clock trees leaked 0.33 mW (1,441 repair buffers alone 237 uW).

The read data toggle with every read, while the prefetch registers that take them change their
outputs almost never in the workload (one register of P0's first SRAM: 293 million toggles a second
at its data pin, 0.1 million at its output). A long wire therefore belongs on the output. Timed on
unbuffered wires, global placement had drawn the registers of some SRAMs far towards the selector
(mean distance from the pin edge in the placement of e8a23f3, P0's second SRAM 97 um, P1's two
40 and 73 um, the others 6 to 22 um). Holding all of them in regions between each buffer's two
SRAMs (attempts 9 to 11) stretched the selector over the four channels and did not route. Keeping
the placer's buffering (attempt 13) left them near their SRAMs but for 80 registers of P0's second
SRAM, since the selector takes W0's and P0's words into the same multiplexers, and its 17,906
buffers leaked 542 uW. The flow now moves every prefetch register that global placement leaves
more than 20 um from its read pin back beside it, before the spare cells and design repair, and
the floorplan check holds them within 20 um of the pin edge. On the layouts of e8a23f3 that check
fails, as it must::

   FAIL prefetch registers: 1335 of 2048 within 20.0 um of their SRAM's pin edge, farthest 255.0 um

With the registers beside their SRAMs the read data reach them about as soon as they leave the
SRAM, and at 90 ps of clock advance they missed hold by up to 30 ps (attempt 14, 5,170 hold
cells). At 60 ps, as in release 1.2, the write data take the hold cells instead, and the top ended
with 3,257.

The ECO stage then gives the RVT twin to every LVT or SLVT cell off the clock trees whose paths keep
at least 10 ps beyond the ECO's setup aim in both modes at SS. The twins share outline and pins, so
no wire moves. Cells go over in batches of up to 400, from the most slack down, and a batch that
takes either mode under the aim is taken back and split, down to 25 cells. The repair's own power
recovery had changed no cell here: it takes back any change that saves no area. Tried first on the
routed top of e8a23f3, the step moved 3,261 cells and took the own logic from 6.662 to 6.366 mW
(sign-off's activity and parasitics of that run, read in a session of our own). In the release
run of commit c1de1a0 it moved 2,244 of 3,899 candidates. There the partition gave SIGNOFF PASS,
the top passed every check but the record (its figures were not yet recorded) with its own logic
at 6.024 mW, but our flat timing check failed::

   func   SS      core_clk        -133.47       -133.72       2            13.17        0.00         0           FAIL

The failing paths run from ``core_rst_n`` to the first stage of the partitions' reset
synchronizers. The top bounds them at the partition pin, where it read +29.5 ps, but the
partition's input buffer and hold cells follow (about 130 ps at SS), and the step had given RVT to
the reset buffers in front of the pin. The cells that feed the partitions' reset pins (92 of them)
now keep their threshold. The step then moved 2,150 cells, setup went from +15.4 to +15.5 ps, and
the flat check reads +16.1 ps of setup at SS (+29.3 ps on the reset paths).

The top's own logic by class, in mW, from the release runs (clock gates count with the clock
tree, leakage with each class):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - first release run (e8a23f3)
     - release 1.3
   * - clock tree
     - 1.93
     - 2.02
     - 2.06
   * - registers
     - 2.24
     - 2.50
     - 2.53
   * - logic
     - 0.39
     - 0.47
     - 0.46
   * - repair buffers
     - 1.24
     - 1.59
     - 0.92
   * - hold cells
     - 0.08
     - 0.08
     - 0.06
   * - own logic
     - 5.873
     - 6.662
     - 6.030
   * - of it leakage
     - not kept
     - 0.546
     - 0.328

The own logic meets the sign-off goal of 6.099 mW but stays 0.157 mW over release 1.2's 5.873 mW,
so that goal is listed as missed. The prefetch registers alone take 0.94 mW, most of it at their
data pins, which the read data toggle with every read whether a word is taken or not. Release
1.2's per-cell power was not kept, so the registers' 0.29 mW over release 1.2 is not traced
further. The clock tree (2.06 mW, 116 uW of it leakage, nearly all in SLVT buffers) is left as it
is, since its cells set the insertion that the partitions' clock pins are matched to.

Repair buffers by cause
-----------------------

``make report-repair-buffers`` traces every repair buffer to the root of its net and to its
sinks. The classes of release 1.2, of the first release run of release 1.3 and of the release
layout, with power from each release run at SS:

::

   release 1.2 (release run of e02ebe7)

   =========================  ======  ======  ===========  ========  ===========  ============  ==========  ========
   class                      cells   chains  long chains  area um2  internal uW  switching uW  leakage uW  total uW
   =========================  ======  ======  ===========  ========  ===========  ============  ==========  ========
   u_buffer_p0 logic           1,587     548          203     182.0          5.3          13.5        34.8      53.6
   u_buffer_p1 logic           1,478     546          156     150.3          5.9          14.1        27.4      47.5
   partition beats             1,452     601           53     143.0         86.8         168.0         3.9     258.7
   partition overhead          1,048     240          148     110.1          0.0           0.1        17.9      18.1
   u_fill_monitor logic        1,048     549            4      98.7         25.8          64.2        20.3     110.3
   u_status_snapshot logic       992     396           94      93.4          0.3           0.7         3.5       4.5
   odu outputs                   984     258            1      89.0         22.3          50.8        22.2      95.4
   u_dpll logic                  963     654            3      89.2         24.5          48.3        16.0      88.9
   top logic into SRAMs          876     680            1      84.8         17.3          44.8         2.8      64.9
   u_buffer_w0 logic             821     546            1      72.1         10.1          23.0        13.2      46.3
   static nets                   761       2            2      76.4          0.0           0.0         3.7       3.7
   scan chains                   669     212           75      72.4          2.6           5.0        31.4      39.0
   u_buffer_w1 logic             668     494            1      59.0          7.5          16.5         3.4      27.4
   into partitions               562     532            4      42.8         16.5           7.7         3.2      27.4
   selector control              330      60            4      34.8         56.2         128.3        15.0     199.6
   u_settings_transfer logic     311     139            3      31.3          0.2           0.3        13.6      14.1
   partition status              198      57           38      19.8          0.0           0.0         2.4       2.4
   u_read_sequencer logic        151      41            4      15.0         30.8          74.5         0.8     106.2
   APB outputs                   109      34            0       8.6          0.1           0.1         0.2       0.4
   APB inputs                     92      47            0       7.5          0.0           0.0         0.5       0.6
   SRAM read data                 80      79            0       6.2          9.6          18.3         0.1      28.0
   u_apb_regs logic               60      42            0       5.3          0.1           0.2         0.2       0.5
   resets                         36      19            1       3.2          0.0           0.0         1.3       1.3
   signal_fail inputs             15       4            0       1.2          0.0           0.0         0.1       0.1
   total                      15,291   6,687          775   1,496.0        322.0         678.5       238.1   1,238.6
   =========================  ======  ======  ===========  ========  ===========  ============  ==========  ========

   first release run of release 1.3 (e8a23f3)

   =========================  ======  ======  ===========  ========  ===========  ============  ==========  ========
   class                      cells   chains  long chains  area um2  internal uW  switching uW  leakage uW  total uW
   =========================  ======  ======  ===========  ========  ===========  ============  ==========  ========
   partition beats             1,136     601           28     121.1         71.9         155.0         3.1     230.0
   static nets                 1,092       2            2     112.5          0.0           0.0         6.6       6.6
   u_status_snapshot logic       856     341           17      91.9          0.5           1.5         6.6       8.6
   u_buffer_p1 logic             843     316            3      94.2          3.6           8.1        54.8      66.5
   SRAM read data                784     434          110      76.9        128.3         382.4         2.1     512.8
   u_buffer_p0 logic             778     265           56      96.3          2.0           4.8        69.9      76.8
   scan chains                   766     303           72      77.0          2.7           6.1        22.3      31.1
   odu outputs                   718     258            1      65.3         13.8          33.3        21.5      68.6
   partition overhead            682     235           83      71.0          0.0           0.1         5.0       5.0
   u_buffer_w0 logic             640     396            0      67.5         13.9          29.0        20.7      63.5
   into partitions               560     532            4      42.7         16.5           7.9         5.6      30.1
   u_dpll logic                  535     315            1      52.9         17.8          35.0        13.8      66.6
   u_fill_monitor logic          450     262            2      41.7         14.4          43.1         7.3      64.9
   u_buffer_w1 logic             338     245            0      33.1          3.9          12.2         1.9      18.0
   selector control              284      36            4      31.3         55.0         125.3        20.9     201.2
   u_settings_transfer logic     202     125            0      21.6          0.2           0.3         8.3       8.8
   u_read_sequencer logic        143      24            3      15.0         30.3          82.4         0.5     113.2
   APB inputs                    115      47            0      11.1          0.1           0.0         0.4       0.5
   partition status              102      48           23      12.5          0.0           0.0         0.3       0.4
   top logic into SRAMs           96      87            1       8.2          4.4          10.8         0.3      15.5
   u_apb_regs logic               87      52            1       8.4          0.1           0.3         0.2       0.7
   APB outputs                    76      34            0       6.6          0.1           0.1         0.2       0.4
   resets                         37      19            1       3.3          0.0           0.0         1.6       1.6
   signal_fail inputs             16       4            2       1.7          0.0           0.0         0.9       0.9
   total                      11,336   4,833          404   1,163.8        379.4         937.7       274.8   1,591.9
   =========================  ======  ======  ===========  ========  ===========  ============  ==========  ========

   release 1.3 (sign-off run of the release layout, attempt 15b)

   =========================  ======  ======  ===========  ========  ===========  ============  ==========  ========
   class                      cells   chains  long chains  area um2  internal uW  switching uW  leakage uW  total uW
   =========================  ======  ======  ===========  ========  ===========  ============  ==========  ========
   u_buffer_p1 logic           1,460     642           48     152.3          5.2          12.3        12.9      30.5
   partition beats             1,295     601           45     145.3         83.6         174.0         3.5     261.1
   u_buffer_p0 logic           1,128     324          146     139.3          4.4          12.2        13.1      29.7
   u_status_snapshot logic       781     316           17      94.5          0.3           0.8         6.2       7.2
   partition overhead            757     235          101      91.7          0.0           0.1         2.9       3.0
   scan chains                   674     242           71      74.6          2.5           6.2         3.7      12.4
   odu outputs                   643     258            1      63.3         13.0          32.1         6.2      51.3
   u_buffer_w0 logic             587     370            5      63.7          8.7          20.8         5.1      34.6
   into partitions               559     532            4      42.8         16.5           8.2         0.8      25.5
   static nets                   471       2            2      60.2          0.0           0.0         3.6       3.6
   u_fill_monitor logic          429     268            2      40.9         13.2          40.7         3.8      57.8
   u_buffer_w1 logic             413     312            1      39.1          2.3           7.5         0.8      10.6
   u_dpll logic                  394     186            1      37.7         15.2          34.0         8.3      57.5
   selector control              239      28            2      30.2         62.3         121.1        14.4     197.8
   u_read_sequencer logic        161      25            3      17.4         34.2          85.0         0.5     119.8
   u_settings_transfer logic     137      76            1      14.4          0.1           0.1         4.4       4.7
   partition status              129      49           24      15.4          0.0           0.0         0.4       0.4
   APB inputs                    110      47            0      11.5          0.1           0.1         0.4       0.6
   top logic into SRAMs           75      64            1       6.4          3.4           8.8         0.1      12.3
   u_apb_regs logic               74      46            1       9.5          0.2           0.3         0.3       0.8
   APB outputs                    71      34            0       6.1          0.1           0.1         0.2       0.3
   resets                         33      19            1       3.3          0.0           0.0         1.2       1.2
   signal_fail inputs             18       4            2       2.0          0.0           0.0         1.3       1.3
   total                      10,638   4,575          468   1,161.7        265.3         564.1        94.4     923.8
   =========================  ======  ======  ===========  ========  ===========  ============  ==========  ========

By repair step, release 1.2 had 11,423 ``rebuffer``, 2,092 ``load_slew``, 574 ``input``, 558
``max_length``, 536 ``remap``, 91 ``output`` and 17 ``wire`` cells; the first release run has 4,456, 3,790,
595, 1,904, 275, 307 and 4, and 5 ``max_cap``; the release layout has 2,967, 5,173, 597, 1,567,
0, 320 and 8, and 6 ``max_cap``. A chain is the buffer tree behind one root driver,
counted in every class that it feeds, and it is long when a path from the root through its buffers
to a sink runs over 200 um (Manhattan hops between cell centres). The classes named after a unit
are the nets whose root is a cell of that unit: most of ``u_buffer_*`` logic is the prefetch
registers' read data on its way to the selector.

The placements' own buffering is gone, and that took 3,955 repair buffers (26%) off the top. The
buffers that remain take more power, 1.59 mW against 1.24 mW, because 784 of them now drive the
SRAM read data (0.51 mW against 28 uW). Without the placer's buffering the prefetch registers of
P0's and P1's second SRAMs spread up to 220 um from their SRAM, towards the selector. For P0's
second SRAM their mean distance from its pin edge grew from about 15 um to 84 um. The
``scan_en`` tree is the exception. It is planned in three levels with its upper nets on M6 and M7,
but the placement's design repair and the trees' cut its long wires by a length taken from the
lower layers' resistance, and 1,078 buffers hang below it, against 746 in release 1.2. Holding the
tree during the trees' design repair (attempt 7) left 1,047, since most come from the placement.
This stays an open point: a planned tree for the static nets must be held from the placement on,
and only the ECO stage may repair a net of it that breaks a limit on the routed wires.

In the release layout the prefetch registers stand beside their SRAMs, so no repair buffer drives
the read data, and the repair buffers take 0.92 mW with 94.4 uW of leakage. There are 10,638 of
them, 4,653 fewer than in release 1.2 and 698 fewer than in the first release run. 459 of them hang
below ``scan_en``, which reaches the deskew buffers' registers through 9 to 22 buffers (39 to 44 in
release 1.2). We did not trace why the tree needs fewer here than in the first release run.

Spare cells
-----------

Both levels carry clusters of one mix: two ``INVx2``, a ``BUFx2``, two ``NAND2x1``, a ``NOR2x1``,
an ``AOI21x1``, an ``OAI21x1``, an ``XOR2x1``, an ``AO22x1`` (the kit has no two-input
multiplexer) and an ``SDFHx1``, with a ``TIELOx1`` that ties every input low. All are RVT.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - tie cells
     - largest distance from a logic cell to a spare
     - spare leakage at SS
   * - ``member_rx``
     - 32
     - 352
     - 32
     - 11.9 um (20 um allowed)
     - 0.5 uW
   * - ``realigner``
     - 33
     - 363
     - 33
     - 36.5 um (40 um allowed)
     - 0.5 uW

The floorplan check counts the spares, checks their mix, status and threshold, and measures the
distance from every logic cell to the nearest spare. On release 1.2's layouts it fails, as it
must::

   FAIL spare cells: 0 spare cells in 0 clusters of one mix (none), 0.00% of 18030 logic cells
   FAIL spare reach: no spare cell, so no logic cell is within 20 um of one

The spares took the partition's final layout to 63.1% in its core of 210 rows, so the core was
derived again at 62% with 214 rows (61.6% once routed). The placed partition now reads 58.4%, under
the floorplan check's placed band of 58.5 to 61.0%, since its placement no longer buffers, and the
band became 57.5 to 61.0%. Equivalence of the placed partition with the spares in it passes, and
the spare flops, whose clocks are tied, are timed by no check. The scan shift check now counts the
spare flops apart from the flops that the chains must hold. Judged with the spare count taken as
0, the partition's run still fails as before::

   fault: the netlist holds 5746 scan flops, 0 of them spare, and the chains 5714
   FAIL

.. image:: ../doc/images/member_rx_spares.png
   :alt: member_rx with its spare cells alone

.. image:: ../doc/images/realigner_spares.png
   :alt: realigner with its spare cells alone

Against release 1.2
-------------------

The columns are the release runs of e02ebe7 and e8a23f3 and the sign-off run of the release
layout (attempt 15b), power on the locked workload at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - first release run (e8a23f3)
     - release 1.3
   * - top's hold cells
     - 5,322 (84.1 uW)
     - 3,497 (77.6 uW)
     - 3,257 (59.6 uW)
   * - top's repair buffers
     - 15,291 (1.24 mW)
     - 11,336 (1.59 mW)
     - 10,638 (0.92 mW)
   * - flat setup at SS (``func``), worst path
     - +2.0 ps, ``u_core_reset_sync`` into ``u_settings_transfer.settings_q[76]``
     - +24.0 ps, ``u_dpll.position_q[0]`` into ``u_fill_monitor.stale_q[2]``
     - +16.1 ps, ``u_dpll.position_q[2]`` into ``u_fill_monitor.stale_q[1]``
   * - flat hold at FF (``func``), worst path
     - +2.9 ps, ``signal_fail[3]`` into ``u_fill_monitor.signal_fail_q[3]``
     - +14.1 ps, ``u_buffer_p1.even_beat_q[8]`` into ``write_word_q[8]``
     - +13.7 ps, ``u_buffer_w0.even_beat_q[70]`` into ``write_word_q[70]``
   * - flat hold at FF (``shift``), worst path
     - +7.6 ps, ``scan_in[6]`` into the status snapshot's chain
     - +9.5 ps, a deskew slot into the next in ``u_member_p0``
     - +9.5 ps, the same path
   * - top's own sign-off setup (SS), hold (FF)
     - +18.3 ps, +13.3 ps
     - +36.3 ps, +3.7 ps
     - +22.2 ps, +7.4 ps
   * - partition's sign-off setup (SS), hold (FF)
     - +96.8 ps, +9.4 ps
     - +91.7 ps, +9.2 ps
     - +91.7 ps, +9.2 ps (same layout)
   * - partition power
     - 4.814 mW
     - 4.685 mW, of it 0.5 uW in the spares
     - 4.685 mW
   * - top's own logic power
     - 5.873 mW
     - 6.662 mW, of it 0.5 uW in the spares
     - 6.030 mW, of it 0.5 uW in the spares
   * - top's own logic by class: clock tree, registers, logic, repair buffers, hold cells
     - 1.93, 2.24, 0.39, 1.24, 0.08 mW
     - 2.02, 2.50, 0.47, 1.59, 0.08 mW
     - 2.06, 2.53, 0.46, 0.92, 0.06 mW
   * - top's power, with partitions and SRAMs
     - 120.145 mW
     - 120.989 mW
     - 119.684 mW
   * - top's leakage, SLVT share
     - 1.47 mW, 5.4%
     - 1.58 mW, 8.7%
     - 1.36 mW, 4.3%
   * - cell area, partition and top
     - 3,416.8 um2, 5,375.2 um2
     - 3,439.8 um2, 5,129.3 um2
     - 3,439.8 um2, 5,185.8 um2
   * - partition utilization, die
     - 62.4%, 99.36 x 58.86 um
     - 61.6%, 99.36 x 59.94 um
     - the same
   * - spare cells, largest distance to one
     - none
     - 352 (11.9 um) and 363 (36.5 um)
     - 352 (11.9 um) and 363 (36.5 um)

The release run of commit 9aa6d28 (``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
beside the locked limits, 38 min 47 s) gave the partition SIGNOFF PASS and failed the top only on
its record: power_mw read 119.68 mW against 100.94 mW recorded from a run of the top alone, in
which the partitions had no run of their own to take their power from. Commit 8737e1d records it.
The release run on a clean clone of 8737e1d (34 min 0 s) built both levels from RTL to GDS and gave
SIGNOFF PASS at both levels with the release bars (28 and 30 checks passed); our own checks passed
9 of 9, the hand-off has 42 files and the view check passed. The goals of 3,204 hold cells and of
an own logic below release 1.2's 5.873 mW stay listed as missed (3,257 and 6.030 mW).

A second release run on another clean clone of 8737e1d, beside the locked limits, took 38 min 11 s
(CI ran beside it for its first 9 minutes). It gave SIGNOFF PASS at both levels (28 and 30 checks
passed), our own checks 9 of 9, 42 hand-off files and a passing view check, with the same figures:
top setup +22.2 ps (func, SS) and hold +7.4 ps (shift, FF), flat +16.1 ps setup (func, SS) and
+13.7 ps and +9.5 ps hold (func and shift, FF), power 119.684 mW with 6.030 mW in the top's own
logic, partition 4.685 mW. From its reports: core_clk over both levels 64.7 ps of skew and
500.8 ps of insertion at SS (57.1 ps and 332.2 ps at FF), the lane clocks 54.5 ps and 202.7 ps at
SS, the Gray pointer buses 207.0 ps end to end and 24.3 ps of skew at SS, and static IR drop 0.16%
in the partition and 0.55% at the top.
