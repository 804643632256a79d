Garret-NPD specification
========================

Garret-NPD detects NB-IoT NPRACH preambles for eight in-band carriers on four
receive antennas. It takes two FFT tones per clk_core cycle from the uplink FFT
engine and keeps a noise floor for each antenna and tone, taken as an order
statistic of the energies that the tone had while no configured preamble
occupied it. Each occupied tone is normalized by its floor, the four antennas
are combined, and the result is accumulated per preamble over an NPRACH period.
A 64-bit report leaves on the clk_noc side for every configured preamble whose
sum reaches its carrier's threshold.

The block is one flat level named garret_npd on ASAP7, built with RVT and LVT
cells only, and contains twelve SRAM macros. Ports, registers and the behaviour
seen at the ports are given in the interface specification. This document gives
the design and its implementation targets.

Design
------

Units
~~~~~

The design has five units. The hopping logic and the report path are separate
modules beside them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Contents
   * - Ingress
     - npd_ingress
     - Input register, tag and configuration decode, carrier table, log energy
       of both lanes
   * - Hopping
     - npd_hop
     - Gold sequence and repetition counter of each carrier, tone-to-preamble
       map and occupancy of each beat
   * - History
     - npd_history, one per lane
     - Four bank wrappers, the read-update-write loop, seed writes
   * - Sorter
     - npd_sorter, one per lane
     - Sorting network and rank select
   * - Normalizer and accumulator
     - npd_norm_acc
     - Floor subtraction, log-to-linear table, antenna combine buffer,
       accumulator macros
   * - CFAR
     - npd_cfar
     - Period-end readout, threshold compare, report format
   * - Report path
     - npd_report_fifo, npd_report_port
     - 16 x 64-bit asynchronous FIFO, clk_noc output stage
   * - Wrappers
     - npd_sram_256x128, npd_sram_256x32, npd_clock_gate, npd_sync,
       npd_reset_sync
     - The only modules that name kit cells or macros

Tone 2k of a beat goes to lane 0 and tone 2k+1 to lane 1. Each lane has its
own history and sorter, and the two lanes share the ingress, the hopping logic
and the normalizer.

Pipeline
~~~~~~~~

The tone ports end in the input register. Log energy (I² + Q² with two 16 x 16
squarers and an adder, then a leading-one detector and a three-bit mantissa
table) takes three pipeline stages and gives an 8-bit code in 5.3 format.

The hopping module follows 3GPP TS 36.211, section 10.1.6.1. Each step of the
hopping pattern is a permutation of the 12 tones of a set, and npd_hop inverts
it for each tone to find the preamble that occupies it. The two tones of a beat
always map to two preambles of the same set and of opposite parity. The
occupancy of a tone must be known by the history's update cycle, because only
noise-only tones are written back.

The history of each lane runs the loop below on each beat. R is the cycle in
which the read address reaches the macro, and the bank is pair[1:0].

===== ===================================================================
Cycle Work
===== ===================================================================
R     read row {carrier, antenna, pair[4:2]} of the bank
R+1   macro output through the four-way bank mux into the read-data register
R+2   shift-in 2:1 mux and same-row bypass compare, write-back if noise-only
R+3   bank idle, available for a seed write
R+4   next read of the same bank at the earliest
===== ===================================================================

Pairs arrive in order, and a lane returns to a bank four cycles after its last
read there. The loop must close within those four cycles. The read-data
register also feeds the sorter, and a tone's floor therefore comes from the
history before the tone's code is added.

The sorter is a 16-input network of 60 compare-exchange elements and depth 10
on 8-bit codes. For HIST_DEPTH below 16 the best known network of that many
inputs is used. The network is registered after every second layer (five
stages) and is followed by a 16:1 rank select.

The normalizer subtracts the floor from the code (saturating at zero) and
converts the difference to a 16-bit linear ratio through a 2^x table. The
combine buffer holds 24 entries per lane in flip-flops, indexed by tone pair.
At antenna 0 an entry is loaded with the preamble's accumulator value plus the
ratio, antennas 1 and 2 add, and antenna 3 adds and writes the sum back. The
antenna-0 read and the antenna-3 write are issued from one pipeline stage in
beat order, so each accumulator macro sees at most one access per beat. In the
first symbol group of a period the accumulator read is skipped and the entry
starts at zero.

At the end of a carrier's period its accumulator half is handed to the CFAR
stage, and the carrier's next period uses the other half. The CFAR stage reads
the finished half in cycles that tones leave free. It registers each read word
in the cycle after its read, also while stalled, because the macro output is
not held after a cycle without a read. It stalls while the FIFO is full.

The planned latencies are listed below in clk_core cycles. The latency seen at
the ports is given in the interface specification.

=====================================  ============================================
Step                                   Cycles
=====================================  ============================================
Input register                         1
Log energy                             3
History read to read-data register     2 (R and R+1)
History write-back                     in R+2
Sorter network                         5, followed by the rank select
Last tone of a period to first report  20 to the FIFO write, plus the FIFO crossing
=====================================  ============================================

Clocks, resets and modes
------------------------

Clocks
~~~~~~

========  =====  ===========================================================
Clock     Edge   Logic
========  =====  ===========================================================
clk_core  west   tone stream, all processing, FIFO write side
clk_noc   east   FIFO read side and report port
========  =====  ===========================================================

The two clocks are asynchronous to each other. The report FIFO is the only
data crossing. Its pointers are Gray-coded and pass through two-flop
synchronizers (npd_sync), and its data words are held in flip-flops and read
under the synchronized write pointer. Each path between the two domains has
two exceptions:

* set_max_delay of 1.111 ns (one clk_core period) with -ignore_clock_latency.
  This keeps the bits of a Gray pointer within one period of each other, and
  a synchronized pointer is then at most one step away from a real value.
* set_false_path -hold. Hold between asynchronous clocks has no meaning, and
  the synchronizers absorb the resulting metastability.

Resets
~~~~~~

Each domain has its own active-low reset pin (rst_core_n, rst_noc_n). The pin
is synchronized by npd_reset_sync, two flip-flops without an asynchronous
clear, so both assertion and release arrive on a clock edge and are timed like
any other path. All other flip-flops are reset synchronously, because the
ASAP7 scan flip-flops have no reset pin.

npd_clock_gate ORs its domain's synchronized reset into the enable of each
gate. Gated registers are therefore clocked while in reset and reach their
reset values even when their function enable is low. History and accumulator
contents are not reset.

A reset of either domain also empties the FIFO on both sides. For this each
reset is also synchronized into the other domain by two flip-flops, and the
copy clears that side's pointers and synchronizer stages.

A reset pin may change at any time relative to both clocks. The paths from
each reset pin to its synchronizers therefore carry the same two exceptions as
the paths between the domains.

The minimum reset length in the interface specification (20 ns with both
clocks running) is derived from the longest chain, a reset of clk_noc that must
also clear the clk_core side. Each synchronizer asserts within three edges of
its clock (up to one period to the first edge, then two flip-flops), and both
FIFO sides must then be held together for at least one clk_noc edge:

   3 x 1.666 + 3 x 1.111 + 1.666 = 10.0 ns

The 20 ns minimum (18 clk_core and 12 clk_noc cycles) is twice that figure.

Modes
~~~~~

=====  =======  =========  ==============================================
Mode   scan_en  scan_mode  Behaviour
=====  =======  =========  ==============================================
func   0        0          normal operation
shift  1        1          scan chains shift, clock gates open, reset
                           synchronizers bypassed
=====  =======  =========  ==============================================

scan_mode selects the reset pin in place of the synchronizer output in each
domain, so that the resets are controlled directly during test. The test
enable of the clock gates is driven by scan_en or scan_mode, which holds the
gates open during shift and capture. Capture uses the functional mode's
timing.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 16 8 26 24

   * - Instances
     - Macro
     - Rows used
     - Contents
     - Access budget
   * - u_hist_l{0,1}.u_bank{0..3}.u_mem
     - fakeram_256x128
     - 192
     - 16 codes of 8 bits (8 x HIST_DEPTH bits used) at row {carrier, antenna,
       pair[4:2]}
     - one read and at most one write in four cycles
   * - u_norm.u_acc_b{0,1}_p{0,1}.u_mem
     - fakeram7_256x32
     - 192
     - sum of one preamble at row {carrier, preamble[5:1]}, with b the period
       half and p the preamble parity
     - at most one access a cycle, the CFAR stage in idle cycles

The history holds 8 carriers x 4 antennas x 48 tones = 1,536 rows, which is
2 lanes x 4 banks x 192 rows. The largest sum is 4 antennas x 512 symbol
groups x 2^16, below 2^27, which leaves five bits of headroom in a 32-bit
word.

Both macro types read with a latency of one cycle. Their typical-only Liberty
gives 218 ps clock-to-output and 50 ps setup and hold. Timing uses these
figures with a 10% derate (240 ps and 55 ps), and timing figures that rest
on them are estimates. All pins of each macro lie on one long edge on
M4.

The kit's simulation models OR each write into the old word and drive X after a
cycle without a read. The wrappers therefore contain the project's own model,
in which a write replaces the word, a read returns it one cycle later, and the
output is X after a cycle without a read. The same model is the macros' model
in the sign-off simulations.

Seeding writes a carrier's 192 rows, 24 in each of the eight banks, in the R+3
slots. At the full tone rate a bank has one free slot in four cycles, so
seeding takes 24 x 4 = 96 cycles, within the 100 cycles that the interface
specification allows per carrier.

Size
----

HIST_DEPTH (D) sets the sorters, the read-data and pipeline registers and the
rank select. It may be 12 to 16 and is planned at 16. Throughput does not
depend on it. D is set after the first synthesis to the value that comes
nearest to the planned size, about 50,000 placed instances at the start.

First estimate at D = 16, in ASAP7 cells:

==========================  ======
Unit                        Cells
==========================  ======
Ingress and configuration    7,000
Hopping                      2,000
History                      4,000
Sorters                     14,000
Normalizer and accumulator   6,000
CFAR                         2,000
Report path                  2,500
Total synthesized           37,500
==========================  ======

Scan replacement, the clock trees, repair and hold buffers bring this to
45,000 to 50,000 placed instances. The cell area at the floorplan is planned
at 6,300 um².

Synthesis of the frozen RTL at D = 16 gives 25,979 cells, 8,051 of them
registers, and 4,176 um² of standard cells (run record "Trial netlist and
first placement"). The layout of that netlist holds about 35,000 instances
without fill and taps. Every D below 16 gives fewer cells, so D is 16, the top
of its range. The design is smaller than the first estimate because the
sorters (about 4,800 cells each) and the report path came out well under it.

The planned size is therefore corrected after trial synthesis from about
50,000 to about 35,000 placed instances. The size setting of the limits is
70,000 cells, twice the corrected estimate, and sign-off allows 1.5 times the
setting. No logic is added to reach a size, and the outline below follows the
real area.

Floorplan
---------

Outline
~~~~~~~

Utilization is the area of standard cells and macros over the core area less
the keep-out, as measured by the project's floorplan check. The outline is a
rectangle of 1.6:1 (width to height) at 52% starting utilization.

=================================  ==========================================
Quantity                           Derivation
=================================  ==========================================
History macros                     8 x 16.72 x 84 = 11,235.8 um²
Accumulator macros                 4 x 8.36 x 42 = 1,404.5 um²
Cells (planned)                    6,300 um²
Core less keep-out                 (12,640.3 + 6,300) / 0.52 = 36,424 um²
Core                               36,424 + 20 x 20 = 36,824 um²
Height                             sqrt(36,824 / 1.6) = 151.7 um
Width                              1.6 x 151.7 = 242.7 um
Planned core                       243 x 152 um
=================================  ==========================================

Sign-off counts the keep-out as core area. Its utilization therefore reads
400 / 36,824 = 1.1% lower in relative terms, about 0.6 points at 52%.

The outline is fixed at RTL freeze from the synthesized cell area by the
derivation above, and the floorplan check holds the placed design to it. At
RTL freeze the synthesized cell area is 4,176 um², which gives:

=================================  ==========================================
Quantity                           Frozen value
=================================  ==========================================
Cells at the floorplan             4,176 um²
Core less keep-out                 (12,640.3 + 4,176) / 0.52 = 32,339 um²
Core                               229.662 x 142.560 um = 32,741 um²
Die (1.08 um margin)               231.822 x 144.720 um = 33,549 um²
=================================  ==========================================

The frozen core is narrower than 237.2 um, so the history macros use the
named fallback below.

Keep-out
~~~~~~~~

The keep-out is 20 x 20 um for the chip's process and thermal monitor, centred
at 60% of the width and 45% of the height. In the planned core the centre is at
(145.8, 68.4) um and the keep-out spans x 135.8 to 155.8 um and y 58.4 to
78.4 um. It is a hard placement blockage and a routing blockage on M1 to M5.

History macros
~~~~~~~~~~~~~~

The eight history macros (16.72 x 84 um, pins on one 84 um edge) stand in one
band along the south edge, not rotated, in four facing pairs. The pin edges of
a pair face each other across an 8.5 um channel. A pair is then
2 x 16.72 + 8.5 = 41.94 um wide and a lane's two pairs 83.88 um. Lane 0's pairs
stand west of the keep-out and lane 1's pairs east of it, with lane 1's east
pair flush with the east core edge. Each lane's read-update-write loop then
stays on one side of the monitor.

Lane 1 needs 83.88 um between the keep-out and the east edge with 1 um
clearance from the keep-out:

   W - (0.6 W + 10) - 1 = 0.4 W - 11 >= 83.88, so W >= 237.2 um

W is the core width here. The keep-out position is taken on the block outline,
and a core margin m on each side moves the threshold to W >= 237.2 + 0.5 m.

At W = 237.2 um the core is 237.2 x 148.25 = 35,165 um², which holds
(35,165 - 400) x 0.52 - 12,640 = 5,440 um² of cells at 52%. A synthesized cell
area below about 5,440 um² gives a narrower outline, and lane 1's pairs must
then straddle the keep-out with the write-back and bank-mux wires crossing it
on M6 and M7. This is the named fallback. In the planned core lane 1 has
0.4 x 243 - 11 = 86.2 um, a margin of 2.3 um. West of the keep-out lane 0
has 135.8 - 1 - 83.88 = 50.9 um to spare.

rd_out lies at one end of the pin edge (the south end in R0). The macros are
flipped so that rd_out faces north, toward the sorters. The west macro of each
pair is placed R180 and the east macro MX.

The band is 84 um high, and the keep-out (top at 78.4 um) lies within it. The
152 - 84 = 68 um above the band hold, west to east, the ingress and hopping
logic along the west edge, lane 0's sorter over lane 0's banks, the normalizer
between the lanes and lane 1's sorter.

Accumulator macros
~~~~~~~~~~~~~~~~~~

The four accumulator macros (8.36 x 42 um, pins on a 42 um edge) stand in the
north-east corner, not rotated, as two facing pairs with a 7 um channel that
opens south. The group is 2 x (2 x 8.36 + 7) = 47.4 um wide and 42 um high. The
west macro of each pair is placed MY and the east macro R0, which keeps rd_out
at the south end where the channel opens. A row of four macros with their pins
facing south would be 4 x 42 = 168 um wide and cannot fit the east part of the
core, which is why the macros keep their long edge north to south.

The CFAR logic and the FIFO write side occupy the 30 um between the group and
the east edge. In the planned core the group then spans x 165.6 to 213.0 um and
y 110 to 152 um, 26 um above the history band.

Pins
~~~~

=====  ====  ============================================================
Edge   Pins  Ports
=====  ====  ============================================================
west   83    clk_core, rst_core_n, tone_valid, tone_data, spread along the
             edge in the order tag, lane 0, lane 1
east   68    clk_noc, rst_noc_n, rpt_valid, rpt_ready, rpt_data, in the
             68 um above the history band
south  34    scan_en, scan_mode, scan_in, scan_out, between the macro pairs
=====  ====  ============================================================

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M1 to M7. M8 and M9 carry power only. The grid consists
of M1 rails, M2 followpins, M5 and M6 straps, and an M7-M8-M9 mesh with the
block's supply pins on M9. The macros' supply pins (M4) are reached from M5
straps over each macro. The rails and the straps below M6 are cut around the
keep-out.

The static IR drop limit is 2% per rail, 12.6 mV at the SS supply of 0.63 V.
For IR analysis the macros draw 8 x 1.2 + 4 x 0.6 = 12.0 mW, about 19 mA at
0.63 V.

Clock trees
-----------

clk_core has one tree from the west edge. The macros' clock pins are moved onto
the register tree before it is built, so that macros and flip-flops are
balanced together. clk_noc has a small tree on the east side. At SS the
insertion must stay under 350 ps and the skew under 30 ps, over registers and
macros together.

Clock buffers and clock gates are LVT. The tree's wires are estimated with
the extraction rules. At SS a BUFx12f stage takes 40.0 ps in LVT against
50.3 ps in RVT. An insertion of about 380 ps estimated with RVT buffers scales
to 380 x 40.0 / 50.3 = 302 ps in LVT, which leaves about 48 ps for the
clock-gate stage.

A macro's clock pin lies at the closed end of its pin channel, 42 um (the
accumulators) or 84 um (the history macros) from the nearest row at the
channel's mouth. A leaf buffer at the mouth would drive that wire into the
macro's 25 fF pin, which gave 116 ps of slew at SS. Each channel therefore has
a pocket of three short rows at its closed end, each row with its own tap, and
each macro clock pin gets two buffers before the tree is built:

* a pocket buffer in the pocket row beside the pin, which drives only the pin
  and takes, of the sizes that keep the pin's slew under 40 ps at SS in the
  placement estimate, the one that brings the macro nearest the mean arrival of
  the registers
* a mouth buffer (BUFx12f) in the first row at the channel's mouth, which
  drives the channel wire into the pocket buffer's input

The channel wire runs on M5 to M7 (the clock layers of nets that reach no
register or macro) under a rule of twice the spacing. The tree
builder reaches each macro at its mouth buffer and balances it through both
stages. A macro that is still early after the tree is built gets one more
stage ahead of its mouth buffer.

Every pin of the clock trees (buffers, clock gates, the reset bypass cells and
the register and macro clock pins) is held to a clock-path transition limit at
each corner. Sign-off holds register clock pins to 60 ps at TT, and the same
60 ps applies at TT and FF to every clock pin. At SS the limit is 60 ps scaled
by the ratio of SS to TT output slew of the tree's own buffers at the same load
and input slew. Near 60 ps that ratio is 1.53 for BUFx4, 1.49 for BUFx8 and
1.46 for BUFx12f in LVT. The smallest ratio gives 60 x 1.46 = 87 ps, rounded
down to 85 ps. The macros' timing views are characterized for clock slews of 9
to 227 ps, so 85 ps stays within their tables. The constraints of both modes
set 85 ps with set_max_transition -clock_path, which sign-off applies at every
corner, and the project's clock slew report holds every clock pin to 85 ps at
SS and 60 ps at TT and FF in both modes. The tree builder aims at 60 ps on
register clock pins at SS.

Clock gates are ICG cells behind npd_clock_gate and sit next to the groups
they drive: the ingress pipeline, each sorter's stages, the combine buffer, the
configuration registers, the CFAR stage and the FIFO word rows.

Registers on port paths must lie within 5% of the period of the mean clock
arrival, 56 ps on clk_core and 83 ps on clk_noc.

Scan
----

Full scan replaces all flip-flops except those of the reset synchronizers with
SDFH flip-flops after the floorplan. The flip-flops are stitched into 16 chains
by location after global placement, one clock per chain: chains 0 to 14 on
clk_core and chain 15 on clk_noc. No chain ends on the first stage of a
synchronizer.

Spare cells
-----------

The block carries spare cells so that a functional fix found after release
can be made in the metal layers alone. They are added to the signed-off layout
of release 1.0 as a base-layer change: no cell of that layout moves or changes
size, fill is taken out and put back around the spares, and only the spares'
tie nets and the wires next to them are routed again. The RTL and the layout
scripts of release 1.0 are unchanged, so make still rebuilds its database.

Every cluster holds the same RVT cells:

==========================  =====  ==========================================
Cell                        Count  Use in a fix
==========================  =====  ==========================================
INVx2                       2      inversion, polarity of a control
BUFx2                       1      a delay or a stronger driver on one branch
NAND2x1, NOR2x1             2 + 2  gating and decode terms
AOI21x1, OAI21x1            1 + 1  a term added to an enable or a select
AOI22x1, OAI22x1            1 + 1  a 2:1 selection, with an inverter
XOR2x1, XNOR2x1             1 + 1  a compare or parity bit, an inverted sense
DFFHQNx1                    1      a state bit or a pipeline stage
TIELOx1                     2      the ties of the cluster's inputs
==========================  =====  ==========================================

The set-up has no 2:1 multiplexer, so a selection is made from AOI22 or OAI22
and an inverter. The flip-flop is a plain D flip-flop, not a scan flop, and
joins no chain. The inputs of each cluster are tied low through its two tie
cells, and the outputs are left open. The flip-flop's clock pin is tied too,
because a spare on a clock net would stop the tree builder. A fix that needs
the flip-flop wires its clock pin to the nearest leaf net of the tree. A fix
that needs a constant 1 takes it from a spare inverter.

The amount starts at 1% of the logic cells, spread over the units in
proportion to their cells. A cell belongs to the unit of the nearest named
register along its nets, which finds the unit of every combinational cell
that synthesis has named by number. The clusters of a unit are placed at the
centres of its cells (k-means), each moved onto the nearest cell of the unit.
Clusters are then added, one at a time, where the most cells lie more than
23 um from every cluster, until none does. This leaves 2 um for the spares'
spread when they are legalized, so that every logic cell is within 25 um of
a cluster. Cells in the pin channels and clock pockets, where no spare can
stand, and the clock-tree cells are left out of that count. None goes in the
keep-out, the clock pocket rows or the macro pin channels, and every spare is
named spare_*, with its cluster's number, and held dont_touch.

On the release 1.0 layout this gives 33 clusters of 16 cells, 528 spares or
1.68% of the 31,398 logic cells. 19 clusters come from the units' shares and
14 more from the reach, mostly at the edges of the logic and next to the
macros:

==========================  ===========  ========
Unit                        Logic cells  Clusters
==========================  ===========  ========
Ingress and hopping         7,914        8
Normalizer and accumulator  7,214        5
Sorters                     5,734        4
History update              5,008        8
Report path                 3,243        6
CFAR                        2,031        2
==========================  ===========  ========

A metal-only fix starts from the list of spares nearest the cell to be
changed (``make spares-near INST=name``, or ``AT="x y"`` in um, with
``CELL=pattern`` for one kind), which gives each spare's distance, place and
free pins. The fix takes the chosen spare's inputs off its tie net, wires them
and its output to the nets of the change, reroutes only those nets, and leaves
every other spare as it was.

Threshold change of release 1.2
-------------------------------

Release 1.2 accepts a THRESH write in every carrier state, so that a
carrier's threshold can be tuned in service without disabling the carrier
(Garret-NPD interface, Threshold writes). It is made as a metal-only change
on the layout of release 1.1, as a block would take it after its base masks
are cut. The RTL, testbench and layout scripts of releases 1.0 and 1.1 stay
as they are, so make still rebuilds both databases. The RTL, model and bench
changes of 1.2 are patches in eco/threshold_write/, which make applies to a
copy in the build folder.

In the ingress unit, each THRESH clock gate was enabled by a table write to a
disabled carrier at index 5, and the CONFIG event was any table write to an
enabled carrier. In 1.2 the gate is enabled by any write at index 5 to its
carrier, and the CONFIG event leaves index 5 out. The netlist edit builds both
new terms from one spare inverter and two spare NOR2 cells of the cluster
nearest the edited gates, and moves the inputs of the eight clock-gate AO21
cells and the eight CONFIG event AND3 cells onto them. The stage
(flow/eco_threshold.tcl) finds these cells and the spares by query, routes
only the nets whose pins changed, and leaves every cell, the fill and the
supply straps as they were.

The change has its own sign-off configuration, with the specification's
limits and these targets of its own:

=============================  =========================================
Target                         Bound
=============================  =========================================
Cells added, removed, moved    0 each
or resized
Frozen from release 1.1        ports, base layers with fill, clock tree,
                               pins, pin order, outline, M8, M9, V7, V8
Nets rerouted                  30 (24 nets whose pins change, and up to
                               six neighbours)
=============================  =========================================

Speed grade garret_npd_1ghz
---------------------------

The speed grade garret_npd_1ghz runs the function and cycle behaviour of
release 1.2 with clk_core at 1.000 ns (1 GHz). It keeps the ports, the
outline (die 231.822 x 144.720 um), the pin shapes and pin order, the
keep-out, the layers, the Vt rules, clk_noc at 600 MHz, scan shift at
100 MHz and the uncertainties, so that a chip can place either grade in the
same spot with the same abstract. The tone input delay stays 450 ps, since it
is the FFT engine's output delay, which leaves 515 ps inside the block after
the uncertainty. The report interface is on clk_noc and does not change.

The grade is synthesized from its own copy of release 1.2's RTL and laid out
anew in a build folder of its own, with release 1.2's floorplan. Its pins are
copied from release 1.2's final DEF. Its signal wires also stay off the
keep-out on M6 and M7, so that its abstract obstructs the keep-out on M6 to
M8 at most where release 1.2's does. The grade's design description may
differ from release 1.2's only in clk_core's period and target, the
functional constraints and the folder of the RTL copy. An RTL change is
allowed only where a timing report gives the reason, must keep every
register and every cycle at the ports, and must be proved equivalent to
release 1.2's RTL. None was needed.

The grade has its own sign-off configuration, with its own limits and these
targets:

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Target
     - Release 1.2
     - garret_npd_1ghz
   * - clk_core in func
     - 1.111 ns (900 MHz)
     - 1.000 ns (1 GHz)
   * - Crossing and reset bounds
     - 1.111 ns
     - 1.000 ns
   * - Port registers against the mean clock arrival
     - within 55 ps (5% of the period)
     - within 50 ps (5% of the period)
   * - Macro power for static IR
     - 1.2 mW per fakeram_256x128, 0.6 mW per fakeram7_256x32
     - 1.34 mW and 0.67 mW, scaled with the clock and rounded up
   * - Reset minimum
     - 18 clk_core and 12 clk_noc cycles (20 ns)
     - 18 clk_core and 12 clk_noc cycles (20 ns)
   * - Frozen from release 1.2
     - (not applicable)
     - ports, pins, pin order, outline
   * - Abstract over the keep-out on M6 to M8
     - closed over the block's own wires
     - within release 1.2's obstructions
   * - Spare cells
     - 528 from release 1.1, as a base-layer change
     - 1% to 2% designed in, every logic cell within 25 um of a cluster

Every other target of the table in the section Targets applies to the grade
as it stands, the die area included. At 1 GHz the reset chain of the section
Resets is

   3 x 1.666 + 3 x 1.0 + 1.666 = 9.7 ns

so the 20 ns minimum is 2.06 times the chain.

Power recovery garret_npd_low_power
-----------------------------------

The power-recovery level garret_npd_low_power is release 1.2's function at
900 MHz with the clock of every SRAM macro gated by that macro's enable. It
keeps the function and cycle behaviour at every port, every register, the
ports, the outline (die 231.822 x 144.720 um), the pin shapes and pin order,
the keep-out, the layers, the Vt rules, all clocks and uncertainties, the
port budgets and the macro power for static IR, so that a chip can take it in
release 1.2's place with the same abstract. It is synthesized from its own
copy of release 1.2's RTL with one patch, and laid out anew in a build folder
of its own on release 1.2's floorplan, macro places and clock pockets. Its
pins are copied from release 1.2's final DEF, its signal wires stay off the
keep-out on M6 and M7 as the speed grade's do, and spare cells are designed
in by the rule of the section Spare cells. Its design description differs
from release 1.2's only in the folder of the RTL copy.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Release 1.2
     - garret_npd_low_power
   * - Workload power at SS in func
     - (none; 51.5 mW)
     - at most 32.0 mW
   * - Leakage at SS
     - (none; 1.671 mW)
     - at most 1.70 mW
   * - Macro clocks
     - free-running
     - each gated by the macro's ce, open in reset and test
   * - Frozen from release 1.2
     - (not applicable)
     - ports, pins, pin order, outline
   * - Abstract over the keep-out on M6 to M8
     - closed over the block's own wires
     - within release 1.2's obstructions
   * - Spare cells
     - 528 from release 1.1, as a base-layer change
     - 1% to 2% designed in, every logic cell within 25 um of a cluster

Every other target of the section Targets applies as it stands.

Power budget
~~~~~~~~~~~~

The macros' timing views charge their clock pins on every clk_core edge, and
in release 1.2 those pins take 29.1 mW of the 30.9 mW that the macros' own
views give at SS. In the workload each history bank is enabled in 27.4% to
28.4% of the cycles (one read and at most one write in four) and each
accumulator macro in 9.3% to 13.4%. Each gated macro's internal power then
scales with its enable rate, while its leakage (0.129 mW a macro) stays:

   8 x (2.429 x 0.28 + 0.03 + 0.129) + 2.422 x 0.454 + 4 x 0.129 = 8.3 mW

where 0.454 is the sum of the four accumulator rates and 0.03 mW a history
macro's switching power.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.2 (run 15)
     - Estimate, gated
     - Run 23
   * - Macros' own power (clock and other pins, leakage)
     - 30.9 mW
     - 8.3 mW
     - 8.24 mW
   * - Macro power for static IR, added by the limits
     - 12.0 mW
     - 12.0 mW
     - 12.0 mW
   * - Flip-flops
     - 4.10 mW
     - about 4.1 mW
     - 4.15 mW
   * - Clock tree and clock gates
     - 2.57 mW
     - about 2.6 mW
     - 2.26 mW
   * - Other logic
     - 1.93 mW
     - about 2.0 mW
     - 1.95 mW
   * - Total
     - 51.5 mW
     - about 29 mW
     - 28.60 mW

Gating the history banks alone gives about 37.5 mW, so the accumulator
macros are gated too. With one accumulator macro left ungated the estimate is
30.8 to 31.6 mW, inside the goal, so the goal does not need all twelve gates,
but the level gates every macro.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each SRAM wrapper places one npd_clock_gate (an ICG cell) in front of its
macro's clock pin. The gate is enabled by the macro's own ce and opened by
reset and by the test enable, as every other gate in the block is, so that
the macros see the same clocks as in release 1.2 in reset and in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Macro
     - Enable
     - Test enable and reset
   * - u_hist_l{0,1}.u_bank{0..3}
     - bank_ce of that bank: a read, a write-back or a seed write
     - test_en (scan_en or scan_mode) and the history's rst (rst_core)
   * - u_norm.u_acc_b{0,1}_p{0,1}
     - macro_ce of that macro: a tone access or a readout grant
     - test_en and the accumulator's rst (rst_core)

The gate is u_gate.u_icg inside each wrapper. The wrapper asserts the gate's
own behaviour: a macro clock edge in exactly the cycles with ce, reset or test
enable at the rising edge of clk, and a macro clock that is low while clk is
low. Both assertions are sampled on each edge of clk.

Every ce path meets a clock-gating check at its gate, which is clocked earlier
than the macro by the gate itself. The checks leave at least 360 ps at SS
after the tree, so no enable is computed a cycle earlier. An earlier enable is
allowed only where a timing report gives the reason, must be a part of the
patch of its own, and must be asserted equal to ce in every cycle.

Read data
~~~~~~~~~

With its clock stopped a macro holds its read data, where release 1.2's macro
drives it unknown after a cycle without a read. Every use of read data
follows a read of that macro (ce high and we low) in the cycle before: a
history row written back or sent to the sorter, an accumulator word, a combine
entry, a CFAR hold slot and a report. The macro contents and the ports are
therefore equal to release 1.2's in every cycle. These registers load macro
output without using it. They may hold a stale word where release 1.2 has an
unknown, and in garret_npd_hist256 an unknown where release 1.5 has a stale
word:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Register
     - Loads unused macro output
   * - u_norm.load_base_12, and u_norm.load_sum_13 from it
     - in every cycle after a cycle without an access to the accumulator
       macro it reads
   * - u_hist_l{0,1}.update_data, u_hist_l{0,1}.last_data
     - at the first edge of a reset, which holds their gates open
   * - u_cfar.hold_sum
     - at the first edge of a reset
   * - u_hist.update_data, u_hist.last_data (garret_npd_hist256)
     - at the first edge of a reset, as above. After a write-back of one
       lane the project's macro model drives the whole 256-bit output
       unknown, where release 1.5's other lane holds a stale word behind
       its closed gate.

Macro clock path
~~~~~~~~~~~~~~~~

The gate stands in its macro's clock pocket, in the pocket buffer's place
(section Clock trees), and drives the macro pin over a wire of about 1 um.
The floorplan places it there before placement, from a query of the macros
and of the cell that drives each clock pin alone. The mouth buffer drives the
channel wire into the gate's clock pin, and the tree reaches each macro at
its mouth buffer. Buffers that the tree builder puts between a gate and its
macro are taken out again. The gate's size is chosen as the pocket buffer's
was, from ICGx2, ICGx3 and ICGx4 in LVT. An early macro still gets a stage
ahead of its mouth buffer.

The macro path is the tree to the mouth buffer, the mouth buffer, the channel
wire and the gate. The gate takes the pocket buffer's stage, about 48 ps at
SS against about 40 ps for a BUFx12f, so the path stays within the tree's
insertion of 302 ps plus one gate stage, under the limit of 350 ps at SS. The
macros must lie within the registers' arrival spread, so that the skew over
registers and macros stays under 30 ps. A later macro clock costs hold into
the macro's inputs, which is read after the tree.

Compact derivative garret_npd_compact
-------------------------------------

The compact derivative garret_npd_compact is release 1.4's level on a
smaller outline, for a chip that carries two detectors. It is synthesized
from its own copy of release 1.2's RTL with release 1.4's gate patch and laid
out anew in a build folder of its own, on an outline, floorplan and pin
positions of its own. Its design description differs from release 1.4's
level's only in the folder of the RTL copy. It keeps from release 1.4's level:

* the function and cycle behaviour at every port, and every register
* the clocks, uncertainties, modes and port budgets
* the layers (signals on M1 to M7, supply on M8 and M9), the keep-out rule,
  the Vt rules and the spare-cell rule
* the static IR limit of 2% per rail, with the same macro power
* the clock-tree limits (insertion under 350 ps and skew under 30 ps at SS)
  and the clock-path transition limits (85 ps at SS, 60 ps at TT and FF)
* the port names, each port's edge and the order of the pins along it

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - garret_npd_low_power
     - garret_npd_compact
   * - Outline
     - 1.6:1, 52% starting utilization, fixed at RTL freeze
     - 1.6:1, 60% starting utilization, fixed on release 1.4's level's
       netlist
   * - Die area
     - 33,540 to 33,560 um²
     - 29,186 to 29,206 um²
   * - Workload power at SS in func
     - at most 32.0 mW
     - at most 32.0 mW
   * - Leakage at SS
     - at most 1.70 mW
     - at most 1.70 mW
   * - Frozen
     - ports, pins, pin order, outline (from release 1.2)
     - ports, each port's edge and pin order (from release 1.4's level)

Every other target of the section Targets applies as it stands.

Derivative outline
~~~~~~~~~~~~~~~~~~

The outline follows the derivation of the section Outline at 60%, from the
4,183.2 um² of cells at the floorplan of release 1.4's level's netlist. The
RTL is frozen, so the outline is fixed now. 60% is the derivative's own
target, as 1 GHz is the speed grade's. garret_npd and the levels of releases
1.0 to 1.4 keep 52%, and the floorplan check takes each level's target from
that level's settings.

=================================  ==========================================
Quantity                           Value
=================================  ==========================================
Cells at the floorplan             4,183.2 um²
Macros                             12,640.3 um²
Core less keep-out                 (12,640.3 + 4,183.2) / 0.60 = 28,039 um²
Core                               28,039 + 20 x 20 = 28,439 um²
Core, on the site grid             214.110 x 132.840 um = 28,442 um²
Die (1.08 um margin)               216.270 x 135.000 um = 29,196 um²
Starting utilization               16,823.5 / 28,042 = 59.99%
=================================  ==========================================

The die is 1.6:1. Its core height is rounded to a whole row (492 rows) and
the width to a whole site. The die is 13.0% smaller than release 1.4's
33,549 um². Sign-off counts the keep-out as core area, over which the same
cells and macros give 59.1%.

The keep-out is centred at 60% of the die width and 45% of its height, at
x 119.762 to 139.762 um and y 50.750 to 70.750 um.

Macro band and keep-out column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's band of four facing pairs, three of them west of the keep-out,
needs a core width of

   0.6 W - 10 - 1 >= 3 x 41.94, so W >= 228.0 um

At 214.110 um the core holds 117.7 um west of the keep-out and 74.4 um east
of it, each with 1 um clearance. That is room for two pairs and one more
macro west, and one pair and one more macro east. The band stands on the
south core edge at y 1.08 to 85.08 um, with these parts from west to east:

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Part
     - x in um (channel)
     - Pin edge faces
   * - Lane 0, banks 0 and 1
     - 1.08 to 43.02 (17.80 to 26.30)
     - each other
   * - Lane 0, banks 2 and 3
     - 43.02 to 84.96 (59.74 to 68.24)
     - each other
   * - Lane 1, bank 0
     - 93.46 to 110.18 (84.96 to 93.46)
     - west, the back of lane 0's bank 3
   * - Keep-out column
     - 110.18 to 148.03
     - no macro, holds the keep-out
   * - Lane 1, bank 1
     - 148.03 to 164.75 (164.75 to 173.25)
     - east, the back of lane 1's bank 2
   * - Lane 1, banks 2 and 3
     - 173.25 to 215.19 (189.97 to 198.47)
     - each other

The history macros stay unrotated, with their pins on M4 along an 84 um
edge and rd_out to the north. Lane 1's bank 0 is placed MX and bank 1 R180,
so that each lone macro faces the pinless back of its neighbour across a
channel of its own, and its spare width lies toward the keep-out. There it
joins a column 37.85 um wide, with gaps of 9.58 and 8.27 um beside the
keep-out. The gaps are too narrow for a row piece and hold wires only, and
the column has rows north and south of the keep-out. M6 and M7 are kept clear
over the keep-out, as in release 1.4's level, so lane 1's wires between bank
0 and banks 1 to 3 cross the column north or south of it.

The core has 132.84 - 84 = 48.84 um above the band. Release 1.4's level has
142.56 - 84 = 58.56 um there, and the 68 um of the section History macros
are those of the planned core.

Accumulator group
~~~~~~~~~~~~~~~~~

The accumulator macros keep release 1.4's two facing pairs with 7 um
channels that open south. The group is flush with the north core edge at
y 91.872 to 133.872 um, 6.8 um above the band, which leaves 17 rows between
the halos. An accumulator channel over a history channel's mouth would make
the mouth buffers of both channels and about 280 escaping nets turn in these
rows. The group therefore stands clear of all five history channel mouths,
at x 94.824 to 142.264 um. Its channels open at x 103.184 to 110.184 um,
over lane 1's bank 0, and at x 126.904 to 133.904 um, over the keep-out. The
group ends 72.9 um from the east core edge. The floorplan check fails a
group that covers a history channel mouth, and a channel that opens over
neither a macro's back nor the keep-out.

Clock pockets and gates
~~~~~~~~~~~~~~~~~~~~~~~

Each of the seven pin channels has a pocket of three rows at its closed end,
as in release 1.4's level, and each macro's clock gate is fixed in its
pocket row beside the clock pin (section Macro clock path). Every gate is an
ICGx5 in LVT.

In release 1.4's level the ICGx4, the largest size offered there, drives its
macro pin with up to 82.6 ps at its output at SS, against the limit of
85 ps. The macro pin reads about 62 ps only because the macros' timing views
measure transition between 20% and 80% of the swing and the standard cells
between 10% and 90%, and a ramp reads 0.75 times as long on the narrower
band (82.6 x 0.75 = 62.0 ps). The gate output is therefore the worst pin of
the macro clock path. An ICGx5 drives the same load with about 70 ps by its
tables. The two-input (DC) gates are over twice as wide (2.592 um against
1.188 um). An accumulator pocket row is 4.9 um long and holds the gates of
both macros of its pair beside the tap, where two DC gates would not fit.

Rows and placement density
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells stand only in rows. The pin channels, the gaps beside the keep-out and
the macro halos hold none, and the pocket rows hold only the fixed gates.
The room for cells is therefore the area of the floorplan's rows, without
the pocket rows. The hard placement blockages (the pin channels, the gaps
beside the keep-out and the keep-out itself) cover no row in either
floorplan, since the rows are cut clear of them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Floorplan
     - garret_npd_low_power
     - garret_npd_compact
   * - Rows above the band
     - 11,116 um²
     - 8,122 um²
   * - Rows beside the band, around the keep-out
     - 4,475 um²
     - 2,223 um²
   * - Rows in all
     - 15,591 um²
     - 10,345 um²
   * - Release 1.4's placed cells (5,020 um²)
     - 32.2%
     - 48.5%
   * - Release 1.4's final cells (5,367 um²)
     - 34.4%
     - 51.9%
   * - Placement density
     - 0.55
     - 0.64

The placer spreads the cells to its target density, so that they cover about
their area over the density. At 0.55 release 1.4's placed cells would cover
9,130 um², 88% of the derivative's rows. The derivative's density is set so
that they cover about three quarters of the rows, 5,020 / 0.64 = 7,840 um²
or 76%. Its placement overflow and congestion are read against those of
release 1.4's level, which had 43 gcell edges of overflow. For the figures
see the run notes of the derivative.

Pin positions
~~~~~~~~~~~~~

The pins keep release 1.4's level's names, edges, layers, shapes and order,
and each lies on a track of its layer. Their positions are set anew on the
outline:

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Edge
     - Pins
     - Positions
   * - west
     - 83
     - Release 1.4's heights where they lie at least 4 um below the north
       die edge. The top six (tone_valid and tone_data[79:75]) are spread
       evenly over y 130.140 to 130.956 um, between tone_data[74] at
       129.996 um and 131.0 um.
   * - east
     - 68
     - Spread over y 89.08 to 131.0 um (4 um above the band to 4 um below
       the die top) at a pitch of 0.616 um.
   * - south
     - 34
     - Release 1.4's places, moved 9.312 um west with the keep-out.

The uplink FFT engine abuts the west edge. Spread over the new 127 um edge,
the west pins would move tone_valid from 139.9 to 130.2 um and change every
pin's pitch, so only the six pins above 131.0 um move. clk_core and
rst_core_n stay at 74.028 and 72.348 um. The report pins span 41.9 um, where
release 1.4's span 51.6 um. The integration notes list every pin that moves.

Memory derivative garret_npd_hist256
------------------------------------

The memory derivative garret_npd_hist256 is release 1.5's level with its
history in four of the kit's fakeram7_256x256 macros instead of eight
fakeram_256x128. One 256-bit word holds the rows of both lanes, so one read
serves both lanes and the history's macro accesses halve. The level is
synthesized from its own copy of release 1.5's RTL (release 1.2's with
release 1.4's gate patch) with one more patch, and laid out anew in a build
folder of its own on release 1.5's outline, with every pin copied from
release 1.5's final DEF. Outside the history, its new wrapper and their
wiring in the top, the RTL is release 1.5's. Its design description differs
from release 1.5's only in the folder of the RTL copy, the history wrapper's
file and the history macro. It keeps from release 1.5's level:

* the function and cycle behaviour at every port, each carrier's arming
  cycle included
* the accumulator macros and their wrappers
* the clocks, uncertainties, modes and port budgets
* the layers, the keep-out rule, the Vt rules, the spare-cell rule, the
  static IR limit of 2% per rail and the clock-tree and clock-path
  transition limits
* the outline, the keep-out's position, the ports, every pin's position and
  the pin order, so that a chip can take the level in place of release 1.5's
  abstract

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - garret_npd_compact
     - garret_npd_hist256
   * - History macros
     - 8 fakeram_256x128
     - 4 fakeram7_256x256
   * - Macros and macro clock gates
     - 12 and 12
     - 8 and 8
   * - Workload power at SS in func
     - at most 32.0 mW (28.49 mW signed off)
     - at most 26.5 mW
   * - Leakage at SS
     - at most 1.70 mW (1.675 mW signed off)
     - at most 1.20 mW
   * - Die area
     - 29,186 to 29,206 um²
     - 29,186 to 29,206 um²
   * - Macro power for static IR
     - 1.2 mW per fakeram_256x128 and 0.6 mW per fakeram7_256x32, 12.0 mW
       in all
     - 2.4 mW per fakeram7_256x256 and 0.6 mW per fakeram7_256x32,
       12.0 mW in all
   * - Frozen
     - ports, each port's edge and pin order (from release 1.4's level)
     - ports, pins, pin order, outline (from release 1.5)

Every other target of the section Targets applies as it stands. The power
and leakage goals rest on the kit's model of the 256x256 macro, which costs
what a 256x128 does per access and in leakage (section History macro
below). A compiler's 256x256 instance would spend more per access and leak
about twice as much as a 256x128, so the power and leakage savings that
sign-off reports against release 1.5 are the kit model's.

Merged history rows
~~~~~~~~~~~~~~~~~~~

In release 1.5 the two lanes' histories already read the same row of the
same bank in the same cycle, row {carrier, antenna, pair[4:2]} of bank
pair[1:0], for tones 2k and 2k+1 of one beat. They differ only in their
codes, their write decisions and their seed progress. The derivative
therefore keeps both rows in one macro word. One npd_history (u_hist)
serves both lanes, and its banks u_hist.u_bank{0..3}.u_mem are
fakeram7_256x256 macros behind the wrapper npd_sram_256x256, which carries
the same clock gate and gate assertions as npd_sram_256x128.

=========  ================================================================
Bits       Contents
=========  ================================================================
[127:0]    lane 0's row, the HIST_DEPTH most recent noise codes of tone 2k
           (8 x HIST_DEPTH bits used)
[255:128]  lane 1's row of tone 2k+1, in the same format
=========  ================================================================

.. list-table::
   :header-rows: 1
   :widths: 26 16 8 26 24

   * - Instances
     - Macro
     - Rows used
     - Contents
     - Access budget
   * - u_hist.u_bank{0..3}.u_mem
     - fakeram7_256x256
     - 192
     - the rows of both lanes at row {carrier, antenna, pair[4:2]}
     - one read and at most one write in four cycles

The history holds the same 1,536 rows as before, as 4 banks x 192 words of
two rows. The loop of the section Pipeline runs once for both lanes, and
each bank access serves both halves:

.. list-table::
   :header-rows: 1
   :widths: 16 32 26 26

   * - Access
     - Made
     - Bits [127:0]
     - Bits [255:128]
   * - Read
     - at R, for every processed beat
     - lane 0's row, through its bypass to lane 0's sorter
     - lane 1's row, through its bypass to lane 1's sorter
   * - Write-back
     - at R+2, when either lane's tone is noise-only
     - lane 0's row with its code shifted in if its tone is noise-only,
       else its read data unchanged
     - lane 1's row, by the same rule
   * - Seed write
     - in a cycle with neither a read nor a write-back of the bank, while
       either lane still needs it
     - the SEED code in every entry
     - the SEED code in every entry

The macro has no write mask, so the write-back writes both halves. A lane
whose tone is occupied gets its own read data back, taken after the
same-row bypass, so every row holds what release 1.5 stores in that lane's
macro. The bypass compares the bank and row once and replaces both halves.
A bank clash at R+2 drops the write-back of both lanes, as in release 1.5.
The update and last-write data registers (u_hist.update_data and
u_hist.last_data) hold both lanes' rows, and one row_valid feeds both
sorters. Where no row is used, these registers may differ from release
1.5's (section Read data).

At the full tone rate a beat makes one read and at most one write-back,
where release 1.5 makes two reads and up to two write-backs. The history's
macro accesses therefore halve, from up to four a beat to up to two, and
the block contains 8 macros and 8 macro clock gates instead of 12.

Seeding and arming
~~~~~~~~~~~~~~~~~~

Seeding keeps its order and its row steps, and every carrier is armed in
the cycle in which release 1.5 arms it. In release 1.5 each lane seeds a
bank in that lane's first free cycle, one without a read and without the
lane's own write-back. A seed row ends when both lanes have written all four
banks. The derivative seeds a bank for both lanes at once, in its first
cycle with neither a read nor a write-back of either lane.

That cycle is the later of the two lanes' own first free cycles. Both lanes
read a bank in the same cycles, and decoded reads of one bank are at least
two cycles apart. A lane writes back only at R+2, and a read that lands at
R+2 drops the write-back (the bank clash). A cycle that is free for the
later lane is therefore free for the earlier one too. A row step needs every
bank written for both lanes, so it ends in the same cycle as in release 1.5.
The cases below were worked through the RTL of both designs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - garret_npd_compact
     - garret_npd_hist256
   * - One lane alone writes back at R+2, the first cycle of a seed row
     - the other lane seeds the bank at R+2, the writing lane at R+3
     - both halves at R+3
   * - Beat A at T, an order-breaking beat at T+1, no beat at T+2 and a
       flagged beat at antenna 0, pair 0 at T+3, which reads A's bank at
       R+3 when A's pair is a multiple of 4. Lane 1 alone writes back at
       R+2.
     - lane 0 seeds the bank at R+2 and lane 1 at R+4
     - both halves at R+4
   * - A read that lands at R+2 (bank clash)
     - both lanes' write-backs dropped, both lanes seed at R+3
     - both halves at R+3

In each case the row ends in the same cycle in both designs. The lockstep
check (make check-lockstep) runs the derivative's RTL beside release 1.5's
on release 1.2's twelve bench runs and on a case of its own that holds all
three patterns. In every cycle it compares the ports, each lane's row into
its sorter while row_valid is set, and each carrier's state and seed
progress.

History macro
~~~~~~~~~~~~~

The figures below are from the kit's LEF and Liberty.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - fakeram_256x128
     - fakeram7_256x256
   * - Size
     - 16.72 x 84 um, 1,404.5 um²
     - 33.25 x 84.0 um, 2,793 um²
   * - Signal pins
     - 267 on one 84 um edge on M4, at 0.288 um pitch
     - 523 on one 84 um edge on M4, at 0.144 um pitch
   * - Obstructions
     - M1 to M4
     - M1 to M4
   * - Clock pin
     - 25 fF
     - 25 fF
   * - Leakage
     - 128.9 uW
     - 128.9 uW
   * - Timing and clock energy per access
     - the kit's Liberty
     - equal to the 256x128's

Unrotated, rd_out lies at y 0.05 to 36.8 um, wd_in at y 39.7 to 76.5 um
and the address, we, ce and clk at y 79.4 to 83.7 um. One 256x256 macro
takes 2,793 um² where two 256x128 take 2 x 1,404.5 um². The macros of the
block take 4 x 2,793 + 1,404.5 = 12,576.5 um², against
12,640.3 um² in release 1.5.

The 256x256 macro's Liberty differs from the 256x128's only in its bus
widths and area. A compiler's 256x256 instance would spend more energy per
access and leak about twice as much as a 256x128, so every power and
leakage saving of the derivative that rests on the macros is a saving of
the kit's model. The project's own simulation model of the macro behaves as
the other macros' models (section Memories), and it is the macro's model
in the sign-off simulations.

Power and leakage estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.5 a history macro is clocked in about 28% of the workload's
cycles (27.4 to 28.4%), about 25% for reads and 3% for its lane's
write-backs. A merged bank is clocked for the read, for the union of both
lanes' write-backs and for seeds, so it runs at about 26 to 31% rather than
at one lane's rate. At release 1.5's clock power of 2.429 mW per macro at
full rate and 128.9 uW of leakage, four banks at 26 to 31% draw about 3.3 to
3.8 mW against about 6.9 mW for release 1.5's eight history macros. The accumulator macros and the logic keep release
1.5's enable rates and power.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - garret_npd_compact
     - garret_npd_hist256, estimate
   * - History macro enable rate
     - 27.4 to 28.4% per macro
     - 26 to 31% per bank
   * - History macros' own power
     - about 6.9 mW
     - about 3.6 mW (3.3 to 3.8 mW)
   * - Workload power at SS in func
     - 28.49 mW
     - about 25.3 mW (25.0 to 25.5 mW)
   * - Leakage at SS
     - 1.675 mW
     - about 1.16 mW

The leakage estimate is 8 x 128.9 uW = 1.031 mW of macros and release 1.5's
0.128 mW of logic. The goals of 26.5 mW and 1.20 mW leave room for repair.
The leakage goal also keeps the saving from being spent on LVT cells,
which a goal of 1.70 mW would allow for every netlist that keeps the Vt
rule. Both goals are the kit model's figures, with the caveat of the
section History macro.

The read-rule trace of the workload (make check-hist256-read-rule) counts
the union of both lanes' write-backs and prints each macro's enable rate.
On the level's RTL the workload enables banks 0 to 3 in 30.9, 30.5, 31.4
and 31.7% of its 18,410 cycles after reset, at the top of the estimate,
where release 1.2's history macros run at 27.4 to 28.5% and its
accumulators at 9.3 to 13.4%, as the level's do. The measured power and
leakage, with the power of each group, are in the run notes of the memory
derivative.

Memory derivative floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, keep-out and pins are release 1.5's. The four macros and the
level's cells at the floorplan give the starting utilization:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Core
     - 214.110 x 132.840 um, die 216.270 x 135.000 um
   * - Core less the keep-out
     - 28,042.4 um²
   * - Macros
     - 4 x 2,793.0 + 4 x 351.1 = 12,576.5 um²
   * - Cells at the floorplan
     - 4,190.1 um²
   * - Starting utilization
     - 16,766.6 / 28,042.4 = 59.79% (fp(utilization) 0.598)

The band stands on the south core edge, 84 um high, with every macro
unrotated and flipped in y so that rd_out faces north. West of the
keep-out, banks 0 and 1 face each other across an 8.5 um channel at the
west core edge, and bank 2 faces bank 1's pinless back across a channel of
its own, 0.93 um short of the keep-out's clearance. East of the keep-out,
bank 3 stands at the keep-out's 1 um clearance with its pins toward the
east, where its 8.5 um channel and 32.7 um of rows lie between it and the
east core edge. No macro's pins face the keep-out. The keep-out's column
between banks 2 and 3 keeps its rows, 22 um wide, under and over the
keep-out.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Channel
     - x (um, die)
     - Pins
     - Use
   * - Banks 0 and 1
     - 34.33 to 42.83
     - 1,046
     - the pair's pins, escaping north on M5 in the channel and on M5 to
       M7 over both macros
   * - Bank 2
     - 76.08 to 84.58
     - 523
     - bank 2's pins, over bank 1's back
   * - Bank 3
     - 174.01 to 182.51
     - 523
     - bank 3's pins, with rows east of the channel

The channels stay at 8.5 um. Placed with 7.5 and 7.0 um channels, which
would have widened the sliver beside the keep-out by 2 and 3 um, the pair's
mouth overflowed (the level's run notes give the trials). A pair channel
carries 1,046 pins here against 534 in release 1.5.

Every rd_out feeds both lanes' bank multiplexers and every wd_in takes
both lanes' update data, so the history's multiplexers, bypass and update
registers sit above the band between the west mouths, with the sorters
beside them. The read from bank 3 crosses the keep-out's column to them
and still meets the budget of the section Timing budgets at SS, with at
least 676 ps to spare at placement, and every bank's read into either lane
with at least 467 ps. The accumulator group
stands at the north core edge at x 124.31 to 171.75 um, clear of every
history mouth, with its channels over the keep-out and over bank 3. West of
it the rows above the band run unbroken from the west core edge to the
keep-out's column, which carries the traffic between bank 3 and the
history logic.

Counted in rows only, the level has 12,216 um² for cells: 8,164 um² above
the band, 1,293 um² in the keep-out's column and 2,744 um² east of bank 3,
against release 1.5's 10,380 um². It places at a density of 0.64, as
release 1.5. Each of the eight macro clock gates stands in its macro's
clock pocket, the short rows beside the clock pin at the closed end of its
channel, and every gate is an ICGx5, sized as in release 1.5 on the
extracted transition at the macro pin.

Speed grade garret_npd_hist256_1ghz
-----------------------------------

The speed grade garret_npd_hist256_1ghz is release 1.6's level
garret_npd_hist256 with clk_core at 1.000 ns (1 GHz), the fast bin of the
block with its macro clocks gated. It is synthesized from its own copy of
release 1.6's RTL (release 1.2's, the gate patch and the merged history
patch) and laid out anew in a build folder of its own, from release 1.6's
floorplan and with every pin copied from release 1.6's final DEF. No
timing report called for an RTL change (below), so the grade's RTL is
release 1.6's, byte for byte. It keeps from release 1.6's level:

* the function and cycle behaviour at every port, every carrier's arming
  cycle and every register
* the four fakeram7_256x256 history macros, the four 256x32 accumulator
  macros and their eight ICGx5 gates
* clk_noc at 600 MHz, scan shift at 100 MHz on both clocks, the
  uncertainties and the port budgets in ns. The tone stream's 450 ps is the
  FFT engine's output delay and does not shrink with the period, so 515 ps
  are left inside the block after the uncertainty.
* the layers, the keep-out rule, the Vt, IR, spare-cell and clock rules
* the outline (die 216.270 x 135.000 um), the keep-out, the ports, every
  pin's position and the pin order, so that a chip can take the grade in
  place of release 1.6's abstract. Its signal wires stay off the keep-out
  on M6 and M7, so its abstract obstructs the keep-out on M6 to M8 at most
  where release 1.6's does.

Its design description differs from release 1.6's only in clk_core's
period and target, the functional SDC and the folder of the RTL copy, and
its sign-off configuration names the grade's SDCs in both modes. The
grade's flow settings stand in flow/config_hist256_1ghz.tcl, which the flow
reads after release 1.6's flow/config_hist256.tcl.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Target
     - garret_npd_1ghz (release 1.3)
     - garret_npd_hist256 (release 1.6)
     - garret_npd_hist256_1ghz
   * - clk_core in func
     - 1.000 ns
     - 1.111 ns
     - 1.000 ns
   * - Macros and macro clock gates
     - 12, none gated
     - 8 and 8 ICGx5
     - 8 and 8 ICGx5
   * - Workload power at SS in func
     - not bounded (56.9 mW signed off)
     - at most 26.5 mW
     - at most 30.0 mW
   * - Leakage at SS
     - not bounded (1.69 mW signed off)
     - at most 1.20 mW
     - at most 1.23 mW
   * - Macro power for static IR
     - 1.34 mW per fakeram_256x128, 0.67 mW per fakeram7_256x32
     - 2.4 mW per fakeram7_256x256, 0.6 mW per fakeram7_256x32, 12.0 mW
     - 2.67 mW and 0.67 mW, scaled with the clock and rounded up,
       13.36 mW
   * - Die area
     - 33,540 to 33,560 um²
     - 29,186 to 29,206 um²
     - 29,186 to 29,206 um²
   * - Frozen
     - ports, pins, pin order, outline (from release 1.2)
     - ports, pins, pin order, outline (from release 1.5)
     - ports, pins, pin order, outline (from release 1.6)

Every other target of the section Targets applies as it stands. The power
and leakage goals rest on the kit's model of the 256x256 macro, with the
caveat of the section Memory derivative garret_npd_hist256.

Bounds that follow the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both modes' constraints are the grade's, constraints/garret_npd_1ghz_func.sdc
and constraints/garret_npd_1ghz_shift.sdc, release 1.3's grade's, which set
func_core_period to 1000 ps and then read the release's files, whose common
part names every macro. The shift constraints set the crossing bounds from
the functional period too, so with the functional file alone at 1.0 ns
sign-off's SDC check in shift would judge a 1.111 ns bound against the
limits' 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bound
     - func
     - shift
   * - clk_core period
     - 1.000 ns
     - 10.0 ns
   * - clk_core to clk_noc and back (Gray pointers)
     - at most 1.0 ns
     - at most 1.0 ns
   * - rst_core_n and rst_noc_n to their synchronizers
     - at most 1.0 ns
     - (held high by case analysis)
   * - Macro power for static IR
     - 13.36 mW
     - (not analysed)

Registers on port paths in func must stand within 50 ps of the mean clock
arrival, 5% of the period. The reset minimum stays 18 clk_core and 12
clk_noc cycles, 20 ns. At 1 GHz the reset chain of the section Resets is
9.7 ns, as for release 1.3's grade, and the minimum is 2.06 times it.

Timing by path class
~~~~~~~~~~~~~~~~~~~~

From release 1.6 less the 111 ps of the period, the plan expected the
combine adder into the normalizer, sign-off's worst in release 1.6 at
+103.8 ps, at about -7 ps as laid out; the seed engine's path from the
history's write-back decision to seed_busy, +34.7 ps at placement in
release 1.6, at about -76 ps; the write-back to bank 3 at about +103 ps;
the bank reads at +356 ps or more; and the gates' clock-gating checks at
about +151 ps. The classes that release 1.3's grade closed at 1.0 ns by its
own synthesis and repair (the sorter stages, the CFAR sum to its gate
enables, the hopping carrier to lane noise, the combine adder, the ingress
tone register to the lanes and the history update data to the sorters) are
no shorter on the compact outline.

The grade's own synthesis at 1.0 ns closed every class before layout. The
table gives the router's timer at placement, estimated parasitics, both
with scan flops, the gates, OCV and uncertainty, against release 1.6's
placement on the same timer, and the final layout on its extracted
parasitics (runs/hist256_1ghz.rst gives the paths):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - release 1.6 placed, 1.111 ns
     - grade placed, 1.0 ns
     - grade final, 1.0 ns
   * - Seed engine
     - +34.7 ps
     - +98.4 ps
     - +104.2 ps
   * - Combine adder to normalizer
     - +110.1 ps
     - +80.1 ps
     - +78.5 ps
   * - Lane 0 / lane 1 sorter
     - +102.1 / +103.8 ps
     - +100.6 / +117.5 ps
     - +115.3 / +124.5 ps
   * - Ingress lanes
     - +68.3 ps
     - +62.5 ps
     - +23.1 ps
   * - Hopping
     - +71.9 ps
     - +74.3 ps
     - +19.4 ps
   * - History to sorter
     - +118.4 ps
     - +99.9 ps
     - +104.7 ps
   * - Bank reads into either lane (least)
     - +466.7 ps
     - +374.0 ps
     - +363.7 ps
   * - Write-back to bank 3
     - +214.0 ps
     - +136.4 ps
     - +128.5 ps
   * - Macro clock gates (setup)
     - +287.0 ps
     - +194.6 ps
     - +136.9 ps

The seed engine's class had 98.4 ps to spare at placement, its worst a
reset synchronizer into carrier_ready; the path from the write-back
decision to seed_busy, synthesized for 1.0 ns, had more, where release
1.6's netlist, synthesized for 1.111 ns, left it +34.7 ps. The fallback of
registering that decision a cycle earlier (review row HG2) was therefore
not needed, and the grade keeps every register. Sign-off's worst on the final layout is in the ingress lanes,
u_ingress.tone_data_q[41] to u_ingress.g_lane[1].i_cross[15], as for
release 1.3's grade. Hold does not follow the period, and is +8.4 ps at
FF, on a scan path into the lane 1 sorter.

Power and leakage
~~~~~~~~~~~~~~~~~

Each access costs the same energy and the workload's cycles are the same,
so the dynamic power follows the clock. Release 1.6's 26.23 mW is 12.0 mW
of fixed macro power, 5.46 mW of the macros' own Liberty power (1.03 mW of
it leakage) and 8.77 mW of logic (0.15 mW of it leakage), so at 1 GHz:

   13.36 + (4.43 x 1.111 + 1.03) + (8.62 x 1.111 + 0.15) = about 29.0 mW

Release 1.3's grade rose by 10.2% beyond its fixed macro power, which gives
the same. The goal of at most 30.0 mW fails on one history gate left open
(about 30.9 mW), an extra access a beat on every bank (about +2.7 mW) or an
accumulator enable stuck high (about +2.4 mW). Leakage is release 1.6's
1.176 mW plus about 3.6 uW per point of LVT share, which release 1.3's
grade needed 6.5 points more of than its 900 MHz layout, so about 1.20 mW
at about 21% LVT was expected. The goal of at most 1.23 mW allows about 30%
of the logic in LVT, and keeps the grade from closing by LVT alone, which
the Vt rule's floor of 30% RVT would allow at about 1.37 mW.

Measured by sign-off on the workload at SS, the grade draws 28.79 mW:
19.34 mW of macros (the fixed 13.36 mW, 4.23 mW of history macros and
1.75 mW of accumulators by their Liberty), 2.45 mW of clock tree,
4.59 mW of flip-flops and 2.41 mW of other logic. Leakage is 1.171 mW, with
16.25% of the logic cells in LVT. The clock tree's 497 BUFx8 leaves
replace release 1.6's 1,035 BUFx4 ones (floorplan, below), 613 fewer LVT
clock cells, which leaves room for the LVT that repair added on the data
paths. Both figures are the kit model's, with release 1.6's caveat.

Grade floorplan
~~~~~~~~~~~~~~~

The floorplan is release 1.6's (section Memory derivative floorplan):
banks 0 and 1 facing at the west core edge, bank 2 facing their back,
bank 3 east of the keep-out facing the east rows, 8.5 um channels, the
accumulator group at x 124.31 um and a placement density of 0.64. Placed
at 1.0 ns, it overflowed 133 gcell edges against release 1.6's 120, in the
same two places (bank 2's back beside the keep-out and round the keep-out's
column), with 42.9% density above the band, 52.5% in the keep-out's column
and 34.7% east of bank 3 against 41.8, 55.0 and 35.7%. Nothing there gave
a cause to move a macro or a channel.

The clock tree changed. With release 1.6's BUFx4 leaf buffers, the
registers placed at 1.0 ns took 1,127 leaves, seven registers to a leaf on
average, and the tree nine levels, which put clk_core's insertion at
370.7 ps at SS against the limit of 350 ps and the first trunk buffer's
input at 82.1 ps at TT against 60 ps. BUFx8 leaves drive twice as many
registers: 497 leaves, eight levels, 304.1 ps of insertion and 54.1 ps at
TT (flow/config_hist256_1ghz.tcl). The eight gates stay ICGx5 in their
pockets, sized on the extracted figure at every pin of the macro clock
path (gate outputs at most 69.0 ps at SS).

Technology set-up and threshold voltage
---------------------------------------

The mask set has no SLVT implant. A script builds the technology set-up at
build time from the installed kit: the technology LEF, the RVT and LVT cell
LEFs, GDS and Liberty, and a cell list without SLVT cells. DFFHQx4 is also left
out, as in the kit's own list of cells not to synthesize. The script only
removes cells, so the kit's rule decks still apply.

Synthesis maps to RVT first with LVT available. Repair may use LVT on paths
below its margin, and clock buffers and gates are LVT. The flow has no
recovery step that moves cells back to RVT. Netlists and databases must
contain no SLVT instance and at least 30% RVT instances.

Timing budgets at SS
--------------------

The clk_core period is 1.111 ns. After the 35 ps setup uncertainty 1.076 ns
remain, and about 0.88 ns after register clock-to-output and setup as well.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Path
     - Budget
     - Available
   * - Macro read to read-data register
     - 0.24 ns macro, under 0.2 ns wire, 0.06 ns mux, about 0.52 ns in all
     - 1.076 ns
   * - History update cycle
     - register, 2:1 mux, bypass compare, wire to four macros, 0.055 ns macro
       setup, about 0.85 ns with hold buffers
     - 1.076 ns
   * - Sorter stage
     - two compare-exchange layers, about 0.65 ns in RVT and 0.5 ns in LVT
     - 0.88 ns
   * - Tone port to input register
     - no logic, wire and register setup only
     - 1.111 - 0.45 - 0.035 = 0.626 ns, budget 0.6 ns
   * - Report port paths (clk_noc)
     - rpt_ready to its first register, output register to rpt_valid and
       rpt_data
     - 1.666 - 0.8 - 0.05 = 0.816 ns
   * - Crossing paths
     - Gray pointer bits, FIFO words and reset copies between the domains, and
       the reset pins to their synchronizers
     - 1.111 ns, without clock latency

The sorter stage is expected to set the critical paths and the congestion,
because it is a dense compare-exchange network across 128 bits fed through the
bank mux. The update cycle carries macro-to-macro wire around the monitor.

Targets
-------

Sign-off uses the level and top module garret_npd, the modes func and shift,
the clocks clk_core and clk_noc (SDC names equal to the ports) and the corners
SS, TT and FF. The workload run prints the throughput as the line
FIGURE tones_per_cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Target
     - Value
     - Checked by
   * - Corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF, power at SS in func,
       5% OCV, 10% derate on typical-only macro views
     - sign-off
   * - clk_core
     - 1.111 ns (900 MHz) in func and 10 ns in shift, uncertainty 35 ps for
       setup and 10 ps for hold
     - sign-off
   * - clk_noc
     - 1.666 ns (600 MHz) in func and 10 ns in shift, uncertainty 50 ps for
       setup and 10 ps for hold
     - sign-off
   * - Tone and report ports
     - delays of the interface specification, against the mean clock arrival
     - sign-off
   * - Other ports
     - 50% of the period in func, 4.0 ns in shift
     - sign-off
   * - Crossing paths
     - 1.111 ns maximum delay
     - sign-off
   * - Throughput
     - at least 2.0 tones per clk_core cycle, sustained
     - bench, workload run
   * - Size
     - at most 105,000 synthesized cells (1.5 times the setting of 70,000),
       about 35,000 placed instances (corrected after trial synthesis)
     - sign-off
   * - Die area
     - 33,540 to 33,560 um², the outline frozen at RTL freeze
     - sign-off (goal)
   * - HIST_DEPTH
     - 12 to 16, planned 16
     - RTL parameter
   * - Outline
     - 1.6:1, 52% starting utilization, fixed at RTL freeze
     - floorplan check
   * - Keep-out
     - 20 x 20 um at 60% of the width and 45% of the height, no cells, no
       routing on M1 to M5
     - floorplan check
   * - Layers
     - signals on M1 to M7, supply on M8 and M9
     - sign-off, floorplan check
   * - Static IR drop
     - at most 2% per rail, with 1.2 mW per fakeram_256x128 and 0.6 mW per
       fakeram7_256x32
     - sign-off
   * - Threshold voltage
     - no SLVT instance, at least 30% RVT instances
     - Vt report
   * - Clock trees
     - insertion under 350 ps and skew under 30 ps at SS, port registers within
       5% of the period of the mean arrival
     - clock tree report
   * - Clock-path transition
     - every clock-tree pin at most 85 ps at SS and 60 ps at TT and FF, in
       both modes
     - sign-off (85 ps), clock slew report
   * - Scan
     - 16 chains (15 clk_core, 1 clk_noc), shift at 100 MHz, clock gating
     - floorplan check, scan shift simulation
   * - Spare cells
     - 1% to 2% of the logic cells in clusters of 16, every logic cell within
       25 um of a cluster, none in the keep-out, a pocket or a pin channel
     - spare check
   * - Base-layer change
     - no cell of release 1.0 moved, resized or removed, at most 528 added
     - sign-off (frozen layout and goals)
