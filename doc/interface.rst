.. ----------------------------------------------------------------------
.. interface.rst    PRAX ports, registers and behaviour
.. ----------------------------------------------------------------------

=================================
PRAX interface specification
=================================

1 Design
========

PRAX takes four antenna streams of one 100 MHz NR carrier in two forms.
Time-domain samples from the DFE are mixed to DC, decimated from
122.88 MS/s to 1.28 MS/s and cut into PRACH long-preamble windows of 1,024
samples per stream. Subcarriers from the uplink FFT are filtered into SRS
regions or cut into data sections. All of them are stored in a pool of
eight 256 x 128 SRAM banks, and every finished occasion leaves as 128-bit
AXI4-Stream beats toward the fronthaul framer, oldest ready first.
Software arms PRACH windows and SRS symbols over AXI4-Lite.

Every behaviour that can be seen at the ports and registers is given
here. A testbench that follows this document and the reference model
needs nothing else.

2 Ports
=======

The following table lists the ports. Inputs on core_clk are sampled at
the rising edge of core_clk, AXI4-Lite and irq at the rising edge of
cfg_clk.

================ ===== ====== ========= ====================================================
Port             Dir   Width  Clock     Function
================ ===== ====== ========= ====================================================
core_clk         in    1                1.0 GHz clock of everything but the AXI4-Lite shell
cfg_clk          in    1                500 MHz, core_clk divided by two, rising together
core_rst_n       in    1      async     core reset, active low
cfg_rst_n        in    1      async     configuration shell reset, active low
dfe_valid        in    1      core_clk  a DFE sample is offered
dfe_stream       in    2      core_clk  antenna stream of the sample
dfe_i            in    16     core_clk  in-phase, two's complement
dfe_q            in    16     core_clk  quadrature, two's complement
dfe_frame_start  in    1      core_clk  first sample of stream 0 in a radio frame
fft_valid        in    1      core_clk  a subcarrier is offered
fft_stream       in    2      core_clk  antenna stream of the subcarrier
fft_i            in    16     core_clk  in-phase, two's complement
fft_q            in    16     core_clk  quadrature, two's complement
fft_symbol_start in    1      core_clk  first subcarrier of one stream's symbol
fft_symbol       in    4      core_clk  symbol in slot (0 to 13), read with fft_symbol_start
fft_slot         in    5      core_clk  slot in frame (0 to 19), read with fft_symbol_start
disp_tdata       out   128    core_clk  dispatch beat
disp_tvalid      out   1      core_clk  beat valid
disp_tready      in    1      core_clk  framer accepts the beat
disp_tlast       out   1      core_clk  last beat of a section
disp_tuser       out   1      core_clk  header beat of a section
axil_awaddr      in    12     cfg_clk   AXI4-Lite write address (byte address)
axil_awvalid     in    1      cfg_clk
axil_awready     out   1      cfg_clk
axil_wdata       in    32     cfg_clk
axil_wstrb       in    4      cfg_clk   ignored, every write is a full word
axil_wvalid      in    1      cfg_clk
axil_wready      out   1      cfg_clk
axil_bresp       out   2      cfg_clk
axil_bvalid      out   1      cfg_clk
axil_bready      in    1      cfg_clk
axil_araddr      in    12     cfg_clk
axil_arvalid     in    1      cfg_clk
axil_arready     out   1      cfg_clk
axil_rdata       out   32     cfg_clk
axil_rresp       out   2      cfg_clk
axil_rvalid      out   1      cfg_clk
axil_rready      in    1      cfg_clk
irq              out   1      cfg_clk   interrupt, active high, level
scan_en          in    1      both      scan shift enable, 0 in functional use
test_mode        in    1      both      test mode, 0 in functional use
scan_in          in    8      both      scan chain inputs
scan_out         out   8      both      scan chain outputs
================ ===== ====== ========= ====================================================

A sample on either input is two 16-bit halves. Wherever a sample is
stored or sent it is one 32-bit word with I in bits 15 to 0 and Q in
bits 31 to 16.

3 Clocks and resets
===================

3.1 Clocks
----------

cfg_clk is core_clk divided by two outside the block, and its rising
edges coincide with every other rising edge of core_clk. Paths between
the two clocks are ordinary synchronous paths. In scan shift both pins
carry the same 100 MHz tester clock.

3.2 Resets
----------

Each reset pin is asynchronous at the pin. Both its assertion and its
release pass a two-stage synchronizer clocked by its own domain, and each
domain leaves reset at the second rising edge of its clock after its pin
rises. The shell enters reset at the second rising edge of cfg_clk after
cfg_rst_n falls. The shell samples the core's synchronized reset at every
cfg_clk edge, and the core enters reset at the cfg_clk edge at which the
shell takes it, which is the third or fourth rising edge of core_clk after
core_rst_n falls. The shell sees the core leave reset at the next cfg_clk
edge, and the core sees the shell's reset one core_clk edge later. A reset
pulse must last at least three cycles of its clock.

The following table gives the effect of each reset alone.

============ ==========================================================================
Reset        Effect
============ ==========================================================================
core reset   Clears the front end, the selector, the occasion table, the dispatch
             pipeline, every register of section 8 and every counter, and frees every
             bank. DFE and FFT samples offered while the core is in reset are not taken.
             disp_tvalid is low during the reset, so a section being sent is cut short
             without disp_tlast. An AXI4-Lite access that is in flight when the core
             enters reset, one accepted at that edge included, is answered with
             SLVERR (reads return 0). After the reset each DFE stream
             waits for its next frame start (section 4.1). The FIR delay-line SRAM is
             not cleared, and taps not written since the reset read as zero.
cfg reset    Returns the shell to idle and drops any response that was not yet given.
             An access in flight may or may not have taken effect in the core. The core
             keeps running on its current configuration.
============ ==========================================================================

axil_awready, axil_wready and axil_arready are low in every cfg_clk cycle
in which the shell's synchronized reset or its copy of the core's
synchronized reset is asserted, so no access is accepted at a cfg_clk edge
after either domain has entered reset until both have left it. They rise
at the earliest in the cycle after both have ended. A transfer offered in the first cycle after a
reset ends is accepted in the normal way once ready is high.

The framer must discard a section that has not ended when it sees a
header beat (disp_tuser) or when the block is reset.

3.3 Test mode
-------------

With test_mode high, each reset pin replaces its domain's synchronized
reset, and every SRAM's chip enable is held low. Registers take the reset
at the next rising edge of their clock. Outputs that a reset gates can
follow the pin at once, without a clock edge (disp_tvalid follows
core_rst_n, and the AXI4-Lite ready and valid outputs follow cfg_rst_n).
scan_en selects shift in every scan flip-flop and opens every clock gate.
Both pins must be 0 in functional use.

4 DFE path and PRACH windows
============================

4.1 Samples and frame alignment
-------------------------------

A DFE sample is taken in each core_clk cycle with dfe_valid high, for
the stream on dfe_stream. Samples of the four streams may come in any
order, including back-to-back samples of one stream. Nothing throttles
the input.

A sample of stream 0 with dfe_frame_start high marks a frame start.
dfe_frame_start is ignored on every other sample. For each stream, the
frame-first sample is its first sample taken at or after the marked one
(for stream 0 the marked sample itself).

After a core reset a stream ignores its samples until its first
frame-first sample. At every frame-first sample of a stream:

* the NCO phase of that stream is set to 0 and NCO_FCW is loaded as the
  stream's frequency word, so a new frequency takes effect here;
* the stream's decimated sample index restarts at 0;
* if the stream was not yet aligned since reset, or its group count
  (below) is not 0, the stream realigns: the group count is set to 0,
  the stream's CIC integrators and comb delays are cleared before the
  sample is integrated, and its FIR history restarts, so its taps read as
  zero until written again.

Otherwise the CIC and FIR states are kept. A frame holds 1,228,800
samples per stream, a multiple of 96, so in steady operation the group
count is already 0 at a frame start and the filters run on undisturbed.
Clearing the CIC at a realignment keeps its output within 16 bits, since
combs that span other than 24 samples would otherwise give outputs of
any value.

4.2 Mixer
---------

For each sample x = x_I + j x_Q of an aligned stream, the stream's 32-bit
phase p gives n = p[31:22]. The cosine and sine are taken from the table
T[k] = round(32767 sin(2 pi (k + 0.5) / 1024)) for k = 0 to 255 (no entry
is exactly halfway) as follows, with q = n[9:8] and k = n[7:0].

=== ============ ============
q   sine s       cosine c
=== ============ ============
0   T[k]         T[255 - k]
1   T[255 - k]   -T[k]
2   -T[k]        -T[255 - k]
3   -T[255 - k]  T[k]
=== ============ ============

The mixer gives y_I = x_I c - x_Q s and y_Q = x_I s + x_Q c, each divided
by 2^15, rounded half to even and saturated to 16 bits. The phase then
advances by the stream's frequency word, modulo 2^32. The frame-first
sample is mixed with phase 0. To move an allocation at frequency f to
DC, NCO_FCW is -f / 122.88 MHz x 2^32.

4.3 CIC decimator
-----------------

Each stream has five integrators and five combs for I and for Q, all 39
bits wide and wrapping modulo 2^39. For every mixer output y of the
stream, I1 = I1 + y, then I2 = I2 + I1, and so on to I5, each stage
taking the new value of the one before.

The stream's group count counts its samples from 0 to 95 and then wraps.
The samples with group count 23, 47, 71 and 95 each produce a CIC output
after their integration: C1 = I5 - D1 and D1 = I5, then C2 = C1 - D2 and
D2 = C1, and so on to C5 = C4 - D5 and D5 = C4. The output is C5 divided
by 2^23 and rounded half to even (bits 38 to 23 with rounding). The gain
of 24^5 lies below 2^23, so the result always fits 16 bits.

4.4 FIR decimator
-----------------

Each stream's CIC outputs enter its FIR delay line of 48 taps. After the
CIC output of group count 95 enters, the FIR computes

    acc = sum over k = 0 to 23 of h[k] (x[k] + x[47 - k])

where x[0] is the newest CIC output, x[47] the oldest, and a tap not
written since the history restarted reads as zero. The coefficients h[k]
are the 18-bit signed values of FIR_COEF0 to FIR_COEF23. The output is
acc divided by 2^17, rounded half to even and saturated to 16 bits. One
FIR output is made for every 96 input samples, at 1.28 MS/s per stream.

The FIR outputs of a stream are numbered by the decimated sample index,
which starts at 0 for the group that begins with the frame-first sample
and counts modulo 2^14. A frame holds indices 0 to 12,799. A coefficient
written while samples flow takes effect within one output per stream,
and an output being computed during the write may mix old and new
coefficients.

4.5 PRACH windows
-----------------

A write to PRACH_ARM arms one window with a start index S and a 16-bit
tag. Each stream's window opens at the first FIR output of that stream
with index S that is made after the arm was accepted, and takes that
output and the next 1,023. The four streams open independently, so an
arm should be accepted at least two decimated samples (1.6 us) before
index S to open all four in the same frame.

Each stream of the window takes one bank of its own at its first sample.
The window is complete when the last line of every stream has been
written.

5 FFT path, SRS regions and data sections
=========================================

5.1 Subcarriers
---------------

The FFT delivers a symbol stream by stream, each stream's subcarriers in
ascending order. A subcarrier with fft_valid and fft_symbol_start high
begins the symbol of stream fft_stream, with the slot and symbol numbers
on fft_slot and fft_symbol, and has subcarrier index 0. Each later
subcarrier of the same stream without fft_symbol_start has the next
index. Subcarriers with an index above 3,275 (273 PRBs of 12), subcarriers
of another stream without fft_symbol_start, and subcarriers before the
first fft_symbol_start after reset are ignored. PRB number m holds
subcarriers 12 m to 12 m + 11.

5.2 SRS regions
---------------

A write to SRS_ARM arms one SRS occasion with a slot, a symbol, a comb of
2 or 4, an offset below the comb, and a PRB range P0 to P0 + NP - 1. A
stream's symbol start whose slot and symbol match an armed, filling or
discarded SRS occasion, for a stream whose region in that occasion has
not yet begun, begins that stream's region. The region keeps the
subcarriers with 12 P0 <= index < 12 (P0 + NP) and index mod comb =
offset, so each stream keeps n = 12 NP / comb samples (at most 1,024).
Nothing else of that stream's symbol is kept.

Where n is at most 512, streams 0 and 1 share one bank (stream 0 in lines
0 to 127, stream 1 from line 128) and streams 2 and 3 share another. The
shared bank is taken at the first kept sample of whichever stream of the
pair comes first. Where n is above 512, each stream takes a bank of its
own at its first kept sample. A line that is not filled at the end of a
stream's region is completed with zero samples. The occasion is complete
when the last line of every stream has been written.

5.3 Data sections
-----------------

With CTRL.DATA_EN set, a stream's symbol that begins no SRS region is a
data symbol. CTRL.DATA_EN is read at each stream's symbol start, as
DATA_RANGE is. The data range, PRBs D0 to D0 + DN - 1 from DATA_RANGE, is
cut into the fewest sections of at most 85 PRBs, m = ceil(DN / 85). The
first (DN mod m) sections have floor(DN / m) + 1 PRBs and the rest
floor(DN / m), in ascending order (273 PRBs give 69, 68, 68 and 68). Each
section keeps every subcarrier of its PRBs, is an occasion of its own,
and takes one table entry and one bank at its first sample. It is
complete when its last line has been written.

5.4 Interrupted regions
-----------------------

A symbol start that arrives while a kept region of the current stream
has not reached its last kept subcarrier discards the occasion of that
region (section 6.3).

6 Occasions and banks
=====================

6.1 Occasion table
------------------

Each PRACH window, SRS symbol and data section is an occasion and holds
one entry of the occasion table, which has OCC_ENTRIES entries (section
8). An entry is held from the arm (or a data section's first sample)
until the read of the occasion's last line is issued, together with its
last bank. Armed occasions (PRACH and SRS), discarded ones that keep
their entry included, may hold at most OCC_ENTRIES - 8 entries at once.
The other eight are kept for data sections, which hold one bank each, so
a data section finds no entry only when no bank is free either. Entries
are split by kind: data sections take entries 0 to 7 and armed occasions
entries 8 to OCC_ENTRIES - 1, so neither kind waits for the other. An arm
write never names an entry. An arm write and a data section's first
sample in the same cycle take different entries.

An occasion passes through the states armed (PRACH and SRS only),
filling, ready and dispatching, and its entry is then free again. It is
opened in the cycle its first sample is taken into a bank's write
gather, and it becomes ready in the cycle its last line is written
(completion).

6.2 Banks
---------

A bank belongs to at most one occasion. It is taken together with its
write gather when the first sample for it arrives, never at arming, and
it returns to the free pool once the read of its last line has been
issued by dispatch. A bank or entry released in one cycle can be taken
again from the next. Each bank's write gather holds one line of four
samples and writes it to the bank in the cycle it completes. Sample j of
a line (j = 0 to 3) lies in bits 32 j + 31 to 32 j, and line l of a
stream's region holds its samples 4 l to 4 l + 3. A free bank is chosen
from bank 0 upward for PRACH windows and from bank 7 downward for FFT
occasions.

6.3 Discarded occasions
-----------------------

An occasion is discarded when a sample that must take a bank finds none
free, when a data section finds no free entry, or when its region is
interrupted (section 5.4). A discarded occasion gives up its banks at
once and sends nothing. Its total sample count (4,096 for a PRACH window,
4 n for an SRS occasion, 12 times the PRB count for a data section) is
added at once to DROP_DFE or DROP_FFT, DISCARDS counts one, and
STATUS.DISCARD is set. A discarded PRACH window or SRS occasion keeps its
entry, without banks, until each of its streams has passed the end of its
window or region, so that its remaining samples are recognized and
ignored, and is then freed. A stream whose region is interrupted counts
as passed at the interruption.

7 Dispatch
==========

7.1 Sections and beats
----------------------

A ready occasion is sent as one section per stream, in stream order
(one section for a data section), and its sections follow one another
without other occasions in between. A section is one header beat with
disp_tuser high, then ceil(n / 4) data beats, the lines of the stream's
region in order, with disp_tlast high on the last. Beats follow the
AXI4-Stream rules: disp_tdata, disp_tlast and disp_tuser hold while
disp_tvalid is high and disp_tready is low. With disp_tready held high
an occasion normally leaves at one beat per cycle.

The following table gives the header beat. Fields not listed are zero.

========== =========================================================
Bits       Field
========== =========================================================
1:0        kind (0 PRACH window, 1 SRS, 2 data section)
3:2        stream
4          comb (0 for comb 2, 1 for comb 4), SRS only
6:5        comb offset, SRS only
11:8       symbol, SRS and data
16:12      slot, SRS and data
42:32      sample count n of the section (1 to 1,024)
63:48      section sequence number
72:64      first PRB, SRS and data
88:80      PRB count, SRS and data
109:96     start index S, PRACH only
127:112    tag, PRACH only
========== =========================================================

The sequence number counts sections sent since the core reset, from 0,
modulo 2^16.

7.2 Order and timing
--------------------

Among ready occasions the one opened first leaves first. Two occasions
opened in the same cycle are ordered with the PRACH window first. The
choice is made when the previous occasion's last read has been issued,
so an occasion that becomes ready while another is being sent waits for
it.

With no other occasion being sent, every occasion's header beat is
presented within 8 cycles of its completion. The last line of an FFT
occasion is written at the third rising edge of core_clk after its last
kept subcarrier is taken at the port.

A PRACH window whose completion finds no other occasion being sent or
waiting leaves, with disp_tready held high, within 1,200 cycles of the
rising edge at which the last DFE sample of its last group was taken.

7.3 Figures of the sustained workload
-------------------------------------

The testbench reports three figures from these rules.

==================== ======== ===================================================
Figure               Limit    Measured
==================== ======== ===================================================
window_drain_cycles  1,200    from the edge taking the window's last DFE sample to
                              the edge accepting its last beat, for a window with
                              no other occasion being sent or waiting
first_beat_cycles    8        from the write of an FFT occasion's last line (three
                              edges after its last kept subcarrier) to the edge at
                              which its header beat is first valid, with no other
                              occasion being sent
dropped_samples      0        DROP_DFE plus DROP_FFT at the end of the run
==================== ======== ===================================================

8 Registers
===========

8.1 Access
----------

Registers are 32 bits wide at word addresses. Address bits 1 and 0 are
ignored. Each access is carried to the core and answered from there.
Accesses are carried out in the order in which they are accepted, a
write being accepted once both its address and its data have been. A
write and a read accepted in the same cycle are carried out write first.
Writes to read-only registers are ignored and answered OKAY, and reads of
write-only registers return 0. An address not in the table is answered
with DECERR. The following table gives the response codes.

======== ======== ============================================================
bresp    Code     Cause
======== ======== ============================================================
0b00     OKAY     normal access
0b10     SLVERR   refused write (PRACH_ARM, SRS_ARM, DATA_RANGE), or an access
                  in flight at or accepted during a core reset
0b11     DECERR   unmapped address
======== ======== ============================================================

8.2 Register map
----------------

The following table lists the registers. Every value is cleared by a
core reset to the reset value shown.

====== ============ ==== ============ =================================================
Offset Name         Type Reset        Fields
====== ============ ==== ============ =================================================
0x000  ID           RO   0x50524158   "PRAX"
0x004  CONFIG       RO   see fields   [7:0] OCC_ENTRIES, [15:8] arm limit
                                      (OCC_ENTRIES - 8), [19:16] banks (8)
0x008  CTRL         RW   0            [0] DATA_EN
0x00C  STATUS       W1C  0            [0] ARM_REFUSED, [1] DISCARD, [2] SENT (an
                                      occasion's last beat was accepted)
0x010  IRQ_ENABLE   RW   0            [2:0] enables for the STATUS bits
0x014  ARM_CLEAR    WO                writing 1 to [0] cancels every armed occasion
                                      that has not opened
0x020  NCO_FCW      RW   0            frequency word, loaded at each frame start
0x030  DATA_RANGE   RW   0x01110000   [8:0] first PRB D0, [24:16] PRB count DN
0x040  PRACH_ARM    WO                [13:0] start index S, [31:16] tag
0x044  SRS_ARM      WO                [4:0] slot, [8:5] symbol, [9] comb (1 for 4),
                                      [11:10] offset, [20:12] first PRB P0,
                                      [29:21] PRB count NP
0x048  OCCUPANCY    RO   0x00080000   [7:0] PRACH windows and SRS occasions
                                      holding an entry, in any state (the
                                      count held against the arm limit),
                                      [15:8] live occasions, [19:16] free banks
0x060  DROP_DFE     RO   0            samples lost on the DFE side, saturating
0x064  DROP_FFT     RO   0            samples lost on the FFT side, saturating
0x068  DISCARDS     RO   0            occasions discarded, saturating
0x06C  REFUSED      RO   0            arm writes refused, saturating
0x070  SECTIONS     RO   0            sections whose header beat was accepted,
                                      saturating
0x080  FIR_COEF0    RW   0            [17:0] h[0], two's complement; h[k] at
 ...                                  0x080 + 4 k, to FIR_COEF23 at 0x0DC
0x100  FRAME_POS    RO   0            [13:0] index of stream 0's latest FIR output,
                                      [31] stream 0 aligned
====== ============ ==== ============ =================================================

DATA_RANGE resets to D0 = 0 and DN = 273. A write with DN = 0 or
D0 + DN > 273 is refused with SLVERR and leaves the register unchanged.
It sets no STATUS bit and does not count in REFUSED. The selector reads
DATA_RANGE at each stream's symbol start. Register bits not listed, and
FIR_COEF bits 31 to 18, read as zero.

A hardware event and a W1C write to the same STATUS bit in one cycle
leave the bit set. irq is high while any STATUS bit and its enable are
both set, and follows STATUS within three cfg_clk cycles.

8.3 Arming
----------

A PRACH_ARM write is refused if S is above 12,799, if another PRACH
window is armed, filling, or discarded and still holding its entry, or
if the armed occasions already hold the arm limit of entries.

An SRS_ARM write is refused if the slot is above 19, the symbol above 13,
the offset not below the comb, NP is 0, P0 + NP is above 273, 12 NP /
comb is above 1,024, an SRS occasion with the same slot and symbol is
armed, filling, or discarded and still holding its entry, or the armed
occasions already hold the arm limit of entries.

A refused write arms nothing, is answered with SLVERR, sets
STATUS.ARM_REFUSED and counts in REFUSED. An accepted arm is answered
with OKAY once the entry is armed.

9 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on
one address or resource.

================================================ =====================================================
Case                                             Outcome
================================================ =====================================================
gather write and dispatch read on one bank in    The write is made and the read is issued in the next
one cycle                                        cycle. Dispatch reads only banks of ready occasions,
                                                 which take no more writes, so this does not occur in
                                                 normal operation.
two occasions complete in one cycle              Both become ready, and the one opened first is sent
                                                 first.
a DFE-side and an FFT-side first sample need a   The PRACH window takes the lowest free bank and the
bank in one cycle                                FFT occasion the highest. With one bank free the PRACH
                                                 window gets it and the FFT occasion is discarded.
an arm write while the table holds the arm       Refused (section 8.3). An arm never lands on a live
limit, or an SRS_ARM for a slot and symbol       entry.
already armed, filling or discarded
SRS_ARM and a symbol start of its slot and       The stream's region begins with this symbol or with
symbol between the write's acceptance and its    the stream's next symbol of that slot and symbol.
response
AXI4-Lite write and read of one register         Write first, so the read returns the written value.
accepted together
STATUS bit set by hardware and cleared by W1C    The bit stays set.
in one cycle
counter read while it counts                     The value before or after the count, order free.
CTRL.DATA_EN written at a stream's symbol start  The symbol is taken with the old or the new value.
NCO_FCW written at a stream's frame-first sample The stream loads the whole old or the whole new word.
ARM_CLEAR while a window or region is opening    An occasion whose first sample is taken in that cycle
                                                 is opened and not cancelled. One whose first sample
                                                 finds no bank in that cycle is cancelled and not
                                                 counted as discarded. ARM_CLEAR never cancels an
                                                 occasion already discarded.
ARM_CLEAR and a symbol start that matches an     The symbol begins the region, and the occasion is
armed SRS occasion                               then cancelled and its subcarriers ignored unless it
                                                 has opened (row above), or the symbol begins no
                                                 region and, with DATA_EN set, is a data symbol. No
                                                 bank or entry stays held in either case.
================================================ =====================================================
