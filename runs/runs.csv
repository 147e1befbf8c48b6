run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,note
001,2026-12-20,3_3_place,61.2,0.0,,0,,15940,62,first full netlist; floorplan as planned; all groups met in both modes; chains over 800 flops
002,2026-12-20,3_3_place,75.4,0.0,,6475,,16064,62,inclusive region per queue; placer kept other logic out of the east; rejected
003,2026-12-20,3_3_place,54.1,0.0,-11.2,0,,15911,62,run 001 floorplan with scan pins at the chain ends; kept
004,2026-12-20,3_3_place,-291.0,-291.0,-11.2,0,,16085,62,committed constraints; CI checks pass to the chain lengths; reset input delays break their 1 ns bound
005,2026-12-20,bench,,,,,,,,LINE_BUFFERS 2 against 3; workload 4.000 at both; 2 chosen
006,2026-12-20,3_3_place,54.0,0.0,-11.2,0,,15912,62,reset pins with zero input delay; every group met in both modes
007,2026-12-20,3_3_place,71.0,0.0,-11.2,0,,15913,62,queue flush with zeroed flags; every group met in both modes
008,2026-12-20,6_final,22.0,0.0,6.4,0,0,16720,65,first route; 2210 markers at file pin edges cured by a V4 keep-out; netlist names and port buffers failed sign-off
009,2026-12-20,6_final,38.7,0.0,-2.5,0,0,13385,64.9,whole sign-off: 24 passed; gatesim (power-up flush state) ir (8.9%) hold (-2.5 ps) scan_en slew failed
010,2026-12-20,6_final,54.0,0.0,12.0,0,0,,,M6 5.4 um and M7 10.8 um; power and IR only: VDD 4.04% VSS 5.84%
011,2026-12-20,6_final,21.0,0.0,12.1,0,0,13540,65.5,M8 and M9 6.4 um and flush restart; 26 passed; IR VSS 3.56% and scan enable slew failed
012,2026-12-20,6_final,94.4,0.0,11.0,0,0,13500,65.4,M7 5.4 um and M8 M9 5.2 um; scan enable tree kept; 27 passed; IR 1.66/2.26%; scan enable slew 361 ps open
013,2026-12-20,6_final,42.4,0.0,11.5,0,0,13539,65.1,root cluster held FIRM through the tree; SIGNOFF OPEN 26 passed; IR 1.66/2.26%; scan enable slew 346 ps open
014,2026-12-20,6_final,47.8,0.0,5.7,0,0,13370,64,scan enable tree built twice and checked extracted (163 ps); chains by clock branch; slack and electrical pass; 4775 hold cells
015,2026-12-20,6_final,,,,0,0,,,chains put in leaf order after the tree (7508 to 1132 leaf changes); 3782 hold cells; layout replaced before sign-off
016,2026-12-20,6_final,61.9,0.0,14.1,0,0,13316,64,delay cells at the inputs; file clock feeds kept off gate and root nets; slack and electrical pass; 2696 hold cells
017,2026-12-20,6_final,61.9,0.0,14.1,0,0,13202,63.8,release: make signoff from a fresh clone then --release on its build; SIGNOFF PASS 29 passed; IR 1.66/2.26%; 2696 hold cells
018,2026-12-21,6_final,88.4,0.0,16.0,,,,,release 1.1 first layout: every enabled register of 16 bits or more behind a leaf gate; gates cut at 45 um; idle 17.12% of full load (21.87 mW); decided the gating exceptions
019,2026-12-21,6_final,44.6,0.0,14.8,,,,,leaf gates cut at 35 um (deepest leaf tree 90.4 -> 72.7 ps); up to two delay buffers ahead of the ungated branch; 2702 hold cells
020,2026-12-21,6_final,51.8,0.0,14.9,0,0,11852,65.2,five egress registers keep their muxes for the idle ratio (13.85%; 26.85 mW); outline 184.7 x 133.1 um; whole sign-off PASS with --record; 3829 hold cells
021,2026-12-21,6_final,51.8,0.0,14.9,0,0,11852,65.2,release 1.1: make signoff from a fresh clone of 525d653 (exit 0; 111 min) then --release on its build; SIGNOFF PASS 29 passed; layout identical to run 020; IR 1.71/1.82%; 3829 hold cells
022,2026-12-21,6_final,39.6,0.0,14.7,,,,,release 1.2 first layout: every enabled register gated; register bank counters gated; read-side root gates; 1.1 tree settings; outline 181.2 x 130.7 um; idle 14.29% of 21.36 mW; 3222 hold cells
023,2026-12-21,6_final,82.2,0.0,15.1,0,0,11375,65.1,release 1.2 candidate: ingress 15 ps and decode/queue writes 30 ps early; 20 ps port margin; 58 spare groups; whole sign-off PASS with --record; 13.81% of 21.12 mW; 2300 hold cells; worst model slack +74.1 ps
024,2026-12-21,6_final,82.2,0.0,15.1,0,0,11375,65.1,release 1.2: make signoff from a fresh clone of e740dc0 (exit 0; 103 min) then --release on its build; SIGNOFF PASS 29 passed; layout identical to run 023; 21.12 mW at 13.81% idle; 2300 hold cells; 58 spare groups
025,2026-12-21,eco,,,,0,0,11375,65.1,release 1.3 first ECO on release 1.2's rebuilt database: 24 spares in 6 groups; 51 nets; M2-M5 only; equivalence fails on reg_rdata[3] and [4] (no access strobe; the register holds through a D mux); stopped
026,2026-12-21,6_final,82.2,0.0,15.1,0,0,11375,65.1,release 1.2 rebuilt byte for byte (6_final.def sha256 0717948af574) and signed off again under sign-off 1.6d: SIGNOFF PASS 29 passed; every own check passes; figures equal run 024
027,2026-12-21,eco,81.9,0.0,15.1,0,0,11375,65.1,release 1.3 ECO: 28 spares in 6 groups; 57 nets (28 new 21 tapped 8 rewired); M2-M5 and VIA12-VIA45 only; ECO sign-off SIGNOFF PASS 29 with --record; frozen 0 cells added/removed/resized/moved and 57 nets rerouted; every own check passes; 21.13 mW at 13.81% idle
028,2026-12-21,eco,81.9,0.0,15.1,0,0,11375,65.1,release 1.3: make signoff from a fresh clone of 46cef37 (exit 0; 133 min) then --release of both configurations on its build: SIGNOFF PASS pawpaw_fdm 29 and pawpaw_fdm_eco 30; both layouts identical to runs 026 and 027; every own check passes on both
029,2026-12-21,6_final,25.2,0.0,14.6,0,0,11478,65.6,release 2.0 trial: release 1.3's RTL with release 1.2's flow at 900 ps; signoff slack and clocks PASS; lclk port registers 41.2 ps; worst model slack north +14.0 west +46.4 ps; 2186 hold cells; decided the north select and west enable changes
030,2026-12-21,6_final,13.0,0.0,15.3,0,0,11536,65.9,release 2.0 first layout: north outputs from flop copies; west input register on every open edge; 20 ps port margin; cache_data[250] -0.4 ps flat without credit (33 ps of credit); 2107 hold cells; decided the 40 ps port margin
031,2026-12-21,6_final,24.1,0.0,14.9,0,0,11449,65.5,40 ps port margin: worst model slack +26.4 ps (north); whole sign-off PASS 28 with --record; 23.33 mW at 13.95% idle; 2924 hold cells (1391 west); lclk skew 79.4 ps at SS; decided the ungated branch's feed net
032,2026-12-21,6_final,11.2,0.0,15.1,0,0,11495,65.7,ungated branch on the gates' feed net nearest the pin; early regions kept near 30 ps; lclk skew 50.7 ps at SS; 2404 hold cells (797 west); ingress 12 ps early at SS but 4 ps late at FF; decided the -25 ps ingress offset
033,2026-12-21,6_final,47.8,0.0,16.0,0,0,11381,65.2,release 2.0 candidate: ingress offset -25 ps; whole sign-off PASS 28 with --record at 900 ps; 23.16 mW at 14.03% idle; 2112 hold cells; lclk 312.0/52.4 ps at SS; port registers 21.9 ps; worst model slack +20.3 ps (north); every own check passes
034,2026-12-21,6_final,,,,0,0,,,pins in release 1.2's places from flow/pins_release_1_2.tsv (within 0.5 nm); early regions 4 to 9 ps short of 30 ps; 2406 hold cells (614 queue write hop); decided the 35 ps aim
035,2026-12-21,6_final,,,,0,0,,,early regions aimed at 35 ps: queue write hop 86 but west inputs 829; 2319 hold cells; lclk 336.3/69.0 ps at SS; decided the -35 ps ingress offset
036,2026-12-21,6_final,27.0,0.0,14.7,0,0,11528,65.8,release 2.0 candidate: release 1.2's pins; early regions aimed at 35 ps; ingress offset -35 ps; whole sign-off PASS 28 with --record at 900 ps; 23.72 mW at 14.34% idle; 1953 hold cells; lclk 334.1/66.4 ps at SS; port registers 31.5 ps; worst model slack +30.6 ps (north); every own check passes
037,2026-12-22,6_final,27.0,0.0,14.7,0,0,11528,65.8,release 2.0: make signoff from a fresh clone of c5f6f3a (exit 0; 52 min) then --release on its build: SIGNOFF PASS 29 passed at 900 ps; layout identical to run 036; every own check passes; 23.72 mW at 14.34% idle; 1953 hold cells
038,2026-12-22,6_final,11.6,,15.3,0,,,,first layout of the reset and flush mends with release 2.0's flow (flow figures; no sign-off): 50570 cells; 2248 hold cells of which 870 on the global routes; decided the hold repair on the global routes at missed ends only
039,2026-12-22,6_final,37.2,0.0,15.2,0,0,11451,66.0,release 2.1 candidate: hold repaired on the global routes at missed ends only; whole sign-off PASS 28 with --record at 900 ps; 23.14 mW at 14.30% idle; 1939 hold cells; lclk 301.1/71.0 ps at SS; port registers 41.1 ps; worst model slack +40.7 ps (north); every own check passes
040,2026-12-22,6_final,37.2,0.0,15.2,0,0,11451,66.0,release 2.1: make signoff from a fresh clone of e287550 (exit 0; 56 min) then --release on its build: SIGNOFF PASS 29 passed at 900 ps; layout identical to run 039; every own check passes; 23.14 mW at 14.30% idle; 1939 hold cells
