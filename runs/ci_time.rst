.. ----------------------------------------------------------------------
.. ci_time.rst    CI time before and after the parallel make ci
.. ----------------------------------------------------------------------

=====================================
CI time: function checks beside flow
=====================================

A run of ``.ci/run`` from a clean clone took 28 min 8 s at commit
38de93c, against 18 min 35 s recorded at commit 0e8fb51 and the 20
minutes that CI aims at. Every ``make ci`` target was timed one after
another at commit d3de0fd, and the flow through global placement at
commit 0e8fb51, on 4 threads with the machine at a load of 5 to 10 from
other work.

Cause
=====

The following table gives the targets at d3de0fd. They add up to the
time of the 38de93c run, and global placement alone takes half of it.

=================== ======= =======================================
Target              Time    Note
=================== ======= =======================================
test                54 s    design and bench
mutants             4:13
coverage            57 s
four-state          < 1 s
place-global        20:38   synthesis 2:34, floorplan 2:23,
                            3_1 and 3_2 0:41, 3_3 14:27, report 0:32
early               1:37
check-floorplan     6 s
check-floorplan-bad 8 s
total               28:33
=================== ======= =======================================

The grid and pin changes of commit 25eba20 changed global placement by a
few percent at most. The following table compares the two commits, run one after the
other on 4 threads and then side by side on 2 threads each, so that both
saw the same load.

====================================== ============= =============
Figure                                 0e8fb51       d3de0fd
====================================== ============= =============
Nesterov iterations                    740           745
routability-mode iterations            411           416
routability rounds (none improved)     4             4
timing-driven iterations               2             2
first timing-driven repair             397 nets,     399 nets,
                                       1084 buffers  1080 buffers
global_placement, 4 threads, in turn   822 s         786 s
global_placement, 2 threads, together  885 s         934 s
first repair, 2 threads, together      11:06         11:50
====================================== ============= =============

Most of the step is the repair in the first timing-driven iteration,
which runs on one core::

    15:15:13 Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
    15:15:13         0 |     +0.0% |       0 |       0 |             0 |     47550
    15:25:50     final |     +1.6% |     313 |    1080 |           399 |         0

A profile of it shows mostly the reduction of estimated wire parasitics
to pi models. Its time follows the machine's load, not the thread count:
the same command took 692 s to 964 s across the runs, on 1 to 8 threads,
and gave the same database every time. The routability rounds take 5 to
10 s each. Run P6 spent 17 min 19 s in global placement with the same
placement settings, so the 18 min 35 s recorded at 0e8fb51 was not
reproduced, and it is shorter than that step alone. The 38de93c time
matches the serial sum of the targets above.

Fix
===

``make ci`` now runs the flow and the function checks as two make jobs.
The function checks run one after another at low priority, so that the
flow keeps its core while the mutant check fills the others. Once the
placed database exists, its timing report, ``signoff run --early`` and
both floorplan checks run together. Output is synchronized by target,
and a failing target fails the run (seen once each with a failing
function check and a failing floorplan check). ORFS's make is held to
one step at a time, because under ``-j`` it starts the steps named on
its command line together.

The flow no longer runs ORFS's steps 3_1 and 3_2, which only load the
kit and write back the floorplan (same sha1 as ``2_floorplan.odb``),
nor ORFS's metrics reports after the floorplan and global placement,
which nothing reads. The globally placed database of the new flow has
the same instances, masters, locations, orientations, ports and nets as
the old one, and the timing and Vt reports after it are unchanged.

Result
======

The following table gives the runs of ``.ci/run`` from a clean clone.
The load is the 1-minute average, which includes the run itself.

=================================== ======= ============ ========
Run                                 Threads Load         Time
=================================== ======= ============ ========
38de93c, serial, empty HOME         8       n/r          28:08
d3de0fd, targets in turn            4       5 to 10      28:33
parallel, before the skips          4       7 to 10      24:48
parallel with the skips             4       8 to 10      22:58
25cb65e, empty HOME                 8       3 to 15      21:12
2cacff9, empty HOME, machine idle   8       n/r          16:38
ca6f73e, empty HOME, beside a route 8       n/r          19:26
=================================== ======= ============ ========

The two parallel trials ran the function checks at normal priority. In
the last run synthesis took 2:17, the floorplan 1:14, global placement
16:04 (927 s in ``global_placement``) and the checks on the placed
database 1:37, while the function checks ended after 5:12. The run is
still above 20 minutes. What is left is the flow itself, and the first
timing-driven repair sets it, so CI time now follows the machine's load.
The spread of ``global_placement`` seen here (692 s to 964 s) moves it
by about 4 minutes.

A last rehearsal from a clean clone of 2cacff9, with an empty HOME and
nothing else running on the machine, passed in 16 min 38 s. Global
placement took 11 min 9 s of it.

A rehearsal from a clean clone of ca6f73e, with an empty HOME and at
lower priority beside a detailed route on 8 threads, passed in 19 min
26 s.

Rehearsal at 1a521b3
====================

A run of ``.ci/run`` from a clean clone of commit 1a521b3 with an empty
HOME passed in 28 min 47 s, while ``make signoff`` of run P13 placed and
routed on 8 threads beside it, global placement included. Global
placement sets the time here as well, and its first timing-driven repair
follows the machine's load, so the rehearsal says nothing new about an
idle machine. The commit changes the power grid's M9 straps, which
global placement does not see.

Rehearsal at d3f0688
====================

A run of ``.ci/run`` from a clean clone of commit d3f0688 with an empty
HOME passed in 755 s (12 min 35 s). The flow ran on 12 threads, and
``make views`` of run P15 ran beside it. The run adds the reset-pin hold
check and its damaged case on the placed database, which took about
16 s each.
