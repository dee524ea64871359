.. ----------------------------------------------------------------------
.. integration.rst    notes for placing PRAX in the SoC
.. ----------------------------------------------------------------------

=========================
PRAX integration notes
=========================

PRAX is hardened flat on ASAP7 as an L-shaped block of 220.536 x 170.100
um, whose northeast quarter belongs to the uplink FFT engine. It runs
core_clk at 1.0 GHz and its AXI4-Lite shell on cfg_clk at 500 MHz. The
figures below come from run P15 and its Vt recovery ECO, whose database
the hand-off views are written from.

1 Clocks
========

cfg_clk must be core_clk divided by two, with its rising edges on every
other rising edge of core_clk at the block's pins. The block times the
two as related clocks and has no synchronizer between them, so a cfg_clk
made from another source, or with an edge offset, breaks every transfer
between the AXI4-Lite shell and the register file. The divider's output
must reach the cfg_clk pin with the same insertion delay, at each corner,
as core_clk reaches its own pin.

Inside the block the cfg_clk tree carries a delay chain at its root, so
that the crossing registers of the two clocks are clocked together. The
following table gives the mean clock arrival at the registers, from the
pin, on the final database with its extraction
(``scripts/clock_report.tcl``).

=================================== ============ ============
Quantity                            SS           FF
=================================== ============ ============
core_clk register mean arrival      371.5 ps     214.8 ps
core_clk register skew              64.8 ps      41.0 ps
cfg_clk register mean arrival       373.2 ps     209.8 ps
cfg_clk against core_clk, crossing  +2.9 ps      -3.6 ps
=================================== ============ ============

The port budgets of the constraints count from the core_clk and cfg_clk
register means (section 7.3), so a top-level timer that balances its own
registers to these arrivals sees the budgets derived in the
specification, section 5.

2 Resets and test
=================

core_rst_n and cfg_rst_n may be driven from any source. Each must stay
low for at least three cycles of its clock, and either may be asserted
alone (interface specification, section 3.2). Every port refuses
transfers while the logic behind it is in reset.

test_mode and scan_en must be tied low outside test. In test, test_mode
is held high, which bypasses the reset synchronizers and holds every
SRAM's chip enable low, and scan_en selects shift. Both clock pins then
carry the same tester clock, and shift is timed at 100 MHz. The reset
pins then drive their domains' registers as synchronous inputs and are
timed like the other tester inputs, with a 4.0 ns budget and a hold
check. The
following table gives the eight chains, each from scan_in[n] to
scan_out[n]. The ASAP7 scan flop has only an inverted output, so every
flop passes its scan data on inverted, and a chain of odd length gives
its data out inverted.

======== ========= =========== ================== ==========
Chain    Clock     Flops       Shift at 100 MHz   Output
======== ========= =========== ================== ==========
0 to 5   core_clk  1,437 each  14.37 us           inverted
6        core_clk  1,432       14.32 us           true
7        cfg_clk   100         1.00 us            true
======== ========= =========== ================== ==========

3 Interfaces
============

The following table gives what the neighbouring blocks must do.

================ ============================================================
Neighbour        Requirement
================ ============================================================
DFE              Marks the first stream 0 sample of every radio frame with
                 dfe_frame_start. A frame holds 1,228,800 samples per stream.
FFT              Sends one stream's symbol at a time, subcarriers in
                 ascending order, 3,276 per stream, the first with
                 fft_symbol_start and its slot and symbol numbers.
Framer           Keeps disp_tready high for the sustained rates. Discards a
                 section that has not ended when a header beat
                 (disp_tuser) arrives or when the block is reset.
Software         Arms a PRACH window at least 1.6 us before its start index,
                 and writes DATA_RANGE while no FFT symbol is being taken.
================ ============================================================

4 Physical
==========

The block is an L whose notch, the northeast quarter (x from 110.268 um,
y from 85.05 um), is kept free on every layer for the FFT engine. The
FFT engine abuts the notch's south and west inner edges, and the FFT
subcarrier pins lie on the notch's south-facing edge. The DFE pins lie on
the west edge, and dispatch, AXI4-Lite, irq, scan, clocks and resets on
the south edge. The north and east outer edges abut other slices and
carry no pins, so the slices can stand edge to edge. Signals use M1 to
M7 and every pin is on M4 or M5. M8 and M9 carry only the block's power
mesh.

4.1 Pins
--------

.. include:: pins.rst

5 Power
=======

VDD and VSS form one domain. The block's mesh ends on M9 straps 1.6 um
wide, which are the block's supply pins and take the SoC's bumps from
above. The straps run north to south and end exactly at the outline, so
they meet the next slice's straps edge to edge. Those over the south arm
east of the notch stop 1 um short of the notch's south edge. Static IR drop was analysed with the bumps as a 50 um grid per
rail, VDD and VSS interleaved, each a 16 um pad (specification, section
8). The block's own drop is 1.52% (10.6 mV) of the supply at the workload
(an estimate, since the SRAM views are typical only). The requirement of
2% holds for each rail of the block alone, and the drop of the SoC's
grid and bumps adds to it, so the SoC must keep its own share within
what is left of its budget.

The following table gives the power at the sustained workload from
sign-off's power check of the ECO database at TT, and the leakage at SS
from the ECO's own report. Both rest on typical-only SRAM views and are
estimates.

=========================== ============
Quantity                    Value
=========================== ============
Total                       45.25 mW
SRAMs                       26.76 mW
Leakage at TT               1.239 mW
Leakage at SS, 100 C        1.760 mW
=========================== ============

6 Timing corners
================

The block was signed off at SS (0.63 V, 100 C) for setup and hold and at
FF for hold, with 5% on-chip variation, 30 ps setup and 8 ps hold
uncertainty, in func and in shift. Clock pin slew was checked at TT. The
timing views give SS, TT and FF, each in both modes and with the same
derate (section 7.2).

7 Hand-off views
================

The views are written by ``make views`` from the Vt recovery ECO database
(flow variant ``vt``) into ``build/flow/views``. The following table gives
them.

==================== ==========================================================
File                 Contents
==================== ==========================================================
prax.gds             layout of the ECO database, SRAMs as empty cells, L boundary
prax.lef             abstract with the L as its footprint
prax_slow.lib        timing model at SS (0.63 V, 100 C), maximum delays
prax_slow_min.lib    timing model at SS, minimum delays
prax_typical.lib     timing model at TT (0.70 V), maximum delays
prax_typical_min.lib timing model at TT, minimum delays
prax_fast.lib        timing model at FF (0.77 V), maximum delays
prax_fast_min.lib    timing model at FF, minimum delays
prax.v               final netlist after the threshold voltage swaps
prax.spef            extracted parasitics, for every corner
prax_func.sdc        functional mode constraints, port budgets resolved
prax_shift.sdc       scan shift and capture constraints, port budgets resolved
==================== ==========================================================

The kit and the sign-off extraction have one RC set, so the one SPEF
serves SS, TT and FF alike.

7.1 Footprint
-------------

SIZE is the bounding box, 220.536 x 170.100 um. The ASAP7 technology LEF
has no OVERLAP layer, so the L is drawn as the obstruction of every metal
layer from M1 to M9, each exactly the L, and nothing of the block lies in
the notch on any layer. Signal pins are on M4 and M5, and VDD and VSS are
the block's M9 straps. OpenROAD's placers take the whole of SIZE for a
macro without OVERLAP shapes, so standard cells can be placed in the notch
only once the top's technology LEF defines an OVERLAP layer to draw the L
on. ``scripts/check_lef.py`` runs in every ``make views`` and fails on a
pin or an obstruction in the notch and on a footprint other than the L.

``scripts/check_gds.py`` runs in every ``make views`` on the GDS view. It
flattens the cell prax and fails on any shape or label, on any layer,
that lies outside the L or in the notch. It also fails where the M9
shapes, on the drawing and the pin layer, differ from the LEF's VDD and
VSS pins. The layer numbers are read from the kit's KLayout technology,
whose LEF/DEF layer map ORFS streams the layout through.

The stream-out draws the die area marker (DIEAREA, 235/0) as the
bounding box and the notch's placement blockage on a layer that the
kit's map does not number (31/0). Both would fill the notch, so the GDS
view is written by ``scripts/handoff_gds.py`` with the marker drawn as
the L and the blockage left out. The flow's own GDS, which sign-off
reads, keeps both.

7.2 Timing views
----------------

Each corner has two Liberty views of the cell ``prax``. ``prax_CORNER.lib``
serves maximum delays and ``prax_CORNER_min.lib`` minimum delays. Both hold
the same setup and hold checks and the same clock tree paths, and they
differ only in their clock-to-output arcs, which are the latest path from
the clock edge with the late derate in the first and the earliest path
with the early derate in the second. OpenROAD and OpenSTA read them as a
pair::

    read_liberty -corner slow -max prax_slow.lib
    read_liberty -corner slow -min prax_slow_min.lib

A top that reads the maximum view alone times the hold checks at the
block's outputs with the latest clock-to-output delay, which is
optimistic by the spread between the earliest and the latest path,
249 ps at SS for disp_tvalid (505 against 754 ps).

Both modes are in every view. Each arc carries the Liberty mode ``test``,
whose value ``func`` holds while test_mode is low and ``shift`` while it
is high, and OpenSTA disables the arcs of the other mode as soon as the
top's case analysis makes test_mode a constant. The top's constraints set
test_mode in each mode anyway, as the block's do, so one view per corner
serves both modes and no mode can be paired with the wrong file. A top
that leaves test_mode free gets both modes' arcs at once, the larger
setup and hold of the two and the earlier and later clock-to-output,
which is pessimistic but not wrong. Views per mode would have doubled the
files without changing a figure, since the model check of section 7.3
finds each mode's arcs within its tolerance of the block's. test_mode has no arc of its
own in either mode, because both sets of constraints hold it constant,
and scan_en has setup and hold arcs in shift only.

The arcs carry sign-off's on-chip variation as the constraints set it:
0.95 early and 1.05 late on cell and net delays, and 0.90 and 1.10 on the
SRAM macros. A setup arc holds the late data delay against the early
clock, a hold arc the early data delay against the late clock, and the
min and max clock tree paths the early and late insertion delays. The
typical views carry the same derate as the slow and fast ones, because
the constraints apply it at every corner and sign-off times TT with it,
so the three views match the block's own timing at their corners. The top
must therefore not derate the block's arcs a second time::

    set_timing_derate -early 1.00 -cell_delay [get_lib_cells */prax]
    set_timing_derate -late  1.00 -cell_delay [get_lib_cells */prax]

OpenROAD's ``write_timing_model`` sets every derate aside while it
writes a model. Written three times in one session at SS on the ECO
database of run P13, with the constraints' derates, with none and with
0.5 and 2.0 on every cell and net, the model came out the same to the
byte, while the session's own setup slack from dfe_valid moved from
+347 ps without a derate to -262 ps with 0.5 and 2.0. Each session of ``make views`` therefore writes
the block's delays at its corner as SDF, scales them by the derates of
the mode's constraints (``scripts/sdf_derate.py``), reads them back
without the derates and writes the models from them. Before a model is
written, the 1,000 worst setup and hold slacks with the scaled delays
must equal those with the derates to within 0.01 ps.

The models are written without the driver of the block's constraints
(BUFx2_ASAP7_75t_R), which ``write_timing_model`` would count into every
arc. Each input net keeps what sign-off saw with the driver instead: the
slews at the pin and at the cells on the net, and no delay of the net's
own beyond the driver's delay into it, which the top's own driver stands
for. Each input pin's capacitance is the most load of its net, and its
capacitance range gives the least load to early paths. The checks at the
block's first cells are scalars, so they hold for an edge at the pin like
that of the sign-off driver and do not follow a much sharper or slower
one.

Each corner is written in OpenROAD sessions of its own, since with
several corners loaded the fast view takes the slow clock-to-output
delays. The views carry the insertion delay of each clock tree as its
clock pin's min and max clock tree path, and the top's tree must allow
for it. They hold no clock uncertainty, so the top adds only its own
uncertainty to the block's arcs.
The SRAM Liberty views are typical only, so every arc through an SRAM
has the same SRAM delay, derated, at all three corners. VDD and VSS
appear as plain input pins with no timing.

7.3 Model check
---------------

``make model-check`` reads each corner's views under a test top
(``tests/cases/model_top``), whose constraints create the clocks at its
own ports, drive every input with BUFx2_ASAP7_75t_R, load every output
with 10 fF and give the block's port budgets as the top's input and
output delays. For a setup, a hold and a clock-to-output arc of every
interface, it compares the arc through the views with the same path in
the flat ECO database with its SPEF and the block's own constraints, in
both modes at SS, TT and FF. A setup arc is the data delay from the pin
and the check's margin less the capture clock's delay, a hold arc the
reverse, and a clock-to-output arc the arrival at the pin after the
clock edge on paths launched by a register, all from the clock's edge at
the top's port and its driver. The six arcs from the reset pins to
outputs in shift mode are not compared.
The DFE and FFT interfaces have inputs only.

The tolerance is 5 ps. The views and the block differ only at the
boundary: the top's driver sees each input net as its pin capacitance
where sign-off sees it as an RC net (the core_clk net is the largest, at
12.7 to 13.9 fF at SS), the output tables are looked up at the top's 10 fF without
the block's own wire on the output net, and they are interpolated
between load points. The check fails on a larger difference, on a pair without a
constrained path on either side, and on a missing file. A model written
as before, without the derate, must fail it (``make model-bad``).

The following table gives the largest difference of each mode and
corner, model less block, on the ECO database of run P15. Every other
pair was closer.

====== ====== ====== ========== ======================================
Mode   Corner Pairs  Largest    Arc
====== ====== ====== ========== ======================================
func   SS     16     -2.6 ps    axil_rvalid, clock to output, late
func   TT     16     -1.9 ps    axil_rvalid, clock to output, late
func   FF     16     -1.6 ps    axil_rvalid, clock to output, late
shift  SS     18     -2.6 ps    axil_rvalid, clock to output, late
shift  TT     18     -1.9 ps    axil_rvalid, clock to output, late
shift  FF     18     -1.5 ps    axil_rvalid, clock to output, late
====== ====== ====== ========== ======================================

The model without the derate differed by 15 to 189 ps at SS in func, the
most on the early clock-to-output arcs, which it takes from the latest
path.

7.4 Constraints
---------------

The source constraints count every port budget from the mean clock
arrival at the block's registers through ``at_mean_arrival``, a procedure
of the sign-off installation, so they cannot be read without it. The
hand-off SDC files are plain SDC written from them by
``flow/views_sdc.tcl``. Each budget names its clock, its value and a
register clock pin as ``-reference_pin``, and the files hold no
``source``, no Tcl variable and no procedure beyond the SDC commands.

Sign-off reads the constraints in one OpenROAD session for each mode and
corner, so ``at_mean_arrival`` takes the register nearest the mean at
that corner, which can be a different register at SS and at FF. Registers
with the same mean can differ by a few ps in their early and late
arrivals, which the budgets take for setup and hold. A plain SDC names
one register for all corners, so for each budget the writer takes the
register that moves sign-off's worst setup and hold slack at SS and FF
least, and among those the one whose early and late arrivals come
nearest to sign-off's register at both corners. A port path that sets no
worst slack can therefore see its budget differ from sign-off's by that
register's difference. The comment above each clock's budgets gives the
means and both differences. TT is not used, since SS and FF bound every
slack figure.

``make views`` reads each file back in OpenROAD with only the hand-off
netlist, the SPEF and the kit's LEF and Liberty, one session for each
mode and corner. The worst setup and hold slack at SS and FF in both
modes must come within 0.5 ps of the figures in sign-off's report of the
ECO database (``build/signoff/prax_vt/report.json``), and the views fail
when the report, a figure, a mode or a corner is missing. A top that
times the block in one session with several corners loaded should check
that the fast corner keeps its own delays (section 7.2).

The following table gives the read-back of run P15's ECO database against
its sign-off report. No figure differs by more than 0.01 ps. The registers
named stand within 4.32 ps (core_clk) and 2.06 ps (cfg_clk) of sign-off's
own, early and late, at ports that set no worst slack.

====== ====== =============== =============== =============== ===============
Mode   Corner Setup, views    Setup, sign-off Hold, views     Hold, sign-off
====== ====== =============== =============== =============== ===============
func   SS     +3.7 ps         +3.7 ps         +12.3 ps        +12.3 ps
func   FF     +234.9 ps       +234.9 ps       +5.1 ps         +5.1 ps
shift  SS     +1,491.2 ps     +1,491.2 ps     +12.3 ps        +12.3 ps
shift  FF     +1,738.7 ps     +1,738.7 ps     +5.1 ps         +5.1 ps
====== ====== =============== =============== =============== ===============

8 Open items
============

The following points are open at the time of writing.

* The ASAP7 technology LEF has no OVERLAP layer, so the footprint is
  given as the obstruction of every metal layer (section 7.1).
* The SRAM arcs of the timing views are typical only, derated at every
  corner (section 7.2).
* The model check does not cover the six shift-mode arcs from the reset
  pins to outputs. It takes one port of each interface for each kind of
  arc, as listed in ``tests/cases/model_top/pairs.txt``, not each
  interface's worst port.
* The setup margin is +3.7 ps at func SS (u_nco.nco_cos[8] to the mixer)
  and the hold margin +5.1 ps at FF (the cfg_clk irq register).
