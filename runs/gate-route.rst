Gate partition routed
=====================

The gate partition was taken from its placed database (7_detail, 36,487 cells, 69.1 x 235.4 um)
through the clock tree, global and detailed routing, fill and extraction. Global routing had no
overflow at the platform's adjustment of 0.25 on M2 to M5. The congestion map shows only a few
crowded gcells at the ends of the logic column, next to the state and projection SRAMs, so the
adjustment was left as it is.

First routed run
----------------

The first run routed and timed well, and sign-off (slack, electrical, clocks) passed slack but
failed electrical::

    fail slew/func/SS: 829 pins over; worst u_state0.u_clock_gate.u_icg/SE 0.2104 ns (at most 0.12)
    fail port_buffers: 685 ports meet logic with no buffer or pad between: cfg_address[0], ...

scan_en is held constant in both modes, so the flow's own timer saw no edge on its tree, and the
tree's top levels drove long wires along the 235 um column unbuffered. The stage now measures the
tree's edges with the case lifted, lets repair put repeaters on its long branches and stops over
100 ps. The ports had no buffers because no stage before routing put them in, so the clock-tree
stage now starts with buffer_ports.

Two SRAM clocks needed more than the search over nearby tree nets. The state SRAMs sit at the
north end of the column, where only late leaf nets are near, and the early nets were too far
to hang a gate on within the transition limit. Those gates now get a buffer of their own halfway
to the tap, which splits the long wire. Both state SRAMs ended up on the root net that way.

Figures
-------

==================================  ============  ============  ============  ============
figure                              first         second        SRAMs apart   final
==================================  ============  ============  ============  ============
setup WNS at SS, extracted (ps)     +16.1         +48.9         +28.5         +12.2
hold WNS at FF, extracted (ps)      +10.4         +10.5         +8.1          +8.7
hold WNS at SS, extracted (ps)      +32.7         +34.1         +25.1         +28.5
hold cells, share of cell area      922, 1.18%    507, 0.58%    574, 0.68%    699, 0.82%
worst clock transition, SS (ps)     73.3 (grt)    58.0 (tree)   57.4          61.4
SRAM lead at FF, least (ps)         21.1          21.0          23.7          20.6
SRAM lead at SS, largest (ps)       92.4          117.7         95.7          70.3
SRAM-input hold at FF (ps)          24.9-59.9     40.7-71.8     34.3-65.1     27.6-65.0
worst scan_en edge, SS (ps)         210 (s/o)     123 (s/o)     183           68.2
insertion SS / FF (ps)              289.1/155.6   287.5/156.9   278.1/147.9   276.8/149.6
router markers left                 4             4             0             0
==================================  ============  ============  ============  ============

Figures are from the flow's own extraction, and "s/o" marks those read by sign-off. Sign-off's
slack check passed on every run (on the third, setup +35.9 ps and hold +8.1 ps), and its clocks
check passed 10 of 10 on the third. On the final run slack (setup +25.4 ps, hold +8.9 ps),
electrical and clocks all passed.

After the second run sign-off still found 18 SE pins at 121 to 123 ps, and after the third 51
pins up to 183 ps. Two causes showed in the extracted nets. Extraction reads these long, thin
wires up to twice as slow as the placement estimate, and the SRAM gates, which the stage moves to
their pins, had been moved after the tree was built, 100 um away in the state SRAMs' case.
Repair also moved other gates on the tree later (one ICG 66 um from its leaf buffer). The tree is
now built after the SRAM gates move, every net still over 60 ps is split along its longer side,
again after each repair that moves cells, and the final stage checks the tree on extracted wires
against the 120 ps limit.

The whole gate was then built by make alone from an empty build folder (synthesis of the current
RTL through GDS and the routed views, about five minutes): outline 69.6 x 235.4 um, no router
marker, extracted setup +15.0 ps at SS and hold +9.5 ps at FF, hold cells 0.78%, clock nets at
most 59.6 ps and scan_en at most 82 ps. Sign-off was not run on that build.

Router markers
--------------

The first two runs left four M4 spacing markers at the joints of the stacked SRAMs, at x 16.70
and 52.38 um, y 42.0 and 84.0 um::

    violation type: Metal Spacing
        srcs: net:_06302_ inst:u_proj1.u_macro
        bbox = (16.6960, 42.0000) - (16.7200, 42.0480) on Layer M4

The top pin of the lower macro is entered right at its top edge, against the upper macro's
obstruction, and the router cannot clear it. The route stage stops on such markers, so the fill,
files and sign-off of those runs were made from the saved 10_route by hand. The floorplan now
keeps the stacked SRAMs 0.48 um apart (ten M4 tracks), and the third run, rebuilt from the
floorplan on, routed with no marker and passed the floorplan check.

Open
----

The SRAM figures rest on their typical Liberty with a 10% derate and are estimates. Some SRAMs
are clocked up to 118 ps early at SS, which costs their setup as much; setup still passed.
DRC, LVS, IR drop and the rest of sign-off were not run here.
