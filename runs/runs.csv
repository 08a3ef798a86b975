run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,util_pct,note
r01_synth,2026-12-24,49d0d8d,synth,-252,-157185,,,,13741,,96817 cells; core reset to csr ready outputs misses
r02_place_walker_strip,2026-12-24,49d0d8d,place,,,,,,,126.0,stopped: walker strip full with the miss handler fenced in (strip utilization)
r03_first_route,2026-12-24,3a3a7ba,finish,-234.0,-31185,0.0,0,0,19870,68.9,136687 cells; 24002 hold buffers on scan paths
r04_hold_margin,2026-12-24,3a3a7ba,finish,-230.6,-291688,5.7,0,0,17949,65.9,113437 cells; hold settings of ca75ff4 in the work tree; tns from scan_en setup
r05_scan_enable_setup,2026-12-24,ca75ff4,finish,-219.0,-3677,5.6,0,0,17668,64.2,111986 cells; util at placement; reset to csr outputs and miss handler paths left
r06_outline_58,2026-12-24,3ff862e,finish,-52.7,-202.0,6.9,,0,39355,57.8,82336 cells at 4 walkers; outline 308 x 240 um; only req_ready misses
r07_supplies_slew,2026-12-24,3ff862e,finish,-60.2,-370.7,2.2,,0,39336,57.8,supplies connected at every stage; slew repair after global routing; check_flow fails on 70 unloaded inputs and setup
r08_request_ready,2026-12-24,ec273ef,finish,-46.7,-155.2,7.3,0,0,39287,57.8,79982 cells; own req_valid out of req_ready; late accepts registered
r09_synthesis_effort,2026-12-24,16fb7e6,finish,-24.6,-85.9,4.4,0,0,39206,57.8,81680 cells at high effort; -37.8 ps after the tree
r10_ready_cells,2026-12-24,16fb7e6,finish,-43.3,-142.1,0.5,0,0,39211,57.8,ready from instantiated cells; rebuilt by repair; not kept
r11_ready_cells_held,2026-12-24,16fb7e6,finish,-41.9,-452.2,5.2,0,0,,,ready cells held with dont-touch; too slow at x1; not kept
r12_synthesis_budget,2026-12-24,4fc3c6e,finish,-17.9,-62.5,4.5,0,0,39220,57.8,81687 cells; request budget of 380 ps for synthesis only
r13_budget_400,2026-12-24,4fc3c6e,finish,-27.1,-87.4,0.3,0,0,,,synthesis budget of 400 ps; not kept
r14_early_ir,2026-12-24,b52951a,place,,,,,,,,early drop 3.40% VDD and 3.51% VSS of 0.7 V at the default activity (232 mW); 22 VDD and 28 VSS bumps; over the 3% limit
r15_slack_in_openroad,2026-12-24,cb78ba0,finish,7.8,0.0,6.2,0,0,39126,57.8,81384 cells; slack timed in OpenROAD one corner a session; layout tool reads -27.1 ps
r16_grid,2026-12-24,16a9c4d,finish,-10.6,-19.2,7.7,0,0,,,early drop 2.13% VDD and 2.05% VSS (3.72% and 4.35% with the r14 grid); two M5 pairs a channel; M7 at 10.8 um; M8 2.0 um at 6.25 um; setup met (+2.5 ps) at 9c35d25 with the walker strip and SRAM clock changes
r17_final_layout,2026-12-24,74e499c,finish,2.5,0.0,5.9,0,0,39307,57.8,79685 cells; whole sign-off PASS (setup +3.8 ps hold +6.3 ps IR 2.65%)
r18_revision_b_cut,2026-12-24,a65788c,finish,6.4,0.0,5.9,0,0,39288,64.0,revision B cut from r17; cells below the cut legalized alone +0.1 ps (1569 moved); band of 5.4 um improved +6.4 ps (3484 moved); 2.7 um band -34.0 ps; sign-off ir VSS 3.34% on the first
r19_revision_b_grid,2026-12-24,a65788c,finish,6.4,0.0,5.9,0,0,39288,64.0,M9 at half pitch over the south band and M6 pairs across the replacement arrays; sign-off drop VDD 1.55% VSS 2.14% (3.34% before); 3597 cells moved by the pin comparison
r20_revision_b_signoff,2026-12-24,005fbe2,signoff,13.3,0.0,6.5,0,0,39288,64.0,whole sign-off PASS iommu-b (setup +13.3 ps hold +6.5 ps IR 2.14% cells moved 3597)
r21_revision_a_signoff,2026-12-25,fcac2d3,signoff,3.8,0.0,6.3,0,0,39307,57.8,whole sign-off PASS iommu-a again with the bench's own rate traffic (random rate 1747)
r22_revision_b_signoff,2026-12-25,fcac2d3,signoff,13.3,0.0,6.5,0,0,39288,64.0,whole sign-off PASS iommu-b again with the bench's own rate traffic (random rate 1747)
r23_views,2026-12-25,3f60cee,views,,,,,,,,hand-off views of both revisions; timing models within +2.0 ps setup and +7.5 ps hold (ctl_clk_en) of the routed blocks
r24_release,2026-12-25,fbf5320,signoff,3.8,0.0,6.3,0,0,39307,57.8,release 1.0: make signoff SIGNOFF_FLAGS=--release from a clean clone; SIGNOFF PASS iommu-a and iommu-b (B setup +13.3 ps hold +6.5 ps) at the release bars; own scripts and views pass
r25_eco1_layout,2026-12-25,a5dbb62,route,2.5,0.0,5.9,0,0,39326,57.8,ECO 1 on revision A's 1.0 database: 115 patch cells (18.2 um2); four script versions (drain bit -82.7 -> -46.2 -> -22.2 routed -> +41.6 routed); revision B +4.9 ps setup (OpenROAD) and 64.0% placed
r26_models_hold,2026-12-25,3a7adfc,views,,,,,,,,timing models of release 1.0's databases: input wire left out of hold and check tables raised to the timer; no arc optimistic (nearest -0.67 ps); was +7.5 ps hold on ctl_clk_en and +5.9 ps setup on rsp_ready[2]
r27_eco1_signoff,2026-12-25,114a659,signoff,3.8,0.0,6.3,0,0,39326,57.8,ECO 1: SIGNOFF PASS iommu-a-eco1 and iommu-b-eco1 with --record (30 passed) and at the release bars (31 passed); B setup +12.3 ps hold +6.5 ps; 0 cells moved and 128 added in each; views of both with no optimistic arc
r28_eco2_layout,2026-12-25,2f9d718,finish,2.5,0.0,5.8,0,0,39417,57.94,ECO 2 on revision A's 1.1 database: 83 spare groups (91.23 um2 with 8 delay cells); eight script versions (hold -0.5 -> -2.3 -> +4.8 -> +6.0 -> +5.9 -> +5.8 ps routed); revision B 1515 cells downsized (88.35 um2) to 64.00% placed with setup +6.1 and hold +5.8 ps (OpenROAD)
r29_eco2_signoff,2026-12-25,2f9d718,signoff,3.8,0.0,6.8,0,0,39417,57.94,ECO 2: SIGNOFF PASS iommu-a-eco2 and iommu-b-eco2 with --record (30 passed) and at the release bars by make signoff from a clean clone at 40bbed6 (30 passed; lock N/A outside the checkout); all six release DEFs rebuilt byte-identical; B setup +12.2 ps hold +6.3 ps; 0 cells moved and 1004 added in each; 1515 resized in B; CI 17 min
r30_eco3_layout,2026-12-26,bbda0f3,finish,2.5,0.0,5.8,0,0,39417,57.94,ECO 3 on both 1.2 databases: 55 spare cells of nine groups wired in metal (49 gates 4 BUFx2 2 flops); list proved against the patched synthesis after four runs against the RTL ended without a relation between the registers; longest xp33 net 27.8/28.0 um; 65 nets rerouted and 29 stubs; 0 router violations; B setup +5.9 hold +5.8 ps (OpenROAD)
r31_clock_slew,2026-12-26,8f62ecc,signoff,,,,,,,,clock slew at the registers traced: spare_068_flop and spare_065_flop stubs (55 and 32 um) on two walker-strip leaves set 53.8/56.2 ps; a 20 um stub more there reads 58 to 62 ps
r32_eco3_signoff,2026-12-26,1426506,signoff,3.8,0.0,6.8,0,0,39417,57.94,ECO 3: SIGNOFF PASS iommu-a-eco3 and iommu-b-eco3 with --record (30 passed); 0 cells added removed moved resized; 115 nets rerouted (21 neighbours beyond the script's 94); B setup +12.0 ps hold +6.3 ps; clock slew unchanged
r33_release,2026-12-26,a9a5e22,signoff,3.8,0.0,6.8,0,0,39417,57.94,make signoff SIGNOFF_FLAGS=--release as one command from a clean clone: releases 1.0 to 1.3 rebuilt with all eight DEFs byte-identical; SIGNOFF PASS iommu-a-eco3 and iommu-b-eco3 at the release bars (30 passed; lock N/A outside the checkout; record 21/21); CI passed in a clean clone in 1255 s
r34_fast_first_run,2026-12-26,1e8e293,signoff,-20.2,-55.4,3.0,,,,57.92,1.25 GHz grade first run on revision A's flow unchanged: only the request handshake fails at sign-off (4 endpoints); failing endpoints by class at placement behind the tree and at global routing; gates 60 um east of the request pins
r35_fast_handshake,2026-12-26,b06fd47,global_route,-20.9,,,,,,,handshake region on the request pins with the revision B strip freed: 204 to 114.8 ps inside the block (layout tool); request outputs held out of hold repair
r36_fast_spares_pins_eco,2026-12-26,76d1a9f,signoff,14.5,0.0,8.1,,,,57.98,spares placed before the tree (86 groups every spare item passes clock slew 52.0 ps); every pin from revision A's table (907 of 907 identical); routed hold repair (sign-off hold -1.4 to +8.1 ps)
r37_fast_signoff,2026-12-26,76d1a9f,signoff,14.5,0.0,8.1,,0,14913.7,57.98,SIGNOFF PASS iommu-a-fast with --record (28 passed); drop 2.96% VDD; own checks and views pass; SLVT 12.59% power 265.9 mW
r38_release,2026-12-26,4c2cf0b,signoff,14.5,0.0,8.1,,0,14913.7,57.98,make signoff SIGNOFF_FLAGS=--release as one command from a clean clone in 4238 s: releases 1.0 to 1.4 rebuilt with all nine DEFs byte-identical; SIGNOFF PASS iommu-a-fast at the release bars (28 passed; record 21/21; lock N/A outside the checkout); own checks and views passed; CI passed in a clean clone in 1505 s
r39_c_first_run,2026-12-26,b728802,signoff,1.7,0.0,4.5,0,2,14116.5,65.75,revision C first run on the designed floorplan without spares: classes at placement behind the tree and at global routing (only the handshake fails behind the tree -9.2 ps layout tool); sign-off slack passes (+1.7/+4.5 ps) one scan link 5 ps over slew; 11 gcell edges over adjusted capacity; drop 1.96% VDD 1.46% VSS; 2 router shorts VDD-VSS on M6 at the replacement arrays
r40_c_spares_grid,2026-12-26,b728802,signoff,15.8,0.0,8.3,0,0,14990.5,65.91,revision C with 96 spare groups (reset distribution out of the credit keep-out and kept channel rows freed; a credit-counter region dropped: -88 ps at global routing) and M6 pairs moved off core straps (0 router violations); whole sign-off 28 passed all but record; 20 gcell edges over adjusted capacity; drop 1.96% VDD 1.46% VSS (3.01%/2.25% without revision B's grid additions)
r41_c_signoff,2026-12-26,9e88f52,signoff,15.8,0.0,8.3,0,0,14990.5,65.91,SIGNOFF PASS iommu-c with --record (28 passed); own checks and cases pass (SLVT 14.62% early drop 1.90/2.60% equivalence clock slew 43.9 ps spares 96 groups pins on their edges); views pass with a 5.0 ps guard band (1.5 ps read output hold +3.2 ps optimistic); power 251.2 mW wire 1.147 m
r42_release,2026-12-26,0e749f9,signoff,15.8,0.0,8.3,0,0,14990.5,65.91,make signoff SIGNOFF_FLAGS=--release as one command from a clean clone in 5115 s: releases 1.0 to 1.5 rebuilt with all nine earlier DEFs byte-identical and revision C's DEF equal to r41's; SIGNOFF PASS iommu-c at the release bars (28 passed; record 21/21; lock N/A outside the checkout); own checks classes and views passed; CI passed in a clean clone in 1998 s
r43_eco4_design,2026-12-27,7867aad,rtl,,,,,,,,ECO 4 RTL and bench: the new bench check fails release 1.3's RTL in the three invalidate runs (57 errors each) and passes the patched RTL in all twelve; four planted faults caught; the message model finds the fault without the move (5974899 states) and passes with it
r44_eco4_layouts,2026-12-27,5d241e6,finish,-32.5,-91.5,5.6,,0,15070.8,57.98,ECO 4 on A B the grade and C: 289 patch cells with six flops and 96 taps; B downsizes 500 cells (29.16 um2) and places its stale-slot trees by the match registers after 145 and 91 router violations; 0 router violations in all four; layout tool A -32.5 B -20.9 grade -25.0 C -6.1 ps
r45_eco4_signoff,2026-12-27,5d241e6,signoff,3.8,0.0,6.8,,0,15070.8,57.98,SIGNOFF PASS with --record for iommu-a-eco4 (30) iommu-b-eco4 (30) iommu-a-fast-eco4 (29) and iommu-c-eco4 (29); no cell moved or removed; B 500 resized; own checks views and mutant proofs pass; setup A +3.8 B +12.0 grade +14.0 C +14.6 ps; patch paths +29.9 ps at worst (C)
r46_release,2026-12-27,ef6bd6b,signoff,3.8,0.0,6.8,,0,15070.8,57.98,make signoff SIGNOFF_FLAGS=--release in a clean clone: all 14 DEFs of releases 1.0 to 1.6 byte-identical; SIGNOFF PASS at the release bars for iommu-a-eco4 (30) iommu-b-eco4 (30) iommu-a-fast-eco4 (29) iommu-c-eco4 (29) with r45's figures and record 21/21; the grade's and C's first runs failed on a full disk and were repeated by hand so the command exited 2; own checks and views passed; CI of d6be976 with four job slots passed in 1316 s
r47_release,2026-12-27,abbd2d7,signoff,3.8,0.0,6.8,,0,15070.8,57.98,make signoff SIGNOFF_FLAGS=--release as one command in a clean clone ended with exit 0 in 14320 s: all 14 DEFs of releases 1.0 to 1.6 byte-identical; SIGNOFF PASS at the release bars for iommu-a-eco4 (30) iommu-b-eco4 (30) iommu-a-fast-eco4 (29) iommu-c-eco4 (29) with record 21/21 and the figures of r45 and r46; own checks mutant proofs and views passed
