Garret-NPD interface
====================

Garret-NPD takes FFT tones of eight in-band NB-IoT carriers on four receive
antennas from the uplink FFT engine, two tones per clk_core cycle, and sends a
64-bit report on the clk_noc side for every configured NPRACH preamble whose
accumulated metric reaches its carrier's threshold. This document gives what is
seen at the ports and in the configuration registers, fully enough to build a
testbench from. The plan and its derivations are in the Garret-NPD
specification.

Ports
-----

=============  =====  =====  ================  =====  ==========================================
Port           Dir    Width  Clock             Edge   Description
=============  =====  =====  ================  =====  ==========================================
clk_core       in     1                        west   tone and processing clock, 900 MHz
rst_core_n     in     1      asynchronous      west   clk_core domain reset, active low
tone_valid     in     1      clk_core          west   a beat is present; never back-pressured
tone_data      in     80     clk_core          west   beat contents, see below
clk_noc        in     1                        east   report clock, 600 MHz, asynchronous to clk_core
rst_noc_n      in     1      asynchronous      east   clk_noc domain reset, active low
rpt_valid      out    1      clk_noc           east   a report is presented
rpt_ready      in     1      clk_noc           east   the NoC accepts the report
rpt_data       out    64     clk_noc           east   report contents, see below
scan_en        in     1                        south  scan shift enable, 0 in functional mode
scan_mode      in     1                        south  test mode, 0 in functional mode
scan_in        in     16     see below         south  scan chain inputs
scan_out       out    16     see below         south  scan chain outputs
=============  =====  =====  ================  =====  ==========================================

Chains 0 to 14 are clocked by clk_core and chain 15 by clk_noc. In functional
mode scan_en and scan_mode are held at 0 and scan_out carries no function.
Every input is sampled on the rising edge of its clock, and every output
leaves from a flip-flop clocked on the rising edge.

Port timing
~~~~~~~~~~~

All delays are measured from the mean clock arrival at the block's registers.

==========================  ============  ==========  =========
Ports                       Clock         Input       Output
==========================  ============  ==========  =========
tone_valid, tone_data       clk_core      450 ps max
rpt_ready                   clk_noc       800 ps max
rpt_valid, rpt_data         clk_noc                   800 ps max
==========================  ============  ==========  =========

The tone ports end in a flip-flop with no logic ahead of it.

Tone stream
-----------

A beat is one cycle of clk_core with tone_valid high. tone_data carries two
16-bit complex tones and a 16-bit tag.

=========  ==========================================
Bits       Field
=========  ==========================================
[15:0]     I0, two's complement, tone 0 (lane 0)
[31:16]    Q0
[47:32]    I1, tone 1 (lane 1)
[63:48]    Q1
[79:64]    tag
=========  ==========================================

Tag of a tone beat (tag bit 15 = 0):

=========  ==========================================================
Tag bits   Field
=========  ==========================================================
15         kind, 0 for tones
14:12      carrier, 0 to 7
11:10      antenna, 0 to 3
9:8        symbol group within the repetition (not used by the block)
7          first symbol group of an NPRACH period (read only at antenna 0, pair 0)
6:5        reserved, ignored
4:0        tone pair k, 0 to 23; lane 0 carries tone 2k and lane 1 tone 2k+1
=========  ==========================================================

Each beat carries one value per symbol group for each tone; the FFT engine
combines the five symbols of a group before the block sees them. Cycles with
tone_valid low may fall anywhere.

Order rule
~~~~~~~~~~

The stream is made of blocks. A block carries one symbol group of one carrier:
antenna 0 with pairs 0 to 23 in order, then antennas 1, 2 and 3 alike, 96 beats
in all. Blocks of different carriers never interleave. A tone beat that does
not continue the current block, or that is not antenna 0, pair 0 while no
block is open, breaks the order rule. Pair values 24 to 31 always break it.
Configuration beats may stand between any two beats and do not affect the
order. The block checks the rule for every carrier, enabled or not.

On a break the beat is discarded with no memory access, the block is closed,
and the sticky ORDER bit is set. The carrier of the open block and the
carrier of the discarded beat are both affected. Each affected carrier that
is active discards its unfinished period, returns to the armed state (it
waits for its next flagged beat, see below) and queues a status report with
cause ORDER. A period that had already completed is still read out.

Configuration beats
~~~~~~~~~~~~~~~~~~~

Tag of a configuration beat (tag bit 15 = 1):

=========  ================================================
Tag bits   Field
=========  ================================================
15         kind, 1 for configuration
14:9       reserved, ignored
8          1 selects a block register, 0 a carrier register
7          reserved, ignored
6:4        carrier (ignored for block registers)
3:0        register index
=========  ================================================

The register data is tone_data[63:0]. A write takes effect for every beat
after it in the stream. Registers are write-only. Unused indices are ignored.

Carrier registers (one set for each carrier):

=====  ========  ============  =====  =================================================
Index  Name      Bits          Reset  Meaning
=====  ========  ============  =====  =================================================
0      CTRL      [0]           0      enable
1      CELL      [8:0]         0      cell identity N_ID, the Gold sequence's c_init
2      NREP      [6:0]         0      N_rep - 1, so 1 to 128 repetitions per period
3      RANGE     [5:1], [9:8]  0      first NPRACH tone in [5:0] (even, bit 0 ignored), tone count 12 x ([9:8] + 1)
4      MASK      [47:0]        0      bit p set: preamble p is configured
5      THRESH    [31:0]        0      detection threshold, unsigned
6      SEED      [7:0]         0      seed noise floor, a log code
=====  ========  ============  =====  =================================================

A write to registers 1 to 4 or 6 of a carrier that is not disabled is
ignored; it sets the sticky CONFIG bit and queues a status report with cause
CONFIG for that carrier. CTRL and THRESH may be written in every carrier state,
and such a write raises no CONFIG status. When a THRESH write takes effect for
a readout is given under Threshold writes.

Block registers:

=====  ============  ======  =====  ==============================================
Index  Name          Bits    Reset  Meaning
=====  ============  ======  =====  ==============================================
0      RANK          [3:0]   7      order statistic taken as the noise floor, 0 = smallest
1      STATUS_CLEAR  none           any write clears the sticky status bits
=====  ============  ======  =====  ==============================================

RANK may be written at any time and applies to tone beats that follow it. A
rank of HIST_DEPTH or more selects the largest code.

Carrier states
--------------

=========  =========================================================================
State      Behaviour
=========  =========================================================================
disabled   tones ignored (no memory access); registers 1 to 6 writable
seeding    queued for, or being given, its seed floor; tones ignored; THRESH writable
armed      tones ignored until a beat at antenna 0, pair 0 with the first-of-period flag; THRESH writable
active     tones processed; THRESH writable
=========  =========================================================================

Writing CTRL with enable set moves a disabled carrier to seeding. Seeding
writes the SEED code into all HIST_DEPTH entries of the carrier's 192 history
rows, using bank cycles that tones leave idle. Carriers waiting to be seeded
are served one at a time, lowest number first. Seeding one carrier takes at
most 100 clk_core cycles at full tone rate, after which the carrier is armed.
An enable must therefore come at least 100 clk_core cycles before the
carrier's first NPRACH period for every carrier that is seeding or waiting at
that time, itself included: 800 cycles are always enough. A carrier that is
not yet armed at its flagged beat skips that period.

An armed carrier becomes active at its next tone beat at antenna 0, pair 0
with the first-of-period flag set. That beat is processed as symbol group 0
of a new period.

Writing CTRL with enable clear moves any other state to disabled. An enable
written to a carrier that is not disabled, and a disable written to a disabled
carrier, change nothing and raise no status. When a carrier is disabled, an
unfinished period is discarded, any readout of the carrier that has not
finished is dropped, seeding stops, and a status report with cause DISABLE is
queued. A carrier must stay disabled for at least 16 clk_core cycles before it
is enabled again; otherwise its history rows may hold a mix of seed and older
codes.

Periods and the first-of-period flag
------------------------------------

An active carrier counts symbol groups: a period has 4 x N_rep groups, and
each block of the carrier is its next group. The counter defines the period;
the flag is only checked against it, at the antenna 0, pair 0 beat.

==================================  ======================================================================
Case at antenna 0, pair 0           Outcome
==================================  ======================================================================
new period expected, flag set       normal start of a period
new period expected, flag clear     missing flag: FLAG status, carrier armed (this beat ignored); the completed period is still read out
mid-period, flag clear              next group of the period
mid-period, flag set                early flag: FLAG status, unfinished period discarded, a new period starts at this beat
==================================  ======================================================================

A new period is expected after the last beat (antenna 3, pair 23) of group
4 x N_rep - 1, which completes the period and hands it to the readout.

Each carrier has two accumulator halves. A period uses one half; when it
completes, the next period uses the other half. A discarded period's half is
used again by the period that follows it.

Processing of a tone
--------------------

For each lane of a processed beat, with k the tone number (2 x pair + lane):

1. Log energy. E = I x I + Q x Q, an unsigned 32-bit value. For E = 0 the
   code is 0. Otherwise, with e the position of the leading one (0 to 31) and
   m the three bits below it (zeros where E has fewer bits), the code is
   8 x e + L[m], with L = (0, 1, 3, 4, 5, 6, 6, 7), the rounded values of
   8 x log2(1 + m/8).
2. Range. The tone belongs to the carrier's NPRACH band if
   offset <= k < offset + count, with offset and count from RANGE. Tones
   outside the band are not used any further. Offset + count must not exceed
   48; otherwise the preambles of a 12-tone set that extends past tone 47 get
   no tones in some groups, and their sums and reports are undefined.
3. Preamble. With s = (k - offset) div 12 and x = (k - offset) mod 12, the
   preamble is p = 12 x s + n, where n is the index n_init mod 12 whose hopping
   position in the current symbol group is x (3GPP TS 36.211, section
   10.1.6.1, with c_init = N_ID). For symbol group i = 4t + j of the period,
   x(4t) = (n + g(t)) mod 12 with g(0) = 0 and g(t) = f(t) for t > 0,
   x(4t+1) = x(4t) xor 1, x(4t+2) = (x(4t+1) + 6) mod 12 and
   x(4t+3) = x(4t+2) xor 1, where
   f(t) = (f(t-1) + (sum over n = 10t+1 to 10t+9 of c(n) x 2^(n-10t-1)) mod 11 + 1) mod 12,
   f(-1) = 0, and c(n) is the length-31 Gold sequence with N_c = 1600.
   The two tones of a beat always map to preambles of opposite parity.
4. Noise floor. The tone's history row (carrier, antenna, tone) holds its
   HIST_DEPTH most recent noise codes. The floor is the RANK-th smallest of
   them, taken before this tone's own code is added.
5. History update. If MASK bit p is clear, the tone is noise-only and its
   code is shifted into the row, dropping the oldest.
6. Ratio. d = code - floor, or 0 if negative. The linear ratio is
   T[d mod 8] x 2^(d div 8) for d < 64, with
   T = (256, 279, 304, 332, 362, 395, 431, 470), and 65535 for d >= 64. A ratio
   of 256 means the tone equals its floor.
7. Accumulation. The four antennas' ratios of the tone are added, and the
   total is added into preamble p's 32-bit sum in the period's half. Every
   in-band tone of an active carrier is accumulated, configured or not. The
   first symbol group of a period starts each sum from zero.

Readout and detection
---------------------

When a period completes, its half is read out. One carrier is read out at a
time, lowest number first among those waiting. For each preamble p from 0 to
47 that is configured (MASK bit p set) and lies in the band
(p < count), the sum is compared with THRESH; if sum >= THRESH a detection
report is sent. The readout uses accumulator cycles that tones leave idle and
waits while the report path is full.

If a carrier's next period completes before the readout of its previous one
has finished, the rest of that readout is dropped, a status report with cause
DROP is queued, and the new period's readout is queued like any other. A
period completes at clk_core edge L + 15, where L samples its last tone beat,
and reports that the earlier readout wrote into the report path by then still
leave. Disabling a carrier drops its readout (cause DISABLE). Detection
reports written in the two cycles after the CTRL write is sampled can still
leave, at most two of them.

With rpt_ready held high and no status event meanwhile, a readout ends within
250 clk_core cycles of its start.

Threshold writes
~~~~~~~~~~~~~~~~

A readout compares every sum with the THRESH value that stands when the
readout starts, and keeps that value to its end. A THRESH write sampled at
clk_core edge W is used first by the carrier's first readout that starts at
edge W + 2 or later.

A readout starts 16 cycles after its period's last tone beat (antenna 3,
pair 23 of the last group) is sampled, unless another readout is running or
queued ahead of it, in which case it starts when that one ends. A readout
that waits for space in the report path has already started, so a full
report path delays only the readouts queued behind it. With L the edge at
which the period's last tone beat is sampled, and no earlier readout of the
carrier still queued at W + 1, a write is used as follows.

====================================================  ===================================================================
THRESH write to the carrier                            Readout that uses the new value first
====================================================  ===================================================================
before L, or at L + 1 to L + 14                        this period's
at L + 15 or later, no other readout ahead            the next period's
at L + 15 or later, while this period's readout       this period's if that readout starts at W + 2 or later, else the
is queued behind another carrier's                     next period's. Either may occur, and the value is never used later
                                                       than by the carrier's next readout
during this period's readout                           the next period's; the running readout keeps its value
during a readout that is dropped, because the next     the new period's readout, when the write comes before that
period completes first                                 period's last tone beat or within 14 cycles after it, as above
next to a CTRL write that disables the carrier         the write is accepted before and after the disable. The readout is
                                                       dropped, and the value stands for the readouts after the carrier
                                                       is enabled again
====================================================  ===================================================================

When a readout of the carrier is still queued at W + 1 (it waits behind
another carrier's), that queued readout is the first to start after the
write and uses the new value, even where the write falls in the next period.

A THRESH write is one beat, so it cannot meet a CTRL write in one cycle. A
write during a clk_noc reset is accepted, since processing continues. While
the clk_core logic is in reset, THRESH returns to 0 and beats are ignored,
as under Resets; the first beat accepted after the reset can be a THRESH
write.

Reports
-------

Detection report:

=========  ===========================================
Bits       Field
=========  ===========================================
[63:62]    2'b01
[61:59]    carrier
[58:53]    preamble p, 0 to 47
[52:32]    zero
[31:0]     accumulated sum
=========  ===========================================

Status report:

=========  ===========================================
Bits       Field
=========  ===========================================
[63:62]    2'b10
[61:59]    carrier
[58:54]    causes since the carrier's last status report
[53:49]    sticky bits, the same order, block-wide
[48:0]     zero
=========  ===========================================

Cause and sticky bit order: bit 0 ORDER, bit 1 FLAG, bit 2 DROP, bit 3 DISABLE,
bit 4 CONFIG. A sticky bit is set by the event of its cause for any carrier,
and stays set until a STATUS_CLEAR write or a clk_core reset. The sticky field
of a status report is the sticky bits at the time the report enters the report
path, ORed with the report's own causes.

Status events are kept as one pending bit for each carrier and cause, so they
are never lost while the report path is full. Repeated events of one cause
merge into one. When the report path has space, a carrier with pending causes
is sent before any detection report, lowest carrier first, and one status
report carries all of that carrier's pending causes. An event becomes
pending, and a STATUS_CLEAR write takes effect, 15 clk_core cycles after its
beat is sampled. A DROP becomes pending when the next period completes.

Reports of one readout leave in preamble order. The order between reports of
different carriers follows the readout order and is not otherwise specified.

Report interface
~~~~~~~~~~~~~~~~

A report transfers at a rising clk_noc edge with rpt_valid and rpt_ready both
high. Once rpt_valid is high, it and rpt_data hold until the transfer. The
report path holds 17 reports: 16 in the crossing FIFO and one at the port.
While it is full, the readout waits and status events stay pending. The
latency from the last tone beat of a period to its first report is about 21
clk_core cycles plus four clk_noc cycles. Either clock may stop and start
again without a reset. Meanwhile reports wait in the report path, as they do
behind a NoC that is not ready. While clk_noc is stopped and tones keep
coming, readouts can therefore be dropped with cause DROP.

Resets
------

Each reset is synchronized in its own domain by two flip-flops without an
asynchronous clear, so both assertion and release take effect two edges after
the pin changes. Each reset is also synchronized into the other domain to
empty the crossing FIFO on both sides.

==============  ===========================================================================
Reset           Effect
==============  ===========================================================================
rst_core_n      all clk_core state to its reset value: carriers disabled, registers at reset
                values, sticky and pending status cleared, readouts dropped, order tracking
                closed. The FIFO still moves reports to the port at the first two rising
                clk_noc edges after rst_core_n falls, and loses the rest. A report already
                presented on rpt_valid stays until it is transferred. History and
                accumulator contents are kept (a carrier is seeded again when enabled).
rst_noc_n       rpt_valid low, the report at the port and the FIFO's reports are lost.
                Processing continues; the report path counts as full, so readouts wait
                and status events stay pending until the reset ends.
==============  ===========================================================================

No port accepts a transfer while the logic behind it is in reset: tone beats
are ignored while the clk_core logic is in reset, and rpt_valid is low while
the clk_noc logic is in reset. Let E1 be the first rising clk_core edge after
rst_core_n rises. The beat sampled at E1 is ignored and beats sampled from the
next edge on are accepted. On the noc side, rpt_valid can first rise after
the third rising clk_noc edge after rst_noc_n rises. After rst_noc_n falls,
rpt_valid falls at the third rising clk_noc edge, and a transfer at one of
the first three edges completes.

Each reset pin must be held low for at least 18 clk_core cycles and 12
clk_noc cycles with both clocks running, which is 20 ns in every release,
since clk_noc runs at 600 MHz in all of them. That covers the synchronizers
in both domains and the overlap that the crossing FIFO needs to empty both
sides. The longest chain takes 10.0 ns at 900 MHz and 9.7 ns at 1 GHz, so
the minimum is 2.0 and 2.06 times the chain.

Outcomes of requests that meet
------------------------------

==================================================  ==================================================================
Requests                                             Outcome
==================================================  ==================================================================
tone read and write-back of one history bank         cannot meet in a stream that keeps the order rule; when a beat
                                                     at antenna 0, pair 0 of an armed or active carrier follows an
                                                     order break in the next cycle, and the beat in the cycle before
                                                     the break was processed at a pair that is a multiple of 4, that
                                                     beat's history write is dropped: its code is lost, and a read of
                                                     that row by the antenna 0, pair 0 beat sees the row without it
tone read of a row with a write-back pending         the newer data is used (same-row bypass); cannot occur in an
                                                     ordered stream
seed write and tone access to one bank               the tone access goes first; the seed write waits for an idle cycle
accumulator access by tones and by the readout       the tone access goes first; the readout waits
status report and detection report                   the status report goes first
configuration beat within a block                    allowed; the block continues with the next tone beat
THRESH write and a readout of its carrier            see Threshold writes
report path full                                     readout waits, status events stay pending; tones never wait
two carriers waiting for seeding or readout          lowest carrier number first
==================================================  ==================================================================

Throughput
----------

The block accepts a beat in every clk_core cycle without limit, two tones per
cycle, whatever the report interface does.

Releases
--------

This document describes release 1.2. Releases 1.0 and 1.1 differ from it in
one point: a THRESH write to a carrier that is not disabled is ignored and
raises a CONFIG status, as for registers 1 to 4 and 6. Release 1.1 adds only
spare cells to the layout of 1.0, and 1.2 changes only metal layers of 1.1.

=======  ====================================  =======================================
Release  Layout                                THRESH write to an enabled carrier
=======  ====================================  =======================================
1.0      the base layout                       ignored, CONFIG status
1.1      1.0 with spare cells                  ignored, CONFIG status
1.2      1.1 with a metal-only change          accepted, no status
1.3      garret_npd_1ghz, a layout of its own  accepted, no status
1.4      garret_npd_low_power, a layout of     accepted, no status
         its own
1.5      garret_npd_compact, a layout of its   accepted, no status
         own
1.6      garret_npd_hist256, a layout of its   accepted, no status
         own
1.7      garret_npd_hist256_1ghz, a layout of  accepted, no status
         its own
=======  ====================================  =======================================

Release 1.3 is the speed grade garret_npd_1ghz, with clk_core at 1 GHz. Its
cycle behaviour is that of release 1.2 at every port, cycle for cycle, and
every rule of this document holds for it in clk_core and clk_noc cycles.
Only the time values that follow the clk_core period change. The reset
minimum stays 20 ns, which the 12 clk_noc cycles set, and the port delays of
the section Port timing stay as they are.

Release 1.4 is garret_npd_low_power, release 1.2 at 900 MHz with the macro
clocks gated. Its cycle behaviour at every port is that of release 1.2, cycle
for cycle, and every rule and time value of this document holds for it.

Release 1.5 is garret_npd_compact, the compact derivative, which is release
1.4's level on a smaller outline. Its cycle behaviour at every port is that
of release 1.4's level, which is release 1.2's, cycle for cycle, and every
rule and time value of this document holds for it.

Release 1.6 is garret_npd_hist256, the memory derivative,
which is release 1.5's level with the history of both lanes in four
256x256 macros. Its cycle behaviour at every port is that of release 1.5's
level, which is release 1.2's, cycle for cycle, each carrier's arming cycle
included, and every rule and time value of this document holds for it.

Release 1.7 is garret_npd_hist256_1ghz, release 1.6's level with clk_core at
1 GHz. Its RTL is release 1.6's, so its cycle behaviour at every port is that
of release 1.6's level, cycle for cycle, each carrier's arming cycle
included, and every rule of this document holds for it in clk_core and
clk_noc cycles. As for release 1.3, only the time values that follow the
clk_core period change, the reset minimum stays 20 ns, and the port delays
of the section Port timing stay as they are.
