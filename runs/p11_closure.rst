.. ----------------------------------------------------------------------
.. p11_closure.rst    scan order, test_mode, crossing trim and W1
.. ----------------------------------------------------------------------

==========================================
P11: run P10's misses at their causes, W1
==========================================

P11 is ``make signoff`` in a clean clone of commit c7c590d with an empty
build folder, on 8 threads. It carries the occasion table split by kind
(review finding W1) and four flow changes, each aimed at a cause found
in run P10: chains stitched branch by branch, SRAMs clocked ahead of the
register mean, test_mode buffered and repaired, and a stage on the
routed database that trims the cfg_clk delay chain. Two ECO commits were
taken into the clone before its final stage (40fd0db and 44d6f5c, the
same files as ab103ca and 2418fb3 (with eba9780) on the main line), because the
first form of that stage stopped, as told below.

Verdict
=======

The whole ``signoff run`` ended SIGNOFF FAIL before the pending list was
brought up to date, with 24 checks passed::

    FAIL  slack        35 of 36 items passed, 186 s
    FAIL  clocks       15 of 16 items passed, 438 s
    SIGNOFF FAIL prax (not signed off): 24 passed; failed: slack, clocks, electrical, record

    setup/func/SS          -0.000419 ns (at least 0), disp_tready to u_dispatch.queue_valid$_SDFF_PP0_/D;
                           1 of 21656 endpoints miss, by 0.000419 ns in all
    port_skew/func/SS/core_clk   0.068613 ns (at most 0.05), u_srs_select.in_stream[0]$_DFF_P_/CLK
                           at 0.4494, mean 0.3807; 3 of 617 port registers over
    pending/*              nothing fails under the pending row prax:electrical: remove the row

Electrical passed, so its pending row and the clock report's row were
removed, and the two misses above took their places. The run repeated
with ``--record`` then gave ::

    SIGNOFF OPEN prax (not signed off): 25 passed; open: slack, clocks; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` comes from that run. The project's own checks all
passed on the final database::

    PASS   four-state
    PASS   scan-shift-final
    PASS   clock-report
    PASS   clock-report-bad
    PASS   check-floorplan-final

The following table compares P11 with P10.

======================================= ============== ==============
Quantity                                P10            P11
======================================= ============== ==============
Setup, func SS                          +3.6 ps        -0.4 ps
Setup, shift SS                         +632 ps        +666 ps
Hold, FF (both modes)                   +0.5 ps        +6.8 ps
Hold, SS (both modes)                   +10.1 ps       +13.1 ps
Pins above the slew limit               17             0
core_clk register skew, SS              103.5 ps       118.0 ps
Port skew, func SS, core_clk            17.2 ps        68.6 ps
Clock pin slew, TT                      45.7 ps        56.9 ps
cfg_clk against core_clk, SS and FF     +36.7, +5.8    +12.0, +1.3
Synthesized cells                       49,007         45,753
Cells after routing                     60,724         52,186
Cell area                               9,087 um2      8,167 um2
Power at the workload (estimate)        46.5 mW        45.8 mW
Leakage (estimate)                      1.267 mW       1.269 mW
Static IR drop (estimate)               1.54%          1.52%
DRC beyond the stock rules              0              0
======================================= ============== ==============

The port skew is a regression. In P10 the FFT port registers stood
within 17.2 ps of the core_clk mean at SS (the 61.1 ps figure of P10's
README is shift mode's, whose limit is 500 ps). In P11 three of them
hang on a leaf that arrives 68.6 ps after the mean, against 50 ps.

Hold buffers and skew
=====================

From detailed placement to the tree stage P10 added about 10,000 cells.
``scripts/added_cells.tcl`` broke P10's global-route database down by
the names that each tool gives its cells, and followed every hold buffer
to the pins it serves::

    hold              8308    847.9 um2
    flop SI           5647    (755 more on SI pins and logic)
    logic             1277
    SRAM wd            511
    flop D             102

The scan links told the cause of the largest class::

    within a branch    3800 links,    354 hold buffers
    across branches    6569 links,   6047 hold buffers

The chains were stitched by placement alone, so two flops in a row
usually hung on different gated branches, and in shift mode each such
link carried the skew between the branches into its hold check.
``flow/scan_stitch.tcl`` now takes each chain's flops branch by branch,
the branches in rings around the scan ports. The SRAM inputs need 50 ps
of hold, and with the SRAMs clocked at the register mean their write
data took 511 buffers, so ``flow/clock_balance.tcl`` now clocks the
SRAMs 30 ps ahead of the mean. The following table compares the two
runs at global routing, where both databases hold every buffer that
routing keeps.

======================================= ============== ==============
Quantity at global routing              P10            P11
======================================= ============== ==============
Cells after detailed placement          50,236         47,171
Cells                                   60,724         52,186
Hold buffers                            8,308          2,886
Hold buffers on scan SI pins            6,402          1,101
Hold buffers on SRAM write data         511            116
Scan links across branches              6,569          331
Cell area                               9,087 um2      8,167 um2
======================================= ============== ==============

P11's cells also reflect W1 (3,254 fewer from synthesis). The hold
buffers left are spread over logic (1,555), SI pins within one branch
(833) and D pins (113). The core_clk register skew was not reduced: the
clock report on the tree stage's placement estimate reads 123 ps at SS
(P10's final database 104 ps), and it is what limits setup in this run.

Setup after routing
===================

Setup read -4.7 ps after the tree and -28.1 ps on the global routes, and
-15.3 ps once routed and extracted, at two mixer endpoints. The clock
paths of the worst one show the cause: its launching and capturing
registers hang on two leaves of the ungated tree that part after
``clkbuf_0``, and the launching leaf drives 30 registers over a longer
net::

    launch   clkbuf_3_1__f  39.4   clkbuf_leaf_4   59.1   412.9 ps at the register
    capture  clkbuf_3_5__f  38.4   clkbuf_leaf_20  39.2   350.9 ps at the register
    u_mixer.qc_bottom[5] to u_mixer.qc_product[31]   -15.34 (VIOLATED)

The stage on the routed database first tried a setup repair with
buffers, sizing within the footprint and pin swaps. OpenROAD's resizer
crashed in pin swapping (``GlobalRouter::addDirtyNet``), since the
session holds the routed database but no incremental router. The repair
now changes only the threshold voltage of the two leaf buffers: the
capturing leaf to RVT, which took the miss to -3.1 ps with hold
unchanged, and the launching leaf to SLVT, which took it to +3.1 ps::

    before  slew    0  capacitance    0  setup   -15.3 ps  hold    +2.2 ps
    Clock leaf trimmed, worst setup -3.1 ps, worst hold +2.2 ps
    Clock leaf trimmed, worst setup +3.1 ps, worst hold +2.2 ps
    after   slew    0  capacitance    0  setup    +3.1 ps  hold    +2.2 ps

Its first form took the worst path of the first path group, a reset
input with 427 ps of slack, and stopped without a change. It now takes
the worst path over all groups.

test_mode
=========

Port buffering passes over an input that the constraints hold constant,
and so does every repair, so ``test_mode`` reached its eleven loads
straight from the pin in P10. ``flow/post_global_place.tcl`` now gives
every input that still drives more than its own buffer a BUFx2 beside
its pin, and the repairs after placement (``flow/resize_pre.tcl``) and
after global routing (``flow/grt_post.tcl``) see its nets with the case
analysis lifted. The first form used ``insert_buffer`` and stopped the
placer's session on an inconsistent parasitics estimate (EST-0104) after
stitching, so the buffer is now made in the netlist directly. The repair
after placement found 13 slew violations and the one after global
routing 3 more.

After routing, sign-off's electrical check found no pin above the slew,
capacitance or fanout limits at any corner in either mode (P10: 17 pins,
worst 0.484 ns at SS).

cfg_clk at the crossing registers
=================================

P10's balance on the placement estimate left the cfg_clk crossing
registers 37.2 ps after the core_clk ones at SS once routed. Global
routes were tried as the better estimate on P10's database and are not:
against the routed extraction they put core_clk 54 ps and cfg_clk 32 ps
later at SS, so a balance there would have been off by 22 ps::

    mean at the crossing registers   core_clk SS   cfg_clk SS   core_clk FF   cfg_clk FF
    global routes (P10)              428.0         443.6        251.5         243.1
    extraction (P10)                 374.1         411.3        210.9         220.6

The final stage (``flow/eco.tcl``) now extracts the routed database in a
session of its own and takes buffers of the cfg_clk delay chain from LVT
to SLVT until the mean of the SS and FF differences is within 8 ps. In
P11 it changed 6 of 14 buffers::

    crossing cfg_clk against core_clk: slow +27.7, fast +9.1, mean +18.4 ps, 0 chain buffers changed
    crossing cfg_clk against core_clk: slow +9.1, fast +3.3, mean +6.2 ps, 6 chain buffers changed

The clock report on the final database with its extraction::

    corner  core_clk  count   cfg_clk  count difference
    slow       389.0     82     401.0     96      +12.0
    fast       226.2     82     227.5     96       +1.3

    corner clock      registers      min     mean      max     skew
    slow   core_clk       10056    331.4    380.7    449.4    118.0
    slow   cfg_clk          102    386.1    400.8    443.8     57.7
    fast   core_clk       10056    188.2    221.0    258.7     70.5
    fast   cfg_clk          102    218.5    227.4    252.5     34.0

The SRAM clock pins lead the core_clk register mean by 23.9 to 40.2 ps
at SS and 17.0 to 24.6 ps at FF, against the 30 ps aimed at. The FFT
port registers reach 68.6 ps after the mean at SS, which is sign-off's
port skew miss.

W1
==

The occasion table's entries are split by kind: 0 to 7 carry only data
section logic and 8 to 11 only PRACH and SRS logic. Synthesis fell from
49,007 to 45,753 cells and from 6,901 to 6,545 um2. The bench gives the
same figures (drain 1,163 cycles, first beat 5, no drop), four-state
passes, and coverage and mutants were run again. Four mutant survivors
had sat in the removed logic. Six new survivors were drawn after the
change, and two new bench runs (``release`` and ``skew``) catch five of
them; the sixth (control 97, ``prax_axil_slave.v`` line 172) is argued
equivalent in ``tests/cases/README.rst``. In the frozen outline the
starting utilization falls from 54.02% to 51.39%. The floorplan check
now holds the frozen outline and a utilization of at most 56%, and its
damaged case also widens the outline, which it refuses.

Worst paths
===========

The following lists give the five worst paths of each kind from
sign-off's reports, with the clock arrival at the launching and the
capturing register (late and early, with 5% OCV), in ps. In func mode
at SS, the misses and near misses are set by skew between leaves of the
ungated tree, as above, and by the 500 ps budget of ``disp_tready``::

    func SS setup    -0.4  disp_tready                 to u_dispatch.queue_valid      capture 352.9
                      3.1  u_fir.product_q_middle[1]   to u_fir.term_q[33]            407.4 / 353.5
                      4.0  u_fir.pre_coef[10]          to u_fir.product_q_middle[20]  406.4 / 355.1
                      4.0  disp_tready                 to u_dispatch.credit[2]        capture 370.6
                      5.7  u_mixer.qc_bottom[5]        to u_mixer.qc_product[31]      404.6 / 362.5

Shift mode at SS is limited by the reset paths to the AXI4-Lite ready
outputs, 666.5 to 707.9 ps of slack (cfg_rst_n to axil_wready, axil_rvalid,
axil_arready and axil_awready, core_rst_n to disp_tvalid).

Hold at FF, the same in both modes, is set by registers whose capture
leaf arrives 35 to 40 ps after the launch leaf, and by the SRAM write
data with its 50 ps hold time::

    func FF hold      6.8  u_cic.g_comb[2].delay_1[23] to u_cic.g_comb[2].delay_4[36]  198.9 / 238.7
                      7.2  u_cic.g_comb[2].delay_2[46] to u_cic.g_comb[2].delay_1[22]  201.0 / 238.4
                      7.3  u_mixer.is_top[14]          to u_mixer.is_product[24]       205.2 / 241.3
                      7.7  u_gather_1.g_lane[2]        to u_bank_1.u_macro             195.8 / 217.2
                      7.8  u_gather_1.g_lane[3]        to u_bank_1.u_macro             196.0 / 217.2

    func SS hold     13.1  u_cic.g_stage[1]            to u_cic.g_stage[0] integrator  337.0 / 421.0
                     16.9  u_mixer.is_top[14]          to u_mixer.is_product[24]       347.9 / 423.0
                     18.6  u_mixer.qs_top[18]          to u_mixer.imag_high[12]        347.6 / 422.5
                     19.5  u_cic.comb_load             to u_cic.g_comb[2].delay_4[2]   337.6 / 420.6
                     22.0  u_mixer.imag_high[11]       to u_mixer.qs_top[16]           347.6 / 422.5

Congestion
==========

Global routing ended with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              405295        148286           36.59%             0 /  0 /  0
    M3              570064        200447           35.16%             0 /  0 /  0
    M4              441458         77344           17.52%             0 /  0 /  0
    M5              546076         40626            7.44%             0 /  0 /  0
    M6              455704         77350           16.97%             0 /  0 /  0
    M7              462931           219            0.05%             0 /  0 /  0
    Total          2881528        544272           18.89%             0 /  0 /  0

``runs/congestion_p11.png`` is the flow's congestion picture of the
final database, scaled down. The densest areas are the front end in the
north of the west arm and the elbow around dispatch.

Power
=====

Sign-off's power check on the workload's activity, with typical-only
SRAM views (an estimate): 45.8 mW in all, of which 26.8 mW in the SRAMs,
36.4 mW internal, 6.8 mW switching and 1.27 mW leakage (2.8%). The
clock network takes 5.0 mW. P10 read 46.5 mW with the same leakage. The
static IR drop is 1.52% (10.7 mV), also an estimate.

Vt mix
======

The following table gives ``scripts/vt_mix.tcl`` after each stage.

=================== ========== ========== ========== ========
Stage               LVT        RVT        SLVT       Cells
=================== ========== ========== ========== ========
Synthesis           24.5%      62.2%      13.3%      45,753
Global placement    31.8%      59.7%      8.5%       47,116
Detailed placement  31.1%      59.2%      9.7%       47,171
Clock tree          31.5%      58.9%      9.5%       51,827
Global routing      31.0%      58.7%      10.2%      52,186
Final               31.0%      58.7%      10.3%      52,186
=================== ========== ========== ========== ========

Stage times on 8 threads, with other runs on the machine: synthesis
1 min 50 s, global placement 17 min, repair and detailed placement
9 min, clock tree 9 min, global routing 16.5 min, detailed routing
1 h 23 min (0 markers after 6 passes, peak 20.3 GB).

What failed or was not checked
==============================

- The final stage ran three times on the same routed database. The
  first stopped in the resizer's pin swap, the second trimmed no leaf
  (the worst path of the first path group), the third is the one
  recorded here. Every stage before it ran once.
- The routed stage times with the flow's constraints, and read +3.5 ps
  at ``u_dispatch.queue_valid`` where sign-off reads -0.4 ps. The
  likely cause is that the written constraints keep the port budgets of
  the tree stage's mean clock arrival, while sign-off takes the routed
  mean. This was not checked.
- The clock leaf trim judges hold by the worst hold slack over all
  endpoints, not endpoint by endpoint, and only in the flow's
  constraints.
- Nothing in the flow balances the port registers against the mean, so
  the FFT port registers' leaf was left 68.6 ps late.
- The Vt recovery ECO (``make vt vt-mix vt-mix-bad``) ran on P11's final
  database in a clone of commit 1f0d344 on 4 threads, outside ``make
  signoff``. It took RVT from 58.7% to 68.6% and SLVT from 10.3% to
  6.6% (3,292 cells LVT to RVT, 1,866 SLVT to RVT, 35 SLVT to LVT), and
  leakage at SS from 1.930 to 1.796 mW, with its own timing unchanged
  (func setup +1.7 ps in the flow's constraints, hold +13.1 ps at SS and
  +6.8 ps at FF; shift setup 666.5 to 615.7 ps). ``vt-mix`` passed and
  its damaged case was refused. ``signoff run signoff/prax_vt.toml`` was
  not run on it.
- CI was rehearsed separately (``runs/ci_time.rst``): 21 min 12 s from a
  clean clone, still above the 20 minute aim.

Next
====

The port registers need their leaves within the port skew limit, either
by a balance of the port register groups after the tree or by the same
leaf trim in the routed stage, judged against the routed mean. The
routed stage should time with the sign-off constraints, and a repair
that adds buffers there needs the incremental router set up from the
database's guides.
