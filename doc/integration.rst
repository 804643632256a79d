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
   :widths: 10 45 45

   * - Edge
     - Ports
     - Connects to
   * - West
     - clk_core, rst_core_n, tone_valid, tone_data
     - The uplink FFT engine, which abuts this edge. The tone pins are spread
       along the edge in the order tag, lane 0, lane 1.
   * - East
     - clk_noc, rst_noc_n, rpt_valid, rpt_ready, rpt_data
     - The chip's NoC. The pins lie above the history macro band.
   * - South
     - scan_en, scan_mode, scan_in, scan_out
     - The chip's test controller.

The port budgets of the interface specification
are taken against the mean clock arrival at the block's registers. The block's
Liberty view includes the clock insertion from the pins to those registers,
and the chip's timing must use it.

Clocks and resets
-----------------

clk_core (900 MHz) and clk_noc (600 MHz) are asynchronous to each other, and
the block contains the synchronizers for the crossings between them. The
crossing exceptions are part of the block's SDC and must be kept wherever the
chip times the block's netlist flat.

Each reset pin may be driven asynchronously. It is synchronized inside the
block in both domains, and it must be held low for at least 20 ns with both
clocks running, as the interface specification requires. A reset applied with
either clock stopped is not guaranteed to empty the report FIFO. After
rst_core_n all carriers are disabled and their registers are at their reset
values, and the carriers must be configured and enabled again. A reset of
clk_noc alone loses the reports in flight and does not disturb the
processing.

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

The block has 16 scan chains. Chains 0 to 14 are clocked by clk_core and chain
15 by clk_noc, on scan_in and scan_out bits of the same number. All
flip-flops except those of the reset synchronizers are on the chains.

=====  =======  =========  ==================================================
Mode   scan_en  scan_mode  Use
=====  =======  =========  ==================================================
func   0        0          normal operation, both pins tied low
shift  1        1          shift at 100 MHz on both clocks
=====  =======  =========  ==================================================

scan_mode bypasses the reset synchronizers, so the reset pins control the
domain resets directly in test. scan_en holds the clock gates open during
shift. Capture is timed in the functional mode. The chain lengths and order
follow from the routed netlist.

Hand-off views
--------------

The Makefile builds the views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - The routed block merged with the cell and macro layouts
   * - LEF
     - The block abstract with pins, supply pins on M9 and obstructions. The
       keep-out is left open on M1 to M5.
   * - Liberty
     - Timing abstracts at SS, TT and FF. Figures that rest on the macros'
       typical-only models (with a 10% derate) are estimates.
   * - Netlist
     - The routed Verilog netlist with scan
   * - SPEF
     - Parasitics extracted from the routed block
   * - SDC
     - The block's constraints for the func and shift modes
   * - Pin order
     - The order of the pins along each edge
   * - Technology set-up script
     - Builds the SLVT-free technology set-up (technology LEF, RVT and LVT cell
       LEF, GDS and Liberty, and the cell list) from the installed kit

The netlists and databases contain no SLVT instance. The chip's repair and
ECO steps must not add SLVT cells to the block either.

Power
-----

The block's supply pins are on M9, and its grid uses M8 and M9 for power only.
For IR analysis the macros draw 1.2 mW per 256x128 macro (eight of them,
9.6 mW) and 0.6 mW per 256x32 macro (four of them, 2.4 mW), 12.0 mW in all.
The block's limit of 2% static drop per rail covers the block's grid from the M9
pins down. Drops in a hierarchy add, so the chip's grid must reach the block's
M9 pins within the chip's share of the drop.

Keep-out for the process and thermal monitor
--------------------------------------------

The block leaves a 20 x 20 um keep-out for the chip's process and thermal
monitor, centred at 60% of the block's width and 45% of its height. In the
planned core of 243 x 152 um it spans x 135.8 to 155.8 um and y 58.4 to
78.4 um. The frozen outline in the Garret-NPD specification gives the final
position.

Inside the keep-out the block places no cells and routes nothing on M1 to M5.
Its standard-cell rails and straps below M6 are cut around it, while the M6
straps and the M7 to M9 mesh pass over it. If the block is built in the
fallback floorplan (lane 1's history macros straddling the keep-out), some of
its signals cross the keep-out on M6 and M7. The monitor and its connections
are placed and routed by the chip team.
