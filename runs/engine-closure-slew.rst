Top slew repair after detailed routing
======================================

The routed top meets setup and hold, and its port skew, flat skew and IR drop pass, but sign-off
still finds pins over the 120 ps transition limit of ``constraints/engine.sdc`` at every corner.
Run ``engine-closure-clock`` traced them to the detailed router's detours in the east side channel
and the middle channels, where a net spanning 46 um was routed 137 um long. The global routes read
no pin over 120 ps, so the misses only show on the extracted wires, and they fall on other nets
in each run. A post-route ``repair_design`` with a 30% margin changed 1,210 cells and left the
router at 3,259 markers, so the fix has to be much smaller than that.

Slew stage
----------

The top now has a stage ``10_slew`` between ``10_route`` and ``11_final`` (``flow/engine_slew.tcl``,
listed in ``ROUTE_STAGES_engine``). The finish reads the database of the stage that make names in
``ROUTED_STAGE``, so lane and gate still finish from ``10_route``. The stage works on the flow's own
extraction, with scan_en's case lifted so that the scan-enable tree is seen:

#. Every net with a pin over 105 ps at SS gets its driver sized up one drive at a time, within the
   same function and threshold, until the net is under 105 ps on its present wires. A net that the
   largest driver leaves slow gets one BUFx12f at the centre of its loads beyond half the farthest
   load's distance. The bus repeaters (fixed in their rows) and the partitions' pins are left alone.
#. Every other net over 90 ps gets the same sizing where sizing alone brings it under 90 ps. Those
   sizes are undone if the worst setup slack at SS falls by more than 1 ps, and a cell sized so is
   put back if the legalizer would have to move it.
#. Every unchanged cell is LOCKED around ``detailed_placement``, so only the new and resized cells
   move. The wires of every net on a new, resized or moved cell are destroyed between
   ``global_route -start_incremental`` and ``-end_incremental``, and ``detailed_route`` runs on the
   whole top. A route that stops on a pin without access has the wires of the nets it names
   destroyed too, and runs once more.
#. The stage extracts again and repeats up to three rounds, since the reroute detours nets that
   were not touched. It fails when a router marker is left, a net is still over 105 ps, setup or
   hold at either corner fell by more than 5 ps (or below zero), or a clock net is over 85 ps.

The aim of 105 ps leaves 15 ps under the limit. The flow's extraction reads 1 to 3% under
sign-off's (``engine-closure-clock``), which is 3.6 ps at 120 ps, and the rest is for wires that
the router moves after they were judged.

Runs
----

Both runs were built by make on CPUs 12 to 14 with three threads (``PNR_THREADS_engine=3``), from
copies of the routed tops with their own lane and gate.

=====  =====================================================================================
run    content
=====  =====================================================================================
1      run 4 of ``engine-closure-clock`` (release placement, release lane and gate), one round
2      the integration build of main at 8cb666e (new mesh, rebuilt lane and gate), three rounds
=====  =====================================================================================

Run 1 had one round and no round limit on markers. It found 20 nets over 105 ps, sized 15
drivers and buffered 5 nets (one of them three times, since a buffered net keeps its old wire's
parasitics until it is routed, which the stage now allows for). It resized 38 cells, added
7 buffers and moved 39 cells, 28 of them by more than 12 rows (up to 21.8 um for
``load_slew7796``), because the channels are full. 86 nets were rerouted and the router ended at
0 markers in 6.4 minutes. Extracted again, 8 nets were still over 105 ps (19 pins over 120 ps,
worst 166.4 ps at ``load_slew8229/A``), and nearly all of them had been under 90 ps before: the
reroute detoured nets that the stage had not touched. The stage failed on its own aim, as it
should. A second run of run 1 with rounds was stopped after 9 minutes to give the CPUs to run 2.

Run 2 is the one that matters. Its first round found 27 nets over 105 ps, sized 27 drivers up,
4 more for 90 ps (39 of the 43 sized for 90 ps went back because the legalizer would have moved
them), and added 7 buffers. 47 cells moved, 23 of them by more than 12 rows (up to 20.1 um for
``load_slew5876``), and 104 nets were rerouted. Global routing left an overflow of 46 on the
rerouted nets before its own passes cleared it, and the router stopped at one short after
7 minutes, with one violation left after seven rounds; extraction then kept no parasitics, on
two faults of the layout.

A further ``detailed_route`` call closed it (0 markers), and the stage now makes that call itself.
Extracted again, 14 nets were over 105 ps, most of them new detours, among them the output port
``egress_data[31]`` (109.4 ps). Its driver is at its largest, and the stage cannot buffer a net
whose far load is a port. The second round sized 11 drivers, added 5 buffers, moved 14 cells and
rerouted 32 nets. The third round found 4 nets, sized 1 driver, added
3 buffers and rerouted 10 nets, and the router closed every round at 0 markers. The stage then
failed on its own aim with 3 nets left, all of them on the inputs of buffers it had added by
far loads::

    slew_buffer17204/A                    105.00  139.36  -34.36 (VIOLATED)
    slew_buffer17208/A                    105.00  130.50  -25.50 (VIOLATED)
    slew_buffer17206/A                    105.00  125.14  -20.14 (VIOLATED)
    Error: engine_slew.tcl, 369 3 nets are over 105 ps of transition at the slow corner

A buffer by the far loads leaves the long wire on the driver, so these nets need the buffer
halfway out, as the global-route stage places its repeaters. That change was not run. By the
flow's extraction, the nets over 105 ps fell from 27 to 14, 4 and 3 over the three rounds, with
38 cells resized and 15 buffers added in all, and setup and hold stayed within 0.2 ps (setup
+42.7 to +42.9 ps at SS, hold +11.6 to +11.5 ps at FF).

=====================================  ===============  ===============  ===============
figure                                 run 4 (before)   integration      integration
                                                        (before)         (after)
=====================================  ===============  ===============  ===============
pins over 120 ps SS / TT / FF          28 / 17 / 17     9 / 3 / 2        3 / 3 / 3
pins over 90 ps SS / TT / FF           262 / - / -      180 / 79 / 70    123 / 18 / 16
worst slew SS / TT / FF (ps)           242.5 / 211.2 /  190.9 / 178.6 /  138.0 / 136.3 /
                                       197.2            172.0            137.0
setup func SS (ps)                     +28.1            +55.7            +55.6
hold func FF (ps)                      +19.4            +18.6            +18.6
cells resized / buffers added          -                -                38 / 15
router markers                         0                0                0
=====================================  ===============  ===============  ===============

The figures of the integration build are from sign-off (``--only electrical,slack``), after the
finish was run by hand on the failed stage's database (``ROUTED_STAGE=10_slew``). The counts
over 90 ps were read in a session of our own on sign-off's parasitics of each corner with scan_en's
case lifted, and it gives sign-off's counts over 120 ps. The worst pin of the integration build
before the stage is the output port ``egress_data[31]`` (190.9 ps at SS), and the next one is the
enable of a step-number clock gate in egress (136.2 ps). Run 4's figures are those of its own
record, which has no count over 90 ps at TT and FF.

The stage takes the integration top from 9 to 3 pins over 120 ps at SS and from 180 to 123 over
90 ps, at no cost in setup or hold, and every pin left over 120 ps is one of its own buffers. It
does not close the limit, and it fails as it should.

Run 3: causes fixed upstream, and the stage reworked
-----------------------------------------------------

Run 2 left three kinds of fault, and each got its own fix, all in one run (integration build of
main at 6d63c32, made by ``make layout`` from the top's clock-tree stage on, eight threads):

* ``egress_data[31]`` had no port buffer. The clock-tree stage's setup repair sizes and removes
  buffers across the whole top (``Removed 2441 buffers ... Resized 10810 instances: 2935 up,
  5277 down``), and it had taken the port's buffer away, so the port net was driven by
  ``rebuffer12603`` 110 um from its pin. The net between each port and its buffer is now held
  (1,306 nets), and the setup repair after the tree changes only the cells of failing paths
  (``-few_cells``), so drivers are no longer sized down for area.
* The stage's own buffers stood by the far loads. A buffer now goes halfway between the driver
  and the centre of the far loads.
* Every larger drive moves the cell, which reroutes its nets and detours others. A slow net's
  driver now first takes a faster threshold of the same cell (RVT to LVT to SLVT), which keeps its
  footprint, pins and wires, and only then a larger drive.

The stage also runs up to four rounds, reports a net left over its aim for sign-off to judge, and
stops only on a router marker or a slack that goes negative. Rerouting had cost 21 ps of an
80 ps setup slack on one try, which is reported but no longer stops the stage.

By the flow's extraction the nets over 105 ps went from 90 to 20, 5, 2 and 1 over the four
rounds (154 cells resized, 14 buffers added, 0 router markers in every round). The one net left
reads 125.0 ps in the flow and 118.7 ps in sign-off. Sign-off (``--only
electrical,clocks,slack,ir,levels``) then passed slew and capacitance at every corner and mode::

    _12357_/C                               0.120000    0.118741    0.001259 (MET)      (SS)
    _12357_/C                               0.120000    0.112736    0.007264 (MET)      (TT)
    _12357_/C                               0.120000    0.109978    0.010022 (MET)      (FF)

=====================================  ===============  ===============
figure                                 integration      integration,
                                       (run 2, after)   run 3
=====================================  ===============  ===============
pins over 120 ps SS / TT / FF          3 / 3 / 3        0 / 0 / 0
worst slew SS (ps)                     138.0            118.7
setup func SS (ps)                     +55.6            +64.2
hold func FF (ps)                      +18.6            +9.6
=====================================  ===============  ===============

Clocks and IR passed in the same run, and levels failed only because the partitions' finish had
been rerun without a sign-off run of their own on the new GDS. The worst pin keeps only 1.3 ps
at SS, and the top's nets are not held inside 90 ps: that is left to the ECO revision.

Run 4: buffers in their loads' region
-------------------------------------

The closed base's first release run (``release-base``, main at 6d63c32) built the same top as
run 3 and passed sign-off, but the project's flat check failed on ``_12357_/C`` at 125.0 ps on
the flow's own parasitics. Six rounds in place of four did not help: each round put one more
buffer on that net, and each was legalized back beside the driver at x 185 um, because the
halfway point lies over lane 2 and the channel's cells are in an exclusive region that a new
buffer does not join. Five BUFx24 ended up in a row there, the last still driving 88 um to the
load. A buffer for far loads now joins their region when they share one.

On the integration top that closed the repair in three rounds (90, 20 and 5 nets over 105 ps,
then none), with 153 cells resized and 12 buffers added. The stage still stopped, on a setup
slack of -1248 ps at SS. That figure was false: the last round broke out of its loop right
after looking for slow nets, with scan_en's case still lifted, so the final report timed
scan_en into every clock gate in functional mode. The constraints are now read again before
the final report. The release run of main at dedf8ab is the first run of the stage with both
changes (``release-base``).

Not checked
-----------

DRC, LVS, antennas, IR drop, the GDS merge and the rest of sign-off were not run on the repaired
layouts, and the top's views were not written. The flat timing check (``make check-timing-engine``)
was not run. The stage's retry after a route that stops on a pin without access was never
triggered, so it is untested. Hold repair is not part of the stage; it stops on lost hold instead.
