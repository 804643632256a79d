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
