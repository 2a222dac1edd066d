run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
qcab_port_synth_1,qcab_port,synth,-20,,,,,7477,36453,slow-corner estimate of synthesis; 31944 cells without buffers and inverters
qcab_port_place_1,qcab_port,4_place,-13.9,-52.8,-257.4,,,9159,39068,core sized on the synthesized area; 78.4% utilization after the scan swap
qcab_port_place_2,qcab_port,4_place,-28.4,-53.1,-257.4,,,9185,39257,core sized on the scan area; M5 straps every 5.4 um; drop 0.82% VDD 0.95% VSS
qcab_port_place_3,qcab_port,4_place,-29.5,-61.6,-257.4,,,9185,39257,scan swap without supply pins; 18986 flip-flops drew no current
qcab_port_place_4,qcab_port,4_place,-29.5,-61.6,-257.4,,,9185,39257,M5 straps every 2.7 um; drop 0.49% VDD 0.52% VSS; CCLK -29.5 LCLK +114.9
qcab_port_place_5,qcab_port,4_place,-8.5,-22.2,-257.4,,,9190,39307,134 M5 pins moved to M3 clear of the straps; CCLK -8.5 LCLK +84.7; drop 0.48% VDD 0.54% VSS
qcab_port_place_6,qcab_port,4_place,-48.3,-269.6,-27.7,,,9712,40942,18 merge contexts; preq_tag registers up to 152 um from their pins; mean port register distance 39.0 um
qcab_port_place_7,qcab_port,4_place,19.3,0.0,-36.7,,,9724,41178,one port band a side without slices; worst port register 53.2 um
qcab_port_place_8,qcab_port,4_place,38.1,0.0,-37.3,,,9737,41268,port bands in 16 slices and repair_timing; worst port register 15.3 um core side 6.4 um link side; LCLK +247.7
qcab_port_views_1,qcab_port,views,,,,,,9737,41268,LEF and SS TT FF timing models one corner a session from the placement of qcab_port_place_8; no GDS before routing
qcab_top_place_1,qcab_top,4_place,-279.2,-15323.0,-7.4,75881,,86006,101346,port and SRAM registers held at their pins; strip registers left to the placer; density 0.5; 16 failing ends are test controls; 10.8% of the die over capacity at global route
qcab_top_pdn_1,qcab_top,2_pdn,,,,,,,,M5 2.7 M6 5.4 M7 10.8 M8 M9 10.8 um; drop 0.98% VDD 1.47% VSS
ci_trial_1_port,qcab_port,4_place,43.7,0.0,-36.1,,,9769,41352,commit 1303d1e from a clean checkout; LCLK +228.2
ci_trial_1_top,qcab_top,4_place,12.8,0.0,-7.4,,,91178,107704,commit 1303d1e from a clean checkout; top RTL timing fixes and test-control budget; PCLK +105.5 LCLK +115.4
qcab_port_cts_1,qcab_port,6_cts,0.4,0.0,1.0,,,10239,45795,chains stitched again by clock leaf nearest first; skew bound 30 ps; delay cells for hold; 26 port buffers; hold cells 3020 (2.25%) against 6618 (4.94%) by location; CCLK 228-250 ps LCLK 165-175 ps estimated
qcab_port_route_1,qcab_port,final,4.7,0.0,3.7,0,0,10241,45828,routed M2-M6 with decap and fill; extracted SPEF timing; hold SS +18.7 FF +3.7; LCLK +177.9; 401 mm wire; hold cells 2.40% in all
qcab_top_grt_1,qcab_top,5_grt,-42.2,-675.4,-7.5,8981,,90447,99322,band 120 um (die 505.9 x 270.5); MBB 20 um east; no rows in partition channels; 0.8% of die above detailed-route fill (7.0% and 57445 tracks before); placed CCLK +48.9 PCLK +136.4
qcab_top_cts_1,qcab_top,6_cts,-0.7,-0.7,-0.3,,,90780,104867,SRAM pins 30 to 55 ps ahead of registers; PCLK registers 463 to 478 ps (limit 450); LCLK unbuffered; hold cells 1.96% of cell area; placement estimates
qcab_top_route_1,qcab_top,7_route,-136.4,-20161.4,1.2,13521,667,92700,126302,timing on global routes after repair; 659 violations at pin edges of 3 MBB regfiles; extraction refused (222 shorts); GDS streamed by hand with empty SRAM cells
qcab_top_route_2,qcab_top,7_route,-46.2,-843.1,5.5,10866,0,92734,125870,MBB regfile pin edges on the M3/M5 track phase; extraction read back for timing; 58 failing CCLK endpoints (scan hops between partitions and bank-1 write data)
ci_trial_2,both,final,-46.2,-843.1,5.5,,0,,,commit ae9b3c2 from a clean checkout; 9 of 9 CI checks pass; both levels routed with no router violation
qcab_port_signoff_1,qcab_port,signoff,4.7,0.0,-0.4,,0,10183,45828,whole sign-off on the ci_trial_2 build (ae9b3c2): all checks pass but slack (shift output hold at FF -0.45 ps) and crossings (a chain segment ends on a synchronizer's first stage; static scan_in entry takes nothing); power, ir and the project checks had not finished
qcab_top_stitch_1,qcab_top,6_cts,-52.8,,1.0,,,,,16 top segments of 1443-1444 flops and 21 latches; remaining CCLK misses are scan hops; b48242e + changes landed as 8366277
qcab_port_signoff_2,qcab_port,signoff,0.3,,-2.0,,0,10153,,whole sign-off of 40180ec: all checks but slack (shift output hold at FF) and record; power 20.86 mW; IR 0.24%
qcab_top_route_3,qcab_top,final,-6.4,-35.9,1.9,0,0,,112001,sign-off setup -6.4 ps (mesh_rsp_rd_data to u_rob.rsp_data); 67340 buffers; unstitched top of 40180ec + changes landed as 3f20f83
qcab_port_route_2,qcab_port,final,19.2,,7.6,0,0,,,LCLK root delay 4 BUFx4 stages: LCLK insertion 242.6 ps SS; shift output hold +45.5 ps FF; CCLK skew 59.0 ps with derates; hold cells 2.46%
qcab_port_signoff_3,qcab_port,signoff,19.2,,7.6,,0,10199.5,,SIGNOFF PASS at 1429f57; power 20.89 mW; IR 0.246%
qcab_top_route_4,qcab_top,final,-1.0,-1.0,7.4,0.5%,0,16947,113532,flow timer; sign-off subset setup +2.9 ps hold +4.7 ps; port buffers 1216; leaf restitch; hold share 4.20%; SLVT 15.3%; 4d72952 (repeated at e2ac356)
ci_trial_3,both,ci,,,,,0,,,23 passed 0 failed in 1168 s from a clean clone of f0afca3
qcab_top_signoff_1,qcab_top,signoff,2.9,,4.7,,0,16970,,SIGNOFF PASS at e2ac356 (layout of qcab_top_route_4); power 278 mW; IR 1.577%
ci_trial_4,both,ci,,,,,0,,,23 passed 0 failed in 1184 s from a clean clone of a4d2666
qcab_top_route_5,qcab_top,final,-1.0,-1.0,7.4,,0,91763,113532,rebuild of 180b50f (layouts of qcab_top_route_4); flat setup -0.2 ps; south strip -36.9 to +46.8 ps; SRAM pins -50.3 to -12.4 ps; hold cells 9919 (4.20%)
qcab_port_eco_1,qcab_port,final,5.8,0.0,2.7,,0,10257,45544,ECO stage at 33e4c27: 6 cells to SLVT and routed resizing; csr_outstanding[0] -0.9 to +5.8 ps
qcab_top_eco_1,qcab_top,final,0.2,0.0,2.5,,0,91779,111606,ECO stage at 33e4c27 with the branch table: 53 cells to SLVT and 2263 by routed repair; sign-off slack group +3.5 ps setup +1.2 ps hold; flat setup -14.0 ps at mesh_wdat_data
qcab_top_branches_1,qcab_top,final,0.2,0.0,2.5,,0,91779,111606,branch aims from routed arrivals (same build as qcab_top_eco_1): south strip -44.3 to +31.7 ps; SRAM pins -61.3 to -29.8 ps; hold cells 7951 (3.54%)
qcab_top_branches_1_fixed,qcab_top,final,-9.7,-55.7,2.2,,0,92048,114544,control: same partition with the former fixed corrections; south strip -60.0 to +63.2 ps; hold cells 11358 (4.69%); not taken
qcab_top_buffers_1,qcab_top,final,-9.8,-25.1,7.3,,0,92086,108072,placement repair dropped (-keep_resize_below_overflow 0) on 33e4c27: 63289 buffers against 66908; 823 pins over limits in the ECO's last round; not taken
ci_trial_5,both,ci,,,,,0,,,24 checks at 879fb66: 23 passed; hold-share-fault could not judge (SPEF of the final partition on the bad copy)
ci_trial_6,both,ci,,,,,0,,,25 passed 0 failed in 1260 s from a clean clone of dc97cde
signoff_run_1,both,signoff,3.5,,1.2,,0,16986,111606,make signoff from a clean clone of d7a1683 in 8823 s: SIGNOFF PASS at qcab_port (+19.2/+7.6 ps) and qcab_top (+3.5/+1.2 ps); 12 of 13 lines pass; flat timing -14.0 ps open
qcab_top_window_1,qcab_top,9_window,3.0,0,2.8,,0,16986,111606,output window ECO (9_window) on the top of d7a1683: 344 cells to faster threshold voltages; flat func setup at SS -14.0 to +3.0 ps; flow gate +0.22 to +2.42 ps; sign-off timing setup +5.2 ps hold +1.2 ps
ci_trial_7,both,ci,,,,,0,,,25 passed 0 failed in 1587 s from a clean clone of f0d88ef (beside make signoff signoff_run_2)
signoff_run_2,both,signoff,5.2,,1.2,,0,16986,111606,make signoff from a clean clone of f0d88ef in 10685 s: SIGNOFF PASS at qcab_port (+19.2/+7.6 ps) and qcab_top (+5.2/+1.2 ps); 13 of 13 lines pass; flat setup +3.0 ps
release_1_0_qcab_port,qcab_port,release,19.2,,7.6,,0,10200,45544,signoff run --release at 31ccbd5 on the build of signoff_run_2: SIGNOFF PASS (27 passed) in 2951 s
release_1_0_qcab_top,qcab_top,release,5.2,,1.2,,0,16986,111606,signoff run --release at 31ccbd5 on the build of signoff_run_2: SIGNOFF PASS (29 passed) in 3486 s
signoff_try_71f92a3,both,signoff,,,,,,,,make signoff with SIGNOFF_RECORD=1 and SIGNOFF_RELEASE=1 from a clean clone of 71f92a3: build passed in 918 s; SIGNOFF ERROR at the partition (record and release refused together); stopped
ci_trial_8,both,ci,,,,,0,,,25 passed 0 failed in about 1420 s from a clean clone of 4e236d5 (release documents)
qcab_top_area_1_t1,qcab_top,final,3.5,0,4.6,,,17245,114867,signal wire estimate from M4 and M5: 60128 repeaters placed and 70182 final against 66908 (runs/qcab_top_area_1.rst)
qcab_top_area_1_t2,qcab_top,final,-2.5,-2.5,1.4,,,17242,112564,t1 and the ROB centre register midway between the banks: 67809 repeaters
qcab_top_area_1_t3,qcab_top,7_route,,,,,,,,t2 without buffering inside global placement: 48479 repeaters placed; electrical repair on every global route added 48710 buffers; stopped in detailed routing
qcab_top_area_1_t4,qcab_top,final,-12.1,-67.9,-5.1,,,16379,108753,t3 without the wire estimate and with repair on global routes by net: 63937 repeaters; ECO rounds undone; fails setup and hold
qcab_top_area_1_t5,qcab_top,final,4.4,0,0.6,,,16938,106985,t3 with repair on global routes by net: 62280 repeaters; 3 slew violations on extracted wires
qcab_top_area_1_t6,qcab_top,final,4.5,0,2.2,,,16758,104154,t5 with a fifth of each slew and load limit in hand at placement: 59440 repeaters; sign-off slack passed (+8.9 / +2.3 ps) and electrical failed on 3 pins
qcab_top_area_1_t7,qcab_top,final,0.1,0,5.8,,,17001,110538,t6 without the wire estimate: 65821 repeaters
qcab_top_area_1_t8,qcab_top,final,-13.9,-292.7,-19.0,,,16587,107507,t6 with three tenths of each limit in hand: 62812 repeaters; fails setup and hold
qcab_top_area_1_t9,qcab_top,7_route,,,-7.8,,,,,t6 with a fifth in hand at the clock stage too: routed hold -7.8 ps at FF; stopped
qcab_top_area_1_t10,qcab_top,final,3.1,0,-2.0,,,16523,104046,t6 with nets within a fifth of the slew limit repaired on global routes: 59332 repeaters; mesh output hold -2.0 ps at FF one corner a session; not taken
qcab_top_area_1_t11,qcab_top,final,4.4,0,2.2,,,16760,104176,t6 with the ECO stage repairing nets over a limit on extracted wires: 59462 repeaters; taken for release 1.1
ci_trial_9,both,ci,,,,,0,,,24 passed 1 failed in 2005 s from a clean clone of 7c756a4: clock-skew failed on u_port3's south-strip window (-53.6 ps against 50 ps); runs/qcab_top_branches_2.rst
ci_trial_10,both,ci,,,,,0,,,25 passed 0 failed in 1708 s from a clean clone of e250a8f with an empty HOME (release 1.1 inputs)
signoff_run_3,both,signoff,8.5,,2.8,,0,16760,104697,make signoff SIGNOFF_RECORD=1 from a clean clone of e250a8f beside the lock: 12 of 14 lines passed; partition SIGNOFF PASS; top SIGNOFF OPEN on the listed goals cell_area_um2 (16760) and power_mw (280.67); census OPEN (59462); 7036 s
release_1_1_qcab_port,qcab_port,release,19.2,,7.6,,0,10200,45544,signoff run --release at 3c8b704 on the build of signoff_run_3: SIGNOFF PASS (28 passed) in 2626 s
release_1_1_qcab_top,qcab_top,release,8.5,,2.8,,0,16760,104697,signoff run --release at 3c8b704 on the build of signoff_run_3: SIGNOFF FAIL on goals cell_area_um2 and power_mw alone (29 passed, record 19 of 19) in 3162 s; a first run at 3c8b704 stopped when the disk filled
qcab_top_band_e1,qcab_top,5_grt,,,,33154,,,,"arrangement E of qcab_top_band_1: ROB banks interleaved in one row 60 um west of centre, MBB east of it, centre quarters boxed up to the row; global routing failed (GRT-0116) at the ROB channel mouths; 44,718 repeaters after placement; runs/qcab_top_band_2.rst"
qcab_top_band_e2,qcab_top,5_grt,-165.1,-56799.8,-8.1,51189,,,88168,"E with the centre boxes 10 um short of the row: global routing finished with 5.9% of the die over fill, 807 CCLK endpoints failing; 43,138 repeaters after placement; not carried on; runs/qcab_top_band_2.rst"
qcab_top_gating_1,qcab_top,8_eco,,,,,,,,"SRAM clock gates ICGx1 in the wrappers, branch buffers at the pins: 12 of 24 SRAM clock pins outside 25 to 75 ps early at the clock stage, register mean 440.9 to 494.4 ps, 24 gate-to-macro nets over the slew limit after the ECO; runs/qcab_top_gating_1.rst"
qcab_top_gating_2,qcab_top,6_cts,,,,12295,,,,"ICGx8DC at the clock stage, tap wires straight to the gates: register mean 440.8 to 488.7 ps, PCLK 48 ps ahead of CCLK; runs/qcab_top_gating_1.rst"
qcab_top_gating_3,qcab_top,final,,,,4304,,,,"ICGx8DC_R in qcab_sram_clk_gate, one branch a tree net: SRAM pins -10.1 to -72.7 ps on estimates, PCLK 486.7 ps; top's own power 163.32 mW (--only power), gate connection check seen to stop on two planted faults; runs/qcab_top_gating_1.rst"
qcab_top_gating_4,qcab_top,6_cts,,,,,,,,"as 3 with PCLK first and three settling rounds that did not converge: PCLK 456.5 to 458.2 ps; runs/qcab_top_gating_1.rst"
qcab_top_gating_5,qcab_top,6_cts,,,,,,,,"SRAM branch buffers at their taps: register mean 423.3 to 426.2 ps, SRAM pairs within 3 ps of their pass, PCLK 474.0 to 475.6 ps; runs/qcab_top_gating_1.rst"
qcab_top_gating_6,qcab_top,6_cts,,,,,,,,"as 5 with the PCLK buffer at its tap within 400 um: PCLK 468.4 to 470.0 ps; runs/qcab_top_gating_1.rst"
qcab_top_gating_7,qcab_top,6_cts,,,,,,,,"as 5 with the PCLK tap wire within 400 um: root tapped, register mean 423.3 to 482.3 ps, PCLK 64 ps ahead; runs/qcab_top_gating_1.rst"
qcab_top_gating_8,qcab_top,final,,,,,,,,"as 5 with PCLK through a tap buffer at the root and a relay: PCLK insertion 411.9 ps flat, SRAM pins -58.8 to -35.7 ps, CCLK skew 81.0 ps; clock-skew failed on u_port2's south strip (25.4 to 58.3 ps against 50); aims written from it; runs/qcab_top_gating_1.rst"
qcab_top_band_e3,qcab_top,5_grt,-151.1,-45273.7,-7.7,21470,,,,"E with the ROB row flush with the core's north edge and the centre boxes 10 um short of it: 2.0% of the die over fill, 353 CCLK endpoints failing in the ordering table; 43,205 repeaters after placement; not carried on; runs/qcab_top_band_2.rst"
signoff_run_4,both,signoff,2.7,,5.8,,0,16982,106977,"make signoff SIGNOFF_RECORD=1 from a clean clone of 2c72444 beside the lock: 12 of 15 lines in 5535 s; partition FAIL (bench could not build: its design file lacked qcab_sram_clk_gate.v), top FAIL on levels and a stale power pending row; sign-off again on the same build: partition SIGNOFF PASS at 781e73e (27 passed), top SIGNOFF OPEN at be392e1 on the listed area goal alone (28 passed), power 242.84 mW, IR 0.901/1.034%; census OPEN (62356)"
qcab_top_estimates_a,qcab_top,final,4.4,,1.2,,,16374.8,102317,"route stage estimates on global routes from the extraction rules, every end padded to the full margin: route-stage hold cells 7084 to 2426, 57696 repeaters; sign-off --only hold +25.2/+16.2/+1.2 ps func SS/TT/FF; runs/qcab_top_estimates_1.rst"
qcab_top_estimates_b,qcab_top,final,7.2,,-5.4,,,16286.0,100615,"as A with only the ends that miss the margin padded: 724 route-stage hold cells, 55994 repeaters; sign-off misses hold at FF by 5.4 ps at u_rob.u_rob_bank0_sram2 wd_in[72], the SRAM clock gate's arc read 8.4 ps later there than in the flow; runs/qcab_top_estimates_1.rst"
qcab_top_estimates_c,qcab_top,final,11.3,,5.6,,,16291.1,100677,"as B with 10 ps more hold uncertainty on the 24 SRAM clock pins during the route stage's repair: 786 route-stage hold cells, 6630 in the top, 56056 repeaters; sign-off --only slack,electrical,power: hold +11.5/+8.6/+5.6 ps func, +5.6 shift FF, own power 157.39 mW; carried into the release; runs/qcab_top_estimates_1.rst"
qcab_top_estimates_d,qcab_top,final,,,,,,16479.7,,"as C with the route stage's setup repair set to give slack beyond its target for area: 12056 instances resized, flow setup +1.7 ps; not taken; runs/qcab_top_estimates_1.rst"
qcab_top_estimates_e,qcab_top,final,,,,,,16066.5,100364,"as C with the route stage's setup repair in steps of a few cells: 364 instances resized, flow setup +4.3 ps, hold FF +4.4 ps; runs/qcab_top_estimates_1.rst"
qcab_top_estimates_f,qcab_top,final,6.3,,4.5,,,16049.4,100165,"as E with the clock stage's setup repair likewise: sign-off --only slack,electrical,power setup +6.3 ps, hold +14.6/+11.1/+4.5 ps func, +4.5 shift FF, own power 155.03 mW; carried into the release; runs/qcab_top_estimates_1.rst"
qcab_top_estimates_g,qcab_top,6_cts,-561.2,,0.9,,,14016.0,87099,"as F with placement's setup repair likewise: placement -509.2 ps, clock stage -561.2 ps; not taken; runs/qcab_top_estimates_1.rst"
qcab_top_estimates_h,qcab_top,final,,,,,,16064.2,,"as E with repair_timing -recover_power 100 after the setup repair: no gain; not taken; runs/qcab_top_estimates_1.rst"
signoff_run_5,both,signoff,6.3,,4.5,,0,16078,100165,"make signoff SIGNOFF_RECORD=1 from a clean clone of b75d023 beside the lock: build, partition SIGNOFF PASS (27 passed) and every own script passed, census OPEN (55548); the top's sign-off was killed by the out-of-memory killer beside a release-bar run and run again on the same build: SIGNOFF OPEN, 28 passed, open: goals (area 16078 um2), power 238.6 mW, IR 0.898/1.030%, hold +14.6/+11.1/+4.5 ps func, +4.5 shift FF; release bars: partition SIGNOFF PASS (28 passed), top SIGNOFF FAIL on the area goal alone (29 passed); runs/release_1_2.rst"
qcab_top_taghold_base,qcab_top,final,6.3,,4.5,,,16054.9,100165,"scripts of 0efd10a with the RTL of release 1.2, rebuilt from empty folders: sign-off --only slack,electrical,power identical to signoff_run_5 (setup +6.3 ps, hold FF +4.5 ps, own power 155.03 mW), repeaters 55,548; runs/qcab_top_taghold_1.rst"
qcab_top_taghold_a,qcab_top,final,5.8,,0.8,,,16246.5,102353,"as the base with the tag hold (RTL of 7016c49): sign-off --only slack,electrical,power setup +5.8 ps, hold +17.9/+10.6/+5.5 ps func, +0.8 ps shift FF (axi_awvalid), own power 156.15 mW, repeaters 57,069, flat setup +3.3 ps; carried into release 1.3; runs/qcab_top_taghold_1.rst"
signoff_run_6,both,signoff,5.8,,0.8,,0,16269,102353,"make signoff SIGNOFF_RECORD=1 from a clean clone of 342b54a beside the lock, 7,791 s: 13 of 15 lines, build PASS, partition SIGNOFF PASS (27 passed), top SIGNOFF OPEN (28 passed, open: goals, area 16269 um2), census OPEN (57069), every own script PASS; power 239.7 mW, IR 0.899/1.031%, hold +17.9/+10.6/+5.5 ps func, +0.8 ps shift FF; release bars: partition SIGNOFF PASS (28 passed), top SIGNOFF FAIL on the area goal alone (29 passed); runs/release_1_3.rst"
