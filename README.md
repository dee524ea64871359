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

The picture is the routed and filled database of run P11
(`runs/runs.rst`), drawn by `scripts/layout_picture.py`. Cells are
coloured by unit where they keep their unit's name: front end yellow,
orange and green, gathers purple, selector blue, table brown, dispatch
black, registers grey-pink. Grey is fill and logic that synthesis
renamed, and tan the nine SRAMs.

## Status

The outline is frozen: a bounding box of 220.536 x 170.100 um
(37,513 um2) from which the northeast notch of 110.268 x 85.05 um is
cut, leaving an L of 28,135 um2. It was derived at RTL freeze (commit
8148b2d) from 54.02% starting utilization. The occasion table has since
been split by kind (review finding W1), which removed 3,254 cells, so
the current RTL fills the same outline to 51.39%.

`make signoff` ran from a clean clone of commit c7c590d, with the routed
stage's three ECO commits taken in before its final stage (run P11,
`runs/p11_closure.rst`; the same files as 2418fb3 on the main line). The
design is **not signed off**. With `signoff/pending` brought up to date
the verdict is SIGNOFF OPEN, with two misses. Setup at func SS misses by
0.4 ps at one endpoint (`disp_tready` to `u_dispatch.queue_valid`), and
three FFT port registers stand 68.6 ps after the core_clk mean at SS
against sign-off's 50 ps port skew limit. Hold, slew, DRC, routing and IR
pass, and every project check passes on the final database, including
the clock report's crossing limit. The Vt recovery ECO has run on P11's
database outside `make signoff` only. The figures below come from run
P11.

The following table gives the targets against the measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, both modes | >= 0 | -0.4 ps (func SS, one endpoint), shift +666 ps | sign-off, run P11 (open) |
| Hold at SS and FF, both modes | >= 0 | +6.8 ps at FF, +13.1 ps at SS | sign-off, run P11 |
| Port skew at port registers, func | <= 50 ps | 68.6 ps at SS, FFT port registers | sign-off, run P11 (open) |
| Window drain after the last DFE sample | <= 1,200 cycles | 1,163 | bench, workload run |
| Occasion completion to first beat | <= 8 cycles | 5 | bench, workload run |
| Dropped samples in the sustained case | 0 | 0 | bench, workload run |
| Starting utilization of the area left by macros and halos | 54% at RTL freeze | 54.02% at freeze, 51.39% now | `scripts/check_floorplan.tcl`, run P11 |
| Static IR drop per rail | <= 2% | 1.52% (10.7 mV), bump model, estimate | sign-off, run P11 |
| SLVT share at every stage | <= 32% | 13.3% synthesis, 9.7% placement, 9.5% tree, 10.3% routed | run P11, `scripts/vt_mix.tcl` |
| RVT after the Vt ECO | >= 30% | 68.6% (58.7% before), SLVT 6.6%; leakage at SS 1.93 to 1.80 mW; its own sign-off not run on it | `make vt` on run P11's database |
| Clock pin slew at TT | <= 60 ps | 56.9 ps | sign-off, run P11 |
| Slew at every pin | <= 0.32 ns | no pin over the limit | sign-off, run P11 |
| cfg_clk against core_clk at the crossing registers | <= 30 ps | +12.0 ps at SS, +1.3 ps at FF | `scripts/clock_report.tcl`, run P11 |
| Placed cells (planned about 50,000) | | 47,171 placed, 52,186 routed with tree and hold buffers | run P11 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off, run P11 |
| Coverage of RTL lines and branches | 90% | 99.5% lines, 98.4% branches | sign-off, run P11 |
| Power at the workload | | 45.8 mW (26.8 mW in the SRAMs, 1.27 mW leakage), estimate | sign-off, run P11 |

Passed in the whole run: bench, coverage, mutants, gate-level
simulation, equivalence, the netlist against the RTL, crossings,
electrical rules, placement, macros, grid, routing (no marker), power,
IR, DRC (no marker beyond the stock rules), LVS, corners, parasitics,
size, structure, exceptions, the SDC checks and the goals. Lock read N/A
there only because the clone lies outside the project folder. The project's own checks on the final
database all pass: the four-state reset simulation, the scan shift
through all eight chains, the clock report (crossing within 12.0 ps,
SRAM pins 17 to 40 ps ahead of the register mean) and its damaged case,
and the floorplan and scan check.

Open: the setup miss and the port skew of run P11, and the Vt recovery
ECO inside `make signoff` with its own sign-off.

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
Icarus Verilog, OpenROAD, KLayout, Python 3 with NumPy, and, for
`make model` only, Debian's `rumur`.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/prax.toml --only lock,design,bench`, the
mutant and coverage checks, the four-state reset simulation, the flow through global
placement with its own checks (an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply stops it), `signoff run --early` on the placed
database, and the floorplan and scan check, once on the database and once
on a damaged copy that it must refuse. The function checks run one after
another beside the flow at low priority, and the checks on the placed
database run together, so the flow alone sets the time. Other targets:

| Target | Does |
|---|---|
| `make test` | lock, design and bench checks |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make mutants` | mutant check |
| `make cases` | writes the expected sections again from the model |
| `make model` | the Murphi models (outside CI) |
| `make four-state` | four-state (Icarus) run: no control output unknown after reset |
| `make scan-shift` | shift through all eight chains of the placed netlist (outside CI, about 3 min) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stage by stage, into `build/flow` |
| `make views` | hand-off views of the Vt ECO database into `build/flow/views`: GDS, LEF cut to the L and checked, Liberty at SS, TT and FF, netlist, SPEF, SDC, all read back in OpenROAD (about 5 min) |
| `make lef-bad`, `pin-table` | the LEF check on a damaged copy that it must refuse, and `doc/pins.rst` written again from the LEF |
| `make vt`, `vt-gds` | the Vt recovery ECO on the final database (`VT_START` names another results folder) and its GDS, into the variant `vt` |
| `make signoff-vt`, `vt-mix`, `vt-mix-bad` | `signoff run signoff/prax_vt.toml`, the ECO's Vt targets, and the same count on a damaged copy that it must refuse |
| `make signoff` | rebuilds to GDS, runs the whole `signoff run` and the project's own checks, then the Vt ECO and its sign-off, and ends with their verdicts (about 3 hours on 8 threads, half of it detailed routing) |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed. A run of `.ci/run` from a clean clone of commit 2cacff9 with
an empty HOME passed in 16 min 38 s on 8 threads with the machine
otherwise idle, within the 20 minutes that CI aims at (21 min 12 s at
25cb65e under load, 28 min 8 s at 38de93c with the parts run one after
another). Global placement sets the time: its first timing-driven
repair runs on one core and slows with the machine's load.
`runs/ci_time.rst` gives the figures.
