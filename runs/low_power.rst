Power recovery garret_npd_low_power
===================================

garret_npd_low_power is release 1.2's function at 900 MHz with each of the
twelve macro clocks gated by the macro's own ce. Its RTL is release 1.2's copy
with low_power/macro_clock_gates.patch, which puts an npd_clock_gate in front
of the macro in both SRAM wrappers and wires the test enable and reset to
them. It is synthesized and laid out anew in build/garret_npd_low_power on
release 1.2's floorplan, macro places and clock pockets, with every pin copied
from release 1.2's DEF. ``make low-power-TARGET`` runs a flow target in the
level's folder (``make GRADE=low_power TARGET``). The flow settings that
differ from release 1.2's are in flow/config_low_power.tcl.

.. image:: garret_npd_low_power_layout.png
   :alt: routed layout of garret_npd_low_power

The picture is of the final layout (``make low-power-layout-picture``), with
the twelve macro clock gates in orange at the closed ends of the pin channels
and the spare cells in cyan.

Power
-----

Sign-off's workload power at SS in func, release 1.2 against the level, with
the groups as sign-off reports them:

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Group
     - Release 1.2 (run 15)
     - garret_npd_low_power
     - Cause
   * - Macros, with the 12.0 mW that the limits add
     - 42.92 mW
     - 20.24 mW
     - each macro clocked in 27.4% to 28.4% (history) or 9.3% to 13.4%
       (accumulators) of the cycles
   * - Flip-flops
     - 4.10 mW
     - 4.15 mW
     - the same registers
   * - Clock tree and clock gates
     - 2.57 mW
     - 2.26 mW
     - no pocket buffer behind a gate, and a stopped gate drives no pin
   * - Other logic
     - 1.93 mW
     - 1.95 mW
     - a tree of its own and its repair
   * - Total
     - 51.51 mW
     - 28.60 mW
     - goal at most 32.0 mW
   * - Leakage
     - 1.671 mW
     - 1.672 mW
     - goal at most 1.70 mW; the macros hold 1.547 mW of it

Release 1.2's macros take 30.9 mW of their own, of which their clock pins
take 29.1 mW on every edge. The level's take 8.24 mW, against the 8.3 mW that
the specification estimates from the enable rates. The enable rates are
counted in the read-data rule check's trace of the workload run.

Placement trial
---------------

Run 21 synthesized the level at 1.111 ns and placed it with scan flops, the
twelve new gates, OCV derates and the clock uncertainty. Synthesis gave 26,055
cells, 115 more than release 1.2's copy (25,940), for the gates and their
enable OR gates, and estimated the clock as met with 4 ps to spare. After
placement clk_core had +80.0 ps of setup and +1.7 ps of hold with ideal
clocks, and global routing had 43 gcell edges of overflow.

The class report (``make low-power-timing-classes CLASS_STAGE=place``) has
two classes for the gates, lane 1's far bank pair across the keep-out first.
Every gate's clock-gating check had at least +369.4 ps of setup at SS and
+86.0 ps of hold at FF, so no enable had to be computed a cycle earlier
(review finding LP2). Every other class passed with at least +79.4 ps (the
lane 0 sorter). Hold into the accumulator macros' inputs was down to +1.1 ps
with ideal clocks, which the hold repair after the tree takes up.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Gate's macro
     - Setup, placed
     - Setup, final
     - Hold, final
     - Hold into the macro, final
   * - u_hist_l1.u_bank2 (far pair)
     - +369.4 ps
     - +373.7 ps
     - +148.2 ps
     - +27.5 ps
   * - u_hist_l1.u_bank3 (far pair)
     - +472.6 ps
     - +424.9 ps
     - +124.2 ps
     - +29.4 ps
   * - other history banks, worst
     - +436.6 ps
     - +412.5 ps
     - +109.9 ps
     - +26.3 ps
   * - accumulators, worst
     - +458.2 ps
     - +370.8 ps
     - +125.5 ps
     - +24.2 ps

Setup is at SS and hold at FF, in the flow's own timing on the final layout's
extracted parasitics (``CLASS_STAGE=spares``).

``make low-power-power-estimate POWER_STAGE=place`` simulated the placed
netlist on the workload run (18,432 cycles) and read its activity into the
flow's power report with placement parasitics. It gave 14.7 mW, 8.25 mW of it
in the macros, so 26.7 mW with the 12.0 mW that the limits add, before the
clock tree. The VCD took 2.7 GB and its reading 4.5 minutes.

Clock tree
----------

The floorplan fixes each gate in the pocket row beside its macro's clock pin,
in the pocket buffer's place, and the tree step feeds it from a mouth buffer
at the channel's mouth. In the first tree the tree builder buffered each
gate's output net with a BUFx12f, which then stood between the gate and its
macro pin. The tree step now takes those twelve buffers out by name before the
pocket sizing, and the gate drives the pin alone. That took clk_core's setup
after the tree from +30.7 to +75.9 ps. The pocket sizing chose ICGx4 for all
twelve gates, and the two accumulator macros of the second half got one more
stage ahead of their mouth buffers to reach the registers' mean.

``make low-power-clock-report`` on the final layout gives 288.5 ps of
insertion and 16.0 ps of skew at SS on clk_core over 7,961 registers and 12
macros, the macros at 275.2 to 284.2 ps. ``make low-power-check-clock-slew``
passes at every corner in both modes. Its worst pins are the gate outputs of
the history macros, at 82.6 ps at SS (limit 85 ps) and 54.4 ps at TT (limit
60 ps). That margin of 2.4 ps at SS is the thinnest of the level, and the
released layout keeps it.

The macro clock pins on the same nets read 62.1 ps at SS, about 20 ps less
than the gate outputs that drive them. The wire between them is a few
micrometres long and adds almost nothing. The difference lies in the timing
libraries. The standard cells measure a transition between 10% and 90% of the
swing, and the macros' library between 20% and 80%, so the report gives each
pin's slew in its own library's terms. On a linear ramp the 20% to 80% time
is 0.75 of the 10% to 90% time, and 82.6 ps x 0.75 = 62.0 ps, the figure at
the macro pins. The gate output is therefore the worst pin of each macro clock
path, and its size decides the margin.

Closure figures
---------------

Against run 15 (release 1.2), from the level's sign-off and the project's own
reports on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Figure
     - Release 1.2
     - Level
     - Cause
   * - Power (SS, workload)
     - 51.505 mW
     - 28.602 mW
     - gated macro clocks
   * - Leakage
     - 1.6710 mW
     - 1.6721 mW
     - 4,634 LVT cells against 4,251, and twelve gates
   * - Setup slack (sign-off)
     - +60.4 ps
     - +92.4 ps
     - a layout of its own from the same flow
   * - Hold slack (sign-off, FF)
     - +8.9 ps
     - +9.8 ps
     - hold repair to the same margin
   * - Worst clock-gating check (flow)
     - (no macro gate)
     - +370.8 ps setup, +109.9 ps hold
     - enables from registers one cycle ahead
   * - Clock insertion (SS)
     - 289.6 / 112.5 ps
     - 288.5 / 112.5 ps
     - the gate in the pocket buffer's place
   * - Clock skew (SS)
     - 14.6 / 3.4 ps
     - 16.0 / 2.4 ps
     - macros within the registers' spread
   * - Clock-path slew (SS / TT / FF)
     - 62.2 / 44.7 / 41.8 ps
     - 82.6 / 54.4 / 44.2 ps
     - the gates' outputs into the history macros' pins
   * - IR drop
     - 0.99%
     - 0.42%
     - less clock power
   * - LVT share
     - 12.86%
     - 14.17%
     - repair of a layout of its own
   * - Cell area
     - 5,374.5 um²
     - 5,367.4 um²
     - fewer spares
   * - Placed cells
     - 33,045
     - 32,703
     - 32,239 logic cells and 464 spares, against 32,517 and 528

The LVT share counts logic cells (the low-power-vt step of ``make signoff``).

Hand-off
--------

``make low-power-handoff`` builds release 1.2's set of views from the level's
layout: 18 of 18 views pass. In each hand-off SDC the reference pin that
at_mean_arrival chose at SS for clk_core was 1.03 ps (func) and 1.36 ps
(shift) from the mean at FF, over the bound of 1 ps. The hand-off now takes
the pin nearest the mean over SS, TT and FF where the chosen one misses, and
the level's reference pins lie within 0.10 ps. The views are within 5.49 ps of
flat timing (bound 8 ps). ``make check-low-power-lef`` passes 19 of 19: over
the keep-out the level obstructs nothing on M6 and M7 and the same 64 um² on
M8 as release 1.2.

Sign-off
--------

Run 22 ran ``signoff run signoff/garret_npd_low_power.toml`` on the layout in
the working checkout, and every check passed except the record, which needs
a row that only a recorded run writes. Run 23, ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit c57a9c6, rebuilt the same
DEF byte for byte and signed it off:

::

   PASS  bench        16 of 16 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  frozen       4 of 4 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  routing      6 of 6 items passed, 438 s
   PASS  power        4 of 4 items passed, 525 s
   PASS  gatesim      24 of 24 items passed, 528 s
   PASS  drc          3 of 3 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 551 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=28.602 period_ns=1.111 setup_slack_ns=0.09242 hold_slack_ns=0.009807 ...
   SIGNOFF PASS garret_npd_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Mutants drawn on the patched RTL reached 28 of 30 and 18 of 20 in control
logic, with lines and branches at 100%. The survivors are 12, 17 and 102, as
on release 1.2's RTL, and 93, which runs/mutants.rst answers.

Macro clock pins
----------------

Latency and slew of each macro clock pin in ps at SS, from ``make
low-power-clock-report`` on run 22's final layout (equal to run 23's) and
``make clock-report`` on release 1.2's:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro clock pin
     - Release 1.2
     - garret_npd_low_power
     - Gate
   * - u_hist_l0.u_bank0.u_mem/clk
     - 280.6 / 25.6
     - 276.4 / 62.0
     - ICGx4
   * - u_hist_l0.u_bank1.u_mem/clk
     - 281.5 / 25.2
     - 278.0 / 61.5
     - ICGx4
   * - u_hist_l0.u_bank2.u_mem/clk
     - 276.2 / 25.6
     - 277.7 / 62.1
     - ICGx4
   * - u_hist_l0.u_bank3.u_mem/clk
     - 286.0 / 35.7
     - 276.3 / 61.5
     - ICGx4
   * - u_hist_l1.u_bank0.u_mem/clk
     - 284.5 / 35.8
     - 279.0 / 62.1
     - ICGx4
   * - u_hist_l1.u_bank1.u_mem/clk
     - 284.1 / 35.8
     - 277.4 / 61.4
     - ICGx4
   * - u_hist_l1.u_bank2.u_mem/clk
     - 280.0 / 25.6
     - 276.8 / 62.0
     - ICGx4
   * - u_hist_l1.u_bank3.u_mem/clk
     - 278.0 / 25.1
     - 275.8 / 61.4
     - ICGx4
   * - u_norm.u_acc_b0_p0.u_mem/clk
     - 285.1 / 35.8
     - 276.5 / 62.0
     - ICGx4
   * - u_norm.u_acc_b0_p1.u_mem/clk
     - 283.8 / 35.6
     - 275.2 / 61.4
     - ICGx4
   * - u_norm.u_acc_b1_p0.u_mem/clk
     - 284.1 / 35.7
     - 284.2 / 62.0
     - ICGx4, a stage ahead of the mouth
   * - u_norm.u_acc_b1_p1.u_mem/clk
     - 283.8 / 35.6
     - 282.7 / 61.3
     - ICGx4, a stage ahead of the mouth

The gates drive the macro pins with about 62 ps of slew at SS, where release
1.2's pocket buffers (BUFx8 and BUFx12f) gave 25 to 36 ps. That is within the
limit of 85 ps and inside the macros' characterized range, but over the
40 ps at which the tree step sizes pocket cells. The sizing reads the
placement estimate, in which the chosen size passed, and the difference from the
extracted figure was not analysed. A larger gate or a pocket buffer behind
the gate would sharpen the edge, the second at the cost of a stage that the
tree would have to balance. Neither was tried.
