.. ----------------------------------------------------------------------
.. p12_closure.rst    port skew, routed stage and sign-off
.. ----------------------------------------------------------------------

==============================================
P12: port skew and the routed stage's timing
==============================================

P12 is ``make signoff`` in a clean clone of commit 4bb7d2a with an empty
build folder, on 8 threads. It carries two changes aimed at the two misses
of run P11. Long clock leaves are now split by a copy of their driver
instead of a buffer below it, and the stage on the routed database times
with the source constraints, so that the port budgets count from the
routed tree's mean arrival, and keeps 2 ps of setup.

During its detailed routing the run was stopped and ``make signoff``
was started again in the same clone at commit ca6f73e. A watcher script,
which was to move the clone to the commit with the sign-off lanes once
the flow had reached GDS, matched the ``signoff run`` of a CI rehearsal
in another clone and acted early. The commits between add the sign-off lanes
of the Makefile, the stamp writer for them, the mixer rows of the Vt
ECO, the hand-off views and documents. No input of any flow stage
changed, so every stamp stayed as it was, and the new run went on from
global routing and routed again from there. All figures below come from
that run. The tree and global-route stages are identical, cell for
cell, to a trial of those stages on P11's placed database made before
the run, and the stages before them to P11's.

Verdict
=======

``make signoff`` ended with every step passing. The block's sign-off
gave::

    PASS  electrical   13 of 13 items passed, 233 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  clocks       16 of 16 items passed, 726 s
    PASS  drc          3 of 3 items passed, 1663 s
    PASS  mutants      2 of 2 items passed, 1775 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prax: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock read N/A only because the clone lies outside the project folder.
The project's own checks on the final database all passed::

    PASS   four-state
    PASS   scan-shift-final
    PASS   clock-report
    PASS   clock-report-bad
    PASS   check-floorplan-final

The Vt lane passed as well: the ECO, its GDS, its own sign-off and its
Vt targets, with the damaged copy refused::

    SIGNOFF PASS prax_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    PASS: RVT 68.7% is at or above the 30% floor
    PASS: SLVT 6.6% is within the 32% cap
    FAIL: RVT 0.0% is below the 30% floor        (vt-mix-bad, the damaged copy)

The verdicts of ``make signoff``, in the order of its steps::

    PASS   signoff-run
    PASS   four-state
    PASS   scan-shift-final
    PASS   clock-report
    PASS   clock-report-bad
    PASS   check-floorplan-final
    PASS   signoff-vt
    PASS   vt-mix
    PASS   vt-mix-bad

``runs/signoff.csv`` holds both runs' figures, written with
``--record`` by ``make signoff``.

The following table compares P12 with P11, from the two whole sign-off
runs.

======================================= ============== ==============
Quantity                                P11            P12
======================================= ============== ==============
Setup, func SS                          -0.4 ps        +4.9 ps
Setup, shift SS                         +666 ps        +666 ps
Hold, FF (both modes)                   +6.8 ps        +6.1 ps
Hold, SS (both modes)                   +13.1 ps       +12.2 ps
Port skew, func SS                      68.6 ps        44.9 ps
core_clk register skew, SS              118.0 ps       80.2 ps
Clock pin slew, TT                      56.9 ps        58.0 ps
cfg_clk against core_clk, SS and FF     +12.0, +1.3    +9.3, -2.0
Cells after routing                     52,186         52,087
Cell area                               8,167 um2      8,157 um2
Power at the workload (estimate)        45.8 mW        45.8 mW
Leakage (estimate)                      1.269 mW       1.268 mW
Static IR drop (estimate)               1.52%          1.52%
DRC beyond the stock rules              0              0
======================================= ============== ==============

Port skew
=========

In P11 the FFT port register ``u_srs_select.in_stream[0]`` was clocked
68.6 ps after the core_clk register mean at SS, against sign-off's 50 ps.
Its clock path showed two BUFx8 buffers below the leaf driver, both from
the leaf split in ``flow/cts_post.tcl``::

    clkbuf_2_1__f_u_srs_select.in_clk/Y (BUFx12f)   20.1   1362.2
    clock_split_158682/Y (BUFx8)                    27.0   1389.2
    clock_split_818748/Y (BUFx8)                    25.6   1414.8
    u_srs_select.in_stream[0]/CLK                          1414.9

The split put a buffer below the leaf's driver for each half, so every
register of a split leaf was one stage later than a register on a leaf
that was not split, and two stages later where the second round split a
half again. The tree stage's balance works on whole gated branches, so
it could not take this up within a branch. P11 had 116 such buffers on
58 leaves. The split now moves the far half to a copy of the driver,
fed from the driver's own input net and placed at the half's centre, so
every register keeps the depth of its leaf.

A short script on P11's databases, outside the flow, measured the port
registers' clock arrival against the core_clk mean at SS in the way the
port budgets take the mean. On P11's final database with sign-off's
extraction it gave 68.6 ps at ``in_stream[0]`` and 3 registers over,
as sign-off did. On the placement estimate after the tree, P11 had 4
registers over and the copy split 1 (``u_srs_select.in_valid``, early
by 63.8 ps on a leaf the builder hangs at the third level, which was
25.2 ps early once routed in P11).

Sign-off's port skew on the final database is 44.9 ps at func SS, at
``u_srs_select.in_valid``, within the 50 ps limit. The same script on
P12's final database with the flow's extraction gave -44.9 ps there and
no register over the limit.

The clock report on the final database with its extraction
(``scripts/clock_report.tcl``, in ``make signoff``) gives the following
figures, against P11's.

======================================= ============== ==============
Quantity, final database                P11            P12
======================================= ============== ==============
core_clk register skew, SS              118.0 ps       80.2 ps
core_clk register skew, FF              70.5 ps        47.0 ps
core_clk register mean, SS              380.7 ps       382.9 ps
cfg_clk register skew, SS               57.7 ps        8.9 ps
FFT port registers, farthest from mean  +68.6 ps       -44.9 ps
cfg_clk against core_clk, SS and FF     +12.0, +1.3    +9.3, -2.0
SRAM clock pins against the mean, SS    -40.2 to -23.9 -41.2 to -24.9
Clock leaves split                      58             60
Buffers added by the splits             116            60 copies
======================================= ============== ==============

The register skew fell by a third at both corners, which the split's
extra stage had added inside the gated branches. The FFT port registers
now spread from -44.9 ps (``u_srs_select.in_valid``, on a leaf that the
builder hangs at the third level of the tree) to +22.5 ps around the
mean, within the 50 ps limit, though the early side has only 5 ps left::

    Registers within 2 logic stages of a port, against their clock's mean
      corner group  registers      min     mean      max deviation  farthest register
      slow   dfe           36    375.6    388.2    390.6      +7.7  u_nco.in_q[13]$_DFF_P_
      slow   fft           45    338.1    401.8    405.4     -44.9  u_srs_select.in_valid$_SDFF_PP0_
      slow   disp         528    376.5    382.0    392.0      +9.1  u_dispatch.read_slot[1]$_SDFFE_PP0P_
      slow   axil          97    383.9    390.0    392.6      -6.1  u_axil_slave.read_address[3]$_DFFE_PP_

Setup on the routed database
============================

The stage on the routed database (``flow/eco.tcl``) read the flow's
written constraints, whose port budgets were fixed at the tree stage's
mean clock arrival. It read +3.5 ps at ``u_dispatch.queue_valid`` where
sign-off read -0.4 ps. The stage now reads the source constraints again
once the extraction is loaded, with the tree marked as built, and then
the extraction again, as sign-off does. On P11's final database this
view read -1.07 ps with the flow's extraction. With sign-off's own
extraction and both corners loaded it read +1.66 ps at the same
endpoint, where sign-off, with one corner loaded, read -0.4 ps. The
stage now repairs to a worst setup slack of 2 ps, which covers that
difference.

Where no clock leaf change mends a path, as on the input path from
``disp_tready``, one of the eight cells nearest the endpoint is taken
to SLVT. Its first form crashed in ``sta::Path::vertex``, because a
timing update frees the path that it was reading, and cells taken from
the start of a multiplier path only handed the worst slack to a
neighbouring path. On P11's routed database, with a 10 ps aim for the
trial, the stage took setup from -15.3 to +10.2 ps by six leaf trims and
two cell swaps, hold unchanged at +2.2 ps in its own view.

On P12's routed database the stage trimmed 2 of the 13 cfg_clk chain
buffers, then repaired setup from -16.5 ps to +4.9 ps in its own view by
three leaf trims and one cell swap, with hold unchanged::

    crossing cfg_clk against core_clk: slow +16.8, fast +3.3, mean +10.0 ps, 0 chain buffers changed
    crossing cfg_clk against core_clk: slow +9.7, fast +1.1, mean +5.4 ps, 2 chain buffers changed
    before  slew    0  capacitance    0  setup   -16.5 ps  hold    +1.6 ps
    3 clock leaf buffers and 1 path cells changed
    after   slew    0  capacitance    0  setup    +4.9 ps  hold    +1.6 ps

Sign-off read the same +4.9 ps at SS, at the mixer endpoint
``u_mixer.qc_product[31]``, so on this database the stage's view and
sign-off's agree to within 0.1 ps.

Congestion
==========

Global routing ended with no overflow on any layer, as in P11::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              405289        148442           36.63%             0 /  0 /  0
    M3              570064        200005           35.08%             0 /  0 /  0
    M4              441458         76959           17.43%             0 /  0 /  0
    M5              546076         40961            7.50%             0 /  0 /  0
    M6              455704         77373           16.98%             0 /  0 /  0
    M7              462931           276            0.06%             0 /  0 /  0
    Total          2881522        544016           18.88%             0 /  0 /  0

``runs/congestion_p12.png`` is the flow's congestion picture of the
final database, scaled down. Detailed routing ended with no marker
after 6 passes (16,108 after the first, 1,881 after the second).

Vt mix
======

The following table gives ``scripts/vt_mix.tcl`` after each stage. The
stages up to detailed placement are identical to P11's, cell for cell,
since their inputs are.

=================== ========== ========== ========== ========
Stage               LVT        RVT        SLVT       Cells
=================== ========== ========== ========== ========
Synthesis           24.5%      62.2%      13.3%      45,753
Global placement    31.8%      59.7%      8.5%       47,116
Detailed placement  31.1%      59.2%      9.7%       47,171
Clock tree          31.5%      58.9%      9.6%       51,716
Global routing      31.0%      58.9%      10.1%      52,087
Final               31.0%      58.9%      10.2%      52,087
=================== ========== ========== ========== ========

Stage times on 8 threads, with other runs on the machine: synthesis
1 min 51 s, global placement 14 min, repair and detailed placement
7 min, clock tree 9 min, global routing 17 min, detailed routing
1 h 16 min (peak 20.8 GB), final stage with extraction and repair
4 min, reports 5 min.

Worst paths
===========

The following lists give the five worst paths of each kind from
sign-off's reports, with the clock arrival at the launching and the
capturing register (late and early, with 5% OCV), in ps. In func mode
at SS the mixer's and the FIR's multiplier paths are the closest, each
between two leaves of the ungated tree whose arrivals differ by 45 to
56 ps. The ``disp_tready`` input path of P11 is no longer among them::

    func SS setup     4.9  u_mixer.qc_bottom[5]        to u_mixer.qc_product[31]      409.8 / 364.9
                      6.0  u_fir.product_q_middle[1]   to u_fir.term_q[33]            414.2 / 361.9
                      9.7  u_mixer.qc_bottom[5]        to u_mixer.qc_product[29]      409.8 / 364.7
                     11.4  u_nco.nco_cos[7]            to u_mixer.qc_middle[19]       413.1 / 359.7
                     11.8  u_fir.pre_i[4]              to u_fir.product_i_middle[20]  418.1 / 362.3

Shift mode at SS is limited by the reset paths to the AXI4-Lite ready
outputs, 665.7 to 708.0 ps of slack (cfg_rst_n to axil_wready,
axil_rvalid, axil_arready and axil_awready, core_rst_n to disp_tvalid).

Hold at FF, the same in both modes, is set by registers whose capture
leaf arrives 30 to 38 ps after the launch leaf, and by the SRAM write
data with its 50 ps hold time::

    func FF hold      6.1  u_mixer.is_top[14]          to u_mixer.is_product[24]       205.8 / 243.3
                      6.2  u_regs.response_data[4]     to u_axil_slave.axil_rdata[4]   201.9 / 232.8
                      7.0  u_mixer.qs_top[18]          to u_mixer.imag_high[12]        205.5 / 242.8
                      7.1  u_regs.response_data[13]    to u_axil_slave.axil_rdata[13]  201.7 / 233.0
                      7.6  u_gather_6.g_lane[1]        to u_bank_6.u_macro             215.4 / 215.8

    func SS hold     12.2  u_regs.response_data[4]     to u_axil_slave.axil_rdata[4]   346.5 / 419.6
                     15.0  u_regs.response_data[3]     to u_axil_slave.axil_rdata[3]   346.7 / 419.6
                     15.4  u_regs.response_data[13]    to u_axil_slave.axil_rdata[13]  346.4 / 419.8
                     15.5  u_regs.response_data[2]     to u_axil_slave.axil_rdata[2]   346.5 / 419.2
                     15.5  u_mixer.is_top[14]          to u_mixer.is_product[24]       349.8 / 426.6

The ``u_regs`` to ``u_axil_slave`` paths cross from core_clk to cfg_clk,
whose registers now arrive 9.3 ps after core_clk's at SS.

Power
=====

Sign-off's power check on the workload's activity, with typical-only
SRAM views (an estimate): 45.8 mW in all, of which 26.8 mW in the SRAMs,
36.4 mW internal, 6.8 mW switching and 1.27 mW leakage (2.8%) at TT. The
clock network takes 5.0 mW. The static IR drop is 1.52% (10.7 mV), also
an estimate.

Vt recovery ECO
===============

``make signoff`` now runs the Vt recovery ECO on the closed database in
its third lane (``make vt``, then ``vt-gds``, ``signoff-vt``, ``vt-mix``
and ``vt-mix-bad``). The ECO's own timing view starts from exactly
sign-off's figures of the closed database (func setup +4.9 ps at SS,
hold +12.2 ps at SS and +6.1 ps at FF, shift setup +665.7 ps). The
following table gives its report, before and after the swaps.

=================================== ====================== ======================
Quantity                            Closed database (P12)  ECO database
=================================== ====================== ======================
LVT cells                           16,125 (31.0%)         12,896 (24.8%)
RVT cells                           30,674 (58.9%)         35,766 (68.7%)
SLVT cells                          5,288 (10.2%)          3,425 (6.6%)
Setup WNS and TNS at SS, func       +4.9 ps, 0             +4.9 ps, 0
Setup WNS and TNS at SS, shift      +665.7 ps, 0           +614.4 ps, 0
Worst hold at SS, both modes        +12.2 ps               +12.2 ps
Worst hold at FF, both modes        +6.1 ps                +6.1 ps
Slew and capacitance misses         0                      0
Leakage at SS (100 C)               1.927 mW               1.795 mW
Mixer cells LVT                     1,880 (20.9%)          967 (10.8%)
Mixer cells RVT                     5,329 (59.3%)          6,756 (75.2%)
Mixer cells SLVT                    1,777 (19.8%)          1,263 (14.1%)
Mixer setup WNS at SS               +4.9 ps                +4.9 ps
=================================== ====================== ======================

The mixer is taken as its registers and the logic in their fan-in back
to other registers and ports (8,986 cells), since flat synthesis renames
its cells. Its multipliers hold the design's worst setup path, and they
keep 14.1% SLVT after the ECO against the 32% cap. Of 9,153 cells ranked
for RVT, 3,260 moved from LVT and 1,832 from SLVT, and 31 of 2,847 SLVT
cells then ranked moved to LVT. Every pair of flavours swapped had the
same size, pins and obstructions.

``signoff run signoff/prax_vt.toml`` on the ECO database passed every
check, frozen included (ports, logic, placement, pins, outline, clock
tree and every metal and cut layer kept from the closed database). Its
timing equals the ECO's own figures: func setup +4.9 ps at SS, hold
+12.2 ps at SS and +6.1 ps at FF, shift setup +614.4 ps at SS. Its power
check on the workload gave 45.68 mW in all and 1.246 mW of leakage at TT,
against 45.81 mW and 1.268 mW for the closed database (estimates, with
typical-only SRAM views). Leakage at SS, from the ECO's own report, fell
from 1.927 to 1.795 mW, by 6.9%; the SRAMs' leakage, which the ECO can't
touch, is most of the rest.

Hand-off views
==============

``make views`` ran in the same clone after ``make signoff`` and built
every view from the ECO database in ``build/flow/views``: GDS, the LEF
cut to the L, Liberty at SS, TT and FF, the netlist, the SPEF and both
SDC files. Its LEF check passed, and the damaged copy was refused on all
three counts::

    PASS prax: SIZE 220.536 x 170.1 um, footprint the L on M1 to M9, 342 signal and 2 supply pins clear of the notch
    FAIL footprint  M2 covers 18756.6 of the L's 28134.9 um2
    FAIL notch      obstruction on M4 (100 120 200 121) enters the notch (110.268 85.05 220.536 170.1)
    FAIL notch      pin fft_valid on M5 (121.056 94.858 121.08 95.05) enters the notch (110.268 85.05 220.536 170.1)

The LEF, the three Liberty views and the netlist were read together in
OpenROAD, and the netlist, SPEF and SDC read back gave sign-off's
figures (func at SS: setup 4.9 ps, hold 12.2 ps; shift at SS: setup
614.4 ps). The following lines give some arcs of the three models::

    corner    dfe_valid setup   dfe_valid hold core_clk to disp_tvalid cfg_clk to axil_rvalid
    slow            -163.3 ps         213.0 ps                651.3 ps               693.6 ps
    typical         -138.7 ps         167.3 ps                461.1 ps               484.0 ps
    fast            -121.5 ps         145.7 ps                354.4 ps               366.5 ps

Release
=======

``signoff run --release`` ran at both levels in the same clone after
the run, at commit 32cc6d0 (runs/signoff.csv from the run, pending list
empty), on 7 cores each, side by side::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prax: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prax_vt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

This makes release 1.0.

What failed or was not checked
==============================

- The run was stopped once during detailed routing and started again
  at a later commit, as told above. Detailed routing was therefore run
  twice; the recorded one is the second.
- The port register ``u_srs_select.in_valid`` stands 44.9 ps before the
  mean at SS, 5 ps inside the limit. The builder hangs it at the third
  level of the tree, and nothing in the flow balances port registers
  against the mean. Clock pin slew at TT is 58.0 ps against 60 ps.
- The routed stage's log gives the worst setup slack after each change
  but not the paths that it changed.
- A trial of the sign-off recipe on stand-in steps in the main
  checkout, whose build folder held run P11, ran make's flow targets
  too. It rebuilt P11's tree and global-route databases from the new
  scripts before it was stopped, so P11's ``4_cts`` and ``5_1_grt``
  databases are no longer P11's. Its routed and final databases are
  untouched.
- The lock check was N/A in every sign-off run of P12 and of the
  release, since the clone lies outside the project folder. CI compares
  the lock on every landing.
