.. ===========================================================================
.. release.rst : releases 2.0, 1.1 and 1.0 of the block
.. ===========================================================================

========
Releases
========

1. Release 2.1
==============

1.1 Release run
---------------

Release 2.1 is commit b38742c of main: release 2.0 with its power recovered
at 1.25 GHz by changes to the layout flow alone (``runs/power.rst``), on the
function, outline, pins, pin order and bump map of release 2.0. Its release
run was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of that
commit, beside the project's lock, with an empty build folder and nothing
else running on the machine, from 18:17 to 20:40 (2 hours 23 minutes). It
rebuilt the database, ran both sign-off configurations side by side on it,
then the project's own checks and the hand-off set of both grades with its
read-back, and ended with ``signoff: every run and check passed``. The
synthesized netlist equals that of release 2.0 (SHA-256 29ff7def...), and
the finished DEF equals that of run power-3 (SHA-256 26ffbf97...). The two
configurations ended as below:

::

   signoff/pistachio_dru_1250mhz.toml (1.25 GHz, recorded)
   PASS  slack        42 of 42 items passed, 734 s
   PASS  electrical   13 of 13 items passed, 733 s
   PASS  power        4 of 4 items passed, 879 s
   PASS  ir           2 of 2 items passed, 1100 s
   PASS  drc          3 of 3 items passed, 1335 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS pistachio_dru_1250mhz: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

   signoff/pistachio_dru.toml (1.18 GHz, recorded)
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS pistachio_dru: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Both configurations recorded their figures in ``runs/signoff.csv`` under
``pistachio_dru_1250mhz`` and ``pistachio_dru``. The main figures are
listed below beside those of release 2.0 (run release-2.0).

=========================== =================== =================== ===================
Figure                      1.25 GHz            1.18 GHz            1.25 GHz, release
                                                                    2.0
=========================== =================== =================== ===================
Power at peak workload      73.17 mW            69.02 mW            78.85 mW
Power goal                  at most 73.9 mW     none                none
Setup, func SS              +18.1 ps            +39.3 ps            +17.1 ps
Setup, func TT and FF       +100.8 and +145.8   +121.9 and +167.0   +99.5 and +147.3
                            ps                  ps                  ps
Hold, FF, both modes        +5.4 ps             +5.4 ps             +6.5 ps
Clock-pin slew, TT          29.8 ps             29.8 ps             27.2 ps
Port registers, core_clk    22.2 ps (at most    22.2 ps (at most    29.2 ps
                            40)                 42.35)
IR drop at peak             1.937%              1.828%              2.143%
IR drop at 1.25 x peak      2.421%              2.285%              2.679%
Routed cells                77,745              77,745              79,715
Router and DRC violations   0 and 0             0 and 0             0 and 0
=========================== =================== =================== ===================

The power by group is given in mW below, at the peak workload, with release
1.1 (run release-1.1, 1.18 GHz, 1.6 mW a macro) for the base grade.

============= ======== ======== ======== ================
Group         2.1,     2.1,     2.0,     1.1 (1.18 GHz)
              1.25 GHz 1.18 GHz 1.25 GHz
============= ======== ======== ======== ================
Clock            9.59     9.06    13.15    12.50
Sequential      14.53    13.72    14.65    13.91
Combinational   17.89    16.90    19.89    18.15
Macro           31.16    29.33    31.16    29.34
Leakage          0.19     0.19     0.25     0.22
Total           73.17    69.02    78.85    73.89
============= ======== ======== ======== ================

``signoff/pending`` lists no open item. The constraint audit's four
sessions ran alone on the machine. They started at 18:34 and 18:35 and
ended between 20:22 and 20:30, after 1 hour 47 minutes to 1 hour 55 minutes,
under two hours (``runs/signoff.rst``, section 8).

The own checks passed in the same run: utilization 62.14% at the floorplan
(ceiling 63%) and 67.62% routed, SLVT 15.7% of the routed cells, the port
registers of core_clk within 16.5 ps of their mean at SS on the tree stage
and 22.0 ps routed (limit 30), the 16 scan chains loaded and unloaded, the
four-state reset at 800 ps, and the proofs of the synthesized and routed
netlists against the RTL.

1.2 Hand-off set
----------------

The hand-off set of both grades was built and read back in the release run.
The abstract LEF (SHA-256 821913b5...), the bump map (1d7f5b43...) and the
grid scripts are equal byte for byte to those of releases 1.1 and 2.0. The
database, DEF, GDS, netlist and SPEF are of the new layout, and the timing
models, SDCs and IR files of each grade were written again from it. The
sizes and checksums below are those of ``manifest.csv``.

=================================== =========== ================================================================
File                                Bytes       SHA-256
=================================== =========== ================================================================
``pistachio_dru.odb``               178,273,311 a761f5b55e1a214726265108eb12b7c1ae3d1724ec8d186eea0135b14c4f7acb
``pistachio_dru.def``               100,579,949 26ffbf970a037f75c052cf7ce6d512e1f2e669acc1382799be8fdf54b21bd549
``pistachio_dru.gds``               118,620,050 fcfd66b8a2410207deadc263b487f803a564779ad5c0a5834aafce6c17b1c0a5
``pistachio_dru.lef``                   542,495 821913b55005dcc992228c77f3cec8e2e948c02f660f33be537d1d9b905ecbf7
``pistachio_dru.v``                   9,909,328 0966b28ae77bf8889aacd5c073629b6ca69dce50d3865e925953cc44c45c67d7
``pistachio_dru_1250mhz_ss.lib``      8,910,116 dba72d0b641cef0082727c57fb9c5ce1190b31d66dffd28c0be11e54c246b41a
``pistachio_dru_1250mhz_tt.lib``      9,093,995 7e969f67529c1cbec4c6a3f55a01888ea533e577c98875477170da2ce76c1315
``pistachio_dru_1250mhz_ff.lib``      9,221,299 3d57edae146a2fb6543c458f41dabdffd6f560fca674b66f24988d1610b299cf
``pistachio_dru_1180mhz_ss.lib``      8,910,116 53f6e3aa787d63fb901bba39b7caf406bfd8b80c01ebcd8ebef2aa786f50a878
``pistachio_dru_1180mhz_tt.lib``      9,093,995 90128840e29a304c90b59815be7a7290006cd79ddfadde3db2643af997c999a3
``pistachio_dru_1180mhz_ff.lib``      9,221,299 bd90fecb09b3819c0530857eb13d138d4ac546f5246d0afdf71bd9d0c772ae97
``pistachio_dru.spef``              118,159,451 802b7add7a1ee32f73f17c8df4c8a49154af912840bc10bc71cb74ec40b0553b
``pistachio_dru_1250mhz_func.sdc``    1,517,141 9c8b395be00cf3622f6ed00436e1aefef65a1b8711f6e03f6ff77d2fff03f53a
``pistachio_dru_1250mhz_shift.sdc``   1,520,820 39ff5b8b4a061ea2be3923249d99d5b9c6c5416fa9780689017e0a7bc8fde702
``pistachio_dru_1180mhz_func.sdc``    1,517,141 965fc302232ad52049510a9f56f89bae2b6948aa69f060e98676938515af3eb3
``pistachio_dru_1180mhz_shift.sdc``   1,520,820 981b588046789a34aa5f967c8e3142877329e39d2b8c2c27299208c4099f537b
``pistachio_dru_bumps.csv``                 803 1d7f5b43c4575a49d0416b06dc9040bfaa220adbac4813f665982a8ac487f10b
``grid/power_grid.tcl``                   4,375 090a2e48be71af9d27db38a1df61ce7811e21c7465c4e65164b19a70e3731882
``grid/bump_map.py``                      4,211 1bd82a0f3e335543f08ed297f52c11718585309dd090d8d337d0ceca122b46a0
``pistachio_dru_1250mhz_ir.csv``            410 ddba327907d0a2a7e235f6dfad30763742e59274fe214e069fb4292c63beaca8
``ir_drop_125_1250mhz.png``              69,994 10ebcf7c381953fc75caf140bc92b757917a85c265a6788159e827d60850124e
``pistachio_dru_1180mhz_ir.csv``            410 a27182a9911bf54f211529ca832bdf967262b29770253ec8fdeffa678acafec8
``ir_drop_125_1180mhz.png``              67,276 ff2b5ff6e9c153471b55f44fa30fc1d9a03026c622317b81f83997832adea867
=================================== =========== ================================================================

1.3 DRC draws
-------------

On the 2.1 layout the sign-off's DRC was run again with seeds 1 to 17, after
the release run had ended and with nothing else on the machine, by
``scripts/drc_draws.py signoff/pistachio_dru_1250mhz.toml --def
build/layout/16_finish.def --macro-lef
$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef --seeds 1 ... 17`` in
the release run's clone, whose finished DEF is the release's (run
drc-draws-2.1). The release run's own draw was read as seed 0. Every draw
passed with 0 markers beyond the stock rules. The windows drawn by the first
draws, in order, are listed below.

============== ================== ======================= ===========================
Draws          Windows drawn      Windows outside the     Windows never drawn
               (of 255)           macros drawn (of 169)
============== ================== ======================= ===========================
release        51                 not counted             204
release, 1-5   170                not counted             85
release, 1-11  202                165                     53
release, 1-17  211                168                     44, of them 1 outside the
                                                          macros (column 14, row 11)
============== ================== ======================= ===========================

A window lies outside the macros when no macro outline overlaps it. The 43
windows never drawn that a macro overlaps lie in columns 1 to 7, where the
macros stand in columns, and the draws reach them seldom: seeds 15 and 16
found no new window and seed 17 two. The draws were stopped after seed 17 to
leave the record its time. Window (14, 11), on the east side, was never
drawn.

1.4 What was run and what was not
---------------------------------

- Every check of both configurations ran, in both modes at SS, TT and FF.
  The checks that did not apply are those of release 2.0: frozen, antenna,
  rebuilt, levels, faults and the record comparison.
- No RTL file, bench file or synthesis setting changed, so no output
  comparison against 9b239d3 was run (``runs/verification.rst``, section
  6). The bench, coverage and mutant checks ran again in both configurations
  and passed.
- The macro figures (power, IR, macro paths) rest on the abstract model and
  are estimates. LVS traced metal and vias to the cells' pins.
- The repair's power recovery of spare slack and the gates of up to 24
  registers were run and left out (``runs/power.rst``, section 7).

2. Release 2.0
==============

2.1 Release run
---------------

Release 2.0 is commit 9b239d3 of main: the revision 2 RTL closed at 1.25 GHz
on the outline, pins and bump map of release 1.1 (``runs/closure.rst``).
Its release run was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of that commit, beside the project's lock, with an empty build folder, from
13:10 to 16:14 (3 hours 4 minutes). It built the database, ran both sign-off
configurations side by side on it, each in one run, then the project's own
checks and the hand-off set of both grades with its read-back, and ended
with ``signoff: every run and check passed``. The two configurations ended
as below:

::

   signoff/pistachio_dru_1250mhz.toml (1.25 GHz, recorded)
   PASS  slack        42 of 42 items passed, 450 s
   PASS  electrical   13 of 13 items passed, 448 s
   PASS  drc          3 of 3 items passed, 1366 s
   PASS  sdc          21 of 21 items passed, 9404 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pistachio_dru_1250mhz: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

   signoff/pistachio_dru.toml (1.18 GHz, recorded)
   PASS  slack        42 of 42 items passed, 508 s
   PASS  sdc          21 of 21 items passed, 9828 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pistachio_dru: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Both configurations were recorded: ``runs/signoff.csv`` holds the figures
of this run under ``pistachio_dru_1250mhz`` and ``pistachio_dru``, and keeps
those of release 1.1 under ``pistachio_dru_rev2``. The main figures are
listed below; ``runs/closure.rst`` (sections 4 and 5) gives them beside
release 1.1, with the power by group.

=========================== =================== ===================
Figure                      1.25 GHz            1.18 GHz
=========================== =================== ===================
Setup, func SS              +17.1 ps            +38.3 ps
Setup, func TT and FF       +99.5 and +147.3 ps +120.7 and +168.5 ps
Setup, shift SS             +4,324.5 ps         +4,324.5 ps
Hold, FF, both modes        +6.5 ps             +6.5 ps
Clock-pin slew, TT          27.2 ps             27.2 ps
Port registers, core_clk    29.2 ps (at most    29.2 ps (at most
                            40)                 42.35)
IR drop at peak             2.143%              2.023%
IR drop at 1.25 x peak      2.679%              2.528%
Power at peak workload      78.85 mW            74.38 mW
Routed cells                79,715              79,715
Router and DRC violations   0 and 0             0 and 0
=========================== =================== ===================

``signoff/pending`` lists no open item. The constraint audit of the four
sessions (two modes in each configuration) took 2 hours 26 to 2 hours 43
minutes (``runs/signoff.rst``, section 7). The run before it, of commit
9ce3fc4, failed (section 1.5).

The own checks passed in the same run: utilization 62.14% at the floorplan
(ceiling 63%) and 69.58% routed, SLVT 15.6% of the routed cells, port
registers within 28.1 ps of their mean (limit 30), the 16 scan chains
loaded and unloaded, the four-state reset, and the proofs of the
synthesized and routed netlists against the RTL.

2.2 Hand-off set
----------------

The files of ``build/handoff/`` and their checksums are listed below, as
``manifest.csv`` of the release run gives them. The GDS carries a time
stamp, so its checksum changes from build to build. The abstract, the bump
map and the grid scripts equal those of release 1.1, byte for byte.

=================================== =========== ================================================================
File                                      Bytes SHA-256
=================================== =========== ================================================================
``pistachio_dru.odb``               179,915,767 01c3b9e2d9e2f1d8d08b6e73c733f9a5e7439bae6011115fa9a3ef0ea5835083
``pistachio_dru.def``               101,273,021 dcaf1e12b846ac776a8eb34439a3c9a2253bde08fac27b4318caa52a811a9a62
``pistachio_dru.gds``               119,653,488 1788495717d7c5bcb33318d2551aa7f371abe41c7eb423278d269b95dbf1fb07
``pistachio_dru.lef``                   542,495 821913b55005dcc992228c77f3cec8e2e948c02f660f33be537d1d9b905ecbf7
``pistachio_dru.v``                  10,051,680 59ac883447ef33a651f340fea46acfe5075742d9c193f9b948ab0767f105fc90
``pistachio_dru_1250mhz_ss.lib``      9,063,764 b154855bdaf6450d2387960bcdbe23670fece684afe139cc8444c4e41b88adef
``pistachio_dru_1250mhz_tt.lib``      9,198,337 0628faec10ecfc0d5d8d26f5bddedec326e865ff9b069203d8e0c5f1fa8377b8
``pistachio_dru_1250mhz_ff.lib``      9,313,747 422d288aeb54a373bc29043b8929aabe574e0b6c6ef839095bcd076138eb2112
``pistachio_dru_1180mhz_ss.lib``      9,063,764 999b72766b6a52227fd728b471c34b64097301fc593af19a4f75a7f83f28c4ea
``pistachio_dru_1180mhz_tt.lib``      9,198,337 b3360ba1cb32549bb08bbb4620cac964938aa24d185e05758f9d679a704d7e9e
``pistachio_dru_1180mhz_ff.lib``      9,313,747 128200b5998de4ff156cc3674028c099592d48e6b1483a10ae4d7924ca0bcc7e
``pistachio_dru.spef``              120,754,064 2e08a01a14f18d685762025318a969b8dc437d71447b93ffad47dfc9450f295b
``pistachio_dru_1250mhz_func.sdc``    1,483,691 fc962b9da18e78b79a23b4984dc95c3cedc7399ea6837f229e6a893918a28db6
``pistachio_dru_1250mhz_shift.sdc``   1,487,360 06af179dee0bc96c25e2c8880c1bb1b1784d1309690410cfa2d0090ecdf1e63f
``pistachio_dru_1180mhz_func.sdc``    1,483,691 4f7cbabea7003d4fb3bc665618ea45164a4b0f4e3cb2f9946bee4fe5c01786d4
``pistachio_dru_1180mhz_shift.sdc``   1,487,360 b46c151d22c75fd5ef81a43fd3adb7a78b14df80949e28379f523c344516583e
``pistachio_dru_bumps.csv``                 803 1d7f5b43c4575a49d0416b06dc9040bfaa220adbac4813f665982a8ac487f10b
``grid/power_grid.tcl``                   4,375 090a2e48be71af9d27db38a1df61ce7811e21c7465c4e65164b19a70e3731882
``grid/bump_map.py``                      4,211 1bd82a0f3e335543f08ed297f52c11718585309dd090d8d337d0ceca122b46a0
``pistachio_dru_1250mhz_ir.csv``            412 9741c49f488350aee36cd5e0c74b932437345ed5fbbb08781284dae2ce4b049b
``ir_drop_125_1250mhz.png``              76,420 c523aa14cf211e3a2ff268630df2c8b0be92d5bd30b836eb027bb5a6eb4b9b3d
``pistachio_dru_1180mhz_ir.csv``            412 26c73a9a7e1f9f6ceaaa1288f8f6a81b2943c94147d43931fb8c85e7f37593b7
``ir_drop_125_1180mhz.png``              73,722 552dc01914c9731a691f1d1800e21680cdf02e40211cfbb183469d25fbe752c9
=================================== =========== ================================================================

2.3 DRC draws
-------------

On the 2.0 layout the sign-off's DRC was run again with seeds 1 and 2, by
``scripts/drc_draws.py signoff/pistachio_dru_1250mhz.toml --def
build/layout/16_finish.def --seeds 1 2`` on the working build, whose
finished DEF equals the release run's (run drc-draws-2.0). The draws of
seeds 3 to 5 were stopped, since they slowed the release run's audit to
half its rate.

====== ======== ================= ============= ======== =====================
Seed   Verdict  Markers beyond    Stock markers New      Windows checked
                the stock rules                 windows  so far
====== ======== ================= ============= ======== =====================
1      pass     0                 49,374        51       51
2      pass     0                 50,789        32       83
====== ======== ================= ============= ======== =====================

With the release run's own draw (51 windows, the same in both
configurations, 29 of them new) the deck has checked 112 distinct windows of
the 2.0 layout, none with a marker beyond the rules that stock blocks break
too; 143 windows were never drawn.

2.4 What was run and what was not
---------------------------------

- The register-file macros have no layout, so the GDS holds them as empty
  boxes and DRC and LVS take them as black boxes with their LEF pins. Macro
  paths rest on their typical view with a 10% derate, and macro power and
  the IR drop on the 1.7 mW (1.25 GHz) or 1.6 mW (1.18 GHz) that each
  configuration states for a macro. These figures are estimates.
- The DRC deck ran on 51 windows in the release run, and on 112 of 255
  with the draws of section 1.3.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no devices.
- The kit has no antenna rules, so antennas were not checked.
- Power activity comes from the workload run without cell delays, so glitch
  power is left out.
- Mutants 24, 28, 93 and 106 survive, as in 1.1 (``runs/verification.rst``).
- The SDC read-back of the hand-off set runs at SS only. No scan capture
  mode is constrained.
- The timing models carry no on-chip derate on their arcs
  (``doc/integration.rst``, section 7.2).

2.5 Failed runs
---------------

- release-2.0-try1: the first release run of 2.0, commit 9ce3fc4, stopped by
  hand after 62 minutes, once the electrical check had failed in both
  configurations on the slew of a scan enable branch (362 ps against 320 ps
  at SS). Every other check that had ended by then passed. The fix is in
  ``runs/closure.rst``, section 2.4.


3. Release 1.1
==============

3.1 Release run
---------------

Release 1.1 is commit c36cb1c of main: revision 2 of the registers on the
routed database of release 1.0 (``runs/eco.rst``). Its release run was
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of that commit,
beside the project's lock, with an empty build folder, from 07:50 to 09:14
(1 hour 25 minutes). It built the 1.0 layout and the changed database, ran
both sign-off configurations side by side, each in one run, then the
project's own checks of both databases and both hand-off sets with their
read-back, and ended with ``signoff: every run and check passed``. The two
configurations ended as below:

::

   signoff/pistachio_dru.toml (release 1.0, held to its record)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pistachio_dru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

   signoff/pistachio_dru_rev2.toml (release 1.1, recorded)
   PASS  frozen       6 of 6 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 372 s
   PASS  rtl          6 of 6 items passed, 700 s
   PASS  drc          3 of 3 items passed, 998 s
   PASS  sdc          21 of 21 items passed, 3928 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pistachio_dru_rev2: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The main figures of the two configurations are listed below.

=========================== =================== ===================
Figure                      1.0                 1.1
=========================== =================== ===================
Setup, func SS              +19.5 ps            +19.1 ps
Setup, shift SS             +4,401.9 ps         +4,251.9 ps
Hold, FF, both modes        +7.0 ps             +7.0 ps
Clock-pin slew, TT          29.4 ps             29.4 ps
Port registers, core_clk    13.4 to 14.6 ps     13.4 to 14.6 ps
IR drop at 1.25 x peak      2.443%              2.443%
Power at peak workload      73.88 mW            73.89 mW
Routed cells                78,544              78,737
Router and DRC violations   0 and 0             0 and 0
Frozen figures              not applicable      193 added, 0 moved,
                                                0 resized, 0 removed,
                                                434 nets rerouted
=========================== =================== ===================

The figures of revision 2 were recorded in ``runs/signoff.csv`` under
``pistachio_dru_rev2``, and those of 1.0 were held within 2% of their
record. ``signoff/pending`` lists no open item. The audit and the run's
length are given in ``runs/signoff.rst``, section 6. The run before it, of
commit f018feb, failed (section 2.5).

3.2 Hand-off set
----------------

The files of ``build/handoff/`` and their checksums are listed below, as
``manifest.csv`` of the release run gives them. The GDS carries a time
stamp, so its checksum changes from build to build. Every other file
equalled the one built from the same database in the working build folder.
The abstract, the bump map and the grid scripts equal those of release 1.0.

=========================== =========== ================================================================
File                              Bytes SHA-256
=========================== =========== ================================================================
``pistachio_dru.odb``       181,620,134 419d32d72b96566c742c836aa6ff7ce0f968ae9c60df3391c36c5937bd2e81e9
``pistachio_dru.def``       101,845,742 e50a44aed0865b439079f3f7d520e84169bbea4db2dfae465271d2ce7247ae95
``pistachio_dru.gds``       120,280,026 50fada6174247b05e4ddf23d93565851446bd2bd16653f917b74d26fdc136bee
``pistachio_dru.lef``           542,495 821913b55005dcc992228c77f3cec8e2e948c02f660f33be537d1d9b905ecbf7
``pistachio_dru.v``           9,951,622 9c906c70948defa52a96b2d9bf163fc7b4804b3a9c70ff7ebc7a2869ebc3fde6
``pistachio_dru_ss.lib``      9,055,069 fd9622354377e4f696f874d31b328d4fae142b5a8a50171d0aefe3eb4d972b94
``pistachio_dru_tt.lib``      9,202,455 967975a4223f6bf14dd4e5b12a02a8a9dbb5c2d211ec3e6922644c53f02e7a82
``pistachio_dru_ff.lib``      9,307,031 634565f970a7dd0a995f920666a7a62b481658f3331e08b7d32e7025d03dcca5
``pistachio_dru.spef``      118,591,012 ea97ecf6a724adc0022f306ca28d20171c0e1c74fb793e302d8fdfabcbe84338
``pistachio_dru_func.sdc``    1,503,973 9a8702abd84383527f83a9e3120a14ca3bf340fccd8177488ffa3cee064aebec
``pistachio_dru_shift.sdc``   1,507,648 819386467bf3c9cec7ac657754ffe76912724a9573f0531a65df0b55455718bd
``pistachio_dru_bumps.csv``         803 1d7f5b43c4575a49d0416b06dc9040bfaa220adbac4813f665982a8ac487f10b
``grid/power_grid.tcl``           4,375 090a2e48be71af9d27db38a1df61ce7811e21c7465c4e65164b19a70e3731882
``grid/bump_map.py``              4,211 1bd82a0f3e335543f08ed297f52c11718585309dd090d8d337d0ceca122b46a0
``pistachio_dru_ir.csv``            410 96a4579e6e831afb7805057e29f93bc4fb5dad0034cc16349e1c2625d69d0f2d
``ir_drop_125.png``              73,140 7aabe7692ee942202a87f64b0d594d82be311339c4661cedff971d19a7e238cd
=========================== =========== ================================================================

The 1.0 set was built in the same run into ``build/handoff_1.0/``. Its
files equal those of section 3.2 but the GDS, whose time stamp differs.

3.3 DRC draws
-------------

The sign-off's DRC deck runs on 51 of the die's 255 windows (a grid of 15
by 17), which the command draws. On the 1.1 layout it was run again with
seeds 1 to 10, each with its own output folder, by ``scripts/drc_draws.py
signoff/pistachio_dru_rev2.toml --def build/eco/layout/eco_finish.def
--seeds 1 2 3 4 5 6 7 8 9 10`` on the working build, whose finished DEF
equals the release run's (SHA-256 e50a44ae...). Every one of the 255
windows holds signal wire, so the draws stopped at ten. The draws are listed
below.

====== ======== ================= ============= ======== =====================
Seed   Verdict  Markers beyond    Stock markers New      Windows checked
                the stock rules                 windows  so far
====== ======== ================= ============= ======== =====================
1      pass     0                 49,524        51       51
2      pass     0                 51,699        31       82
3      pass     0                 50,911        28       110
4      pass     0                 47,000        28       138
5      pass     0                 47,943        18       156
6      pass     0                 48,663        12       168
7      pass     0                 51,049        7        175
8      pass     0                 47,565        9        184
9      pass     0                 46,805        7        191
10     pass     0                 50,782        5        196
====== ======== ================= ============= ======== =====================

With the release run's own draw (51 windows, 5 of them new) the deck has
checked 201 distinct windows of the 1.1 layout, none with a marker beyond
the 14 rules that stock blocks break too. The 54 windows never drawn are
listed below by column and row from the lower left. 50 of them lie over the
register-file macros (columns 1 to 7, rows 1 to 12), which the draws seem to
pass over, as later seeds found fewer and fewer new windows; the other four
are (9, 13), (10, 8), (12, 14) and (14, 10).

::

   (1,2) (1,3) (1,8) (1,10) (1,11) (1,12) (2,1) (2,2) (2,3) (2,7) (2,10)
   (2,11) (3,1) (3,2) (3,3) (3,5) (3,6) (3,7) (3,8) (3,9) (3,10) (3,11)
   (3,12) (4,5) (4,6) (4,12) (5,4) (5,5) (5,6) (5,10) (5,11) (5,12) (6,4)
   (6,5) (6,6) (6,7) (6,8) (6,9) (6,10) (6,11) (7,1) (7,2) (7,3) (7,4) (7,5)
   (7,6) (7,7) (7,10) (7,11) (7,12) (9,13) (10,8) (12,14) (14,10)

The script places each drawn window by the bounds of the shapes that its
clipped GDS keeps: every shape meets the window, so the window lies between
the largest left edge and the smallest right edge. It placed each draw's 51
windows apart, and it fails on a whole-die GDS, which is no window.

3.4 What was run and what was not
---------------------------------

The release run left out or estimated the items below, each as the
sign-off command or the project's checks report it.

- The register-file macros have no layout, so the GDS holds them as empty
  boxes and DRC and LVS take them as black boxes with their LEF pins. Macro
  paths rest on their typical view with a 10% derate, and macro power and
  the IR drop on the 1.6 mW that the configuration states for each macro.
  These figures are estimates.
- The DRC deck ran on 51 windows in the release run, and on 201 of 255 with
  the draws of section 2.3. 54 windows, 50 of them over the macros, were
  never checked.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no devices.
- The kit has no antenna rules, so antennas were not checked.
- Power activity comes from the workload run without cell delays, so glitch
  power is left out.
- Mutants 24, 28, 93 and 106 survive on the revision 2 bench as on 1.0
  (``runs/verification.rst``). Saturation by more events in one axi_clk
  cycle than the ports can make is proved, not simulated.
- The layout script of the change times the functional mode at SS and FF.
  TT and the shift mode were timed by the sign-off command alone.
- The SDC read-back of the hand-off set runs at SS only. No scan capture
  mode is constrained.
- The post-route ECO stage of the 1.0 flow found nothing to repair. Its
  retry after a pin without an access point, and its slew, capacitance and
  fanout repair, have not been exercised on any layout.

3.5 Failed runs
---------------

Two whole runs did not pass and are kept as failed runs in
``runs/runs.csv``:

- release-1.0-other: ``make signoff`` of commit fa3cf2e on another machine
  of the same kind, killed by the time-out of patience 3 after 3 hours 26
  minutes with the audit at a third of this machine's rate
  (``runs/signoff.rst``, section 5).
- release-1.1-try1: the first release run of 1.1, commit f018feb, in which
  12 revision 2 checks found no patched sources or synthesized copy
  (``runs/signoff.rst``, section 6).

4. Release 1.0
==============

4.1 Release run
---------------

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

The length of such a run depends on the machine, since the constraint audit
is most of it. The audit took 100 minutes in shift and 106 in func in this
run, and 55 to 61 minutes in the release run of 1.1 on the same machine. On
another machine of the same kind it ran at a third of this rate, and a run
of commit fa3cf2e there was killed by the time-out of patience 3 after 3
hours 26 minutes (section 2.5). Patience has been 6 since.

4.2 Hand-off set
----------------

The files of the 1.0 set (then ``build/handoff/``, now
``build/handoff_1.0/``) and their checksums are listed below, as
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

4.3 What was run and what was not
---------------------------------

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
