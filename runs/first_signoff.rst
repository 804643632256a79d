Full sign-off
=============

Two full runs of the sign-off command were made on routed layouts.

First run
---------

The first run, on the layout of run 3, passed every check but record, which
failed because runs/signoff.csv did not exist yet. Setup slack was 100.2 ps
and hold slack 8.8 ps. The crossing check had first failed in a partial run
with 1,038 unlisted crossings: the report FIFO's Gray pointers and words and
both reset pins. They were listed with their schemes (synchronizer, reset and
qualified), after which the check passed. The structure check had failed on
tone_data[73], the upper symbol-group bit of the tag, which the block does not
read; it was listed with that reason.

Recorded run
------------

The second run, on the layout after the macro clock balance (run 5), was made
by ``make signoff SIGNOFF_ARGS=--record``. It rebuilt nothing, since every
stage was current, and ended with SIGNOFF PASS.

::

  PASS  bench        16 of 16 items passed, 48 s
  PASS  coverage     3 of 3 items passed, 76 s
  PASS  slack        36 of 36 items passed, 116 s
  PASS  clocks       16 of 16 items passed, 282 s
  PASS  mutants      2 of 2 items passed, 416 s
  PASS  ir           2 of 2 items passed, 440 s
  PASS  drc          3 of 3 items passed, 398 s
  PASS  lvs          7 of 7 items passed, 162 s
  SIGNOFF PASS garret_npd: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

=============================  =============
Figure                         Value
=============================  =============
Setup slack (worst)            52.98 ps
Hold slack (worst, FF)         9.12 ps
Clock skew (registers)         23.7 ps
Clock latency at SS            279 ps
Port skew                      12.7 ps
Power (func, SS workload)      51.1 mW
IR drop                        0.87% (5.5 mV)
Utilisation (sign-off's)       55.0%
Lines and branches covered     100% and 100%
Mutants caught                 90% (27 of 30), control 95% (19 of 20)
Router violations, DRC         0 and 0
=============================  =============

The command's own notes say what it estimated or left out. Paths through
the macros rest on their typical-only timing views, so those slacks are
estimates. Power and IR drop take the macros' power from the specification's
figures. DRC ran on 72 of the die's 360 windows. LVS traced the GDS's metal to
the cells' pins without extracting devices, as the kit has no LVS deck.

The project's own checks in the same ``make signoff`` run also passed: the
twelve bench runs in the four-state simulator, the four-state reset check,
nine random-start runs, the scan shift through all 16 chains of the routed
netlist, the Vt report on the final DEF (RVT 88.7%, no SLVT), the floorplan
check on the final DEF and the clock tree report (skew 25.7 ps and insertion
307 ps at SS).

Open after this run: the macro clock pins see 116 ps of slew at SS and 93 ps
at TT, which no limit covers, and the mutant survivors listed in the README.

Rebuild from a clean clone
--------------------------

``make signoff`` was then run in a fresh clone of commit 11a22ce with an
empty build folder and an empty HOME. It rebuilt the technology set-up,
synthesis, layout and hand-off views in about two minutes and ended with
SIGNOFF PASS, 29 checks, record included: every main figure came within 2%
of runs/signoff.csv. All ten steps passed in 10 min 38 s.
