Spare cells on the release 1.0 layout
=====================================

Release 1.1 adds 528 spare cells to the signed-off layout of release 1.0 as a
base-layer change. The ``spares`` stage (flow/spares.tcl) reads the ECO
stage's database, takes out the fill, places the planned clusters with every
cell of release 1.0 locked, routes the tie nets and puts the fill back. The
release 1.0 scripts are untouched, so ``make final`` still rebuilds run 9's
DEF byte for byte, and sign-off judges both layouts, each under its own
configuration.

Plan
----

``scripts/spares.py plan`` gives each logic cell the unit of the nearest
named register along its nets, places 19 clusters over the units in
proportion to their cells (1% of the logic cells), and then adds clusters
where cells lie more than 23 um from every cluster. On run 9's layout it added
14, most of them at the west edge by the input buffers, along the macros'
north edge and in the east channel beside the accumulator macros:

=============================  ===========  ========
Unit                           Logic cells  Clusters
=============================  ===========  ========
Ingress and hopping            7,914        8
Normalizer and accumulator     7,214        5
Sorters                        5,734        4
History update                 5,008        8
Report path                    3,243        6
CFAR                           2,031        2
In channels and pockets        254          none
=============================  ===========  ========

First trial
-----------

The first plan covered every logic cell, those in the pin channels and clock
pockets included, with a 3 um allowance for legalization. It gave 40
clusters and 640 spares, and one cluster (05, of the ingress unit) was centred
on a hold buffer in the clock pocket rows of the west history channel. The
placer found no free site near it and spread the cluster's 16 cells over
59 um, some into the pocket rows (DPL-9537: 63 cells moved over 12 rows,
spare_05_xnor2x1_0 by 95.8 um). The spare check failed::

  FAIL 640 spares are 2.04% of 31398 logic cells (1% to 2%)
  FAIL no spare in the keep-out, a pin channel or a clock pocket: spare_05_bufx2_0 in a soft region at (22.140, 1.620); ...
  FAIL every logic cell is within 58.8 um of a cluster (limit 25.0 um, worst _28127_)

Cells in the pin channels and pockets can't have a spare within reach, since
no spare may stand there. They are now left out of the plan (254 cells, most
of them hold and repair buffers on macro pins), and the allowance is 2 um. The
next trial gave 33 clusters, and every check passed.

Results
-------

Run 11 is the stage and ``signoff run signoff/garret_npd_spares.toml`` in the
working checkout; run 12 repeated both from a clean clone of commit 2ec7eb5
with ``--record`` (runs/runs.rst). The spare check of run 12::

  PASS 528 spares are 1.68% of 31398 logic cells (1% to 2%)
  PASS every spare belongs to a planned cluster
  PASS every spare input is on its cluster's tie cell and every output is open
  PASS no spare in the keep-out, a pin channel or a clock pocket
  PASS every logic cell is within 22.7 um of a cluster (limit 25.0 um, worst rebuffer7215; 254 cells in pin channels and clock pockets left out)

Every spare lies within 2.2 um of its cluster's centre (cluster 02, in the
history unit, spreads the most).

Sign-off's frozen check compares the layout with release 1.0's final DEF::

  PASS  frozen       15 of 15 items passed
          note: netlist: frozen.except allows 528 changes
          note: logic: frozen.except allows 33 changes
          note: clock_tree: frozen.except allows 33 changes
  figures: cells_added=528 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=129

The router changed the wires of 129 nets, the 66 tie nets and 63 signal nets
beside the spares' pins, all below M7. M6 gained five vias to M5 (VIA56),
four of them at about (44, 92) um beside cluster 15, so the frozen layers are
M7 to M9 and their vias, which the router left as they stood.

Figures against run 9
---------------------

==========================  ==============  ==============  ==========================================
Figure                      Run 9           Run 12          Cause
==========================  ==============  ==============  ==========================================
Setup slack, worst          +60.4 ps        +60.4 ps        no cell of a timed path moved
Hold slack, worst (FF)      +8.9 ps         +8.9 ps         as setup
Scan shift setup slack      +644.1 ps       +644.1 ps       as setup
Power, workload             51.504 mW       51.505 mW       528 cells with static inputs, 66 tie nets
Leakage (SS)                1.6704 mW       1.6710 mW       the spares' leakage, +0.6 uW
Cell area                   5,315.3 um²     5,374.5 um²     spares, +59.2 um²
Placed cells (sign-off)     32,517          33,045          spares, +528
Instances without fill      35,012          35,540          spares, +528
Wire length                 353,644 um      354,054 um      tie nets and 63 rerouted neighbours
Vias                        360,356         362,512         as wire length
Clock insertion, skew (SS)  289.6, 14.6 ps  289.6, 14.6 ps  spare clocks are tied, the trees unchanged
Vt mix, RVT share           86.93%          87.14%          the spares are RVT
IR drop                     0.99%           0.99%           no change at the grid
==========================  ==============  ==============  ==========================================

Worst paths
-----------

Sign-off's timing reports of run 12 give the same worst paths as run 9
(runs/closure.rst)::

  func SS setup clk_core +0.0604  u_sort_l0.g_stage[1].g_code[1].g_register.code_q[1] -> u_sort_l0.g_stage[2].g_code[4].g_register.code_q[5]
  func SS setup clk_noc  +0.2500  rpt_ready (input) -> u_fifo.empty
  func FF hold  clk_core +0.0089  u_fifo.g_row[2].word[38] -> u_fifo.g_row[0].word[38]
  func FF hold  clk_noc  +0.0119  u_port.rpt_data[28] -> u_port.rpt_data[20]

Not checked
-----------

No fix has used the spares yet, so their wiring to a real net and the reroute
of a metal-only change are untried. The spare flip-flops join no scan chain,
and a fix that uses one leaves that register untested by scan unless it is
stitched in. The spares' function rests on the kit's cell models, since
sign-off's simulations see only open outputs and tied inputs.
