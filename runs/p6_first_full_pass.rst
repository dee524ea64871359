.. ----------------------------------------------------------------------
.. p6_first_full_pass.rst    first pass from synthesis to GDS
.. ----------------------------------------------------------------------

===========================
P6: first full pass to GDS
===========================

P6 took the RTL with the split CIC integrators (commit 8148b2d) through
the committed flow on 8 threads, and then through the clock tree,
routing, the routed-database ECO, fill and GDS. Its synthesis and
placement ran before the flow's make files were reorganized (commits
d1ce7fa and ccd72e1). The stamps were written again by hand for that
change, which moved settings between files and altered no setting of
synthesis or placement, so those stages were not rerun. The following
table gives the stages.

================== ======== ========== ======== ======= =================================
Stage              Cells    WNS (ps)   Hold     SLVT    Note
================== ======== ========== ======== ======= =================================
synthesis          49,007                       12.5%   2 min 25 s
global placement   50,104   -159.6              7.5%    17 min 19 s
detailed placement 50,141   -6.9                8.4%    TNS -13.8 ps
clock tree         57,625   -2.4       met      8.0%    2,635 hold buffers, 9 min 34 s
global route       57,926   -2.1       met      8.6%    no overflow, 15 min 47 s
detailed route     57,926   +7.5       -6.7     8.6%    0 markers, 1 h 58 min
sign-off           57,926   +7.5       -5.1     8.6%    whole run, SS, TT and FF
================== ======== ========== ======== ======= =================================

Setup is functional mode at SS with 5% OCV and 30 ps uncertainty. Up to
detailed placement it is read by ``flow/report_timing.tcl``; after the
tree it is that report with propagated clocks and placement parasitics,
and at global route the repair's own last line (global-route
parasitics). Hold is the repair's verdict with a 3 ps margin at SS and
FF.

Clock tree
==========

The split CIC adders removed the worst paths of the P5 trial. The first
tree of P6 still hung each SRAM clock pin straight on the nearest
register-tree leaf within 15 ps of the mean arrival, and the four south
banks all landed on one leaf up to 89 um away. Hold repair then stopped
at the buffer limit::

    0 |  0 |     0 | 0 | +0.0% | -233.438 | -164505.625 | u_bank_7.u_macro/wd_in[46]
    [INFO RSZ-0032] Inserted 11416 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

On a copy of that tree the four pins saw slews of 235 to 400 ps and
arrived 110 to 200 ps after the register mean. Hung on the nearest leaf
ahead of the mean through a BUFx4 of their own, all nine SRAMs arrived
53 to 126 ps late instead, because the pin's load and the wire took more
than the leaf's lead. The committed tree stage therefore takes the
nearest tree net, leaf or not, that leads the register mean by 40 to
150 ps, puts a BUFx8 beside each SRAM pin, and lets the balance add
delay ahead of that buffer. The delay must not go between the buffer and
the pin, where a BUFx2 driving the SRAM pin gave a 300 ps slew. The
clock report then reads every SRAM within 12.9 ps of the register mean
with a 35 ps slew.

Of the hold violations left after that (an analysis of the tree before
repair, fast corner, endpoints within 10 ps of failing), 6,099 were scan
inputs, 1,526 data inputs and 1,145 SRAM inputs, whose hold time is
50 ps at every corner. With the stock cells and a 10 ps margin, repair
again stopped at the buffer limit (11,416 buffers, worst -13.3 ps). The
HB delay cells, which the platform's dont-use pattern bars, were freed
from the tree on, and the margin was set to 3 ps: repair then met hold
with 2,635 buffers.

Routing
=======

Global routing needed 11 extra iterations and ended with no overflow at
20% usage (M2 39%, M3 38%). Detailed routing took 1 h 58 min on 8
threads with a peak of 21.8 GB. It fell from 17,618 markers to 37 in
four passes, and the last markers were port nets beside supply shapes::

    16  srcs: PORTNET net:VSS
    14  srcs: PORTNET net:VDD
    bbox = (76.1520, 0.2470) - (76.1760, 0.2480) on Layer M5      disp_tdata[81]
    bbox = (0.2480, 145.2480) - (0.3520, 145.2720) on Layer M4    dfe_i[13], Short

The south pins on M5 stand one spacing from the M5 straps, and the west
pins on M4 run into the via stacks of the M5 strap at x = 0.3 um. The
router's late passes cleared all of them, but the next floorplan should
keep the pins two tracks from a strap and start the M5 straps clear of
the west edge.

The routed-database ECO (extraction, setup and hold repair, the wires of
touched nets destroyed and routed again) read worst setup +7.5 ps and
worst hold -6.7 ps, added 115 hold buffers and reopened 755 nets. Its
detailed route then ended the first pass with 1,612,249 markers, so it
was stopped and taken out of the flow. The cause was not found. The
final views were made from the routed database without it.

Sign-off
========

``make signoff`` ran the final stage, the GDS and the whole
``signoff run signoff/prax.toml`` in func and shift at SS, TT and FF,
then the project's checks. The first run failed many checks only
because their rows in ``signoff/pending`` were stale. The second run,
with the rows brought up to date, the unread AXI4-Lite address and strobe
bits listed, and ``--record``, wrote ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN prax (not signed off): 24 passed; open: drc, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives the checks that remain open.

============ ================================================================
Check        Result (run P6)
============ ================================================================
slack        setup +7.5 ps (func SS), shift +674 ps; hold -5.1 ps at FF
             (14 of 22,114 endpoints), -3.5 ps at SS (2), -0.7 ps at TT (1)
clocks       15 of 10,389 clock pins above 60 ps at TT, worst 102.6 ps;
             skew 62.7 ps and port skew 32.4 ps pass
electrical   66 clock-gate scan enable pins above 0.32 ns at SS, worst
             0.406 ns at u_regs.g_coef[18].u_coef_gate.u_icg/SE
drc          338 markers: M6.W.2 (274) and V7.M7.EN.1 (64), all at the
             grid's M5 to M8 via stacks
============ ================================================================

Everything else passed: bench, coverage (99.4% lines, 97.9% branches),
mutants (27 of 30), gate-level simulation, equivalence, the netlist
against the RTL, crossings, placement (54.8% with cells, taps and
macros), macros, grid, routing (0 router markers, 334,868 um of wire),
power (47.2 mW, 26.8 mW in the SRAMs), IR (1.54%, 10.8 mV on VDD),
LVS, corners, parasitics, the SDC checks and the goals. The SRAM timing
and power rest on typical-only views and are estimates.

The project's checks on the final database all passed: four-state reset
simulation, scan shift through all eight chains (0 mismatches), the
clock report (SRAM pins within 15.7 ps of the register mean, crossing
sides 22.5 ps apart at SS and 2.1 ps at FF) and its damaged case, and
the floorplan and scan check (54.02% starting utilization).

Next
====

The hold misses, the scan enable slews and the clock slews are small
and local, and need a working routed-database ECO. The grid's via
stacks need a change to ``flow/pdn.tcl``, which means a new floorplan
and a new run. ``make signoff`` from a clean checkout (run P7) gave
figures equal to P6's through global routing and was stopped there to
free memory for P6's routing and sign-off.
