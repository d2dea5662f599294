run,date,commit,lanes,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,congested_gcells,drc,core_area_um2,placed_cells,note
p32-1,2026-12-25,0ca47b3,32,route,31.7,0.0,,0,,0,29039.9,50657,first full-size placement at 32 lanes; WNS at placement on ideal clocks; the count set LANES to 40
p40-1,2026-12-25,49dd049-dirty,40,route,-22.7,-87.2,-21.0,0,,0,35990.4,67463,slow corner only; sign-off SS setup -10.5 ps and FF hold -19.8 ps (789 ends); 9 inputs without a buffer
p40-2,2026-12-25,49dd049-dirty,40,final,1.6,0.0,0.0,0,,0,35990.4,72243,slow and fast corners in every repair; routed repair on extraction; sign-off setup met and FF hold -0.3 ps at one end; layout checks pass
p40-3,2026-12-25,49dd049-dirty,40,final,-4.0,-15.4,0.6,0,,0,35990.4,78865,input buffers BUFx4 held fixed; psum_valid gating path 4 ps short; bank clocks 206 to 346 ps cost 11251 hold buffers at the tree
p40-4,2026-12-25,49dd049-dirty,40,final,11.2,0.0,0.8,0,,0,35990.4,72859,bank clocks levelled 40 ps ahead of the registers; input buffers BUFx12f; 6374 hold buffers at the tree
p40-5,2026-12-25,49dd049-dirty,40,final,7.9,0.0,5.9,0,,0,35990.4,74273,hold repaired to 3 ps at both corners; sign-off SS setup 13.0 ps and FF hold 4.9 ps; every timing and layout check with drc and lvs passes
p40-6,2026-12-25,6c75197-dirty,40,final,0.7,0.0,4.1,0,6940,0,35990.4,74515,grid with M5 at 3.6 um and M7 at 10.8 um and an M8/M9 mesh at 5.4 and 10.8 um; sign-off static drop 1.38 % VDD and 1.37 % VSS (7.28 and 6.80 % in p40-5); power ir grid routing and drc pass
so-1,2026-12-25,e648aa7,40,signoff,13.0,0.0,4.9,0,,0,35990.4,74273,whole sign-off of the p40-5 layout; failed ir (7.28% VDD) structure (allowances missing) and record
so-2,2026-12-25,92de6d5,40,signoff,5.8,0.0,3.7,0,,0,35990.4,74515,whole sign-off of the p40-6 layout; 27 checks pass; port skew 39.7 ps at SS and 35.1 ps at TT against 33.3 open; ir 1.38%
p40-7,2026-12-25,fef3717-dirty,40,final,-1.2,-1.2,4.9,0,7500,0,35990.4,74003,port registers moved to nearby clock nets on the extracted layout; spread 21.9/16.5/13.2 ps at SS/TT/FF (44.6/38.3/34.3 in p40-6); hold margin 6 put a hold buffer on the worst setup path
p40-8,2026-12-25,fef3717-dirty,40,final,9.4,0.0,3.2,0,7789,0,35990.4,74190,hold repairs keep 5 ps of setup; two sum bits left at 3.2 and 3.8 ps of hold at FF (RSZ-0064)
p40-9,2026-12-25,fef3717-dirty,40,final,9.4,0.0,3.8,0,7789,0,35990.4,74191,launch-side hold buffers after the routed repair; the port pass after it undid one
p40-10,2026-12-25,91a8d6d,40,final,9.4,0.0,5.4,0,7789,0,35990.4,74192,port pass before the launch-side hold pass; sign-off --only slack and clocks: SS setup 14.2 ps and FF hold 5.5 ps and port skew 18.8 ps
p40-11,2026-12-25,cdc6bab-dirty,40,final,6.4,0.0,-5.0,0,8237,0,35990.4,73011,scan chains reordered by clock arrival in windows of 16 after the tree; 3668 scan hold buffers (5828); port pass after the repair broke hold in lane 28 ingress; not adopted
p40-12,2026-12-25,cdc6bab-dirty,40,final,6.2,0.0,6.7,0,7192,0,35990.4,71343,reorder keeping run ends and port window 20 ps; 7052 hold buffers (9934); sign-off slack: SS setup 11.5 ps and hold 2.4 ps at SS and 3.4 ps at FF on input ports; not adopted
so-3,2026-12-25,71e501b,40,signoff,14.2,0.0,4.2,0,,0,35990.4,74192,release run of p40-10 from an empty build; record written by --only (slack power placement routing size bench); failed electrical (scan_in[1] meets a flop with no buffer); stopped after 28 minutes
p40-13,2026-12-25,e1f0baa,40,final,9.4,0.0,5.4,0,7789,0,35990.4,74193,p40-10 with a buffer beside each input that the repairs left bare (scan_in[1]); SS hold in the corner session 15.9 ps
so-4,2026-12-25,e1f0baa,40,signoff,14.2,0.0,5.5,0,7789,0,35990.4,74193,release run of p40-13 from an empty build; SIGNOFF PASS with --release (31 passed); port skew 18.8 ps; drop 1.57%/1.39%; 108.1 mW; own checks pass but views-check (listed)
so-5,2026-12-26,d378b39,40,signoff,14.2,0.0,5.5,0,7789,0,35990.4,74193,release run of 1.0.1 on p40-13 from an empty build; SIGNOFF PASS with --release (30 passed; lock not applicable in its clone and passed on its own); figures equal so-4; views-check passes at SS/TT/FF with the boundary terms
p40-14,2026-12-26,73bd557-dirty,40,final,6.1,0.0,8.1,0,,0,35990.4,71927,scan chains reordered leaf by leaf after the tree; a buffer at every input pin and at the clk pin; inputs 4 ps early for hold; 6064 hold buffers (9934); sign-off slack: SS setup 12.3 ps and FF hold 7.5 ps
p40-15,2026-12-26,34ea570,40,final,-44.9,-44.9,6.4,0,,0,35990.4,73008,p40-14 with 720 spare cells; a sum bit 45 ps short behind two hold buffers from the global-route repair; failed
p40-16,2026-12-26,34ea570,40,final,15.4,0.0,6.5,0,,0,35990.4,71117,p40-15 with the RVT delay cells HB1xp67 to HB4xp67 for hold repair; 4745 hold cells; sign-off slack routing and drc pass (setup 8.0 ps and hold 4.8 ps); adopted
p40-17,2026-12-26,34ea570-dirty,40,final,5.5,0.0,-8.3,0,,0,35990.4,73783,slew cap of 250 ps and the setup-path guard; 6341 hold cells; lane 10 scan links -8.3 ps after the last port pass; failed
p40-18,2026-12-26,34ea570-dirty,40,final,15.4,0.0,3.6,0,,0,35990.4,71802,hold repaired once more after the launch-side pass; 685 cells of the router's padding with no miss; 5430 hold cells; sign-off slack: setup 8.8 ps and hold 4.8 ps
p40-19,2026-12-26,34ea570-dirty,40,final,7.8,0.0,6.0,0,,0,35990.4,68318,hold repair mends misses only; detailed route called again while violations fall; 1783 hold cells; sign-off setup 11.6 ps and hold 4.1 ps; electrical failed (321.7 ps slew behind a port buffer)
p40-20,2026-12-26,f5502ca-dirty,40,final,-82.8,-82.8,6.1,0,,0,35990.4,68943,slew margin of 10% at placement and after routing; the routed slew repair put a buffer on an input path 83 ps short; failed
p40-21,2026-12-26,f5502ca-dirty,40,route,,,,0,,207,35990.4,,slew repair ahead of the routed repair; 207 router violations over bank 5 after three calls; stopped
p40-22,2026-12-26,08707b9,40,final,6.9,0.0,6.1,0,,0,35990.4,69216,port buffers BUFx4 ahead of wires over 60 um and a 10% slew margin at placement; 2856 hold cells; sign-off setup 11.2 ps and hold 3.4 ps; electrical failed (331.8 ps on a flop's 60 um net)
p40-23,2026-12-26,ff8150b,40,final,9.9,0.0,6.2,0,8767,0,35990.4,67980,every slew held to 300 ps in the flow; 1496 hold cells (1380 delay cells); sign-off slack and electrical pass (setup 14.1 ps and hold 5.0 ps); layout of release 1.1
p40-24,2026-12-26,5dcc49d-dirty,40,final,9.1,0.0,6.1,0,8819,0,35990.4,68692,clock-tree leaves of at most 35 um; threshold swap by slack (all went back); the port pass put two reset registers on an upper tree net: SS setup 3.3 ps in the flow's SS session; clock pins 48.7 ps at TT
p40-25,2026-12-26,5dcc49d-dirty,40,route,,,,,,,35990.4,,power recovery after the tree-stage repair changed no cell for power; stopped
p40-26,2026-12-26,5dcc49d-dirty,40,route,,,,,,,35990.4,,double spacing on 923 long input wires; the global router dropped it on 870 for congestion; stopped
p40-27,2026-12-26,5dcc49d-dirty,40,final,9.2,0.0,6.0,0,8839,0,35990.4,68689,port pass on leaf nets only; swap rules beside the path; 15471 cells to RVT; a swapped port buffer left 322.9 ps at a flop pin
p40-28,2026-12-26,5dcc49d-dirty,40,route,,,,0,7819,147,35990.4,,setup repairs aim at 12 ps on global routes and extracted wires; detailed routing stuck at 147 violations; failed
p40-29,2026-12-26,5dcc49d-dirty,40,final,20.2,0.0,6.0,0,8228,0,35990.4,68665,setup repairs aim at 16 ps; port-register spread 31.2 ps at SS; sign-off setup 11.9 ps (input path) and FF hold 4.9 ps
p40-30,2026-12-26,5dcc49d-dirty,40,final,13.0,0.0,6.0,0,8888,0,35990.4,68688,12 ps on extracted wires only; swaps kept under 150/200 ps of slew; sign-off slack and electrical pass with setup 7.9 ps (swapped cells on an input path) and FF hold 5.1 ps
p40-31,2026-12-26,5dcc49d-dirty,40,final,14.7,0.0,7.0,0,6928,0,35990.4,68029,inputs 12 ps later for setup in the flow; routed setup target 14 ps; hold margin 7 ps; no swaps on port paths; sign-off setup 18.5 ps and FF hold 4.4 ps at a bank input
p40-32,2026-12-26,5dcc49d-dirty,40,final,14.6,0.0,7.0,0,6916,0,35990.4,68085,bank clock pins 6 ps more hold uncertainty on routed wires; 1882 hold cells; 15419 cells to RVT; sign-off slack and electrical pass (setup 18.4 ps and hold 5.9 ps); clock pins 48.7 ps at TT in the flow; layout of release 1.1
so-6,2026-12-26,d96f701,40,signoff,14.1,0.0,5.0,0,8767,0,35990.4,67980,release run of 1.1 on p40-23 from a fresh clone beside the locked limits; SIGNOFF FAIL: clocks (2 clock pins at 63.0 ps against 60 ps at TT); 30 checks pass; port skew 14.3 ps; drop 1.41%/1.49%; 111.5 mW
so-7,2026-12-26,aa42bf3,40,signoff,18.4,0.0,5.9,0,6916,0,35990.4,68085,release run of 1.1 on p40-32 from a fresh clone beside the locked limits; SIGNOFF PASS (31 checks; lock 3/3; record 18/18); clock pins 47.3 ps at TT; port skew 13.5 ps; drop 1.34%/1.24%; 110.3 mW
e1-1,2026-12-26,816cec4-dirty,40,final,-46.0,-55.1,6.9,0,,0,35990.4,68085,ECO stage on p40-32 with the incrementer's carry into bit 15: clock-gate enables of BEAT_ERRORS and START_ERRORS miss setup (-46.0 and -9.1 ps); not signed off
e1-2,2026-12-26,816cec4,40,final,13.4,0.0,7.1,0,,0,35990.4,68085,ECO stage with the carry into bit 14 and a NOR2 of bits 14 and 15: 9 spare cells and one tie rewired; 26 nets routed alone in 11 s with 0 violations; worst new path 16.7 ps (START_ERRORS enable); layout of release 1.2
so-8,2026-12-26,816cec4,40,signoff,18.4,0.0,5.5,0,,0,35990.4,68085,first whole sign-off of 1.2 on e1-2 with --record; SIGNOFF PASS (31 checks); 26 nets rerouted; no cell added or moved; clock pins 48.8 ps at TT; drop 1.34%/1.24%; 110.3 mW
so-9,2026-12-26,ff98795,40,signoff,18.4,0.0,5.5,0,,0,35990.4,68085,release run of 1.2 with 1.1 from a fresh clone beside the locked limits; SIGNOFF PASS acb_eco1 (32 checks; frozen 5/5; 26 nets rerouted; faults 6/6; record 18/18) and acb (31 checks); figures equal to so-8 and so-7
g1,2026-12-26,f50258e,40,final,-65.3,-2566.0,3.5,0,7944,0,36261.0,70353,grade at 606 ps: 1.2's RTL synthesized at the new clock on 1.1's flow; worst ends in the drain's D1 and D2 stages; die derived 1.08 um taller than 1.1's
g2,2026-12-26,471854c-dirty,40,final,-26.0,-744.3,3.4,0,8912,0,35990.4,70911,1.1's outline and repairs that spend area on period; functional SS -0.0 ps; sign-off slack +0.9 ps setup and +0.3 ps hold; one pin one track off 1.1's
g3,2026-12-26,471854c-dirty,40,route,,,,0,7628,135,35990.4,,spare groups at the CSR block and the address generator and the tree builder's gate copies (none made); detailed route stuck at 135 violations
g4,2026-12-26,437c709,40,route,,,,0,7090,54,35990.4,,a clock gate for each lane behind psum_valid and drain_ready; gates see the clock 40 to 50 ps later; detailed route stuck at 54 violations
g5,2026-12-26,526e2a1,40,final,-21.3,-184.4,7.2,0,7890,0,35990.4,70729,g4 with drain_ready last in the drain's enables and one more router call when stuck; the last port-register pass moved s0_group[0] to a later leaf: address generator -21.3 ps
g6,2026-12-26,3806f84,40,final,-10.6,-41.2,7.0,0,7890,0,35990.4,70724,g5 again from an empty folder with the port-register guard: equal to g5r bit for bit; functional SS +1.0 ps; sign-off slack fails shift-mode FF hold -8.6 ps at csr_rst_n to u_csr.core_csr_rst_n
g7,2026-12-26,3806f84-dirty,40,final,-16.2,,3.2,0,,0,35990.4,,csr_rst_n hold against csr_clk in the flow constraints: every stage re-drawn; loop in lane 23 at -16.2 ps (functional); not kept
g8,2026-12-26,f5e4dbc,40,final,-10.6,-41.2,7.0,0,7890,0,35990.4,70724,the layout of release 1.3: g6 with csr_rst_n hold against csr_clk in the last hold repair; functional SS +1.0 ps; sign-off setup +3.6 ps and shift-mode FF hold +2.7 ps
so-10,2026-12-27,4ba6ea7,40,signoff,3.6,0.0,2.7,0,,0,35990.4,70724,release run of 1.3 with 1.1 and 1.2 from a fresh clone (started at e6f36cd; moved to 4ba6ea7 for the grade recorded figures and equivalence rule); SIGNOFF PASS acb_1650 (32) and acb (31) and acb_eco1 (32); own checks all passed; exit 0 in 174 min
r1,2026-12-27,a4a806f,40,final,14.5,0.0,6.0,0,1971,0,33854.8,68984,first layout of the 64-row derivative (release 1.4): outline derived at 62% and frozen (box 34685 um2); banks on 32.4 um with M6 3.2 um up; slices split over both pin groups; loop +26.6 ps at SS
so-11,2026-12-27,0641e28,40,signoff,19.3,0.0,5.5,0,,0,33854.8,68984,release run of 1.4 with 1.1 1.2 and 1.3 from a fresh clone at one commit from start to end; SIGNOFF PASS acb_r64 (31) acb (31) acb_eco1 (32) acb_1650 (32); own checks all passed; exit 0 in 201 min
p40-33,2026-12-27,f7dabad,40,final,15.3,0.0,7.1,0,8932,0,35990.4,68680,layout of release 1.1 with the control fixes (start refused at the first CSR-reset edge; completion counts kept and transferred results); sign-off setup +19.7 ps and hold +5.3 ps
e1,2026-12-27,f7dabad,40,final,5.3,0.0,7.2,0,9095,0,35990.4,70101,layout of release 1.2 with the control fixes from its own netlist with 1.1's flow and settings instead of the metal-only ECO on 1.1; sign-off setup +18.8 ps and hold +6.0 ps
g9,2026-12-27,f7dabad,40,final,-1.4,-2.6,7.1,0,9423,0,35990.4,70915,layout of release 1.3 with the control fixes; the first try (thresholds chosen by drain_ready) closed drain_ready into the drain's clock gates at -16.0 ps at SS; with drops taken off one cycle late sign-off setup +10.4 ps and hold +6.1 ps
r2,2026-12-27,f7dabad,40,final,18.1,0.0,7.0,0,2446,0,33854.8,67999,layout of release 1.4 with the control fixes; sign-off setup +23.2 ps and hold +4.3 ps
so-12,2026-12-27,9f03082,40,signoff,10.4,0.0,4.3,0,,0,35990.4,68680,release run of the control fixes from a fresh clone at one commit from start to end; SIGNOFF PASS acb (31) acb_1650 (32) acb_eco1 (32) acb_r64 (31); own checks passed but r64-views-check (12 fF pass; 7.4 ps on axil_arvalid and axil_rready setup); make exit 1 in 133 min; worst figures over the four releases
p11,2026-12-27,8e2eec0-dirty,40,final,11.1,0.0,7.2,0,,0,35990.4,68371,1.1 with output buffers at placement and clock leaves of up to 64 registers at a 45 ps aim; 875 leaf buffers and 2120 hold cells but 8491 SLVT cells; sign-off power 111.45 mW; not kept
x3,2026-12-27,8e2eec0-dirty,40,final,-2.5,-2.5,6.8,0,,0,35990.4,69884,1.1 with output buffers at placement and the builder's own leaves (957 leaf buffers; 3513 hold cells); sign-off power 111.28 mW; not kept
x1,2026-12-27,8e2eec0-dirty,40,final,12.7,0.0,6.9,0,,0,35990.4,70446,as x3 with the repairs pricing power on random inputs; 4112 hold cells; sign-off power 111.58 mW; not kept
x4,2026-12-27,8e2eec0-dirty,40,final,-3.9,-3.9,7.0,0,,0,35990.4,69894,as x3 with power recovery after the global-route repair; the repair took it back; sign-off power 111.26 mW; not kept
x5,2026-12-27,8e2eec0-dirty,40,final,13.6,0.0,7.4,0,,0,35990.4,68389,as p11 with that recovery; sign-off power 111.47 mW; not kept
x2,2026-12-27,8e2eec0-dirty,40,route,,,,0,,229,35990.4,,as p11 with the repairs pricing power on random inputs; 229 router violations on M6 at x 100 to 110 um y 11 to 23 um after four calls; stopped
p11r,2026-12-27,8e2eec0-dirty,40,final,7.8,0.0,7.0,0,,0,35990.4,69973,1.1 with so-12's tree and output buffers before global routing; the global-route repair added 1293 cells; sign-off power 111.12 mW; not kept
e1l,2026-12-27,8e2eec0-dirty,40,final,-4.0,-7.3,7.5,0,,0,35990.4,68637,1.2 with output buffers at placement and leaves of up to 64 at 45 ps; 925 leaf buffers; setup missed in the flow; not kept
e1r,2026-12-27,8e2eec0-dirty,40,route,,,,0,,107,35990.4,,1.2 with so-12's tree and output buffers before global routing; 107 router violations on M6 near x 75 to 110 um y 10 to 27 um after four calls; stopped
x6,2026-12-27,8e2eec0-dirty,40,final,15.5,0.0,6.9,0,,0,35990.4,70373,1.2 with the slice gates' leaves rebuilt as two of 64 each and output buffers before global routing; clock 0.9 mW lower but 4010 hold cells; sign-off power 111.29 mW; not kept
x7,2026-12-27,8e2eec0-dirty,40,final,15.6,0.0,7.0,0,,0,35990.4,70173,1.2 with the slice leaves rebuilt and output buffers at the end of routing; sign-off power 111.62 mW; not kept
p40-34,2026-12-27,4907702,40,final,15.4,0.0,7.1,0,8932,0,35990.4,68690,layout of release 1.1: p40-33 up to routing with 10 output buffers at the end of routing and thresholds in three passes; sign-off setup +19.8 ps hold +5.5 ps power 110.29 mW
e2,2026-12-27,4907702,40,final,5.5,0.0,7.2,0,9095,0,35990.4,70108,layout of release 1.2: e1 up to routing with 7 output buffers and thresholds in three passes; sign-off setup +19.2 ps hold +6.1 ps power 111.58 mW (goal 110.32 open)
g10,2026-12-27,4907702,40,final,-1.2,-2.0,6.9,0,9423,0,35990.4,70922,layout of release 1.3: g9 up to routing with 7 output buffers and thresholds in three passes
r3,2026-12-27,4907702,40,final,18.7,0.0,7.3,0,2446,0,33854.8,68006,layout of release 1.4: r2 up to routing with 7 output buffers and thresholds in three passes; views check passes with 12 fF on every output (largest gap 1.23 ps at SS on drain_data)
e3,2026-12-27,0fe1b48-dirty,40,final,15.4,0.0,7.1,0,8932,0,35990.4,68728,layout of release 1.2 on 1.1's: p40-34 up to the end of routing and 38 gates of eco/eco1_gates.tcl; final netlist proved equal to 1.2's RTL; sign-off (power slack electrical) power 110.29 mW setup +19.8 ps hold +5.5 ps; views check passes at 12 fF
so-13,2026-12-27,0fe1b48,40,signoff,10.7,0.0,4.5,0,,0,35990.4,68690,release run of the output buffers and threshold passes from a fresh clone at one commit from start to end; SIGNOFF PASS acb (31) acb_1650 (32) acb_r64 (31); SIGNOFF FAIL acb_eco1 on its power goal (e2 111.58 mW against 110.32; 31 other checks passed); own checks all passed; make exit 1 in 138 min; worst figures over the four releases
so-14,2026-12-27,282f357,40,signoff,10.7,0.0,4.5,0,,0,35990.4,68690,release run of the four releases with 1.2 on e3 (p40-34 and 38 gates) from a fresh clone at one commit from start to end; SIGNOFF PASS acb (31) acb_eco1 (32) acb_1650 (32) acb_r64 (31); own checks all passed; make exit 0 in 149 min; worst figures over the four releases
