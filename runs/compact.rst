Compact derivative garret_npd_compact
=====================================

garret_npd_compact is release 1.4's level garret_npd_low_power on a 1.6:1
outline at 60% starting utilization: core 214.110 x 132.840 um, die
216.270 x 135.000 um (29,196 um², 13.0% below release 1.4's 33,549 um²). Its
RTL copy is release 1.4's level's, built in build/garret_npd_compact/source
from release 1.2's copy and low_power/macro_clock_gates.patch, and equal to it
file for file, so synthesis gives the same netlist. It is laid out anew in
build/garret_npd_compact. ``make compact-TARGET`` runs a flow target in the
level's folder (``make GRADE=compact TARGET``), and the settings that differ
from flow/config.tcl are in flow/config_compact.tcl.

.. image:: garret_npd_compact_layout.png
   :alt: routed layout of garret_npd_compact

The picture is of the final layout (``make compact-layout-picture``), with
the twelve macro clock gates in orange and the spare cells in cyan. Lane 0's
two pairs stand west, then lane 1's bank 0 alone, the keep-out's column with
the keep-out in red, lane 1's bank 1 alone and lane 1's pair flush with the
east edge. The accumulator group stands at the north edge over lane 1's bank 0
and the keep-out.

Floorplan
---------

Release 1.4's band of four facing pairs does not fit: three pairs west of the
keep-out need a core of 228.0 um. At 214.110 um there are 117.7 um west of the
keep-out and 74.4 um east of it, which hold two pairs and one more macro west
and one pair and one more macro east. Lane 0 keeps its two pairs, and lane 1
has bank 0 west of the keep-out and banks 1 to 3 east of it. Each lone macro
faces the pinless back of its neighbour across a channel of its own, so that
its spare width of 9.58 um (west) and 8.27 um (east) lies beside the keep-out.
There it joins a column of 37.85 um with rows above and below the keep-out.
The band is 84 um high, which leaves 48.84 um above it for the accumulator
group (47.44 x 42 um) and most of the logic.

Counted in rows only, the derivative has 10,380 um² for cells (10,345 um²
without the pocket rows) against
15,620 um² on release 1.4's outline (``scripts/density_map.py`` on the
placed DEFs). Release 1.4's placed cells (5,020 um²) fill 48% of them
against 32%. The level places at a density of 0.64 instead of 0.55, so that
at the target density the cells cover about three quarters of the rows and
leave the rest to the tree, repair and spares.

The floorplans below were each placed at 1.111 ns with scan flops, the gates,
OCV and uncertainty, and globally routed, before any clock tree. The table
gives the flow's placed setup and hold at SS and FF and the global route's
overflow. Release 1.4's trial (run 21) had +80.0 ps, +1.7 ps and 43 gcell
edges.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Run
     - Floorplan
     - Setup
     - Hold
     - Overflow
   * - 25
     - Lone banks facing their neighbours' backs, the accumulator group over
       lane 1's bank 1 and the east pair (x 142.2 to 189.6 um), its channels
       over macro backs
     - +67.5 ps
     - +3.0 ps
     - 1,227 edges
   * - 26
     - Lone banks back to back with their neighbours, facing a column of
       54.85 um, the group centred on it (x 105.4 to 152.8 um)
     - +75.3 ps
     - +1.5 ps
     - 12 edges
   * - 27
     - As run 25, the group clear of every history channel mouth at x 94.8 to
       142.3 um, its channels over lane 1's bank 0 and the keep-out
     - +87.9 ps
     - +3.5 ps
     - 4 edges

Run 25 followed the plan, with the group placed so that its two channels
opened over macro backs. All of its overflow was horizontal, in x 140 to
190 um from y 50 to 135 um, around and over the group. The group covered the
mouths of lane 1's bank 1 channel and of the east pair's channel. About 800
nets escape from those two mouths and run west to lane 1's logic, and under
the group they had 6.8 um of rows and M6 over the macros, since the macros
block M1 to M4. The report FIFO east of the group added its traffic to the
same rows. Run 26 turned the lone banks to face the column, so that both
lanes' lone channels open into it and no channel mouth lies under the group,
which cut the overflow to 12 edges but lost 12 ps of setup against run 27.
Run 27 kept the plan's band and moved the group west until it covered no
history channel mouth. Its first channel opens over lane 1's bank 0 and its
second over the keep-out, which has no pins. It has four gcell edges of
overflow, none near the sorters, the column or the accumulator channels, and
the best setup of the three. The floorplan check now fails a group that covers
a history channel mouth (seen failing on the group moved 50 um east) and a
channel that opens over neither a macro's back nor the keep-out.

The final layout's placement (run 30) has +66.4 ps of setup and +1.1 ps of
hold with ideal clocks and one gcell edge of overflow. It differs from run 27
in the clock gates' size, which the floorplan fixes in the pockets before
placement. Density by region at placement, cell area over free row area:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Rows
     - Cells
     - Density
   * - Above the band, west of the group
     - 4,435.6 um²
     - 2,130.8 um²
     - 48.0%
   * - Above the band, east of the group
     - 3,444.4 um²
     - 1,702.6 um²
     - 49.4%
   * - Column above the keep-out
     - 474.7 um²
     - 289.5 um²
     - 61.0%
   * - Column below the keep-out
     - 1,740.0 um²
     - 739.0 um²
     - 42.5%
   * - Between the band and the group
     - 250.7 um²
     - 154.6 um²
     - 61.7%
   * - Whole core
     - 10,379.6 um²
     - 5,046.2 um²
     - 48.6%

Release 1.4's placement had 33.8% above its band and 33.0% in its column. The
lane 0 sorter is placed above lane 0's pairs and the lane 1 sorter in the
column below the keep-out, between lane 1's lone banks.

Timing by path class at placement (``make compact-timing-classes
CLASS_STAGE=place``) passed in every class. The tightest were the combine
adder into the normalizer (+68.1 ps) and the CFAR (+69.6 ps), which run
between the accumulator group and the logic west of it. In run 21 the lane 0
sorter was the tightest at +79.4 ps; here it has +232.4 ps. Every gate's
clock-gating check had at least +497.9 ps of setup at SS and +93.3 ps of hold
at FF, and hold into the accumulator macros was down to +5.8 ps before the
tree.

Clock gates and trunk
---------------------

Release 1.4's worst clock-path pins were its ICGx4 gates' outputs, at 82.6 ps
at SS against 85 ps (runs/low_power.rst explains why their macro pins read
less). An ICGx4 drives the 25 fF macro pin with about 83 ps by its tables at
SS, and an ICGx5 with about 70 ps. The two-input gates (ICGx5p33DC and up)
give less but are 2.59 um wide, and two of them do not fit beside the tap in
a 7 um accumulator pocket: the first full run, with them among the pocket
sizes, stopped in placement on a gate over a pocket tap. Every gate is an
ICGx5. On the extracted layout the gate outputs read 69.0 ps at SS, 45.8 ps at
TT and 37.7 ps at FF.

With the gates sized, ``make compact-check-clock-slew`` failed at TT (run 28):
the tree's trunk buffer clkbuf_1_0_0_clk_core, a BUFx8 driving three BUFx12f
over about 190 um, gave them 76.0 ps at SS and 61.3 ps at TT against 60 ps.
The engineering-change stage now sizes up a clock buffer whose extracted slew
at its loads exceeds eco(clock_slew), 70 ps at SS. As BUFx12f it gave its
loads 61.5 ps, but its own input then read 71.6 ps at SS and 67.2 ps at TT
and FF (run 29). That wire is the root's, 137.6 um from the root buffer at
the clock pin to the tree, and it was routed again for the larger load pin.
The stage therefore also puts a repeater (BUFx12f) half way along any clock
wire of one load longer than eco(clock_reach), 100 um. Only the root's wire
qualifies. In run 30 every clock pin is within its limit at every corner.

Closure
-------

Against run 23 (release 1.4's level), from the level's sign-off and the
project's own reports on run 30's layout:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Figure
     - Release 1.4's level
     - garret_npd_compact
     - Cause
   * - Die area
     - 33,549.3 um²
     - 29,196.5 um²
     - the 60% outline
   * - Utilization at the start / at the end
     - 52.02% / 55.68%
     - 59.99% / 64.27%
     - the same cells on less core (check_floorplan.py)
   * - Row density at the end
     - 34.8%
     - 52.4%
     - 10,380 um² of rows against 15,620 um²
   * - Global-route overflow
     - 56 gcell edges
     - 8 gcell edges
     - no channel mouth under the accumulator group
   * - Setup slack (sign-off)
     - +92.4 ps
     - +78.8 ps
     - the normalizer's and CFAR's paths run round the group
   * - Hold slack (sign-off, FF)
     - +9.8 ps
     - +9.8 ps
     - hold repair to the same margin
   * - Worst clock-gating check (flow)
     - +370.8 ps setup, +109.9 ps hold
     - +405.4 ps setup, +112.5 ps hold
     - enables from registers one cycle ahead
   * - Clock insertion / skew (SS, clk_core)
     - 288.5 / 16.0 ps
     - 316.7 / 20.1 ps
     - the root's wire runs 137.6 um to the tree, now with a repeater
   * - Clock-path slew (SS / TT / FF)
     - 82.6 / 54.4 / 44.2 ps
     - 69.5 / 55.4 / 49.7 ps
     - worst at the leaf buffer clkbuf_leaf_13__09271_/A (SS, TT) and
       the trunk buffer clkbuf_2_0__f_clk_core/A (FF); gate outputs
       69.0 / 45.8 / 37.7 ps
   * - Total wire length
     - 357,581 um
     - 350,273 um
     - shorter distances on the smaller die
   * - IR drop
     - 0.42%
     - 0.74%
     - the same power through 10 supply pin shapes a rail against 11, on a
       smaller grid
   * - Power (SS, workload)
     - 28.602 mW
     - 28.492 mW
     - goal at most 32.0 mW
   * - Macros / clock / flip-flops / other logic
     - 20.24 / 2.26 / 4.15 / 1.95 mW
     - 20.27 / 2.19 / 4.12 / 1.91 mW
     - the same enables; a shorter tree
   * - Leakage (SS)
     - 1.6721 mW
     - 1.6746 mW
     - goal at most 1.70 mW; more LVT
   * - LVT share (logic cells)
     - 14.17%
     - 17.63%
     - 5,826 LVT cells against 4,634, from the repair of tighter paths
   * - Cell area
     - 5,367.4 um²
     - 5,383.3 um²
     - more repair, fewer spares
   * - Placed cells
     - 32,703 (464 spares)
     - 33,041 (416 spares)
     - 32,625 logic cells and 416 spares in 26 clusters

The RVT share is 82.37%. The spare check passes on the smaller area, with
every logic cell within 22.2 um of a cluster (limit 25 um, 350 cells in pin
channels and clock pockets left out). The IR drop is static, with the supply
pins as sources, as for every level.

Macro clock pins, latency and slew in ps from ``make compact-clock-report``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro clock pin
     - SS
     - TT
     - FF
   * - u_hist_l0.u_bank0.u_mem/clk
     - 308.7 / 51.9
     - 231.1 / 34.6
     - 188.0 / 25.5
   * - u_hist_l0.u_bank1.u_mem/clk
     - 309.1 / 51.2
     - 231.3 / 34.1
     - 188.1 / 25.1
   * - u_hist_l0.u_bank2.u_mem/clk
     - 301.1 / 51.9
     - 223.8 / 34.6
     - 181.3 / 25.6
   * - u_hist_l0.u_bank3.u_mem/clk
     - 300.0 / 51.3
     - 222.9 / 34.1
     - 180.5 / 25.0
   * - u_hist_l1.u_bank0.u_mem/clk
     - 306.2 / 51.2
     - 226.3 / 34.0
     - 182.2 / 25.0
   * - u_hist_l1.u_bank1.u_mem/clk
     - 307.1 / 51.9
     - 230.3 / 34.6
     - 187.6 / 25.6
   * - u_hist_l1.u_bank2.u_mem/clk
     - 310.9 / 51.9
     - 233.6 / 34.6
     - 190.5 / 25.5
   * - u_hist_l1.u_bank3.u_mem/clk
     - 306.6 / 51.3
     - 229.7 / 34.1
     - 186.9 / 25.1
   * - u_norm.u_acc_b0_p0.u_mem/clk
     - 306.6 / 51.8
     - 225.2 / 34.5
     - 180.2 / 25.4
   * - u_norm.u_acc_b0_p1.u_mem/clk
     - 305.5 / 51.2
     - 224.2 / 34.0
     - 179.3 / 24.9
   * - u_norm.u_acc_b1_p0.u_mem/clk
     - 309.1 / 51.8
     - 227.9 / 34.5
     - 183.0 / 25.4
   * - u_norm.u_acc_b1_p1.u_mem/clk
     - 308.5 / 51.1
     - 227.4 / 33.9
     - 182.4 / 24.9

The macro pins read their slew in the macros' library terms (20% to 80%), 0.75
of the gate output's 10% to 90% figure.

Hand-off
--------

``make compact-handoff`` builds release 1.4's set of views from the layout:
18 of 18 views pass. The reference pins lie within 0.46 ps of their clock's
mean at SS, TT and FF (bound 1 ps), and the views within 4.52 ps of flat
timing (bound 8 ps). ``make check-compact-lef`` passes 27 of 27 against
release 1.4's level's abstract: the outline is 216.270 x 135.000 um, every pin
keeps its edge and its place in the order, 108 pins moved and 77 kept their
places, and over each abstract's own keep-out M6 and M7 are open in both and
M8 carries 41.4 um² of supply strap against 64 um². The M8 straps keep their
pitch while the keep-out moves down with the outline. The moved pins are
listed in the integration notes (``make compact-pin-table``).

Sign-off
--------

Run 30 ran ``signoff run signoff/garret_npd_compact.toml`` on the layout in
the working checkout, and every check passed except the record, which only a
recorded run writes:

::

   PASS  bench        16 of 16 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  frozen       2 of 2 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  routing      6 of 6 items passed, 671 s
   PASS  power        4 of 4 items passed, 916 s
   PASS  gatesim      24 of 24 items passed, 959 s
   PASS  drc          3 of 3 items passed, 1037 s
   PASS  ir           2 of 2 items passed, 1039 s
   PASS  mutants      2 of 2 items passed, 1042 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=29196 ... power_mw=28.492 setup_slack_ns=0.07880 hold_slack_ns=0.009847 ...
   SIGNOFF FAIL garret_npd_compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Mutants drawn on the RTL copy reached 28 of 30 and 18 of 20 in control logic,
with lines and branches at 100%. The survivors are 12, 17, 93 and 102, as on
release 1.4's level, whose RTL copy is the same file for file; runs/mutants.rst
answers them, and ``make check-read-rule-survivors`` catches 93 on that copy.
The DRC deck ran on 62 of the die's 308 windows, as sign-off samples them.
