run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,2026-12-20,c132778,synthesis,-249,,,,,12849,59927,first full RTL; medium effort at the 847 ps clock; estimated tree latency charged to port budgets
synth-2,2026-12-20,c132778,synthesis,-110,,,,,12878,59940,clock latency 0 so port budgets count from the registers as in sign-off
synth-3,2026-12-20,c132778,synthesis,-87,,,,,12625,56898,as synth-2 at high effort
synth-4,2026-12-20,c6129b6,synthesis,42,,,,,13010,59433,free period with a floor of 805 ps and trade-off 3 at high effort; adopted
place-1,2026-12-20,c132778,placement,-332,-324000,,,,,,first netlist; macro tiers spread evenly; one repair round
place-2,2026-12-20,c6129b6,placement,-48.3,-1400,,,,,,synth-4 netlist; tiers packed above a 10 um south band; one repair round at high effort
place-3,2026-12-20,e470f54,placement,-41.1,-751.5,,,,23146,70226,synth-4 netlist; three repair rounds; adopted (62.03% at the floorplan; die area)
synth-5,2026-12-20,2e1b206,synthesis,6.9,,,,,13316,61239,update reader reads ahead; carry-free target compare; parallel flush compares; registered execute distances
place-4,2026-12-20,2e1b206,placement,4.2,0,,,,23146,,synth-5 netlist; no failing endpoint at SS (ideal clocks)
tree-1,2026-12-20,7e57e6b,clock tree,-117.9,-114579,-145.0,,,23146,,synth-4 netlist; macro clock pins on the nearest clock net; 324 ps between macro and register latency
route-1,2026-12-20,7e57e6b,routed,-38.9,-534,9.2,0,0,23146,78458,synth-4 netlist; a leaf buffer per macro; -42.2 behind the tree and -52.1 at global route; sign-off func SS -29.1
route-2,2026-12-20,7e57e6b,routed,14.7,0,6.5,0,0,23515,79251,synth-5 netlist in a scratch folder; +11.7 behind the tree and +1.9 at global route; sign-off slack +13.5 setup and +6.4 hold
synth-6,2026-12-20,a28cc88,synthesis,,,,,,13316,61239,macro view with leakage zeroed; same netlist size as synth-5
route-3,2026-12-20,a28cc88,routed,18.0,0,3.7,0,0,23515,,synth-6 netlist in build/layout; outline 140.022 x 167.940 um; sign-off found exec1_qidx[0] unbuffered
route-4,2026-12-20,9141597,routed,17.7,0,8.1,0,0,23515,78544,port nets held untouched after their buffers; sign-off setup +19.5 func SS and hold +7.0 FF; adopted
eco-1,2026-12-20,78e0819,post-route ECO,-37.8,-520.5,9.2,0,0,23146,,synth-4 netlist rebuilt as route-1; 7 cells resized and 23 nets rerouted; sign-off func SS -29.1 to -27.2
eco-2,2026-12-20,78e0819,post-route ECO,17.7,0,8.1,0,0,23515,78544,frozen netlist; nothing to repair; 16_finish equals route-4's finished DEF
signoff-full-1,2026-12-20,7543c65,sign-off,19.5,0,7.0,0,0,23515,78544,make signoff from a clean clone; 2 h 1 min; sdc constrained exceptions clocks pass; record failed (4 new audit figures not recorded)
release-1.0,2026-12-21,25e1b7d,sign-off,19.5,0,7.0,0,0,23515,78544,make signoff SIGNOFF_ARGS=--record from a clean clone; SIGNOFF PASS with 28 checks; 2 h 5 min; audit 100 min shift and 106 min func
release-1.0-other,2026-12-21,fa3cf2e,sign-off,19.5,0,7.0,0,0,23515,78544,make signoff on another machine of the same kind with patience 3; SIGNOFF FAIL after 3 h 26 min; audit killed at its 180 min time-out (second pass 1779 of 3345 ports func and 1853 shift); sdc constrained exceptions clocks failed as time-outs and record unmeasured; own checks and hand-off not run
eco-rev2-1,2026-12-21,1a2d2fa,functional ECO,-94.6,,8.1,0,0,23515,78694,first layout script (uncommitted): clamp from bit 31 of the next count; 150 gates; counter inputs -94.6 ps at SS against +76.3 before; failed
eco-rev2-2,2026-12-21,1a2d2fa,functional ECO,11.4,0,8.1,0,0,23515,78736,clamp from bit 2 or 4 of the next count and an all-ones tree of the upper bits; 192 gates; counter inputs +37.8 ps; reset register net slowed a core_clk path from +17.7 to +11.4
eco-rev2-3,2026-12-21,1a2d2fa,functional ECO,17.7,0,8.1,0,0,23515,78737,new reset loads behind a buffer beside the register; 193 gates; counter inputs +38.3 ps; sign-off could not read its netlist (a cell and a net of one name); failed
eco-rev2-4,2026-12-21,f73db24,functional ECO,17.7,0,8.1,0,0,23515,78737,new cells named eco_cell_*; 193 added; 0 moved; 434 nets rerouted; 0 router violations; sign-off frozen equiv rtl slack pass; setup +19.1 func SS and hold +7.0 FF at sign-off
release-1.1-try1,2026-12-21,f018feb,sign-off,19.1,0,7.0,0,0,23515,78737,make signoff SIGNOFF_ARGS=--record from a clean clone; 1 h 23 min; 1.0 configuration SIGNOFF PASS (29 passed and record within 2%) with the audit done in 72 min; revision 2 SIGNOFF FAIL: 12 checks found no patched sources or synthesized copy since make signoff did not build them; own checks passed; the 1.1 hand-off set stopped at its IR table; failed
release-1.1,2026-12-21,c36cb1c,sign-off,19.1,0,7.0,0,0,23515,78737,make signoff SIGNOFF_ARGS=--record from a clean clone; both configurations SIGNOFF PASS with 29 checks (1.0 held to its record; revision 2 recorded); 1 h 25 min; audit 55 to 61 min a mode; own checks and both hand-off sets passed
drc-draws,2026-12-21,c36cb1c,DRC draws,,,,,0,23515,78737,seeds 1 to 10 of the sign-off DRC on the 1.1 layout; each pass with 0 markers beyond the stock rules; 196 distinct windows (201 with the release run's draw) of 255
route-1250-mixed,2026-12-21,3b1083f,routed,0.0,0,8.6,0,0,23515,,uncommitted grade constraints and 760 ps floor; a second make target rebuilt synthesis and the first stages from changed RTL in the same build folder while this run routed; figures mix two netlists; discarded; failed
route-1250-base,2026-12-21,b18f345,routed,0.1,0,8.6,0,0,23515,,revision 2 RTL as it was at 800 ps; synthesis 60703 cells at its 760 ps floor; placed -10.3 (TNS -127.7; 16 port and 17 arbiter endpoints); global route -118.4 before and -6.9 after its repair; ECO stage at 5 ps margin repaired nothing
route-1250-fix1,2026-12-21,819bd8b,routed,5.1,0,5.7,0,0,23515,,execute distances selected by commit_valid; synthesis 61484 cells; placed +4.1 (TNS 0); global route -42.7 (its repair taken back for hold at the register files); routed -9.9 before and +5.1 after the ECO stage (28 cells resized)
route-1250-fix1b,2026-12-21,3cc76b8,routed,8.0,0,5.7,0,0,23515,79093,ECO stage setup margin 15 ps: 137 cells resized and 459 nets rerouted with 0 router violations; sign-off slack check at 800 ps func SS +7.9 and FF hold +4.6 and at 847 ps func SS +29.0; pins not those of 1.1 (check-dropin failed on 2211 of 3350 pins)
route-1250-pins,2026-12-21,3cc76b8,routed,18.0,0,3.9,0,0,23515,,pins placed from the plan of release 1.1 (uncommitted flow/pins.tcl); placed +3.1; global route -17.3 before and +7.8 after its repair; ECO stage nothing to repair at setup 15 and hold 3 ps margins
route-1250-hold6,2026-12-21,200c892,routed,18.0,0,5.6,0,0,23515,,as route-1250-pins with the ECO stage's hold margin 6 ps: 7 buffers added and 5 cells resized and 24 nets rerouted with 0 router violations; finish +17.9 and hold +5.6; sign-off slack check func SS +17.1 and FF hold +6.5 at 800 ps and func SS +38.3 at 847 ps
release-2.0-try1,2026-12-21,9ce3fc4,sign-off,17.1,0,6.5,0,0,23515,79733,make signoff SIGNOFF_ARGS=--record from a clean clone; stopped by hand after 62 min when electrical failed in both configurations (slew 362 ps against 320 at SS on 9 inputs of a scan_en branch that the flow's case analysis hid); every other finished check passed; failed
route-1250-slew,2026-12-21,05a0f00,routed,18.0,0,5.6,0,0,23515,,ECO stage with scan_en's case analysis lifted for repair_design: 9 slew violations of the scan_en tree found and repaired (7 cells added and 6 changed and 26 nets rerouted with 0 router violations); setup +17.9 and hold +5.6 at finish
release-2.0,2026-12-21,9b239d3,sign-off,17.1,0,6.5,0,0,23515,79715,make signoff SIGNOFF_ARGS=--record from a clean clone; both configurations SIGNOFF PASS with 28 checks and recorded; 1.25 GHz func SS +17.1 and 1.18 GHz +38.3; hold +6.5 FF; IR 2.143% and 2.023% at peak; 78.85 and 74.38 mW; 3 h 4 min; audit 2 h 26 to 2 h 43 min; own checks and hand-off of both grades passed
drc-draws-2.0,2026-12-21,9b239d3,DRC draws,,,,,0,23515,79715,seeds 1 and 2 of the sign-off DRC on the 2.0 layout (seeds 3 to 5 stopped for the audit's sake); each pass with 0 markers beyond the stock rules; 83 distinct windows; 112 of 255 with the release run's draw
power-flow-2.0,2026-12-21,07879be,power report,,,,,,23515,79715,the flow's own power report on the release-2.0 database: 79.58 mW at global route and 79.44 mW routed against the sign-off's 78.85 mW; the difference is switching power on the flow's extracted wires
power-1,2026-12-21,3cebbd4,routed,13.7,0,6.3,0,0,23515,77678,hold repair with the RVT delay cells and the tree builder given BUFx4f/BUFx6f/BUFx12f (the three drives of 71ecb6c); power 74.80 mW (sign-off power check); hold cells 4396 at 1.46 mW; clock buffers 10.10 mW
power-gates,2026-12-21,3cebbd4,routed,5.4,0,6.8,0,0,23515,76839,power-1 with synthesis gates of up to 24 registers (459 gates); power 73.37 mW (sign-off power check); synthesis 767 ps against its 760 ps floor; setup after the ECO stage +5.4 ps under the grade's +10 ps; left out
tree-leaf-probes,2026-12-21,71ecb6c,clock tree,,,,,,23515,,port-clock check with estimated wires on tree-builder databases: leaves behind the gates as BUFx12f/BUFx6f/BUFx4f/BUFx2 on the 2.0 tree and the three-drive tree; port spread at SS 25.6/27.8 (2.0 tree) and 24.1/28.0/27.2/31.2 ps (three drives); BUFx2 fails the 30 ps limit; one macro leaf per parent net 16.5 ps
power-recover-gr,2026-12-21,71ecb6c,global route,7.2,0,9.7,0,,23515,,power-2 with the repair's power recovery (15 ps setup margin) after global-route repair: no cell changed; left out
power-2,2026-12-21,71ecb6c,routed,17.1,0,9.3,0,0,23515,77743,power-1 with BUFx4f leaves behind the 972 small clock gates and one macro leaf per parent net; power 73.17 mW (sign-off power check); clock buffers 8.66 mW; port spread 16.5 ps at SS on the tree stage
power-recover-eco,2026-12-21,71ecb6c,routed,17.1,0,9.3,0,0,23515,77743,power-2 with the repair's power recovery (15 ps setup margin) in the ECO stage: no cell changed; left out
power-2-check,2026-12-21,71ecb6c,sign-off,,,,0,0,23515,77743,signoff --only slack crossings electrical clocks on power-2: crossings passed; electrical failed with 325.4 ps against 320 ps at SS on a scan_en SE pin that the flow put at 312.6 ps; stopped during the clocks check's port audit
power-3,2026-12-21,70cc5b2,sign-off,18.1,0,5.4,0,0,23515,77745,power-2 with 5% of the slew limit kept in the ECO stage's repair (2 cells added): signoff --only slack electrical power passed; func SS +18.1 ps and FF hold +5.4 ps; power 73.17 mW from the power table; flow power report 74.01 mW at global route and 73.76 mW routed; stopped during the clocks check's port audit
release-2.1,2026-12-21,b38742c,sign-off,18.1,0,5.4,0,0,23515,77745,make signoff SIGNOFF_ARGS=--record from a clean clone alone on the machine; both configurations SIGNOFF PASS with 28 checks and recorded; power goal met with 73.17 mW at 1.25 GHz (69.02 mW at 1.18 GHz); 1.25 GHz func SS +18.1 and 1.18 GHz +39.3; hold +5.4 FF; IR 1.937% and 1.828% at peak; 2 h 23 min; audit 1 h 47 to 1 h 55 min; own checks and hand-off of both grades passed
drc-draws-2.1,2026-12-21,b38742c,DRC draws,,,,,0,23515,77745,seeds 1 to 17 of the sign-off DRC on the 2.1 layout after the release run with nothing beside them; each pass with 0 markers beyond the stock rules; with the release run's draw 211 of 255 windows and 168 of the 169 outside the macros; window 14 11 never drawn; stopped after seed 17
synth-8lane-1,2026-12-21,cbd5c41,synthesis,81.6,,,,,10000,38791,8-lane derivative (LANES=8) at the base grade; free period with a floor of 804 ps and trade-off 3 at high effort; 38773 standard cells and 5871.9 um2 (6511.6 with scan flops); 17.5% under the planned 47000 cells
8lane-1,2026-12-21,a70c3a3,global route,-42.8,-42.8,6.6,0,,17859,,first derivative floorplan (uncommitted): six macro columns three tiers high with the copies of each bank spread over all tiers; placed +17.3 ps; one endpoint at global route from u_ftq.read_ptr[0] into the ren_in of u_b1_u_meta0 through two hold cells
8lane-2,2026-12-21,1fba8da,routed,15.6,0,6.5,0,0,17859,50672,each bank's copies kept in adjacent tiers; placed +17.6 ps; global route +2.3 ps with no overflow (9.3% of the die above 100% at its tightest gcell); flow drop 1.66% VDD and 1.53% VSS at global route; routed with 0 router violations; 67.28% routed utilization; SLVT 10.8%
quick-8lane-1,2026-12-21,b4ea5d1,sign-off,17.6,0,2.6,0,,17859,50672,signoff --only slack electrical power ir placement macros grid routing on 8lane-2: all passed; power 52.05 mW at 1.18 GHz; IR 2.09% VDD and 1.77% VSS at peak
first-pass-8lane,2026-12-22,93fc30d,sign-off,17.6,0,2.6,0,0,17859,50672,full signoff of pistachio_dru_8lane on 8lane-2 in a clean worktree; 17 min 10 s at -j 8; SIGNOFF FAIL with 28 checks passed and record failed (no row in runs/signoff.csv); IR 2.61% at 1.25x peak; port skew 16.5 ps
m9-balance-8lane,2026-12-22,24b832b,routed,,,,0,,17859,,M9 straps of VDD and VSS both 1.6 um (uncommitted): flow drop at the finished stage 2.05% VDD and 1.94% VSS against 2.11% and 1.90% with VSS favoured; left to closure
signoff-8lane-1,2026-12-22,8b3389b,sign-off,17.6,0,2.6,0,0,17859,50672,make LANES=8 signoff from a clean clone beside the lock: the finished DEF equal to 8lane-2; sign-off 22 min at -j 14 with SIGNOFF OPEN (28 checks passed and record open in signoff/pending); every own check passed; 28 min 34 s in all
slack-8lane-2,2026-12-22,88fa2cf,sign-off,17.6,0,2.6,,,17859,50672,signoff --only slack on 8lane-2: hold +2.6 ps at FF into u_ftq.u_b1_x_target wdata_in[17]; the ten worst hold endpoints at FF taken from sign-off's libraries and SPEF
extraction-8lane-2,2026-12-22,88fa2cf,routed,,,,,,17859,50672,the same path timed with sign-off's SPEF (+2.6 ps) and with the flow's (+7.2 ps): the layout tool's extraction read 83.97 pF against sign-off's 77.20 pF and 1.8% less resistance; OpenROAD's extraction from the DEF equals sign-off's SPEF
8lane-3,2026-12-22,67024c6,routed,18.9,0,7.6,0,0,17859,50673,ECO stage on the SPEF of flow/extract.tcl (2 hold cells added and 13 cells resized) and equal M9 straps; the flow's timing on that SPEF; finished DEF SHA-256 4ab0cae7; layout otherwise equal to 8lane-2
timing-8lane-3,2026-12-22,67024c6,sign-off,16.3,0,9.8,,,17859,50673,signoff --only slack electrical clocks on 8lane-3: all passed; hold +9.8 ps FF and +18.9 ps SS; setup +16.3 ps func SS on exec2_qidx to u_exec_in.port_distance[23]; port skew 16.5 ps; clock slew 30.35 ps
ir-8lane-3,2026-12-22,67024c6,sign-off,,,,,,17859,50673,signoff --only ir on 8lane-3: 2.00% VDD and 1.82% VSS at peak (2.09% and 1.77% with VSS favoured on M9); 2.50% at 1.25x peak
ir-estimate-8lane-3,2026-12-22,7d095a8,routed,,,,,,17859,50673,flow drop with every cell joined to the grid first: global route 2.06% VDD 1.95% VSS (1.56% and 1.63% with the 18 macro clock leaves left out); finished stage 2.04% and 1.93%
ir-estimate-16lane,2026-12-22,7d095a8,routed,,,,,,23515,77763,the same on release 2.1's database at 1.25 GHz: global route 1.96% VDD 2.15% VSS (1.78% and 1.80% in release 2.1's records); finished stage 1.94% and 2.14%; sign-off 1.83% and 1.94%
write-leaf-8lane,2026-12-22,67024c6,routed,15.7,0,7.5,0,0,17859,50194,each macro's write clock on a leaf one level up (12 of 18; uncommitted): hold cells 3692 to 3310 (write data 1313 to 986); setup in the flow's timing 18.9 to 15.7 ps on the same port path; not kept
handoff-8lane-1,2026-12-22,975cd7f,hand-off,16.5,,19.4,,,17859,50691,make LANES=8 handoff on 8lane-3 at 4 threads in 4 min 31 s: every read-back passed and every damaged copy rejected; drop at 1.25x peak 2.502% VDD 2.281% VSS; crossings +36.8 ps axi_clk to core_clk at SS and +37.5 ps hold at FF; models within 2.7 ps of flat timing
drc-draws-8lane,2026-12-22,67024c6,DRC draws,,,,,0,17859,50673,seeds 1 to 13 of the sign-off DRC on the layout of 8lane-3 (scripts/drc_draws.py with the grid taken from the die): 154 of 195 windows drawn and all 99 outside the macros; 0 markers beyond the stock rules in every draw
ci-3.0,2026-12-22,b788a0e,CI,,,,,,,,.ci/run on a shallow clone with an empty HOME alone on the machine: exit 0 in 1144 s (16 lanes 1144 s and 8 lanes 778 s); load 4.7 mean and 8.9 max; finished DEFs 26ffbf97 (16 lanes) and 4ab0cae7 (8 lanes)
release-3.0-try1,2026-12-22,b788a0e,sign-off,16.3,0,9.8,0,0,17859,50673,first release run from a clean clone: make LANES=8 signoff SIGNOFF_ARGS=--record SIGNOFF PASS with 28 checks and 19 figures in 1799 s; the 16-lane make signoff was cut off in its constraint audit by a machine shutdown and its build and logs were lost; started again as release-3.0
release-3.0,2026-12-22,b788a0e,sign-off,16.3,0,9.8,0,0,17859,50673,make LANES=8 signoff SIGNOFF_ARGS=--record then make signoff SIGNOFF_ARGS=--record from a clean clone alone on the machine: all three configurations SIGNOFF PASS with 28 checks and recorded; 8 lanes in 1808 s (setup +16.3 func SS; hold +9.8 FF; IR 2.00% VDD 1.82% VSS; 2.50% at 1.25x; 52.05 mW); 16 lanes in 6836 s with every recorded figure equal to release-2.1 (+18.1/+39.3; hold +5.4); 2 h 24 min in all; own checks and both hand-off sets passed; DEFs 26ffbf97 and 4ab0cae7; synthesized netlist 29ff7def; the release draw added two DRC windows under the derivative's macros (156 of 195 drawn)
spares-3.1,2026-12-22,94e097f,route,14.0,0,6.4,0,0,23515,79168,first layouts with the spare stage (75 groups at 16 lanes and 53 in the derivative) and the 16-lane build on the open extractor's SPEF: 16 lanes +14.0 ps setup and +6.4 ps hold in the flow on that SPEF (placement repair stalled at clockgate$_357/ENA and ended at -55.3 ps); derivative +26.6 ps and +7.3 ps; 0 router violations
tree-margin-3.1,2026-12-22,94e097f,route,15.4,0,8.7,0,0,23515,,experiment not committed: setup margin of the tree repair 15 ps instead of 5 on the spares-3.1 16-lane flow; tree stage +5.5 ps; routed +15.4 ps setup and +8.7 ps hold on the open SPEF; 29 um2 more cell area after the tree stage; the stalled placement repair left in place
repair-hook-3.1,2026-12-22,3cc2958,route,17.3,0,7.0,0,0,23515,79168,placement repair hook with close_reachable: 16-lane placement repair +3.8 ps (second round closed to -3.5 ps); tree stage +7.4 ps; routed +17.3 ps setup and +7.0 ps hold in the flow on the open SPEF; derivative's placement repair output byte-equal so its layout unchanged
slack-3.1,2026-12-22,3cc2958,sign-off,16.4,0,7.0,0,0,23515,79168,signoff --only slack electrical on both layouts: 16 lanes at 1.25 GHz setup +16.4 ps and hold +7.0 ps; derivative setup +27.7 ps and hold +7.3 ps; both checks passed in both
power-3.1,2026-12-22,3cc2958,power,,,,,,23515,79168,flow power report of the finished databases with SPEF and the workload: 16 lanes 73.41 mW at 1.25 GHz (goal 73.9); derivative 52.37 mW; spares by instance 0.028 mW and 0.017 mW (spare clock gates' clock pins; leakage 0.1 uW)
checks-3.1,2026-12-22,015bdf7,checks,,,,,,23515,79168,check-spares and check-spares-damaged with check-floorplan and check-routed on both builds: all passed; spread 19.4 um (16 lanes) and 18.9 um (derivative); utilization at the floorplan 62.76% and 62.61% with spares; each of the five damaged copies failed on its own item
signoff-8lane-3.1,2026-12-22,015bdf7,sign-off,27.7,0,7.3,0,0,17859,51166,whole signoff run of pistachio_dru_8lane on the spare-cell layout at 8 threads in 27 min beside other jobs: SIGNOFF PASS with 29 checks (record passed against release 3.0's rows); setup func SS +27.7 ps; hold +7.3 ps at FF and +18.6 ps at SS; IR 1.981% VDD and 1.819% VSS at peak; 2.476% at 1.25x; 52.14 mW; port registers 17.0 ps of their mean at SS; equiv and rtl passed with the spares
scan-links-3.1,2026-12-22,a47acba,route,17.3,0,7.0,0,0,23515,79168,make scan-links on main's routed databases: links within one clock leaf carry 0 of the 16-lane block's 1115 scan hold cells and 1 of the derivative's 897; links across leaves carry 1055 and 821 (6329 and 4600 links); with each chain's members the links across leaves can fall to 2227 and 1669
scan-order-leaf-3.1,2026-12-22,db2ad64,route,16.8,0,7.1,0,0,23515,78335,set scan_order leaf in both builds (not kept): scan hold cells 1115 to 436 and 897 to 344; hold cells 4312 to 3726 and 3281 to 3085; 16 lanes setup +16.8 ps (-0.50) hold +7.1 ps 73.531 mW (+0.118); derivative setup +14.9 ps (-11.7) hold +9.6 ps 52.414 mW (+0.049) SLVT 11.6%; check-routed and scan-sim passed at both sizes
scan-order-off-3.1,2026-12-22,3a9a14b,route,17.3,0,7.0,0,0,23515,79168,both builds as committed with the scan order stage off: every stage DEF from 11_clock_tree to 16_finish equal to main's but for the header; 16 lanes +17.3/+7.0 ps 73.413 mW; derivative +26.6/+7.3 ps 52.365 mW
ci-3.1,2026-12-22,5004b3f,CI,,,,,,,,.ci/run on a shallow clone with an empty HOME alone on the machine: exit 0 in 1532 s (16 lanes 1532 s and 8 lanes 937 s side by side); load 4.1 mean and 7.8 max; nothing skipped; finished DEFs afa278c7 (16 lanes) and 0ac81f56 (8 lanes)
release-3.1,2026-12-22,5004b3f,sign-off,16.4,0,7.0,0,0,23515,79168,make LANES=8 signoff SIGNOFF_ARGS=--record then make signoff SIGNOFF_ARGS=--record from a clean clone alone on the machine: all three configurations SIGNOFF PASS with 28 checks and recorded; 8 lanes in 1984 s (setup +27.7 func SS; hold +7.3 FF; IR 1.98% VDD 1.82% VSS; 2.476% at 1.25x; 52.14 mW); 16 lanes in 6006 s (1.25 GHz setup +16.4 and 73.55 mW and 2.389% at 1.25x; 1.18 GHz setup +37.5 and 69.38 mW; hold +7.0 FF); 2 h 13 min in all; own checks and both hand-off sets passed; DEFs afa278c7 and 0ac81f56; synthesized netlist 29ff7def
crossings-3.1,2026-12-22,5004b3f,hand-off,40.9,,28.6,,,23515,79168,make check-crossings in the release clone on the 16-lane hand-off netlist and SPEF at 1.25 GHz: axi_clk to core_clk +40.9 ps setup at SS and +28.6 ps hold at FF; core_clk to axi_clk +50.1 ps setup and +91.5 ps hold; damaged copy rejected at -19.1 ps
bench-held-exec-3.2,2026-12-23,63c79c4,bench,,,,,,,,directed runs held_exec (seed 11) held_exec_transfer (12) and axi_reset_valids (13) at 16 and 8 lanes: on the RTL of release 3.1 all three fail at both lane counts (no second decode_flush for the execute redirect at the held decode redirect's position; s_axi_bvalid and s_axi_rvalid high just after the fall of axi_rst_n); with the fix of e33ce41 make bench and make LANES=8 bench 14 of 14 passed; the reference model needed no change
bench-compare-3.2,2026-12-23,71b1cfc,bench,,,,,,,,make bench-compare and bench-compare-damaged with both benches on the generated copy of release 2.1's RTL and run list: 22 of 22 transcripts equal; the damaged bench 0 of 22 and rejected
layout-3.2,2026-12-23,e33ce41,route,22.9,0,5.0,0,0,,,make handoff and make LANES=8 handoff on the fixed RTL (new synthesis and layout of both builds; 0 router violations): derivative +22.9 ps setup and +5.0 ps hold in the flow's own timing; finished DEFs cb6933ce (16 lanes) and e4d82e50 (8 lanes)
slack-3.2,2026-12-23,e33ce41,sign-off,16.6,0,6.6,0,0,,,signoff --only slack electrical on the layout-3.2 databases: 16 lanes at 1.25 GHz setup +16.6 ps (commit_qidx to an execute distance register) and hold +6.6 ps at FF and +13.1 ps at SS; derivative setup +19.3 ps (exec1_qidx to an execute distance register) and hold +6.2 ps at FF and +24.7 ps at SS; both checks passed in both
crossings-window-3.1,2026-12-23,5a3c5fb,hand-off,40.9,,28.6,,,,,the new window check (bc15c6d's scripts) on the release 3.1 16-lane views rebuilt from 5a3c5fb against the published 34 ps lead and 24 ps lag (71 ps at 1.18 GHz): fails at FF on the hold from axi_clk to core_clk (+28.6 ps under +34 ps) at both grades; the damaged lead of 74 ps and axi_clk 60 ps late rejected
crossings-3.2,2026-12-23,bc15c6d,hand-off,25.4,,49.9,,,,,make check-crossings on the layout-3.2 views of both builds: 16 lanes axi_clk to core_clk +25.4 ps setup SS at 1.25 GHz (+72.4 at 1.18 GHz) and +49.9 ps hold FF; core_clk to axi_clk +61.0 ps setup SS and +82.1 ps hold FF; derivative +50.2 and +44.6 ps and +76.3 and +94.3 ps; published windows lead 49 ps lag 25 ps (72 ps at 1.18 GHz) and lead 44 ps lag 50 ps all met; the lead widened by 40 ps rejected in both builds
pre-signoff-8lane-3.2,2026-12-23,bc15c6d,sign-off,,,,,,,,signoff --only structure crossings equiv rtl gatesim (sdc constrained exceptions stopped for the release run) on the layout-3.2 derivative: all five passed
bench-one-run-3.2,2026-12-23,b86a46d,bench,,,,,,,,the three directed cases as one run held_and_valids (seed 11) after the derivative's first release run (950b1f7; 1666 s) failed sign-off's design check on 14 bench runs (at most 12) with every other check passed: make bench and make LANES=8 bench 12 of 12 passed; on the RTL of release 3.1 the run fails at both lane counts
release-3.2,2026-12-23,966b354,sign-off,16.6,0,6.6,0,0,23515,79779,make LANES=8 signoff SIGNOFF_ARGS=--record and make signoff SIGNOFF_ARGS=--record side by side from a clean clone with nothing else running: all three configurations SIGNOFF PASS with 28 checks and recorded; 8 lanes in 2219 s (setup +19.3 func SS; hold +6.2 FF and +24.7 SS; IR 1.86% VDD 1.80% VSS; 2.319% at 1.25x; 52.12 mW; 51611 routed cells); 16 lanes in 6785 s (1.25 GHz setup +16.6 and 1.18 GHz +37.8; hold +6.6 FF and +13.1 SS; 73.55 and 69.38 mW; IR 1.84% VDD 1.99% VSS at 1.25 GHz; 2.484% and 2.344% at 1.25x; port registers 28.5 ps); crossings within the published windows in both builds; finished DEFs cb6933ce and e4d82e50 as in layout-3.2; every own check and both hand-off sets passed
ci-3.2,2026-12-23,6b279c3,CI,,,,,,,,.ci/run on a shallow clone with an empty HOME alone on the machine: exit 0 in 4221 s (16 lanes 4221 s and 8 lanes 1783 s side by side); the 16-lane build now also builds and reads back its hand-off set with the crossing window check (about 11 min for the set and 21 min for eight crossing sessions one after another); finished DEFs cb6933ce (16 lanes) and e4d82e50 (8 lanes) equal to release 3.2's
crossings-parallel,2026-12-23,e88da84,hand-off,25.4,,49.9,,,,,make check-crossings and make LANES=8 check-crossings on the ci-3.2 build with the sessions four at a time: 16 lanes 6 min 55 s and 8 lanes 3 min 5 s with DRC draws beside them; every Crossings line equal to ci-3.2's at both lane counts; both damaged copies rejected; with a timer that fails at once every grade and corner and both damaged copies are reported and the target fails
drc-draws-3.2,2026-12-23,6b279c3,DRC draws,,,,,0,23515,79779,scripts/drc_draws.py on the release 3.2 layouts (ci-3.2 build of 6b279c3 with finished DEFs cb6933ce and e4d82e50 and make gds) at 4 cores each side by side from 07:27 to 10:03: 16 lanes seeds 1 to 7 and 13 to 19 reached 207 of 255 windows and 168 of the 169 outside the macros (14 11 drawn; 9 13 never); derivative seeds 1 to 10 reached 150 of 195 and 93 of 99 (6 14 / 8 0 / 9 13 / 10 12 / 12 11 / 12 14 never); 0 markers beyond the stock rules in every draw; seeds 8 and 20 (16 lanes) and 11 (derivative) stopped and not counted
ci-3.2-b,2026-12-23,f182bb9,CI,,,,,,,,.ci/run on a shallow clone with an empty HOME alone on the machine: exit 0 in 3477 s (16 lanes 3477 s and 8 lanes 1672 s side by side) with the crossing sessions four at a time (4221 s one after another in ci-3.2); finished DEFs cb6933ce and e4d82e50 equal to release 3.2's; every damaged copy rejected
