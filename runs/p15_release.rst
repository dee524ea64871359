.. ----------------------------------------------------------------------
.. p15_release.rst    ARM_CLEAR, core reset entry, shift reset hold
.. ----------------------------------------------------------------------

===========================================================
P14 and P15: ARM_CLEAR, core reset entry, release 1.0.2
===========================================================

P15 is ``make signoff`` in a clean clone of commit 752d54e with an empty
build folder, on 12 threads. The clone stood beside a copy of the
specification's locked limits, so the lock check was compared. Three
changes separate it from P13:

* ARM_CLEAR is decided on the same terms by the occasion table, the SRS
  selector and the PRACH capture. The table exports the entries that it
  frees in the current cycle, the selector refuses them, an entry that
  the selector discards in the clear's cycle stays open to its other
  streams, and a first sample without a bank in the clear's cycle is
  cancelled rather than discarded.
* The core enters reset at the cfg_clk edge at which the shell takes
  its synchronized reset, so the shell's ready outputs are low at every
  later cfg_clk edge.
* In shift mode the reset pins are tester inputs with budgets from the
  register mean and a hold check, where release 1.0.1 excepted them
  from hold (2,778 endpoints). The flow repairs the hold of the first
  synchronizer stage against the same budget.

The clone was moved to d723935 during detailed routing, which changes
the testbench and documents only, so that the sign-off lanes ran the
new tests.

Verdict
=======

``make signoff`` ended with every step passing. The two sign-off runs
gave::

    SIGNOFF PASS prax: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prax_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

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

``runs/signoff.csv`` was written again with ``--record``. The exceptions
fell from 7 to 5 and the excepted endpoints from 2,778 to 8, because the
shift mode's reset pins lost their hold false path and their 5 ns max
delay.

P14: hold of the first synchronizer stage
=========================================

P14 was the same change at 5bddc49, stopped during global routing. On
its tree database, timed with the shift constraints at FF, the reset
pins reached their first synchronizer stage too early::

    core_rst_n     -2.9  u_core_reset_sync.stage_1$_DFF_P_/D
    cfg_rst_n     -13.1  u_cfg_reset_sync.stage_1$_DFF_P_/D

The flow constraints gave the pins the same budget from the mean
arrival but kept the functional 500 ps max delay, which then took in
the insertion delay. The tree stage's repair ended with that path at
-5.3 ps of setup, and its hold repair could add no delay there::

    final |       5 |     198 |        5 |      0 |     8 |    +0.0% |   -5.305 |   -12155.6 |       -5.3 |      1 | u_core_reset_sync.stage_1$_DFF_P_/D
    final |       2 |     780 |            0 |    +1.3% | -49.799 | -68.526 | u_core_reset_sync.stage_1$_DFF_P_/D

Commit ceb90b3 removes the pins' exceptions in the flow constraints
only, so the flow times them as one-cycle inputs from the mean arrival.
Sign-off keeps the 500 ps bound in func. After P15's tree, the same
report gave::

    fast   core_rst_n     41.1  u_core_reset_sync.stage_1$_DFF_P_/D
    fast   cfg_rst_n      22.5  u_cfg_reset_sync.stage_1$_DFF_P_/D
    slow   core_rst_n     83.0  u_core_reset_sync.stage_1$_DFF_P_/D
    slow   cfg_rst_n      53.7  u_cfg_reset_sync.stage_1$_DFF_P_/D

``scripts/check_reset_hold.tcl`` (targets ``reset-hold`` and
``reset-hold-bad``, in CI) compares the endpoints timed from each reset
pin for setup and for hold in shift mode. On P15's placed database it
gave ``hold checked at all 1310 endpoints`` for core_rst_n and ``all 75``
for cfg_rst_n, and with release 1.0.1's hold false path added it
reported all 1,310 and 75 endpoints without a hold check.

Routed stage
============

The stage on the routed database trimmed the cfg_clk delay chain by two
buffers and mended the setup miss between two clock leaves::

    crossing cfg_clk against core_clk: slow +18.8, fast +3.9, mean +11.4 ps, 0 chain buffers changed
    crossing cfg_clk against core_clk: slow +11.6, fast +1.7, mean +6.6 ps, 2 chain buffers changed
    before  slew    0  capacitance    0  setup    -6.9 ps  hold    -0.4 ps
    change clkbuf_leaf_23_core_clk_regs BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
        path capture leaf, u_nco.nco_cos[8]$_DFF_P_/QN to u_mixer.qc_middle[19]$_DFF_P_/D slack -6.9 -> +3.7 ps
    change clkbuf_leaf_21_core_clk_regs BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
        path capture leaf, u_nco.nco_cos[8]$_DFF_P_/QN to u_mixer.ic_middle[19]$_DFF_P_/D slack +0.7 -> +11.5 ps
    after   slew    0  capacitance    0  setup    +3.7 ps  hold    -0.4 ps

The stage's hold figure is its own, with the flow's libraries. It put
the write data of bank 2 at -0.36 ps at FF, where sign-off times the
same path at +5.2 ps: sign-off's FF delays on the path are about 3%
longer (data arrival 278.9 against 268.1 ps). Sign-off's worst hold is
+5.1 ps at FF. The stage repairs no hold, and its setup figure equals
sign-off's.

Figures
=======

The following table compares P15 with P13, from the whole sign-off
runs.

======================================= ============== ==============
Quantity                                P13            P15
======================================= ============== ==============
Setup, func SS                          +4.9 ps        +3.7 ps
Setup, shift SS                         +665.7 ps      +1,521.5 ps
Hold, FF (both modes)                   +6.1 ps        +5.1 ps
Hold, SS (both modes)                   +12.2 ps       +7.4 ps
Port skew, func SS                      44.9 ps        27.3 ps
core_clk register skew, SS              80.2 ps        64.8 ps
Clock pin slew, TT                      58.0 ps        50.0 ps
Cells after detailed placement          47,171         46,083
Cells after routing                     52,087         50,732
Cell area                               8,157 um2      8,036 um2
Power at the workload (estimate)        45.8 mW        45.4 mW
Static IR drop (estimate)               1.52%          1.52%
DRC beyond the stock rules              0              0
Mutants caught (all, control)           30/30, 19/20   30/30, 19/20
RVT after the Vt ECO                    68.7%          68.4%
Leakage at SS after the Vt ECO (est.)   1.795 mW       1.760 mW
======================================= ============== ==============

Shift setup rose because the reset pins' 5 ns bound, which set the
worst shift path, is gone. The worst func setup path is the mixer's
input from the NCO (``u_nco.nco_cos[8]`` to ``u_mixer.qc_middle[19]``).

Stage times
===========

The following table gives P15's stage times on 12 threads, from the
result files' times. Only short simulations and reports ran beside the
flow. The machine is faster than P13's, so the times vary with the
machine.

=========================================== ===========
Stage                                       Time
=========================================== ===========
Synthesis                                   1 min 33 s
Floorplan, macros, taps and grid            53 s
Global placement with its timing report     8 min 46 s
Repair and detailed placement               3 min 23 s
Clock tree                                  4 min 47 s
Global routing and repair                   7 min 51 s
Detailed routing and fill (peak 22.1 GB)    40 min 31 s
Extraction, routed stage, GDS               5 min 18 s
To GDS in all                               1 h 13 min
Sign-off lanes                              37 min
=========================================== ===========

Hand-off views
==============

``make views`` first ran in the same clone at d723935 and stopped at
the model check, whose clock-to-output arcs in shift mode took the
latest path from a clock edge. With the reset pins budgeted on the
clocks, that path began at a reset pin on the flat block::

    FAIL shift slow disp late disp_tvalid: model 599.9 ps, block 4880.4 ps, 4280.5 ps apart
    FAIL shift slow axil late axil_rvalid: model 630.2 ps, block 4854.6 ps, 4224.3 ps apart

At b940194 the arcs start at a register on both sides, and ``make
views`` passed in 14 min 19 s. Its checks gave::

    PASS prax: SIZE 220.536 x 170.1 um, footprint the L on M1 to M9, 342 signal and 2 supply pins clear of the notch
    PASS prax: 14667579 shapes and labels on 48 layers within the L, M9 and M9.PIN the same 61 straps as the LEF's VDD and VSS pins
    PASS: 102 pairs within 5.0 ps of the flat block
    PASS  func  SS setup     +3.67 ps, sign-off     +3.67 ps, difference  +0.00 ps
    PASS  func  FF hold      +5.10 ps, sign-off     +5.11 ps, difference  -0.00 ps
    PASS  shift SS setup  +1491.21 ps, sign-off  +1491.21 ps, difference  -0.00 ps
    PASS  shift FF hold      +5.10 ps, sign-off     +5.11 ps, difference  -0.00 ps

Each damaged case was refused, among others with::

    FAIL  func  FF hold      -1.40 ps, sign-off     +5.11 ps, difference  -6.50 ps
    FAIL func slow disp early disp_tvalid: model 694.0 ps, block 504.7 ps, 189.3 ps apart

Release
=======

``signoff run --release`` ran at both levels on P15's databases at
commit 117b893, with the pending list empty, from a second clone beside
the same copy of the locked limits whose build folder is a link to
P15's. The two runs shared the machine. They gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prax: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prax_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

A rehearsal of ``.ci/run`` from a clean clone of d3f0688 with an empty
HOME passed in 755 s beside the first ``make views``.

Not run or not checked
======================

The stage on the routed database still repairs by threshold voltage
only, and its hold figure reads the flow's libraries, which differ from
sign-off's at FF by the amount above. The release runs were not repeated
at the commit that records them. The model check does not compare the
six shift-mode arcs from the reset pins to outputs.
