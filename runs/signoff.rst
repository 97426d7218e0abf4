.. ===========================================================================
.. signoff.rst : sign-off of the routed block in both modes
.. ===========================================================================

============================
Sign-off of the routed block
============================

1. Runs
=======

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
Synthesized cells            61,239                             160,000
Placed cells                 78,544 with fill, taps and buffers none
Utilization                  69.7% after routing                none
Mutants                      28 of 30, 18 of 20 in control      26, 14
Coverage                     100% of lines and branches         90%
Throughput                   1,000 blocks per 1,000 cycles and  1,000
                             8 lanes (2,000 at 16)
============================ ================================== =============

The macro power is the 18 x 1.6 mW that the configuration adds plus
0.54 mW of switching on the read-data nets that the macros drive; their
Liberty internal power and leakage are zero in the run-time view. The sign-off
notes say that every figure on a path into or out of the macros, and every
power and IR figure, rests on the abstract macro model and is an estimate.
