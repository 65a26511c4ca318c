run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-01,synthesis (4 stages; estimate before layout),-74.6,,,,,14452
place-01,detailed placement (ideal clocks),73.6,0.0,-2.8,,,
route-01,routed (sign-off slack),57.5,0.0,8.0,0,0,16317
route-02,routed (sign-off slack),37.6,0.0,7.3,0,0,17576
route-03,routed (full sign-off),53.1,0.0,8.2,0,103,17581
route-04,routed (flow timing),-543.9,-735.9,-34.9,0,0,17976
route-05,global route (stopped by the slack gate),-468.6,-722.8,2.7,0,,
route-06,full sign-off (fails IR drop only),68.2,0.0,7.9,0,0,17923
route-07,IR trials (sign-off power and ir only),,,,0,0,
route-08,full sign-off (fails IR drop only),42.9,0.0,7.0,0,0,17783
route-09,routed (memory grid; sign-off slack and IR only),71.9,0.0,5.6,0,0,
route-10,full sign-off (scan changes; grid not committed),91.5,0.0,9.3,0,42,17379
route-11,full sign-off (release layout; SIGNOFF PASS),90.1,0.0,9.8,0,0,17396
release-1.0,full sign-off and release bars (route 11's layout rebuilt),90.1,0.0,9.8,0,0,17396
eco-01,functional ECO on the 1.0 layout; full sign-off (OPEN: record moved),46.7,0.0,9.7,0,0,17452
release-1.1,full sign-off and release bars (ECO 01's layout rebuilt; SIGNOFF PASS),46.7,0.0,9.7,0,0,17452
eco-02,scan_en tree and clock-switch pins on the 1.1 layout; make record SIGNOFF PASS,48.2,0.0,9.8,0,0,17432
release-1.2,full sign-off of four modes and release bars (ECO 02's layout rebuilt; SIGNOFF PASS),48.2,0.0,9.8,0,0,17432
views-02,corner order of the timing models on the 1.2 layout rebuilt clean (SIGNOFF PASS),48.2,0.0,9.8,0,0,17432
speed-01,placement at 869.5 ps (ideal clocks; setup by path class at SS),33.4,0.0,,,,
speed-01,routed and ECO stage at 869.5 ps (flow timing),18.8,0.0,10.3,0,0,
record-2.0,full sign-off in four modes at 1.15 GHz (make record; SIGNOFF PASS),26.7,0.0,10.5,0,0,17464
release-2.0,clean make signoff of four modes at 1.15 GHz and release bars (SIGNOFF PASS),26.7,0.0,10.5,0,0,17464
eco-03,spare gates OAI22/AOI22 and inverter beside the read decisions (flow timing at SS),-57.8,-2234.2,10.0,0,0,
eco-03,spare NAND2/NOR2 with the early term first and inverter (flow timing at SS),-40.4,-786.6,10.0,0,0,
eco-03,as before with the spare BUFx2 driving the wire back (flow timing at SS),-57.1,-1848.0,10.0,0,0,
eco-03,placed OA21x2 and AO21x2 with an inverter (flow timing at SS; design rules around the ECO),17.6,0.0,10.0,0,0,
record-2.1,sign-off of ECO 03's layout in four modes (make signoff then make record; SIGNOFF PASS),26.7,0.0,10.5,0,0,
release-2.1,clean make signoff of ECO 03's layout in four modes and release bars (SIGNOFF PASS),26.7,0.0,10.5,0,0,
power-01-a,"layout A: 8-bit gates, trace registers on multiplexers, leakage recovery (flow timing at SS; withdrawn)",10.5,0.0,10.6,0,0,
power-01-b,"release 2.2 layout: 7-bit gates, power enables, leakage recovery (flow timing at SS)",12.6,0.0,8.3,0,0,
record-2.2,sign-off of release 2.2's layout in four modes (make record; SIGNOFF PASS),18.4,0.0,8.7,0,0,12334
release-2.2,clean make signoff of release 2.2's layout in four modes (SIGNOFF PASS; release bars on the record build),18.4,0.0,8.7,0,0,12334
flow-2.3-a,"release 2.3 flow: stopped at the finish stage, no SLVT filler (DPL-0050)",,,,,,
record-2.3,sign-off of release 2.3's layout in four modes (make record; SIGNOFF PASS),14.9,0.0,8.5,0,0,12474
release-2.3,"clean make signoff of release 2.3's layout in four modes (SIGNOFF PASS), again with the new bench cases, and the release bars",14.9,0.0,8.5,0,0,12474
record-2.4,sign-off of release 2.4's layout in four modes (make record; SIGNOFF PASS),20.5,0.0,8.4,0,0,12529
release-2.4,"clean make signoff of release 2.4's layout in four modes (SIGNOFF PASS), and the release bars",20.5,0.0,8.4,0,0,12529
signoff-2.5,"make signoff of release 2.5's layout from an empty build in the project's home (SIGNOFF PASS, record of 2.4 judged)",17.4,0.0,10.5,0,0,12488
release-2.5,"clean make signoff of release 2.5's layout in four modes (SIGNOFF PASS), make record, and the release bars",17.4,0.0,10.5,0,0,12488
