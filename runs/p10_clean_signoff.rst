.. ----------------------------------------------------------------------
.. p10_clean_signoff.rst    grid, clock leaves and make signoff from a clean clone
.. ----------------------------------------------------------------------

==================================================
P10: new grid and clock leaves, clean make signoff
==================================================

P10 is ``make signoff`` in a clean clone of commit ea53256 with an empty
build folder, on 8 threads. It carries the fixes that run P6 called for:
a grid with M7 straps, pins kept clear of the M5 straps, split clock
leaves, a wider slew margin after global routing and a 12 ps hold margin.
Runs P8 and P9 tried the first of these and were stopped, as told below.

Grid and pins (P8)
==================

P6's 338 DRC markers sat in the via stacks from the M5 straps to the
M8 mesh. The stack's M6 and M7 pads were as tall as the 1.6 um M8 strap,
while the deck allows at most 0.64 um on either layer::

    M6.W.2 : Max. vertical width of M6 : 640nm                      274
    V7.M7.EN.1 : Min. enclosure of V7 by M7 on at least two ...      64

``flow/pdn.tcl`` now lays M7 straps of 0.544 um, one pair every 10.8 um,
and joins M6 to M7 and M7 to M8 at their crossings, with a 0.078 um cut
pitch between M6 and M7. The first M5 strap moved from x = 0.3 to
2.7 um, clear of the west M4 pins, and ``flow/pins.tcl`` keeps a free
track between any pin and a strap. Run P8 built the floorplan with this
grid. Its supply shapes, taps and macros were streamed to GDS, and the
flow's KLayout deck was run on M4 to M9 of that GDS outside sign-off. It found
no M6.W.2 and no V7.M7.EN.1 marker, and only the via-array rules
(V4 to V7 AUX.2) that sign-off counts as stock. P8 was stopped in
placement once the grid had been read.

Clock leaves and scan enable slews (P9 and the trial)
=====================================================

P9, a clean clone of f73f745, reached placement and was stopped when the
leaf split below was ready. The trial that led to it ran the tree and
global routing on P8's placement in a second clone on 6 threads.

The 15 clock pins over the 60 ps limit in P6 were all on leaves of 10 to
15 registers spread 40 to 70 um, such as the lane registers of
``u_gather_1`` and ``u_gather_6``. The estimate after the tree read
their slews at 61 to 64 ps at SS, the worst in the design, against 103 ps
measured at TT on the routed P6. A sink cluster diameter of 25 um for the
tree builder (commit f73f745) changed the main tree but not these
leaves, which lie behind clock gates::

    64.0  u_srs_select.gather_sample[27]   fanout 10  BUFx8    span 69.5 x 2.0 um
    63.7  u_gather_6.g_lane[0].value[9]     fanout 15  BUFx12f  span 49.1 x 10.3 um

``flow/cts_post.tcl`` now splits each leaf whose registers and driver
span more than 30 um (half perimeter) along its long side, each half
behind its own BUFx8. The tree builder's dummy loads go with their half.
This split 82 leaves in two rounds. The worst estimated clock pin slew at
SS fell from 64.0 to 41.1 ps, and setup after the tree stayed at
-2.6 ps.

The scan enable pins of the clock gates that failed the 0.32 ns limit in
P6 sat on nets of 20 to 37 loads driven by BUFx2 to BUFx5, which the
estimate after the tree read at 187 to 259 ps at SS. The repair after
global routing therefore works to 65% of the slew limit
(``GRT_SLEW_MARGIN`` in ``flow/flow.mk``). It found 68 slews over that
target and added 91 buffers in 56 nets.

Stages
======

P10 repeated the trial's figures from the tree on. The following table
gives its stages.

================== ======== ========== ============= ======= ===========================
Stage              Cells    WNS (ps)   Hold          SLVT    Note
================== ======== ========== ============= ======= ===========================
synthesis          49,007                            12.5%   2 min 2 s
global placement   50,192   -113.3                   7.5%    13 min 35 s
detailed placement 50,236   -3.5                     8.8%    TNS -14.6 ps
clock tree         60,268   -2.6       met at 12 ps  7.9%    82 leaves split, 8 min 23 s
global route       60,724   -1.3       met at 12 ps  8.3%    no overflow, 15 min 0 s
detailed route     60,724                            8.3%    0 markers, 1 h 30 min
sign-off           60,724   +3.6       +0.5          8.3%    whole run, SS, TT and FF
================== ======== ========== ============= ======= ===========================

Setup up to the tree is read by ``flow/report_timing.tcl``, and at global
route it is the repair's own last line. Hold is the repair's verdict at
SS and FF with the 12 ps margin. Detailed routing fell from 17,717
markers to none in six passes and peaked at 21.9 GB. The whole
``make signoff`` took 2 h 52 min.

Sign-off before the ECO
=======================

The whole run in func and shift at SS, TT and FF ended::

    SIGNOFF FAIL prax (not signed off): 23 passed; failed: drc, slack,
    clocks, record; open: electrical

Slack, clocks and drc failed only on their rows in ``signoff/pending``,
which nothing failed under any more. Record failed because the cell area
(9,087 um2) moved more than 2% from P6's recorded figure. The following
table gives the figures against P6.

=========================== ======================== ========================
Figure                      P6                       P10
=========================== ======================== ========================
Setup, func SS              +7.5 ps                  +3.6 ps
Hold, worst (FF)            -5.1 ps                  +0.5 ps
Clock pin slew at TT        102.6 ps (15 over 60)    45.7 ps
Clock skew, port skew       62.7 ps, 32.4 ps         103.5 ps, 61.1 ps
Scan enable slew at SS      0.406 ns (66 over)       none over 0.32 ns
Other pins over 0.32 ns     none                     17 at SS, worst 0.484 ns
DRC beyond stock rules      338                      0
Router markers              0                        0
IR drop                     1.54% (10.8 mV)          1.54% (10.8 mV)
Power                       47.2 mW                  46.5 mW
Cells routed                57,926                   60,724
=========================== ======================== ========================

The 17 pins left over the slew limit all lie in the fan-out of
``test_mode``. The port drives eleven loads over 60 x 78 um without an
input buffer, and an INVx1 behind it drives a net 132 um long. Every
repair in the flow holds ``test_mode`` at 0, so these nets were never
buffered::

    _82061_/B     0.320000    0.484385   -0.164385 (VIOLATED)
    _44391_/Y     0.320000    0.448032   -0.128032 (VIOLATED)
    _81887_/A     0.320000    0.440186   -0.120186 (VIOLATED)
    test_mode     0.320000    0.330420   -0.010420 (VIOLATED)

The project's clock report passed its SRAM pins (within 8.9 ps of the
register mean) but failed the crossing: the cfg_clk crossing registers
arrived 36.7 ps after the core_clk ones at SS, against its 30 ps limit
(5.8 ps at FF). The balance after the tree had left them 4.0 ps early on
the placement estimate. Sign-off times these paths as synchronous and
passes them, so the miss costs no slack, but the tree no longer meets
the project's own target. Scan shift, four-state, the floorplan check
and the clock report's damaged case passed.

Sign-off with the pending list updated
======================================

With the rows of slack, clocks and drc removed and the two open items
listed, the whole run was repeated on P10's build with ``--record``,
which wrote ``runs/signoff.csv``::

    SIGNOFF OPEN prax (not signed off): 26 passed; open: electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock reads not applicable there because the clone stands outside the
project's own folder. In the project's checkout the lock check passes.

Routed-database ECO
===================

An ECO script was tried on a copy of P10's routed database: extraction,
a slew repair with ``test_mode``'s case analysis lifted, a hold repair
with a 4 ps margin, cells already placed locked, the wires of touched
nets destroyed, and incremental global and detailed routing. It added
3 buffers on the two ``test_mode`` nets, resized one cell and added 3
hold buffers, and 11 nets were to be routed again. Its first detailed
route reached 668,258 markers before 30% of the first pass, on nets it
had not touched. Extraction in the same session had dropped the router's
patch shapes from the database, as P6's ECO had done before it (1.6
million markers). With extraction moved to a session of its own that
writes only the SPEF, the first pass ended with 727 markers and the
second with 652. It was stopped there to free the machine, so the ECO is
not in the flow.

CI parts
========

The flow through global placement, ``signoff run --early`` and the
floorplan check with its damaged case were run on P8's placement in the
trial clone at commit ea53256, whose floorplan and placement inputs equal
P10's. All passed, and the damaged copy was refused. The bench, mutant
and coverage checks ran inside P10's whole sign-off run. A full rehearsal
of ``.ci/run`` from a clean clone was not made at this commit.

Next
====

The ``test_mode`` nets need a repair with its case analysis lifted. Done
before routing, it would also spare the routed database an ECO. The
cfg_clk balance works on the placement estimate, and the routed tree
came out 37 ps later at SS, so its target should lead by the difference
seen here, or the balance should be repeated on global-route
parasitics.
