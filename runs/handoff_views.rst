Hand-off views and their timing against the flat block
======================================================

``make handoff`` writes the block's views from the routed DEF and GDS it is
given and then checks them twice. ``check-handoff`` holds each view to the
layout, and ``check-views`` times every Liberty view in a wrapper against the
routed netlist and its SPEF timed flat. Everything in the hand-off folder is
built by make, so the folder is rebuilt whenever the final layout changes.

The figures below come from the hand-off of run 9 (the closure sign-off, a
clean clone of commit 6f8bcfa, ``make signoff``), whose routed layout has the
macro clock pockets of the current clock tree script. The constraints were
those of that commit. Timing ran in OpenSTA 3.1.0 (``sta``), one corner and
mode in each session. An earlier hand-off of the run 6 layout, with the
scripts before the SPEF and keep-out changes below, gave figures within 3 ps
of these (worst insertion difference -6.85 ps at SS). Run 8's hand-off, with
the channel wires at the least width, gave a worst difference of 5.51 ps.

Views
-----

==================================  ============================================================
File                                Contents
==================================  ============================================================
garret_npd.gds                      the final GDS, copied
garret_npd.lef                      abstract, obstructed on M1 to M8, open over the keep-out
                                    on M1 to M5 (20 x 20 um at x 129.093, y 55.124) and
                                    closed there on M6 to M8 only over the block's shapes
garret_npd_MODE_CORNER.lib          timing view for func and shift at SS, TT and FF, six files
garret_npd.v                        routed netlist without taps, fillers and decaps
garret_npd.spef                     parasitics that the ECO stage extracted from its database
garret_npd_func.sdc, _shift.sdc     the mode constraints with the common file inlined
pin_order.txt                       pins along each edge
tech/setup.tcl                      SLVT-free technology set-up, its folder in ``tech_dir``
tech/dont_use.txt, usable.txt,      the set-up's cell lists, which ``setup.tcl`` reads from its
physical.txt                        own folder
tech/techsetup.py                   the script that builds the set-up from the kit, run from the
                                    hand-off folder with its cell lists compared
vt_report.txt                       Vt mix of the hand-off netlist and the routed DEF
==================================  ============================================================

Each timing view is written in a session with that corner's libraries alone,
from the mode SDC without ``set_driving_cell``. The hand-off ``setup.tcl``
takes the folder of the kit's files from ``tech_dir``, or from ``TECH_DIR`` in
the environment, and defaults to the folder it was built from. The check
sources it both ways and finds all 42 files. The flat sessions of the
comparison load their libraries through it as well. The Vt report gives RVT
86.93%, LVT 13.07% and no SLVT for both the netlist and the DEF (28,266 and
4,251 of 32,517 logic cells).

The first version extracted the SPEF from the DEF read back into a new
session. That extraction drops most via resistance (a clock net kept a median
46% of the resistance of the stage's own extraction), so the hand-off now
copies the ECO stage's SPEF after checking that the DEF is that stage's.

The abstract first closed M6 to M8 over the whole die, which left the chip no
way to reach its monitor from above. Over the keep-out it now closes those
layers only over the block's own shapes, taken from a detailed abstract grown
by one spacing: 103.3 of the 400 um² on M6, 207.9 on M7 and 64.0 on M8. The
check holds the obstructions on each of those layers to the whole die outside
the keep-out and to every wire of the DEF inside it (147 on M6 and 258 on M7),
and its self-test fails on a LEF that leaves the M6 wires bare.

Comparison
----------

The wrapper instantiates garret_npd as a cell of the view, with every port
wired to a top port of the same name, and reads the mode SDC unchanged. The
flat session reads the hand-off netlist, SPEF and the same SDC. For every port
the check compares these figures, on rising and falling data.

=======================  ============================================================
Figure                   Definition
=======================  ============================================================
input setup              latest arrival at the input, ahead of the SDC's driving
                         cell, that meets setup, from the clock edge at the source
input hold               earliest such arrival that meets hold
clock-to-output max/min  late and early arrival at the output under the SDC's load
clock insertion          late and early latency of each clock and edge, as the view's
                         clock tree arcs give it, against the mean over the registers
=======================  ============================================================

Arrival bounds are compared rather than slacks, because the SDC's port delays
count from a register near the mean clock arrival (``at_mean_arrival``), which
the wrapper does not have. A port timed on one side only fails, as does a
missing view or a session that does not finish.

Three things in the flat sessions needed care.

- OpenSTA passes no rising edge through an ICG whose SE is held high, which
  left the gated registers untimed in shift mode (1,945 of 7,973 clk_core
  register pins kept a rising edge). Every session holds the clock gates' test
  enables low instead, which opens each gate as in functional mode. The gates
  and their test pins are read from the set-up's Liberty.
- The resets are bounded by ``set_max_delay -ignore_clock_latency``. A
  Liberty check counts from the view's clock pin, so the view cannot carry a
  bound without latency. Both sides time those bounds again with the latency
  counted, and only clocked endpoints count, since a bound without ``-to``
  also ends at the bypass mux inputs that case analysis cuts off.
- tone_data[73] drives nothing. OpenSTA times such a port against zero, so it
  counts as untimed.

Tolerance
---------

The check allows 8 ps. By construction the wrapper differs from the flat
block in two ways. The SDC's driving cell on each clock port sees the view's
lumped pin capacitance (6.5 fF on clk_core, 13.0 fF on clk_noc) instead of the
extracted root net, and at SS that moved the clock's arrival at the pin by 1.4
to 1.7 ps on clk_core and 4.3 to 5.1 ps on clk_noc. The view also interpolates
tables of 6 to 8 points, and carries one insertion table for each clock and
edge as a function of the clock slew alone, which accounts for up to about
3 ps more. The two give 8 ps. A view from another corner is 49 to 81 ps off in
insertion alone, and a 10 ps error on one output already fails.

Results
-------

Worst difference, view minus flat, in ps.

=====  ======  ===========  ==========  ============  ============  ==========
Mode   Corner  Input setup  Input hold  Cl-to-out     Cl-to-out     Insertion
                                        max           min
=====  ======  ===========  ==========  ============  ============  ==========
func   SS      -3.21        +2.24       +2.69         +1.86         +5.59
func   TT      -2.95        -2.39       +2.66         +1.95         +4.88
func   FF      -2.19        +2.44       +2.75         +2.17         +4.59
shift  SS      -3.20        +2.24       +2.69         +1.86         +5.59
shift  TT      -2.95        -2.39       +2.66         +1.95         +4.88
shift  FF      -2.19        +2.44       +2.75         +2.17         +4.59
=====  ======  ===========  ==========  ============  ============  ==========

::

  func SS: 732 figures compared, 0 outside the tolerance, 0 timed on one side only
    input setup            worst   -3.21 ps at rpt_ready fall (flat 1153.99, 202 figures)
    clock insertion        worst   +5.59 ps at clk_noc early fall (flat 96.59, 8 figures)
  shift SS: 736 figures compared, 0 outside the tolerance, 0 timed on one side only
  compare_views: PASS, every figure within 8 ps of the flat timing

The worst insertion is now the early falling edge of clk_noc, whose driving
cell sees the view's lumped 13 fF instead of the extracted root net. The func
and shift figures agree because the two views differ only in the reset arcs,
which shift mode holds constant. The writer ignores the case analysis on
scan_en, so both views carry the scan and tone arcs. A func view put in place
of a shift view therefore times correctly under the shift constraints, and the
self-test uses views from the wrong corner instead.

``make check-views-selftest`` plants four bad inputs and each one fails.

===================  ==========================================  ========  ===========================================
Case                 Bad input                                   Failures  First
===================  ==========================================  ========  ===========================================
slow_as_fast         func SS view as func FF                     635       clk_core early fall insertion +91.67 ps
slow_as_typical      shift SS view as shift TT                   587       clk_core early fall insertion +58.88 ps
late_output          func SS view, rpt_valid arcs +10 ps         4         rpt_valid clock-to-output min +11.16 ps
missing_view         shift SS view removed                       1         no view
===================  ==========================================  ========  ===========================================

Findings for the chip
---------------------

The resets as the SDC reads them, with clock latency ignored, are where the
view and the flat block part. The view lets rst_core_n and rst_noc_n arrive
later than the block allows, by 73.8 to 75.4 ps at SS, 54.2 to 55.9 ps at TT
and 43.2 to 44.7 ps at FF in run 9, which is the capture clock's insertion. A
chip that bounds these pins without clock latency must take the view's clock
insertion off the bound, or time them with the latency counted, where the
view agrees within 2 ps.

The hand-off SDC cannot be read onto the view as it stands. In the wrapper,
``at_mean_arrival`` finds no register and gives ``-clock`` alone, so every
port budget loses the mean insertion. On the hand-off of the run 6 layout at
SS in func mode the wrapper then showed -185.4 ps of hold at tone_data[24] and
-92.5 ps of setup at scan_out[2], where the flat block has +32.0 and
+49.1 ps. The chip must count the budgets from the view's clock insertion.

Writing the func SS view from the SDC with ``set_driving_cell`` gave a file
identical to the hand-off one, so the installed writer did not count the
clock port's driving cell into the arcs in this run. The views are still
written without it.

Not checked
-----------

The views have not been read in a chip-level flow, and the LEF was checked
against the DEF only. The macros' timing is typical only with a 10% derate,
so figures through them are estimates on both sides alike. In run 9 ``make
handoff`` took 162 s with four threads.
