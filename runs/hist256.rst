Memory derivative garret_npd_hist256
====================================

garret_npd_hist256 is release 1.5's level garret_npd_compact with its history
in four fakeram7_256x256 macros, each holding both lanes' rows of one bank,
instead of eight fakeram_256x128. Its RTL copy is built in
build/garret_npd_hist256/source from release 1.2's copy,
low_power/macro_clock_gates.patch and hist256/merged_history.patch, and it is
laid out anew in build/garret_npd_hist256 on release 1.5's outline, with every
pin copied from release 1.5's final DEF. ``make hist256-TARGET`` runs a flow
target in the level's folder (``make GRADE=hist256 TARGET``), and the settings
that differ from flow/config.tcl are in flow/config_hist256.tcl.

.. image:: garret_npd_hist256_layout.png
   :alt: routed layout of garret_npd_hist256

The picture is of the final layout (``make hist256-layout-picture``), with
the eight macro clock gates in orange and the spare cells in cyan. Banks 0
and 1 face each other at the west core edge, bank 2 faces their back, the
keep-out (red) stands in its column, and bank 3 stands east of it with its
pins toward the rows at the east edge. The accumulator group stands at the
north edge over the keep-out and bank 3.

The power and leakage figures below are the kit model's. Its 256x256 macro
costs what a 256x128 does per access and in leakage, where a compiler's
256x256 instance would spend more per access and leak about twice as much.

Floorplan
---------

The outline, keep-out and pins are release 1.5's: 117.7 um of core west of
the keep-out and 74.4 um east of it at its 1 um clearance. Four macros of
33.25 um need 133 um and their channels, so the band splits round the
keep-out. Two arrangements follow from the plan: a facing pair and one lone
macro west with one lone macro east (lone), or one pair west and one pair
flush with the east edge, whose channel can be at most 7.9 um (pairs). A
pair channel carries 1,046 pins, twice release 1.5's, and every macro's
rd_out and wd_in meet both lanes' logic, so the history's multiplexers and
update registers must reach all four macros.

Each floorplan was placed at 1.111 ns with scan flops, the gates, OCV and
uncertainty, and globally routed, before any clock tree. The table gives the
flow's placed setup at SS and hold at FF and the global route's overflow in
gcell edges, against release 1.5's placement of its final floorplan with its
ICGx5 gates (run 30: +66.4 ps, +1.1 ps, 1 edge). Runs 33 to 46 timed the
256x256 macros with the cells' 5% derate, because the constraints' 10% line
for typical-only macro views did not name fakeram7_256x256 yet; sign-off's
SDC check found it (run 48), and run 47 is the chosen floorplan placed again
with the 10%.

.. list-table::
   :header-rows: 1
   :widths: 6 46 12 10 10 16

   * - Run
     - Floorplan
     - Setup
     - Hold
     - Overflow
     - Where
   * - 33
     - lone, bank 3 flush with the east edge facing the column
       (lone_flush), group at release 1.5's x 94.82 um
     - +64.8 ps
     - +6.5 ps
     - 379
     - bank 2's back, under the keep-out
   * - 34
     - pairs, east channel 7.9 um, group at x 94.82 um
     - +68.2 ps
     - +8.3 ps
     - 1,302
     - bank 2's west end and the east pair
   * - 35
     - lone, bank 3 against the keep-out facing east, group at x 117.99 um
     - +48.4 ps
     - +4.6 ps
     - 241
     - bank 2's back and the column
   * - 36
     - as run 35, group at x 94.82 um
     - +74.0 ps
     - +3.5 ps
     - 225
     - bank 2's back and the column
   * - 37
     - as run 35, group at x 124.31 um
     - +69.8 ps
     - +0.7 ps
     - 161
     - bank 2's back, under the keep-out
   * - 38
     - as run 35, the column's rows in the band cut
     - +92.3 ps
     - +3.9 ps
     - 1,135
     - over the group
   * - 39
     - as run 36, the column's rows in the band cut
     - +63.9 ps
     - +5.0 ps
     - 2,027
     - over the group and the column
   * - 40
     - as run 37, the rows under the keep-out cut
     - +47.0 ps
     - +5.6 ps
     - 1,328
     - over the group
   * - 41
     - pairs, group at x 117.99 um
     - −148.2 ps
     - +10.5 ps
     - 860
     - the column and the east pair
   * - 42
     - lone, the accumulator pairs apart over banks 1 and 2
     - +61.8 ps
     - +1.7 ps
     - 3,679
     - over both pairs
   * - 43
     - as run 42, the rows under the keep-out cut
     - +81.2 ps
     - +9.6 ps
     - 5,001
     - over both pairs
   * - 44
     - as run 37 with 7.5 um channels
     - +60.0 ps
     - +1.1 ps
     - 222
     - the pair's mouth and bank 2's back
   * - 45
     - as run 37 with 7.0 um channels
     - +114.2 ps
     - +8.3 ps
     - 420
     - the pair's mouth and bank 2's back
   * - 46
     - as run 37, the rows under the keep-out and east of bank 3 cut
     - −269.9 ps
     - +1.3 ps
     - 891
     - over the group
   * - 47
     - run 37's floorplan (chosen), macros derated 10%
     - +68.1 ps
     - +1.5 ps
     - 120
     - bank 2's back and the pair's mouth

``scripts/congestion_map.py`` bins each report's overflow. In every
arrangement the overflow is horizontal and lies where the traffic between
bank 3's side and the history logic west of the keep-out must cross a macro
on M6 alone: bank 2's back beside the keep-out, the east pair's west end, or
the accumulator group. Run 33's logic under the keep-out, in a column closed
on three sides, reached the west only over bank 2. The pairs band (runs 34
and 41) puts 1,046 pins east of the keep-out, and its logic crossed the
column twice over. Cutting rows out of the column (runs 38 to 40, 43 and 46)
pushed logic east of the accumulator group and the overflow onto the group,
and cutting the rows east of bank 3 as well left too few rows for the
logic's paths (run 46). Setting the accumulator pairs apart over banks 1
and 2 (runs 42 and 43) put them in the middle of the west logic. The group
at x 124.31 um (run 37) keeps the rows above the band open from the west
edge to the column, so that the traffic crosses in rows, and gave the least
overflow. Channels of 7.5 and 7.0 um (runs 44 and 45) overflowed at the
pair's mouth, 30 to 53 edges a 10 um bin against 10 at 8.5 um, so every
channel stays at 8.5 um.

In tracks over capacity by 10 um bin, run 47's 120 overflowing edges lie
23 tracks at the west pair's mouth and over bank 1 (x 30 to 60 um, y 80 to
90 um), none at the mouths of bank 2 (x 76 to 85 um) and bank 3 (x 174 to
183 um), 81 along bank 2's back beside the keep-out and 40 round the
keep-out's column and bank 3's back (x 130 to 150 um):

.. code-block:: text

      80    .   .   .   1   9  13   .   .   .   .   .   1   .   .   6   .
      70    .   .   .   .   .   .   .   .   .   .   .   4   .   5  19   .
      50    .   .   .   .   .   .   .   .   .   .   .  21   .   3   3   .
      40    .   .   .   .   .   .   .   .   .   .   .  24   .   .   2   .
      30    .   .   .   .   .   .   .   .   .   .   .  17   .   .   .   .
             0  10  20  30  40  50  60  70  80  90 100 110 120 130 140 150

Timing by path class at placement of run 47 (``make hist256-timing-classes
CLASS_STAGE=place``) passed in every class. Each bank's read into each lane
had at least +466.7 ps (bank 0 into lane 1) and bank 3's at least +676.1
ps, and the write-back to bank 3, the farthest, +214.0 ps. The tightest
class was the seed engine's path from the history's write-back decision to
seed_busy, +34.7 ps, which the merged history adds: a bank is seeded only in
a cycle with neither lane's write-back. Every gate's clock-gating check had
at least +287.0 ps of setup at SS and +102.4 ps of hold at FF.

Density by region at placement (``scripts/density_map.py``): 41.8% above the
band (8,164 um² of rows), 55.0% in the keep-out's column (1,293 um²) and
35.6% east of bank 3 (2,744 um²).

Clock tree
----------

Every gate is an ICGx5 in its macro's pocket, as in release 1.5. The worst
transition by kind of clock-path pin on the extracted layout (``make
hist256-check-clock-slew``), against 85 ps at SS and 60 ps at TT and FF:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins of the macro clock path
     - SS
     - TT
     - FF
   * - Buffers, the gates' clock inputs among them
     - 53.7 ps
     - 37.0 ps
     - 35.5 ps
   * - Gate outputs (u_hist.u_bank0.u_gate.u_icg/GCLK worst)
     - 69.0 ps
     - 45.9 ps
     - 33.7 ps
   * - Macro clock pins
     - 51.9 ps
     - 34.7 ps
     - 25.7 ps

The eight gate outputs read 68.0 to 69.0 ps at SS, 16.0 ps under the
limit. A macro pin reads less than the gate output that drives it, since the
macros' Liberty measures transition from 20% to 80% and the cells from 10%
to 90% (runs/low_power.rst). At FF the worst pin is the trunk buffer
clkbuf_1_0__f_clk_core/A at 35.5 ps. The root's wire runs along the top of the band from
clkbuf_0_clk_core at x 8.3 um, beside the clk_core pin, to the first tree
buffer at x 124.8 um over the keep-out's column, 117.0 um, and the
engineering-change stage puts its repeater halfway, at (66.6, 89.4) um, as
it did for release 1.5's 137.6 um wire. No clock buffer needed sizing.

Closure
-------

Figures of run 48, the level's sign-off in the working checkout, against
run 31 (release 1.5). Run 49, the clean-clone record of release 1.6, rebuilt
the same layout byte for byte (DEF cb238c7c) and signed it off with the same
figures, which the README gives as run 49's. Utilization is by
``scripts/check_floorplan.py``, the clock figures by ``make
hist256-clock-report`` and ``make hist256-check-clock-slew``, and the power
by sign-off's power check on the workload.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Figure
     - garret_npd_compact
     - garret_npd_hist256
     - Cause
   * - Die area
     - 29,196.5 um²
     - 29,196.5 um²
     - the frozen outline
   * - Utilization at the start / at the end
     - 59.99% / 64.27%
     - 59.79% / 64.28%
     - 63.8 um² less macro, more repair and spares
   * - Row density at the end
     - 52.4%
     - 41.9%
     - 12,216 um² of rows against 10,380 um²
   * - Global-route overflow (after the tree)
     - 8 gcell edges
     - 130 gcell edges
     - bank 3's traffic across the column; detailed routing left no
       violation
   * - Setup slack (sign-off)
     - +78.8 ps
     - +103.8 ps
     - worst on the combine adder into the normalizer
       (u_norm.load_ratio_12 to load_sum_13), as at placement
   * - Hold slack (sign-off, FF)
     - +9.8 ps
     - +6.1 ps
     - worst from the port tone_data[57] into u_ingress.tone_data_q[57],
       under the port budget's earliest arrival
   * - Worst clock-gating check (flow)
     - +405.4 ps setup, +112.5 ps hold
     - +261.8 ps setup, +128.2 ps hold
     - bank 0's enable from u_hop.beat_valid through the bank decode
   * - Clock insertion / skew (SS, clk_core)
     - 316.7 / 20.1 ps
     - 304.9 / 20.0 ps
     - a 117.0 um root wire against 137.6 um; latest at
       u_ingress.g_table[5].identity[4]
   * - Clock-path slew (SS / TT / FF)
     - 69.5 / 55.4 / 49.7 ps
     - 69.0 / 45.9 / 35.5 ps
     - worst at u_hist.u_bank0.u_gate.u_icg/GCLK (SS, TT) and
       clkbuf_1_0__f_clk_core/A (FF)
   * - Total wire length
     - 350,273 um
     - 409,838 um
     - every bank's 512 data pins meet the shared history logic, bank 3's
       across the keep-out's column
   * - IR drop
     - 0.74%
     - 0.71%
     - the same 12.0 mW of macro power on the same grid
   * - Power (SS, workload)
     - 28.492 mW
     - 26.230 mW
     - goal at most 26.5 mW; half the history accesses
   * - History macros / accumulator macros (Liberty)
     - about 6.9 / 1.4 mW
     - 3.837 / 1.626 mW
     - four banks at 30.5 to 31.7% against eight at 27.4 to 28.5%
   * - Macros with the fixed 12.0 mW / clock / flip-flops / other
     - 20.27 / 2.19 / 4.12 / 1.91 mW
     - 17.46 / 2.46 / 4.13 / 2.18 mW
     - a longer tree and longer data wires
   * - Leakage (SS)
     - 1.6746 mW
     - 1.1762 mW
     - goal at most 1.20 mW; 8 macros at 128.9 uW and 0.145 mW of logic
   * - LVT share (logic cells)
     - 17.63%
     - 15.39% (RVT 84.61%)
     - 5,106 LVT cells against 5,826
   * - Cell area
     - 5,383.3 um²
     - 5,449.7 um²
     - more repair on the longer wires, more spares
   * - Placed cells
     - 33,041 (416 spares)
     - 33,171 (464 spares)
     - 32,707 logic cells and 464 spares in 29 clusters

Each bank's enable rate in the workload, from ``make check-hist256-read-rule``
on the level's RTL (18,410 cycles after reset), against the estimate of 26
to 31% in the specification: bank 0 30.9%, bank 1 30.5%, bank 2 31.4% and
bank 3 31.7%. Release 1.2's history macros run at 27.4 to 28.5% and the
accumulators at 9.3 to 13.4% in both. The banks run at the top of the
estimate because a bank is clocked in every cycle in which either lane's
macro was, seeds included, and the history macros' power of 3.837 mW is at
the top of the estimated 3.3 to 3.8 mW. The rest of the difference from the
estimated 25.3 mW is the clock tree (+0.27 mW) and the longer wires of the
logic (+0.27 mW). The leakage goal holds by 24 uW and the power goal by 0.27
mW. Both margins are the model's, and a compiler's 256x256 macro would use
both up.

The spare check passes, with every logic cell within 23.5 um of a cluster
(limit 25 um, 214 cells in pin channels and clock pockets left out). The IR
drop is static, with the supply pins as sources.

Macro clock pins, latency and slew in ps from ``make hist256-clock-report``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro clock pin
     - SS
     - TT
     - FF
   * - u_hist.u_bank0.u_mem/clk
     - 294.8 / 51.9
     - 222.0 / 34.7
     - 181.5 / 25.6
   * - u_hist.u_bank1.u_mem/clk
     - 294.7 / 51.3
     - 222.1 / 34.2
     - 181.6 / 25.2
   * - u_hist.u_bank2.u_mem/clk
     - 289.2 / 51.2
     - 216.7 / 34.1
     - 176.6 / 25.1
   * - u_hist.u_bank3.u_mem/clk
     - 290.0 / 51.9
     - 218.1 / 34.6
     - 177.7 / 25.6
   * - u_norm.u_acc_b0_p0.u_mem/clk
     - 300.1 / 51.8
     - 221.7 / 34.5
     - 178.2 / 25.4
   * - u_norm.u_acc_b0_p1.u_mem/clk
     - 299.1 / 51.1
     - 220.9 / 34.0
     - 177.5 / 24.9
   * - u_norm.u_acc_b1_p0.u_mem/clk
     - 300.7 / 51.9
     - 225.0 / 34.5
     - 182.4 / 25.4
   * - u_norm.u_acc_b1_p1.u_mem/clk
     - 299.1 / 51.1
     - 223.7 / 33.9
     - 181.4 / 24.9

Function
--------

The locked bench passes on the level's RTL copy (sign-off's bench, 16 of 16,
and ``make sim-hist256``, 12 of 12) and on both netlists (gatesim 24 of 24).
``make check-lockstep`` runs release 1.5's copy and the level's side by side
on the twelve workloads and a case of its own (13 runs, 12,384,437
comparisons, none differing), and its self-test fails on both planted faults
(hist256/lockstep/README.rst). ``make check-hist256-read-rule`` passes 48 of
48 runs, and ``make check-hist256-gate-mutants`` catches 7 of 7 hand mutants
of the wrappers. The reset check runs in the four-state simulator (``make
sim-xcheck-hist256``), and the scan shift of the level's netlist passes
through all 16 chains with all eight macro clocks counted (``make
hist256-scan-shift-grade``). Coverage is 100% of lines and branches, and
mutants 28 of 30 and 18 of 20 in control logic. The survivors are 11 (a
synchronizer's reset), 17 (a seed-need bit stuck at the end of a carrier),
95 (an accumulator's chip enable stuck high, which changes only power) and
104 (a CFAR slot's valid bit), none of them in the merged history. Sign-off's
equiv and rtl checks and ``make hist256-equiv-spares`` prove the netlists
equal to the RTL.
