Layout checks on bad inputs
===========================

Every stage check and every floorplan check was run once on a bad input to see it fail. The inputs
were copies of the lane's stand-in run, changed as listed. None of them is kept in the repository.

Stage checks
------------

=============================  ======================================  ==========================================
check                          bad input                               result
=============================  ======================================  ==========================================
constraint matches nothing     hid_parity added to the hid_* query     ``constraint matches nothing: get_ports
                                                                       hid_parity``, floorplan stage stopped
unconstrained endpoint         pre_* output delay removed              136 unconstrained endpoints listed,
                                                                       ``timing setup is incomplete``
illegal macro                  u_weight_z moved 5 nm, kept fixed       ``(46661 24000) is off the site and M4
                                                                       track grid``
illegal macro                  u_weight_z moved and left unfixed       ``status PLACED, not fixed``
unconnected supply             VDD of one cell disconnected            ``1 supply pins are unconnected``
=============================  ======================================  ==========================================

The first version of the query check only failed when a whole query matched nothing. A dead name
among live ones passed, so each pattern is now tried alone.

Floorplan check
---------------

=============================  ==========================================  ===================================
check                          bad input                                   result
=============================  ==========================================  ===================================
floorplan utilization          target set to 40%                           fails at 51.5%
placed utilization             die cut to 80 um high                       fails at 194.8%
macro orientation              u_weight_z planned R0                       ``is MY, planned R0``
pins towards the logic         u_weight_i planned and placed R0 at x = 0   ``has its pins on the die edge``
keep-outs                      one cell moved beside u_weight_o            1 cell in the keep-outs
pin sides                      loop ports planned on the west edge         152 pins off their edge
routing layers                 M2-M6                                       ``reach above M5``
chain count                    seven chains planned                        ``6 chains, 7 planned``
chain length and clocks        all flops as chain 0, one on net_clk        1,937 flops, mixed clocks
chain continuity               one flop dropped from the list              broken, 1 flop in no chain
synchronizer at chain end      chain 3 ending on a named first stage       ``ends on synchronizer stage``
clock-gate test enable         SE of one ICG taken off scan_en             1 of 5 clock gates
=============================  ==========================================  ===================================

The unconnected-supply check was not tried on a grid that joins only through macro pins (the case
in the grid record), which check_power_grid only warns about.
