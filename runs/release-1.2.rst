Release 1.2: the recording run
==============================

Run ``release-1.2`` is one ``make -j2 signoff SIGNOFF_CPUS=12 SIGNOFF_ARGS=--record`` on commit
53b92ca, from a fresh clone beside the lock with ``build/`` linked to an empty folder. It rebuilt
every level from the RTL to GDS (the top is try B4 of ``runs/release-1.2-sides.rst``), ran each
level's whole sign-off, the project's checks, the ECO revision and its sign-off, and wrote
``runs/signoff.csv``. A first start with ``--release --record`` was stopped during the layout,
since sign-off refuses to record in a release run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So this run is not a ``--release`` run. The release run on its record is still to be made.

Base revision
-------------

::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gate: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
      fail placed_cells: 21572 (at most 18000)
      fail cell_power_mw: 9.1608 (at most 8.57)

The top's levels check passed on the partitions' passing runs. Only its two goals are open, and
both stand in ``signoff/pending``.

===========================  ===============  ===============  ===============
figure (sign-off)            lane             gate             top
===========================  ===============  ===============  ===============
placed cells (goal)          24,614 (25,000)  45,781 (47,000)  21,572 (18,000)
cell area (um2)              3,787.0          6,493.9          3,029.7
hold cells, share of area    2.27%            2.00%            9.11%
standard-cell power (mW)     4.79 (4.80)      9.10 (9.12)      9.16 (8.57)
power (mW)                   21.86            28.93            125.54 (engine)
setup at SS (ps)             +51.2 (+26)      +38.8 (+11)      +55.2 (+32)
hold at FF (ps)              +8.7             +10.0            +14.9
clock latency SS (ps)        268.0            291.9            462.8
port skew SS (ps)            26.5             20.6             33.4
static IR drop               0.43%            0.55%            0.85%
===========================  ===============  ===============  ===============

The goals in parentheses are the project's sign-off configurations'. Hold shares are from
``make check-hold-LEVEL``.

``make checks`` passed every check but two, both listed in ``signoff/pending``::

    FAIL 5 nets cross the gate column without a bridge
    FAIL engine_cells: 4 x lane 24614 + gate 45781 + top 21572 = 165809 placed cells, limit 165000

Flat timing across the hierarchy gave setup +28.1 ps at SS and hold +9.7 ps at FF in func
(+7 ps of setup is the goal), and the flat skew was 68.2 / 50.9 / 52.3 ps on core_clk and 55.9 /
46.0 / 39.4 ps on net_clk at SS / TT / FF, against 100 ps. SLVT cells are 8.3% of the engine's.
The static drop of the top and its worse partition is 0.997% on VDD and 1.406% on VSS, against 3%.

ECO revision
------------

The ECO of the lane (430 of 738 cells changed) and of the gate partition (497 of 1,373) passed
their sign-off::

    SIGNOFF PASS lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gate_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's ECO stopped on its own check after ten rounds (325 of 647 cells changed), with eight
pins over the 90 ps limit, seven of them bus repeaters' inputs::

    eco round 10: setup WNS 27.0 ps TNS 0.0 ps at SS, hold WNS 9.9 ps FF 31.0 ps SS, worst transition 98.2 ps, 8 pins over its limit
    bus_repeater318/A                      90.00   98.17   -8.17 (VIOLATED)
    bus_repeater358/A                      90.00   97.30   -7.30 (VIOLATED)
    _14593_/A                              90.00   93.23   -3.23 (VIOLATED)

The bus driver (BUFx4) and the repeater are held cells on held wires, so the ECO may not size
them. Release 1.2 grew the repeaters from BUFx4 to BUFx6f, and the driver's half run now ends on
the larger input, where release 1.1's ECO had closed the same runs. So the top's ECO revision,
its sign-off and the ECO's project checks did not run to an end in this run, and
``runs/signoff.csv`` keeps release 1.1's figures for ``engine_eco``. A stronger bus driver, or
BUFx6f repeaters only where a run needs one, is the next step; either changes the base.
