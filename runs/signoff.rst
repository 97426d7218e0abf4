.. ===========================================================================
.. signoff.rst : sign-off of the routed block in both modes
.. ===========================================================================

============================
Sign-off of the routed block
============================

1. First runs
=============

The routed layout of commit 9141597 (RTL of 2e1b206, netlist synth-6 with
61,239 cells, frozen outline) was judged by the sign-off command in both
modes at SS, TT and FF. Every check but the four that audit the constraints
ran in one run with ``--record``, which wrote ``runs/signoff.csv``:

::

   signoff run signoff/pistachio_dru.toml --only lock,design,bench,coverage,
       mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,
       macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,
       electrical,rebuilt,levels,goals,faults,record --record

It took 13.4 minutes and ended in SIGNOFF PARTIAL with 24 checks passed and
none failed. The checks sdc, constrained, exceptions and clocks ran in a
second run of their own, because their audit traces each of the 3,350 ports
alone after the tree: on the first layout it had reached 939 ports of the
functional mode at SS after 60 minutes.

2. Results
==========

The figures of the first run are listed below.

============================ ================================== =============
Figure                       Value                              Limit
============================ ================================== =============
Setup slack, func SS         +19.5 ps                           0
Setup slack, shift SS        +823.9 ps                          0
Hold slack, func and shift   +7.0 ps at FF, +15.4 ps at SS      0
Router violations            0                                  0
DRC                          0 beyond the stock markers         0
IR drop at peak              1.955% (13.7 mV)                   2.4%
IR drop at 1.25 x peak       2.44%                              3.0%
Power at peak workload       73.9 mW                            none
Macro power                  29.34 mW                           18 x 1.6 mW
Synthesized cells            61,239                             125,000
Routed cells                 78,544 with buffers, without fill, none
                             decap, taps and macros
Utilization                  68.92% after routing               none
Mutants                      28 of 30, 18 of 20 in control      26, 14
Coverage                     100% of lines and branches         90%
Throughput                   1,000 blocks per 1,000 cycles and  1,000
                             8 lanes (2,000 at 16)
============================ ================================== =============

The cell limit is the locked ceiling of 125,000. The first run was judged
against the 160,000 of the lock of its day, which commit 7543c65 replaced.
The utilization counts the routed standard cells (11,538.2 um2) and the
macros (4,213 um2) over the core of 22,854.8 um2, with fill, decap and tap
cells left out, as ``check-routed`` counts it. An earlier edition of this
table gave 69.7%, which counted the 5,789 tap cells (about 169 um2) too.

The macro power is the 18 x 1.6 mW that the configuration adds plus
0.54 mW of switching on the read-data nets that the macros drive; their
Liberty internal power and leakage are zero in the run-time view. The sign-off
notes say that every figure on a path into or out of the macros, and every
power and IR figure, rests on the abstract macro model and is an estimate.

3. Whole run from a clean checkout
==================================

Run signoff-full-1 was ``make signoff`` on a clean clone of commit 7543c65
with an empty build folder and patience 5. The layout was rebuilt to the
same finished DEF as route-4, byte for byte, in 6 minutes, and the sign-off
command then ran every check in one run of 2 hours 1 minute (20:47 to
22:49). The clone stood outside the project's usual folder, so the lock
check had no lock to compare (N/A). The run was not recorded, and it ended
as below:

::

   PASS  exceptions   3 of 3 items passed, 7278 s
   PASS  clocks       16 of 16 items passed, 7278 s
   PASS  constrained  19 of 19 items passed, 7279 s
   PASS  sdc          21 of 21 items passed, 7283 s
   FAIL  record       14 of 15 items passed, 0 s
         fail listed: 4 figures are not in runs/signoff.csv (--record writes
         them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL pistachio_dru (not signed off): 27 passed; failed: record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

The four constraint checks, open since the first whole run, pass. The only
failure is the record check, because the audit adds four figures that the
committed figure file did not hold yet, and only a run with ``--record``
writes them. The project's own checks that ``make signoff`` runs after the
command did not run, since make stopped on its exit code.

3.1 Constraint audit
--------------------

The audit is one session a mode at SS, and traces each port alone in two
passes. Its facts file gains one ``before-port`` row per port in the first
pass and one ``after-port`` row in the second. It traced 3,345 of the 3,350
ports in each pass; the two clock and the two reset ports and ``scan_en``
carry no port budget. The rows were counted every 10 minutes. The 30-minute
samples are listed below, with the resident memory of each audit session.

========== ============== ============== ============= =============
Time       func, ports    shift, ports   func session  shift session
========== ============== ============== ============= =============
21:04      start          start (21:03)
21:16      754 (first)    793 (first)    2.27 GB       2.27 GB
21:46      1,745 (first)  1,884 (first)  2.27 GB       2.27 GB
22:16      1,018 (second) 1,233 (second) 2.29 GB       2.28 GB
22:46      2,576 (second) 3,345 (second) 2.29 GB       ended 22:42
22:49      ended                         ended
========== ============== ============== ============= =============

The first pass took 62 minutes in func and 60 in shift, about 1.1 s a
port, and the second 43 and 39 minutes, about 0.75 s a port. The whole
audit took 105 minutes in func and 100 in shift. The other checks ran beside
it for its first 20 minutes, together with layout runs of four threads at
most, and the load average stayed between 1 and 4 after 21:30. The command
process held 6.2 GB and the machine used 9 to 19 GB of its 47 GB.

The command's own help says that a whole run takes minutes. On this design,
with 3,350 ports traced one at a time, it takes two hours on this machine,
so patience was first set to 3, which allows three hours. Section 5 shows
that this was too little on a slower machine of the same kind.

4. Release run
==============

The release run was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of commit 25e1b7d beside the project's lock, with patience 3 and an empty
build folder. It rebuilt the same finished DEF, and the sign-off command ran
every check in one run of 1 hour 53 minutes, which ended in SIGNOFF PASS
with 28 checks passed. It wrote ``runs/signoff.csv``, with the four figures
of the audit added (55,302 timed endpoints, 4 exceptions covering 16
endpoints, 0.847 ns as the longest max delay). The audit took 100 minutes in
shift and 106 in func, as in the first whole run. ``runs/release.rst``
holds the run's lines and the hand-off set.

The timing items of the run are listed below.

======== ========== ============ ==========
Mode     Corner     Setup ps     Hold ps
======== ========== ============ ==========
func     SS         +19.5        +15.4
func     TT         +110.6       +10.9
func     FF         +158.4       +7.0
shift    SS         +4,401.9     +15.4
shift    TT         +4,586.4     +10.9
shift    FF         +4,686.8     +7.0
======== ========== ============ ==========

The clocks check found a clock-pin slew of 29.4 ps at TT (limit 60 ps) and
the port registers within 13.4 ps of the mean at SS, 13.9 ps at TT and
14.6 ps at FF (limit 42.35 ps for core_clk). IR drop was 1.954% on VDD and
1.897% on VSS at peak, 2.443% at 1.25 times peak, with VDD fed at the 82
feed points of the corrected bump map. Power was 73.88 mW on the workload
at TT.

5. Release run on another machine
=================================

``make signoff`` was run on a clean checkout of commit fa3cf2e, beside the
lock, on another machine of the same kind (15 cores, Xeon at 2.0 GHz), with
patience 3. It rebuilt the finished DEF byte for byte (SHA-256 bc4744a3...,
as in the release record), and every check but the four of the constraint
audit passed with the release figures: setup +19.5 ps, hold +7.0 ps, IR
2.443% at 1.25 times peak, 73.884 mW.

The audit sessions started at 02:17 and ran at about a third of this
machine's rate in their second pass, as listed below.

============== ====================== ======================
Mode           First pass             Second pass at 05:09
============== ====================== ======================
func           3,345 ports by 04:05   1,779 of 3,345 ports
shift          3,345 ports            1,853 of 3,345 ports
============== ====================== ======================

The second pass ran at 20 to 30 ports a minute there, against about 80 here,
and the whole audit would have taken about 250 minutes a mode. Both
sessions were killed at the time-out of 180 minutes. The run ended after
3 hours 26 minutes in SIGNOFF FAIL, with sdc, constrained, exceptions and
clocks failed as time-outs and record failed because the four audit
figures were not measured. make stopped on that exit code, so the own
checks and the hand-off set did not run. This run is a failed run and is
listed as such in ``runs/runs.csv``.

Two changes follow from it. Patience is now 6 in both configurations, a
time-out of six hours, which is 1.4 times the slowest audit measured (about
250 minutes) and 3.4 times the slowest measured here (106 minutes).
``make signoff`` now goes on to the own checks and the hand-off sets when
the command fails, and fails at the end with every failed step listed.

6. Release runs of 1.1
======================

The first release run of 1.1 (commit f018feb, ``runs/runs.csv`` row
release-1.1-try1) failed. ``make signoff`` built the two layouts but not
the patched sources or their synthesis, so on a clean clone every revision
2 check that reads them (design, bench, coverage, mutants, gatesim, size,
equiv, rtl, macros, power, ir, goals) found no file. The 1.0 configuration
passed with 29 checks, its record within 2%, and every own check passed.
Commit c36cb1c makes ``signoff-runs`` build the sources and the synthesized
copy first.

The second, the release run of 1.1, was ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit c36cb1c beside the lock,
with patience 6 and an empty build folder. It took 84 minutes 35 seconds
(07:50 to 09:14): 5 minutes to build both layouts, 66 minutes for the two
configurations side by side on seven cores each, and 13 minutes for the own
checks and both hand-off sets. Both configurations ended in SIGNOFF PASS
with 29 checks passed.

6.1 Constraint audit
--------------------

The audit was counted as in section 3.1, every 5 minutes, for the four
sessions at once. The 10-minute samples are listed below as first and
second pass ports of 3,345.

====== ================ ================ ================ ================
Time   1.0 func         1.0 shift        rev 2 func       rev 2 shift
====== ================ ================ ================ ================
08:00  start            start            start            start
08:10  961 (first)      965 (first)      966 (first)      1,040 (first)
08:20  1,579 (first)    1,616 (first)    1,584 (first)    1,721 (first)
08:30  2,528 (first)    3,322 (first)    2,602 (first)    3,345 (first)
08:40  1,089 (second)   1,234 (second)   1,094 (second)   1,309 (second)
08:50  1,745 (second)   1,918 (second)   1,750 (second)   2,024 (second)
09:00  2,612 (second)   ended 08:56      3,152 (second)   ended 08:55
09:01  ended                             ended 09:00
====== ================ ================ ================ ================

Each audit took 55 to 61 minutes, with the first pass about 31 minutes (0.56 s
a port) and the second 25 to 28 (0.5 s a port). The checks beside it kept
the load at 14 to 17 for the first 15 minutes, after which it stayed at 4,
the four audit sessions. The machine used 21 to 26 GB of its 47 GB while
both command processes ran.

The audits of this run were faster than those of the release run of 1.0
(100 to 106 minutes) on the same machine and layout. The measured lengths
of one audit are therefore 55 to 106 minutes here and about 250 minutes on
the slower machine of section 5, against a time-out of six hours.

7. Release runs of 2.0
======================

The release run of 9b239d3 (release-2.0) ran the two configurations of the
one database side by side from 13:15, each with seven cores, after the
layout flow had rebuilt the database from a clean clone. Every check but the
constraint audit had ended by 13:42 (the mutants, 1,562 s). The audit's four
sessions (the two modes of each configuration) ran from 13:16 and ended at
15:42 and 15:43 (shift) and at 15:52 and 15:59 (func), 2 hours 26 to 2 hours
43 minutes. The audit was counted as in section 3.1, as ports of 3,345 done:

====== ================ ================ ================ ================
Time   1.25 GHz func    1.25 GHz shift   1.18 GHz func    1.18 GHz shift
====== ================ ================ ================ ================
14:08  1,597 (first)    1,667 (first)    1,462 (first)    1,667 (first)
14:22  2,028 (first)    2,166 (first)    1,866 (first)    2,132 (first)
14:32  2,545 (first)    3,345 (first)    2,128 (first)    3,345 (first)
14:42  651 (second)     795 (second)     3,335 (first)    795 (second)
15:02  1,144 (second)   1,322 (second)   966 (second)     1,322 (second)
15:22  1,628 (second)   1,836 (second)   1,457 (second)   1,836 (second)
15:42  2,134 (second)   ended 15:42      1,932 (second)   ended 15:43
15:51  3,328 (second)                    2,169 (second)
====== ================ ================ ================ ================

The audit ran at two to four times the time a port of release 1.1 (about
1.6 s a port in the first pass, against 0.56 s). Part of that is the
machine's load: a CI run (13:34 to 13:57) and the DRC draws of
``runs/release.rst``, section 5.3 (13:43 to 14:09) ran beside it, and once
the draws were stopped the first pass of 1.25 GHz func went from 16 to 33
ports a minute. The rate also changes along the port list, slowest in its
middle in both passes. The longest audit, 2 hours 43 minutes, lies within
the six-hour time-out of patience 6; the measured lengths of one audit are
now 55 minutes to 2 hours 43 minutes on this machine.

The first release run of 2.0, of commit 9ce3fc4, was stopped after 62
minutes, before its audit ended, once the electrical check had failed
(``runs/release.rst``, section 5.5).

8. Release run of 2.1
=====================

The release run of b38742c (release-2.1) ran alone on the machine. The two
configurations started at 18:22, after the flow had rebuilt the database,
and every check but the constraint audit had ended by 18:47 (the mutants,
1,488 s). The audit's four sessions were started at 18:34 and 18:35 and
ended as below. Their lengths count from the session's command file, and
three of the four processes began 2 to 4 minutes after it.

=============== ======== ======== ===================
Session         Command  Ended    Length
=============== ======== ======== ===================
1.25 GHz func   18:34    20:27    1 hour 53 minutes
1.25 GHz shift  18:34    20:22    1 hour 48 minutes
1.18 GHz func   18:35    20:30    1 hour 55 minutes
1.18 GHz shift  18:35    20:22    1 hour 47 minutes
=============== ======== ======== ===================

Every session is under two hours, against 2 hours 26 to 2 hours 43 minutes
in the release run of 2.0 beside a CI run and DRC draws (section 7), and 55
to 61 minutes in that of 1.1. The number of rows that the 1.25 GHz func
session wrote to its ``audit.tsv`` was read every 20 s. Its first pass over
the 3,345 ports ran from 18:39 to 19:39, and its second from 19:42 to 20:27.
In the second pass the ports ran in name order at about 35 to 45 a minute
from ``enq0_*`` through ``exec*`` and ``fetch*`` (about 1.5 s a port), and
at about 140 a minute for the ``commit_*``, ``decode*``, ``s_axi_*`` and
``update*`` ports, which matches the slow middle of the port list seen in
release 2.0. The log gives no times of its own, so it does not show why a
port of these groups takes longer than in release 1.1, whose audit wrote
the same rows (27,651 timed ends, 3,345 ports in each pass).

9. Release run of 3.0
=====================

The release run of b788a0e (release-3.0) ran alone on the machine, the
derivative first and the 16-lane block after it. The two 16-lane
configurations started at 08:53, and the audit's four sessions were
started at 09:00 and ended as below; the times are those of each session's
command file and of the last write to its ``audit.tsv``.

=============== ======== ======== ===================
Session         Command  Ended    Length
=============== ======== ======== ===================
1.25 GHz func   09:00    10:33    1 hour 33 minutes
1.25 GHz shift  09:00    10:29    1 hour 29 minutes
1.18 GHz func   09:00    10:33    1 hour 33 minutes
1.18 GHz shift  09:00    10:29    1 hour 29 minutes
=============== ======== ======== ===================

Each session wrote 82,887 (func) or 82,889 (shift) rows. The sessions took
14 to 22 minutes less than in the release run of 2.1 on the same database
and constraints, with nothing else running beside either. The log gives
no times of its own, so the run does not show why. The derivative's sdc
check, its audit included, ended 1,081 s after its sign-off began.
