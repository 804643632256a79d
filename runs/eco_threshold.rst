Threshold writes to enabled carriers, a metal-only change on release 1.1
=========================================================================

Release 1.2 accepts a THRESH write in every carrier state. Releases 1.0 and
1.1 refuse it while the carrier is not disabled, with a CONFIG status. The
change is made on the final database of release 1.1 in the metal layers
alone, with that release's spare cells. The RTL, testbench and layout scripts
of releases 1.0 and 1.1 stay as they are, so make still rebuilds both of
their databases.

Plan
----

The RTL change is in the ingress unit. The THRESH register of each carrier
was loaded through its own clock gate, whose enable is the carrier's table
write term (a register write to an index from 1 to 6, for this carrier, while
it is disabled) and the index compare for THRESH. The refused term, which
becomes the CONFIG event, is the same write while the carrier is enabled:

=================================  =============================================  ==============================================
Signal of carrier c                Releases 1.0 and 1.1                           Release 1.2
=================================  =============================================  ==============================================
THRESH clock-gate enable           write(1..6) & select(c) & ~enabled(c)          write(5) & select(c)
                                   & index = 5
CONFIG event (config_carriers)     write(1..6) & select(c) & enabled(c)           write(1..6) & select(c) & enabled(c)
                                                                                  & index != 5
=================================  =============================================  ==============================================

In the netlist of release 1.1 synthesis built these from shared terms, found
by query from the eight THRESH clock gates and the eight CONFIG event
registers:

- table_write, an AND3x2 output with 16 loads, is carrier_write & table_index
  (write(1..6)).
- is_thresh, an INVx1 output with the 8 clock-gate AO21 cells as its loads,
  is index = 5. Its input, is_thresh_n, comes from an OR3x1.
- Each clock gate's enable is AO21(A1 = is_thresh, A2 = open(c), B = reset),
  where open(c) is AND3(table_write, select(c), ~enabled(c)).
- Each CONFIG event register's D input is AND3(select(c), enabled(c),
  table_write).

The change needs two new terms, eight pin moves on spares (five inputs and
three outputs) and 24 on existing cells. Both new terms come from NOR2 spares
fed by one spare inverter:

==============================  =============================================  ==========================
New net                         Function                                       Driver
==============================  =============================================  ==========================
eco_table_write_n               ~table_write                                   spare INVx2
eco_thresh_write                ~is_thresh_n & table_write = write(5)          spare NOR2x1 (is_thresh_n,
                                                                               eco_table_write_n)
eco_config_write                ~is_thresh & table_write = write(1..6),        spare NOR2x1 (is_thresh,
                                index != 5                                     eco_table_write_n)
==============================  =============================================  ==========================

Then each clock-gate AO21 takes eco_thresh_write on A1 in place of is_thresh
and select(c) on A2 in place of open(c), so its output is write(5) &
select(c) | reset. Each CONFIG event AND3 takes eco_config_write in place of
table_write. The clock-gate cell, the reset term and the scan enable of every
THRESH clock gate stay as they are. No constant is needed, so no spare
inverter is used for a constant 1.

The three spares come from the cluster nearest the edited cells that has one
free inverter and two free NOR2 cells. A spare is free while every input is on
its cluster's tie net and its output is open. Their inputs come off the tie
nets, and the tie cells stay. No cell is added, removed, moved or resized,
and the fill stays in place.

The stage reads the final database of release 1.1, makes the edit, destroys
the wires of every net whose pins changed, routes those nets again by
incremental global routing and detailed routing, and writes the database,
DEF, netlist and parasitics of release 1.2. Sign-off judges the result under
its own configuration, whose frozen table starts from the final DEF of
release 1.1 and keeps ports, base layers, clock tree, pins, pin order,
outline and the supply layers M8, M9, V7 and V8.

Edit
----

The stage (flow/eco_threshold.tcl) found the eight THRESH clock gates and
the eight CONFIG event registers by name, walked back to the AO21 and AND3
cells that drive them, took table_write as the input that the eight AND3
cells share and select(c) as the input that each AND3 shares with the open
term of its carrier's gate. It chose cluster 08, whose NOR2 cells lie 12.1 um
from the centre of the sixteen edited cells, and wrote its edits to
reports/eco_threshold_edits.txt. Grouped by net, the change is:

===============================  =====================================  ==========================================
Net                              Old driver or load                     New
===============================  =====================================  ==========================================
eco_table_write_n                (new)                                  driven by spare_08_invx2_0; loads B of
                                                                        spare_08_nor2x1_0 and spare_08_nor2x1_1
eco_thresh_write                 (new)                                  driven by spare_08_nor2x1_0; loads A1 of
                                                                        the gate AO21 cells _29749_ to _29756_
eco_config_write                 (new)                                  driven by spare_08_nor2x1_1; loads C of
                                                                        the event AND3 cells _43628_ to _43635_
_11264_ (table_write)            loads C of _43628_ to _43635_          those 8 loads replaced by
                                                                        spare_08_invx2_0/A
_11518_ (is_thresh)              loads A1 of _29749_ to _29756_         those 8 loads replaced by
                                                                        spare_08_nor2x1_1/A
_11517_ (is_thresh_n)            load _29748_/A                         adds spare_08_nor2x1_0/A
open(c), 8 nets (_11265_ ...     load A2 of carrier c's AO21            that load removed
_11292_)
select(c), 8 nets (_11252_ ...   decode of the carrier field            adds A2 of carrier c's AO21
_11291_)
spare_08_tie_0, spare_08_tie_1   inputs of the three spares             those five inputs removed
===============================  =====================================  ==========================================

That is 32 pin moves on 24 nets. The wires of those nets were destroyed and
routed again by incremental global routing and detailed routing, with the
fill in place. The router moved one more net (net4015) beside them, so 25
nets were rerouted, on M1 to M7. No cell was added, removed, moved or
resized. The stage and the GDS merge take 19 s on 4 threads (run 15), and
every run gave the same DEF byte for byte.

Sign-off
--------

Run 14 is the stage and ``signoff run signoff/garret_npd_threshold.toml`` in
the working checkout, with the patched RTL, model and bench (including the
thresh case) as the design. Every check passed but record, which had no row
yet. The frozen check against the final DEF of release 1.1::

  PASS  frozen       10 of 10 items passed
        ports, base_layers, clock_tree, pins, pin_order, outline: 0 changes
        layer/M8, layer/M9, layer/V7, layer/V8: 0 changes
  goals  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
         nets_rerouted 25 (at most 30)

Equivalence
-----------

The netlist of the change is proved equal to the patched RTL by sign-off's
equiv and rtl, and by ``make equiv-eco-threshold``, which compares it with
the patched RTL under the hints of the patched RTL's own synthesis. With the
hints of release 1.1's synthesis that proof had not ended after 12 minutes,
since they lead it astray at the edited points. With its own it ends in
10 s::

  Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free

``make equiv-eco-threshold-unpatched`` runs the same netlist against the RTL
of release 1.1, which must fail::

  Verdict: NOT-EQUIVALENT (exit 1)
  the designs differ at rpt_valid in frame 1720

A run against the RTL names the first output that differs, not every point.
The target therefore also compares the netlist with release 1.1's netlist,
which is proved equal to the RTL of 1.1 (``make equiv-spares``), with the
registers paired by name. That run lists every differing point, and the
check holds them to those that the edit names::

  16 points differ, all of them named by the edit
  u_ingress.config_carriers[0..7]$_DFF_P_ (data)
  u_ingress.g_table[0..7].u_gate_thresh.u_icg (enable)

The point check fails when the CONFIG event registers are left out of its
list, which the target also runs.

Scan chains traced from the netlist of the change equal those of release 1.1,
and the scan shift simulation passes on it (``make scan-shift-eco-threshold``).

Figures against run 12
----------------------

==========================  ===========  ===========  =============================================
Figure                      Run 12       Run 14       Cause
==========================  ===========  ===========  =============================================
Setup, worst                +60.4 ps     +60.4 ps     no cell moved; the worst paths are elsewhere
Hold, worst                 +8.9 ps      +8.9 ps      the same
Power, workload             51.505 mW    51.505 mW    the edited nets switch only on config beats
Leakage                     1.6710 mW    1.6710 mW    no cell added; the spares leaked before
Cell area                   5,374.5 um²  5,374.5 um²  no cell added
Nets rerouted               129          25           24 edited nets and one neighbour
Spares used                 0            3            INVx2 1, NOR2x1 2
Spares left                 528          525          65 INVx2, 64 NOR2x1, the rest unchanged
==========================  ===========  ===========  =============================================

Run 12's 129 rerouted nets are those of the spare-cell change on release 1.0.
The worst paths of the block are run 12's. The worst paths through the
edited nets, from the stage's own timing after extraction
(reports/eco_threshold_paths.txt)::

  setup, ss: u_ingress.tone_data_q[64] -> ... _29494_ (table_write) ->
    spare_08_invx2_0 -> spare_08_nor2x1_0 -> _29755_ ->
    u_ingress.g_table[6].u_gate_thresh.u_icg/ENA       slack +267.8 ps
  setup, ss: to u_ingress.config_carriers[7]/D         slack +368.3 ps
  hold, ff:  u_ingress.tone_data_q[72] -> u_ingress.config_carriers[5]/D
                                                       slack +121.5 ps
  hold, ff:  to u_ingress.g_table[7].u_gate_thresh.u_icg/ENA
                                                       slack +162.3 ps

The spare NOR2x1 that drives the eight gate enables has 111 ps of slew at SS
in the stage's timing, and sign-off's electrical check passed.
