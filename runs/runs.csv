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
