Trial netlist and first placement
=================================

The whole RTL at HIST_DEPTH 16 was synthesized at the real clocks and placed
on the floorplan computed from it.

Synthesis
---------

============================  ===========
Figure                        Value
============================  ===========
Cells                         25,979
Registers                     8,051
Clock gates kept              119
Standard-cell area            4,176 um²
Vt mix of the netlist         RVT 96%, LVT 4%, no SLVT
Equivalence with the RTL      proved
============================  ===========

The design is smaller than the 37,500 cells that the plan estimated, mainly
because each sorter came out at about 4,800 cells against 7,000. HIST_DEPTH
is already at its largest allowed value, so it stays at 16 and the placed
instance count stays below the planned 50,000.

First placement
---------------

The first placement missed clk_core by 214 ps (TNS -337 ps). The worst path
ran from u_hist_l0.update_valid, the history write-back enable, to 512 macro
data-input muxes. The placer's repair had built a chain of about 25 buffers
on it. Global placement also left cells over the macros and in the pin
channels, which legalization then moved by up to 87 um, so repair had worked
on positions that did not last.

The placement script now legalizes first, repairs setup on the legal
placement, and legalizes again.

=================  ============  ===========
Figure             Before        After
=================  ============  ===========
clk_core WNS       -214 ps       +97.5 ps
clk_core TNS       -337 ps       0
clk_noc WNS        not measured  +239.1 ps
Utilization        52.0% start   54.7% placed
=================  ============  ===========

The worst paths after the fix are the ingress squarer stage
(u_ingress.tone_data_q to the cross products, +97.5 ps) and the first sorter
stage (about +101 ps).

Not checked in this run: clock trees, routing and the full sign-off.
