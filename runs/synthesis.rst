Synthesis of the three levels
=============================

Each level is synthesized on its own at the slow corner (SS, 0.63 V, 100 C) by
``tools/synth.tcl``, with the level's SDC in func mode, so the core clock is 1176 ps and the
network clock 1000 ps. At the top the lane and the gate partition are black boxes. Flops are
``DFFHQN`` (each has an ``SDFH`` twin for the scan swap in layout), and every clock gate is one
that the RTL instantiates. The RTL was the working tree of the RTL roles after the gate's shared
tanh and sigmoid core, with the regenerated design files.

Results
-------

Slack "estimate" is synthesis's own figure with its layout estimate, which holds an extra 5% late
derate over the SDC's. Slack "ideal" is the worst setup slack with ideal clocks and wires by
fan-out alone, before any repair.

======  ======  =====  ===========  ===============  =====  =====  ==========  ========
level   cells   flops  clock gates  cells less both  LVT    SLVT   estimate    ideal
======  ======  =====  ===========  ===============  =====  =====  ==========  ========
lane    17,637  4,093  311          13,233           20.6%  8.8%   +6 ps       +7 ps
gate    36,479  6,301  201          29,977           25.6%  11.6%  +6 ps       -35 ps
top     9,125   3,231  32           5,862            6.6%   0.4%   +10 ps      +43 ps
======  ======  =====  ===========  ===============  =====  =====  ==========  ========

The counts leave out the SRAM macros (five in a lane, eight in the gate). The whole engine is then
4 x 17,637 + 36,479 + 9,125 = 116,152 cells and 28 SRAMs before scan and repair, against the
planned 117,000. The lane's figures are from its RTL with the configuration read split by SRAM
pair, the SLVT comparison below from the one before it.
In CI's run at 207a453 the lane's placed netlist, after the scan swap, repair and global
placement, held 25,381 cells (taps left out), all 4,093 flops as ``SDFH``, and 9.4% SLVT.

SLVT price
----------

With the default pricing, synthesis used SLVT freely in the gate's arithmetic. Pricing each SLVT
cell at 10% over its RVT or LVT twin halved the share in both partitions. The gate even came out
smaller and with more slack, while the lane lost 11 ps of its estimate. At 30% the gate's ideal
slack fell by 64 ps, so 10% was kept.

======  ==================  =============  ==========  ========  ======
level   SLVT price          cells          SLVT        estimate  ideal
======  ==================  =============  ==========  ========  ======
lane    4% (default)        17,586         11.8%       +12 ps    +3 ps
lane    10%                 17,728         5.9%        +1 ps     -9 ps
gate    4% (default)        36,875         19.3%       +2 ps     -60 ps
gate    10%                 36,479         11.6%       +6 ps     -35 ps
gate    30%                 37,586         2.3%        +4 ps     -99 ps
======  ==================  =============  ==========  ========  ======

Equivalence and constraints
---------------------------

Every synthesized netlist was proved equal to its RTL (lane 13 s, gate 26 s, top 6 s), as was the
lane's placed netlist (10 s), with ``scan_en`` held at 0 and the scan outputs taken off. The
placed netlists of the gate (36 s) and of the top with its partitions as boxes (5 s), from the
layout roles' own builds, were proved equal to today's RTL as well. The lane's
reference holds an x (a read past the end of a weight word in the tree), so it was compared with
the x free to take any value.

The early sign-off run (lock, sdc, constrained, exceptions in func and shift) passed on all three
synthesized netlists and on the placed lane.

Checks on bad inputs
--------------------

Each check of synthesis and CI was run once on a bad input in a scratch copy of the repository.
The tools' own lines from these runs are kept in ``tools/logs/bad_inputs.txt``.

==============================  ==========================================  ===================================
check                           bad input                                   result
==============================  ==========================================  ===================================
synthesis constraints           ``hid_valid`` spelled ``hid_vaild`` in      the query is reported as matching
                                ``constraints/lane.sdc``                    nothing, no netlist, make stops
early sign-off                  the same SDC on a good netlist              sdc fails (``port 'hid_vaild' not
                                                                            found``), constrained fails
                                                                            (``hid_valid`` has no input delay)
early sign-off                  a DEF that does not exist                   ``SIGNOFF ERROR``, make stops
equivalence                     one ``AND2x2`` of the lane turned into      not equivalent, with the changed
                                ``OR2x2``                                   cell named as the suspect
SLVT share                      limit lowered to 5% on the placed lane      fails at 6.8%
SLVT share                      a netlist that does not exist               fails
==============================  ==========================================  ===================================

Not checked
-----------

The top was synthesized with the partitions as black boxes without timing views, so its paths into
and out of them rest on synthesis's default guesses. Hold is not timed in synthesis at all.
