Runs
====

Each row is one run of the flow that decided something. Setup WNS is at SS
and hold WNS at FF, in ps, clk_core first and clk_noc second. Area is
standard-cell area without fill and taps. Overflow is global-route gcell edges
over capacity.

===  =============================  ========  =============  =========  ===========  ========  =====  =========  =========================
Run  Name                           Stage     Setup WNS      TNS        Hold WNS     Overflow  DRC    Area um²   Record
===  =============================  ========  =============  =========  ===========  ========  =====  =========  =========================
1    first placement                place     -214 / n.m.    -337       n.m.         n.m.      n.r.   n.m.       trial_netlist
2    legalize before repair         place     +97.5/+239.1   0          +7.0/+16.1   22        n.r.   5,028.0    trial_netlist
3    first routed layout            route     +86.4/+237.2   0          +8.9/+10.3   19        0      5,469.0    clock_tree_balance
4    first full sign-off            sign-off  +100.2         0          +8.8         n.r.      0      5,469.0    first_signoff
5    macro clock balance            route     +38.9/+174.5   0          +8.9/+10.2   26        0      5,300.5    clock_tree_balance
6    full sign-off, recorded        sign-off  +53.0          0          +9.1         n.r.      0      5,300.5    first_signoff
7    macro clock pockets            route     +55.4/+231.9   0          +9.8/+10.3   48        0      5,371.5    closure
8    closure sign-off, recorded     sign-off  +73.4          0          +9.1         n.r.      0      5,371.5    closure
9    channel wire spacing rule      sign-off  +60.4          0          +8.9         60        0      5,315.3    closure
10   release rebuild of b4ab13e     sign-off  +60.4          0          +8.9         60        0      5,315.3    release
11   spare cells on release 1.0     sign-off  +60.4          0          +8.9         n.m.      0      5,374.5    spares
12   release 1.1, recorded          sign-off  +60.4          0          +8.9         n.m.      0      5,374.5    spares
13   release rebuild of 948b2d4     sign-off  +60.4          0          +8.9         n.m.      0      5,374.5    release
14   threshold change on 1.1        sign-off  +60.4          0          +8.9         n.m.      0      5,374.5    eco_threshold
15   release 1.2, recorded          sign-off  +60.4          0          +8.9         n.m.      0      5,374.5    eco_threshold
16   release rebuild of 8420b69     sign-off  +60.4          0          +8.9         n.m.      0      5,374.5    release
17   speed grade placement trial    place     +59.7/+287.4   0          +4.1/+15.6   54        n.r.   5,041.7    speed_grade
18   speed grade sign-off           sign-off  +60.3          0          +9.9         49        0      5,422.2    speed_grade
19   release 1.3, recorded          sign-off  +60.3          0          +9.9         49        0      5,422.2    speed_grade
20   release rebuild of 7f3b22e     sign-off  +60.3          0          +9.9         49        0      5,422.2    release
21   low-power placement trial      place     +80.0/+305.9   0          +1.7/+17.3   43        n.r.   5,019.9    low_power
22   low-power sign-off             sign-off  +92.4          0          +9.8         56        0      5,367.4    low_power
23   release 1.4, recorded          sign-off  +92.4          0          +9.8         56        0      5,367.4    low_power
24   release rebuild of 437aee8     sign-off  +92.4          0          +9.8         56        0      5,367.4    release
25   compact floorplan 1            place     +67.5/+312.4   0          +3.0/+16.5   1,227     n.r.   5,060.9    compact
26   compact floorplan 2            place     +75.3/+269.6   0          +1.5/+17.3   12        n.r.   5,030.4    compact
27   compact floorplan 3            place     +87.9/+317.4   0          +3.5/+17.0   4         n.r.   5,040.1    compact
28   compact, ICGx5 gates           sign-off  +78.8          0          +9.8         8         0      5,383.0    compact
29   compact, trunk buffer sized    route     +69.2/+238.7   0          +10.7/+12.5  8         0      5,383.2    compact
30   compact, root repeater         sign-off  +78.8          0          +9.8         8         0      5,383.3    compact
31   release 1.5, recorded          sign-off  +78.8          0          +9.8         8         0      5,383.3    compact
32   release rebuild of 397aafd     sign-off  n.r.           n.r.       n.r.         8         0      5,383.3    release
33   lone_flush band, group west    place     +64.8/+319.6   0          +6.5/+17.3   379       n.r.   5,114.3    hist256
34   pairs band                     place     +68.2/+342.1   0          +8.3/+17.0   1,302     n.r.   5,083.1    hist256
35   lone band, group at 118 um     place     +48.4/+266.0   0          +4.6/+15.7   241       n.r.   5,068.1    hist256
36   lone band, group at 95 um      place     +74.0/+300.3   0          +3.5/+16.8   225       n.r.   5,052.2    hist256
37   lone band, group at 124 um     place     +69.8/+296.4   0          +0.7/+17.2   161       n.r.   5,081.8    hist256
38   column rows cut, group 118 um  place     +92.3/+288.2   0          +3.9/+15.6   1,135     n.r.   5,090.4    hist256
39   column rows cut, group 95 um   place     +63.9/+298.0   0          +5.0/+15.8   2,027     n.r.   5,091.8    hist256
40   rows under keep-out cut        place     +47.0/+310.6   0          +5.6/+15.5   1,328     n.r.   5,077.6    hist256
41   pairs band, group 118 um       place     -148.2/+386.9  -1,057.6   +10.5/+15.9  860       n.r.   5,013.1    hist256
42   accumulator pairs apart        place     +61.8/+293.2   0          +1.7/+16.6   3,679     n.r.   5,149.7    hist256
43   pairs apart, rows cut          place     +81.2/+310.3   0          +9.6/+15.5   5,001     n.r.   5,139.0    hist256
44   run 37, 7.5 um channels        place     +60.0/+313.8   0          +1.1/+15.7   222       n.r.   5,036.0    hist256
45   run 37, 7.0 um channels        place     +114.2/+329.7  0          +8.3/+16.7   420       n.r.   5,114.8    hist256
46   run 37, rows cut twice         place     -269.9/+326.2  -12,408.2  +1.3/+13.2   891       n.r.   5,130.9    hist256
47   run 37, macros derated 10%     place     +68.1/+290.6   0          +1.5/+16.7   120       n.r.   5,042.1    hist256
48   memory derivative sign-off     sign-off  +103.8         0          +6.1         130       0      5,449.7    hist256
49   release 1.6, recorded          sign-off  +103.8         0          +6.1         130       0      5,449.7    hist256
50   release rebuild of 1679b97     sign-off  n.r.           n.r.       n.r.         130       0      5,449.7    release
51   grade placement trial          place     +63.9/+305.9   0          +2.2/+15.7   133       n.r.   5,068.8    hist256_1ghz
52   grade, BUFx4 leaves            route     +41.2/+184.3   0          +10.0/+10.8  131       0      5,468.3    hist256_1ghz
53   grade, BUFx8 leaves            sign-off  +30.1          0          +8.4         91        0      5,360.0    hist256_1ghz
54   release 1.7, recorded          sign-off  +30.1          0          +8.4         91        0      5,360.0    hist256_1ghz
55   release rebuild of e523cf4     sign-off  +30.1          0          +8.4         91        0      5,360.0    release
===  =============================  ========  =============  =========  ===========  ========  =====  =========  =========================

n.m. is not measured in that run and n.r. is not reached. Run 32 rebuilt the
six layouts and signed off the five earlier ones; the derivative's sign-off
step had not finished when it was recorded. Sign-off rows give
the command's worst slack over both modes and all corners. Runs 4, 6, 8, 9 and
10 report clk_core and clk_noc together. Run 7 is the layout that run 8 signed
off, rebuilt there from a clean clone. Run 9 rebuilt and signed off the
layout with the channel wires' new rule from a clean clone, and its flow
report gave +38.7 / +238.9 ps of setup and +9.8 / +12.0 ps of hold. Overflow
is that of global routing, which detailed routing cleared. The figures of
run 9 are in runs/signoff.csv.

Runs 11 and 12 are the spare-cell stage on the release 1.0 layout and the
sign-off of both layouts, run 11 in the working checkout and run 12 by ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 2ec7eb5. Their rows
give the layout with spares. Its incremental global route reports no
overflow of its own (n.m.), and the release 1.0 layout that both runs rebuilt
is run 9's byte for byte. Run 12's DEF with spares equals run 11's byte for
byte. runs/signoff.csv holds run 12's figures of both configurations
(garret_npd and garret_npd-spares). Run 13 rebuilt the release 1.1 commit in
a clean clone, and both of its DEFs equal run 12's.

Runs 14 and 15 are the metal-only threshold change of release 1.2 on the
release 1.1 database and its sign-off, run 14 in the working checkout and
run 15 by ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
0546670, which signed off all three layouts. Their rows give the layout of
release 1.2. The change routes only 25 nets incrementally, so it has no
overflow of its own (n.m.). Run 15 rebuilt the release 1.0 and 1.1 DEFs
byte for byte equal to run 12's, and its release 1.2 DEF equals run 14's.
runs/signoff.csv holds run 15's figures of all three configurations. Run 16
rebuilt the release 1.2 commit in a clean clone, and all three of its DEFs
equal run 15's.

Runs 17 to 19 are the speed grade garret_npd_1ghz at 1.0 ns, laid out anew
in build/garret_npd_1ghz: run 17 its placement trial and run 18 its layout
and sign-off in the working checkout, and run 19 ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit d8a28a3, which signed off
all four configurations. Their rows give the grade, and the overflow of runs
18 and 19 is that of the grade's global routing after the clock tree. The
flow's own report of run 18 gave +48.8 / +235.2 ps of setup and +10.3 /
+11.2 ps of hold. Run 19 rebuilt the release 1.0, 1.1 and 1.2 DEFs byte for
byte equal to run 15's, and its grade DEF equals run 18's. runs/signoff.csv
holds run 19's figures of all four configurations. Run 20 rebuilt the
release 1.3 commit in a clean clone, and all four of its DEFs equal run 19's.

Runs 21 and 22 are garret_npd_low_power, release 1.2 at 1.111 ns with every
macro clock gated, laid out anew in build/garret_npd_low_power: run 21 its
placement trial and run 22 its layout and sign-off in the working checkout,
whose only failed check was the record that a recorded run writes. The
overflow of run 22 is that of global routing after the clock tree. The flow's
own report of run 22 gave +81.8 / +198.2 ps of setup and +10.0 / +11.7 ps of
hold, and sign-off's workload power was 28.60 mW. Run 23 was ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit c57a9c6, which signed off
all five configurations. It rebuilt the release 1.0, 1.1 and 1.2 DEFs and the
grade's byte for byte equal to run 19's, and its level DEF equals run 22's.
runs/signoff.csv holds run 23's figures of all five configurations. Run 24
rebuilt the release 1.4 commit in a clean clone, and all five of its DEFs
equal run 23's.

Runs 33 to 50 are garret_npd_hist256, release 1.5's level with its history
in four 256x256 macros, laid out anew in build/garret_npd_hist256. Runs 33 to
47 placed floorplans and globally routed them before any clock tree, run 48
is its layout and sign-off in the working checkout, whose only failed check
was the record that a recorded run writes, and its overflow is that of
global routing after the clock tree, which detailed routing cleared. The
flow's own report of run 48 gave +87.8 / +221.7 ps of setup and +9.9 / +14.4
ps of hold, and sign-off's workload power was 26.23 mW. Run 49 was ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 334d231, which
signed off all seven configurations in 119 steps. It rebuilt the six earlier
DEFs byte for byte equal to run 31's, and its level DEF equals run 48's
(cb238c7c). runs/signoff.csv holds run 49's figures of all seven
configurations. Run 50 rebuilt the release 1.6 commit 1679b97 in a clean
clone and had passed 8 of its 119 steps, the first three sign-offs with the
record check, when it was recorded; a layout-only clean clone of the same
commit gave all seven DEFs byte for byte (runs/release.rst).

Runs 51 to 53 are garret_npd_hist256_1ghz, release 1.6's level at 1.0 ns,
laid out anew in build/garret_npd_hist256_1ghz. Run 51 placed release 1.6's
floorplan and routed it globally before any clock tree. Run 52 is the first
full layout, whose clock tree of nine levels failed the project's insertion
and clock-path slew checks (its row gives the flow's report after the
engineering-change stage; sign-off passed every check but the record). Run
53 is the layout with BUFx8 leaf buffers and its sign-off in the working
checkout, whose only failed check was the record, and its overflow is that
of global routing after the clock tree, which detailed routing cleared. The
flow's own report of run 53 gave +19.4 / +187.4 ps of setup and +10.1 /
+10.8 ps of hold, and sign-off's workload power was 28.79 mW.
Run 54 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit f19b082, which signed off all eight configurations in 142 steps,
the layouts first and the sign-offs side by side. It rebuilt the seven
earlier DEFs byte for byte equal to run 49's, and its grade DEF equals run
53's (682b6600). runs/signoff.csv holds run 54's figures of all eight
configurations. Run 55 rebuilt the release 1.7 commit e523cf4 in a clean
clone and passed all 142 steps, and all eight of its DEFs equal run 54's.

Other records: runs/hist256_1ghz.rst (garret_npd_hist256_1ghz, its
placement trial by path class against run 47, the clock tree and figures
against runs 49 and 19), runs/hist256.rst (garret_npd_hist256, its floorplans, the
placement trial by path class, the clock tree and figures against run 31),
runs/compact.rst (garret_npd_compact, its floorplans and figures against run
23), runs/low_power.rst (garret_npd_low_power, its power, placement
trial, clock tree and figures against run 15), runs/speed_grade.rst (the speed grade, its placement trial by
path class and its figures against run 15), runs/eco_threshold.rst (the threshold change, its edit table,
equivalence runs and figures against run 12), runs/spares.rst (the spare cells, their frozen check and the
figures against run 9), runs/release.rst (the releases), runs/mutants.rst
(the surviving mutants and the bench runs, from sign-off's function checks
alone) and runs/handoff_views.rst (the
hand-off views of run 8 against the flat block).
