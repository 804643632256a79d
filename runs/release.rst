Release 1.0
===========

Release 1.0 of Garret-NPD is the layout and scripts of commit 6f8bcfa, signed
off in run 9, with the documents and records of the commit tagged v1.0. The
release rests on two runs of the sign-off command.

Release bars
------------

``signoff run signoff/garret_npd.toml --release`` ran in the project's
checkout on the layout of run 9, rebuilt there by ``make final`` from commit
6f8bcfa (its DEF equal to run 9's byte for byte), with runs/signoff.csv of
run 9. Nothing was open, and every check passed::

  PASS  lock         2 of 2 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the design's own bench counts. Its twelve runs catch 27 of
30 mutants and 19 of 20 in control logic, since mutant 8 is caught by the
scan_reset run of the extra bench alone. Lines and branches stay at 100% by
the design's own bench. An earlier release run on run 8's layout, before the
channel wires got their spacing rule, also passed with 29 checks.

Rebuild of the release commit
-----------------------------

``make signoff`` was run once more in a clean clone of the release commit,
with an empty build folder and an empty HOME. Its result is in the record of
run 10 below.
