Integration notes
=================

These notes are for the chip team that places twelve kalsilite-lstm engines. They say
what is handed over, how the block expects to be clocked, reset, tested and powered, and
what its neighbours must do. Port functions, packet formats and registers are in
"Interface of kalsilite-lstm".

Hand-off views
--------------

``make handoff`` copies every level's views into ``build/handoff/``, named after the level's
module (``lstm_engine``, ``lstm_lane``, ``lstm_gate``).

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - layout
     - ``MODULE.gds``
     - the top's holds the partitions' layouts, fill included
   * - abstract
     - ``MODULE.lef``
     - obstructions trimmed to the outline; the top's pins on M6 and M7, supply pins on M7
   * - timing
     - ``MODULE.{slow,fast,typical}.lib``
     - one session per corner, from the SDC without the input driving cells
   * - netlist
     - ``MODULE.v``
     - the routed netlist of the level
   * - parasitics
     - ``MODULE.spef``
     - one extraction serves both corners (ASAP7 has one rule set)
   * - constraints
     - ``MODULE.sdc``
     - modes ``func`` and ``shift``, chosen by ``SIGNOFF_MODE``

Figures that rest on the SRAMs' typical-only Liberty are estimates, and the views carry
the 10% derate of the SRAMs in their arcs.

Clocks
------

``core_clk`` (1176 ps) and ``net_clk`` (1000 ps) enter at the north edge near the
centre. They are asynchronous and the engine passes no data between them, so the chip's
SDC can declare them as asynchronous groups. Both trees are built inside the block, and
the Liberty view gives their insertion delay at each corner, so that the chip-level tree
can balance the engine against its neighbours. In scan shift both clocks run at 100 MHz.

Resets
------

``core_rst_n`` and ``net_rst_n`` are asynchronous, active low, and synchronized inside.
A core reset clears the engine but keeps the SRAM contents, so weights stay resident
through it. A core reset also ends any open packet on both links: the matrix engine must
restart with a header after it, and the next layer must discard an egress packet that
had no last beat when the reset began. Reset the neighbours' link logic together with
the engine, or have them follow that rule.

Links
-----

Ingress (west) and egress (east) are valid/ready streams on ``core_clk``, with the
budgets of the specification (ingress input 420 ps and output 440 ps, egress output
470 ps and input 450 ps, counted from the mean clock arrival at the block's registers).
``ingress_ready`` and ``egress_valid`` are registers ANDed with the synchronized reset, so
that they fall two edges after the reset pin, and the other egress outputs come straight
from registers. The network bus
enters north and leaves south with two register stages on ``net_clk`` (input 450 ps,
output 500 ps) and no back-pressure.

Scan
----

``scan_en`` is 0 in functional mode. ``scan_in`` and ``scan_out`` are 40 bits wide, one
bit per chain. Chains 0 to 5 run on ``core_clk`` in the top, 6 and 7 on ``net_clk``, 8
to 31 in the lanes and 32 to 39 in the gate partition. The chain order and lengths are
written by the flow into ``build/<level>/scan_chains.txt``.

Power
-----

The block has one supply pair, VDD and VSS, on an M6 and M7 mesh with M7 pins. The
static drop limit of 3% is shared as 1.5% inside each partition and 1.5% in the top's
mesh, so the chip grid above M7 must keep its own drop out of that budget.
