run,level,netlist,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
lane-pdn-split,lane,stand-in,3_pdn (failed),,,,,,2111,51.5,lane-pdn-split.rst
lane-halo,lane,stand-in,5_gpl,,,,0.0994,,2322,71.8,lane-halo.rst
lane-checks,lane,stand-in,5_gpl (bad inputs),,,,,,,,lane-checks.rst
lane-first,lane,lane RTL,7_detail,-150.5,-1106.3,2.3,0.0995,,3637,51.5 at floorplan,lane-first.rst
lane-setup-repair,lane,lane RTL,7_detail,62.7,0.0,2.2,0.0995,,3576,51.5 at floorplan,lane-first.rst
gate-first,gate,work tree (41625 cells),7_detail,62.1,0.0,24.8,,,7164,51.4 at floorplan,gate-first.rst
gate-shared-units,gate,work tree (36487 cells),7_detail,66.9,0.0,-5.5,,,,51.4 at floorplan,gate-first.rst
gate-scan-west,gate,work tree (36487 cells),7_detail,30.0,0.0,-4.4,0.0987,,6344,51.7 at floorplan,gate-first.rst
lane-pins-grid,lane,work tree (17527 cells),7_detail,48.9,0.0,5.6,0.0996,,3461,51.4 at floorplan,lane-pins-grid.rst
engine-pins,engine,top with partition boxes,3_pins (failed),,,,,,,,engine-first.rst
engine-endpoints,engine,top with partition boxes,5_gpl (failed),,,,,,,,engine-first.rst
engine-regions,engine,top with partition boxes,7_detail,-10.5,-16.4,26.7,0.0980,,,,engine-first.rst
engine-grid-first,engine,top with partition boxes,7_detail,-417.0,-476.1,28.4,,,,,engine-first.rst
engine-chains-west,engine,top with partition boxes,7_detail,-270.1,-270.1,26.8,,,,,engine-first.rst
engine-net-chain-ports,engine,top with partition boxes,7_detail,-30.0,-54.1,27.3,,,,,engine-first.rst
engine-mesh-slots,engine,top with partition boxes,7_detail,91.3,0.0,22.7,0.0974,,2804,34.9 of channels,engine-first.rst
floorplan-checks-top,gate and engine,as above,7_detail (bad inputs),,,,,,,,floorplan-checks-top.rst
lane-clock-tree,lane,lane RTL,8_cts,27.7,0.0,7.5 (FF),,,3583,51.5 at floorplan,lane-clock-tree.rst
lane-grt-first,lane,lane RTL,9_grt (failed),27.7 (8_cts),,7.5 (FF),41% of core (max 1169%),,3583,51.5 at floorplan,lane-congestion.rst
lane-grt-scale-west,lane,lane RTL,9_grt (failed),2.0 (8_cts),,6.6 (FF),17% of core (max 165%),,3568,51.5 at floorplan,lane-congestion.rst
lane-grt-tall-strip,lane,lane RTL,9_grt (failed),24.4 (8_cts),,6.6 (FF),18% of core (max 159%),,3598,47.7 at floorplan,lane-congestion.rst
lane-grt-split-select,lane,lane RTL a329901,9_grt (failed),30.6 (8_cts),,6.0 (FF),18% of core (max 144%),,,51.5 at floorplan,lane-congestion.rst
gate-route-first,gate,gate RTL,11_final (route stopped on 4 markers),16.1,0.0,10.4 (FF),0,4,6518,51.7 at floorplan,gate-route.rst
gate-route-second,gate,gate RTL,11_final (route stopped on 4 markers),48.9,0.0,10.5 (FF),0,4,6568,51.7 at floorplan,gate-route.rst
engine-cts-scan-enable,engine,top with partition boxes,8_cts (failed),,,,,,,,engine-clock-tree.rst
engine-cts-gates-moved,engine,top with partition boxes,8_cts,32.1,0.0,5.7 (FF),,,,,engine-clock-tree.rst
engine-cts-pins-delayed,engine,top with partition boxes,8_cts,36.9,0.0,7.3 (FF),,,,,engine-clock-tree.rst
engine-grt-first,engine,top with partition boxes,9_grt (failed),21.8 (8_cts),0.0,7.1 (FF),14% of die (max 306% placed),,,,engine-clock-tree.rst
engine-cts-head,engine,top with partition boxes,8_cts,-258.5,-9261.2,7.8 (FF),,,,,engine-clock-tree.rst
gate-route-gap,gate,gate RTL,11_final,28.5,0.0,8.1 (FF),0,0,6608,51.7 at floorplan,gate-route.rst
lane-grt-committed,lane,lane RTL a329901,9_grt (failed),3.5 (8_cts),,7.7 (FF),21% of core (max 176%),,,52.2 at floorplan,lane-congestion.rst
gate-route-final,gate,gate RTL,11_final,12.2,0.0,8.7 (FF),0,0,6623,51.7 at floorplan,gate-route.rst
lane-grt-write-split,lane,lane RTL 26e6e9c,9_grt (failed),36.4 (8_cts),,6.8 (FF),31% of core (max 222%),,,51.7 at floorplan,lane-congestion.rst
gate-make-clean,gate,gate RTL (HEAD),11_final + GDS + views (make),15.0,0.0,9.5 (FF),0,0,6638,51.7 at floorplan,gate-route.rst
lane-grt-operand-registers,lane,lane RTL (operand registers),9_grt (failed),34.4 (8_cts),,6.3 (FF),14% of core (max 132%),,,51.7 at floorplan,lane-route.rst
lane-grt-write-bus,lane,lane RTL 4f05f9b,10_route (1 marker),18.2,,5.8 (FF),0,1,,51.7 at floorplan,lane-route.rst
lane-route-final,lane,lane RTL 4f05f9b,11_final + GDS + views,48.1,0.0,10.3 (FF),0,0,3810,51.7 at floorplan,lane-route.rst
gate-signoff,gate,4bf1eee RTL (36975 cells),signoff PASS,22.9,0.0,9.4,0,0,6740,80.3 with fill and macros,gate-signoff.rst
engine-grt-before,engine,top HEAD (partition boxes),5_gpl + global-route probe (failed),,,,18% of die (max 322%),,,,engine-route.rst
engine-net-holds,engine,top HEAD (partition boxes),5_gpl + global-route probe (failed),,,,18% of die (unchanged),,,,engine-route.rst
engine-regions-bus,engine,top HEAD (partition boxes),5_gpl + global-route probe,85.1 (7_detail),0.0,,0,,2464,,engine-route.rst
engine-grt-limit-repair,engine,top HEAD (partition boxes),9_grt (failed),-264 (repair),,,7% of die (max 174%),,,,engine-route.rst
engine-route-lane-obs,engine,top 4bf1eee (partition boxes),10_route (markers),37.1 (9_grt),,,0,10047,,,engine-route.rst
engine-route-signoff,engine,top 4bf1eee (partition boxes),11_final + views (stand-in lane),102.1 (sign-off),0.0,19.7 (FF sign-off),0,0,3060,,engine-route.rst
lane-signoff,lane,dcaf48a RTL (18730 cells),signoff PASS,53.4,0.0,10.6,0,0,3927,51.7 at floorplan,lane-signoff.rst
engine-signoff,engine,dcaf48a RTL (9111 cells; 22882 placed),signoff FAIL (5 checks; 3 after configuration fixes),73.0,0.0,16.7,0,0,3156,channels,engine-signoff.rst
checks-release,all,dcaf48a RTL,project checks (5 fail),,,,,,,,checks-release.rst
checks-release-fix,all,dcaf48a RTL,check-targets and check-outline on the release layouts (pass),,,,,,,,checks-release.rst
lane-sram-lvt,lane,dcaf48a RTL (18730 cells),10_route (stopped at its start),-44.1 (9_grt),,11.0 (FF),0,,,51.7 at floorplan,lane-sram-lead.rst
lane-sram-hold-margin,lane,dcaf48a RTL (18730 cells),10_route (stopped at its start),-38.1 (9_grt),,6.4 (FF),0,,,51.7 at floorplan,lane-sram-lead.rst
lane-sram-grt-rounds,lane,dcaf48a RTL (18730 cells),11_final (scan enable 169.0 ps),19.8,0.0,10.1 (FF),0,,,51.7 at floorplan,lane-sram-lead.rst
lane-sram-route-target,lane,dcaf48a RTL (18730 cells),11_final (scan enable 172.2 ps),45.3,0.0,12.7 (FF),0,0,,51.7 at floorplan,lane-sram-lead.rst
lane-sram-scan-root,lane,dcaf48a RTL (18730 cells),11_final (scan enable 176.8 ps),46.1,0.0,11.1 (FF),0,0,,51.7 at floorplan,lane-sram-lead.rst
lane-sram-scan-root-net,lane,dcaf48a RTL (18730 cells),11_final (scan enable 149.0 ps),45.3,0.0,11.4 (FF),0,0,,51.7 at floorplan,lane-sram-lead.rst
lane-sram-lead,lane,dcaf48a RTL (18730 cells),11_final + GDS + views,45.1,0.0,10.5 (FF),0,0,3785,51.7 at floorplan,lane-sram-lead.rst
lane-sram-lead-signoff,lane,dcaf48a RTL (18730 cells),signoff PASS,52.7,0.0,10.1,0,0,3890,51.7 at floorplan,lane-sram-lead.rst
engine-closure-ir-sides,engine,dcaf48a RTL (release synthesis),10_route (markers),69.1 (9_grt),,20.0 (9_grt),0 (748 gcell edges over target),1084,,,engine-closure-ir.rst
engine-closure-ir-offset,engine,dcaf48a RTL (release synthesis),9_grt (failed: clock net 189 ps),-273.7 (9_grt),,2.6 (9_grt),0,,,,engine-closure-ir.rst
engine-closure-ir-repair,engine,dcaf48a RTL (release synthesis),9_grt (failed: bus driver under dont_touch),-144.5 (9_grt),,21.7 (9_grt),0 (18 gcell edges over target),,,,engine-closure-ir.rst
engine-closure-ir,engine,dcaf48a RTL (release synthesis; 23180 placed),11_final + signoff ir and slack (drop 0.79% VDD / 0.85% VSS),48.6 (sign-off),0.0,19.4 (FF sign-off),0,0,3081,channels,engine-closure-ir.rst
engine-closure-clock-1,engine,dcaf48a RTL (release placement),10_route (3259 markers after post-route repair),23.9 (flow; before the repair),,18.3 (FF flow; before the repair),0,3259,,channels,engine-closure-clock.rst
engine-closure-clock-2,engine,dcaf48a RTL (release placement),11_final + signoff slack/electrical/clocks (slew 69 pins over),28.1 (sign-off),0.0,17.3 (FF sign-off),0,0,,channels,engine-closure-clock.rst
engine-closure-clock-3,engine,dcaf48a RTL (release placement),10_route (stopped: clock net 85.9 ps),23.3 (flow),0.0,20.3 (FF flow),0,0,,channels,engine-closure-clock.rst
engine-closure-clock-4,engine,dcaf48a RTL (release placement),11_final + signoff slack/electrical/clocks (slew 28 pins over),28.1 (sign-off),0.0,19.4 (FF sign-off),0,0,,channels,engine-closure-clock.rst
engine-closure-slew-1,engine,dcaf48a RTL (release placement),10_slew (failed: 8 nets over 105 ps after one round),30.0 (flow),,19.2 (FF flow),0,0,,channels,engine-closure-slew.rst
engine-closure-slew-2,engine,8cb666e main (integration build),10_slew (failed: 3 nets over 105 ps after three rounds) + 11_final by hand + signoff slack/electrical (slew 3 pins over),55.6 (sign-off),,18.6 (FF sign-off),0,0,,channels,engine-closure-slew.rst
engine-closure-slew-3,engine,6d63c32 main (integration build),11_final + GDS + signoff slack/electrical/clocks/ir (slew passes; worst 118.7 ps),64.2 (sign-off),0.0,9.6 (FF sign-off),0,0,,channels,engine-closure-slew.rst
eco-lane-trial,lane,dcaf48a RTL (release lane),ECO 11_final + views (6 rounds),53.4 (sign-off),0.0,6.4 (FF sign-off at 10 ps),,0,,,eco-trial.rst
eco-lane-vt,lane,dcaf48a RTL (release lane),ECO 11_final + views (3 rounds; faster Vt first),53.4 (sign-off),0.0,6.4 (FF sign-off at 10 ps),,0,3928.9,,eco-trial.rst
eco-lane-int,lane,main 8cb666e (integration lane),ECO 11_final + views (3 rounds; faster Vt first),52.7 (sign-off),0.0,5.5 (FF sign-off at 10 ps),,0,3891.7,,eco-trial.rst
eco-gate-trial,gate,dcaf48a RTL (release gate),ECO 11_final + views (1 round),15.0,0.0,6.1 (FF at 10 ps),,0,,,eco-trial.rst
eco-engine-trial,engine,dcaf48a RTL (release top),ECO 6 rounds (failed: 4 pins over 90 ps),20.2,0.0,12.8 (FF at 10 ps),,0,,,eco-trial.rst
eco-lane-closed,lane,6d63c32 main (closed base; integration lane),ECO 11_final + views (3 rounds) + whole lane_eco sign-off (PASS),52.7 (sign-off),0.0,5.5 (FF sign-off at 10 ps),,0,3891.7,,eco-closed-base.rst
eco-gate-closed,gate,6d63c32 main (closed base; integration gate),ECO 11_final + views (1 round) + whole gate_eco sign-off (PASS),22.3 (sign-off),0.0,5.0 (FF sign-off at 10 ps),,0,6734.4,80.2,eco-closed-base.rst
eco-engine-closed-0,engine,6d63c32 main (closed base top),ECO 6 rounds (failed: 6 pins over 90 ps),73.0 (flow),0.0,6.3 (FF flow at 10 ps),,0,,,eco-closed-base.rst
eco-engine-closed-1,engine,6d63c32 main (closed base top),ECO 11_final + views (3 rounds; halfway buffers legalized beside their drivers),76.0 (flow),0.0,6.3 (FF flow at 10 ps),,0,,,eco-closed-base.rst
eco-engine-closed-2,engine,6d63c32 main (closed base top),ECO 11_final + views (5 rounds) + signoff placement/frozen/slack/electrical (frozen fails; slew 19 pins over),53.0 (sign-off),0.0,11.7 (FF sign-off at 10 ps),,0,3095.1,,eco-closed-base.rst
eco-engine-closed-3,engine,6d63c32 main (closed base top),ECO 11_final + views (4 rounds) + whole engine_eco sign-off (FAIL: slew 1 pin over; record),52.1 (sign-off),0.0,11.2 (FF sign-off at 10 ps),,0,3094.3,94.8,eco-closed-base.rst
release-base-3,all,dedf8ab main,make signoff from an empty build: SIGNOFF PASS lane/gate/engine + make checks pass (3128 s),65.7 (top sign-off),0.0,9.6 (top FF sign-off),0,0,3083.7 (top),channels,release-base.rst
release-base-1,all,6d63c32 main,make signoff from an empty build: SIGNOFF PASS lane/gate/engine; make checks failed the top's flat slew (1 pin) (2730 s),64.2 (top sign-off),0.0,9.6 (top FF sign-off),0,0,3084.6 (top),channels,release-base.rst
checks-eco,all,eco2 tree (closed base and its ECO; top ECO third attempt),make checks-eco (pass; 108 s),14.4 (top flat),0.0,6.2 (top FF flat at 10 ps),,,,,checks-eco.rst
checks-eco-bad,all,eco2 files with ECO files left out or taken from the base,make checks-eco on bad inputs (every group fails),,,,,,,,checks-eco.rst
eco-release,engine,dedf8ab base (release-base) + 92ff306 ECO stage,ECO 11_final + views (7 rounds; 403 of 686 cells),66.6 (flow on sign-off's extraction),0.0,6.8 (FF flow at 10 ps),,0,3090.0,94.8,eco-release.rst
eco-release-copy,all,dedf8ab base + 92ff306 ECO,whole lane_eco and gate_eco sign-off PASS; engine_eco 25 passed (pending rows and the gate report missing) then power/ir/electrical/levels PASS,66.5 (top sign-off),0.0,11.8 (top FF sign-off at 10 ps),0,0,3090.0 (top),94.8,eco-release.rst
ci-9bcbeec,all,9bcbeec main,.ci/run from a clean clone with an empty HOME: CI passed (785 s),,,,,,,,ci.rst
ci-681e9ae,all,681e9ae main,.ci/run from a clean clone with an empty HOME: CI passed (794 s),,,,,,,,ci.rst
release-1.0,all,92ff306 main,make signoff (both revisions; --release) from an empty build: SIGNOFF PASS lane/gate/engine and lane_eco/gate_eco/engine_eco; make checks and checks-eco pass; make handoff 39+39 files (5480 s + 58 s),66.5 (top ECO sign-off),0.0,11.8 (top ECO FF sign-off at 10 ps),0,0,3090.0 (top ECO),94.8,release-1.0.rst
hold-count-rebuild,all,92ff306 layouts + 4b67637 flow,8_cts to 11_final of every level and every ECO on a copy of release-1.0 (same final.v and final.def); hold cells counted: lane 2.53% / gate 1.85% / top 11.84% (over 10%),67.1 (top flow SS),,8.8 (top flow FF),,,3083.7 (top),,hold-count.rst
release-1.1-trial,lane+gate+top,c6cd934 main + trial settings,lane and gate to GDS; gate sign-off FAIL (structure: scan_out drivers; record); top stopped at 8_cts (core_clk register 53.1 ps off the mean; limit 40),22.6 (gate sign-off SS),0.0,8.6 (gate sign-off FF),0,0,6441.7 (gate),,release-1.1-trial.rst
lane-no-keep-1.1,lane,18735 cells (release 1.0 RTL),lx1 to lx12: none passed the flow's checks (global route -40.9 / -28.7 ps; scan-enable net 341.9 and 560.9 ps; scan-enable root 127.4 ps; pin-strip overflow; clock net 90.0 ps; 1240 route violations); routed lx4/lx5 held 24301/24294 cells,45.8 (lx5 flow SS after repair),0.0,12.9 (lx5 flow FF),,0,3763.9 (lx5),,release-1.1-lane.rst
top-1.1-attempts,top,9116 cells (release 1.0 RTL),tk: 8_cts stopped (53.1 ps off the mean); T2/TA: finished flow but slew stage left 146 to 200 ps; A1: sign-off failed slew (120.5 ps) and net_clk port skew (57.1 ps),61.5 (TA flow SS),0.0,7.6 (TA flow FF),,0,2921.9 (A1),,release-1.1-top.rst
release-1.1-base,all,main (this record's commit),every level to GDS on a build tree; SIGNOFF OPEN lane/gate/engine (goals in signoff/pending); make checks parts pass but engine_cells; top ECO 382 of 651 cells with SIGNOFF PASS (lane_eco and gate_eco and engine_eco),63.5 (top sign-off SS),0.0,8.9 (top sign-off FF),,0,2989.6 (top),,release-1.1-base.rst
recovery-partitions-1.1,lane+gate,18735 / 36983 cells (release 1.0 RTL),ip1 to ip6 to GDS; ip6: lane 24633 cells (goal met) and gate 45872 cells (goal met); lane cell power 4.79 mW (goal met) and gate 9.13 mW (missed); lane ECO 435 of 738 cells at +7.1 ps once the ECO sized failing paths in place,53.1 (lane ip6 sign-off SS),0.0,8.4 (lane ip6 sign-off FF),0,0,3788.0 (lane ip6),,release-1.1-recovery.rst
recovery-top-1.1,top,9116 cells (release 1.0 RTL),T1 to T4 against the recovered partitions: T2 global route overflow in the east side channel; T3/T4 finished but two pins over 120 ps (129.85 / 124.77 ps; 121.98 ps in T4) in the flow; 21466 cells,84.4 (T3 flow SS),0.0,11.2 (T3 flow FF),,0,3062.1 (T3),,release-1.1-recovery.rst
release-1.1,all,8cbe418 (clean clone),both revisions to GDS and hand-off; --release: lane/gate/engine SIGNOFF FAIL on the pending goals only (and levels at the top); lane_eco/gate_eco/engine_eco SIGNOFF PASS; make checks and checks-eco pass but engine_cells (186937 / 187129); base DEFs equal to release-1.1-base,63.5 (top sign-off SS),0.0,8.9 (top sign-off FF),,0,2989.6 (top),,release-1.1.rst
release-1.1-integration-parts,lane+gate,18735 / 36983 cells (release 1.0 RTL),ip7 lane (strong port drivers) and ip6 gate to GDS with whole sign-off and ECO: every check but record passed except the gate's cell power goal (9.128 mW); lane 24614 cells and 4.787 mW (goals met); ECO 430 of 738 and 477 of 1376 cells,51.2 (lane sign-off SS),0.0,8.7 (lane sign-off FF),0,0,3787.0 (lane),85.1 (lane),release-1.1-integration.rst
release-1.1-integration-top,top,9116 cells (release 1.0 RTL),T5 to T7 against ip7 and ip6: T5 and T6 left 4 and 3 pins over 120 ps (worst 167.9 ps); T7 stopped on hold at FF (-2.8 ps) with one pin at 130.6 ps; 20946 cells (T5),85.2 (T5 flow SS),0.0,1.4 (T5 flow FF),,0,2944.2 (T5),,release-1.1-integration.rst
release-1.2-parts,lane+gate,18735 / 36983 cells (release 1.0 RTL),lane of ip7 (DEF byte-identical) and the gate with power recovery and a tap buffer on the north state SRAM's clock to GDS with whole sign-off: every check but record passed and the goals' pending rows can go; gate 45781 cells and 9.098 mW; lane 24614 cells and 4.787 mW,38.8 (gate sign-off SS),0.0,10.0 (gate sign-off FF),0,0,6493.9 (gate),,release-1.2-top.rst
release-1.2-top,top,9116 cells (release 1.0 RTL),tries A1 to B2 of the crossing plan; B1 to GDS and whole sign-off: every check passed but levels (partitions not signed off) goals (21640 cells and 8.87 mW) and record; floorplan check fails 12 cells off side and 46 nets without bridge,73.6 (top sign-off SS),0.0,8.1 (top sign-off FF),0,0,3081.8 (top),,release-1.2-top.rst
release-1.2-tries,top,9116 cells (release 1.0 RTL),tries B3 to B5 of holding cells to their sides: B3 stopped on the tree budget (262.5 ps at FF against 250 +/- 12); B3b (placer's repairs undone) had channels over their ceilings and 266 route violations after 7 iterations and was stopped; B4 routed and finished with 5 unbridged strip nets; B5 passed the floorplan check but its hold cells were 11.06% of its cell area,62.3 (B4 flow SS),0.0,14.9 (B4 flow FF),0,0,3029.7 (B4),,release-1.2-sides.rst
release-1.2,all,18730 / 36975 / 9111 cells,make signoff --record from a clean clone of 53b92ca (not --release since sign-off refuses to record there): lane and gate SIGNOFF PASS; top SIGNOFF OPEN on its goals alone (21572 cells and 9.16 mW); make checks pass but the 5 unbridged strip nets and the engine's 165809 cells,55.2 (top sign-off SS),0.0,14.9 (top sign-off FF),0,0,3029.7 (top),,release-1.2.rst
release-1.3-top-builds,top,9025 cells (release 1.3 RTL),builds 1 to 3 of the top: 1 stopped at placement (a port net across the column); 2 stopped at the clock tree (egress word banks 42.5 ps ahead of the mean); 3 routed but its hold cells were 10.19% of its cell area and one flat pin read 121.3 ps,72.6 (build 3 flow SS),0.0,16.0 (build 3 flow FF),0,0,3087.5 (build 3),,release-1.3.rst
release-1.3,all,18730 / 36436 / 9025 cells,make layout and each level's sign-off with --record from a clean clone (61d0189 to d9559b5): lane SIGNOFF PASS; gate FAIL on its power goal (9.23 mW); top FAIL on levels with its goals open; make checks pass but the 4 unbridged strip nets and the engine's 166529 cells; lane and gate ECO pass; the top's ECO stopped with 9 pins over 90 ps,81.5 (top sign-off SS),0.0,11.4 (top sign-off FF),0,0,3066.0 (top),,release-1.3.rst
release-1.3-gate-power,gate,36436 cells (release 1.3 RTL),attempts 2 to 4 at the gate's power goal to GDS and sign-off power: undoing the placer's repairs 9.406 mW; taking out repair buffers with over 100 ps of setup slack 9.181 mW (all at once) and 9.187 mW (one at a time); repairs that spend slack on area 9.210 mW; none kept,+32.1 / +32.1 / +39.9 / +32.7 (sign-off SS),0.0,+9.9 / +9.1 / +9.4 / +10.1 (sign-off FF),0,0,,,release-1.3-closing.rst
release-1.3-eco-wide,top,9025 cells (release 1.3 RTL),trial of the top's ECO that gave 13 held bus and bridge wires a rule of twice the width: the router kept the least width and after 4 rounds 7 pins were over 90 ps (worst 112.8 ps); stopped and not kept,41.4 (round 4 ECO extraction SS),0.0,6.5 (round 4 ECO extraction FF),0,0,,,release-1.3-closing.rst
release-1.3-rebuild,all,18730 / 36436 / 9025 cells,make layout and make eco from a fresh clone of 381b934 on release 1.3's build tree: every final DEF and SPEF equal to release 1.3's; the top's ECO written with 9 pins over 90 ps; ECO sign-off lane and gate PASS and top OPEN on those pins; make checks-eco pass but flat slew (13 pins) and the outline and the ECO engine's 167606 cells; make handoff 39 files a revision,42.0 (top ECO sign-off SS),0.0,6.2 (top ECO sign-off FF),0,0,3074.3 (top ECO),,release-1.3-closing.rst
