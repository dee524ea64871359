.. ----------------------------------------------------------------------
.. runs.rst    table of PRAX flow runs
.. ----------------------------------------------------------------------

==========
PRAX runs
==========

The following table gives every flow run that decided something. Setup
is functional mode at SS with 5% OCV and 30 ps uncertainty, after
detailed placement unless stated. Hold, overflow and DRC are measured
only where the run reached the clock tree, global routing and GDS. Cells
are standard cells without the nine SRAMs.

===== ======================== ============== ======== ========== ====== ======== ===== ======== ======== =====================
Run   RTL                      Stage reached  WNS (ps) TNS (ps)   Hold   Overflow DRC   Cells    Area um2 Record
===== ======================== ============== ======== ========== ====== ======== ===== ======== ======== =====================
P1    534b266, 16 entries      detailed place -204.8   -74,032    n/m    n/m      n/m   58,233   n/r      p1_first_placement
P2    534b266, 16 entries      detailed place -142.1   -33,194    n/m    n/m      n/m   58,366   n/r      p1_first_placement
P3    fb1a841, 12 entries      detailed place -34.9    -269       n/m    n/m      n/m   52,996   n/r      p3_occ_entries_12
P4    272c1c5, flow d9300cd    detailed place -22.0    -112       n/m    n/m      n/m   50,351   19,537   p4_placement
P5    as P4                    clock tree     -153.6   stopped    n/m    n/m      n/m   n/r      19,937   p5_clock_tree_trial
P6    8148b2d, flow ef8bb10    sign-off       +7.5     0          -5.1   0        338   57,926   20,407   p6_first_full_pass
P7    ea80c03, clean checkout  global route   -2.1     -2.1       met    0        n/m   57,926   n/r      p6_first_full_pass
P8    8148b2d, flow 25eba20    floorplan      n/m      n/m        n/m    n/m      0     n/m      n/r      p10_clean_signoff
P9    8148b2d, flow f73f745    placement      n/m      n/m        n/m    n/m      n/m   n/r      n/r      p10_clean_signoff
P10   8148b2d, flow ea53256    sign-off       +3.6     0          +0.5   0        0     60,724   20,684   p10_clean_signoff
P11   c7c590d, ECO 2418fb3     sign-off       -0.4     -0.4       +6.8   0        0     52,186   19,764   p11_closure
P12   4bb7d2a, then ca6f73e    sign-off       +4.9     0          +6.1   0        0     52,087   19,754   p12_closure
P13   1a521b3, clean clone     sign-off       +4.9     0          +6.1   0        0     52,087   19,754   p13_release
P14   5bddc49, clean clone     global route   -4.9     -28.5      -13.1  n/m      n/m   n/r      n/r      p15_release
P15   752d54e, clean clone     sign-off       +3.7     0          +5.1   0        0     50,732   19,633   p15_release
===== ======================== ============== ======== ========== ====== ======== ===== ======== ======== =====================

n/m: not measured at this stage. n/r: not recorded. Area is the
placed design with the nine SRAMs (11,597 um2 of them). P1's cell count is from global
placement. P2 differs from P1 in the flow's placement repair settings.
P5's setup is read with propagated clocks on the database saved after
the tree, before repair, which was stopped at -91 ps. P6's figures are
the whole sign-off run's (worst of both modes and three corners; DRC is
the deck's marker count). P7 is ``make signoff`` from a clean checkout,
stopped after global routing; its figures there equal P6's. P8's DRC is
the flow's deck on the grid's layers M4 to M9 at the floorplan, outside
sign-off. P10 is ``make signoff`` from a clean checkout, with the
figures of its whole sign-off run. P12 is ``make signoff`` from a clean
clone of 4bb7d2a, started again at ca6f73e during detailed routing with
no stage input changed, and is the first run with SIGNOFF PASS. P13 is
``make signoff`` from a clean clone of 1a521b3 with the lock compared,
whose grid ends the M9 straps at the outline. It equals P12 in every
recorded figure and is release 1.0.1. P14 is the ARM_CLEAR, core reset
and shift reset hold changes on 12 threads, stopped in global routing;
its hold is the shift mode's at FF on the tree database, with the
placement estimate, from a reset pin to the first synchronizer stage.
Its setup after detailed placement equals P15's.
P15 is ``make signoff`` from a clean clone of 752d54e with the lock
compared, whose flow constraints let that path take hold buffers, and
is release 1.0.2.
