Release 1.0
===========

Release 1.0 is main at 92ff306. The release run is one ``make -j2 signoff SIGNOFF_CPUS=12
SIGNOFF_ARGS=--release`` from a fresh clone of that commit, beside the lock, with an empty
``build/``, followed by ``make handoff``. ``make signoff`` now builds both revisions: the base
of every level to GDS, its sign-off and ``make checks``, then the ECO of every level on the
base's routed databases, its sign-off, ``make eco-check-macros`` and ``make checks-eco``. Every
sign-off ran with ``--release``, which allows nothing on the pending list. Thread counts are
those pinned in ``flow/layout.mk`` (lane 4, gate 4, engine 8).

========================  ======================================  ==========
step                      end                                     wall time
========================  ======================================  ==========
start                     02:11:20
base layout, sign-off     about 03:01 (engine's report 02:58:42)
and ``make checks``
ECO stages and views      03:08:49
ECO sign-off, macro       03:42:40, exit 0                        5,480 s
check, ``checks-eco``
``make handoff``          03:43:38, exit 0                        58 s
========================  ======================================  ==========

Verdicts::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gate: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks passed: checks-lane checks-gate checks-engine check-slvt check-outline check-targets
    SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gate_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS macros: 5 macros keep their master, place and orientation      (lane, gate 8, top 5)
    checks passed: checks-lane-eco checks-gate-eco checks-engine-eco check-slvt-eco check-outline-eco check-targets-eco

Lock and record ran at every level and passed, the record check comparing each figure with
``runs/signoff.csv`` (16 to 18 items). The base's layouts are byte for byte those of run
``release-base`` (same ``final.def`` at every level), and the ECO's are those of the copy in
run ``eco-release-copy``.

The ECO revision
----------------

Sign-off's figures. Setup is at SS, hold at FF with the revision's uncertainty, the transition
the worst pin at SS; TNS is 0 in every case.

======  =============  =============  =============  =============  ==============  ==============  ===============
level   setup, base    setup, ECO     hold, base     hold, ECO      transition,     transition,     cells changed
        (ps)           (ps)           (5 ps, ps)     (10 ps, ps)    base (ps)       ECO (ps)        (allowed)
======  =============  =============  =============  =============  ==============  ==============  ===============
lane    +52.7          +52.7          +10.1          +5.5           113.7           81.8            105 (846)
gate    +22.3          +22.3          +8.9           +5.0           95.4            80.0            79 (1,570)
top     +65.7          +66.5          +9.6           +11.8          104.0           87.3            403 (686)
======  =============  =============  =============  =============  ==============  ==============  ===============

The ECO cost no setup at any level. The cells changed are added, resized and moved: lane 31,
70 and 4, gate 25, 17 and 37, top 9, 305 and 89. The frozen check found no change to the clock
trees, pins, pin order, outlines, ports or logic, and equiv and rtl proved each ECO level equal
to the base's synthesized netlist and RTL.

The project's checks at the ECO's targets (``make checks-eco``):

==============================  =====================================  =====================================
check                           base                                   ECO
==============================  =====================================  =====================================
flat timing, func SS setup      +14.4 ps                               +14.4 ps
flat timing, func FF hold       +8.8 ps (5 ps)                         +6.2 ps (10 ps)
flat slew, top                  under 120 ps                           0 pins over 90 ps, worst 87.3 ps
flat skew core_clk SS/TT/FF     81.8 / 62.7 / 54.9 ps                  78.8 / 63.4 / 56.3 ps
flat skew net_clk SS/TT/FF      61.5 / 47.7 / 39.6 ps                  62.3 / 49.4 / 43.8 ps
scan shift                      40 chains, 27,180 flops                40 chains, 27,180 flops
reset state, unknown outputs    0 (RTL, synthesis, routed)             0 (ECO netlists)
SRAM lead at FF, least          lane 30.8 ps, gate 24.7 ps             lane 31.0 ps, gate 24.7 ps
hold-buffer area                lane 0.71%, gate 0.84%                 lane 0.77%, gate 0.87%
SLVT, all levels                6.6%                                   6.7%
stacked drop VDD / VSS          0.97% / 1.50%                          0.97% / 1.50%
widest top channel              11.88 um                               11.88 um
==============================  =====================================  =====================================

The ECO's hold-buffer share counts every cell that the ECO added as a hold buffer, since its
change list does not tell them apart.

Hand-off
--------

``make handoff`` wrote 39 files and ``SHA1SUMS`` in each of ``build/handoff/base`` and
``build/handoff/eco`` (13 files a level), with no ``MISSING`` list. The files were not opened
in another tool.

Not run
-------

The ECO's GDS was judged by sign-off's DRC and LVS as for the base (the kit has no antenna
rules). The hand-off views were not read back by a chip-level flow.
