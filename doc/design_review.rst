.. ----------------------------------------------------------------------
.. design_review.rst    review findings against the PRAX plan
.. ----------------------------------------------------------------------

=====================
PRAX design review
=====================

1 Findings
==========

The plan was reviewed before design work from the requirements and the
plan alone, by working concrete cases through it. A second reading of the
plan added the cases S1 to S5. Each finding below was fixed in the plan
and in the specification. The last column names the testbench run
(``+test=NAME``), model or flow run that shows the case.

The following table gives the findings.

==== =================================================== ======== ====================================================== ===============================
No.  Failing case                                        Severity Fix                                                    Covered by
==== =================================================== ======== ====================================================== ===============================
R1   Data sections cut 85, 85, 85 and 18 PRBs: with a    high     Each stream's range is cut into the fewest sections of run workload (dropped_samples)
     PRACH window and an SRS symbol open, the 18-PRB              at most 85 PRBs, as equal as possible, and a bank is
     section fills its bank in 216 cycles while the               taken at an occasion's first sample.
     previous one needs 263 to drain, so about 48
     samples are lost at every stream change.
R2   Comb 2 over 136 PRBs keeps 816 samples a stream,    medium   A stream keeping more than 512 samples takes a bank of   runs srs and refusals
     but two streams shared one 256-line bank.                    its own, up to 1,024. Larger regions are refused.
R3   The CIC-to-FIR word length was unstated, and        medium   Bits 38 to 23, rounded half to even. 24^5 lies below   run core_reset, model tests
     truncation and rounding differ in every output.              2^23, so the result cannot overflow.
R4   A reset of one domain alone broke the               high     Both ends of the handshake are cleared while either    runs core_reset and cfg_reset
     configuration handshake (replayed or lost                    reset is asserted, ready outputs are gated by both
     accesses, OKAY for a lost write).                            resets, and an access in flight at a core reset gets
                                                                  SLVERR.
R5   A stream's NCO phase sits behind a clock gate that  high     prax_clock_gate ORs the synchronized reset into its    run core_reset, four-state
     opens only for its samples, so a synchronous reset           enable.                                                simulation (run P10)
     missed it.
R6   scan_en held at one value in every mode, and no     high     In shift only test_mode is held, and scan_en is timed, signoff --early, whole-run
     mode timed capture or the scan enable network.               an input with its 4.0 ns budget.                       timing in both modes (run P10)
R7   The FIR history survived a core reset and mixed     medium   A count of taps written since the history restarted,   runs core_reset and align
     old taps into the first 11 outputs.                          unwritten taps read as zero.
R8   Unservable configurations (two PRACH windows,       medium   Served limits stated; a refused arm answers SLVERR and   runs refusals and discard
     oversize SRS regions, a full table) were accepted            sets a status bit; entries are reserved for data
     and lost samples silently.                                   sections; every lost sample is counted.
R9   At 54% and 1.3:1 the south arm was lower than the   high     South banks flush with the south edge and notch, so    outline derivation, floorplan
     88 um that a bank with halos needs.                          the arm needs 84.24 um; the aspect ratio drops toward    check on the first placement
                                                                  1.2:1 where the measured cell area requires it.
R10  One source point per bump read about 2.7% drop,     medium   Bumps on a 50 um grid per rail with 16 um pads, each   static IR, 1.54% (run P10,
     and SRAM power was counted twice.                            given as points on the M9 straps under it; added macro estimate)
                                                                  power makes each SRAM total its stated figure.
S1   The reset pins' asynchronous assertion reached      high     Both edges of each reset are synchronized. The ready   runs core_reset and cfg_reset
     the AXI4-Lite ready outputs and the running logic,           outputs come from cfg_clk flops gated by synchronized
     so awready could fall after the master sampled it,           resets, and the cfg reset reaches the core through a
     and a cfg reset could half-write a register.                 core_clk flop.
S2   An occasion that finds no free bank never           high     An occasion that finds no bank or entry is discarded   run discard, ownership model
     completed, kept its entry, or would send stale               whole. Its banks are freed at once, nothing is sent,
     SRAM contents for the lines it missed.                       its full sample count is counted as dropped.
S3   NCO phase and decimation phase started wherever     medium   At each stream's frame-first sample the NCO phase      runs align and workload
     reset ended, so streams differed by a lasting                restarts and the new frequency word is loaded, the
     phase step and windows opened up to 95 samples               decimated index restarts, and a group count that is
     off their configured time.                                   not 0 restarts the decimation and the FIR history.
S4   A bank counted as free while its gather already     high     A bank is taken together with its gather at the first  ownership model, runs srs and
     held a sample of another occasion, so two                    sample for it.                                         workload
     occasions could share a gather.
S5   A core reset during dispatch left the framer        medium   disp_tuser marks every header beat, and the framer     run core_reset
     inside an unfinished section, which it then                  drops an unfinished section at the next header or at
     continued with the next section's beats.                     a reset.
==== =================================================== ======== ====================================================== ===============================

2 Findings from the models and the first runs
=============================================

The protocol models and the runs found the following. Each changed the
specification, the RTL or the flow.

==== =================================================== ======== ====================================================== ===============================
No.  Failing case                                        Severity Fix                                                    Covered by
==== =================================================== ======== ====================================================== ===============================
M1   An entry held until the occasion's last beat left   high     An entry is freed with its last bank, when the read of ownership model, run entries
     a bank free with no entry for a data section, and            the last line is issued.
     an arm within the limit could find the table full.
T1   A part-select write at a computed base came out of  high     Each queue entry is its own register with a decoded    mutant check's unmutated runs,
     Yosys as a select with a negative base, which                enable.                                                bench
     Verilator reads as zero, so the design as Yosys
     reads it lost every FIR job after the first.
W1   Arms take the highest free entry and data sections  low      Entries are split by kind: 0 to 7 carry only data-     bench (same figures), mutants,
     the lowest, so entries 0 to 7 never hold a PRACH             section logic, 8 to 11 only PRACH and SRS logic.       coverage, four-state
     window or SRS occasion and entries 8 to 11 never a           3,254 fewer cells.
     data section.
C1   Each 39-bit integrator read and wrote its state in  high     Each integrator is split into a 20-bit low part and a  bench (all runs bit-exact),
     one cycle. Synthesis used the slack before the tree          19-bit high part one cycle later, with the carry       runs P5 and P6
     for ripple carries, and the gated branches' skew             registered. Back-to-back samples of one stream still
     then left the adds 80 to 160 ps short (run P5).              need no stall.
F1   Chains stitched by placement alone crossed clock    medium   Each chain takes its flops branch by branch. The SRAMs run P11
     branches on 6,569 of 10,369 links, which took 6,047          are clocked 30 ps ahead of the register mean.
     of 8,308 hold buffers in shift mode, and SRAM write
     data at the register mean took 511 more (run P10).
F2   test_mode, held at 0 by the flow, got no port       medium   Buffered at its pin, and repaired with the case         run P11
     buffer and no repair, and 17 pins behind it broke            analysis lifted after placement and after global
     the slew limit at SS (run P10).                              routing.
F3   The cfg_clk tree, balanced on the placement         medium   The cfg_clk delay chain is trimmed by threshold        run P11, clock report
     estimate, arrived 37 ps late at SS once routed,              voltage on the extracted routed database.
     beyond the clock report's 30 ps. Global routes
     put both trees 30 to 55 ps later than extraction.
F4   Long clock leaves were split by a buffer below the  medium   The far half goes to a copy of the leaf's driver on    run P12
     driver for each half, so their registers came one            the same input net, so every register keeps its
     or two stages after every other leaf. Three FFT              leaf's depth.
     port registers stood 68.6 ps after the core_clk
     mean at SS against the 50 ps port skew limit.
F5   The routed stage timed with the written             low      The stage reads the source constraints again after     run P12
     constraints, whose port budgets kept the tree                the extraction and repairs to 2 ps of setup.
     stage's mean arrival, and read +3.5 ps where
     sign-off read -0.4 ps (run P11).
==== =================================================== ======== ====================================================== ===============================
