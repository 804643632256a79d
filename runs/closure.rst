Closure of the macro clock pins and the clock-path transition limit
===================================================================

The layout of run 6 passed sign-off, but its twelve macro clock pins saw
116 ps of slew at SS and 93 ps at TT, against 34 ps at the register clock
pins, and no limit covered them. Run 7 moved the macros' last clock buffers
next to their pins and added a clock-path transition limit, and run 8 signed
that layout off. Run 8's channel wires had been routed at the least width,
because the router does not keep a double-width rule on this kit, so the rule
was changed to twice the spacing. Run 9 is the recorded sign-off of that
layout, made by ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 6f8bcfa with an empty build folder and an empty HOME, and its figures
are the closure's.

Cause
-----

A macro's clock pin lies at the closed end of its pin channel, which has no
rows: 84 um from the channel's mouth for a history macro and 42 um for an
accumulator. In run 6 the tree builder gave each macro a leaf buffer of its
own, which stood at the channel's mouth or along the south edge and drove up
to 150 um of wire into the 25 fF pin. The first version of the fix put a
buffer beside each pin, but the tree builder then clustered those buffers'
inputs with other leaf buffers on nets of up to 100 um by 50 um, and the
pocket buffers' inputs reached 64 ps at SS and 58 ps at TT.

Fix
---

The floorplan script finds each macro's clock pin by query and cuts three
short rows (6.5 um wide for the history channels, 5 um for the accumulators)
at the closed end of its channel, with a tap in each row and a soft blockage
over them, so that placement keeps out. Before the tree is built, the clock
tree script gives each macro clock pin a pocket buffer in the pocket row
beside the pin and a BUFx12f in the first row at the channel's mouth, and the
tree builder balances the macros through both. After the tree, the channel
wire gets a rule of twice the spacing and runs on the clock layers, now M5 to
M7. In run 8 it had a rule of twice the width and spacing, and the router
wrote all 872 um of those wires as taper at the least width without the
rule's spacing. With the spacing rule 3 um are tapered, at the pins. Each pocket buffer takes the size that holds its pin under
40 ps at SS in the placement estimate and brings the macro nearest the mean
register arrival: BUFx12f for four history macros, BUFx8 for the other eight.
The tree builder aims at 60 ps on register clock pins at SS, and route-stage
repair keeps a 10% slew margin, after a first layout missed a signal slew
limit at SS by 5 ps (325 ps against 320).

Results
-------

Clock figures are late arrivals of the rising edge at the clock pins, with the
constraints' derates, on the ECO stage's extracted parasitics (``make
clock-report`` and ``make check-clock-slew``).

==================================  ===============  ===============  ===============
Figure                              Run 6            Run 8            Run 9
==================================  ===============  ===============  ===============
Macro clock pin slew, SS (ps)       116.2            35.9             35.8
Macro clock pin slew, TT (ps)       93.3             24.6             24.6
Worst clock-tree pin, SS (ps)       124.7            63.0             62.2
Worst clock-tree pin, TT (ps)       93.3             44.7             44.7
Worst clock-tree pin, FF (ps)       82.5             41.8             41.8
Register clock pins, TT (ps)        35.3             37.4             37.4
clk_core insertion at SS (ps)       281.6 to 307.3   275.8 to 290.5   275.0 to 289.6
clk_core skew at SS (ps)            25.7             14.7             14.6
clk_noc insertion at SS (ps)        111.9 to 119.9   109.6 to 113.3   109.1 to 112.5
Sign-off setup slack (ps)           +53.0            +73.4            +60.4
Sign-off hold slack (ps)            +9.1             +9.1             +8.9
Instances without fill (taps in)    34,884           35,176           35,012
Cell area (um²)                     5,300.5          5,371.5          5,315.3
Power, functional workload (mW)     51.1             51.6             51.5
Static IR drop                      0.87%            1.01%            0.99%
==================================  ===============  ===============  ===============

The mouth buffers shortened the tree, since the tree builder now reaches each
macro at a row near its registers, and the insertion fell by 18 ps. Setup
slack moves by about 15 ps between layouts that differ only in a few clock
wires, as repair stops at its 20 ps margin on paths that lie close together.

The clock slew report of run 6's layout, run with an SS limit of 90 ps before
the specification set 85 ps, failed in all six corner and mode sessions (14
pins over at SS, 18 at TT and 6 at FF)::

  FAIL  SS func   clkbuf_leaf_29_clk_core/Y  124.7 ps, u_hist_l0.u_bank1.u_mem/clk 116.2 ps
  FAIL  TT func   u_hist_l0.u_bank1.u_mem/clk  93.3 ps, clkbuf_1_0__f_clk_core/A 75.4 ps
  FAIL  FF func   u_hist_l0.u_bank1.u_mem/clk  82.5 ps, clkbuf_1_0__f_clk_core/A 74.2 ps

On run 9 every session passes::

  kind          pins    worst
  buffer        2238     62.2
  clock gate     240     51.3
  register      8051     54.1
  macro           12     35.8
  clock_slew PASS SS func: 10543 pins (12 macro), 0 over 85 ps, worst 62.2 ps at clkbuf_0_clk_noc/A
  clock_slew PASS TT func: 10543 pins (12 macro), 0 over 60 ps, worst 44.7 ps at clkbuf_leaf_4__09269_/A
  clock_slew PASS FF func: 10543 pins (12 macro), 0 over 60 ps, worst 41.8 ps at clkbuf_1_0_0_clk_core/A

and shift mode gives the same figures. Its self-test swaps the clock leaf
buffer with the most register pins for an HB1xp67 and fails with 333.6 ps
over the limit of 85 ps at that buffer's registers, and it also fails without
parasitics and with a wrong macro count.

Worst paths
-----------

Setup at SS and hold at FF, from sign-off's timing reports of run 9, in ns.

::

  func  SS setup  clk_core  0.0604  u_sort_l0.g_stage[1].g_code[1].code_q[1] -> u_sort_l0.g_stage[2].g_code[4].code_q[5]
                  clk_core  0.0605  the same start -> u_sort_l0.g_stage[2].g_code[4].code_q[6]
                  clk_core  0.0606  the same start -> u_sort_l0.g_stage[2].g_code[4].code_q[4]
                  clk_noc   0.2500  rpt_ready -> u_fifo.empty
                  clk_noc   0.3461  u_port.rpt_data[51] -> rpt_data[51]
                  clk_noc   0.3476  rpt_ready -> u_fifo.rd_gray[3]
  shift SS setup  clk_core  5.5308  tone_data[47] -> u_ingress.tone_data_q[47]
                  clk_core  5.5752  tone_data[48] -> u_ingress.tone_data_q[48]
                  clk_core  5.5777  tone_data[50] -> u_ingress.tone_data_q[50]
                  clk_noc   5.3840  rpt_ready -> u_fifo.empty
                  clk_noc   5.4801  u_port.rpt_data[51] -> rpt_data[51]
                  clk_noc   5.4816  rpt_ready -> u_fifo.rd_gray[3]
  func  FF hold   clk_core  0.0089  u_fifo.g_row[2].word[38] -> u_fifo.g_row[0].word[38]
                  clk_core  0.0094  u_fifo.g_row[10].word[30] -> u_fifo.g_row[9].word[15]
                  clk_core  0.0094  u_ingress.g_table[3].thresh[16] -> u_ingress.g_table[0].thresh[16]
                  clk_noc   0.0119  u_port.rpt_data[28] -> u_port.rpt_data[20]
                  clk_noc   0.0121  u_port.rpt_data[18] -> u_port.rpt_data[21]
                  clk_noc   0.0150  u_port.rpt_data[30] -> u_port.rpt_data[19]
  shift FF hold   the same paths and slacks as func

The worst clk_core paths run through lane 0's sorter between its first and
second register stages: two compare-exchange layers of 8-bit codes, a chain
of 19 cells of AO and OA gates that is mostly RVT, launched behind the stage's
clock gate. This is the critical network that the requirements foresaw. In
run 8 the squarer of the ingress (a 17-cell carry chain) was worst at
+73.4 ps and the sorter within 6 ps of it. Repair stops at its 20 ps margin
on both, and the next step would be LVT on the compare chains or a third
register stage in the sorter, which the frozen RTL does not have. The clk_noc
paths start at rpt_ready, whose 800 ps input delay leaves the FIFO's empty
flag and read pointer 250 ps, or end at rpt_data with 800 ps of output delay.
Shift mode is limited only by the tester's 4 ns port delays.

The hold minimum is the repair margin of 10 ps less extraction, on
flop-to-flop pairs that the scan chains link through the scan inputs (FIFO
word rows, configuration registers and the port register). Sign-off times the
scan-input hold checks in both modes. Nothing was tried on these, as they meet
with the margin that the flow asks for.

Sign-off
--------

Run 9 passed every step of ``make signoff`` (12 steps, 13 min 45 s)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  figures: bench_tones_per_cycle=2 synth_cells=25967 die_area_um2=33549 cell_area_um2=5315.3
    power_mw=51.504 setup_slack_ns=0.060403 hold_slack_ns=0.00888
  SIGNOFF PASS garret_npd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both goals hold: bench_tones_per_cycle is 2 and die_area_um2 is 33,549. The
clone lies outside the project's folder, so the lock check had nothing to
compare there; it passes in the project's own checkout and in CI. The record
check wrote runs/signoff.csv anew. The own steps (both simulators, random
starts, scan shift, Vt, floorplan, clock report, clock slew report and its
self-test) passed in the same run.

Not checked
-----------

The macros' timing views are typical only, so the macro pins' slews and the
slacks through the macros are estimates. Sign-off's DRC ran on 72 of the
die's 360 windows. The layout picture of run 9 was runs/garret_npd_layout.png,
which since release 1.1 shows the layout with spares of run 12.
