Surviving mutants and full-load runs
====================================

The full sign-off of run 6 left four of its 50 drawn mutants alive. Each was
looked at against the Garret-NPD interface specification. One now fails a new
bench run, two are shown by proofs to be invisible to every stimulus that the
specification allows, and one is left open. Two full-load runs were added at
the same time, since only one carrier had seen more than two repetitions per
period.

All figures below come from two runs of ``signoff run signoff/garret_npd.toml
--only bench,coverage,mutants -j 3``, one on the committed sources before the
change and one after it. Both runs drew the same 50 mutants as run 6.

Survivors
---------

======  ================================  =====================================================  ==========================
Mutant  Place                             Change                                                 Outcome
======  ================================  =====================================================  ==========================
8       rtl/npd_reset_sync.sv:25          u_rst_noc.u_pin_inv pin A stuck at 0                   caught by scan_reset
12      rtl/npd_sync.sv:14                u_fifo.u_sync_rd_gray.stage1_reg not reset             proved invisible, survives
17      rtl/npd_ingress.sv:348            need_l0 bit 2 stuck at 1 while seeding                 bound proved, survives
102     rtl/npd_cfar.sv:271               slot 1 of the hold slots shifts without slot 2 valid   proved invisible, survives
======  ================================  =====================================================  ==========================

Mutant 8 holds the clk_noc domain in reset whenever scan_mode is high. No run
had ever raised scan_mode. The new case scan_reset applies each clk_core reset
run in test mode (scan_mode high, scan_en low), where the reset pins reach
both domains directly (Garret-NPD integration notes, section Scan), and lowers scan_mode a few lines before the run ends, so that the
release still passes through the synchronizers. Test mode holds every clock
gate open, which leaves the clk_core logic undefined outside reset, so only
reset runs are applied in it. The case resets clk_core alone while the stalled
report path holds a report, and the interface specification (section Resets)
requires that report to stay on rpt_valid until it is transferred. The mutant
drops it, and the run fails with::

   BENCH FAIL: report withdrawn or changed before transfer at cycle 2156: expected 4020000000001f7d, got valid 0 data 4020000000001f7d

Mutant 12 lets the first stage of the read-pointer synchronizer follow rd_gray
during a write-side reset. Its second stage passes that value on only when the
next clk_core edge is out of reset. Every reset pin resets both sides of the
FIFO, and a pin held low for 18 clk_core and 12 clk_noc cycles puts both
sides in reset together, so rd_gray is zero at the last clk_core edge of every
reset. The proof fifo_reset shows this on the FIFO, the report port and the
four reset synchronizers with both clocks free, from a start of zeros, under
the reset rule of the interface specification. In test mode the two sides
leave reset on the same pin edge, and the proof then also needs the clocks'
ratio (at most two clk_core edges between clk_noc edges, and one clk_noc edge
between clk_core edges). Without that assumption it finds a trace in which
18 clk_core edges fit between two clk_noc edges.

Mutant 102 loads a stale word into hold slot 1 while that slot is empty. A
pushed or shifted word always replaces it before the slot becomes valid, and
slot 0 is read only while valid. The stale word reaches the cfar's wr_data
only while wr_valid is low, and the report FIFO takes wr_data only with
wr_valid. The proof cfar_slot_shift compares the unit with its mutant in
functional mode with every output equal in every cycle, wr_data only with
wr_valid. Compared in every cycle, wr_data differs, because the slot gates are
open during reset and in test mode. The sign-off's own proof, on the whole
block, did not finish within its time.

Mutant 17 makes lane 0's bank 2 write the current seed row again in every
seeding cycle, and a row is finished only in a cycle where bank 2 is free.
The rewritten word is the same seed word, so only the seeding time changes. At
the full tone rate a bank is busy at most every other cycle, so the mutant
adds at most one cycle per row. In the mixed run, carrier 5 is enabled 100
lines before its first flagged beat with tones on every line between. A probe
on carrier_ready, added to a scratch copy of the testbench, measured 48 cycles of seeding for the design and 49 for
the mutant. The interface specification allows up to 100 cycles and leaves
the exact time open, and the model refuses a flagged beat between 24 and 100
cycles after an enable. No legal stimulus therefore shows this mutant, but no
proof of the seeding bound was made, so it stays a survivor. The proof
seed_bound and the run lead, in the section on the design's bench below, were
added later; it still survives, for the reasons given there.

Neither proved mutant is listed under ``[[mutants.keep]]``. That list takes a
whole module out of the draw, here npd_sync or npd_cfar, whose other mutants
the bench catches.

Proofs
------

``python3 tb/proofs/mutant_proofs.py --out DIR`` writes each proof into DIR
and runs it with SymbiYosys and ABC's PDR. The script copies the RTL, applies
the mutation by text, and turns each npd_clock_gate into an enable on the
flops behind it, which is what the latched enable does in functional mode.
``--selftest`` plants a fault in the cfar's compare and loosens the reset rule
and the clock ratio, and each of those runs must fail. The script now also
holds the seeding bound of mutant 17 and its self-test runs (section Mutant 17
and the seeding bound, below).

============================  =========  ==========  ==========================================
Proof                         Mode       Time        Result
============================  =========  ==========  ==========================================
cfar_slot_shift               prove      7 s         PASS
fifo_reset                    prove      6 s         PASS
fifo_reset_test_mode          prove      under 1 s   PASS
fifo_reset_cover              cover      3 s         reached at step 47
fifo_reset_test_mode_cover    cover      28 s        reached at step 78
selftest, three bad inputs    prove      7 s         FAIL, FAIL, FAIL as required
============================  =========  ==========  ==========================================

The cover runs show that a reset can begin with rd_gray away from zero and end
under the same assumptions, so the assumptions leave the case open. A direct
comparison of the FIFO with its mutant, without the invariant, did not finish
in 25 minutes and was stopped.

Full-load runs
--------------

The case full enables all eight carriers with 128 repetitions and all 48
preambles configured, and drives every tone of every antenna at a corner of
the I/Q range. No tone is noise-only, so each floor stays at its seed (0 to
183), every ratio saturates at 65,535 and every sum reaches 4 x 512 x 65,535 =
134,215,680, the largest value derived in the Garret-NPD specification,
section Size. Carrier 6's threshold equals that value and carrier 5's is one
above it, so the compare is seen at both sides of equality.

The case mixed gives the carriers 1, 2, 4, 8, 16, 3, 6 and 12 repetitions.
Periods of up to five carriers end in one round, so their readouts queue
behind one another. It also holds the late enable of carrier 5 described
above.

==========  =======  =========  ==============  ==============
Case        Cycles   Reports    Verilator run   Simulator run
==========  =======  =========  ==============  ==============
full        395,695  336 + 0    8.1 s           12.5 s
mixed       50,331   54 + 0     1.0 s           2.1 s
scan_reset  6,861    78 + 0     0.2 s           0.4 s
==========  =======  =========  ==============  ==============

Times are from ``make sim-verilator`` and ``make sim``, where all fifteen runs
pass. The full run cannot be shorter, since one period of eight carriers at
128 repetitions is 393,216 beats. It took 6.6 s in the sign-off's mutant
build, and the mutant runs of all fifteen runs took about 14 s together.

design.json allows the bench twelve runs, and it has twelve, so full, mixed
and scan_reset form an extra bench of the same testbench in
signoff/garret_npd.toml. The sign-off counts an extra bench for coverage and
mutants only, and not at a release. Since commit 2faab11 they are played in
the design's own runs instead, and the extra bench is gone (section Every case
in the design's bench, below).

Before and after
----------------

================================  ================  ========================================
Figure                            Before            After
================================  ================  ========================================
Bench runs                        12                12, and 3 in the extra bench
Mutants, all                      27 of 30 (90%)    28 of 30 (93.3%), 27 by the bench alone
Mutants, control                  19 of 20 (95%)    19 of 20 (95%)
Lines covered                     100% (696)        100% (696)
Branches covered                  100% (240)        100% (240)
Mutant check time                 199 s             266 s
================================  ================  ========================================

Lines of the run after the change::

   PASS  bench        16 of 16 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 266 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 12 (all): rtl/npd_sync.sv:14: u_fifo.u_sync_rd_gray.rst stuck at 0 ...
           note: survivor 17 (all): rtl/npd_ingress.sv:348: bit 2 of the value after ...
           note: survivor 102 (control): rtl/npd_cfar.sv:271: u_cfar.hold_valid[2] stuck at 1 ...

Not checked
-----------

The sign-off's bench check runs only the twelve runs of design.json, so the
three new runs are checked by the mutant check (each must pass with no mutant)
and by the make targets. Gate-level simulation was not run, and by the
sign-off's description an extra bench counts only for coverage and mutants, so
the new runs have not been seen on a netlist. Mutant 17 has no proof. (All
three points were taken up later, in the section below.)

Every case in the design's bench
--------------------------------

At a release only the twelve runs of design.json count, and full, mixed and
scan_reset stood in an extra bench, so mutant 8 was caught only there and the
design's own bench caught 27 of 30 mutants. Now a run may name several cases,
``+test=NAME,NAME``, and plays them one after the other: each case from its
own stimulus, which begins with both resets asserted for 20 lines, and each
checked against its own expected reports, with the same checks as a case alone
(commit 2faab11). A later case starts after the earlier one has delivered
every report and has been quiet for 500 cycles, so no report is held at the
port when its reset comes. History and accumulator contents carry over, which
the interface specification allows (a clk_core reset keeps them, and a carrier
is seeded again when enabled), and the model refuses a case that uses a row
it has not seeded or a sum it has not started from zero, so each case's
expected reports stay its own.

The three cases follow the first case of a run on a related subject, so the
first part of every one of the twelve earlier runs is unchanged, and the
extra bench table is removed from signoff/garret_npd.toml. scan_reset now
enters test mode from a running block, after reset_core, where it used to
start from power-up; it still catches mutant 8. A new case, lead (commit
71a9aca), follows seed8; it is described under Mutant 17 and the seeding
bound, below.

======================  ===================  =======  ============  =========
Run (+test=)            Cases                Cycles   Verilator     Simulator
======================  ===================  =======  ============  =========
workload                workload             18,432   0.35 s        1.8 s
dr3,mixed               dr3, mixed           56,669   0.94 s        3.2 s
dr4                     dr4                  5,568    0.13 s        0.7 s
dr5,full                dr5, full            456,902  6.92 s        18.1 s
order                   order                9,511    0.20 s        0.7 s
seed8,lead              seed8, lead          53,568   0.92 s        3.7 s
status                  status               10,570   0.22 s        0.5 s
config                  config               8,659    0.19 s        0.8 s
reset_core,scan_reset   reset_core,          17,066   0.31 s        0.9 s
                        scan_reset
reset_noc               reset_noc            7,856    0.18 s        0.4 s
reset_both              reset_both           10,262   0.20 s        0.9 s
backpressure +seed=3    backpressure         15,062   0.28 s        1.0 s
All twelve                                            10.8 s        32.9 s
======================  ===================  =======  ============  =========

The Verilator column is each run's command line from the sign-off's bench
check (build/so_bench_1/bench/run.*.log.cmd) run again one after the other,
wall time with start-up included. The sign-off itself gives rtl_simulation_s
6.4 s for the twelve runs, and the Verilator reports of its runs add up to
7.2 s, against the 40 s of design.json. The Simulator column is ``make sim``
(tools/sim.mk, which now holds the same twelve runs), where all twelve pass.
No case was shortened. A failing run stops at its first mismatch; a wrong
expected word in the second case of a run, a missing one, an unknown case name
and an empty name in the list each made the run fail (scratch copies of the
case files under build/).

Figures and the run that made them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/garret_npd.toml --only design,bench,coverage,mutants
--out build/so_bench_1 -j 3`` on commit 71a9aca. With no extra bench left, the
configured run is also what counts at a release, so one run gives both
figures. It drew the same 53 mutants as the run after the change above, with
the same verdicts; mutant 8 is now caught by the run reset_core,scan_reset.

================================  ==================================  ==================
Figure                            Before (twelve runs + extra bench)  After (twelve runs)
================================  ==================================  ==================
Mutants, all, configured          28 of 30 (93.3%)                    28 of 30 (93.3%)
Mutants, all, at a release        27 of 30 (90%)                      28 of 30 (93.3%)
Mutants, control                  19 of 20 (95%)                      19 of 20 (95%)
Lines covered                     100% (696)                          100% (696)
Branches covered                  100% (240)                          100% (240)
Bench check                       16 of 16 items, 72 s                16 of 16 items, 38 s
Mutant check time                 266 s                               237 s
================================  ==================================  ==================

Lines of the run::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 237 s
           note: survivor 12 (all): rtl/npd_sync.sv:14: u_fifo.u_sync_rd_gray.rst stuck at 0 ...
           note: survivor 17 (all): rtl/npd_ingress.sv:348: bit 2 of the value after ...
           note: survivor 102 (control): rtl/npd_cfar.sv:271: u_cfar.hold_valid[2] stuck at 1 ...
   figures: bench_tones_per_cycle=2 bench_cycles=18432

``make sim`` and ``make sim-verilator`` pass all twelve runs,
``python3 -m unittest tests/test_model.py`` passes its 30 tests and
``python3 tests/gen_cases.py --check`` finds its 33 files up to date.

Mutant 17 and the seeding bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant forces bit 2 of need_l0, the seed engine's list of lane 0 banks
still to write, to 1 in every cycle of seeding (Yosys's mux of the branch
after ``else if (seed_stop | carrier_done)``; in the cycle that ends a carrier
the engine stops anyway). Lane 0's bank 2 then writes the current seed row in
every seeding cycle in which no tone uses it, and a row ends only in a cycle
in which it does so. The word written is each time the same, the carrier's
SEED code in every entry of the same row, and the carrier is not yet ready,
so no tone reads or writes its rows meanwhile. What changes is the cycle in
which carrier_ready rises, which only two things see at the ports:

- a flagged beat at antenna 0, pair 0 while the carrier is armed in one and
  still seeding in the other (the period starts, or is skipped), and
- a corner beat of that carrier in the cycle after an order break, which
  drops the history write-back of a beat two cycles before it only when the
  carrier is armed or active (bank clash rule).

Both fall in the carrier's seeding time, which the interface specification
bounds (100 cycles at full tone rate) but leaves open below the bound.

The proof seed_bound (tb/proofs/seed_bound_check.sv, commit 331fd09) runs
the ingress and both lanes' history arbitration as the RTL, with the banks cut
out, tones and configuration free, and the history requests free under the
bank sequence that every ordered stream gives them: requests in consecutive
cycles take consecutive banks, after a cycle without one a request continues
or starts a block at bank 0, and a write-back never meets a read of its bank.
This is more than the stream can do, since it allows a new block after any
gap. It bounds the busy cycles of the seed engine for one carrier, from its
first cycle to carrier_done: at most 72 for the design and 73 for the mutant.
Both bounds are reached: 71 for the design and 72 for the mutant fail with a
trace. The lead time of 100 cycles leaves 98 busy cycles to a carrier seeded
alone (one cycle to take the enable, one to start the engine, one to raise
carrier_ready) and 99 to each further carrier of a queue (one idle cycle
between carriers), so the mutant's carriers are armed by every flagged beat
that keeps the lead-time rule, queued or not, as the design's are. Without
the order rule the mutant's bound fails (bank 2 can be kept busy), and so
does a bound of 72 for the mutant; these are in the self-test.

================================  =========  ==========  ==========================================
Proof                             Mode       Time        Result
================================  =========  ==========  ==========================================
seed_bound_design, 72 cycles      prove      14 s        PASS
seed_bound_mutant, 73 cycles      prove      29 s        PASS
selftest: mutant at 72 cycles     prove      33 s        FAIL as required (trace of 75 steps)
selftest: no order rule, 98       prove      2 s         FAIL as required
================================  =========  ==========  ==========================================

Times are from ``python3 tb/proofs/mutant_proofs.py --out DIR`` and
``--selftest`` on commit 331fd09, where every earlier proof also passed
(cfar_slot_shift 11 s, fifo_reset 3 s, fifo_reset_test_mode under 1 s, the two
cover runs 4 s and 31 s) and every self-test run failed as required.

The case lead (in the run seed8,lead) enables all eight carriers at the
lead-time bound. Carriers 1 to 7 are each enabled 100 lines before their
first flagged beat with tones of the carriers already active on every line
between (carrier 0, the first, has none to meet). Then each carrier in turn is
disabled and enabled again at the bound while the seven others send blocks
back to back, and last all eight are disabled and enabled together, the k-th
flagged at k x 100 lines after its enable. Masks are sparse, so most beats
also write their rows back. A probe on carrier_ready in a scratch copy of the
testbench, with the mutant written into a scratch copy of the RTL, measured:

==============================================  ===========  ===========
Seeding                                         Design       Mutant 17
==============================================  ===========  ===========
busy cycles, no tones (carriers 0 to 3 alone)   24           24
busy cycles, against full-rate tones, alone     48           49
queue of eight, carrier 7 armed after enable    285 cycles   288 cycles
==============================================  ===========  ===========

Both pass the case, as the proof says they must: the run does not catch mutant
17, and it stays in the bench as coverage of seeding against tones for bank
slots, at the bound, for all eight carriers and for the queue. A scratch
stimulus shows the clash effect: a corner beat of a carrier 50 or 51 cycles
after its enable, one cycle after an order break that follows a silent beat at
pair 4k of an active carrier with RANK 0, gives a different sum for the active
carrier on the design and on the mutant. The model, however, treats a carrier
as seeding until its deadline, so it predicts no dropped write-back, the
mutant's outcome, and the design fails that stimulus. The model accepts it
because it refuses only flagged beats inside the seeding window. So no case
that the specification and the model decide can show the mutant, and it stays
a survivor, now with a proof of the seeding bound for both.

Still open
~~~~~~~~~~

The cases full, mixed, scan_reset and lead now also run in the sign-off's
gate-level check, which was not part of the run above. ``signoff run
signoff/garret_npd.toml --only gatesim -D build=/var/cache/garret_npd/build
--out build/so_gatesim_1 -j 2`` on commit 71a9aca, on the synthesized and
final netlists of the main checkout's build folder (frozen RTL, read only),
passed 24 of 24 items in 754 s. The run dr5,full takes about 175 s for each
start on each netlist, so the check now needs about 25 minutes of processor
time, an estimated 6 to 7 minutes with four jobs, where sign-off runs so far
reported 4 to 6 minutes for it.

The model treats a carrier as seeding until its deadline and refuses only a
flagged beat inside the window, so it accepts a bank-clash corner beat of a
carrier inside its seeding window and predicts it from the late end of the
window; the design, armed earlier, fails such a stimulus (scratch stimulus
above). No committed case has one (the model, instrumented in a scratch
script, met none in the 16 cases). The model could refuse it as it refuses
the flagged beat, with the same window.

tools/sim.mk lists the twelve runs by hand, and nothing checks it against
design.json. A case after the first of its run starts from the state that the
case before it left, so full, mixed, scan_reset and lead are no longer run
from power-up in the sign-off; the bench still plays any case alone with
``+test=NAME``.

garret_npd_low_power
~~~~~~~~~~~~~~~~~~~~

Sign-off draws the level's mutants from its patched RTL (run 22). Mutants 12,
17 and 102 survive there too, with the same places and the same answers as
above. A fourth survives:

=======  ================================  ==========================================  ========================================
Mutant   Place                             Change                                      Outcome
=======  ================================  ==========================================  ========================================
93       npd_norm_acc.sv, macro_ce         u_norm.macro_ce[3] stuck at 1               survives the locked bench; caught by
                                                                                       the read-data rule check's trace
=======  ================================  ==========================================  ========================================

Mutant 93 enables accumulator u_acc_b1_p1 in every cycle. Its clock then runs
as release 1.2's does, and its extra accesses are reads, whose data nothing
uses, so the stored state and the ports are release 1.2's and the locked bench
passes. Sign-off draws without the wrappers' assertions, and those would not
see it either, since the gate follows its ce exactly. Only the power shows it,
by about 2 mW, which the goal of 32.0 mW does not catch. ``make
check-read-rule-survivors`` applies it as low_power/read_rule/survivor_93.patch
and runs the read-data rule check on the workload: the bench passes, and the
trace of macro accesses differs from release 1.2's, so the check fails as it
must.

garret_npd_hist256
~~~~~~~~~~~~~~~~~~

Sign-off draws the memory derivative's mutants from its own RTL copy (runs 48
and 49), whose merged history changes the draw's numbering. Four survive, the
same mutations at the same places as release 1.4's level's survivors:

=======  ================================  ================================
Mutant   Place                             Release 1.4's level's number
=======  ================================  ================================
11       npd_sync.sv:14, rd_gray reset     12
17       npd_ingress.sv:348, need_l0       17
95       npd_norm_acc.sv:320, macro_ce[3]  93
104      npd_cfar.sv:271, hold_valid[2]    102
=======  ================================  ================================

None lies in the merged history, the new wrapper or their wiring. Mutant 95
raises an accumulator's ce in every cycle, which costs about 2 mW on release
1.4's level. On this level that would exceed the power goal, which holds by
0.27 mW, but sign-off judges mutants by the bench alone. ``make
check-hist256-read-rule-survivors`` applies it to the level's copy as
low_power/read_rule/survivor_93.patch and runs the level's read-data rule
check on the workload: the bench passes, and the trace of accumulator
accesses differs from release 1.2's at its fourth line (u_acc_b1_p1 with ce
1), so the check fails as it must.

garret_npd_hist256_1ghz
~~~~~~~~~~~~~~~~~~~~~~~

The grade's RTL copy equals release 1.6's file for file, so sign-off's draw
on it is the same draw (run 53): 28 of 30 caught and 18 of 20 in control
logic, with the same survivors 11, 17, 95 and 104 at the same places as in
the table above. ``make check-hist256-read-rule-survivors`` catches 95 on
release 1.6's copy, which is the grade's.

