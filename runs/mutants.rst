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
17      rtl/npd_ingress.sv:348            need_l0 bit 2 stuck at 1 while seeding                 open, survives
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
proof of the seeding bound was made, so it stays a survivor.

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
and the clock ratio, and each of those runs must fail.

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
mutants only, and not at a release.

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
the new runs have not been seen on a netlist. Mutant 17 has no proof.
