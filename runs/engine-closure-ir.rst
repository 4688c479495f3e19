Top mesh and IR drop
====================

The top's static drop read 1.91% on VDD and 1.71% on VSS in its whole sign-off run (run
``engine-signoff``), against its 1.5% share, worst over the gate column::

    FAIL  ir           0 of 2 items passed, 505 s
            fail drop/VDD: 1.9137 % (at most 1.5), 13.4 mV at u_gate (146.947, 127.6)
            fail drop/VSS: 1.7121 % (at most 1.5), 12 mV at u_gate (146.928, 127.786)

We rebuilt the top with a new M6 and M7 mesh from the floorplan on (``make engine-final
engine-gds``, four threads) in a build folder holding copies of the release tree's lane, gate and
top. The partitions and the top's synthesized netlist are the release's. Sign-off was run with
``--only ir,slack`` on the routed result (run ``engine-closure-ir``).

How sign-off reads the top's drop
---------------------------------

The top's M7 straps are its supply pins, and sign-off feeds the grid along all of them, so the
drop is what builds up between a partition's pins and the nearest M7 strap. Each partition draws
the power of its own sign-off run (gate 29.0 mW, each lane 21.9 mW). The analysis joins a
partition to the grid at the centre of each rectangle of its supply pins. In the abstracts every
M5 strap is one full-height rectangle with a small piece at each end, so the current enters a
strap at the partition's two edges and its centre line. The current file of the failing run shows
it. On the gate's straps the M5 piece from the south edge (y 0.012) to the first M6 strap (y 1.384)
carried 1.50 mA, and the piece from the centre (y 117.72) to the next strap (y 120.184) 1.02 mA,
while the M5 between straps carried almost nothing. With the 0.12 um strap at 3.9 ohm per um, the
M5 alone lost 8 to 10 mV of the 13.4 mV. The gate is worst because its 13 straps a rail take
1.06 mA a feed point against a lane's 0.52 mA (20 straps).

Sizing
------

Candidate grids were judged with OpenROAD's analysis of the grid alone, fed the same way with the
partitions' power (``make engine-ir-estimate``, about a minute). On the release grid it gives
exactly sign-off's 1.91% and 1.71%, since the top's own cells (8 mW in the channels) hardly touch
the worst point.

==============================================================  ======  ======
grid (estimate)                                                  VDD     VSS
==============================================================  ======  ======
release mesh, pairs every 10.8 um on M6 and M7                   1.91%   1.71%
the same with 0.576 um straps                                    1.99%   1.66%
pairs every 5.4 um on both layers                                1.15%   1.08%
5.4 um, with a pair on each of the die's north and south edges   0.68%   0.70%
M6 on the feed rows, edge pairs, M7 at 10.8 um                   1.02%   0.85%
the same with M7 at 5.4 um over the gate column (this mesh)      0.79%   0.85%
==============================================================  ======  ======

Wider straps shorten none of the M5 runs and do nothing. The mesh keeps the 10.8 um pitch and
0.288 um straps, and moves the M6 pairs onto the feed rows (VSS centres at 3.45 + 10.8 k um, the
VDD strap within 0.02 um of the lower lanes' rows and 1.1 um of the upper lanes'), adds a pair on
each of the die's north and south edges for the ends of the gate's straps, and doubles M7 over the
gate column (13 pairs at 5.4 um), whose feed points take twice a lane's current. The side channels
lose their M7 pair, because their 88 vertical tracks are the scarcest of the die. The
specification's floorplan section gives the mesh and the track budget of M6 and M7.

Routing
-------

Any change of the M6 and M7 grid moves the whole placement, since the placer's routing estimate
sees the straps, and the east side channel is close to its limit. Three builds stopped before the
fourth routed:

* ``engine-closure-ir-sides``: M6 at 3.3 um, M7 as before plus the gate column's extra pairs, so
  the side channels kept theirs. Global route had 748 gcell edges over their target (the release
  90, all with free tracks), and detailed routing gave up at 1,084 markers, nearly all in the east
  side channel and beside it.
* ``engine-closure-ir-offset``: the same with every M7 pair shifted to an offset of 6.5 um, which
  clears the side channels. After hold repair on the global routes one clock net read 189 ps, and
  the stage stopped.
* ``engine-closure-ir-repair``: side channels free of M7 by the column rule above, M6 at 3.3 um.
  Global route had only 18 edges over, but after hold repair (3,789 buffers) setup stood at
  -144.5 ps, and the repair loop ended on an error that bus_driver325 was under dont_touch.
  Eight threads gave the same result.
* ``engine-closure-ir``: M6 at 3.45 um. Global route had 87 edges over, all with free tracks,
  setup +13.2 ps and hold +25.0 ps after repair, and detailed routing ended at 0 markers.

The offsets 3.3 and 3.45 give the same drop. The second routed because its placement did, not
because of the offset.

Results
-------

Sign-off on the routed top (``signoff run signoff/engine.toml --only ir,slack``)::

    PASS  slack        36 of 36 items passed, 146 s
    FAIL  ir           2 of 4 items passed, 248 s
            fail pending/drop/VDD: nothing fails under the pending row engine:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row engine:ir:drop/VSS: remove the row
    figures: period_ns=1.176 setup_slack_ns=0.048577 hold_slack_ns=0.019431

Both drops pass (``drop/VDD: 0.79457 % (at most 1.5), 5.56 mV at u_gate``, ``drop/VSS: 0.854 %
(at most 1.5), 5.98 mV at u_lane2``). The check fails only on the two pending rows, which have
nothing left to excuse and must go. The estimate had given the same 0.79% and 0.85%.

=======================================  ======================  ======================
figure                                   ``engine-signoff``      ``engine-closure-ir``
=======================================  ======================  ======================
drop VDD, sign-off                       1.91% (13.4 mV, gate)   0.79% (5.56 mV, gate)
drop VSS, sign-off                       1.71% (12.0 mV, gate)   0.85% (5.98 mV, lane 2)
drop VDD at the lanes, sign-off          1.05 to 1.24%           0.39 to 0.72%
setup slack, func SS (ps)                +73.0                   +48.6
hold slack, func FF (ps)                 +16.7                   +19.4
global route, gcell edges over target    90, all with free       87, all with free
                                         tracks                  tracks
router markers                           0                       0
top cells placed                         22,882                  23,180
signal wire length (um)                  469,098                 441,481
=======================================  ======================  ======================

The new vias were checked with ``--only routing,drc`` on the same top::

    PASS  routing      6 of 6 items passed, 141 s
    PASS  drc          3 of 3 items passed, 1628 s
            note: the deck ran on 144 of the die's 720 windows; --seed draws others

So the deck saw a fifth of the die, drawn at random, and a V6 spacing fault of the mesh outside
those windows would not show. The rest of sign-off was not run. The top's placement differs from
the release's, so its electrical and clock figures (scan-enable slew, port skew) may have moved
either way and were not judged here.
