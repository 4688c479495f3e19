Integration notes
=================

These notes are for the chip team that places twelve kalsilite-lstm engines. They say
what is handed over, how the block expects to be clocked, reset, tested and powered, and
what its neighbours must do. Port functions, packet formats and registers are in
"Interface of kalsilite-lstm".

Revisions
---------

Two revisions are handed over. The base revision is the engine as signed off against the
specification's limits. The eco revision is the second stepping, which takes the foundry's
margin update: hold uncertainty 10 ps at both corners and a transition limit of 90 ps, with
setup unchanged. It has the same RTL, clock trees, macros, pins, outlines and supply pins as
the base, and differs only in cells that were added, resized or moved and in their wires
(at most 3% of each level's placed cells). A floorplan built on the base takes the eco
revision's files without change at the engine's boundary, but its timing must be read from
the eco revision's own Liberty, SPEF and SDC. The eco revision's top misses the 90 ps
transition limit at nine pins inside it, 91.5 to 96.7 ps at SS (bus repeater and bridge inputs
on wires over lane 2, run ``release-1.3-rebuild``); they are listed in ``signoff/pending``, and
none of them is at a port.

Hand-off files
--------------

``make handoff`` builds both revisions of every level and collects their files in
``build/handoff/base/`` and ``build/handoff/eco/``. A file is named after the level's
module, the revision and, where it has one, the corner or mode. In the table, MODULE is
``lstm_engine`` (the top, which is what the chip places), ``lstm_lane`` or ``lstm_gate``
(the hardened partitions inside it), and REV is ``base`` or ``eco``. Every level has every
file in both revisions, 13 files a level, and each folder also holds ``SHA1SUMS``.
``make handoff-base`` and ``make handoff-eco`` build one revision alone.

.. list-table::
   :header-rows: 1

   * - File
     - Revision
     - Level
     - Content
   * - ``MODULE.REV.gds``
     - base, eco
     - lane, gate, top
     - layout with fill. The top's contains the partitions' layouts of the same revision.
   * - ``MODULE.REV.lef``
     - base, eco
     - lane, gate, top
     - abstract with obstructions trimmed to the outline. The top's signal pins are on M6
       and M7 and its supply pins on M7. A partition's pins are on M4 and M5, and its M5
       straps are its supply pins.
   * - ``MODULE.REV.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - base, eco
     - lane, gate, top
     - timing model at SS, TT and FF, each written in a session with only that corner
       loaded, from the constraints without input driving cells
   * - ``MODULE.REV.v``
     - base, eco
     - lane, gate, top
     - routed netlist, without fill and tap cells and without supply pins. The top's
       instantiates ``lstm_lane`` four times and ``lstm_gate`` once.
   * - ``MODULE.REV.spef``
     - base, eco
     - lane, gate, top
     - parasitics of the routed netlist, for every corner
   * - ``MODULE.REV.MODE.CORNER.sdc``
     - base, eco
     - lane, gate, top
     - constraints of mode ``func`` or ``shift`` at corner ``ss``, ``tt`` or ``ff``, six
       files a level

For example, ``lstm_engine.eco.func.ff.sdc`` holds the eco revision's functional
constraints of the top for hold at FF, and ``lstm_lane.base.tt.lib`` the base lane's
timing model at TT.

ASAP7 has one set of extraction rules for all corners, so each level gets one SPEF and it
is read at SS, TT and FF alike. It is extracted afresh at hand-off from the routed
database that the GDS, netlist and views come from, by the router's extractor. Sign-off
extracts its own parasitics with the same rules but with OpenROAD's extractor, which keeps a
straight wire whole and puts its coupling on one node, while the router's cuts every wire
into pieces of at most 50 ohms. The totals agree within 1%, but on the top's long M7 nets
the transition at a far load pin read from 14% faster to 23% slower with sign-off's SPEF
(run ``eco-release``), and the worst top nets about 1 to 3% slower (run
``engine-closure-clock``). The top's ECO judged its transitions on sign-off's extraction, so
a chip team that times the top with the hand-off SPEF can read some top nets a few ps
faster than sign-off did. With a kit that has rules per corner, the same
target writes one SPEF a corner (``MODULE.REV.ss.spef`` and so on), set by
``EXTRACTION_RULES_ss``, ``_tt`` and ``_ff`` in ``flow/handoff.mk``.

The constraints in ``constraints/`` cannot be read outside this repository. They choose
mode and revision from variables, and they compute each port budget from the layout's mean
clock arrival through a procedure of the sign-off installation. So the hand-off SDC is what
the timer writes (``write_sdc``) after reading those constraints on the routed database
and its SPEF. It holds plain commands with every number resolved, in ps and fF, the units
of the ASAP7 libraries (there is no ``set_units`` line). A port budget counts from the
mean clock arrival at the block's registers, and the constraints express that as a
``-reference_pin`` on the clock pin of the register nearest that mean. That register is
not the same at every corner, which is why there is one SDC a corner, as there is one
session a corner in sign-off. The reference pins lie inside the netlist, so the SDC times
the netlist with its SPEF, not the Liberty model. Inputs carry the sign-off's driver
(``BUFx4_ASAP7_75t_R``) and outputs 5 fF. The Liberty models leave the driver out, because
it would count into every arc.

The eco revision of a level exists only once that level's ECO has closed. While one has
not, ``make handoff`` still copies every level that built, lists the missing files by name
in the output and in ``MISSING``, and fails. A file of an older build is never copied in
its place. Every level's ECO closed in the release run, so both folders hold all 39 files.

Clocks
------

``core_clk`` (1176 ps) and ``net_clk`` (1000 ps) enter at the north edge near the
centre. They are asynchronous and the engine passes no data between them, so the chip's
SDC can declare them as asynchronous groups. Both trees are built inside the block, and
the Liberty view gives their insertion delay at each corner, so that the chip-level tree
can balance the engine against its neighbours. In scan shift both clocks run at 100 MHz.

Insertion delay is the mean clock arrival at the registers, from the level's clock pin.
Port skew is the spread of the port registers' arrivals about that mean, which sign-off
holds to 5% of the period (58.8 ps on ``core_clk``). Inside the engine, the top's tree is balanced to the
partitions' insertion, so skew across the hierarchy stays within the specification's
100 ps per domain.

Since release 1.2 each level's tree is built to a latency budget, and its clock-tree stage
stops if the tree misses it: a lane's flops at 270 ps (SS) and 145 ps (FF) from its pin, the
gate partition's at 305 and 165 ps, and the engine's own registers at 465 and 250 ps from
``core_clk``, within 10, 6 and 20, 12 ps. A chip team that rebuilds a partition, for example for
power, can therefore expect the engine's insertion delay and its hold margins to stay where the
hand-off views put them. On run ``release-1.3`` the engine's registers stand at 475.7 and
252.9 ps by the tree stage's estimate, and its sign-off reads a clock latency of 490.2 ps at SS,
344.2 ps at TT and 262.2 ps at FF on ``core_clk`` (452.1, 321.2 and 247.2 ps on ``net_clk``), with
a port skew of 32.4 ps at SS. The budget is judged on the tree stage's estimate, and the routed
tree stands 5.2 ps (SS) and 0.2 ps (FF) past its band. The lane reads 268.0 / 188.7 / 145.2 ps
with 26.5 ps of port skew, and the gate partition 292.7 / 205.3 / 156.4 ps with 21.7 ps. Flat
skew through the hierarchy (``make check-timing-engine``) is 74.5 / 55.4 / 47.0 ps on
``core_clk`` and 67.9 / 46.4 / 36.6 ps on ``net_clk`` at SS / TT / FF. The table below is release 1.1's.

.. list-table:: Clock figures, from the records and from the base of run ``release-1.1-base``
   :header-rows: 1

   * - Level and clock
     - Figure
     - Value (ps)
     - Run
     - Base (ps)
   * - lane, ``core_clk``
     - insertion SS / FF, extracted
     - 262.6 / 139.9
     - ``lane-sram-lead``
     - 260.8 / 139.3
   * - lane, ``core_clk``
     - latency / port skew, sign-off
     - 260.8 / 34.1
     - ``lane-sram-lead``
     - 260.8 / 34.1
   * - gate, ``core_clk``
     - latency / port skew, sign-off
     - 292.2 / 20.0
     - ``gate-signoff``
     - 292.0 / 20.8
   * - top, ``core_clk``
     - insertion SS, estimate
     - 475 to 507
     - ``engine-closure-clock``
     - 473.6 (sign-off latency)
   * - top, ``core_clk``
     - port skew SS / TT / FF, sign-off
     - 12.5 / 7.0 / 9.3
     - ``engine-closure-clock``
     - 33.0 / 30.4 / 28.3
   * - top, ``net_clk``
     - port skew SS / TT / FF, sign-off
     - 32.0 / 23.5 / 19.4
     - ``engine-closure-clock``
     - 35.2 / 30.0 / 26.0
   * - top, ``core_clk``
     - flat skew SS / FF
     - 74.9 / 35.9
     - ``engine-closure-clock``
     - 81.9 / 55.2 (63.1 at TT)
   * - top, ``net_clk``
     - flat skew SS / FF
     - 55.3 / 32.7
     - ``engine-closure-clock``
     - 63.0 / 41.2 (49.4 at TT)

The base's figures come from its sign-off reports (``clock_latency_ns`` and
``port_skew_ns`` of each level) and from ``make check-timing-engine``. The eco revision keeps
the base's trees, so its figures differ from the base's only by the rerouted wires near
the clock tree's leaves. In run ``release-1.0``, on release 1.0's top, its flat skew was
78.8 / 63.4 / 56.3 ps on ``core_clk`` and 62.3 / 49.4 / 43.8 ps on ``net_clk`` at SS / TT /
FF, and the top's port skew 34.5 ps at SS.

Resets
------

``core_rst_n`` and ``net_rst_n`` are asynchronous, active low, and synchronized inside.
A core reset clears the engine but keeps the SRAM contents, so weights stay resident
through it. A core reset also ends any open packet on both links: the matrix engine must
restart with a header after it, and the next layer must discard an egress packet that
had no last beat when the reset began. Reset the neighbours' link logic together with
the engine, or have them follow that rule. Each reset pin has a 500 ps bound to its
synchronizer and no hold check.

Port budgets
------------

Ingress (west) and egress (east) are valid/ready streams on ``core_clk``. The network bus
enters north and leaves south with two register stages on ``net_clk`` and no
back-pressure. ``ingress_ready`` and ``egress_valid`` are registers ANDed with the
synchronized reset, so that they fall two edges after the reset pin, and the other egress
outputs come straight from registers.

Each budget below counts from the mean clock arrival at the engine's registers, not from
its clock pin, and has a minimum of 0 ps. A neighbour whose registers are clocked at the
same time as the engine's therefore has the budget in full. For example, egress data
leaves the engine within 1176 - 470 = 706 ps of the engine's clock at its registers, and
the next layer has 470 ps less its setup and uncertainty to capture it.

.. list-table:: Top ports (core_clk 1176 ps, net_clk 1000 ps)
   :header-rows: 1

   * - Group
     - Edge
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``ingress_data``, ``ingress_valid``, ``ingress_last`` / ``ingress_ready``
     - west
     - ``core_clk``
     - 420
     - 440
   * - ``egress_ready`` / ``egress_data``, ``egress_valid``, ``egress_last``
     - east
     - ``core_clk``
     - 450
     - 470
   * - ``net_in_data``, ``net_in_valid``
     - north
     - ``net_clk``
     - 450
     -
   * - ``net_out_data``, ``net_out_valid``
     - south
     - ``net_clk``
     -
     - 500
   * - ``scan_en``, ``scan_in``, ``scan_out`` (func)
     - west
     - by chain
     - 420
     - 440
   * - ``scan_en``, ``scan_in``, ``scan_out`` (shift)
     - west
     - by chain
     - 5000
     - 5000

Every partition port is registered on both sides, and each partition's budget is 400 ps in
and out (5000 ps in shift), derived in ``constraints/lane.sdc`` and ``constraints/gate.sdc``.

Scan
----

``scan_en`` is 0 in functional mode and 1 in shift, where it opens every clock gate.
``scan_in`` and ``scan_out`` are 40 bits wide, one bit per chain, and each chain runs in
one clock domain. The flops are ASAP7 ``SDFH`` cells, which have only an inverting output,
and each passes the chain on from it, so a chain of odd length inverts between its ports.
The chain order is in the routed netlist and in the flow's ``build/LEVEL/chains.txt``. The
eco revision keeps every flop and chain.

.. list-table:: Chains (flop counts from run ``checks-release``)
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops
   * - 0 to 5
     - top
     - ``core_clk``
     - 362 or 363 each
   * - 6 and 7
     - top
     - ``net_clk``
     - 514 each
   * - 8 to 13, 14 to 19, 20 to 25, 26 to 31
     - ``u_lane0`` to ``u_lane3``
     - ``core_clk``
     - 736 or 737 each, 4,419 a lane
   * - 32 to 39
     - ``u_gate``
     - ``core_clk``
     - 787 or 788 each, 6,301 in all

The engine has 27,180 scan flops (run ``checks-release``). The lengths of single chains are
from the flow's chain lists, whose totals agree. The closed base's scan check passed with the
same 40 chains and 27,180 flops (run ``release-base``).

Power
-----

The block has one supply pair, VDD and VSS, on an M6 and M7 mesh with M7 pins. The
static drop limit of 3% is shared as 1.5% inside each partition and 1.5% in the top's
mesh. It counts from the engine's M7 pins, so the chip grid down to those pins must keep
its own drop out of that budget.

.. list-table:: Static drop and power
   :header-rows: 1

   * - Level
     - Drop, sign-off
     - Power (mW)
     - Run
   * - top mesh
     - 0.79% VDD (gate), 0.85% VSS (lane 2)
     - 8 of its own
     - ``engine-closure-ir``
   * - lane
     - 0.47%
     - 21.9
     - ``lane-signoff``
   * - gate
     - 0.64%
     - 29.0
     - ``gate-signoff``
   * - base, every level
     - top 0.79% VDD, 0.85% VSS; lane 0.18%, 0.45%; gate 0.16%, 0.64%
     - top 124.8 with the partitions, lane 21.9, gate 29.0
     - ``release-1.1-base``

The powers are the workload power of each level's sign-off run at TT. Together they are
about 125 mW an engine (8 + 4 x 21.9 + 29.0), or 180 mA at 0.7 V. In the IR analysis every
256x128 SRAM draws 3.0 mW and every other SRAM 1.5 mW, as the specification sets, and the
top feeds each partition with the power of its own sign-off run.

SRAM models
-----------

The SRAMs (``fakeram_256x128``, ``fakeram_256x64`` and ``fakeram7_128x64``) have only a
typical Liberty. Every level reads it at every corner, derated by 10% early and late in
place of the 5% of the other cells. Every level's constraints carry that derate, the top's
included, so the flat timing check and each level's hand-off SDC time the SRAM arcs with it. So the following are estimates and must be checked
again once SRAM models at SS and FF are available:

* the lane's and gate's Liberty at SS and FF, and the top's through them, wherever an arc
  passes an SRAM
* setup into and out of the SRAMs at SS, and hold into them at FF. Their 50 ps of hold is
  met mostly by clocking each SRAM ahead of its launching registers, at least 30.8 ps at FF
  in the lane and 24.9 ps in the gate (run ``lane-sram-lead``).
* the power of lane and gate, most of which is the SRAMs' (macro power in the sign-off
  reports), and the static drop, which rests on the SRAM powers of the specification
