Floorplan checks of the gate and the top on bad inputs
======================================================

The floorplan check now covers the gate partition and the top as well as the lane. Each new check
was run once on a bad input to see it fail. The inputs were copies of the placed DEFs of the runs in
the gate and top records, or copies of the flow's settings, changed as listed. None of them is kept
in the repository.

==============================  ===========================================  ==============================================
check                           bad input                                    result
==============================  ===========================================  ==============================================
die aspect (top)                planned 1.40:1                               ``die 294.300 x 235.440 um is 1.250:1,
                                                                             planned 1.40:1``
planned macro place             gate's u_norm0 planned at y = 90 um          ``u_norm0 at (0.000 84.000), planned
                                                                             (0.000 90.000)``
gate column                     u_gate moved 3 um east in the DEF            ``is no full-height centre column``
lane corner and orientation     u_lane1 turned to R0 in the DEF              ``u_lane1 is R0 in the south west, planned MX``
channels                        u_lane1 moved 4 um south in the DEF          ``west middle channel is 14.776 um``
pin sides, M6 and M7            egress planned on the west edge              67 pins off their edge
mesh                            M7 straps and V6 vias taken out              ``grid uses M1 M2 M3 M5 M6, planned a mesh on
                                                                             M6 and M7``
partition supply vias           M5 to M6 vias taken out                      ``VDD reaches no M5 supply pin of u_gate from M6``
                                                                             and the same for every lane and VSS
pins clear of supply wires      the lane with its pins placed before the     ``14 signal pins overlap supply wires``
                                grid (a real fault)
logic regions                   bus stage 1 planned in the south strip       ``u_net_stage1 has 514 of 514 cells outside its
                                                                             region``
legal placement first           the moved-lane DEF above                     ``placement cannot be legalized`` and the legalizer's error
==============================  ===========================================  ==============================================

Two stage checks changed as well and were tried the same way in a session on the top's floorplan:

==============================  ===========================================  ==============================================
check                           bad input                                    result
==============================  ===========================================  ==============================================
partition pins on tracks        u_lane1 placed at y = 4.320 um with -exact   ``152 signal pins lie off the routing tracks``
asynchronous inputs             the level's asynchronous_inputs unset        ``timing setup is incomplete: 4 items``
==============================  ===========================================  ==============================================

The supply-pin layer test (M5 for a partition, M7 for the top) was only seen failing together with
the mesh test, because the same bad DEF took out both, and its message was the mesh's. The check
of a global placement legalizes it in its own session, so on CI's placed.def it judges the
keep-outs that the legalizer would give, not the DEF as written.
