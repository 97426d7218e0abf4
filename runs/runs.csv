run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,2026-12-20,c132778,synthesis,-249,,,,,12849,59927,first full RTL; medium effort at the 847 ps clock; estimated tree latency charged to port budgets
synth-2,2026-12-20,c132778,synthesis,-110,,,,,12878,59940,clock latency 0 so port budgets count from the registers as in sign-off
synth-3,2026-12-20,c132778,synthesis,-87,,,,,12625,56898,as synth-2 at high effort
synth-4,2026-12-20,c6129b6,synthesis,42,,,,,13010,59433,free period with a floor of 805 ps and trade-off 3 at high effort; adopted
