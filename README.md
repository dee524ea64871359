# PRAX

PRAX is the uplink PRACH and SRS extraction scheduler of one slice of a
64T64R O-RAN radio unit SoC. It mixes and decimates four antenna streams
of DFE samples into PRACH long-preamble windows, selects SRS regions and
data sections from the uplink FFT's subcarriers, stores them in eight
256 x 128 SRAM banks, and sends every finished occasion to the fronthaul
framer as 128-bit AXI4-Stream sections, oldest ready first. It is
hardened flat on ASAP7 at 1.0 GHz as an L-shaped block with nine SRAM
macros.

![Routed layout](runs/layout_final.png)

The picture is the routed and filled database of run P15
(`runs/runs.rst`), drawn by `scripts/layout_picture.py`. Cells are
coloured by unit where they keep their unit's name: front end yellow,
orange and green, gathers purple, selector blue, table brown, dispatch
black, registers grey-pink. Grey is fill and logic that synthesis
renamed, and tan the nine SRAMs.

## Status

This is **release 1.0.2**, named at the commit that adds this
paragraph. It mends three faults of release 1.0.1: an ARM_CLEAR racing
an occasion's first sample could leave a bank with no owner, count a
cancel as a discard or keep a discarded entry, the AXI4-Lite shell
accepted transfers during its lag behind the core's reset, and shift
mode had no hold check on the reset pins. `make signoff` ran from a
clean clone of commit 752d54e with an empty build folder, beside a copy
of the specification's locked limits, so the lock check was compared
(run P15, `runs/p15_release.rst`). The clone was moved to d723935,
which adds tests and documents only, before the sign-off lanes. The
design is **signed off** at both levels: `signoff run
signoff/prax.toml` on the closed database gave SIGNOFF PASS (28 checks
passed, lock included), `signoff run signoff/prax_vt.toml` on its Vt
recovery ECO gave SIGNOFF PASS (29 passed, the frozen check included),
and every project check passed in the same run. `runs/signoff.csv` was
written again with `--record`.
`signoff run --release` then passed at both levels on run P15's
databases, at commit 117b893 with the pending list empty (prax 29
passed, prax_vt 30 passed, the record check within 2% of
`runs/signoff.csv` on 18 figures each). The commits after 117b893
change documents only.
The figures below come from run P15.

The outline is frozen: a bounding box of 220.536 x 170.100 um
(37,513 um2) from which the northeast notch of 110.268 x 85.05 um is
cut, leaving an L of 28,135 um2. It was derived at RTL freeze (commit
8148b2d) from 54.02% starting utilization. The occasion table has since
been split by kind (review finding W1), which removed 3,254 cells, so
the current RTL fills the same outline to 51.31% (run P15).

The following table gives the targets against the measured results of
run P15 (`runs/p15_release.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, both modes | >= 0 | +3.7 ps func (NCO to mixer), +1,521.5 ps shift | sign-off, run P15 |
| Hold at SS and FF, both modes | >= 0 | +5.1 ps at FF, +7.4 ps at SS | sign-off, run P15 |
| Port skew at port registers, func | <= 50 ps | 27.3 ps at SS (`u_srs_select.in_sample[22]`) | sign-off, run P15 |
| Window drain after the last DFE sample | <= 1,200 cycles | 1,163 | bench, workload run |
| Occasion completion to first beat | <= 8 cycles | 5 | bench, workload run |
| Dropped samples in the sustained case | 0 | 0 | bench, workload run |
| Starting utilization of the area left by macros and halos | 54% at RTL freeze | 54.02% at freeze, 51.31% now | `scripts/check_floorplan.tcl`, run P15 |
| Static IR drop per rail | <= 2% | 1.52% (10.6 mV), bump model, estimate | sign-off, run P15 |
| SLVT share at every stage | <= 32% | 15.0% synthesis, 10.5% placement, 10.1% tree, 10.5% routed, 6.3% after the Vt ECO | run P15, `scripts/vt_mix.tcl` |
| RVT after the Vt ECO | >= 30% | 68.4% (59.1% before) | run P15, `make vt-mix` |
| Clock pin slew at TT | <= 60 ps | 50.0 ps | sign-off, run P15 |
| Slew, capacitance and fanout at every pin | Liberty and SDC limits | no pin over a limit | sign-off, run P15 |
| cfg_clk against core_clk at the crossing registers | <= 30 ps | +2.9 ps at SS, -3.6 ps at FF | `scripts/clock_report.tcl`, run P15 |
| Placed cells (planned about 50,000) | | 46,083 placed, 50,732 routed with tree and hold buffers | run P15 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off, run P15 |
| Coverage of RTL lines and branches | 90% | 99.7% lines, 98.8% branches | sign-off, run P15 |
| Power at the workload | | 45.4 mW (26.8 mW in the SRAMs, 1.26 mW leakage at TT), estimate | sign-off, run P15 |

The Vt recovery ECO (`make vt`, specification section 6.1) moves every
cell outside the clock network to the highest threshold voltage that
keeps setup at SS 10 ps and hold at SS and FF 5 ps above zero, or where
they started if lower, in both modes. Cells, wires and the extraction
stay as they were. The following table gives the closed database and
the ECO database of run P15, from the ECO's report. Its setup before
the swaps equals sign-off's, and sign-off's worst hold at SS is +7.4 ps
on the closed database.

| Quantity | Closed database | After the Vt ECO |
|---|---|---|
| LVT cells | 15,470 (30.5%) | 12,862 (25.4%) |
| RVT cells | 29,960 (59.1%) | 34,678 (68.4%) |
| SLVT cells | 5,302 (10.5%) | 3,192 (6.3%) |
| Setup WNS, TNS at SS, func | +3.7 ps, 0 | +3.7 ps, 0 |
| Setup WNS, TNS at SS, shift | +1,521.5 ps, 0 | +1,491.2 ps, 0 |
| Worst hold at SS / FF, func | +8.3 / +5.1 ps | +12.3 / +5.1 ps |
| Leakage at SS, 100 C (estimate) | 1.899 mW | 1.760 mW |
| Mixer: SLVT, RVT of 8,758 cells | 22.1%, 58.7% | 15.3%, 73.6% |
| Mixer setup WNS at SS | +3.7 ps | +3.7 ps |
| Power at the workload, leakage at TT (estimate) | 45.39 mW, 1.263 mW | 45.25 mW, 1.239 mW |

Passed in both whole runs: lock, bench, coverage, mutants, gate-level
simulation, equivalence, the netlist against the RTL, crossings, slack,
clocks, electrical rules, placement, macros, grid, routing (no marker),
power, IR, DRC (no marker beyond the stock rules), LVS, corners,
parasitics, size, structure, exceptions, the SDC checks and the goals,
and for the ECO the frozen check. The project's own checks all
passed: the four-state reset simulation, the scan shift through all
eight chains, the clock report (crossing within 3.6 ps, SRAM pins 12 to
47 ps ahead of the register mean at SS, port registers within 27.3 ps of it)
and its damaged case, the floorplan and scan check, and the ECO's Vt
targets and their damaged case.

`make views` then built every hand-off view from the ECO database in the
same clone at commit b940194, in 14 min 19 s. The GDS check passed on
the GDS view (every shape within the L, the M9 straps the LEF's 61
supply pin shapes) and the LEF check on the LEF. The plain SDC of both
modes, read back with the netlist and SPEF alone, came within 0.01 ps
of sign-off's worst setup and hold at SS and FF. The Liberty views of
both modes, with sign-off's derate, came within 2.6 ps of the flat
block on 102 arcs against a 5 ps tolerance. Each check refused its
damaged case: a strap 9 nm past the north edge and a shape in the
notch, a LEF with a pin and an obstruction in the notch, budgets on the
wrong register (func FF hold -1.40 against +5.11 ps), and a model
without the derate (up to 189 ps off). The first `make views` of P15, at
d723935, stopped at the model check: shift mode now budgets the reset
pins on the clocks, so the block's latest path to disp_tvalid and
axil_rvalid from a clock edge began at a reset pin (4,880 ps against
the model's 600 ps). The check's clock-to-output arcs now start at a
register on both sides (`runs/p15_release.rst`).
`doc/integration.rst` gives the notes for chip integration.

Open, none of them a sign-off item (`signoff/pending` is empty):

- The kit's technology LEF has no OVERLAP layer, so the hand-off LEF
  gives the L as the obstruction of every metal layer. A top-level
  placer takes the whole bounding box as the block until the top's
  technology LEF defines OVERLAP (`doc/integration.rst`, section 7.1).
- The Liberty views have typical-only SRAM timing at every corner,
  derated. The model check covers one port of each interface for each
  kind of arc, and not the six shift-mode arcs from the reset pins to
  outputs (`doc/integration.rst`, section 8).
- Small margins: setup +3.7 ps at func SS (`u_nco.nco_cos[8]` to the
  mixer) and hold +5.1 ps at FF.
- The stage on the routed database repairs by threshold voltage only,
  since OpenROAD's resizer crashed there without an incremental router
  (run P11). Its hold figure uses the flow's libraries, which put the
  write data of bank 2 at -0.4 ps at FF in run P15 where sign-off has
  +5.2 ps, so it is not a stand-in for sign-off's hold.
- The reference model does not free a bank while a whole section waits
  in dispatch's output queue, still lets an occasion open after an
  ARM_CLEAR that follows its region's start, and does not refuse an
  SRS_ARM while a discarded occasion of the same slot and symbol holds
  its entry. The discard run's ARM_CLEAR steps judge these cases in the
  bench and `tests/cases/gen_cases.py`, not through the model.
- The interface gives no upper bound for the ready outputs' rise after a
  reset, so the bench only requires an access to be accepted within its
  usual time-out. The refusals run reads registers with test_mode high,
  which interface section 3.3 does not forbid but does not describe.
- The check of the core's reset entry that every run makes sees an
  entry only while a beat is held at the dispatch port. The skew run's
  sweep of the reset pin over both clock phases is what catches an
  early entry.
- Release 1.0's timing views probably counted the output load twice
  (the constraints' 10 fF on top of the SPEF's wire), a fault found
  while the model check was built. It was not measured on release 1.0's
  views. Release 1.0.1's and 1.0.2's views are checked against the block.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `prax` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the Murphi protocol models |
| `tests/cases/` | run definitions and expected sections, written by `tests/cases/gen_cases.py` |
| `tests/model/` | self-checks of the reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS settings and the project's Tcl hooks |
| `scripts/` | Vt-mix count, floorplan and LEF checks, clock report, scan shift, abstract cut to the L, bump, NCO and pin table generators |
| `eco/` | the Vt recovery ECO on the routed database |
| `signoff/` | sign-off configurations of the block and of its Vt ECO, the specification's limits and the pending list |
| `doc/` | specification, interface, review, protocol models, integration notes and their generated pin table |
| `runs/` | table and records of the runs, the layout picture |

## Tools

The project needs the machine's `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD, KLayout with its Python module, Python 3 with NumPy, and, for
`make model` only, Debian's `rumur`.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/prax.toml --only lock,design,bench`, the
mutant and coverage checks, the four-state reset simulation, the flow through global
placement with its own checks (an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply stops it), `signoff run --early` on the placed
database, the shift-mode hold check of the reset pins, and the floorplan
and scan check, the last two once on the database and once on a damaged
input that they must refuse. The function checks run one after
another beside the flow at low priority, and the checks on the placed
database run together, so the flow alone sets the time. Other targets:

| Target | Does |
|---|---|
| `make test` | lock, design and bench checks |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make reset-hold`, `reset-hold-bad` | in shift mode, a hold check from each reset pin wherever it has a setup check, on the placed database, and the same check on constraints with a hold false path on the pins, which it must refuse |
| `make mutants` | mutant check |
| `make cases` | writes the expected sections again from the model |
| `make model` | the Murphi models (outside CI) |
| `make four-state` | four-state (Icarus) run: no control output unknown after reset |
| `make scan-shift` | shift through all eight chains of the placed netlist (outside CI, about 3 min) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stage by stage, into `build/flow` |
| `make views` | hand-off views of the Vt ECO database into `build/flow/views`: GDS with the L as its boundary, checked against the L and the LEF's supply pins, LEF cut to the L and checked, Liberty at SS, TT and FF with both modes and sign-off's derate, each as a maximum and a minimum view and checked against the block, netlist, SPEF, and plain SDC with the port budgets resolved, read back in OpenROAD and held to sign-off's slack at SS and FF; the damaged cases of each check run with it |
| `make views-read-back` | the SDC read-back of the views as they stand, against `build/signoff/prax_vt/report.json` |
| `make model-check`, `model-bad` | the Liberty views under a test top against the flat ECO database, in both modes at every corner, and the same check on a model without the derate, which it must refuse |
| `make gds-check` | the GDS check on the hand-off GDS and LEF |
| `make lef-bad`, `gds-bad`, `sdc-bad`, `pin-table` | the LEF check, the GDS check and the SDC read-back on damaged copies that they must refuse, and `doc/pins.rst` written again from the LEF |
| `make vt`, `vt-gds` | the Vt recovery ECO on the final database (`VT_START` names another results folder) and its GDS, into the variant `vt` |
| `make signoff-vt`, `vt-mix`, `vt-mix-bad` | `signoff run signoff/prax_vt.toml`, the ECO's Vt targets, and the same count on a damaged copy that it must refuse |
| `make signoff` | rebuilds to GDS, then runs three lanes side by side: the whole `signoff run`, the project's own checks on the final database, and the Vt ECO with its GDS, its sign-off and its Vt targets; ends with every step's verdict (1 h 50 min on 12 threads in run P15: 1 h 13 min to GDS, of which detailed routing 40 min, then 37 min of sign-off lanes; the times vary with the machine, and run P13 took 5 h 33 min on 8 threads on a slower one) |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed. A run of `.ci/run` from a clean clone of commit d3f0688 with
an empty HOME passed in 12 min 35 s on 12 threads while `make views` ran
beside it, within the 20 minutes that CI aims at. Global placement sets the time: its first timing-driven
repair runs on one core and slows with the machine's load.
`runs/ci_time.rst` gives the figures. The flow runs on `FLOW_THREADS`
threads (12, set in `flow/flow.mk`), and detailed routing repeats its
result exactly only at the same thread count.
