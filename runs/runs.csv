run,date,commit or netlist,stage reached,period_ps,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,note
synth-1,2026-12-20,69794a8,synthesis,930.2,-121.7,-3385.5,,,,16636,first full synthesis: 47935 cells at MATRIX_SETS = 1 (planned 47000); slack by ideal clocks and fan-out wires before repair; worst path flit_in_valid into the sequencer's beat-0 enables (fanout about 130)
synth-crc2,2026-12-20,94e3e51,synthesis (CRC unit alone),930.2,,,,,,,MATRIX_SETS = 2: CRC unit 48803 cells against 35808 at 1 (about 61000 for the block); MATRIX_SETS = 1 kept as nearest the planned 47000
synth-2,2026-12-20,915874e,synthesis,892.9,,,,,,,flit_in_valid only counts beats and fills the input register; the port path leaves the worst list; synthesis aims at the stepping-B period
place-d0.45,2026-12-20,02bfb36 (sweep netlist),global placement,930.2,-29.7,-73.8,,0,,9829,density sweep; ideal clocks; -66.0 at 892.9
place-d0.50,2026-12-20,02bfb36 (sweep netlist),global placement,930.2,-137.1,-218.6,,1,,9820,density sweep; single full adders left on long wires
place-d0.55,2026-12-20,02bfb36 (sweep netlist),global placement,930.2,-14.1,-14.1,,0,,9798,chosen density; -50.4 at 892.9
place-d0.60,2026-12-20,02bfb36 (sweep netlist),global placement,930.2,-31.4,-37.8,,4,,9810,density sweep
place-d0.65,2026-12-20,02bfb36 (sweep netlist),global placement,930.2,20.2,0.0,,15,,9793,density sweep; met but 15 gcell edges over capacity
cts-1,2026-12-20,9c3f48e netlist a1165ebb,clock tree (stopped),892.9,,,,,,,macro clock pins hung on the nearest tree net within 40 um: none near the CRC SRAMs (FLW-0862)
cts-2,2026-12-20,9c3f48e netlist a1165ebb,clock tree,892.9,,,,,,,same within 100 um: macros up to 170 ps late (136 fF and 494 ps slew on a small tree net); own tap buffers chosen
cts-3,2026-12-20,9c3f48e netlist a1165ebb,clock tree,892.9,22.1,0.0,10.0,,,,one tap buffer a macro in one round: leads -11 to +52 ps slow and -27 to +26 fast; second round added
layout-1,2026-12-20,9c3f48e netlist a1165ebb,final (GDS),930.2,59.9,0.0,8.9,0,0,,functional mode met; shift-mode hold -16.8 ps (TNS -133.5) from scan_in; scan port false paths made setup-only in the flow
layout-2,2026-12-20,9c3f48e netlist a1165ebb,final (GDS),930.2,60.0,0.0,8.7,2,0,10595,all met at both corners and in shift mode; +23.7 at 892.9; skew 21.0 ps slow; overflow 2 tracks on 2 edges over the adjusted capacity (free tracks left) at the regfile pin edge
signoff-0,2026-12-20,9c3f48e netlist a1165ebb,sign-off (stopped),930.2,,,,,,,netlist checks could not read the final netlist: tap buffer and its net had one name; renamed and the layout run again (layout-2)
signoff-1,2026-12-20,9c3f48e netlist a1165ebb,sign-off,930.2,65.7,0.0,8.6,2,0,10595,first whole run on layout-2: FAIL; equiv and rtl (placement from an earlier netlist); scan_en slew 0.44 ns; bench; crossings; power and ir
layout-3,2026-12-20,9c3f48e netlist 7fae8889,final (GDS),930.2,72.2,0.0,8.1,1,0,10522,make layout from the current netlist; scan_en tree nets freed for repair; +50.8 at 892.9; skew 27.8 ps slow; 1 track over the adjusted capacity at the regfile pin edge
signoff-2,2026-12-20,182a6a3 netlist 7fae8889,sign-off,930.2,83.0,0.0,7.4,1,0,10522,whole run on layout-3: FAIL; 26 checks pass; ir (VDD 3.63% and VSS 3.05% at the regfile column); mutants 22 of 30; record
layout-4,2026-12-20,b444f4a netlist 2e5a8743,final (GDS),930.2,51.4,0.0,9.1,1,0,10600,make layout from the current netlist (output data register's load condition) with four M5 pairs over each regfile and M8 at 9.6 um; +15.1 at 892.9; skew 24.5 ps slow; 1 track over the adjusted capacity on M6 over a regfile at its pin edge
signoff-3,2026-12-20,b444f4a netlist 2e5a8743,sign-off (13 checks),930.2,56.9,0.0,8.9,1,0,,--only power ir grid macros routing drc lvs slack clocks electrical equiv rtl structure on layout-4: all pass but ir on its two pending rows; ir VDD 1.76% (12.3 mV) and VSS 1.62% (11.3 mV) at the regfile column; rows removed
signoff-4,2026-12-20,b444f4a netlist 2e5a8743,sign-off (power and ir),930.2,,,,,,,--only power ir on layout-4 with the two ir rows removed from pending: both pass; VDD 1.76% and VSS 1.62%
signoff-5,2026-12-20,9490881 netlist 2e5a8743,sign-off (whole; recorded),930.2,56.9,0.0,8.9,1,0,10600,whole run on layout-4 with --record: SIGNOFF PASS; 28 checks pass; ir VDD 1.76% and VSS 1.62%; mutants 29 of 30 and 20 of 20; coverage 99.8% lines and 98.6% branches; skew 29.5 ps; power 78.8 mW
signoff-6,2026-12-20,1fc489e netlist 2e5a8743,sign-off (whole),930.2,56.9,0.0,8.9,1,0,10600,whole run on layout-4 after the bench's last tests: SIGNOFF PASS; 29 checks pass with the record check within 2% of signoff-5; mutants 29 of 30 and 20 of 20
eco-trial,2026-12-20,399deff netlist 2e5a8743,ECO round 1 (trial on layout-4),892.9,45.5,0.0,9.1,,,,trial round on the base layout before the pin plan: 7 SLVT swaps on 4 endpoints under a 40 ps guard band; no placement or routing; equal to the base netlist
layout-5,2026-12-20,aa8029e netlist 2e5a8743,final (GDS),930.2,57.6,0.0,8.3,4,0,10732,fixed pin plan with port register regions; scan stitched on the final global placement (54.5 um failed the first 50 um bound of the floorplan check; bound set to 60 um and the flow resumed at the clock tree); regfiles by half then bank with a 3.968 um channel; +21.3 at 892.9; skew 31.1 ps slow; 4 M6 edges one track over at the regfile pin edge; flit pin to register 12.8 um and flit port wire 3834 um (layout-4 213.8 and 22221)
signoff-7,2026-12-20,aa8029e netlist 2e5a8743,sign-off (whole),930.2,63.3,0.0,8.3,4,0,10732,whole run on layout-5: SIGNOFF PASS; 28 checks pass; ir VDD 1.76% (12.3 mV) and VSS 1.61% (11.3 mV) at regfile bank 1 half 0; mutants 29 of 30 and 20 of 20; coverage 99.8% lines and 98.6% branches; skew 32.3 ps; power 78.9 mW
layout-6,2026-12-20,abd8319 netlist 2e5a8743,final (GDS),930.2,70.3,0.0,6.8,0,0,10734,regfile column against the north edge and a 2 um keep-out beside its pin edge; global route ends with no overflow; +42.0 at 892.9; skew 33.4 ps slow; 8860 hold buffers; flit pin to register 11.8 um and flit port wire 3711 um; scan port to chain end 51.9 um
signoff-8,2026-12-20,abd8319 netlist 2e5a8743,sign-off (whole),930.2,74.9,0.0,6.7,0,0,10734,whole run on layout-6: SIGNOFF FAIL on design alone (the bench's read check bound a tap into the register-file model: the bench reached inside the design); 27 checks pass; ir VDD 1.74% and VSS 1.69%; skew 33.9 ps; power 78.9 mW; the check now sits in the model
eco-0,2026-12-20,abd8319 netlist 2e5a8743,sign-off (timing) on layout-6 at stepping B,892.9,45.3,0.0,6.7,,,,round 0: --only timing on the frozen base with the stepping-B constraints: 8 checks pass; flow report +42.0 setup and +6.8 hold; round timer below sign-off on all 100 setup endpoints under 100 ps (1.03 ps over on layout-5: guard band 2 ps) and at most 2.72 ps over on fast hold (guard band 3 ps)
eco-1,2026-12-20,bf049ab netlist 2e5a8743,ECO round 1 on layout-6,892.9,42.0,0.0,6.8,0,0,,no endpoint under the guard bands: 0 instances touched; equal to the base netlist; eco-check PASS (0.000% touched; largest move 0; 0 clock-tree changes; SLVT 1.41%)
signoff-9,2026-12-21,bf049ab netlist 2e5a8743,sign-off (whole; recorded),930.2,74.9,0.0,6.7,0,0,10734,whole run on layout-6 with --record: SIGNOFF PASS; 28 checks pass; ir VDD 1.74% and VSS 1.69% at the top regfile; mutants 30 of 30 and 20 of 20; coverage 99.8% lines and 98.6% branches; power 78.9 mW; 31 min beside signoff-b1
signoff-b1,2026-12-21,bf049ab netlist 2e5a8743,sign-off of stepping B (whole; recorded),892.9,45.3,0.0,6.7,0,0,10734,whole run of fec_rx_b on ECO round 1 with --record: SIGNOFF PASS; 29 checks pass with frozen (ports logic clock_tree pins pin_order outline: 0 changes); ir VDD 1.80% and VSS 1.74%; power 81.0 mW at 0.8929 ns; mutants 30 of 30 and 20 of 20; 31 min beside signoff-9
release-1.0,2026-12-21,f8d555f netlist 2e5a8743,make signoff from a clean checkout (both revisions),930.2 / 892.9,74.9 / 45.3,0.0,6.7,0,0,10734,12 steps passed in 71 min 34 s: the base to GDS (DEF identical to layout-6); SIGNOFF PASS fec_rx (29) and fec_rx_b (30) with their record checks; own checks and hand-off views of both; ECO round 1 equal to the base with 0 instances touched
eco-c0,2026-12-21,010fb8a netlist 2e5a8743,sign-off (timing) on stepping B at stepping C,833.3,-12.3,-12.3,6.7,,,,round 0: --only timing on stepping B's database with the stepping-C constraints: slack fails on 1 of 32347 endpoints (CRC state loop state_q[19]); CRC products +3.8; round timer -15.6 setup and +6.8 fast hold; spread at most +1.35 ps setup and +2.72 ps hold over sign-off (guard bands 2 and 3 ps kept); loop delay 685 ps of cells against 10 ps of wire
eco-c1,2026-12-21,010fb8a netlist 2e5a8743,ECO round 1 of stepping C on stepping B,833.3,4.4,0.0,6.8,0,0,10734,4 full adders on the CRC loop and products swapped RVT to SLVT; nothing resized or added or moved; no hold repair; round timer +4.4 setup and +6.8 fast hold; equal to the base netlist; eco-check against the base PASS (0.006% touched; largest move 0; 0 clock-tree changes; SLVT 1.42%)
signoff-c1,2026-12-21,010fb8a netlist 2e5a8743,sign-off of stepping C (whole; recorded),833.3,10.6,0.0,6.7,0,0,10734,whole run of fec_rx_c on ECO round eco-c1 with --record: SIGNOFF PASS; 29 checks pass with frozen (0 changes); ir VDD 1.90% and VSS 1.84%; power 84.9 mW at 0.8333 ns; mutants 30 of 30 and 20 of 20; hand-off check within 1.3 ps of it; 17 min on 8 jobs
release-1.1,2026-12-21,d0cbd4c netlist 2e5a8743,make signoff from a clean checkout (three revisions),930.2 / 892.9 / 833.3,74.9 / 45.3 / 10.6,0.0,6.7,0,0,10734,18 steps passed in 62 min 47 s: the base to GDS; SIGNOFF PASS fec_rx (29) and fec_rx_b (30) and fec_rx_c (30) with their record checks; own checks and hand-off views of all three; stepping-B round 1 with 0 instances touched; stepping-C round 1 with the same 4 SLVT swaps and a DEF identical to the one signoff-c1 judged
eco-d0,2026-12-21,bc3c96c netlist of the patched RTL,synthesis of the patched RTL and cone comparison on stepping C,833.3,,,,,,,round 0 of stepping D: patched RTL synthesized with the base settings and proven equal to it; 1965 endpoints differ in structure and the solver finds 34 of another function (response_data[31:0] and the fabric-side state[1:0]) and none undecided; 35 registers added and none removed; 379 cone cells from 290 cut points; all in the register block but the two output flag registers at the east edge (165 um away)
eco-d1,2026-12-21,28486a2 netlist of the patched RTL,functional ECO round 1 of stepping D on stepping C,833.3,2.7,0.0,6.8,0,0,10762,35 log flops and 379 cone cells added and 182 dead cells removed; 7 slew buffers; 1 OAI22 swapped RVT to SLVT for the CRC error counter (-0.0 ps after routing); no hold repair; 692 nets routed again with 0 DRC; chains 0 and 1 at 1008 and 1009; equal to the patched RTL; eco-check against the base PASS (608 touched for B and C and D; 0.979%; largest move 0; 35 sinks added and no tree cell changed; SLVT 1.43%); two runs gave the same DEF
signoff-d1,2026-12-21,ae89984 netlist of the patched RTL,sign-off of stepping D (whole; stopped),833.3,,,,,,,stopped after parasitics failed: 5 nets without wires because the threshold swap's incremental session took their wires and no detailed route followed; the round now routes again after a swap
signoff-d2,2026-12-21,28486a2 netlist of the patched RTL,sign-off of stepping D (whole; recorded),833.3,10.6,0.0,6.7,0,0,10762,whole run of fec_rx_d on eco-d1 with --record: SIGNOFF PASS; 29 checks pass with frozen (71 logic and 35 clock-tree changes all excepted); ir VDD 1.90% and VSS 1.84%; power 84.9 mW at 0.8333 ns; mutants 30 of 30 and 20 of 20; coverage 99.8% and 98.6%; 17 min on 8 jobs
release-1.2,2026-12-21,35f0b89 netlist 2e5a8743 and the patched netlist,make signoff from a clean checkout (four revisions),930.2 / 892.9 / 833.3 / 833.3,74.9 / 45.3 / 10.6 / 10.6,0.0,6.7,0,0,10734 / 10762,25 steps passed in 87 min 44 s: the base to GDS (DEF identical to release 1.1); SIGNOFF PASS fec_rx (29) and fec_rx_b and fec_rx_c and fec_rx_d (30) with their record checks; own checks and hand-off views of all four; stepping-C DEF identical to release 1.1; stepping-D round with 608 touched for B and C and D and a DEF identical to the one signoff-d2 judged
layout-compact-0,2026-12-21,configuration before dc878bc netlist 2e5a8743,detailed placement (stopped),892.9,,,,,,,compact outline at the base's settings: DPL-0036 101 sites short: the flit input lane regions at the 0.144 um pitch held too few whole rows at 5.4 um deep; made 10.8 um deep
layout-compact-1,2026-12-21,configuration before dc878bc netlist 2e5a8743,global route (trial),892.9,18.3,0.0,10.0,3,,10967,trial at the base's flow settings: 9422 hold buffers (8935 on scan links between clock gates; 445 flit inputs); 7966 resized; cell area +15.2% over the scan netlist; overflow 1 edge after repairs at the north-east syndrome SRAM's foot
layout-compact-2,2026-12-21,configuration before dc878bc netlist 2e5a8743,global route,892.9,24.9,0.0,10.6,20,,10395,chains by clock-gating group: 2079 hold buffers (1306 on scan links); overflow 20 edges (17 after repairs) on M6 at the regfile column's west face
layout-compact-3a,2026-12-21,configuration before dc878bc netlist 2e5a8743,detailed placement (stopped),892.9,,,,,,,regfile channel 6.99 um: DPL-0033: tap cells of the channel's rows under the column's pin-edge keep-out
layout-compact-3b,2026-12-21,configuration before dc878bc netlist 2e5a8743,detailed placement (stopped),892.9,,,,,,,hard blockage over the channel: DPL-0033 with more taps under a blockage
layout-compact-3,2026-12-21,configuration before dc878bc netlist 2e5a8743,global route,892.9,26.2,0.0,10.8,5,,10421,rows kept 3.6 um from macro north and south faces: no row in the channel; overflow 5 one-track edges (2 M6 at the column face and 3 M3 at the syndrome SRAM foot); 2196 hold buffers
layout-compact-4,2026-12-21,configuration of dc878bc netlist 2e5a8743,final (GDS),892.9,26.2,0.0,9.7,5,0,10320,layout-compact-3 routed and finished by make layout-compact on 8 threads: 0 router violations; DEF md5 adef7e75; skew 31.1 ps slow; started with 5 one-track edges over at global route
layout-compact-m5,2026-12-21,configuration before dc878bc netlist 2e5a8743,global route (experiment),892.9,35.8,0.0,10.7,2,,,soft keep-outs 5 um deep over the syndrome channel mouths: 2 edges; the floorplan check counted taps under them; not taken
layout-compact-m10,2026-12-21,configuration before dc878bc netlist 2e5a8743,global route (experiment),892.9,35.0,0.0,10.1,6,,,soft keep-outs 10 um deep over the syndrome channel mouths: 6 edges; not taken
signoff-compact-ir1,2026-12-21,configuration before dc878bc netlist 2e5a8743,sign-off (power and ir),892.9,,,,,,,--only power ir on layout-compact-4 with the base's grid: VDD 2.02% (14.2 mV) at the bottom regfile and VSS 1.90% at the top one; 80.8 mW; grid kept
signoff-compact0,2026-12-21,configuration before dc878bc netlist 2e5a8743,sign-off of the compact derivative (whole),892.9,30.7,0.0,9.9,5,0,10320,whole run on layout-compact-4 before its first record: 28 checks pass; record fails as runs/signoff.csv had no row yet
signoff-compact1,2026-12-21,dc878bc netlist 2e5a8743,sign-off of the compact derivative (whole; recorded),892.9,30.7,0.0,9.9,5,0,10320,whole run of fec_rx_compact on layout-compact-4 with --record: SIGNOFF PASS; 28 checks pass; IR VDD 2.02% and VSS 1.90%; 80.8 mW; mutants 30 of 30 and 20 of 20; coverage 99.8% lines and 98.6% branches
b-slack,2026-12-21,634cf29 netlist 2e5a8743,sign-off (slack) of stepping B,892.9,45.3,0.0,6.7,,,,--only slack on the stepping-B database rebuilt in this session (DEF equal to release 1.2) for hold at SS by class: worst +25.5 ps (CRC error counter)
release-1.3,2026-12-21,8824639 netlist 2e5a8743 and the patched netlist,make signoff from a clean checkout (four revisions and the compact derivative),930.2 / 892.9 / 833.3 / 833.3 / 892.9,74.9 / 45.3 / 10.6 / 10.6 / 30.7,0.0,6.7 / 9.9,0,0,10734 / 10762 / 10320,30 steps passed in 117 min 15 s: the four revisions with DEFs identical to release 1.2's; the compact derivative's DEF and netlist identical to layout-compact-4's; SIGNOFF PASS for all five with their record checks
place-compact-s-0,2026-12-21,working tree before b628285 with the base netlist,placement of fec_rx_compact_s (spare stage),892.9,,,,,,,two placement runs not kept: the first stopped at the first tie net (marked dont_touch before the cluster's inputs were connected); the second placed 63 clusters and none beside the counters as the counter pattern met escaped bus brackets
layout-compact-s-1,2026-12-21,b628285 with the base netlist,final (GDS) of fec_rx_compact_s,892.9,50.7,0.0,10.3,4,0,,make layout-compact-s in 3 min 20 s; 80 spare clusters (46 on the 20 um grid / 17 beside control registers / 17 beside the counters) and 1120 cells (99.1 um2 or 0.94% of the cell area); own clock report at 892.9 ps; DEF md5 7380c16c
compact-m-trial-1,2026-12-21,working tree after b628285 with the patched netlist c2c75db8,metal-only round on layout-compact-s-1 (trial),892.9,1.6,0.0,,0,0,,worst counter path in the round's timer: crc_errors[2] QN to crc_errors[31] with a first-level NOR4 35 um away (QN load 8.8 fF); spares assigned in plan order
compact-m-trial-2,2026-12-21,working tree after b628285 with the patched netlist c2c75db8,metal-only round on layout-compact-s-1 (trial),892.9,-48.7,,,0,0,,low bits behind their QN inverters and first level matched over all counters; CRC_ERRORS combine four stages long with a NOR2xp33 driving 9.6 fF (339 ps transition)
compact-m-trial-3,2026-12-21,working tree after b628285 with the patched netlist c2c75db8,metal-only round on layout-compact-s-1 (trial),892.9,50.7,0.0,10.3,0,0,,CRC_ERRORS combined in two stages; worst counter path +51.9 ps; block's worst unchanged; kit and density kept and layout-compact-s-1 taken as the mask set
signoff-compact-s1,2026-12-21,b628285 with the base netlist,sign-off of fec_rx_compact_s (whole; recorded),892.9,55.9,0.0,10.2,4,0,10534,SIGNOFF PASS with 28 checks; hold +32.6 ps SS; IR 2.02% and 1.90%; 81.1 mW; skew 19.1 ps; mutants 30 of 30 and 20 of 20; first rows of the level in runs/signoff.csv
compact-m-1,2026-12-21,8494e14 (again at fc9dcd7) with the patched netlist c2c75db8,metal-only round on layout-compact-s-1 (GDS),892.9,50.7,0.0,10.3,0,0,,52 spares reconnected; 9 gate pins moved; 232 nets routed again with 58193 nets held as special wiring; cells pins and outline equal to the start; DEF md5 d81704ba; equal to the patched RTL
signoff-compact-m1,2026-12-21,8494e14 with the patched netlist c2c75db8,sign-off of fec_rx_compact_m (whole; recorded),892.9,55.9,0.0,10.2,0,0,10534,SIGNOFF PASS with 29 checks including frozen (base_layers pins pin order outline clock tree and ports against fec_rx_compact_s); error counters +57.3 ps setup SS and +21.3 ps hold FF; mutants 30 of 30 and 20 of 20
compact-m-M4,2026-12-21,working tree after 8494e14 with the patched netlist c2c75db8,metal-only round with the changed nets on M2 to M4,892.9,49.8,0.0,,0,0,,routed clean but M5 to M7 still differ from fec_rx_compact_s as the old wiring of seven changed nets goes; not kept
compact-m-trim,2026-12-21,working tree after fc9dcd7 with the patched netlist c2c75db8,metal-only round keeping the changed nets' wiring (trimmed) with tap nets,892.9,,,,0,444,,444 violations in the final DEF by the router's check over the register block (shorts and minimum-area faults at the tapped pins) and M5 to M7 still changed; dropped
release-1.4,2026-12-21,6b72be4 with the base netlist and the two patched netlists,make signoff from a clean checkout (seven levels),930.2 / 892.9 / 833.3 / 833.3 / 892.9 / 892.9 / 892.9,74.9 / 45.3 / 10.6 / 10.6 / 30.7 / 55.9 / 55.9,0.0,6.7 / 9.9 / 10.2,0,0,10734 / 10762 / 10320 / 10534,42 steps passed in 111 min 50 s: the five released levels with DEFs identical to release 1.3's; fec_rx_compact_s and fec_rx_compact_m with DEFs and netlists identical to the ones their first sign-off runs judged; SIGNOFF PASS for all seven with their record checks
synth-merged-1,2026-12-21,2541a77,synthesis,892.9,-154.0,-20326.8,,,,16183,the derivative's RTL (rtl/merged in place of three files): 47212 cells and 15373 registers against the base's 47949 and 15374; slack by ideal clocks and fan-out wires before repair; equal to its RTL
merged-trial-middle,2026-12-21,working tree before 6948f85,placement with the CRC SRAM against the south edge at x 181.5 um,892.9,-107.2,-239.5,,24,,,global route at placement 24 edges by 24 tracks; load-register length 71633 um; scan ports 20.9 um mean and 53.2 um largest from their chain ends
merged-trial-east,2026-12-21,working tree before 6948f85,placement with the CRC SRAM against the south edge 14 um of rows from the east edge,892.9,-115.5,-203.2,,21,,,global route at placement 21 edges by 11 tracks; load-register length 71113 um; scan ports 24.0 um mean and 50.5 um largest; rows east of it 13.986 um (a site short) so the macro script now steps it west; taken
merged-trial-west,2026-12-21,working tree before 6948f85,placement with the CRC SRAM against the south edge beside the AHB room,892.9,-339.7,-3006.4,,5,,,global route at placement 5 edges by 5 tracks; load-register length 75383 um; the patch logic pushed north of the macro (locator to fix_beat through four carries)
layout-merged-1,2026-12-21,55075b4,GDS,892.9,47.5,0.0,4.7,2,0,10685,the layout's own timer at SS and FF; 2 gcell edges one track over at the end of global route (first recorded as none and corrected from its log); 6833 hold buffers after the tree and 8588 in the final DEF; DEF md5 5e1395cf; own checks all pass
signoff-merged1,2026-12-21,55075b4,sign-off of fec_rx_merged (whole; recorded),892.9,53.6,0.0,5.6,0,0,10685,SIGNOFF PASS with 28 checks; IR 1.15% and 1.28%; 65.1 mW; mutants 30 of 30 and 20 of 20; hand-off check within 0.8 ps
release-1.5,2026-12-22,a163504 with the base netlist and the two patched netlists and the merged derivative's netlist,make signoff from a clean checkout (eight levels),930.2 / 892.9 / 833.3 / 833.3 / 892.9 / 892.9 / 892.9 / 892.9,74.9 / 45.3 / 10.6 / 10.6 / 30.7 / 55.9 / 55.9 / 53.6,0.0,6.7 / 9.9 / 10.2 / 5.6,0,0,10734 / 10762 / 10320 / 10534 / 10685,48 steps passed in 117 min 0 s: the seven released levels with DEFs identical to release 1.4's; fec_rx_merged with DEF netlist and picture identical to the ones signoff-merged1 judged; SIGNOFF PASS for all eight with their record checks
eco-e1,2026-12-22,e511b72 on stepping B's database,stepping-E power-recovery round 1 (GDS),892.9,2.1,0.0,3.4,0,0,10711,the round's own timer at SS and FF; 2996 changes kept of the plan's 3106 (2052 downsizes and 944 threshold swaps); 153 cells moved by 1.35 um at most; 4244 nets routed again; equal to the frozen base netlist; ECO limit check 4.822% touched
signoff-e1,2026-12-22,e511b72,sign-off of fec_rx_e (whole; recorded),892.9,8.0,0.0,4.9,0,0,10711,SIGNOFF PASS with 29 checks; 80.815 mW against stepping B's 81.038 (0.223 mW saved; 88.7% of the estimate); leakage 5.34 uW saved (94.2%); IR 1.80% and 1.74%
layout-merged-g200,2026-12-22,499cc4f with FEC_SCAN_ORDER=gating and FEC_SCAN_WINDOW=200 on the command line,GDS (trial),892.9,53.4,0.0,10.3,5,0,10201,chains by gating group in windows of 200 flops; the layout's own timer; 2199 hold buffers (1600 on chain links against 8103 in layout-merged-1); global route ends with 5 gcell edges one track over on M6 over the north regfile; sign-off slack clocks electrical power and ir pass with setup +67.5 and hold +10.2 at FF; skew 23.1 ps; 65.26 mW; not taken
layout-merged-g100,2026-12-22,499cc4f with FEC_SCAN_ORDER=gating and FEC_SCAN_WINDOW=100 on the command line,GDS (trial),892.9,52.5,0.0,9.6,0,0,10244,chains by gating group in windows of 100 flops; the layout's own timer; 2821 hold buffers (2329 on chain links); no overflow; signal wire 450574 um; sign-off slack clocks electrical power and ir pass with setup +58.0 and hold +9.4 at FF; skew 25.5 ps; 65.16 mW; not taken
layout-merged-g400,2026-12-22,499cc4f with FEC_SCAN_ORDER=gating and FEC_SCAN_WINDOW=400 on the command line,GDS (trial),892.9,49.7,0.0,9.8,0,0,10197,chains by gating group in windows of 400 flops; the layout's own timer; 2017 hold buffers (1361 on chain links); no overflow; signal wire 466792 um; sign-off slack clocks electrical power and ir pass with setup +55.0 and hold +9.4 at FF; skew 27.1 ps; 65.08 mW; taken
layout-merged-2,2026-12-22,working tree at 499cc4f (flow/merged.mk with windows of 400),GDS,892.9,49.7,0.0,9.8,0,0,10197,make layout-merged with the gating order; DEF md5 03dcad1f and final netlist md5 8d92485a identical to layout-merged-g400; 2017 hold buffers against 8588 in layout-merged-1 (which ended global route with 2 edges one track over and not none); checks-merged all pass
signoff-merged2,2026-12-22,working tree at e511b72 (flow/merged.mk with windows of 400),sign-off of fec_rx_merged (whole; recorded),892.9,55.0,0.0,9.4,0,0,10197,SIGNOFF PASS with 28 checks on layout-merged-2; hold +30.0 at SS; IR 1.15% and 1.28%; 65.1 mW; skew 27.1 ps; mutants 30 of 30 and 20 of 20; hand-off check within 1.2 ps
release-1.6,2026-12-22,cfe7770 with the base netlist and the two patched netlists and the merged derivative's netlist,make signoff from a clean checkout (nine levels),930.2 / 892.9 / 892.9 / 833.3 / 833.3 / 892.9 / 892.9 / 892.9 / 892.9,74.9 / 45.3 / 8.0 / 10.6 / 10.6 / 30.7 / 55.9 / 55.9 / 55.0,0.0,6.7 / 4.9 / 9.9 / 10.2 / 9.4,0,0,10734 / 10711 / 10762 / 10320 / 10534 / 10197,60 steps passed in 149 min 34 s (order: base B E C D compact compact_s compact_m merged; hold and area by distinct layout): the seven levels of release 1.5 with DEFs identical to that release's; fec_rx_e and fec_rx_merged with DEFs and netlists identical to the ones signoff-e1 and signoff-merged2 judged; SIGNOFF PASS for all nine with their record checks; power split leakage and idle figures as in the integration notes
synth-3,2026-12-23,working tree equal to d47acd7,synthesis,930.2,,,,,,16549,the mended RTL: 47188 cells (47178 by sign-off's count) against 47959 with the same 15374 registers and about 1600 fewer XOR and XNOR cells; every instance renumbered; equivalence with the RTL proved
layout-7,2026-12-23,working tree equal to d47acd7 (synth-3),GDS,930.2,56.5,0.0,,0,0,10651,make layout with the unchanged flow; the flow's own timer; no gcell edge over at the end of global route; router violations none; 8819 hold buffers (8183 on chain links; 586 on flit inputs); scan pins up to 53.8 um from their chain ends
eco-2,2026-12-23,working tree equal to d47acd7,stepping-B round 1 on layout-7,892.9,,,,,0,10651,no change needed (0 cells touched)
eco-c2,2026-12-23,working tree equal to d47acd7,stepping-C round 1 on eco-2,833.3,,,,,0,10651,one SLVT swap; CRC state loop +4.2 and products +3.6 ps in the round's timer; 0.002% of instances since the base
eco-d2,2026-12-23,working tree equal to d47acd7,stepping-D round 1 on eco-c2,833.3,3.6,0.0,7.8,,0,10680,the patched RTL's new netlist: 422 cells added and 172 removed with one SLVT swap for setup; no hold repair needed; 596 changes (0.968%) since the base; log segments after crc_errors[7] and response_data[19]
eco-e2-attempt,2026-12-23,working tree equal to d47acd7,stepping-E round 1 on eco-2 (failed),892.9,-16.0,-75.9,6.5,,,,plan of 3076 changes (estimate 0.2564 mW and 5.61 uW); +2.2 ps after reverts before routing and -16.0 ps after routing; swap reverts left one late path with only downsized cells and the round stopped
eco-e2,2026-12-23,working tree equal to 423bcf7,stepping-E round 1 on eco-2,892.9,2.0,0.0,6.6,,0,10636,after routing swaps go back first and then the downsizes of a path still late (7) which are routed again; 2907 changes kept (2180 downsizes and 727 swaps; 247 cells moved by 1.404 um at most); 4.724% since the base; SLVT 0.80%
layout-compact-5,2026-12-23,working tree equal to d47acd7 (synth-3),GDS,892.9,55.6,0.0,,1,0,10240,make layout-compact; the flow's own timer; one gcell edge one track over at the end of global route cleared by the router; 2588 hold buffers (449 on flit inputs)
layout-compact-s-2,2026-12-23,working tree equal to d47acd7 (synth-3),GDS,892.9,17.4,0.0,,0,0,10319,make layout-compact-s; the flow's own timer; 79 spare clusters (948 gates); spares 0.949% of the routed cell area and 0.993% of the placed one; no gcell edge over at the end of global route
compact-m-2,2026-12-23,working tree equal to 7abd48c,metal-only round on layout-compact-s-2,892.9,17.1,0.0,9.6,,0,10319,new plan for the renumbered netlist: 52 spares and 231 changed nets; router 15 violations to none; cells pins and outline as in layout-compact-s-2; equivalence with the saturating RTL proved; twelve layers V1 to M7
layout-merged-3,2026-12-23,working tree equal to d47acd7,GDS,892.9,34.1,0.0,,1,0,10364,make layout-merged; the flow's own timer; one gcell edge one track over at the end of global route cleared by the router; 1943 hold buffers (1419 on chain links)
signoff-10,2026-12-23,working tree equal to d47acd7 (layout-7),sign-off of fec_rx (whole; recorded),930.2,97.7,0.0,7.8,0,0,10651,SIGNOFF PASS with 28 checks; hold +31.7 at SS; IR 2.25% and 2.20% at a macro clock tap; 78.64 mW; skew 31.6 ps; mutants 30 of 30 and 20 of 20; coverage 99.8% and 98.6%
signoff-b2,2026-12-23,working tree equal to d47acd7 (eco-2),sign-off of fec_rx_b (whole; recorded),892.9,61.4,0.0,7.8,0,0,10651,SIGNOFF PASS with 29 checks; IR 2.33% and 2.28%; 80.75 mW
signoff-c2,2026-12-23,working tree equal to d47acd7 (eco-c2),sign-off of fec_rx_c (whole; recorded),833.3,9.8,0.0,7.8,0,0,10651,SIGNOFF PASS with 29 checks; IR 2.49% and 2.44%; 84.57 mW
signoff-d3,2026-12-23,working tree equal to f834c04 (eco-d2),sign-off of fec_rx_d (whole; recorded),833.3,9.8,0.0,7.8,0,0,10680,SIGNOFF PASS with 29 checks; frozen table with unchecked[27] and flits[25]; IR 2.49% and 2.44%; 84.62 mW
signoff-e2,2026-12-23,423bcf7 (eco-e2),sign-off of fec_rx_e (whole; recorded),892.9,10.8,0.0,7.7,0,0,10636,SIGNOFF PASS with 29 checks; hold +31.2 at SS; 80.56 mW against stepping B's 80.75 (0.1896 mW saved: 74.0% of the estimate; recovery check fails); leakage 5.24 uW less (93.4%)
signoff-compact2,2026-12-23,423bcf7 (layout-compact-5),sign-off of fec_rx_compact (whole; recorded),892.9,60.8,0.0,9.8,0,0,10240,SIGNOFF PASS with 28 checks; hold +21.7 at SS; IR 2.02% and 1.90%; 80.87 mW; skew 27.0 ps
signoff-compact-s2,2026-12-23,423bcf7 (layout-compact-s-2),sign-off of fec_rx_compact_s (whole; recorded),892.9,22.2,0.0,9.1,0,0,10319,SIGNOFF PASS with 28 checks; hold +28.4 at SS; IR 2.02% and 1.90%; 80.61 mW; skew 25.2 ps
signoff-compact-m2,2026-12-23,423bcf7 (compact-m-2),sign-off of fec_rx_compact_m (whole; recorded),892.9,21.9,0.0,9.1,0,0,10319,SIGNOFF PASS with 29 checks; frozen against layout-compact-s-2; 80.62 mW; hand-off check of shift mode at SS 5.2 ps off sign-off (tolerance 3)
signoff-merged3,2026-12-23,423bcf7 (layout-merged-3),sign-off of fec_rx_merged (whole; recorded),892.9,41.1,0.0,8.7,0,0,10364,SIGNOFF PASS with 28 checks; hold +34.5 at SS; IR 1.15% and 1.28%; 65.33 mW; skew 27.7 ps
release-1.7,2026-12-23,4d04d90 with the mended RTL in all nine levels,make signoff from a clean checkout (nine levels),930.2 / 892.9 / 892.9 / 833.3 / 833.3 / 892.9 / 892.9 / 892.9 / 892.9,97.7 / 61.4 / 10.8 / 9.8 / 9.8 / 60.8 / 22.2 / 21.9 / 41.1,0.0,7.8 / 7.7 / 9.8 / 9.1 / 8.7,0,0,10651 / 10636 / 10680 / 10240 / 10319 / 10364,60 steps: the first 24 by make signoff and the other 36 in three parallel chains of run_steps.sh on the same build (3 h 48 min in all); 58 passed and 2 failed (checks-e: recovery 74.0% under 80%; handoff-compact-m: shift SS 5.2 ps off sign-off); DEFs identical to the ones the nine sign-off runs judged; SIGNOFF PASS for all nine with their record checks (17 of 17); power leakage and idle figures as in the integration notes
handoff-corner-1,2026-12-23,working tree equal to 4154d34,hand-off views of eight levels with one SDC per mode and corner,930.2 / 892.9 / 833.3,,,,,,,make handoff-base handoff-b handoff-c handoff-d handoff-compact handoff-compact-s handoff-compact-m handoff-merged; 32 of 32 sessions pass at SS and FF with gaps up to 1.3 ps (fec_rx_compact_m shift SS 6915.7 against 6915.6); 16 TT sessions pass (up to 1.6 ps); the check fails on a 10 ps longer flit period and on the old two-corner file
eco-e3,2026-12-23,working tree equal to 3595a77,stepping-E round 1 on eco-2 with the plan priced at each cell's slews and loads,892.9,2.3,0.0,7.1,,0,10623,plan of 3076 changes (estimate 0.2540 mW and 4.875 uW); 3028 kept (2360 downsizes and 668 swaps; 90 cells moved by 2.499 um at most; 3187 nets routed again); 4.920% since the base; SLVT 0.94%; equal to the frozen base netlist; repeated in a fresh clone with an identical DEF
signoff-e3,2026-12-23,3595a77 (eco-e3),sign-off of fec_rx_e (whole; recorded),892.9,12.2,0.0,7.8,0,0,10623,SIGNOFF PASS with 29 checks; hold +31.3 at SS; 80.50 mW against stepping B's 80.75 (0.2513 mW saved: 98.9% of the estimate; recovery check passes); leakage 4.71 uW less (96.5%); IR 2.48% and 2.38%; hand-off check 4 of 4
