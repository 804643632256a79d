Speed grade garret_npd_1ghz
===========================

The speed grade runs release 1.2's function with clk_core at 1.000 ns. It is
synthesized from its own copy of release 1.2's RTL and laid out anew in
build/garret_npd_1ghz, on release 1.2's outline with every pin copied from
release 1.2's DEF. No RTL change was needed, so the grade has no patch of its
own. ``make grade-TARGET`` runs a flow target in the grade's folder (``make
GRADE=1ghz TARGET``). The flow settings that differ from release 1.2's are in
flow/config_1ghz.tcl.

.. image:: garret_npd_1ghz_layout.png
   :alt: routed layout of the speed grade garret_npd_1ghz

The picture is of run 19's final layout (``make grade-layout-picture``), with
the spare cells in cyan.

Starting point
--------------

Release 1.2's layout, timed at 1.0 ns with the grade's constraints by the
class report (``make timing-classes CLASS_STAGE=eco_threshold`` with the
grade's SDC), fails 624 clk_core endpoints at SS. The report uses the flow's
own timing on the layout's extracted parasitics, which read about 20 ps more
pessimistic than sign-off on release 1.2 (+38.7 ps against +60.4 ps at
1.111 ns). Every class of the specification's timing review is there. The
tone ports, the macro reads, the report FIFO and the clk_noc paths pass.

Placement trial
---------------

Run 17 synthesized the grade at 1.0 ns and placed it with scan flops, clock
gates, OCV derates and the clock uncertainty. Synthesis estimated the clock as
met with 1 ps to spare and named the lane 0 squarer (q_low_square to energy)
as its latest path. After placement and repair every class had positive
slack, the worst +58.5 ps in the ingress lanes, with 54 gcell edges of
overflow in the trial global route, against 36 for release 1.0's placement.
The congestion report puts 32 of the 54 in a strip 2 um wide between lane
1's near bank pair and the keep-out (x 127 to 129 um, y 40 to 80 um), where
wires that release 1.0 took over the keep-out on M6 and M7 now go round it.
Another 13 stand at the foot of the same strip (y 0 to 13 um), where release
1.0 has 17. Global routing after the clock tree left 49 edges, and
detailed routing cleared them with no violation, so the floorplan was kept.

The table gives the worst setup slack at SS of each class in ps, with the
number of failing endpoints, from ``make grade-timing-classes``. The last
column is the worst path of the grade's final layout.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 14 40

   * - Class
     - 1.2 layout at 1.0 ns
     - Grade placed
     - Grade final
     - Worst path of the final layout
   * - lane 0 sorter
     - -72.3 (216)
     - +115.2
     - +107.4
     - g_stage[0] code_q[1] to g_stage[1] code_q[1]
   * - lane 1 sorter
     - -60.5 (210)
     - +109.0
     - +104.8
     - g_stage[3] code_q[1] to g_stage[4] code_q[3]
   * - CFAR to gate enables, FIFO full
     - -57.0 (7)
     - +103.8
     - +135.9
     - run_thresh[1] to g_slot[0] gate enable
   * - hopping
     - -52.4 (3)
     - +73.6
     - +64.9
     - gold_bits[4] to gold_residue[0]
   * - ingress to hopping
     - -45.0 (12)
     - +91.7
     - +61.5
     - decode_carrier[2] to segment_2[1]
   * - CFAR
     - -50.4 (58)
     - +82.5
     - +48.8
     - u_norm.period_done_carrier[0] to run_remaining_any
   * - combine adder to normalizer
     - -49.8 (223)
     - +71.9
     - +93.1
     - load_use_12[1] to load_sum_13[51]
   * - history to sorter
     - -47.4 (97)
     - +123.4
     - +88.8
     - u_hist_l0.update_data[33] to the lane 0 sorter's first stage
   * - ingress lanes
     - -41.2 (17)
     - +58.5
     - +50.8
     - tone_data_q[11] to g_lane[0].i_cross[14]
   * - write-back to lane 1 far bank
     - -13.9 (1)
     - +183.7
     - +192.9
     - update_valid to u_bank2 wd_in[122]
   * - history write-back, other banks
     - +6.8
     - +147.1
     - +100.3
     - u_hist_l0.update_bank[0] to u_bank3 wd_in[43]
   * - macro reads (from the macros)
     - +353.5
     - +441.0
     - +389.9
     - u_hist_l1.u_bank0 rd_out[77] to update_data[77]
   * - tone ports
     - +67.4
     - +137.7
     - +186.7
     - tone_data[46] to tone_data_q[46]
   * - report FIFO and port
     - +18.1
     - +153.2
     - +194.9
     - u_cfar.cause[30] to g_row[10].word[50]
   * - clk_noc paths
     - +238.9
     - +287.9
     - +235.2
     - rpt_ready to u_fifo.empty

Fixes by class
--------------

Every class closed by physical means, with the grade's own synthesis and
repair at 1.0 ns. The fixes and what they gained:

* Synthesis maps for the 1.0 ns period. It gives 1,160 LVT cells of 26,071
  (4.45%) against 685 of 25,967 (2.64%) at 1.111 ns, for 0.4% more cells.
* Repair after placement and after the clock tree swaps the chains that are
  still short to LVT and sizes them. The placed grade has 21.3% LVT against
  13.9% for release 1.0's placement, and every class passes by 58 ps or more.
* The write-back to lane 1's far bank (wd_in) needed neither cloned update
  registers nor a later macro clock pin. Its update registers stand east of
  the keep-out at x = 132 to 133 um in both layouts, 56 um from the far pair,
  and the grade's own repair at 1.0 ns closes the path with +192.9 ps.
* The clock tree and routing cost most logic classes 8 to 35 ps against the
  placed figures, and repair after the tree gained 21 ps on the combine
  adder. The final worst path has +48.8 ps in the flow's timing.

A Vt recovery on the routed grade was tried and not kept. ``repair_timing
-recover_power`` with 25 ps of setup margin swapped 1,903 cells back and took
the LVT share from 19.4% to 17.3%, but it cut the flow's FF hold from +10.3 to
+5.8 ps. Restoring 10 ps of hold took 2,344 hold buffers and 136 um² of cells.
The grade's leakage is within 1.4% of release 1.2's, since the macros
dominate it, so the recovery gained too little for its hold cost.

Layout
------

The grade keeps release 1.2's floorplan, macro places, clock pockets and
placement density. Its floorplan copies all 185 signal pins from release
1.2's final DEF with their shapes and placement status, and puts routing
blockages over the keep-out on M6 and M7 as well as on M1 to M5. The power
grid then has no M6 or M7 straps over the keep-out, and the abstract leaves
the keep-out open on those layers. M8 and M9 cross it as in release 1.2.
Spare cells are designed in by release 1.1's rule: 496 cells in 31 clusters
(1.54% of 32,186 logic cells), every logic cell outside the pin channels
and clock pockets within 22.7 um of a cluster (298 cells there, where no
spare can stand).

Run 18 is the grade's sign-off in the working checkout. It passed 29 checks,
and failed only the record check, since runs/signoff.csv had no row for the
grade yet::

  PASS  bench        16 of 16 items passed
  PASS  frozen       4 of 4 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  ERROR record       0 of 1 items passed
  setup_slack_ns=0.060322 hold_slack_ns=0.00989 period_ns=1

Closure figures
---------------

Against run 15 (release 1.2), from run 18's sign-off and the project's own
reports on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Figure
     - Release 1.2
     - Grade
     - Cause
   * - Setup slack (sign-off)
     - +60.4 ps
     - +60.3 ps
     - repair works to the same stage margins at either period
   * - Hold slack (sign-off, FF)
     - +8.9 ps
     - +9.9 ps
     - hold repair to the same margin
   * - Power (SS, workload)
     - 51.505 mW
     - 56.939 mW
     - 1.111 times the clock on the switching power, and the macros'
       power scaled with it
   * - Leakage
     - 1.6710 mW
     - 1.6944 mW
     - 6,514 LVT cells against 4,251
   * - LVT share
     - 12.86%
     - 19.39%
     - repair swaps chains to LVT at 1.0 ns
   * - Cell area
     - 5,374.5 um²
     - 5,422.2 um²
     - more sizing and LVT on the chains, fewer spares
   * - Placed cells
     - 33,045
     - 33,587
     - 33,091 logic cells and 496 spares, against 32,517 and 528
   * - Clock insertion (SS)
     - 289.6 / 112.5 ps
     - 284.8 / 115.5 ps
     - a tree of its own
   * - Clock skew (SS)
     - 14.6 / 3.4 ps
     - 24.8 / 3.7 ps
     - the configuration table's gated branches (g_table[0].mask earliest,
       g_table[6].nrep latest)
   * - Clock-path slew (SS / TT / FF)
     - 62.2 / 44.7 / 41.8 ps
     - 70.0 / 53.6 / 49.9 ps
     - the clk_noc root buffer and one clk_core leaf
   * - IR drop
     - 0.99%
     - 1.16%
     - higher clock and macro power; the grid also has no M6 or M7 straps
       over the keep-out

The LVT share counts logic cells (the grade-vt step of ``make signoff``), and RVT
stands at 80.61% against a floor of 30%. Clock figures are from ``make
grade-clock-report`` and ``make grade-check-clock-slew``.

Faster grades
-------------

The grade's worst paths stand at +48.8 ps in the flow's timing and +60.3 ps
in sign-off's: the CFAR's carrier-done term (u_norm.period_done_carrier to
run_remaining_any), the ingress lanes' cross products (tone_data_q to
i_cross) and the hopping residue. A grade at about 1.05 GHz would likely
close the same way with more LVT. Beyond that, the lane squarers and cross
products, the CFAR's done term and the sorters' compare chains need recoded
logic that keeps every register and cycle, such as a carry-save form of the
cross products and a precomputed done term, and the history update loop of
four cycles then sets the limit.
