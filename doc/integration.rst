.. ----------------------------------------------------------------------
.. integration.rst    notes for placing PRAX in the SoC
.. ----------------------------------------------------------------------

=========================
PRAX integration notes
=========================

1 Clocks and resets
===================

cfg_clk must be core_clk divided by two, with its rising edges on every
other rising edge of core_clk at the block's pins. The block times the
two as related clocks and has no synchronizer between them, so a cfg_clk
made from another source, or with an edge offset, breaks every transfer
between the AXI4-Lite shell and the register file. The cfg_clk tree in
the block is balanced to core_clk at the crossing registers, so the
divider's output must reach the cfg_clk pin with the same insertion
delay as core_clk reaches its pin.

core_rst_n and cfg_rst_n may be driven from any source. Each must stay
low for at least three cycles of its clock. Either may be asserted alone
(interface specification, section 3.2). test_mode and scan_en must be
tied low outside test.

2 Interfaces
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

3 Physical
==========

The block is an L whose northeast quarter belongs to the uplink FFT
engine. The FFT subcarrier pins lie on the notch's south-facing edge, the
DFE pins on the west edge, and dispatch, AXI4-Lite, irq, scan, clocks and
resets on the south edge. The north and east outer edges abut other
slices and carry no pins. Signals use M1 to M7. M8 and M9 carry only the
block's power mesh, which the SoC's bumps feed from above.

4 Hand-off views
================

The views are written by ``make views`` from the Vt recovery ECO database
(flow variant ``vt``) into ``build/flow/views``. The following table gives
them.

=================== ==========================================================
File                Contents
=================== ==========================================================
prax.gds            layout of the ECO database, SRAMs as empty cells
prax.lef            abstract with the L as its footprint
prax_slow.lib       timing model at SS (0.63 V, 100 C), func mode
prax_typical.lib    timing model at TT (0.70 V), func mode
prax_fast.lib       timing model at FF (0.77 V), func mode
prax.v              final netlist after the threshold voltage swaps
prax.spef           extracted parasitics, for every corner
prax_func.sdc       functional mode constraints
prax_shift.sdc      scan shift and capture constraints
=================== ==========================================================

The kit and the sign-off extraction have one RC set, so the one SPEF
serves SS, TT and FF alike.

4.1 Footprint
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

4.2 Timing views
----------------

Each corner is written in an OpenROAD session of its own, since with
several corners loaded the fast view takes the slow clock-to-output
delays. The models carry the insertion delay of each clock tree as its
clock pin's min and max clock tree path, and the top's tree must allow for
it. They are written without the driving cell of the block's constraints,
which would otherwise be counted into every arc.

The following points must be handled at the top.

* The models hold no on-chip variation derate and no clock uncertainty.
  The top applies its own to the block's arcs.
* The SRAM Liberty views are typical only, so every arc through an SRAM
  has the same SRAM delay in all three models.
* VDD and VSS appear in the models as plain input pins with no timing.

4.3 Constraints
---------------

Both SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which takes the port budgets from the mean clock arrival of the block's
registers. A top that times the block flat must provide that file, or
replace each ``at_mean_arrival`` call with the ``-clock`` and
``-reference_pin`` words that it returns on the block.

4.4 Pins
--------

.. include:: pins.rst
