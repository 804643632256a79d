Garret-NPD design review
========================

The plan of Garret-NPD was reviewed against the requirements before design
work. Each fault below was shown with a concrete case worked through the plan,
and the plan was then fixed. Rows DR1 to DR9 come from the review of the plan.
Rows RV1 to RV5 come from a second reading of the fixed plan against the same
requirements. Rows CL1 to CL7 come from the closure of the signed-off layout
against the specification's limits and the hand-off. Rows RL1 to RL6 come
from a reading of release 1.0 and its hand-off, and from the spare-cell change
that followed it. Rows TW1 to TW8 come from a review of the release 1.2 change
request (THRESH writable in every carrier state), its specification and its
metal-only change plan, worked through the timing windows, the resets, scan
mode, each carrier state and the THRESH clock gates. Rows SG1 to SG5 come from
a review of the speed grade garret_npd_1ghz, its budget and its limits,
against the budgets and at limits and mode changes. Rows LP1 to LP4 come from
a review of the power-recovery level garret_npd_low_power, with its power
budget recomputed and cases worked through the gated macros. Rows CP1 to CP6
come from a review of the compact derivative garret_npd_compact, with its
outline, keep-out, band widths, room above the band and pins per edge
recomputed. Rows HW1 to HW6 come from a review of the memory derivative
garret_npd_hist256, its history, top-level and seeding RTL and the kit's
views of both history macros, with cases worked through the merged read,
write-back and seeding, and its power and leakage estimated again. Rows
HG1 to HG5 come from a review of the speed grade garret_npd_hist256_1ghz,
its limits beside release 1.6's and release 1.3's, and the build and
sign-off set-up that the plan leans on.

Bench runs are named by their plusarg (+test=NAME).

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A reset held for its minimum length ignores configuration beats, so the
       configuration registers' clock gate never opens. Carrier enables, CFAR
       state and pipeline valid bits are reset synchronously and stay unknown
       after release, and X reaches rpt_valid.
     - serious
     - npd_clock_gate ORs the domain's synchronized reset into every gate
       enable.
     - make sim-xcheck (four-state reset simulation), reset_core, reset_noc
       and reset_both from a random start state
   * - DR2
     - The kit's macro models OR each write into the old word and drive X after
       a cycle without a read. A seed of 0x40 over X keeps X bits, shifting
       0x38 into a row of 0x40 stores 0x78, and first-group accumulator writes
       store the OR of new and old sums.
     - serious
     - The wrappers contain the project's own macro model (a write replaces the
       word, a read returns it one cycle later, X after a cycle without a
       read), also used by sign-off. The CFAR stage registers read data in the
       cycle after each read, also while stalled.
     - macro wrapper unit test (tests/unit), workload and backpressure on RTL
       and netlists
   * - DR3
     - Carrier 5 is enabled one cycle before its period starts. Antenna 0 is
       dropped during seeding, antennas 1 to 3 add onto carrier 4's sums left
       in the combine buffer, and the CFAR stage reports them as carrier 5's.
       Enabled in mid-period, the repetition counter starts at t = 0 where the
       air has t = 5, so tone 4 maps to preamble 10 instead of 3 and a UE's
       energy enters the noise history.
     - serious
     - After seeding a carrier is armed, and becomes active at its next
       flagged beat at antenna 0, pair 0, where its repetition counter and Gold
       sequence state are loaded.
     - dr3 (enable one cycle before a period, enable in mid-period)
   * - DR4
     - A period ends while rpt_ready stays low for 5 us. The carrier is
       disabled and given threshold 0 and a new mask, and the rest of its
       readout judges old sums by the new settings.
     - moderate
     - A write to an enabled carrier is ignored and sets CONFIG. Disabling a
       carrier drops its unfinished readout and sends a DISABLE status report.
     - dr4, config
   * - DR5
     - N_rep = 2 and the next period's flag is missing. The carrier changes
       halves at group 7, the next period adds onto the half that holds the
       earlier sums, and old detections are reported again. An early flag at
       group 5 clears the half and silently discards groups 0 to 4.
     - moderate
     - The symbol-group counter defines the period. A flag that disagrees sets
       FLAG, sends a status report, discards the unfinished period and
       restarts at the flag.
     - dr5 (missing and early flag)
   * - DR6
     - Four fakeram7_256x32 macros with pins facing south are 4 x 42 = 168 um
       wide in a row, which does not fit the 81 um east part of the core.
     - moderate
     - The macros stand upright as two facing pairs with a 7 um channel that
       opens south, about 47 x 42 um, in the north-east corner.
     - floorplan check in CI (scripts/check_floorplan.py), macro orientation
       and position
   * - DR7
     - Lane 1's two history pairs east of the keep-out need 66.88 + 2c um. At
       c = 10 um this is 86.9 um against 86.1 um available in a 242.6 um core,
       and the stated width threshold of 236 um was wrong.
     - moderate
     - The channel is 8.5 um, and lane 1 fits east of the keep-out for
       W >= 237.2 um, with the straddling layout as the named fallback.
       Utilization is measured over the core less the keep-out.
     - floorplan check in CI (keep-out clearance, utilization) on the outline
       fixed at RTL freeze
   * - DR8
     - With RVT clock buffers a BUFx12f stage takes 50.3 ps at SS against
       40.0 ps in LVT, which puts insertion near 380 ps plus a gate stage
       against a 300 ps target.
     - moderate
     - Clock buffers and gates are LVT, the tree's wires are estimated on M5,
       and the insertion target is 350 ps.
     - clock tree report after CTS at SS (insertion and skew)
   * - DR9
     - Two compare-exchange layers take about 0.65 ns in RVT and 0.5 ns in
       LVT at SS, not the planned 0.35 ns.
     - moderate
     - Budget corrected. The stage still fits the 0.88 ns that the period
       leaves for logic.
     - placed timing at SS (runs/), with the sorter stages' worst paths
   * - RV1
     - An asynchronously asserted reset reaches the synchronously reset
       flip-flops untimed, so some of them clear at one edge and others at the
       next, and a half-cleared report can be presented as valid.
     - serious
     - The reset synchronizers use flip-flops without an asynchronous clear,
       so assertion is synchronous and timed as well as release. The minimum
       reset length of 20 ns covers the added latency.
     - reset_noc, reset_both, placed timing at SS of the reset nets
   * - RV2
     - A missing antenna-0 beat leaves another carrier's sum in the combine
       buffer, and antennas 1 to 3 add onto it, which can give a false
       detection.
     - serious
     - An order break discards the unfinished periods of the affected
       carriers, sends an ORDER status report, and the carriers ignore tones
       until their next flagged beat at antenna 0, pair 0.
     - order
   * - RV3
     - All eight carriers enabled together need 8 x about 100 cycles of
       seeding, so a lead time of 100 cycles misses the first period of most
       of them.
     - moderate
     - Seed requests are queued per carrier, lowest number first, and the
       interface specification gives the lead time per queued carrier (800
       cycles are always enough).
     - seed8
   * - RV4
     - Status events that occur while the report FIFO is full have no
       storage and are lost.
     - moderate
     - One pending bit per carrier and cause, with repeated events merged.
       Pending status reports are sent before further detection reports when
       space returns.
     - status, dr4
   * - RV5
     - The response to a missing first-of-period flag was described in two
       contradicting ways.
     - moderate
     - After a missing flag the carrier is armed and ignores tones until its
       next flagged beat. The readout of the completed period continues.
     - dr5
   * - CL1
     - Each macro clock pin lies at the closed end of its pin channel, so its
       leaf buffer drove 45 to 90 um of wire into a 25 fF pin. The macro clock
       pins saw 116 ps of slew at SS and 93 ps at TT, where the registers saw
       34 ps at TT.
     - serious
     - Three pocket rows with taps at each channel's closed end. Each macro
       clock pin gets a pocket buffer beside it and a BUFx12f at the channel's
       mouth, both placed before the tree is built, with the channel wire on
       M5 to M7 under a double-spacing rule.
     - make clock-report (insertion and skew over registers and macros),
       make check-clock-slew, runs/closure.rst
   * - CL2
     - No limit covered the slew at clock buffers, clock gates and macro clock
       pins. Sign-off holds only register clock pins, at TT.
     - moderate
     - set_max_transition -clock_path of 85 ps in both modes, derived in the
       specification (section Clock trees), and a project report that holds
       every clock pin to 85 ps at SS and 60 ps at TT and FF in func and shift.
     - sign-off electrical check, make check-clock-slew and its self-test
   * - CL3
     - The planned size of about 50,000 placed instances could not be reached
       without adding logic, since HIST_DEPTH was already 16.
     - minor
     - The planned size is corrected after trial synthesis to about 35,000
       placed instances, with a setting of 70,000 cells in the limits.
     - sign-off size check
   * - CL4
     - Four mutants survived the bench: one visible only in scan mode, the
       first stage of a pointer synchronizer, a rewrite of the same seed word,
       and one whose equivalence proof did not finish.
     - moderate
     - The scan-mode mutant is caught by a new run. The synchronizer and CFAR
       mutants are shown invisible by finished proofs and stay counted as
       survivors. The seed rewrite only delays seeding by one cycle a row,
       within the specification's lead time, and stays open.
     - scan_reset, tb/proofs/mutant_proofs.py, runs/mutants.rst
   * - CL5
     - Only one carrier saw more than two repetitions per period in the bench,
       so the accumulator headroom and simultaneous readouts were untested.
     - moderate
     - Runs with all eight carriers at 128 repetitions and full-scale tones,
       and with mixed repetitions whose periods end in the same round, both
       checked against the model.
     - full, mixed
   * - CL6
     - The hand-off SPEF was extracted from the DEF read back into a new
       session, which drops most via resistance (a clock net kept a median 46%
       of its resistance).
     - serious
     - The hand-off takes the SPEF that the last layout stage extracted from
       its own database, after checking that the DEF is that stage's.
     - make check-handoff, make check-views
   * - CL7
     - The abstract closed M6 to M8 over the whole block, so the chip could
       not reach its monitor in the keep-out from above.
     - moderate
     - Over the keep-out the abstract closes M6 to M8 only over the block's
       own shapes, which the hand-off check holds against every wire of the
       DEF there.
     - make check-handoff and its self-test
   * - RL1
     - Release 1.0 carries no spare cells, so a functional fix found after
       release needs new base layers.
     - moderate
     - 528 spare cells in 33 clusters, added to the release 1.0 layout as a
       base-layer change with every cell of it locked (specification, section
       Spare cells).
     - sign-off of garret_npd-spares (frozen layout and goals), make
       check-spares and its self-test
   * - RL2
     - In the first trial of the spare plan a cluster was centred on hold
       buffers in a clock pocket row between the history macros, and the
       placer spread its cells over 59 um, some of them into the pocket rows.
     - moderate
     - Cells in the pin channels and clock pockets are left out of the plan,
       and the spare check fails on any spare in a placement blockage or a
       pocket row.
     - make check-spares and its self-test (a spare moved into the keep-out)
   * - RL3
     - The hand-off SDCs source the sign-off command's helper file by an
       absolute path of the build machine and call its procedure, so a chip
       team's timing tool can't read them.
     - serious
     - The hand-off SDCs are written with the reference pins that the helper
       chose on the final layout, as plain SDC, and read in a plain OpenSTA
       session with the hand-off netlist, SPEF and libraries.
     - make handoff (SDC check and its self-test on release 1.0's SDC)
   * - RL4
     - Release 1.0 was named by a tag, which does not reach the repository.
     - minor
     - Each release is named by its commit on main, in the README's release
       table and in runs/release.rst.
     - README, runs/release.rst
   * - RL5
     - Only the design's own twelve runs count at a release, and mutant 8 was
       caught only by the extra bench, so the design's bench caught 27 of 30
       mutants.
     - moderate
     - A run may play several cases one after the other, each from its own
       reset and checked against its own expected reports, so every case is
       in the twelve runs and they catch 28 of 30 mutants at a release. A new
       case enables all eight carriers at the lead-time bound against
       full-rate tones. Mutant 17 stays a survivor: a proof bounds one
       carrier's seeding to 72 busy cycles and the mutant's to 73, within the
       98 that the lead time leaves.
     - dr3,mixed, dr5,full, reset_core,scan_reset, seed8,lead, the seed_bound
       proof of tb/proofs/mutant_proofs.py, runs/mutants.rst
   * - RL6
     - The unit lint elaborated with an open tool in place of the synthesis
       tool, and its reset synchronizer lint failed on the kit cells that the
       unit instantiates, unseen because CI did not run the lint.
     - moderate
     - The lint elaborates every unit with the synthesis tool, with the kit's
       logic cells, and runs in CI with a self-test of five bad units.
     - make -C tests/unit lint and lint-selftest, in CI
   * - TW1
     - A THRESH write to carrier 1 in mid-period k+1, while its period k
       readout is still queued behind carrier 0's stalled readout, is used by
       that queued readout (it starts later and reports nothing), but the
       specification's table gave period k+1's readout as the first to use it.
     - serious
     - The specification states one rule: the new value is used first by the
       carrier's first readout that starts two or more cycles after the
       write, which is the queued one when a readout is still queued.
     - thresh (queued readout entry)
   * - TW2
     - A full report path was given as a cause that delays a readout's start.
       It never does: the readout starts 16 cycles after the last beat and
       then waits with its reports, so a write at L + 15 goes to the next
       period's readout.
     - moderate
     - The specification names only a readout running or queued ahead as a
       cause of a later start, and gives L + 15 with none ahead one outcome.
     - thresh (L + 14, L + 15, and L + 20 with the report path full)
   * - TW3
     - The disable row said the dropped readout sends nothing further, but
       detection reports written in the two cycles after the CTRL write is
       sampled still leave (two reports after a disable at edge D).
     - moderate
     - The specification says that at most two such reports can leave. The
       behaviour is that of releases 1.0 and 1.1.
     - thresh (disable during a readout entry)
   * - TW4
     - The plan named no model or bench for 1.2. The model and the config case
       still expected CONFIG for a THRESH write to an enabled carrier, so no
       functional check of 1.2 against the interface existed.
     - moderate
     - The model, generator, bench and design description of 1.2 are patches
       applied to a copy, with a thresh case for every write window, the
       refused registers and the resets, and the config case's expectation
       changed to the 1.2 outcome.
     - signoff run of garret_npd-threshold (bench, coverage, mutants, gatesim),
       make eco-sim
   * - TW5
     - The plan gave the CONFIG event term as AND3(select, not enabled,
       table_write). The netlist has enabled, through an inverter of the
       carrier_enabled flop's QN.
     - minor
     - The plan's text is corrected. The edit itself used the right net.
     - make equiv-eco-threshold-unpatched (16 differing points, all named)
   * - TW6
     - The plan counted eight plus eight pin moves. The edit moves 24 pins of
       existing cells and eight pins of spares.
     - minor
     - The plan's count is corrected.
     - the edit table in runs/eco_threshold.rst
   * - TW7
     - The specification said the clock gates' test enable is scan_en. The
       RTL drives it from scan_en or scan_mode, so the gates are open during
       capture too.
     - minor
     - The sentence is corrected (a fault of the text since release 1.0).
     - reading of the top's RTL; scan-shift runs in shift mode
   * - TW8
     - The specification had no section on release 1.2 and its limits of a
       metal-only change (no cell added, removed, moved or resized, supply
       layers unchanged).
     - minor
     - The specification has a section on the threshold change and its
       targets.
     - signoff run of garret_npd-threshold (frozen, goals)
   * - SG1
     - The grade's budget named only lane 0's sorter and the squarer as
       failing at 1.0 ns. Timed at 1.0 ns, release 1.0's layout has 572
       clk_core endpoints short in 20 start-to-end groups: both sorters
       (-50.6 and -43.0 ps), CFAR sum to the slot and FIFO row clock-gate
       enables (-43.6 ps), hopping (-41.4 ps), the combine adder (-35.1 ps),
       history to sorter (-23.7 ps) and the write-back to lane 1's far bank
       (-3.9 ps), which is wire across the keep-out.
     - serious
     - Every class is listed with its figure. The logic classes get LVT by
       synthesis and repair at 1.0 ns. Cloned update registers and a later
       macro clock pin were weighed for the far bank and not needed. The RVT
       share and leakage were estimated again after the placement trial.
     - make grade-timing-classes on the placement trial and the final layout
       (runs/speed_grade.rst); signoff run of garret_npd_1ghz (slack)
   * - SG2
     - The interface gave a 20 ns reset minimum (18 clk_core and 12 clk_noc
       cycles). At 1 GHz the bench holds rst_core_n for 18 lines, 18 ns, below
       that minimum, and no case applied the minimum.
     - serious
     - The interface states one rule for every release: each reset pin is
       held low for at least 18 clk_core and 12 clk_noc cycles, which is
       20 ns, 2.06 times the 9.7 ns chain at 1 GHz. At 1.0 ns the project's
       bench holds rst_noc_n for at least 12 clk_noc cycles (20 ns) and
       rst_core_n for its reset run's count of clk_core cycles: 18 (18 ns)
       in the runs within the cases, 20 in the reset that opens every case
       and 24 in one run of reset_core. It does not apply both counts to
       each pin, so the 18-cycle runs hold rst_core_n 2 ns shorter than the
       minimum. The other
       figures that follow the period (the 50 ps port-register window, the
       reset and crossing bounds at 1.0 ns) are restated for the grade.
     - reset_core, reset_noc, reset_both and scan_reset runs at 1.0 ns in
       signoff run of garret_npd_1ghz (bench, gatesim), make sim-grade and
       make sim-xcheck-grade
   * - SG3
     - Sign-off takes the bench's clock and runs from the design description.
       The grade's description is new and not locked, so it could keep
       1.111 ns or drop a run and the locked bench would still pass.
     - serious
     - The grade's description may differ from release 1.2's only in
       clk_core's period and target, the functional SDC and the folder of
       the RTL copy. A check compares the two.
     - make check-grade-design and its self-test (a kept 1.111 ns, a dropped
       run, another model, release 1.2's SDC and RTL folder, a cut-off file)
   * - SG4
     - The bench's pending list holds a row that matches every configuration,
       the released ones too, since they share it.
     - moderate
     - Rows may name only the level that fails, each with its run and
       reason, and tb/pending is absent while nothing fails; the lock passes
       without it. The released configurations must stay at SIGNOFF PASS.
     - make signoff over every configuration; since release 1.3 the project
       has no tb/pending, as nothing of any level fails
   * - SG5
     - A new layout moves the abstract. Release 1.0's LEF closes M6 to M8
       over the keep-out only over the block's own wires, and the chip routes
       to its monitor between them. The east pins were placed from the macro
       band's top edge, so a moved band moves them.
     - serious
     - The grade copies every pin from release 1.2's DEF and keeps its signal
       wires off the keep-out on M6 and M7, so that its shapes there stay
       within release 1.2's obstructions. A check compares the grade's LEF
       with release 1.2's.
     - signoff run of garret_npd_1ghz (frozen pins and pin_order); make
       check-grade-lef and its self-test (a pin moved by 1 nm, an M6
       obstruction grown by 0.1 um in the keep-out)
   * - LP1
     - An antenna 1 beat after an antenna 0 beat. The accumulator load base
       (load_base_12) loads macro output on every edge, which release 1.2
       has unknown after a cycle without an access and the gated macro holds
       as a stale word. At a reset's first edge the history update data and
       the CFAR hold register load macro output too, since reset holds their
       gates open. A rule that every register equals release 1.2's therefore
       fails on RTL that may not change.
     - moderate
     - The rule covers the uses of read data (written-back rows, accumulator
       words, combine entries, hold slots, reports), each of which follows a
       read of that macro in the cycle before, so that the macro contents
       and the ports equal release 1.2's. The specification names the
       registers that may differ.
     - make check-read-rule on release 1.2's RTL and on the level's (twelve
       runs, read data poisoned after every edge without a read, two seeds)
       and its self-test (a planted use of a stale accumulator word, which
       the locked bench passes)
   * - LP2
     - The enable of lane 1's far bank pair, across the keep-out, meets a
       clock-gating check at the gate, earlier than the macro's own setup.
       An earlier enable needs a register and logic outside the wrappers,
       which the plan forbade. The plan also required all twelve gates,
       though one macro left ungated still gives 30.8 to 31.6 mW.
     - moderate
     - An earlier enable is a part of the patch of its own, allowed only
       with a timing report as its reason and an assertion that it equals ce
       in every cycle. The margin statement is corrected. No earlier enable
       was needed.
     - the class report's clock-gating checks by macro after placement, the
       tree and routing (make low-power-timing-classes)
   * - LP3
     - A history macro's clock pin has a mouth buffer and a pocket buffer
       84 um apart. A gate beside the pin would drive the channel wire back
       and forth, and one ahead of the mouth adds a stage of about 48 ps to
       an insertion of 302 ps against a limit of 350 ps.
     - moderate
     - The gate stands in the pocket in the pocket buffer's place, fixed by
       the floorplan from a query of the macros and their clock pins. The
       mouth buffer drives the channel into the gate, the tree reaches each
       macro at its mouth buffer, and tree buffers behind a gate are taken
       out. The macro path's insertion budget is in the specification.
     - make low-power-clock-report (insertion and skew over registers and
       macros), low-power-check-clock-slew (every corner, gate pins
       included), the class report's hold into each macro, the floorplan
       check and check-floorplan-gates-selftest
   * - LP4
     - A mutant that ties a wrapper's enable high is release 1.2's design
       and passes the locked bench. One that drops the test enable changes
       the macro clocks in shift, and no run shifted with the macros
       watched.
     - moderate
     - Assertions of each gate's own behaviour (a macro clock edge in
       exactly the cycles with ce, reset or test enable) stand in the patched
       wrappers and run in every RTL bench run and in an RTL shift run. The
       netlist shift simulation counts every macro clock's edges. Gate
       mutants are also made by hand.
     - make check-gate-mutants (enable held high, held low and test enable
       dropped in each wrapper, and one accumulator's test enable left
       unconnected; all seven caught, two of them by the bench alone),
       sim-low-power, sim-macro-clock-shift, the macro clock count of every
       netlist's scan shift and scan-shift-selftest; signoff run of
       garret_npd_low_power (power goal)
   * - CP1
     - The plan turned the lone history banks' pins toward the keep-out and
       counted 15,400 um² of room for cells. The figure took in the five
       8.5 um pin channels, the gaps beside the keep-out, which are narrower
       than a row piece of 14 to 16 um, and the macro halos. Rows alone hold
       about 9,600 um² in that arrangement and 10,345 um² with the lone banks
       turned to face their neighbours' backs, against 15,591 um² in release
       1.4's level. Release 1.4's placed cells fill 48 to 52% of these rows,
       against 32 to 34% of its own, while the flow places at a density of
       0.55 and release 1.4 already had 43 gcell edges of overflow.
     - serious
     - The budget counts rows alone. Each lone bank faces its neighbour's
       back, so that its spare width joins the keep-out's column of rows.
       The level has its own placement density of 0.64, derived from that
       budget in the specification, and its overflow is read against release
       1.4's trial.
     - overflow, congestion map and density by region of the placement
       trial (run notes of the derivative)
   * - CP2
     - The floorplan check and the specification held every level at 52%
       starting utilization. The derivative is at 60.0%, so it fails that
       check, or the check is loosened for every level.
     - serious
     - 60% is the derivative's own target, as 1 GHz is the speed grade's.
       The floorplan check takes each level's target from that level's
       settings, and garret_npd and the levels of releases 1.0 to 1.4 keep
       52%.
     - the floorplan check on every level, and make
       check-floorplan-utilization-selftest (the derivative held to 52% and
       release 1.4's level held to 60% must both fail)
   * - CP3
     - About 7 um lie between the accumulator group and the band. A group
       placed as in release 1.4 opens an accumulator channel straight over
       a lone bank's channel, where two mouth buffers and about 280 escaping
       nets must turn within 17 rows.
     - minor
     - The group stands clear of every history channel mouth, with its
       channels over lane 1's lone west bank and over the keep-out. This goes
       further than the plan's fix and follows the placement trial.
     - the placement trial (a first floorplan with the group over lane 1's
       east mouths had 1,227 gcell edges of overflow, all horizontal, and
       the chosen one 4), and the floorplan check's rule that the group
       covers no history channel mouth, seen failing with the group moved
       50 um east
   * - CP4
     - Release 1.4 took ICGx4, the largest size offered, and records 82.6 ps
       at the gate outputs at SS against the limit of 85 ps, while the macro
       pins they drive read about 62 ps. The difference is not wire. The
       macros' timing views measure transition between 20% and 80% of the
       swing and the standard cells between 10% and 90%, so the same ramp
       reads 0.75 times as long at the macro pin (82.6 x 0.75 = 62.0 ps).
     - minor
     - The gate output is the worst pin of the macro clock path. Every gate
       is an ICGx5, about 70 ps into the same load by its tables. The
       two-input (DC) gates are over twice as wide and do not fit beside the
       tap in a 7 um accumulator pocket.
     - the clock slew report by pin at every corner on the derivative's
       extracted layout (make compact-check-clock-slew)
   * - CP5
     - Spread over the new 127 um edge, the 83 west pins would move
       tone_valid from y 139.9 to 130.2 um and change the pitch of every pin
       that the abutting FFT engine meets.
     - minor
     - The west pins keep release 1.4's heights where they lie at least 4 um
       below the north die edge, which is all but the top six (tone_valid
       and tone_data[79:75]). The integration notes list the pins that
       move.
     - the pin comparison with release 1.4's abstract (make
       check-compact-lef) and the pin table of the integration notes
   * - CP6
     - Release 1.4's level has 58.56 um above the band, not 68 um, and its
       report pins span 51.6 um. Three pairs west of the keep-out need a
       core of 228.0 um, not 228.7 um.
     - minor
     - Both figures are corrected in the specification.
     - Garret-NPD specification, section Compact derivative
       garret_npd_compact
   * - HW1
     - Eight macros leak 8 x 128.9 uW = 1.031 mW and release 1.5's logic
       0.128 mW, 1.16 mW in all. With the logic at the Vt rule's floor of
       30% RVT the block leaks about 1.35 mW, and with all of it in LVT
       about 1.45 mW. The plan's goal of 1.70 mW could not fail on any
       netlist that keeps the Vt rule, and would let the saving be spent on
       LVT cells.
     - serious
     - The specification's limits hold leakage to at most 1.20 mW. The
       figure is stated as the kit model's, since a compiler's 256x256
       macro leaks about twice as much as a 256x128.
     - sign-off's leakage goal, the Vt report
   * - HW2
     - The expected workload power is 25.0 to 25.5 mW, against the plan's
       goal of 28.5 mW. One history gate left open (about +1.7 mW), or ce raised in
       an idle cycle for a read that nothing uses (about +2.4 mW), would
       still pass, and only power sees the second.
     - moderate
     - The specification's limits hold workload power to at most 26.5 mW.
       The wide macro's real access cost, which a compiler's instance would
       raise, is stated as a caveat.
     - sign-off's power goal, power by group with each macro's enable rate
   * - HW3
     - The estimate took one lane's enable rate for a merged bank. The bank
       is clocked for the read, the union of both lanes' write-backs and the
       seeds, about 26 to 31% of the cycles against 27.4 to 28.4%, which
       gives about 3.3 to 3.8 mW for the history macros.
     - minor
     - The read-rule trace of the workload counts the union and prints each
       macro's enable rate (make check-hist256-read-rule). The estimate is
       restated in the specification.
     - the measured enable rates in the run notes of the memory derivative,
       against the estimate
   * - HW4
     - Beat A at T, an order-breaking beat at T+1, no beat at T+2 and a
       flagged beat at antenna 0, pair 0 at T+3 read A's bank at R+3, so
       R+3 is not free for a seed. Release 1.5 seeds lane 0 at R+2 and lane
       1 at R+4, and the merged design both halves at R+4. The row still
       ends in the same cycle, but not for the reason the plan gave.
     - minor
     - The reason is stated. Decoded reads of a bank are at least two
       cycles apart, a lane writes back only at R+2, and a read at R+2
       drops the write-back, so a bank's first cycle free for both lanes
       is the later of the two lanes' own first free cycles.
     - make check-lockstep, whose own case holds this pattern
   * - HW5
     - In the project's macro model a one-lane write-back drives the whole
       256-bit output unknown, where release 1.5's other lane's macro holds
       a stale word behind its closed gate. The update data loads macro
       output at a reset's first edge, so a comparison of every register
       would differ in reset_core, scan_reset and reset_both without a
       fault.
     - minor
     - The lockstep comparison reads sorter rows only in cycles with
       row_valid. u_hist.update_data and u_hist.last_data are listed among
       the registers that may differ from release 1.2's.
     - make check-lockstep on every bench run, and its self-test with
       planted faults (make check-lockstep-selftest)
   * - HW6
     - The plan judged the placement trials against run 27, which was
       placed with smaller clock gates than release 1.5's final ICGx5. The
       placement of release 1.5's final floorplan with ICGx5 gates is run
       30 (+66.4 ps of setup, +1.1 ps of hold, 1 gcell edge of overflow).
       Judged against run 27's +87.9 ps, an arrangement as good as release
       1.5's own would be rejected.
     - minor
     - The trials are compared with run 30.
     - the placement trial table in the run notes of the memory derivative
   * - HG1
     - Each derivative takes its pins and frozen table from the level
       before it (the compact level from release 1.4's level's final DEF,
       the memory derivative from the compact's, the grade from release
       1.6's), so the layouts form one line, and only release 1.3's grade
       branches off. A chain started beside its predecessor finds no DEF or
       copies a partial one, and every layout stamp hashes the thread
       count, so a chain pinned to another count would rebuild its layouts,
       not byte for byte. In one line, eight configurations take more than
       the 181 min of seven.
     - moderate
     - make signoff builds every layout once, in dependency order, at the
       flow's 4 threads, then runs the sign-offs and each level's own
       checks side by side in groups, each at a pinned thread count, with
       their sum within the machine's cores. A step that fails in any group
       fails the run.
     - the step record of the clean-clone record run and of the release
       commit's clean-clone rebuild, each complete with every DEF byte for
       byte; make check-run-steps-selftest
   * - HG2
     - The fallback fix for the seed engine's path registers the write-back
       decision a cycle earlier. A new register is beyond combinational
       equivalence, and the term that it moves predicts at R+1 a clash at
       R+2, which only an order break followed by a corner beat makes, a
       pattern that only the lockstep check's own case holds.
     - moderate
     - Such a patch names its register in the register table and the scan
       chains, asserts in every cycle that it equals the original decision
       one cycle later, in every bench run and the shift run, has a
       finished induction proof on the history unit, and keeps the lockstep
       check equal; the description check allows the patch.
     - the placement class report at 1.0 ns: the seed engine's path closed
       by the grade's own synthesis (+98.4 ps at placement, against +34.7 ps
       in run 47 at 1.111 ns), so no patch was made and the grade's RTL is
       release 1.6's
   * - HG3
     - The shift constraints set the crossing and reset bounds from the
       functional clk_core period, 1.111 ns by default. With the functional
       SDC alone at 1.0 ns, sign-off's SDC check in shift would fail
       against the limits' 1.0 ns bound.
     - minor
     - Both modes' SDCs are the grade's, release 1.3's grade's constraints,
       which name every macro through the common file. The description
       check compares both sign-off configurations' modes and the period
       that each SDC sets.
     - sign-off's SDC check in both modes; make
       check-hist256-1ghz-design-selftest, which fails on the default shift
       SDC
   * - HG4
     - The corner comment carried from the earlier limits read "TT for
       power" while their power tables name SS, so the grade's limits would
       misstate where both goals are measured.
     - minor
     - The grade's limits say SS for setup and power. The released levels'
       files keep their comment, since their power tables say SS.
     - none; read in the grade's limits
   * - HG5
     - Run 47's +68.1 ps is the flow's placed worst, while its class report
       on the same database put the seed engine's path at +34.7 ps. At
       1.0 ns that is -43 ps by one timer and -76 ps by the other, and the
       flow read about 16 ps under sign-off on release 1.6.
     - minor
     - The trial compares class by class with run 47's class report, on the
       same timer, keeps the flow's worst as a cross-check, and names each
       figure's timer.
     - the placement trial's class table in the grade's run notes

Fully configured 12-tone sets
-----------------------------

When every preamble of a 12-tone set is configured, no tone of that set is
ever noise-only, and its floors stay at the seed value. This follows from the
requirements' definition of the history and is not a fault. Where noise
tracking is wanted, at least one preamble of each set must be left
unconfigured. The integration notes say so.

Found sound
-----------

The review also recomputed the following and found them sound:

* the hopping formulas against 3GPP TS 36.211, section 10.1.6.1, and the
  opposite parity of a beat's two tones at every hop step and subcarrier offset
* the history bank timing across antenna, carrier and group boundaries
* one accumulator access per macro per beat
* the field widths (sums below 2^27, the 5.3 log code, 8-bit row addresses)
* the 16-entry FIFO against its pointer round trip
* the macro areas, the outline arithmetic and the pin counts per edge
* the read path (about 0.52 ns) and the update cycle (about 0.85 ns with hold
  buffers)
* the port budgets and the scan chain split

The review of the memory derivative found the following sound:

* both lanes get the same request, row and bank, and differ only in code,
  write decision and seed need
* the merged write-back, which leaves each row as release 1.5 stores it,
  and the bank clash, which drops both lanes' write-backs
* seeding and arming, which keep their cycles in the three cases worked (a
  one-lane write-back at a seed row's start, a read at R+3 after an
  order-breaking beat, a clash at R+2)
* the macro figures (33.25 x 84 um, 523 pins at 0.144 um on M4, M1 to M4
  obstructed, a 25 fF clock pin, and a Liberty equal to the 256x128's but
  for widths and area)
* the macro area of 12,576.5 um², about 59.7% starting utilization, and
  the 117.7 and 74.4 um beside the keep-out
* the 12.0 mW of macro power for IR analysis
* the read path and the write-back to the far bank (+441 and +184 ps on
  release 1.2) against the longer span of one history that serves both
  lanes
* the frozen scan and west pins

The review of the speed grade of the memory derivative found the following
sound:

* the limits change only clk_core's period, the crossing bound, the macro
  power for IR (2.67 and 0.67 mW, 13.36 mW in all) and the power and
  leakage goals, and every clock and port entry names its mode
* the tone port's 515 ps inside the block and the 50 ps window of the port
  registers
* each timing delta of 111 ps from release 1.6, and release 1.6's
  +103.8 ps bounding the grade as laid out at about -7 ps
* the power estimate of 29.0 mW (release 1.3's rise of 10.2% gives the
  same), and the goal of 30.0 mW, which a history gate left open (about
  30.9 mW), an extra access a beat on every bank (about +2.7 mW) or an
  accumulator enable stuck high (about +2.4 mW) would fail
* the leakage goal of 1.23 mW against about 1.20 mW expected and about
  1.37 mW at the Vt rule's floor
* IR drop of about 0.79%, the reset minimum in cycles, and insertion,
  clock-path transition and hold, which do not follow the period
* the keep-out's open M6 and M7
