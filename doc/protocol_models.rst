.. ----------------------------------------------------------------------
.. protocol_models.rst    bank ownership and dispatch order models
.. ----------------------------------------------------------------------

==========================================
PRAX bank ownership and dispatch models
==========================================

1 Design
========

The bank ownership and dispatch-order protocol of PRAX is checked in two
Murphi models before its RTL is written. The message model
(``model/murphi/ownership.m``) treats every request to the occasion table
as one atomic message and explores every order in which the front ends,
the host and dispatch can send them. The pipeline model
(``model/murphi/dispatch_pipeline.m``) steps the occasion table, the bank
arbiter and the dispatch pipeline one core_clk cycle at a time, so that
requests meet in the same cycle and the table is read in one stage and
written in a later one.

Both models follow the interface specification (sections 5, 6, 7 and 9).
A bank is taken together with its write gather when the first sample for
it arrives. An occasion that finds no bank, or a data section that finds
no entry, is discarded. It gives up its banks at once and sends nothing,
and its entry is freed once its remaining streams have passed, or at once
for a data section.

``model/murphi/run_models.sh`` generates each verifier with rumur (apt
package rumur), compiles it with ``cc -O2 -mcx16`` and runs it on two
threads with a limit of five minutes. It fails when rumur is missing, when
a verifier reports an error, a deadlock, a liveness property it cannot
prove or a case it never reaches, and when a run times out. Verifiers and
logs go to ``build/murphi``. Idle fields are undefined in both models, so
that states differing only in dead data are not counted twice, and table
entries are a symmetric type.

2 Message model
===============

2.1 Scope
---------

Three kinds of occasion run at once, and each is repeated without end.
They are a PRACH window of two streams with a bank per stream, an SRS
occasion of two streams that share one bank, and data sections of one
stream and one bank. A new PRACH window or SRS occasion is armed once the previous one of
its kind has left the front end, and a new data section may begin whenever
the FFT input is idle, so several windows and sections can be ready or
dispatching together.

The following table lists the messages and the entry states that accept
them. Any other pairing stops the check with an error.

============ ===================================== ==================================
Message      Sender                                Accepted in
============ ===================================== ==================================
ARM          host, PRACH_ARM or SRS_ARM            free
ARM_CLEAR    host                                  armed
TAKE         front end, first sample of a stream   armed, filling, free (data section)
LINE         write gather                          filling
COMPLETE     write gather, last line of a stream   filling
DISCARD      table, no bank or interrupted region  armed, filling, free (data section)
PASS         front end, end of a discarded stream  discarded
SELECT       dispatch                              ready
SECTION      dispatch, header beat                 dispatching
READ         dispatch, line read                   dispatching
FREE_BANK    dispatch, last line of a bank         dispatching
FREE_ENTRY   dispatch or table                     dispatching, discarded
============ ===================================== ==================================

2.2 Size
--------

The model has two banks and four entries, two of them kept for data
sections (one per bank), so the arm limit is two. A PRACH stream and a
data section hold two lines, and each SRS stream holds one line of the
shared bank. Each line written carries a tag of its occasion and stream.
A bank's lines and gather are undefined when it is freed, so a read of a
line that its owner did not write is caught.

2.3 Left out
------------

The model leaves out the third and fourth streams, SRS regions with a bank
per stream, several SRS occasions armed for different symbols, the drop
and discard counters, reset and all timing. A data section that finds no
free entry changes no state and so is not a rule. That condition is
covered by the check that it arises only when no bank is free.

3 Pipeline model
================

3.1 Stages
----------

Every rule is one clock cycle in which the DFE input, the FFT input, the
host and disp_tready each make one choice. Every decision reads the
registers as they stand at the start of the cycle, and every table write
lands at the end of it. The following table gives the stages.

================ ===================================================================
Stage            Function
================ ===================================================================
select           picks the oldest ready entry by the age matrix when no occasion is
                 being read, and marks it dispatching
issue            sends a header beat or a line read to the bank, if the read stage
                 and the output stage hold fewer than three beats, and frees the bank
                 at its last line and the entry at the occasion's last line
read stage       holds the beat whose SRAM read was issued in the previous cycle
output           holds up to three beats, one leaving in each cycle with disp_tready
                 high
table            entry states (the ready bits), age matrix, bank owners, which give
                 the free pool, and write gathers
================ ===================================================================

The DFE input, in one cycle, takes a window stream's first sample, writes
a line or passes the end of a discarded stream. The FFT input begins a
data section, writes a line, interrupts the section, or interrupts it and
begins the next with the same symbol start. The host arms a PRACH window
or writes ARM_CLEAR.

The design's dispatch is one stage longer than the model's. A read
register lies between its read stage and a four-entry output queue, and
its credit is four beats (section 6.2, rule 5).

3.2 Size
--------

The model has three banks and five entries, three kept for data sections.
Three banks are the fewest at which two occasions can be ready while a
third is being sent, or complete in the same cycle while a two-stream
window holds two banks. Window streams and data sections hold two lines,
and a line may be written in any cycle after the first sample, which is
faster than any real input.

3.3 Left out
------------

The model has no SRS occasions (the shared bank is covered by the message
model), two window streams, and no header or data content in the output
stage. Data is checked where the line is read, because a bank is never
written in the cycle it is read. The arbiter's retry of a read that loses
its bank to a gather write is never taken, because the model checks that
the two never meet.

4 Properties
============

The following table gives the properties checked in both models.

======================================================= ============================================
Property                                                Check
======================================================= ============================================
a bank has at most one owner                            the owner of every bank that an entry points
                                                        to is that entry, and no two entries point to
                                                        one bank
only open occasions own banks                           filling, ready or dispatching
a gather holds samples of one occasion only             the bank's owner, and empty when taken
data integrity                                          every line read carries the tag of the
                                                        occasion and stream being sent
dispatch order                                          the occasion chosen is the first ready one in
                                                        a reference list kept in order of opening
sections back to back                                   an occasion's sections go out in stream order
                                                        before the next occasion is chosen
an arm within the limit finds an entry                  invariant
a data section finds an entry while a bank is free      invariant
entries and banks free when idle                        invariant
every occasion completes, is discarded or is cancelled  from every state, a state with all entries
                                                        and banks free and the pipeline empty is
                                                        reachable (liveness)
no deadlock                                             rumur, stuttering mode
first beat within 8 cycles (pipeline model)             timer from the completion write, with nothing
                                                        else being sent, to the header's first valid
                                                        edge
======================================================= ============================================

5 Results
=========

The following table gives the runs of ``run_models.sh`` on two threads.

==================== ====== ======== ========= ============ ========
Model                Banks  Entries  States    Rules fired  Time (s)
==================== ====== ======== ========= ============ ========
ownership.m          2      4        11,253    60,023       < 1
dispatch_pipeline.m  3      5        30,485    473,474      15
==================== ====== ======== ========= ============ ========

Both runs report no error, and every liveness constraint was proved. Each
case below is a cover point that fails the run if it is never reached.
The following table lists them.

================================================================ =============
Case reached                                                     Model
================================================================ =============
a PRACH stream finds no bank                                     message
an FFT occasion finds no bank                                    message
a discard gives up the bank of a finished stream                 message
a discarded occasion holds its entry                             both
an SRS stream joins its shared bank                              message
a data section finds no entry                                    message
a bank is taken while another occasion is sent                   message
an occasion completes while another is sent                      both
a younger ready occasion waits                                   both
ARM_CLEAR spares an opened window                                message
ARM_CLEAR spares a window opening in the same cycle              pipeline
ARM_CLEAR cancels a window whose first sample finds no bank      pipeline
PRACH and FFT take banks in one cycle                            pipeline
PRACH gets the last bank                                         pipeline
two occasions open in one cycle                                  pipeline
two occasions complete in one cycle                              pipeline
a bank is taken in the cycle after its release                   pipeline
a restarted section misses the bank its predecessor releases     pipeline
dispatch stalls on a full output                                 pipeline
header valid three cycles after completion                       pipeline
================================================================ =============

6 Rules settled by the models
=============================

6.1 Entry release
-----------------

With the entry held until the occasion's last beat is accepted, the
message model reaches a state in which a bank is free and no entry is,
although the entries kept for data sections equal the banks. In the
trace, the host arms up to the limit, one data section completes and is
sent up to its last beat, and a second holds the other bank. The first
section's bank is free while its entry is still held, so a third section
has a bank but no entry. With that check removed, the same gap lets an arm
within the limit find the table full (12 steps).

The models therefore free an occasion's entry in the cycle in which the
read of its last line is issued, together with its last bank. An armed
occasion counts against the arm limit from its arm until then, and
STATUS.SENT is still set when the last beat is accepted. Section 6.1 of
the interface specification gives the same rule.

6.2 Rules
---------

The following rules were decided where the interface specification is
silent. Each is part of the models, apart from the design's longer
dispatch pipeline in rules 5 and 6, and the properties of section 4 hold
with them.

1. A data section finds no free entry only when no bank is free either,
   and it is then discarded for want of a bank.
2. A bank is given up together with its write gather. A discard empties
   the gathers of the banks it gives up in the same cycle, and a partial
   line is dropped.
3. A bank or entry released in a cycle, by a last read, a discard or
   ARM_CLEAR, can be taken from the next cycle. A symbol start that
   interrupts a data section and begins the next one therefore does not
   get the interrupted section's bank.
4. Dispatch chooses the next occasion in the cycle after the previous
   occasion's last read is issued, from the ready bits and age matrix as
   they stand at the start of that cycle. An occasion that completes in
   one cycle can be chosen in the next.
5. A beat is issued only while fewer than four beats are issued and not
   yet accepted. Issued beats pass the read stage and a read register into
   a four-entry output queue, which therefore always has room. The credit
   is taken from a register only and still keeps one beat per cycle with
   disp_tready high. The pipeline model issues against three beats, held
   in its read and output stages. A bank and an entry are released when
   the read of their last line is issued, so in the design they return
   one accepted beat earlier than in the model. With disp_tready low, for
   example, an SRS occasion of comb 4 and one PRB releases the bank of
   streams 0 and 1 before any beat is accepted.
6. With nothing else being sent, the design's header beat is first valid
   at the fifth clock edge after the completion write. The pipeline model,
   whose dispatch is one stage shorter, reaches it at the third edge and
   checks the limit of 8.
7. ARM_CLEAR in the cycle in which a window's first sample finds no bank
   cancels the window. Its entry is freed and nothing is counted as
   discarded.
8. ARM_CLEAR cancels armed occasions only. A window or SRS occasion that
   was discarded before it opened keeps its entry until its streams have
   passed.
9. A discarded PRACH window or SRS occasion counts against the arm limit
   until its entry is freed. A discarded PRACH window also counts as armed
   or filling, so a further PRACH arm is refused until then.
10. An arm write and a data section's first sample in the same cycle take
    different entries, and the arm is served first.
11. A stream whose region is interrupted has passed the end of its region
    at the interruption.
12. A gather write and a dispatch read never meet on one bank, so the
    arbiter's retry is a safeguard that normal operation never uses.

7 Checks seen to fail
=====================

Each broken rule below was run once in ``build/murphi``, on one thread so
that the trace is the shortest. The following table gives each change and
the check that stopped it. Steps are the rules fired after the start
state.

======================================== ========== ================================================ =====
Broken rule                              Model      Failed check                                     Steps
======================================== ========== ================================================ =====
bank freed at its first line read        message    a bank has at most one owner                     6
bank freed at its first line read        pipeline   a bank has at most one owner                     6
entry freed at the last beat accepted    message    a data section finds an entry while a bank is    10
                                                    free
discard keeps the gather's partial line  message    a gather holds samples of its bank's owner only  2
discard keeps the gather's partial line  pipeline   a gather holds samples of its bank's owner only  2
age matrix set the wrong way at opening  message    a younger ready occasion is sent first           7
age matrix set the wrong way at opening  pipeline   a younger ready occasion is sent first           8
ARM_CLEAR also cancels opened entries    message    message not expected in the entry's state        3
ARM_CLEAR wins over a first sample       pipeline   only open occasions own banks                    2
discarded entry freed at once            message    message not expected in the entry's state        3
discarded entry freed at once            pipeline   window passes for an occasion not discarded      6
credit counts the output stage only      pipeline   output stage count out of range (four beats)     11
FFT may take the bank PRACH takes        pipeline   bank taken by two occasions                      3
======================================== ========== ================================================ =====

8 Testbench cases
=================

Each counterexample above is a case for the RTL testbench. The following
table gives the stimulus, the expected outcome and the run of the
testbench that should show it.

======================== ========== ==================================================
Case                     Run        Stimulus and expected outcome
======================== ========== ==================================================
entry reserve            directed   Arm occasions up to the arm limit for later slots.
                                    Hold disp_tready low until eight data sections
                                    hold entries, seven waiting in banks and one sent
                                    up to its last beat, then begin another data
                                    section. It is taken, DISCARDS and DROP_FFT stay
                                    0, and every section leaves in order of opening
                                    once disp_tready rises.
bank reuse               directed,  A data section is sent while the FFT opens a new
                         workload   one that can take only the bank being read, with
                                    disp_tready toggling. Every beat is bit-exact
                                    against the reference model.
partial gather           directed   A data section or SRS region is interrupted after
                                    a number of kept subcarriers that is not a
                                    multiple of four, and the next occasion takes that
                                    bank. Its first line holds its own samples only.
age order                directed   Two occasions are ready while a third is sent,
                                    the younger completing first. The older leaves
                                    first.
ARM_CLEAR and opening    directed   ARM_CLEAR in the cycle of a window's first sample,
                                    and again after a window has opened. The window is
                                    sent in both cases.
ARM_CLEAR and no bank    directed   ARM_CLEAR in the cycle of a window's first sample
                                    with no bank free. The window is cancelled and
                                    DISCARDS is unchanged.
discarded window         directed   A PRACH window is discarded for want of a bank
                                    before its other streams open. OCCUPANCY shows its
                                    entry until the last stream has passed its window,
                                    and a PRACH arm in that time is refused.
discarded SRS region     directed   An SRS region is interrupted with DATA_EN set. The
                                    later streams of that symbol are not taken as data
                                    sections.
backpressure             workload   disp_tready is held low for long stretches and
                                    toggled at random. No beat is lost, repeated or
                                    changed while disp_tvalid is high.
last bank                directed   DFE and FFT first samples arrive in the same cycle
                                    with one bank free. The PRACH window takes it, the
                                    FFT occasion is discarded and DROP_FFT counts its
                                    samples.
======================== ========== ==================================================

The workload run is the sustained workload that measures the figures of
the interface specification (section 7.3).
