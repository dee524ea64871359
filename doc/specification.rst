.. ----------------------------------------------------------------------
.. specification.rst    PRAX block specification and implementation plan
.. ----------------------------------------------------------------------

=========================
PRAX block specification
=========================

1 Design
========

PRAX is the uplink PRACH and SRS extraction scheduler of one slice of a
64T64R O-RAN radio unit. Each of the sixteen slices serves four antenna
streams of one 100 MHz NR carrier. The block mixes, decimates and windows
the DFE's time-domain samples for PRACH, selects SRS regions and data
sections from the uplink FFT's subcarriers, stores both in a pool of
eight SRAM banks, and sends finished occasions to the fronthaul framer.
Its ports, registers and behaviour are given in the interface
specification.

The block is hardened flat as the level ``prax`` on ASAP7 at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C), with nine SRAM macros. Its size is
set by ``OCC_ENTRIES``, the number of occasion-table entries, which the
architecture allows from 12 to 32 (section 5).

2 Clocks, resets and modes
==========================

The following table gives the clocks.

========= =============== ================ ========================================
Clock     Period (func)   Period (shift)   Contents
========= =============== ================ ========================================
core_clk  1.000 ns        10.0 ns          everything but the AXI4-Lite shell
cfg_clk   2.000 ns        10.0 ns          AXI4-Lite shell and irq
========= =============== ================ ========================================

cfg_clk is made by dividing core_clk by two at the SoC top, so its edges
coincide with every other core_clk edge at the block's pins. Both are
defined from time zero and timed as related clocks. The shell hands each
access to the core-side register file by a toggle handshake whose
request, address and data stay stable until the core answers, so every
path between the domains is a synchronous single-cycle path with at least
1 ns of setup window and needs no synchronizer. The cfg_clk tree is
balanced to core_clk at the crossing registers to keep hold repair small.

The trees are built by the flow's tree builder with BUFx4 to BUFx12f
buffers, clock wires modelled on M5 and leaf clusters at most 25 um
across, and then adjusted by
``flow/cts_post.tcl`` and ``flow/clock_balance.tcl`` before timing repair.
The SRAM clock pins are taken off the net while the tree is built, since
the builder would give them a macro tree of their own. Each SRAM is then
clocked through a BUFx8 beside its pin, driven from the nearest tree net
whose arrival leads the register mean by 60 to 170 ps. Delay buffers are
added ahead of every clock gate whose registers arrive more than 12 ps
before the core_clk register mean, ahead of each SRAM's buffer until it
leads the register mean by 30 ps, and at the root of the cfg_clk tree
until its crossing registers arrive with those of core_clk. The SRAM
lead takes up part of the 50 ps hold time of the SRAM inputs, and the
read paths to dispatch gain it. Before that, every leaf net whose
registers and driver span more than 30 um is split in two halves, because
such leaves gave clock pin slews above the 60 ps limit once routed. The
half farther from the driver goes to a copy of the driver, placed at its
registers' centre and fed from the driver's own input net, so that every
register keeps the depth of its leaf. A BUFx8 inserted below the driver
for each half, as first done, put the split leaves one or two stages
after the rest and left FFT port registers 69 ps after the core_clk mean
(run P11), against sign-off's 50 ps port skew limit.

The delay chain at the cfg_clk root is trimmed once more on the routed
and extracted database (``flow/eco.tcl``). Its buffers are taken from LVT
to SLVT, or to RVT, one at a time until the mean of the slow and fast
corners' differences at the crossing registers is within 8 ps. This moves
no cell and no wire. The placement estimate had left the cfg_clk side
37 ps late at SS once routed (run P10), and the global routes' estimate
puts both trees 30 to 55 ps later than extraction, so neither can set
the balance to within the 30 ps limit.

The same stage repairs a setup miss that extraction still shows, until
the worst setup slack is 2 ps, by threshold voltage alone. The leaf of
the capturing register goes to RVT, or the leaf of the launching
register to SLVT. Where neither helps, as on a path from an input port,
one of the eight cells nearest the path's endpoint goes to SLVT. A change
is kept only when the endpoint's setup slack improves, the worst setup
slack does not fall, and the worst hold slack stays at or above the lower
of its value before and 4 ps. The stage reads the source constraints
again once the parasitics are in, so that the port budgets count from
the routed tree's mean arrival as sign-off's do. The 2 ps cover the
difference between the stage's view, with both corners and the flow's
own extraction, and sign-off's single-corner view, which was up to 2.1 ps
at the worst endpoint of run P11. Repairs that add buffers are not made
on the routed database, because the changed nets would need routing
again.

The following table gives the result on run P12 at the slow corner, from
``scripts/clock_report.tcl`` on the final database with its extracted
parasitics.

============================================= ===========================
Quantity                                      Run P12, final database
============================================= ===========================
Clock leaves split                            60, in two rounds
Delay buffers ahead of clock gates            156 at 77 gates
cfg_clk chain buffers taken to SLVT           2 of 13
Clock leaves trimmed for setup                3
core_clk register mean arrival                383 ps (fast 222 ps)
core_clk register skew                        80 ps (fast 47 ps)
SRAM clock pins against the register mean     -41.2 to -24.9 ps
cfg_clk against core_clk, crossing registers  +9.3 ps (fast -2.0 ps)
Port registers against the mean               -44.9 to +22.5 ps
============================================= ===========================

Each domain's reset pin passes a two-stage synchronizer
(``prax_reset_sync``) on both edges. The core enters reset only at the
cfg_clk edge at which the shell's register ``core_reset_seen`` takes the
core's synchronized reset, so the shell's ready outputs are already low
when the core's registers are cleared. Every other flop has a synchronous
reset, since no ASAP7 scan flop has an asynchronous one, and
``prax_clock_gate`` ORs its domain's reset into the gate's enable so that
gated registers are cleared too.

The block has two modes. In ``func``, scan_en and test_mode are held at 0
by case analysis. In ``shift``, test_mode is held at 1 and scan_en is a
timed input with a 4.0 ns budget, so that the mode times shift, capture
and the scan enable network at 100 MHz. test_mode bypasses the reset
synchronizers and holds every SRAM's chip enable low. Like every other
input it is buffered beside its pin, and its nets are repaired for slew
and capacitance with the case analysis lifted, after placement and after
global routing, since a repair passes over a net held constant.

3 Units
=======

Every unit is a module of its own. SRAMs, clock gates and synchronizers
sit behind wrappers. The following table gives the units.

=================== ====================== ===========================================================
Unit                Module                 Function
=================== ====================== ===========================================================
NCO                 prax_nco               input register, frame alignment, 32-bit phase per stream,
                                           quarter-wave table
Mixer               prax_mixer             four 16x16 multipliers in four stages, rounding, saturation
CIC                 prax_cic               order 5, decimation by 24, 39-bit state per stream
FIR                 prax_fir               48 taps, symmetric, decimation by 4, delay lines in SRAM
PRACH capture       prax_prach_capture     opens windows at their index, 1,024 samples per stream
SRS selector        prax_srs_select        input register, comb and PRB range, data section cutting
Write gathers       prax_bank_gather (8)   one 128-bit line and its address per bank
Bank arbiter        prax_bank_arbiter      single-cycle grant per bank, writes before reads
Occasion table      prax_occasion_table    entries, arming, bank ownership, age order, ready select
Dispatch            prax_dispatch          header beat, bank read pipeline, four-beat output queue
Configuration       prax_axil_slave,       AXI4-Lite shell on cfg_clk, register file on core_clk
                    prax_regs
Wrappers            prax_sram_256x128,     SRAMs, ICG cells and reset synchronizers
                    prax_sram_128x64,
                    prax_clock_gate,
                    prax_reset_sync
=================== ====================== ===========================================================

The front end takes one sample per cycle with no backpressure, from any
stream in any order. Each stream keeps its own NCO phase, CIC state and
FIR delay line. The CIC integrators run at the input rate with one adder
per stage for I and for Q, while the combs and the FIR are shared across
streams at the decimated rates (5.12 and 1.28 MS/s per stream). Each
39-bit integrator is split into a 20-bit low part and a 19-bit high part.
The high part runs one cycle behind the low part and takes its carry from
a register, so that back-to-back samples of one stream still need no
stall while no carry chain is longer than 20 bits. The FIR
delay lines fill the 128 x 64 SRAM, two samples a word, as a ring of 64
samples per stream. A ring of 48 would let a stream's newest word
overwrite the oldest taps of its own job while that job waits behind the
other three streams.

4 Memories
==========

The nine macros are the platform's ASAP7 SRAM views with simulation
models of the project's own. The following table gives them.

=========================== ================ ============== ============ ==================
Instances                   Macro            Size (um)      Words x bits Use
=========================== ================ ============== ============ ==================
u_bank_0 to u_bank_7        fakeram_256x128  16.72 x 84.00  256 x 128    bank pool
u_fir.u_fir_delay           fakeram7_128x64  16.72 x 21.60  128 x 64     FIR delay lines
=========================== ================ ============== ============ ==================

Both are single-port, with every pin on M4 along the west edge, and read
data 218 ps after the clock. The models return the old word on a read,
replace the word on a write, and give unknown read data after every cycle
without a read, so the RTL registers what it needs. The Liberty views are
typical only, so timing through the macros takes a 10% derate and every
figure that rests on them is an estimate. For IR analysis each bank draws
3 mW and the delay-line SRAM 1.5 mW in total.

5 Timing budgets
================

Every path is timed at SS with 5% OCV on cells and nets, 30 ps setup and
8 ps hold uncertainty, scan flops and clock gates in place. The
following table gives the paths expected to bind and how the RTL meets
them.

=========================================== ============================== =========================================
Path                                        Estimate at SS                 Means
=========================================== ============================== =========================================
bank clock to dispatch read register        218 + 22 derate + 130 wire +   AND-OR mux per bank group, 2:1 at the
                                            70 mux + 25 setup + 30 = 495   register
gather line full to SRAM enable             60 + 40 + 50 + 30 + 10 = 190   grant logic beside each bank's pins
16x16 multiply                              750 over four stages           digit products, then sums
CIC integrator with stream select           about 280                      20-bit and 19-bit parts, one cycle apart
age matrix select at 32 entries             about 450                      registered ready and age bits
DFE or FFT input to first register          1,000 - 450 or 400 - 60        first register beside the pins
dispatch register to output                 1,000 - 500 - 60 = 440         output flops beside the pins
=========================================== ============================== =========================================

6 Vt plan
=========

Flops and the clock tree use LVT, except for the buffers of the cfg_clk
delay chain and the clock leaves that the routed stage trims (section 2). Synthesis and repair may use RVT and
SLVT, but SLVT stays at or below 32% of cells after every stage.
``scripts/vt_mix.tcl`` counts the mix after each stage and fails the run
above the cap.

6.1 Vt recovery ECO
-------------------

Leakage is recovered after sign-off by an ECO on the closed, routed
database (``make vt``, ``eco/vt_recovery.tcl``). The frozen RTL and flow
scripts stay as they are, and the ECO writes the flow variant ``vt``
beside ``base``, with its own GDS and its own sign-off configuration
(``signoff/prax_vt.toml``). Every cell outside the clock network moves to
the highest-Vt flavour of the same function and drive that keeps timing:
LVT and SLVT cells are tried at RVT, and an SLVT cell that can't reach RVT
is tried at LVT.

Clock buffers, clock gates, registers and every cell with a pin on a clock
network keep their masters. Registers are not candidates, because their
flavour sets the load on the leaf nets and the clock-to-output delay that
the trees, the SRAM clock buffers and the cfg_clk crossing balance of
section 2 were built around.

A swap is legal when the func mode still meets the following at every
endpoint, timed with the flow's extracted parasitics and the sign-off SDC
(5% OCV, 30 ps setup and 8 ps hold uncertainty): setup at SS and hold at
SS and FF at or above the margin of the table below, or, for an endpoint
that started below its margin, no lower than it started. Slew and
capacitance misses may not grow in number. The shift mode is timed before
and after at SS and FF, and each of its worst slacks must stay at or
above its margin or its starting value, whichever is lower.

The following table gives the margins and the targets.

================================= ========== ==================================
Quantity                          Value      Basis
================================= ========== ==================================
Setup margin at SS                10 ps      1% of the core_clk period
Hold margin at SS and FF          5 ps       the ECO's timing matched sign-off
                                             within 0.01 ps on run P10
RVT share after the ECO           >= 30%     of cells, taps, fill and decap
                                             aside
SLVT share after the ECO          <= 32%     the cap of every stage
================================= ========== ==================================

The 30% floor is a bound, not the aim: the ECO recovers all the leakage
that timing allows. Cells are ranked by the leakage they save at SS per
ps that their own delay grows at SS, both measured with every candidate
swapped at once. Since growth measured so mixes in the neighbours' swaps,
a cell's step is taken as the larger of its growth and its own delay
before the swap, and a cell joins a batch only while its output's setup
slack less that step stays above the margin. A cell that touches a path
within 1 ps of a margin that it would not itself slow (through the load
on its input nets) is not tried. Swaps go in rank order in batches of
1,000 cells, each timed before the next. A batch that breaks a rule is
undone and tried again in halves, down to single cells, which are then
left as they were.

The ASAP7 flavours of a cell have the same size, pin shapes and
obstructions on every metal and cut layer and differ only in their Vt
implant layers. This holds for all 212 cells of the LVT, RVT and SLVT LEFs
of the kit, compared pair by pair, and the ECO compares the shapes again
for every pair that it swaps and refuses a pair that differs. Cells
therefore keep their places, no wire changes, the routed extraction
carries over, and only the GDS is written again.

OpenDB's ``swapMaster`` keeps the parasitics that the timer has read for
the cell's nets, since every pin keeps its name and net, so the
extraction is read once per session.

The following table gives the result of the ECO on run P12's routed
database, timed as above with the flow's extraction. The mixer is its
registers and the logic in their fan-in (``eco/vt_mixer.tcl``).

================================= ====================== ======================
Quantity                          Before the ECO         After the ECO
================================= ====================== ======================
LVT cells                         16,125 (31.0%)         12,896 (24.8%)
RVT cells                         30,674 (58.9%)         35,766 (68.7%)
SLVT cells                        5,288 (10.2%)          3,425 (6.6%)
Mixer SLVT cells                  1,777 of 8,986 (19.8%) 1,263 of 8,986 (14.1%)
Setup WNS at SS, func             +4.9 ps                +4.9 ps
Setup WNS at SS, shift            +665.7 ps              +614.4 ps
Worst hold at SS, both modes      +12.2 ps               +12.2 ps
Worst hold at FF, both modes      +6.1 ps                +6.1 ps
Slew misses                       0                      0
Leakage at SS                     1.927 mW               1.795 mW
================================= ====================== ======================

Of 9,153 ranked cells, 3,260 moved from LVT to RVT and 1,832 from SLVT
to RVT, and 31 of 2,847 SLVT cells then ranked moved to LVT.

``signoff run signoff/prax_vt.toml`` on that ECO database, in the same
``make signoff``, gave SIGNOFF PASS. It found the same worst slack as the
ECO in every mode and corner that they share (func SS setup +4.9 ps, FF
hold +6.1 ps, shift SS setup +614.4 ps), passed frozen, equiv, rtl, lvs
and drc, and gave 1.246 mW of leakage at TT on the workload against
1.268 mW for the closed database. Clock skew and clock pin slew were
unchanged at 80.2 ps and 58.0 ps.

7 Scan
======

Every flop except the reset synchronizers is replaced by a scan flop, and
every clock gate takes scan_en on its test enable. Seven chains run on
core_clk and one on cfg_clk, and no chain ends on a synchronizer's first
stage. The core_clk flops are cut into seven sectors by their angle seen
from the scan ports. Within a chain the flops are taken branch by branch,
a branch being the flops behind one clock gate or on the ungated root,
so that a link between two flops rarely crosses the skew between two
branches. Stitched by placement alone, 6,569 of the 10,369 links crossed
branches and needed 6,047 hold buffers in shift mode (run P10).

8 Power grid
============

VDD and VSS form one domain. M1 and M2 carry the followpin rails, M5,
M6 and M7 the straps, and M8 and M9 a power-only mesh of straps 1.6 um
wide. M7 is also the top signal layer, so its straps are 0.544 um wide
and one pair stands in every 10.8 um, which leaves about 87% of its
tracks to signals. Each layer is joined to the next at every crossing of
its straps. A via stack from M5 straight to M8 is not used, because its
M6 and M7 pads would be as tall as the M8 strap and exceed the 0.64 um
width limit of those layers. M5 straps cross every SRAM to reach its M4
supply pins, and the first stands 2.7 um in from the west edge, clear of
the M4 pins there. The notch carries no straps.

The block is fed from the SoC's bumps, taken as a 50 um grid per rail
with VDD and VSS interleaved and a 16 um pad each. Each pad covers at
least two M9 straps of its rail, and the IR analysis takes each bump as
points on those straps. Static IR drop stays within 2% per rail. The
power added to each SRAM instance is its stated total less what its
Liberty view gives at the workload, so that the stated figure is not
counted twice.

``scripts/gen_bumps.py`` writes the bumps and the added SRAM power to
``signoff/prax_power.toml``. The VDD bump grid has its origin at
(34, 25) um and the VSS grid lies 25 um off in both axes. Of all origins
on a 1 um grid, this one keeps the farthest point of the L closest to a
pad of each rail. Only pads that lie wholly inside the L are kept (10 for
VDD and 9 for VSS), and each covers two or three M9 straps of its rail,
which are fed over their full 16 um under the pad. The Liberty views give
every SRAM instance about 2.83 mW at the workload, nearly all of it clock
energy (1.345 pJ an edge), so 0.17 mW is added to each 256x128 bank and
nothing to the 128x64 SRAM, whose Liberty figure already exceeds its
stated 1.5 mW. Both figures rest on typical-only SRAM views and are
estimates.

9 Floorplan
===========

The outline is an L inside a bounding box about 1.3:1, wide east-west.
The northeast quarter belongs to the uplink FFT engine. The die is the
bounding box, and the notch carries a hard placement blockage, no rows,
routing obstructions on M1 to M9 and no straps.

The size follows from 54% starting utilization of the area left by the
macros and their halos. With S the synthesized cell area with scan flops
and M the macro area with its halos, the L is S / 0.54 + M and the box is
4/3 of that. The outline was derived from run P4 (OCC_ENTRIES = 12) and
is fixed at RTL freeze with the frozen RTL's synthesis of run P6, which
gives 54.02% in the same outline. The following table gives both.

==================================== ====================== ======================
Quantity                             Run P4 (derivation)    Run P6 (RTL freeze)
==================================== ====================== ======================
S, cells with scan flops             7,678 um2              7,659 um2
M, macros with 2 um halos            13,958 um2             13,958 um2
L = S / 0.54 + M                     28,137 um2             28,141 um2
Bounding box, 4/3 L                  37,513 um2             37,521 um2
Die (W x H), fixed                   220.536 x 170.100 um   220.536 x 170.100 um
L as drawn                           28,135 um2             28,135 um2
Aspect ratio                         1.297 : 1              1.297 : 1
Half height H/2                      85.05 um (315 rows)    85.05 um (315 rows)
Starting utilization, measured       54.16%                 54.02%
==================================== ====================== ======================

The L is the whole box less the notch, 110.268 um wide and 85.05 um
high at the northeast corner. The west arm is 110.268 um wide and
170.100 um high, and the south arm 220.536 um wide and 85.05 um high.
The die area is 37,513 um2.

M is below the 14,950 um2 of the first estimate because the banks stand
in back-to-back pairs that share a halo, and halos are clipped at the die
edge and the notch. The south banks need H/2 of at least 84.24 um. At
1.3:1 the half height is 85.05 um, so the ratio is kept, the south banks
stand on the south edge, and the 1.05 um between their tops and the notch
lies inside the halo with no rows in it.

The floorplan follows the data flow, from the DFE on the west and the FFT
at the notch to dispatch on the south. The following table gives the
regions that ``flow/macros.tcl`` and ``flow/pins.tcl`` draw.

=================== ============================================= =========================================
Region              Place                                         Contents
=================== ============================================= =========================================
Front end           west arm, north band and west edge            NCO, mixer, CIC, FIR, u_fir_delay beside
                                                                  the notch, DFE pins on the west edge
West bank group     west arm, across mid-height, west of the      u_bank_0 to u_bank_3 and their gathers,
                    inner corner                                  pin edges facing shared channels
Corner column       south arm, east of the inner corner           SRS selector under the FFT pins, arbiter
South bank group    south arm, on the south edge under the notch  u_bank_4 to u_bank_7 in facing pairs
Elbow               west arm, south of the west bank group        occasion table, dispatch, registers and
                                                                  shell, with their pins on the south edge
=================== ============================================= =========================================

Banks stand upright (R0 or MY) and are never rotated, because their M4
pins are reached from the side. Each pin edge faces a channel wide
enough for the bank's gather and the hold buffers of its inputs.

10 Size
=======

The occasion table is the part of the design that scales, at about 470
cells an entry. At 16 entries the first full placement (run P2) held
58,366 cells. Every legal size from 12 to 32 therefore lands above the
planned 50,000 placed cells, and the smallest, 12, comes nearest.
OCC_ENTRIES is 12, which gives an arm limit of 4 and, in run P4, 49,407
synthesized and 50,351 placed cells.

The entries are split by kind. Entries 0 to 7 carry only the logic of a
data section (one bank, no arming, no discarded state kept) and entries
8 to 11 only that of PRACH windows and SRS symbols, since an arm never
takes a data entry and a data section never an arm entry. The split
took synthesis from 49,007 to 45,753 standard cells and from 6,901 to
6,545 um2 of cell area. The outline stays as frozen, so the starting
utilization falls from 54.0% to 51.4%.

The front end is larger than first estimated (about 23,000 cells against
15,000), mostly the 3,100 flops of per-stream CIC state and four
multipliers kept fast at 1.0 GHz.

11 Sign-off
===========

The block is signed off by the ``signoff`` command with the configuration
``signoff/prax.toml``, which includes the specification's limits
(``signoff/prax.limits.toml``) unchanged. It judges the bench, coverage
and mutants, equivalence, crossings, timing in both modes at SS, TT and
FF with extracted parasitics, electrical rules, layout, the power grid,
static IR, DRC and LVS. ``make signoff`` builds the block to GDS and then
runs it together with the project's own checks, which the following
table gives.

========================== ============================================ ===========================
Check                      Judges                                       Make target
========================== ============================================ ===========================
Four-state simulation      no control output unknown after reset        four-state
Scan shift                 every chain of the final netlist flushed     scan-shift-final
Clock report               insertion, crossing and SRAM clock balance   clock-report
Clock report, damaged      a late SRAM clock is refused                 clock-report-bad
Floorplan and scan         utilization, keep-outs, pins, chains, layers check-floorplan-final
========================== ============================================ ===========================

The limits set a ceiling of 100,000 cells. It is twice the planned
50,000 placed cells, because synthesis settings alone move the count by
half, and it is a bound, not a size target. No check fails on the planned
figure, and the placed cell count is reported against 50,000 in each run
record.
