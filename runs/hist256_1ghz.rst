Speed grade garret_npd_hist256_1ghz
===================================

garret_npd_hist256_1ghz is release 1.6's level garret_npd_hist256 with
clk_core at 1.000 ns. Its RTL copy is built in
build/garret_npd_hist256_1ghz/source from the same patches as release
1.6's (low_power/macro_clock_gates.patch and hist256/merged_history.patch),
so it equals release 1.6's file for file. It is synthesized at 1.0 ns and
laid out anew in build/garret_npd_hist256_1ghz on release 1.6's floorplan,
with every pin copied from release 1.6's final DEF. ``make
hist256-1ghz-TARGET`` runs a flow target in the grade's folder (``make
GRADE=hist256_1ghz TARGET``). The flow reads release 1.6's settings,
flow/config_hist256.tcl, and then the grade's, flow/config_hist256_1ghz.tcl,
as one file that make writes into the build folder.

.. image:: garret_npd_hist256_1ghz_layout.png
   :alt: routed layout of garret_npd_hist256_1ghz

The picture is of the final layout (``make hist256-1ghz-layout-picture``),
with the eight macro clock gates in orange and the spare cells in cyan, on
release 1.6's floorplan: banks 0 and 1 facing at the west core edge, bank 2
facing their back, the keep-out (red) in its column, bank 3 east of it and
the accumulator group at the north edge.

The power and leakage figures are the kit model's, with release 1.6's
caveat: its 256x256 macro costs what a 256x128 does per access and in
leakage.

Placement trial
---------------

Run 51 places release 1.6's chosen floorplan unchanged at 1.0 ns, with scan
flops, the gates, OCV and uncertainty, and routes it globally, before any
clock tree. Its timing is read class by class with ``make
hist256-1ghz-timing-classes CLASS_STAGE=place``, the router's timer on
parasitics estimated from placement, against the same report on run 47's
database (``make hist256-timing-classes CLASS_STAGE=place``, release 1.6's
chosen floorplan at 1.111 ns). The class report now names the seed engine
(endpoints u_ingress.seed_*, need_l0, need_l1 and carrier_ready), which run
47's first report counted under "other". The flow's placed worst, the same
router's timer over all paths, stands beside it as a cross-check: +63.9 ps
(run 51) against +68.1 ps (run 47).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Class
     - Run 47, 1.111 ns
     - Run 51, 1.0 ns
     - Worst path of run 51
   * - Seed engine
     - +34.7 ps
     - +98.4 ps
     - u_rst_core.sync_stage2_reg to u_ingress.carrier_ready[3]
   * - Combine adder to normalizer
     - +110.1 ps
     - +80.1 ps
     - u_norm.load_ratio_12[16] to load_sum_13[53]
   * - Lane 0 sorter
     - +102.1 ps
     - +100.6 ps
     - g_stage[0] to g_stage[1]
   * - Lane 1 sorter
     - +103.8 ps
     - +117.5 ps
     - g_stage[1] to g_stage[2]
   * - Ingress lanes
     - +68.3 ps
     - +62.5 ps
     - u_ingress.tone_data_q[50] to g_lane[1].q_low_square[15]
   * - Ingress to hopping
     - +84.4 ps
     - +82.4 ps
     - u_ingress.decode_carrier[1] to u_hop.segment_2[7]
   * - Hopping
     - +71.9 ps
     - +74.3 ps
     - u_hop.carrier_2[2] to lane_noise[1]
   * - History to sorter
     - +118.4 ps
     - +99.9 ps
     - u_hist.update_data[225] to the lane 1 sorter
   * - CFAR
     - +79.6 ps
     - +82.2 ps
     - u_cfar.fetch_valid to run_remaining_any
   * - Read of bank 0 / 1 / 2 / 3 into lane 0
     - +551.7 / +601.2 / +729.4 / +705.8 ps
     - +432.4 / +507.7 / +626.2 / +594.6 ps
     - rd_out to u_hist.update_data
   * - Read of bank 0 / 1 / 2 / 3 into lane 1
     - +466.7 / +517.3 / +674.2 / +676.1 ps
     - +374.0 / +428.2 / +566.5 / +558.1 ps
     - rd_out to u_hist.update_data
   * - Write-back to bank 0 / 1 / 2 / 3
     - +135.9 / +71.9 / +141.3 / +214.0 ps
     - +80.1 / +34.6 / +82.8 / +136.4 ps
     - bank 1: u_hist.update_write[1] to wd_in[174]
   * - Macro clock gates (setup SS / hold FF)
     - +287.0 / +102.4 ps
     - +194.6 / +101.7 ps
     - bank 1: u_hist.update_valid to u_hist.u_bank1.u_gate.u_icg/ENA

Every class passed, and none by less than 25 ps. The plan expected the
seed engine's path at about -76 ps by this timer: synthesized for 1.0 ns,
the path from the write-back decision to seed_busy is no longer the class's
worst, which is a reset synchronizer into carrier_ready, so no RTL patch
was weighed further. The tightest class is the write-back to bank 1
(+34.6 ps), where release 1.6 had +71.9 ps, close to the 111 ps that the
period takes. The bank reads lost 92 to 118 ps and the gate checks 92 ps,
as the plan expected; the combine adder lost only 30 ps and the sorters
none, since the grade's synthesis met 1.0 ns with 1 ps to spare by its own
estimate (4.76% LVT in the netlist against 3.03%).

Run 51's global routes overflow 133 gcell edges against run 47's 120 (113
tracks horizontal and 51 vertical), in the same places: 56 tracks along
bank 2's back beside the keep-out (x 110 to 120 um, y 20 to 60 um), 73
round the keep-out's column and bank 3's back (x 130 to 150 um, y 60 to
110 um), and 25 at the west pair's mouth and over bank 1 (x 30 to 70 um,
y 80 to 90 um). Density at placement (``scripts/density_map.py``) is 42.9%
above the band, 52.5% in the keep-out's column and 34.7% east of bank 3,
against 41.8, 55.0 and 35.7% in run 47. Nothing gave a cause to move a
macro, a channel or the accumulator group, so the floorplan stays release
1.6's.

Clock tree
----------

Run 52 is the first full layout, on release 1.6's settings. Routing and the
engineering-change stage closed with +41.2 ps of setup and +10.0 ps of hold
in the flow, no DRC violation, and sign-off passed every check but the
record, which had no row for the grade yet. The project's clock checks
failed:

.. code-block:: text

   FAIL SS clk_core insertion 370.7 ps (limit 350 ps)
   PASS SS clk_core skew 28.2 ps (limit 30 ps)
   clock_slew FAIL TT func: 10800 pins (8 macro), 3 over 60 ps, worst 82.1 ps at clkbuf_1_0_0_clk_core/A
   clock_slew FAIL FF func: 10800 pins (8 macro), 3 over 60 ps, worst 81.2 ps at clkbuf_1_0_0_clk_core/A

The tree builder had made 1,127 BUFx4 leaves for 7,936 sinks, seven to a
leaf on average (release 1.6: 1,035), and the tree nine levels deep
(release 1.6: eight), with 296.6 to 315.1 ps of latency at the tree stage
against 245.5 to 262.0 ps. The registers placed for 1.0 ns stand farther
apart, and a BUFx4 leaf within the tree's slew aim of 60 ps reaches fewer of
them. The extra level also put a single BUFx8 at the top, just north of the
keep-out's north-east corner at (139.0, 79.1) um, behind a 147.7 um root
wire that the engineering-change stage cut once, and its input was the pin
over 60 ps.

Trial trees on run 52's placement: BUFx8 leaves gave 497 leaves and eight
levels (264.5 to 279.0 ps at the tree stage); a slew aim of 70 ps with BUFx4
leaves gave 763 leaves and eight levels, but the same 296.0 to 315.1 ps,
since its slower edges cost what the level saved. Run 53 takes BUFx8
leaves (cts(leaf_buffer) in flow/config_hist256_1ghz.tcl) and is the
grade's layout: insertion 304.1 ps and skew 18.9 ps at SS, and every
clock-path pin within its limit. The root's wire runs 141.8 um from
clkbuf_0_clk_core beside the clk_core pin to the tree, and the
engineering-change stage puts its repeater at (71.7, 82.2) um.

The worst transition by kind of clock-path pin on the extracted layout
(``make hist256-1ghz-check-clock-slew``), against 85 ps at SS and 60 ps at
TT and FF, beside release 1.6's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins of the macro clock path
     - SS
     - TT
     - FF
   * - Buffers (clkbuf_2_0__f_clk_core/A worst)
     - 62.9 ps (53.7)
     - 54.1 ps (37.0)
     - 50.7 ps (35.5)
   * - Gate outputs (u_hist.u_bank0.u_gate.u_icg/GCLK worst)
     - 69.0 ps (69.0)
     - 45.9 ps (45.9)
     - under 42.1 ps, the worst of every clock-gate pin (33.7)
   * - Macro clock pins
     - 51.9 ps (51.9)
     - 34.7 ps (34.7)
     - 25.6 ps (25.7)

The gates are release 1.6's ICGx5 in their pockets, and their outputs read
68.1 to 69.0 ps at SS. The trunk buffer clkbuf_2_0__f_clk_core, which the
top of the tree drives across the rows above the band, is now the worst
pin at TT and FF, 5.9 ps under the limit at TT.

Macro clock pins, latency and slew in ps from ``make
hist256-1ghz-clock-report``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro clock pin
     - SS
     - TT
     - FF
   * - u_hist.u_bank0.u_mem/clk
     - 298.7 / 52.0
     - 225.2 / 34.7
     - 184.1 / 25.6
   * - u_hist.u_bank1.u_mem/clk
     - 304.1 / 51.4
     - 229.8 / 34.2
     - 188.1 / 25.2
   * - u_hist.u_bank2.u_mem/clk
     - 290.5 / 51.3
     - 218.2 / 34.1
     - 178.2 / 25.1
   * - u_hist.u_bank3.u_mem/clk
     - 286.2 / 51.9
     - 212.7 / 34.6
     - 171.9 / 25.6
   * - u_norm.u_acc_b0_p0.u_mem/clk
     - 295.1 / 51.8
     - 216.9 / 34.5
     - 173.5 / 25.4
   * - u_norm.u_acc_b0_p1.u_mem/clk
     - 293.7 / 51.2
     - 215.7 / 34.0
     - 172.5 / 24.9
   * - u_norm.u_acc_b1_p0.u_mem/clk
     - 297.6 / 51.8
     - 220.2 / 34.5
     - 177.3 / 25.4
   * - u_norm.u_acc_b1_p1.u_mem/clk
     - 296.0 / 51.1
     - 219.0 / 33.9
     - 176.3 / 24.9

Closure
-------

Figures of run 53, the grade's sign-off in the working checkout, against
release 1.6 (run 49) and release 1.3's grade (run 19). Sign-off gives
setup, hold, power, leakage and IR, ``make hist256-1ghz-timing-classes
CLASS_STAGE=spares`` the classes on the extracted final layout (the
router's timer), and ``make hist256-1ghz-clock-report`` and ``make
hist256-1ghz-check-clock-slew`` the clock figures.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - garret_npd_1ghz (run 19)
     - garret_npd_hist256 (run 49)
     - garret_npd_hist256_1ghz (run 53)
     - Cause
   * - Setup slack (sign-off)
     - +60.3 ps, ingress lanes (tone_data_q to i_cross)
     - +103.8 ps, combine adder (load_ratio_12 to load_sum_13)
     - +30.1 ps, ingress lanes (u_ingress.tone_data_q[41] to
       g_lane[1].i_cross[15])
     - 111 ps less period; repair closes to the stage margins, and the
       ingress lanes are again the worst, as for release 1.3's grade
   * - Setup by class (router, final)
     - (not read by class)
     - (not read by class)
     - hopping +19.4, ingress lanes +23.1, CFAR +32.3, ingress to hopping
       +49.3, combine adder +78.5, write-back to bank 0 +98.8, seed engine
       +104.2, history to sorter +104.7, sorters +115.3 / +124.5, bank
       reads +363.7 or more, write-back to bank 3 +128.5 ps
     - the router reads about 10 ps under sign-off here (+19.4 against
       +30.1 ps)
   * - Hold slack (sign-off, FF)
     - +9.9 ps
     - +6.1 ps, port tone_data[57]
     - +8.4 ps, a scan path into the lane 1 sorter
       (g_stage[0].g_code[3] to g_stage[1].g_code[15] SI)
     - hold repair to the same margin; the port path's hold does not
       follow the period
   * - Worst clock-gating check (router, final)
     - (no macro gates)
     - +261.8 ps setup, +128.2 ps hold
     - +136.9 ps setup (bank 2), +116.7 ps hold (accumulator b0_p0)
     - 111 ps less period, and the reset synchronizer's fan-out into every
       gate
   * - Global-route overflow after the tree
     - 49 gcell edges
     - 130 gcell edges
     - 91 gcell edges
     - bank 2's back (56 tracks), round the keep-out's column (49 tracks)
       and the west pair's mouth (11), as release 1.6; a tree of 539 cells
       against 1,152 leaves more tracks
   * - Clock insertion / skew (SS, clk_core)
     - 284.8 / 24.8 ps
     - 304.9 / 20.0 ps (latest u_ingress.g_table[5].identity[4])
     - 304.1 / 18.9 ps (latest u_hist.u_bank1.u_mem/clk)
     - eight levels with BUFx8 leaves; 45.9 ps under the limit
   * - Clock-path slew (SS / TT / FF)
     - 70.0 / 53.6 / 49.9 ps
     - 69.0 / 45.9 / 35.5 ps
     - 69.0 / 54.1 / 50.7 ps
     - gate outputs at SS as release 1.6; the trunk buffer
       clkbuf_2_0__f_clk_core/A at TT and FF
   * - Power (SS, workload)
     - 56.939 mW
     - 26.230 mW
     - 28.788 mW
     - goal at most 30.0 mW; dynamic power with the clock, about 29.0 mW
       estimated
   * - History / accumulator macros (Liberty)
     - (ungated)
     - 3.837 / 1.626 mW
     - 4.226 / 1.750 mW
     - the same accesses, 1.111 times as often
   * - Macros with the fixed power / clock / flip-flops / other
     - (ungated)
     - 17.46 / 2.46 / 4.13 / 2.18 mW
     - 19.34 / 2.45 / 4.59 / 2.41 mW
     - fixed macro power 13.36 mW against 12.0 mW; a tree of 539 cells
       holds the clock power at release 1.6's
   * - Leakage (SS)
     - 1.6944 mW
     - 1.1762 mW
     - 1.1707 mW
     - goal at most 1.23 mW; 613 fewer LVT clock cells against 736 more
       LVT cells on the data paths
   * - LVT share (logic cells)
     - 19.39%
     - 15.39%
     - 16.25% (RVT 83.75%)
     - repair at 1.0 ns; 5,229 LVT cells against 5,106
   * - Cell area
     - 5,422.2 um²
     - 5,449.7 um²
     - 5,360.0 um²
     - fewer, larger clock buffers
   * - Placed cells and spares
     - 33,587 with 496 spares
     - 33,171 with 464 spares
     - 32,175 with 464 spares in 29 clusters (1.49%, 22.7 um worst)
     - 613 fewer clock cells
   * - Total wire length
     - (not recorded)
     - 409,838 um
     - 408,151 um
     - the same floorplan; a shorter tree
   * - IR drop
     - 1.16%
     - 0.71%
     - 0.63%
     - 13.36 mW of macro power on release 1.6's grid
   * - Starting utilization / row density at placement
     - 52%
     - 59.79% / 41.9%
     - 59.82% / 42.1%
     - 26,217 cells from synthesis against 26,082

The starting utilization is from ``scripts/check_floorplan.py`` on the
grade's netlist, and the spare check passes with every logic cell within
22.7 um of a cluster (limit 25 um, 210 cells in pin channels and clock
pockets left out).

Function
--------

The grade's RTL equals release 1.6's, so the checks on it repeat release
1.6's on a copy of its own. The locked bench passes on the grade's RTL copy
(sign-off's bench, 16 of 16, and ``make sim-hist256-1ghz``, 12 of 12 at
1.0 ns) and on both netlists (gatesim 24 of 24). ``make
check-lockstep-hist256-1ghz`` runs release 1.5's copy and the grade's side
by side at 1.0 ns on the twelve workloads and the lockstep check's own case
(13 runs, 12,236,597 comparisons, none differing, with the review's three
patterns: one-lane write-back under seeding 236, read at R+3 under seeding
4, dropped write-back 4). The reset check runs in the four-state simulator
(``make sim-xcheck-hist256-1ghz``), the RTL macro clock shift counts all
eight macro clocks (``make sim-hist256-1ghz-macro-clock-shift``), and the
scan shift of the grade's netlist passes through all 16 chains (9,488
bits) with all eight macro clocks counted (``make
hist256-1ghz-scan-shift-grade``). Coverage is 100% of lines and branches.
Sign-off's draw gives mutants 28 of 30 and 18 of 20 in control logic, with
release 1.6's survivors 11, 17, 95 and 104, the draw being the same on the
same RTL (runs/mutants.rst). Sign-off's equiv and rtl checks and ``make
hist256-1ghz-equiv-spares`` prove the netlists equal to the RTL; sign-off's
rtl note says that 26 of its 25,367 compare points (the ingress lanes'
i_cross bits) rest on 20,000 random cycles (27 in run 54 and the release
bars), which the project's own proof covers in full.

Hand-off
--------

``make hist256-1ghz-handoff`` builds release 1.6's set of views from the
grade's layout into build/garret_npd_hist256_1ghz/handoff, each timing view
in a session with its own corner's libraries alone. The views are within
3.41 ps of flat timing (clock insertion at clk_core, late fall; limit 8
ps), and the reference pins within 0.15 ps of their clock's mean at SS, TT
and FF (u_ingress.g_table[4].nrep[0] in func, u_norm.load_ratio_11[26] in
shift, u_fifo.rd_binary[1] for clk_noc; limit 1 ps). ``make
check-hist256-1ghz-lef`` passes 19 of 19 against release 1.6's abstract:
outline, every pin's position and the pin order equal, and the
obstructions over the keep-out within release 1.6's (M6 and M7 open, the
same 41.4 um² of M8 straps).

Sign-off
--------

Run 53's sign-off under signoff/garret_npd_hist256_1ghz.toml passed every
check but the record, since runs/signoff.csv had no row for the grade yet:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   ERROR record       0 of 1 items passed
   setup 0.030128 ns, hold 0.008398 ns, power 28.788 mW (at most 30),
   leakage 1.1707 mW (at most 1.23), die 29196 um²
