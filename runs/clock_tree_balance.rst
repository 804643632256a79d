Clock tree balance of the macros
================================

The routed layout met the insertion target but not the skew target of the
Garret-NPD specification, section Clock trees (under 350 ps and under 30 ps at
SS). Figures below are late arrivals of the rising edge at every clock pin at
SS, with the constraints' derates, on extracted parasitics, as
``make clock-report`` gives them. The route stage's own report, timed on
global-route estimates with early and late derates, read 255.5 to 338.4 ps.

Cause
-----

The earliest sinks were the history macros of lane 0, with lane 1's banks 0 and
3 next. The registers alone spread 20 ps.

::

  SS  clk_core  registers  7961  262.3  273.2  282.3
  SS  clk_core  macros       12  227.8  259.0  274.6
  SS  clk_core  all        7973  227.8  273.2  282.3  54.4
      clk_core earliest 227.8 at u_hist_l0.u_bank3.u_mem/clk

A macro's clock pin lies at the closed end of its pin channel, which has no
rows, so its leaf buffer stands at the channel mouth or in the nearest row
along the south edge and drives 45 to 90 um of wire into a 25 fF pin. The
placement estimate priced that wire on M2 and M3. For u_hist_l0.u_bank0 it
gave 3.1 kohm and 88 ps of wire delay, where the router took M6 and M7 and
extraction gave 36 ps. The tree builder balanced the macros on the estimate,
four levels deep against seven for the gated registers, so they arrived 30 to
45 ps early once routed.

Fix
---

Estimates now follow the extraction rules (a router hook in ``tools/``). The
macro latencies estimated after the tree then came within about 3 ps of those
extracted after routing. After the tree is built, the clock tree script holds
each macro pin against the mean of its clock's registers and adds a stage
beside the leaf buffer of a macro that is more than ``cts(macro_tolerance)``
early, sized from the tree's buffers to come nearest the mean. In this run the
accumulator macros u_norm.u_acc_b0_p0 and u_norm.u_acc_b0_p1, 14 and 12 ps
early, each got a BUFx8. The route stage now times the extracted parasitics
(``route.spef``) instead of its global-route estimates.

Results
-------

==============================  ===============  ===============
Figure (SS late, FF hold)       Before           After
==============================  ===============  ===============
clk_core latency (ps)           227.8 to 282.3   281.6 to 307.3
clk_core skew (ps)              54.4             25.7
clk_core registers only (ps)    20.0             25.7
clk_noc latency (ps)            114.4 to 122.4   111.9 to 119.9
Setup WNS clk_core (ps)         86.4             38.9
Setup WNS clk_noc (ps)          237.2            174.5
Hold WNS clk_core (ps)          8.9              8.9
Router DRC markers              0                0
Instances without fill          36,503           34,884
Cell area (um²)                 5,469.0          5,300.5
Sign-off setup slack (ps)       100.2            53.0
Sign-off hold slack (ps)        8.8              9.1
Sign-off clock skew (ps)        17.2             23.7
==============================  ===============  ===============

Setup slack fell because every stage's repair now sees estimates that agree
with extraction and stops nearer its margin, which also took 1,600 cells out.
The registers' own spread rose from 20 to 26 ps with the new tree, which
leaves 4 ps to the target. Sign-off's clock skew counts register pins only.

Not checked
-----------

Sign-off was run for parasitics, slack, clocks and electrical only. The macro
clock pins see 116 ps of slew at SS and 93 ps at TT, which sign-off's 60 ps
limit at TT does not cover, since it holds register pins alone (33.8 ps). The
ECO stage had nothing to repair. Its repair path ran once on a copy with a hold
margin of 15 ps, added 2,669 hold buffers and routed them with no violation.
