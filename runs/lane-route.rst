Lane routed
===========

The lane now routes clean at 52% utilization at the floorplan, with timing met, after two RTL
changes and placement regions. The runs below were built by make in a build folder of their own,
each from synthesis or from the floorplan on.

What crossed the middle
-----------------------

We counted, on the clock-tree database of the last failing run (26e6e9c, 105.4 x 108 um), every net
with pins more than 2 um on both sides of a vertical cut line, traced each back through buffers
to the logic that drives it, and named both ends by the registers they start from and end at
(``scripts/crossing_nets.tcl``). Every cut between x = 38 and 67 um carried 660 to 690 nets, all of
which must pass the 24 um strip under the SRAMs. At the f | z boundary (x = 52.7 um) the largest
groups were::

     58  u_sequencer+u_weight_f+u_weight_i  ->  g_tree[0].u_tree
     53  u_sequencer+u_weight_o+u_weight_z  ->  g_tree[1].u_tree
     46  u_hidden  ->  g_tree[0].u_tree+g_tree[1].u_tree
     35  cfg_write_data  ->  write_data_west_q
     31  return_mem_q+u_weight_f+u_weight_i  ->  return_west_q
     28  cfg_write_data  ->  write_data_east_q+write_data_west_q

The first two are the weight words of tree A reaching multipliers east of the middle and those of
tree B reaching multipliers west of it. The hidden buffer's flops stood from x = 21 to 84 um (10th
to 90th percentile, median 74.5 um). The byte select and the 8 x 8 multiply formed one stage, the
lane's longest, so the timing-driven placer pulled both trees' multipliers towards the buffer and
out of their columns, and the weight words followed them through the strip.

What must cross by function is one 128-bit operand bus to the far tree, the write word to the
west SRAM pair, the read word back from it, 32 scale bits to tree B's FP32 stage, 32 FP32 bits of
tree A's results to the output banks at the pins, and about 30 control and hidden-return nets.

Fixes
-----

#. Each tree registers the selected hidden bytes at the foot of its column. The select moved into
   the read cycle, so a hidden value is used four cycles after ``hid_valid`` instead of three
   (``LANE_HIDDEN_DELAY`` 4, the restart stays 548 cycles and the loop is 36 of 40). The
   multipliers then take both operands from registers in their own column.
#. Placement regions hold each tree, its FP32 stage and the write and read copies of its SRAM pair
   in its column above the strip, through the timed global placement. The placer keeps every other
   cell out of a region, so the regions are dropped after it, and the buffers of repair and of the
   trees stand where they are needed.
#. The west write copy takes its word from the operand bus, which carries ``cfg_write_data``
   while no step reads. One 128-bit bus then crosses the strip for both.
#. The outline is held at 108 um high, since the top stacks two lanes in the gate column, and the
   width takes the area (106.704 um at 51.7%). The f and z SRAMs stand four sites apart, because
   their M4 obstructions were 0.02 um apart and the router reported the one spacing marker it
   could not clear.

With these, the cuts carry 370 to 450 nets (x = 30 to 75 um: 387, 372, 443, 447, 452, 420, 398,
against 488, 669, 670, 683, 667, 660, 463 before).

Clock and scan-enable trees
---------------------------

Once the strip routed, two checks of the clock-tree stage stopped the flow.

* The scan-enable tree reached 80.3 to 88.7 ps against the stage's 80 ps. Repair had strung BUFx2
  and BUFx3 cells on single-load nets between the upper buffers, across the lane, and the split
  only handles nets with two loads or more. Such a net's driver is now swapped for a BUFx12f, and
  the lane's upper scan-enable buffers serve one half each (tiles of 53.5 um).
* The SRAM clock pins are at the lane's north edge, about 85 um up the columns from the tree's
  early nets in the strip. Tap buffers halfway along read 52 to 67 ps by the estimate and 105 to
  218 ps on the global routes, where the router had laid their wires on M2 and M3. The lane now
  puts the tap buffer at the foot of the column under the gate, moves the gate halfway up, and
  holds both wires to M4-M5. The worst clock net at global route went from 217.7 ps to 65.5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 26e6e9c
     - operand registers, regions
     - and write word on the bus
     - final
   * - core (um)
     - 105.4 x 108.0
     - 106.3 x 108.0
     - 106.7 x 108.0
     - 106.7 x 108.0
   * - cells in synthesis
     - 18,002
     - 18,296
     - 18,735
     - 18,735
   * - nets across x = 53 um
     - 683
     - 498
     - 452
     - 447
   * - global route
     - 31% of the core over, up to 222%
     - 14% over, up to 132%
     - no overflow
     - no overflow
   * - router's crossing message
     - 1636 nets, 1299 tracks
     - 658 nets, 548 tracks
     - none
     - none
   * - setup SS, after the tree (ps)
     - +36.4
     - +34.4
     - +34.9
     - +19.8
   * - setup SS, global route (ps)
     -
     -
     - -2.9
     - +11.3
   * - detailed route markers
     -
     -
     - 1 (f | z M4 spacing)
     - 0
   * - setup / hold extracted (ps)
     -
     -
     - +18.2 SS / +5.8 FF
     - +48.1 SS / +10.3 FF

The final layout's figures from the finish stage::

    slow corner: setup 48.1 ps, hold 30.3 ps
    fast corner: setup 394.5 ps, hold 10.3 ps
    clock transition: worst 55.2 ps ... 0 nets over 85 ps
    scan enable: worst transition 105.5 ps at scan_enable11122/A

Hold repair added 420 cells (32.0 um2, 0.84% of the cell area). The insertion delay is 254.6 ps
at SS and 135.8 ps at FF. The routed netlist proves equal to the RTL.

Sign-off, run with ``--only slack,electrical,clocks`` on the final layout::

    PASS  electrical   13 of 13 items passed, 88 s
    PASS  slack        36 of 36 items passed, 88 s
    PASS  clocks       10 of 10 items passed, 237 s
    figures: period_ns=1.176 setup_slack_ns=0.0545 hold_slack_ns=0.010156

Paths that touch the SRAMs are estimates, since their timing views are typical only.

Open
----

* Four weight SRAMs are clocked less than 20 ps ahead of their launching registers at FF (i 11.1,
  f 15.6, o 14.9, z 17.7 ps; the scale SRAM 21.0 ps). The earliest launchers are the sequencer's
  read counter, whose clock arrives about 20 ps before the write copies'. Hold at the SRAM inputs
  is met by repair, with the cost that the ECO's 10 ps will need more cells there.
* The scan-enable tree reads 105.5 ps at one buffer input on extracted wires, within the 120 ps
  limit of the base revision but not the ECO's 90 ps.
* The routed views were written, but the top has not been built on them. The full lane sign-off
  (DRC, LVS, IR, gate-level simulation and the rest) has not been run on this layout.
