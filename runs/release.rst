.. ===========================================================================
.. release.rst : release 1.0 of the block
.. ===========================================================================

===========
Release 1.0
===========

1. Release run
==============

Release 1.0 is commit 25e1b7d of main. Its release run was ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of that commit, beside the project's
lock, with an empty build folder, from 22:55 to 01:00 (2 hours 5 minutes). It
synthesized, laid out and merged the block, ran every check of the sign-off
command in one run, the project's own checks and the hand-off set with its
read-back. The command ended as below:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 459 s
   PASS  drc          3 of 3 items passed, 790 s
   PASS  ir           2 of 2 items passed, 909 s
   PASS  exceptions   3 of 3 items passed, 6789 s
   PASS  clocks       16 of 16 items passed, 6790 s
   PASS  constrained  19 of 19 items passed, 6790 s
   PASS  sdc          21 of 21 items passed, 6793 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pistachio_dru: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The figures were recorded in ``runs/signoff.csv``, and ``signoff/pending``
lists no open item.

2. Hand-off set
===============

The files of ``build/handoff/`` and their checksums are listed below, as
``manifest.csv`` of the release run gives them. The GDS carries a time stamp,
so its checksum changes from build to build. Every other file equalled the
one built from the same layout in the working build folder.

=========================== =========== ================================================================
File                              Bytes SHA-256
=========================== =========== ================================================================
``pistachio_dru.odb``       180,081,557 76063edd322b930e577189808ab545a22330cb9bb3821c6219fd2644fec5f281
``pistachio_dru.def``       101,600,401 bc4744a3ce4c4ead23faf9311eea9cb916003c0e5ef19f963c812b08efd9a80b
``pistachio_dru.gds``       119,942,582 db9a6acba70afb0cfbc0b513096db6c8786a81c83491ae0c0a9c518d4f114c4e
``pistachio_dru.lef``           542,495 821913b55005dcc992228c77f3cec8e2e948c02f660f33be537d1d9b905ecbf7
``pistachio_dru.v``           9,923,531 8ffc496ff43e4d4226fe17441de7b81e340b0bb6e644a708ffd3c87fa402fbd7
``pistachio_dru_ss.lib``      9,054,745 004bf6d8169eb7438d72db2ea47f8542324b51d21b67186c066a15b6a9f0df95
``pistachio_dru_tt.lib``      9,202,202 ee78351069b187c276fce708ac4cdbb40096c038fc07b829c36fb7204dbd3eb3
``pistachio_dru_ff.lib``      9,307,109 bc9ca766827066ace28300ef9ff2d2f7429c09da6da8ee7b1fc8ac1d41071e29
``pistachio_dru.spef``      118,301,586 07682b1a7c48063b9ef774806515d26f5b67a3b87169ef66fcac5fb79f86e6b3
``pistachio_dru_func.sdc``    1,503,549 f34188d5f7eabaf2f2851baafc3018d7232fe24ef70f70c5752a9b58503af55a
``pistachio_dru_shift.sdc``   1,507,224 7fce1c92263a9b169593225ead1e116c42618f4534a1635c8f9efb1a69a6c929
``pistachio_dru_bumps.csv``         803 1d7f5b43c4575a49d0416b06dc9040bfaa220adbac4813f665982a8ac487f10b
``grid/power_grid.tcl``           4,375 090a2e48be71af9d27db38a1df61ce7811e21c7465c4e65164b19a70e3731882
``grid/bump_map.py``              4,211 1bd82a0f3e335543f08ed297f52c11718585309dd090d8d337d0ceca122b46a0
``pistachio_dru_ir.csv``            394 2c1d35c637cd6412eccddf50cf84482550ae84974f5e1ecbcb9ffd976d2d6eb0
``ir_drop_125.png``              72,996 84084ce8b4572c7c5e52d5bc3bf362a6463ca52dd91a6a9c848b92a765e861c1
=========================== =========== ================================================================

3. What was run and what was not
================================

The release run left out or estimated the items below, each as the
sign-off command or the project's checks report it.

- The register-file macros have no layout, so the GDS holds them as empty
  boxes and DRC and LVS take them as black boxes with their LEF pins. Macro
  paths rest on their typical view with a 10% derate, and macro power and
  the IR drop on the 1.6 mW that the configuration states for each macro.
  These figures are estimates.
- The DRC deck ran on 51 of the die's 255 windows, which the command draws
  (``--seed`` draws others). 48,286 markers in 14 rules that stock blocks
  also break are not judged.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no devices.
- The kit has no antenna rules, so antennas were not checked.
- Power activity comes from the workload run without cell delays, so glitch
  power is left out.
- Mutants 24, 28, 93 and 106 survive (``runs/verification.rst``).
- The SDC read-back of the hand-off set runs at SS only, and the shift
  mode's clock window of the integration notes was read in a one-off timing
  session, not by a make target. No scan capture mode is constrained.
- The post-route ECO stage found nothing to repair on this layout. Its
  retry after a pin without an access point, and its slew, capacitance and
  fanout repair, have not been exercised on any layout.
