Closure of the macro clock pins and the clock-path transition limit
===================================================================

The layout of run 6 passed sign-off, but its twelve macro clock pins saw
116 ps of slew at SS and 93 ps at TT, against 34 ps at the register clock
pins, and no limit covered them. Run 7 moved the macros' last clock buffers
next to their pins and added a clock-path transition limit. Run 8 is the
recorded sign-off of that layout, made by ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit 6342fa9 with an empty
build folder and an empty HOME.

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
wire gets a rule of twice the width and spacing and runs on the clock layers,
now M5 to M7. Each pocket buffer takes the size that holds its pin under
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

==================================  ===============  ===============
Figure                              Run 6            Run 8
==================================  ===============  ===============
Macro clock pin slew, SS (ps)       116.2            35.9
Macro clock pin slew, TT (ps)       93.3             24.6
Worst clock-tree pin, SS (ps)       124.7            63.0
Worst clock-tree pin, TT (ps)       93.3             44.7
Worst clock-tree pin, FF (ps)       82.5             41.8
Register clock pins, TT (ps)        35.3             37.4
clk_core insertion at SS (ps)       281.6 to 307.3   275.8 to 290.5
clk_core skew at SS (ps)            25.7             14.7
clk_noc insertion at SS (ps)        111.9 to 119.9   109.6 to 113.3
Sign-off setup slack (ps)           +53.0            +73.4
Sign-off hold slack (ps)            +9.1             +9.1
Instances without fill (taps in)    34,884           35,176
Cell area (um²)                     5,300.5          5,371.5
Power, functional workload (mW)     51.1             51.6
==================================  ===============  ===============

The mouth buffers shortened the tree, since the tree builder now reaches each
macro at a row near its registers, and the insertion fell by 17 ps.

The clock slew report of run 6's layout, run with an SS limit of 90 ps before
the specification set 85 ps, failed in all six corner and mode sessions (14
pins over at SS, 18 at TT and 6 at FF)::

  FAIL  SS func   clkbuf_leaf_29_clk_core/Y  124.7 ps, u_hist_l0.u_bank1.u_mem/clk 116.2 ps
  FAIL  TT func   u_hist_l0.u_bank1.u_mem/clk  93.3 ps, clkbuf_1_0__f_clk_core/A 75.4 ps
  FAIL  FF func   u_hist_l0.u_bank1.u_mem/clk  82.5 ps, clkbuf_1_0__f_clk_core/A 74.2 ps

On run 8 every session passes::

  clock_slew PASS SS func: 10543 pins (12 macro), 0 over 85 ps, worst 63.0 ps at clkbuf_0_clk_noc/A
  clock_slew PASS TT func: 10543 pins (12 macro), 0 over 60 ps, worst 44.7 ps at clkbuf_0_clk_noc/A
  clock_slew PASS FF func: 10543 pins (12 macro), 0 over 60 ps, worst 41.8 ps at clkbuf_1_0_0_clk_core/A

and shift mode gives the same figures. Its self-test swaps the clock leaf
buffer with the most register pins for an HB1xp67 and fails with 331.1 ps
over the limit of 85 ps at that buffer's registers, and it also fails without
parasitics and with a wrong macro count.

Worst paths
-----------

Setup at SS and hold at FF, from sign-off's timing reports of run 8, in ns.

::

  func  SS setup  clk_core  0.0734  u_ingress.tone_data_q[1] -> u_ingress.g_lane[0].i_low_square[15]
                  clk_core  0.0785  u_norm.load_ratio_12[0] -> u_norm.load_sum_13[26]
                  clk_core  0.0790  u_cfar.run_thresh[2] -> u_cfar.g_slot[0].u_gate.u_icg
                  clk_noc   0.2443  rpt_ready -> u_fifo.empty
                  clk_noc   0.3427  rpt_ready -> u_fifo.rd_gray[3]
                  clk_noc   0.3643  rpt_ready -> u_port.rpt_data[16]
  shift SS setup  clk_core  5.5367  tone_data[42] -> u_ingress.tone_data_q[42]
                  clk_core  5.5408  tone_data[50] -> u_ingress.tone_data_q[50]
                  clk_core  5.5574  tone_data[47] -> u_ingress.tone_data_q[47]
                  clk_noc   5.3783  rpt_ready -> u_fifo.empty
                  clk_noc   5.4767  rpt_ready -> u_fifo.rd_gray[3]
                  clk_noc   5.4983  rpt_ready -> u_port.rpt_data[16]
  func  FF hold   clk_core  0.0091  u_fifo.g_row[13].word[28] -> u_fifo.g_row[12].word[30]
                  clk_core  0.0092  u_fifo.g_row[10].word[30] -> u_fifo.g_row[9].word[15]
                  clk_core  0.0093  u_fifo.g_row[2].word[38] -> u_fifo.g_row[0].word[38]
                  clk_noc   0.0092  scan_in[15] -> u_port.rpt_data[16]
                  clk_noc   0.0109  u_port.rpt_data[43] -> u_port.rpt_data[1]
  shift FF hold   the same paths and slacks as func

The worst clk_core path is the first squarer stage of the ingress: a 16 x 16
partial-product and carry chain of 17 RVT cells (five FAx1) that takes 0.94 ns
of data delay. Its capture register sits behind the energy stage's clock gate
and is clocked 37 ps earlier than the launch register (18 ps after pessimism
removal). The accumulator add (load_ratio_12 to load_sum_13) and the CFAR
gate enable are next, within 6 ps. Repair stops at its margin here, and the
next steps would be LVT on the carry chain or a gated branch balanced against
the free one. The clk_noc paths start at rpt_ready, whose 800 ps input delay
leaves the FIFO's empty flag and read pointer 244 ps. Shift mode is limited
only by the tester's 4 ns port delays.

The hold minimum is the repair margin of 10 ps less extraction: flop-to-flop
pairs in the FIFO word rows and the port register, which the scan chains link
through the scan inputs, and scan_in[15] into the port register. Sign-off
times the scan-input hold checks in both modes. Nothing was tried on these,
as they meet with the margin that the flow asks for.

Sign-off
--------

Run 8 passed every check of ``make signoff`` (12 steps, 11 min 19 s)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  figures: bench_tones_per_cycle=2 synth_cells=25967 die_area_um2=33549 cell_area_um2=5371.5
    power_mw=51.555 setup_slack_ns=0.073422 hold_slack_ns=0.009135
  SIGNOFF PASS garret_npd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both goals hold: bench_tones_per_cycle is 2 and die_area_um2 is 33,549. The
clone lies outside the project's folder, so the lock check had nothing to
compare there; it passes in the project's own checkout and in CI. The record
check wrote runs/signoff.csv anew.

Not checked
-----------

The macros' timing views are typical only, so the macro pins' slews and the
slacks through the macros are estimates. Sign-off's DRC ran on 72 of the
die's 360 windows. The layout picture of run 8 is runs/garret_npd_layout.png.
