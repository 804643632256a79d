Releases
========

A release is named by the commit on main that holds its records. Its layout
is rebuilt from that commit by ``make signoff``.

=======  ==========  ===========  ==========  =============================================
Version  Commit      Layout of    Runs        What changed
=======  ==========  ===========  ==========  =============================================
1.0      b4ab13e     6f8bcfa      9, 10       first release: signed-off layout, hand-off
1.1      948b2d4     2ec7eb5      12, 13      spare cells as a base-layer change on 1.0,
                                              standalone hand-off SDCs, every bench case in
                                              the design's twelve runs
1.2      8420b69     0546670      15, 16      THRESH writable in every carrier state, as a
                                              metal-only change on 1.1 with three spares
1.3      7f3b22e     d8a28a3      19, 20      speed grade garret_npd_1ghz: release 1.2's
                                              function at 1 GHz, laid out anew on the same
                                              outline, pins and abstract
1.4      437aee8     c57a9c6      23, 24      garret_npd_low_power: release 1.2 with every
                                              macro clock gated, 28.6 mW against 51.5 mW,
                                              laid out anew on the same outline, pins and
                                              abstract
1.5      397aafd     48634ee      31, 32      garret_npd_compact: release 1.4's level on a
                                              1.6:1 outline at 60% starting utilization,
                                              29,196 um² against 33,549 um²
1.6      1679b97     334d231      49, 50      garret_npd_hist256: release 1.5's level with
                                              its history in four 256x256 macros shared by
                                              both lanes, 26.2 mW and 1.18 mW of leakage by
                                              the kit's model, a drop-in for 1.5's abstract
1.7      e523cf4     f19b082      54, 55      garret_npd_hist256_1ghz: release 1.6's level
                                              at 1 GHz, 28.8 mW with its macro clocks gated,
                                              a drop-in for 1.6's abstract; make signoff
                                              with the sign-offs side by side
=======  ==========  ===========  ==========  =============================================

Release 1.0
-----------

Release 1.0 of Garret-NPD is commit b4ab13e, whose layout, constraints and
scripts are those of commit 6f8bcfa, signed off in run 9. The release rests on
two runs of the sign-off command.

Release bars
~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was run once more in a clean clone of commit b4ab13e, with an empty build folder and an empty HOME, as run 10. It rebuilt
the technology set-up, synthesis, the layout and the hand-off views, and its
final DEF equals run 9's byte for byte. All 12 steps passed in 11 min 23 s::

  PASS  layout                      64.2 s
  PASS  handoff                    134.2 s
  PASS  signoff                    409.9 s
  PASS  bench-simulator             22.9 s
  PASS  random-starts               22.0 s
  PASS  scan-shift                   2.6 s
  PASS  clock-tree                   5.3 s
  PASS  clock-slew                   7.7 s
  PASS  clock-slew-selftest          5.8 s
  12 passed, 0 failed

  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check found every main figure of run 9 again (setup slack
+60.4 ps, hold +8.9 ps, power 51.5 mW, cell area 5,315.3 um²). The clone lies
outside the project's folder, so the lock check had nothing to compare there.

Release 1.1
-----------

Release 1.1 of Garret-NPD is commit 948b2d4. It adds 528 spare cells to the release 1.0 layout as a base-layer
change, signed off under its own configuration (signoff/garret_npd_spares.toml)
beside release 1.0's, whose layout make still rebuilds byte for byte. It also
writes the hand-off SDCs as plain SDC, plays every bench case in the design's
own twelve runs, and elaborates the unit lint with the synthesis tool. Its
layout and scripts are those of commit 2ec7eb5, signed off in run 12, and its
hand-off views are built from the layout with spares.

Recorded sign-off
~~~~~~~~~~~~~~~~~

Run 12 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
2ec7eb5 beside the project's locked limits, with an empty build folder and an
empty HOME. All 18 steps passed in 29 min 21 s::

  PASS  layout                      79.6 s
  PASS  signoff                    598.4 s
  PASS  spares                      26.3 s
  PASS  handoff                    239.6 s
  PASS  handoff-sdc-selftest        65.4 s
  PASS  signoff-spares             575.8 s
  PASS  equiv                       12.8 s
  PASS  scan-shift                   6.9 s
  PASS  spare-check                  6.8 s
  PASS  spare-check-selftest        13.3 s
  PASS  clock-slew                  14.2 s
  18 passed, 0 failed

  SIGNOFF PASS garret_npd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release 1.0 DEF of run 12 equals run 9's byte for byte, and its DEF with
spares equals run 11's. runs/signoff.csv holds run 12's figures of both
configurations.

Release bars
~~~~~~~~~~~~

``signoff run signoff/garret_npd.toml --release`` and ``signoff run
signoff/garret_npd_spares.toml --release`` ran in the clone of run 12 on its
layouts, with the runs/signoff.csv that run 12 recorded. Nothing was open::

  PASS  lock         2 of 2 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         1 of 1 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  frozen       15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release the design's own twelve runs catch 28 of 30 mutants and 19 of
20 in control logic, and cover every line and branch.

Rebuild of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was run once more in a clean clone of commit 948b2d4 beside
the project's locked limits, with an empty build folder and an empty HOME, as
run 13. Both DEFs equal run 12's byte for byte, and all 18 steps passed in
28 min 28 s::

  PASS  signoff                    565.8 s
  PASS  signoff-spares             567.2 s
  18 passed, 0 failed

  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found every main figure of run 12 again in both
configurations.

Release 1.2
-----------

Release 1.2 of Garret-NPD is commit 8420b69. It accepts a THRESH write in
every carrier state, made in the metal layers of the release 1.1 layout with
three of its spare cells, and signed off under its own configuration
(signoff/garret_npd_threshold.toml) beside those of releases 1.0 and 1.1,
whose layouts make still rebuilds byte for byte. Its RTL, model and bench
are patches of the frozen sources in eco/threshold_write/. It also measures
the hand-off reference pins at SS, TT and FF, compares the GDS of 1.1 and
1.2 layer by layer, and makes the reference model refuse a first beat whose
outcome depends on the seeding time. Its layout and scripts are those of
commit 0546670, signed off in run 15.

Recorded run
~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 0546670
beside the project's locked limits, with an empty build folder and an empty
HOME, as run 15. All 29 steps passed in 47 min 58 s::

  PASS  signoff                    613.4 s
  PASS  signoff-spares             613.1 s
  PASS  eco-layout                  18.7 s
  PASS  signoff-threshold          630.3 s
  PASS  handoff                    378.6 s
  PASS  gds-layers                  46.3 s
  PASS  equiv-eco                   13.3 s
  PASS  equiv-eco-unpatched         73.9 s
  PASS  scan-shift-eco               6.2 s
  PASS  spare-check-eco              7.0 s
  29 passed, 0 failed

  SIGNOFF PASS garret_npd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-threshold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release 1.0 and 1.1 DEFs of run 15 equal run 12's byte for byte, and its
release 1.2 DEF equals run 14's. runs/signoff.csv holds run 15's figures of
all three configurations.

Release bars
~~~~~~~~~~~~

``signoff run signoff/garret_npd_threshold.toml --release`` ran in the clone
of run 15 on its layout, with the runs/signoff.csv that run 15 recorded.
Nothing was open::

  PASS  lock         1 of 1 items passed
  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  frozen       10 of 10 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        8 of 8 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd-threshold: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release the design's own twelve runs, on the patched RTL, catch 28 of
30 mutants and 19 of 20 in control logic, and cover every line and branch.
The release bars of garret_npd and garret_npd-spares were run for release
1.1 and are not repeated, since their RTL, bench and layouts are unchanged.

Rebuild of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was run once more in a clean clone of commit 8420b69 beside
the project's locked limits, with an empty build folder and an empty HOME, as
run 16. All three DEFs equal run 15's byte for byte, and all 29 steps passed
in 49 min 38 s::

  PASS  signoff                    680.2 s
  PASS  signoff-spares             650.7 s
  PASS  signoff-threshold          671.0 s
  PASS  handoff                    362.7 s
  PASS  equiv-eco-unpatched         70.7 s
  29 passed, 0 failed

  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd-threshold: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found every main figure of run 15 again in all three
configurations.

Release 1.7
-----------

Release 1.7 of Garret-NPD is commit e523cf4. It adds
garret_npd_hist256_1ghz, release 1.6's level with clk_core at 1 GHz, as a
drop-in for release 1.6's abstract. It is synthesized at 1.0 ns from its own
copy of release 1.6's RTL, which it equals, and laid out anew in
build/garret_npd_hist256_1ghz on release 1.6's floorplan with BUFx8 leaf
buffers in its clock tree, every pin copied from release 1.6's final DEF and
spare cells designed in, and signed off under
signoff/garret_npd_hist256_1ghz.toml with the grade's own limits. ``make
signoff`` now builds every layout first, in the order in which the levels
take their pins, and then runs the sign-offs and the levels' checks side by
side. The layouts of releases 1.0 to 1.6 stay as they were, and make still
rebuilds them byte for byte. Its layout and scripts are those of commit
f19b082, signed off in run 54 (runs/hist256_1ghz.rst). The later commits
before the release add documents and the tools' README rows.

Recorded run
~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit f19b082
beside the project's locked limits, with an empty build folder and an empty
HOME, as run 54. All 142 steps passed in 117 min 33 s (wall clock 7,053 s):
the eleven layout steps one after the other in 747 s, then the eight
sign-offs three at a time at 5 cores each, the levels' checks, the benches
and the rules in groups beside them, and last the abstract comparisons.
Memory in use on the machine peaked at 29.4 GB. An excerpt::

  PASS  hist256-layout             123.9 s  serial
  PASS  hist256-1ghz-layout        150.3 s  serial
  PASS  signoff                   1733.5 s  release-1.0
  PASS  signoff-spares            1773.5 s  release-1.1
  PASS  signoff-threshold         1850.7 s  release-1.2
  PASS  signoff-grade             1690.8 s  grade
  PASS  signoff-low-power         1658.9 s  low-power
  PASS  signoff-compact           1524.6 s  compact
  PASS  signoff-hist256           1475.3 s  hist256
  PASS  signoff-hist256-1ghz      1447.9 s  hist256-1ghz
  PASS  hist256-1ghz-handoff       564.2 s  hist256-1ghz-checks
  PASS  hist256-1ghz-lockstep       64.0 s  rules
  wall clock 7053.0 s
  142 passed, 0 failed

  SIGNOFF PASS garret_npd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-threshold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_hist256: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_hist256_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The seven earlier DEFs of run 54 equal run 49's byte for byte (md5
b719ed55, 414348eb, 7b019e09, 58e82024, fa46527e, 5a5492ed and cb238c7c),
and the grade's DEF equals run 53's (682b6600). The record wrote the
grade's 15 figures to runs/signoff.csv. Its figures of the seven earlier
configurations equal run 49's, so their rows did not change. A CI trial of
f19b082 shared the machine, at the lowest priority, for its first 12
minutes.

Release bars
~~~~~~~~~~~~

``signoff run signoff/garret_npd_hist256_1ghz.toml --release`` ran in the
clone of run 54 on its layout, with the runs/signoff.csv that run 54
recorded. Nothing was open::

  PASS  lock         3 of 3 items passed
  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd_hist256_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Rebuild of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once more in a clean clone of the release commit
e523cf4 beside the project's locked limits, with an empty build folder and
an empty HOME, as run 55. All 142 steps passed in 90 min 7 s (wall clock
5,407 s), the layouts in 685 s, and memory in use on the machine peaked at
32.1 GB::

  PASS  hist256-1ghz-layout        128.3 s  serial
  PASS  signoff                   1435.3 s  release-1.0
  PASS  signoff-spares            1432.9 s  release-1.1
  PASS  signoff-threshold         1441.3 s  release-1.2
  PASS  signoff-grade             1234.0 s  grade
  PASS  signoff-low-power         1229.4 s  low-power
  PASS  signoff-compact           1137.3 s  compact
  PASS  signoff-hist256           1061.2 s  hist256
  PASS  signoff-hist256-1ghz      1023.1 s  hist256-1ghz
  wall clock 5407.2 s
  142 passed, 0 failed

  SIGNOFF PASS garret_npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd-threshold: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd_hist256: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd_hist256_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 17 of 17 items in each of the eight configurations
against run 54's figures, and all eight DEFs equal run 54's byte for byte
(b719ed55, 414348eb, 7b019e09, 58e82024, fa46527e, 5a5492ed, cb238c7c and
682b6600). The sign-offs took 17 to 24 minutes each at 5 cores, against 24
to 31 in run 54, which shared the machine with a CI trial for its first
minutes. ``.ci/run`` on clean clones of f19b082 and of the release commit
e523cf4 passed 40 of 40 steps in 12 min 12 s and 11 min 15 s, with an empty
HOME, beside runs 54 and 55.

Release 1.6
-----------

Release 1.6 of Garret-NPD is commit 1679b97. It adds garret_npd_hist256,
release 1.5's level with its history in four fakeram7_256x256 macros, each
holding both lanes' rows of one bank, as a drop-in for release 1.5's
abstract. It is synthesized from its own copy of release 1.5's RTL with one
more patch and laid out anew in build/garret_npd_hist256 on release 1.5's
outline, with every pin copied from release 1.5's final DEF and spare cells
designed in, and signed off under signoff/garret_npd_hist256.toml with the
level's own limits. The layouts of releases 1.0 to 1.5 stay as they were,
and make still rebuilds them byte for byte. Its layout and scripts are those
of commit 334d231, signed off in run 49 (runs/hist256.rst). The later commits
before the release add ``make check-hist256-read-rule-survivors`` and its
step in ``make signoff``, the tools' README rows and documents.

Recorded run
~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 334d231
beside the project's locked limits, with an empty build folder and an empty
HOME, as run 49. All 119 steps passed in 180 min 57 s::

  PASS  signoff                    715.8 s
  PASS  signoff-spares             658.3 s
  PASS  signoff-threshold          673.2 s
  PASS  signoff-grade              668.4 s
  PASS  signoff-low-power          690.8 s
  PASS  compact-layout             105.7 s
  PASS  signoff-compact            678.4 s
  PASS  hist256-lockstep            63.3 s
  PASS  hist256-lockstep-selftest   122.6 s
  PASS  hist256-gate-mutants       420.4 s
  PASS  hist256-read-rule           85.3 s
  PASS  hist256-layout             129.9 s
  PASS  signoff-hist256            614.4 s
  PASS  hist256-handoff            533.6 s
  PASS  hist256-lef                  0.3 s
  PASS  hist256-equiv               21.9 s
  PASS  hist256-clock-slew          33.8 s
  119 passed, 0 failed

  SIGNOFF PASS garret_npd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-threshold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_hist256: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release 1.0, 1.1 and 1.2 DEFs, the grade's, release 1.4's level's and
the compact derivative's DEFs of run 49 equal run 31's byte for byte (md5
b719ed55, 414348eb, 7b019e09, 58e82024, fa46527e and 5a5492ed), and the
level's DEF equals run 48's (cb238c7c). The record wrote the level's 15
figures to runs/signoff.csv. Its figures of the six earlier configurations
equal run 31's, so their rows did not change. The run replaces run 32's
unfinished rebuild as the complete clean-clone record of releases 1.0 to
1.5. A CI trial of 334d231 shared the machine for its first 14 minutes.

Release bars
~~~~~~~~~~~~

``signoff run signoff/garret_npd_hist256.toml --release`` ran in the clone of
run 49 on its layout, with the runs/signoff.csv that run 49 recorded.
Nothing was open::

  PASS  lock         3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  slack        36 of 36 items passed
  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd_hist256: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release the bench's twelve runs on the level's RTL copy catch 28 of 30
mutants and 18 of 20 in control logic, and cover every line and branch. The
goals include the die area (29,196.5 um² within 29,186 to 29,206) and both
power goals (26.230 mW against 26.5, 1.176 mW of leakage against 1.20), the
kit model's figures. The release bars of the six earlier configurations are
not repeated, since their RTL, bench and layouts are unchanged.

Rebuild of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was run once more in a clean clone of the release commit
1679b97 beside the project's locked limits, with an empty build folder and
an empty HOME, as run 50. When these records were written, its first 8 of
119 steps had passed in 39 minutes, and the speed grade's steps were
running::

  PASS  layout                      83.8 s
  PASS  signoff                    717.4 s
  PASS  spares                      27.5 s
  PASS  signoff-spares             586.2 s
  PASS  eco-source                  12.5 s
  PASS  eco-synthesis                5.4 s
  PASS  eco-layout                  16.2 s
  PASS  signoff-threshold          634.1 s

  SIGNOFF PASS garret_npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd-threshold: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 17 of 17 items in each of those three configurations
against run 49's figures, and their DEFs equal run 49's (b719ed55, 414348eb
and 7b019e09). The other 111 steps, among them the sign-off of the speed
grade, both power levels and the memory derivative, had not finished. A
second clean clone of 1679b97 ran only the layouts (``make GRADE=hist256
final-spares``, then ``make grade-final-spares final final-spares``, 13 min)
and gave all seven DEFs byte for byte equal to run 49's (b719ed55, 414348eb,
7b019e09, 58e82024, fa46527e, 5a5492ed and cb238c7c). ``.ci/run`` on clean
clones of 334d231, e81a7ed and 1679b97 passed 35 of 35 steps in 13 min 40 s,
13 min 46 s and 13 min 50 s, with an empty HOME, while sign-off runs shared
the machine.

Release 1.5
-----------

Release 1.5 of Garret-NPD is commit 397aafd. It adds
garret_npd_compact, release 1.4's level on a 1.6:1 outline at 60% starting
utilization, 13.0% smaller. It is synthesized from its own copy of release
1.4's level's RTL and laid out anew in build/garret_npd_compact with a
floorplan of its own, every pin set by edge and order from release 1.4's
level's DEF and spare cells designed in, and signed off under
signoff/garret_npd_compact.toml with the derivative's own limits. The layouts
of releases 1.0 to 1.4 stay as they were, and make still rebuilds them byte
for byte. Its layout and scripts are those of commit 48634ee, signed off in
run 31 (runs/compact.rst). The later commits before the release change
documents, the tools' README and a note line of the floorplan check, which
leaves fill cells out of the placed utilization.

Recorded run
~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 48634ee
beside the project's locked limits, with an empty build folder and an empty
HOME, as run 31. All 93 steps passed in 144 min 36 s::

  PASS  signoff                   1116.3 s
  PASS  signoff-spares             596.5 s
  PASS  signoff-threshold          603.6 s
  PASS  handoff                    529.8 s
  PASS  signoff-grade              593.0 s
  PASS  grade-handoff              562.7 s
  PASS  low-power-layout            99.5 s
  PASS  signoff-low-power          632.5 s
  PASS  low-power-handoff          462.3 s
  PASS  compact-layout             106.0 s
  PASS  signoff-compact            624.3 s
  PASS  compact-handoff            565.4 s
  PASS  compact-lef                  0.3 s
  PASS  compact-equiv               19.3 s
  93 passed, 0 failed

  SIGNOFF PASS garret_npd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-threshold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release 1.0, 1.1 and 1.2 DEFs, the grade's and release 1.4's level's DEFs
of run 31 equal run 23's byte for byte (md5 b719ed55, 414348eb, 7b019e09,
58e82024 and fa46527e), and the derivative's DEF equals run 30's (5a5492ed).
The record wrote the derivative's 15 figures to runs/signoff.csv. Its figures
of the five earlier configurations equal run 23's, so their rows did not
change. The first sign-off step took 1116 s against about 600 s in run 23,
since a CI trial and a sign-off run shared the machine with it then.

Release bars
~~~~~~~~~~~~

``signoff run signoff/garret_npd_compact.toml --release`` ran in the clone of
run 31 on its layout, with the runs/signoff.csv that run 31 recorded.
Nothing was open::

  PASS  lock         3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  frozen       2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release the bench's twelve runs on the derivative's RTL copy catch 28
of 30 mutants and 18 of 20 in control logic, and cover every line and branch.
The goals include the die area (29,196.5 um² within 29,186 to 29,206) and both
power goals (28.492 mW against 32.0, 1.675 mW of leakage against 1.70). The
release bars of the five earlier configurations are not repeated, since their
RTL, bench and layouts are unchanged.

Rebuild of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was run once more in a clean clone of commit 397aafd beside
the project's locked limits, with an empty build folder and an empty HOME, as
run 32. All six DEFs equal run 31's byte for byte (b719ed55, 414348eb,
7b019e09, 58e82024, fa46527e and 5a5492ed), and a second clean clone, which
ran only ``make compact-final-spares grade-final-spares``, gave the same
four level DEFs. When these records were written, the first 76 of the 93
steps had passed in 135 minutes, and the derivative's sign-off step was
running::

  PASS  signoff                   1287.9 s
  PASS  signoff-spares             694.2 s
  PASS  signoff-threshold          737.8 s
  PASS  handoff                    576.2 s
  PASS  signoff-grade              596.6 s
  PASS  grade-handoff              541.5 s
  PASS  low-power-layout           107.3 s
  PASS  signoff-low-power          669.4 s
  PASS  low-power-handoff          578.2 s
  PASS  compact-layout             108.2 s

  SIGNOFF PASS garret_npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd-threshold: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 17 of 17 items in each of those five configurations
against run 31's figures. The derivative's sign-off and its own 16 checks did
not finish in run 32. They are those of run 31, which passed them on the same
DEF, and the release bars above passed on it with the record check. Every
step of run 32 ran slower than in run 31 (about 700 s against 600 s a
sign-off), with no other job on the machine after the first hour.
``.ci/run`` on clean clones of 48634ee and 397aafd passed 30 of 30 steps in
18 min 16 s and 21 min 11 s, with an empty HOME, while sign-off runs shared
the machine.

Release 1.4
-----------

Release 1.4 of Garret-NPD is commit 437aee8. It adds garret_npd_low_power, release 1.2's function
at 900 MHz with every macro clock gated by the macro's enable. It is
synthesized from its own copy of release 1.2's RTL with one patch and laid
out anew in build/garret_npd_low_power on release 1.2's outline, with every
pin copied from release 1.2's DEF and spare cells designed in, and signed off
under signoff/garret_npd_low_power.toml with the level's own limits. The
layouts of releases 1.0 to 1.3 stay as they were, and make still rebuilds
them byte for byte. Its layout and scripts are those of commit c57a9c6,
signed off in run 23 (runs/low_power.rst).

Recorded run
~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit c57a9c6
beside the project's locked limits, with an empty build folder and an empty
HOME, as run 23. All 71 steps passed in 102 min 41 s::

  PASS  signoff                    617.0 s
  PASS  signoff-spares             537.0 s
  PASS  signoff-threshold          560.0 s
  PASS  handoff                    472.5 s
  PASS  signoff-grade              626.1 s
  PASS  grade-handoff              467.0 s
  PASS  low-power-gate-mutants     453.2 s
  PASS  low-power-read-rule         96.8 s
  PASS  low-power-layout            82.6 s
  PASS  signoff-low-power          599.7 s
  PASS  low-power-handoff          489.2 s
  PASS  low-power-lef                0.5 s
  PASS  low-power-equiv             21.0 s
  71 passed, 0 failed

  SIGNOFF PASS garret_npd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-threshold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release 1.0, 1.1 and 1.2 DEFs and the grade's DEF of run 23 equal run
19's byte for byte (md5 b719ed55, 414348eb, 7b019e09 and 58e82024), and its
level DEF equals run 22's (fa46527e). The record wrote the level's 15
figures to runs/signoff.csv. Its figures of the four earlier configurations
equal run 19's, so their rows did not change. The hand-off steps take about
three minutes longer than in run 19, since the hand-off SDCs now read every
register's arrival at SS, TT and FF to hold the reference pins.

Release bars
~~~~~~~~~~~~

``signoff run signoff/garret_npd_low_power.toml --release`` ran in the clone
of run 23 on its layout, with the runs/signoff.csv that run 23 recorded.
Nothing was open::

  PASS  lock         3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  frozen       4 of 4 items passed
  PASS  coverage     3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release the bench's twelve runs on the level's RTL copy catch 28 of 30
mutants and 18 of 20 in control logic, and cover every line and branch. The
goals include both power goals (28.602 mW against 32.0, 1.672 mW of leakage
against 1.70). The release bars of the four earlier configurations are not
repeated, since their RTL, bench and layouts are unchanged.

Rebuild of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was run once more in a clean clone of commit 437aee8 beside
the project's locked limits, with an empty build folder and an empty HOME, as
run 24. All five DEFs equal run 23's byte for byte, and all 71 steps passed
in 109 min 34 s::

  PASS  signoff                    617.9 s
  PASS  signoff-spares             504.9 s
  PASS  signoff-threshold          558.0 s
  PASS  handoff                    569.6 s
  PASS  signoff-grade              634.5 s
  PASS  grade-handoff              593.4 s
  PASS  low-power-gate-mutants     547.2 s
  PASS  low-power-read-rule        109.2 s
  PASS  low-power-layout           107.0 s
  PASS  signoff-low-power          621.4 s
  PASS  low-power-handoff          450.1 s
  PASS  low-power-lef                0.2 s
  PASS  low-power-equiv             14.7 s
  71 passed, 0 failed

  SIGNOFF PASS garret_npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd-threshold: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS garret_npd_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 17 of 17 items in each configuration against run 23's
figures. ``.ci/run`` on clean clones of c57a9c6 and 437aee8 passed 26 of 26
steps in 9 min 55 s and 9 min 12 s, with an empty HOME.

Release 1.3
-----------

Release 1.3 of Garret-NPD is commit 7f3b22e. It adds the speed grade garret_npd_1ghz, which runs
release 1.2's function with clk_core at 1 GHz. It is synthesized from its own
copy of release 1.2's RTL and laid out anew in build/garret_npd_1ghz on
release 1.2's outline, with every pin copied from release 1.2's DEF and spare
cells designed in, and signed off under signoff/garret_npd_1ghz.toml with the
grade's own limits. The layouts of releases 1.0, 1.1 and 1.2 stay as they
were, and make still rebuilds them byte for byte. Its layout and scripts are
those of commit d8a28a3, signed off in run 19 (runs/speed_grade.rst).

Recorded run
~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit d8a28a3
beside the project's locked limits, with an empty build folder and an empty
HOME, as run 19. All 47 steps passed in 54 min 35 s::

  PASS  signoff                    547.8 s
  PASS  signoff-spares             519.9 s
  PASS  signoff-threshold          496.1 s
  PASS  handoff                    285.9 s
  PASS  equiv-eco-unpatched         58.0 s
  PASS  grade-layout                80.7 s
  PASS  signoff-grade              472.4 s
  PASS  grade-handoff              272.1 s
  PASS  grade-lef                    0.2 s
  PASS  grade-lef-selftest           0.9 s
  PASS  grade-bench-simulator       31.8 s
  PASS  grade-equiv                 13.7 s
  47 passed, 0 failed

  SIGNOFF PASS garret_npd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd-threshold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS garret_npd_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release 1.0, 1.1 and 1.2 DEFs of run 19 equal run 15's byte for byte,
and its grade DEF equals run 18's. The record wrote the grade's 15 figures to
runs/signoff.csv. Its figures of the three released configurations equal run
15's, so their rows did not change.

Release bars
~~~~~~~~~~~~

``signoff run signoff/garret_npd_1ghz.toml --release`` ran in the clone of
run 19 on its layout, with the runs/signoff.csv that run 19 recorded.
Nothing was open::

  PASS  lock         3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       4 of 4 items passed
  PASS  slack        36 of 36 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release the bench's twelve runs at 1.0 ns, on the grade's RTL copy,
catch 28 of 30 mutants and 19 of 20 in control logic, and cover every line
and branch. The release bars of the three released configurations are not
repeated, since their RTL, bench and layouts are unchanged.

Rebuild of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was run once more in a clean clone of commit 7f3b22e beside
the project's locked limits, with an empty build folder and an empty HOME, as
run 20. All four DEFs equal run 19's byte for byte, and all 47 steps passed
in 50 min 53 s::

  PASS  signoff                    546.9 s
  PASS  signoff-spares             452.9 s
  PASS  signoff-threshold          451.8 s
  PASS  grade-layout                76.7 s
  PASS  signoff-grade              430.2 s
  PASS  grade-handoff              258.1 s
  47 passed, 0 failed

  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd-threshold: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS garret_npd_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found every main figure of run 19 again in all four
configurations. A CI trial of commit 7f3b22e (``.ci/run`` in a clean clone
with an empty HOME) passed 22 of 22 steps in 8 min 9 s.

