Garret-NPD integration notes
============================

Garret-NPD is a hard block (garret_npd) that sits after the uplink FFT engine
of the radio baseband SoC. The SoC contains two instances, each serving eight
in-band NB-IoT carriers on four receive antennas. The two instances are
independent and use the same views. The behaviour at the ports is given in the
interface specification, and the design, floorplan and targets in the
Garret-NPD specification.

Ports and edges
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 42

   * - Edge
     - Layer
     - Ports
     - Connects to
   * - West
     - M4
     - clk_core, rst_core_n, tone_valid, tone_data (83 pins)
     - The uplink FFT engine, which abuts this edge. The tone pins are spread
       along the edge in the order tag, lane 0, lane 1, with clk_core and
       rst_core_n at mid height.
   * - East
     - M4
     - clk_noc, rst_noc_n, rpt_valid, rpt_ready, rpt_data (68 pins)
     - The chip's NoC. The pins lie above the history macro band, with
       clk_noc and rst_noc_n at mid height.
   * - South
     - M5
     - scan_en, scan_mode, scan_in, scan_out (34 pins)
     - The chip's test controller. The pins lie under the keep-out, between
       the macro pairs.

The hand-off file pin_order.txt gives every pin with its edge, index, layer
and position in um from the die's lower-left corner. Pins on the west and
east edges are listed from bottom to top, those on the south edge from left
to right. The die is 231.822 x 144.720 um.

Clocks
------

clk_core (900 MHz) and clk_noc (600 MHz) are asynchronous to each other, and
the block contains the synchronizers for the crossings between them. Each
clock has its own tree inside the block, from its pin to the registers and
the macros. The insertion below is the late arrival of the rising edge at the
clock pins, with the constraints' derates and the extracted parasitics of the
routed block (run 9 of the run table).

======  ========  ==============  ===========
Corner  Clock     Insertion (ps)  Skew (ps)
======  ========  ==============  ===========
SS      clk_core  275.0 to 289.6  14.6
SS      clk_noc   109.1 to 112.5  3.4
TT      clk_core  203.0 to 214.2  11.1
TT      clk_noc   77.3 to 79.7    2.3
FF      clk_core  162.2 to 172.8  10.6
FF      clk_noc   59.7 to 61.6    1.9
======  ========  ==============  ===========

The Liberty views include the insertion in their arcs. Setup and hold
requirements of the inputs and the clock-to-output delays count from the
clock pin, so the chip's tree must not add the insertion again. The netlist
and SPEF carry the block's trees, and a flat chip timing propagates them.

The port budgets of the interface specification count from the mean clock
arrival at the block's registers, which the hand-off SDCs reach through a
reference pin inside the block (see Constraints). A Liberty view has no such
pin. Read onto the view without it, the SDC counts the budgets from the clock
pin, which loses the insertion. On the hand-off of the run 6 layout at SS in
func mode that showed -185.4 ps of hold and -92.5 ps of setup on ports that
have +32.0 and +49.1 ps in the block. The chip must count the block's port
budgets from the view's insertion.

Every clock-tree pin is held to 85 ps of slew at SS and 60 ps at TT and FF.
The chip's clock must reach clk_core and clk_noc within these limits.

Resets
------

Each reset pin may be driven asynchronously. It is synchronized inside the
block in both domains, and it must be held low for at least 18 clk_core and
12 clk_noc cycles with both clocks running (20 ns in every release), as the
interface specification requires. A reset applied with
either clock stopped is not guaranteed to empty the report FIFO. After
rst_core_n all carriers are disabled and their registers are at their reset
values, and the carriers must be configured and enabled again. A reset of
clk_noc alone loses the reports in flight and does not disturb the
processing.

The reset pins are bounded by set_max_delay of one clk_core period (1.111 ns,
or 1.0 ns in the speed grade) with
-ignore_clock_latency and have no hold check. A Liberty view cannot carry a
bound without clock latency, so the views let rst_core_n and rst_noc_n arrive
later than the block allows by the capture clock's insertion to the reset
synchronizers (up to 75.4 ps at SS, 55.9 ps at TT and 44.7 ps at FF in run 9). A chip that bounds these pins without clock
latency must take that insertion off the bound.

Enabling carriers
-----------------

A carrier is configured only while disabled and is then enabled by its CTRL
register. Seeding is served one carrier at a time, so the lead time before the
carrier's first NPRACH period grows with the number of carriers enabled
together. Software that enables all carriers at once should do so at least 800
clk_core cycles (0.9 us) before the first NPRACH occasion. A carrier that is
not ready at its first flagged beat skips that period without a report.

Fully configured 12-tone sets
-----------------------------

The noise floor of a tone is updated only when no configured preamble occupies
it. If every preamble of a 12-tone set is configured, no tone of that set is
ever noise-only and its floors stay at the seed value. Leave at least one
preamble of each set unconfigured where noise tracking is wanted.

Report path capacity
--------------------

The report path holds 17 reports, 16 in the crossing FIFO and one at the
port. While it is full the readout waits, status events stay pending, and
tones continue at full rate. One readout gives at most 48 detection reports
for one carrier, and all eight carriers give at most 8 x 48 = 384. At one
report per clk_noc cycle the NoC drains these in 384 cycles (0.64 us), far
shorter than an NPRACH period. A NoC that stalls until a carrier's next period
completes makes the block drop the rest of the earlier readout and send a DROP
status report.

Scan
----

The block has 16 scan chains, on scan_in and scan_out bits of the same
number. All flip-flops except the eight of the reset synchronizers are on the
chains. The scan flip-flops (SDFHx1) have only an inverted output, so the data
of a chain is inverted at every stage. The chain lengths come from the routed
netlist.

======  ========  ===============================
Chains  Clock     Flip-flops per chain
======  ========  ===============================
0-14    clk_core  530 or 531 (7,957 in all)
15      clk_noc   86
======  ========  ===============================

=====  =======  =========  ==================================================
Mode   scan_en  scan_mode  Use
=====  =======  =========  ==================================================
func   0        0          normal operation, both pins tied low
shift  1        1          shift at 100 MHz on both clocks
=====  =======  =========  ==================================================

In shift mode both clocks run at 10 ns, both reset pins are held high, and
every port is driven and sampled by the tester 4 ns from the clock edge.
scan_mode bypasses the reset synchronizers, so the reset pins control the
domain resets directly in test. scan_en holds the clock gates open during
shift. Capture is timed in the functional mode.

Constraints
-----------

The hand-off gives one standalone SDC for each mode, with the common
constraints written in. It sources no file and calls no procedure of the
sign-off installation. Times are in ps and capacitances in fF.

======  =======================================================================
Mode    Contents
======  =======================================================================
func    clk_core at 1,111 ps and clk_noc at 1,666 ps, scan_en and scan_mode at
        0 by case analysis, tone inputs at 450 ps and report ports at 800 ps
        from the mean clock arrival, scan pins at half a period
shift   both clocks at 10,000 ps, scan_en, scan_mode and both resets at 1 by
        case analysis, every port at 4,000 ps
======  =======================================================================

Both modes set uncertainty (35 ps setup on clk_core, 50 ps on clk_noc, 10 ps
hold), 5% derates on cells and nets, 10% on the macros' typical-only views, a
BUFx4 driving cell on every input, 4 fF on every output and a clock-path
transition limit of 85 ps.

The SDCs propagate the clocks only where the Tcl variable clock_tree_built is
1, as the layout flow sets it after clock tree synthesis. A chip that reads
them with the netlist and SPEF must set it first, or every clock stays ideal
and the reference pins below arrive at zero.

In the flow's own constraints each port delay takes its clock from the
sign-off command's at_mean_arrival procedure. Once the tree is built, it
returns the clock and a -reference_pin, the clock pin of the register whose
arrival, midway between early and late, lies nearest the mean over all
register and macro clock pins of that clock. A port delay then counts from
the clock's arrival at that pin, which is the clock's mean insertion.
``make handoff`` runs the procedure on the hand-off netlist and SPEF with the
SS libraries and writes its result into every port delay as plain -clock and
-reference_pin options. The pins are chosen again whenever the hand-off is
built from another layout.

One SDC serves every corner, so the hand-off SDC check reads each SDC with the
SS, TT and FF libraries in turn, with the same SPEF, and fails if a reference
pin arrives more than 1 ps from its clock's mean at any of the three. Both
arrivals are taken midway between early and late. The bound is small against
the port budgets of 450 ps and more and the clock uncertainty of 35 ps, and a
pin near the mean at SS can lie further from it at another corner (on
release 1.1 the first clk_core reset synchronizer is 0.5 ps from the mean at
SS and 2.0 ps from it at FF). ``make handoff`` writes the arrivals to
build/garret_npd/handoff/work/reference_pins.txt.

On the layout of release 1.2 (run 14, build/garret_npd/eco_threshold_final
with eco_threshold.spef) ``make handoff`` chose and measured:

======  ========  ===============================================  ========================  ===================
Mode    Clock     Reference pin                                    Mean at SS, TT, FF (ps)   Pin minus mean (ps)
======  ========  ===============================================  ========================  ===================
func    clk_core  ``u_norm.g_entry[1].value[40]$_DFF_P_/CLK``      260.41, 193.33, 155.38    0.00, -0.13, -0.40
func    clk_noc   ``u_port.rpt_data[48]$_DFFE_PP_/CLK``            102.65, 73.02, 56.57      0.00, +0.22, +0.33
shift   clk_core  ``u_ingress.need_l0[2]$_DFF_P_/CLK``             260.37, 193.85, 156.16    0.00, -0.16, -0.21
shift   clk_noc   ``u_port.rpt_data[48]$_DFFE_PP_/CLK``            102.65, 73.02, 56.57      0.00, +0.22, +0.33
======  ========  ===============================================  ========================  ===================

On the layout of release 1.1 the same check gave the clk_core pins
``u_norm.beat_pipe[1][9]$_DFF_P_/CLK`` in func (+0.23 ps at TT, +0.19 ps at
FF) and ``u_norm.combine_entry[4]$_DFF_P_/CLK`` in shift (-0.62 and
-0.85 ps), with the clk_noc pin as above. Many pins lie within 0.01 ps of the
mean at SS, so the choice among them can change between layouts whose clock
trees are the same.

The means cover 7,973 clock pins of clk_core in func and 90 of clk_noc. In
shift mode the clk_core mean covers only the 1,945 clock pins outside the
clock gates, because OpenSTA passes no rising edge through a gate whose test
enable is held high, and another pin is chosen. For the chip the budgets
count from this insertion rather than from the block's clock pin. The block is
timed, for example, for tone data that arrives up to 450 ps after clk_core
reaches the reference pin, which at SS is about 710 ps after the edge at the
clk_core pin.

The exceptions below must stay wherever the chip times the block's netlist
flat. Each has its reason in the SDC.

* set_max_delay of 1,111 ps with -ignore_clock_latency from clk_core to
  clk_noc and from clk_noc to clk_core, which bounds the Gray pointers and the
  reset copies that cross in the report FIFO
* set_false_path -hold between the two clocks in both directions, since the
  synchronizers sample at any phase
* set_max_delay of 1,111 ps with -ignore_clock_latency from rst_core_n and
  from rst_noc_n, with set_false_path -hold from both

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout into
build/garret_npd/handoff/ and checks them. Nothing in the folder is committed.
The views are built from the layout of release 1.2
(build/garret_npd/eco_threshold_final, with eco_threshold.spef). Another
layout is handed off by setting HANDOFF_DEF, HANDOFF_GDS and HANDOFF_SPEF on
make's command line, for release 1.1 to spares_final/garret_npd.def,
spares_final/garret_npd.gds and spares.spef.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - garret_npd.gds
     - The routed block merged with the cell layouts. The macros are the
       kit's abstract SRAMs.
   * - garret_npd.lef
     - The block abstract with pins, supply pins on M9 and obstructions on M1
       to M8 (see Keep-out)
   * - garret_npd_MODE_CORNER.lib
     - Timing views for func and shift at SS, TT and FF, six files, each
       written with that corner's libraries alone
   * - garret_npd.v
     - The routed netlist with scan and the spare cells, without taps,
       fillers and decaps
   * - garret_npd.spef
     - Parasitics that the last layout stage extracted from its database
   * - garret_npd_func.sdc, garret_npd_shift.sdc
     - The standalone constraints of each mode, with the reference pins of
       the routed block (see Constraints)
   * - pin_order.txt
     - The pins along each edge
   * - tech/setup.tcl, tech/dont_use.txt, tech/usable.txt, tech/physical.txt
     - The SLVT-free technology set-up and its cell lists. tech_dir (or
       TECH_DIR in the environment) points it at the folder that
       tech/techsetup.py wrote.
   * - tech/techsetup.py
     - The script that builds the set-up from the installed kit. make handoff
       runs it from the hand-off folder and compares its cell lists.
   * - vt_report.txt
     - The Vt mix of the hand-off netlist and the routed layout: no SLVT,
       87.14% RVT with the spares

The netlists and databases contain no SLVT instance. The chip's repair and
ECO steps must not add SLVT cells to the block either.

``make handoff`` also reads each SDC in OpenSTA with the hand-off netlist,
SPEF and technology set-up alone (make check-handoff-sdc). The check fails on
a sourced file, an unknown command, a name that matches nothing, any other
error or warning after the netlist is read, a missing report, and a reference
pin that arrives more than 1 ps from its clock's mean at SS, TT or FF.

Each Liberty view was timed in a wrapper against the routed netlist and SPEF
timed flat under the same constraints, port by port (make check-views). The
check allows 8 ps, for two differences that come by construction. The
driving cell on each clock port sees the view's lumped pin capacitance instead
of the extracted clock root net, which moves the clock's arrival at the pin by
up to about 5 ps at SS, and the view interpolates its tables and carries one
insertion per clock and edge, worth up to about 3 ps more. A view from another
corner is about 50 to 90 ps off. On the hand-off of run 9 the worst
difference over both modes and three corners was 5.6 ps (the early falling
edge of clk_noc at SS). The views have not been read in a chip-level flow.

Spare cells
-----------

The layout of release 1.1 carries 528 spare cells in 33 clusters of 16, for a
later fix in the metal layers alone (Garret-NPD specification, section Spare
cells). They are named spare_NN_KIND_K, where NN is the cluster, and each
cluster has two tie cells, spare_NN_tielo_0 and spare_NN_tielo_1, that drive
the tie nets spare_NN_tie_0 and spare_NN_tie_1. Every spare input is on one of
these nets and every spare output is open. The spare flip-flops
(spare_NN_dffhqnx1_0) have their clock pins tied low and are on no clock tree
and no scan chain.

The spares are in the hand-off netlist, the GDS and the abstract. Nothing
that they hold reaches a port, so they add no arc to the timing views, and
the chip's checks of open outputs and constant inputs must
allow spare_*. The chip's ECO and repair steps must leave the spares and their
tie nets in place (they are held dont_touch in the block's database), because a
metal-only fix of the block starts from them. ``make spares-near INST=name``
lists the spares nearest an instance with their free pins.

Release 1.2
-----------

Release 1.2 is a change of release 1.1 in the metal and via layers alone. The
block accepts a THRESH write to a carrier in every state, where releases 1.0
and 1.1 ignore it while the carrier is not disabled and raise a CONFIG status
(Garret-NPD interface, sections Threshold writes and Releases). Eight
clock-gate enables and eight inputs of the CONFIG event logic are rewired
through three of the spare cells. No cell is added, moved or resized.

For release 1.2 the chip team must:

* take new masks for the layers that differ from release 1.1, and only for
  these. ``make gds-layers`` compares the two GDS files layer by layer into
  build/garret_npd/reports/gds_layers.txt. On run 14 twelve layers differ,
  M2 to M7 and V1 to V6. Every other layer (the base layers, M1, V7, M8, V8
  and M9) is the same and keeps the masks of release 1.1.
* take the reissued netlist, SPEF, Liberty views and SDCs, whose reference
  pins are chosen again on the new layout
* keep the abstract LEF and the pin order of release 1.1, which run 14 built
  again and found equal to those of 1.1 (the pin order file differs only in
  its header line, which names the DEF)
* run chip-level timing, LVS and DRC again with the new GDS
* let the configuration software write THRESH while a carrier is enabled,
  which release 1.2 accepts without a CONFIG status

Speed grade garret_npd_1ghz
---------------------------

Release 1.3 is the speed grade garret_npd_1ghz, which runs release 1.2's
function with clk_core at 1 GHz (Garret-NPD specification, section Speed
grade garret_npd_1ghz). It is a layout of its own on release 1.2's outline,
with the same pins, pin shapes and pin order, so that a chip can place either
grade in the same spot. Its views are built by ``make grade-handoff`` into
build/garret_npd_1ghz/handoff, with the same names and set as release 1.2's.

To take the grade, the chip team must:

* read the grade's standalone SDCs, which set clk_core to 1.0 ns and the
  crossing and reset bounds to 1.0 ns, with reference pins chosen on the
  grade's layout
* take the grade's Liberty views for func and shift at SS, TT and FF, its
  netlist, SPEF and Vt report, and the grade's GDS
* keep release 1.2's abstract LEF and pin order. ``make check-grade-lef``
  compares the grade's LEF with release 1.2's: the size, every pin's shapes,
  the pin order and all obstructions are equal, except that the grade leaves
  the keep-out open on M6 and M7, since it keeps its wires off there. A
  chip that routes to its monitor between release 1.2's wires can use the
  same routes with either grade.
* hold each reset for 18 clk_core and 12 clk_noc cycles, which is 20 ns at
  1 GHz as at 900 MHz
* run chip-level timing at 1 GHz, LVS and DRC with the grade's GDS

Power recovery garret_npd_low_power
-----------------------------------

Release 1.4 is garret_npd_low_power, release 1.2's function at 900 MHz with
every macro clock gated by that macro's enable (Garret-NPD specification,
section Power recovery garret_npd_low_power). It is a layout of its own on
release 1.2's outline, with the same pins, pin shapes and pin order, so that a
chip can take it in release 1.2's place. Its views are built by ``make
low-power-handoff`` into build/garret_npd_low_power/handoff, with the same
names and set as release 1.2's.

To take the level, the chip team must:

* keep release 1.2's abstract LEF and pin order. ``make check-low-power-lef``
  compares the level's LEF with release 1.2's as for the speed grade: size,
  pins, pin order and obstructions are equal, and the keep-out is open on M6
  and M7.
* take the level's Liberty views for func and shift at SS, TT and FF, its
  netlist, SPEF, Vt report and GDS, and its standalone SDCs, whose constraints
  are release 1.2's with reference pins chosen on the level's layout
* redo the chip's power figures. The block's workload power at SS falls from
  51.5 to 28.6 mW, 12.0 mW of it the macro power that the limits add for IR
  analysis, which stays as it was.
* run chip-level timing, LVS and DRC with the level's views and GDS

Reset minimum, port timing and cycle behaviour are release 1.2's.

Compact derivative garret_npd_compact
-------------------------------------

Release 1.5 is garret_npd_compact, release 1.4's level on a 1.6:1 outline at
60% starting utilization, for a chip that carries two detectors (Garret-NPD
specification, section Compact derivative garret_npd_compact). Its die is
13.0% smaller than release 1.4's. Its views are built by ``make
compact-handoff`` into build/garret_npd_compact/handoff, with the same names
and set as release 1.2's.

Its abstract differs from release 1.4's level's in the outline, the
keep-out's position and the pins' positions:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - garret_npd_low_power
     - garret_npd_compact
   * - Die
     - 231.822 x 144.720 um
     - 216.270 x 135.000 um
   * - Keep-out
     - x 129.093 to 149.093 um, y 55.124 to 75.124 um
     - x 119.762 to 139.762 um, y 50.750 to 70.750 um
   * - West pins
     - y 4.812 to 139.884 um
     - the same heights up to tone_data[74] at 129.996 um, the top six
       moved to y 130.140 to 130.956 um
   * - East pins
     - y 89.484 to 140.364 um
     - y 89.388 to 130.668 um, at a pitch of about 0.616 um
   * - South pins
     - x 129.372 to 148.812 um
     - x 120.060 to 139.500 um, 9.312 um west with the keep-out
   * - Supply pins on M9
     - 11 VDD and 11 VSS straps, y 1.071 to 143.649 um
     - 10 VDD and 10 VSS straps, y 1.071 to 133.929 um

Every east and south pin moves, and of the west pins only the six that would
lie less than 4 um below the new die top (tone_valid and tone_data[79:75]).
The other 77 west pins meet the uplink FFT engine where they did. The table
below gives each pin that moves, with its position in release 1.4's level and
in the derivative, in um from the die's lower-left corner.

.. include:: compact_pins.rst

The pin names, each pin's edge, layer and shape, and the order of the pins
along each edge are those of release 1.4's level. ``make check-compact-lef``
compares the derivative's abstract with release 1.4's level's, pin by pin.
The supply straps keep their 21.6 um pitch, with the first VSS strap at
x 2.28 um. As in release 1.4's level, the block's signal wires stay off the
keep-out on M6 and M7.

To take the derivative, the chip team must:

* take the derivative's abstract LEF and pin order in place of release
  1.4's, and move the monitor to the new keep-out
* take the derivative's Liberty views for func and shift at SS, TT and FF,
  its netlist, SPEF, Vt report and GDS, and its standalone SDCs, whose
  constraints are release 1.2's with reference pins chosen on the
  derivative's layout
* redo the chip's floorplan around the smaller block, with the six moved
  west pins at the FFT engine and the new east and south pin positions
* redo the chip's power figures on the derivative's own figures. The power
  goals are release 1.4's (at most 32.0 mW of workload power and 1.70 mW of
  leakage at SS), and the macro power for IR analysis stays 12.0 mW. For the
  measured figures see the run notes of the derivative.
* run chip-level timing, LVS and DRC with the derivative's views and GDS

Reset minimum, port timing and cycle behaviour are release 1.2's.

Memory derivative garret_npd_hist256
------------------------------------

Release 1.6 is garret_npd_hist256, release 1.5's level with the history of
both lanes in four fakeram7_256x256 macros instead of eight fakeram_256x128
(Garret-NPD specification, section Memory derivative garret_npd_hist256).
Its function and cycle behaviour at every port are release 1.5's. It is a
layout of its own on release 1.5's outline, with the ports, every pin's
position and the pin order of release 1.5's final DEF, so that a chip can
take it in place of release 1.5's abstract. Its views are built by ``make
hist256-handoff`` into build/garret_npd_hist256/handoff, with the same names
and set as release 1.2's.

The block contains 8 macros, where release 1.5 contains 12:

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 34

   * - Instances
     - Macro
     - Count
     - Macro power for IR analysis
   * - u_hist.u_bank{0..3}.u_mem
     - fakeram7_256x256
     - 4
     - 2.4 mW each, 9.6 mW
   * - u_norm.u_acc_b{0,1}_p{0,1}.u_mem
     - fakeram7_256x32
     - 4
     - 0.6 mW each, 2.4 mW
   * - All macros
     -
     - 8
     - 12.0 mW

The chip's power plan must use these figures. A 256x256 macro draws 2.4 mW,
twice a 256x128's 1.2 mW for twice the bits, so the 12.0 mW in all is
release 1.5's. The figures are the specification's, and the kit's model of
the 256x256 macro costs what a 256x128 does per access and in leakage. A
compiler's 256x256 instance draws more per access and leaks about twice as
much as a 256x128. The power and leakage savings that the level's sign-off
reports against release 1.5 are therefore the kit model's, and a chip built
with a compiler's macros must redo them with that compiler's figures.

``make check-hist256-lef`` compares the level's abstract with release
1.5's, pin by pin, and passes 19 of 19: the outline is 216.270 x 135.000 um,
all 187 pins have release 1.5's shapes and places to the nanometre, the pin
order is equal, and the obstructions are equal on M1 to M5 and outside the
keep-out on M6 to M8. Over the keep-out M6 and M7 are open in both, and M8
carries the same 41.4 um² of supply straps.

To take the level, the chip team must:

* keep release 1.5's abstract LEF and pin order, and the monitor in release
  1.5's keep-out
* take the level's Liberty views for func and shift at SS, TT and FF, its
  netlist, SPEF, Vt report and GDS, and its standalone SDCs, whose
  constraints are release 1.2's with reference pins chosen on the level's
  layout
* redo the chip's power figures on the level's own figures. The power goals
  are at most 26.5 mW of workload power and 1.20 mW of leakage at SS, and
  the macro power for IR analysis stays 12.0 mW. For the measured figures
  see the run notes of the memory derivative.
* run chip-level timing, LVS and DRC with the level's views and GDS

Reset minimum, port timing and cycle behaviour are release 1.2's.

Speed grade garret_npd_hist256_1ghz
-----------------------------------

Release 1.7 is garret_npd_hist256_1ghz, release 1.6's level with clk_core
at 1 GHz (Garret-NPD specification, section Speed grade
garret_npd_hist256_1ghz). Its RTL, and so its function and cycle behaviour
at every port, are release 1.6's. It is a layout of its own on release
1.6's outline, with the ports, every pin's position and the pin order of
release 1.6's final DEF, so that a chip can take it in place of release
1.6's abstract. Its views are built by ``make hist256-1ghz-handoff`` into
build/garret_npd_hist256_1ghz/handoff, with the same names and set as
release 1.2's.

Its macros are release 1.6's. The macro power for IR analysis follows the
clock:

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 34

   * - Instances
     - Macro
     - Count
     - Macro power for IR analysis at 1 GHz
   * - u_hist.u_bank{0..3}.u_mem
     - fakeram7_256x256
     - 4
     - 2.67 mW each, 10.68 mW
   * - u_norm.u_acc_b{0,1}_p{0,1}.u_mem
     - fakeram7_256x32
     - 4
     - 0.67 mW each, 2.68 mW
   * - All macros
     -
     - 8
     - 13.36 mW

The chip's power plan at 1 GHz must use these figures, release 1.6's
scaled by 1.111 and rounded up. They rest on the kit's model of the 256x256
macro, with release 1.6's caveat: a compiler's instance draws more per
access and leaks about twice as much.

``make check-hist256-1ghz-lef`` compares the grade's abstract with release
1.6's, pin by pin, and passes 19 of 19: the outline is 216.270 x 135.000
um, all 187 pins have release 1.6's shapes and places to the nanometre, the
pin order is equal, and the obstructions are equal on M1 to M5 and outside
the keep-out on M6 to M8. Over the keep-out M6 and M7 are open in both,
and M8 carries the same 41.4 um² of supply straps.

To take the grade, the chip team must:

* keep release 1.6's abstract LEF and pin order, and the monitor in release
  1.6's keep-out
* read the grade's standalone SDCs, which set clk_core to 1.0 ns and the
  crossing and reset bounds to 1.0 ns, with reference pins chosen on the
  grade's layout
* take the grade's Liberty views for func and shift at SS, TT and FF, its
  netlist, SPEF, Vt report and GDS
* redo the chip's power figures on the grade's own figures. The power goals
  are at most 30.0 mW of workload power and 1.23 mW of leakage at SS, and
  the macro power for IR analysis is 13.36 mW. For the measured figures see
  the grade's run notes.
* hold each reset for 18 clk_core and 12 clk_noc cycles, which is 20 ns at
  1 GHz as at 900 MHz
* run chip-level timing at 1 GHz, LVS and DRC with the grade's views and GDS

Estimates
---------

Some figures of the block rest on models or samples, and the chip must treat
them as estimates.

* The SRAM macros have typical-only timing views, which the constraints derate
  by 10%. Every slack, arc and insertion through a macro is an estimate.
* The macros' power is the specification's figure (1.2 mW per 256x128 macro
  and 0.6 mW per 256x32 macro, 1.34 and 0.67 mW in the speed grade and
  2.4 mW per 256x256 macro in the memory derivative), not a characterized
  one, in power and IR drop.
* Sign-off's DRC runs the kit's deck on 72 of the die's 360 windows.
* ASAP7 has no LVS deck, so LVS traces the GDS's metal and vias to the cells'
  pins without extracting devices. The macros are black boxes with their LEF
  pins.

Supplies and power grid
-----------------------

The block has one supply, VDD and VSS. Its supply pins are 11 VDD and 11 VSS
straps on M9, 1.6 um wide, running the full height of the die (y 1.071 to
143.649 um). Straps of one net stand 21.6 um apart, and VDD and VSS
alternate, the first VSS at x 2.28 um. M9 is the kit's top routing layer,
so the chip's grid joins these straps on M9. Inside the block the grid consists
of M1 rails and M2 followpins, M5 and M6 straps at 5.4 um pitch, M7 straps at
10.8 um and M8 and M9 straps at 21.6 um. The macros' M4 supply bars are
reached from M5 straps over each macro. M8 and M9 carry power only.

For IR analysis the macros draw 1.2 mW per 256x128 macro (eight of them,
9.6 mW) and 0.6 mW per 256x32 macro (four of them, 2.4 mW), 12.0 mW in all.
The block's limit of 2% static drop per rail covers the block's grid from the M9
pins down. Drops in a hierarchy add, so the chip's grid must reach the block's
M9 pins within the chip's share of the drop.

Keep-out for the process and thermal monitor
--------------------------------------------

The block leaves a 20 x 20 um keep-out for the chip's process and thermal
monitor at x 129.093 to 149.093 um and y 55.124 to 75.124 um from the die's
lower-left corner, centred at 60% of the width and 45% of the height. Inside
it the block places no cells and routes nothing on M1 to M5, and its rails and
straps below M6 are cut around it. The LEF leaves M1 to M5 open there for the
monitor and its wiring.

Over the keep-out the block's own wires cross on M6 and M7, because lane 1's
history macros straddle it, and its grid passes on M6 to M9. The chip may
route over the keep-out on M6 and above between these shapes. The LEF closes
M6 to M8 there only over the block's shapes, grown by one spacing (103 of the
400 um² on M6, 208 on M7 and 64 on M8 in run 9), and M9 holds the block's
supply pins. The monitor and its connections are placed and routed by the chip
team.
