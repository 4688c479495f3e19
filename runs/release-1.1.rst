Release 1.1
===========

Release 1.1 is main at 8cbe418. The release run is ``make -j2 signoff SIGNOFF_CPUS=12
SIGNOFF_ARGS=--release`` from a fresh clone of that commit beside the lock, with an empty
``build/``, followed by ``make handoff``. It rebuilt both revisions of every level from the RTL,
ran each level's sign-off with ``--release``, ``make checks``, the ECO of every level, its
sign-off, ``make eco-check-macros`` and ``make checks-eco``. Thread counts are those pinned in
``flow/layout.mk`` (lane 4, gate 4, engine 8).

The first call also carried ``--record``. It built every level of the base from the empty
``build/``, and then sign-off refused each level::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That call was stopped during the ECO stages, and the second call, without ``--record``, ran in
the same clone and ``build/``. Its layout steps found every base level up to date by content and
did not run again, and it rebuilt the ECO stages that the first call had left unfinished.

==============================  =========  ==========================================
step                            end        note
==============================  =========  ==========================================
first call, start               02:28:03   empty ``build/``
base layout of every level      02:55:15   top's GDS
second call, start              02:58:58
lane sign-off                   03:18:43
gate sign-off                   03:35:57
top sign-off                    03:57:44
``make checks``                 04:01:18   top's last check
ECO stages and views            04:21:51
ECO sign-off, macro check,      05:33:40   exit 2 (the failures below)
``checks-eco``
``make handoff``                05:37:04   exit 0, 142 s
==============================  =========  ==========================================

Verdicts
--------

::

    SIGNOFF FAIL lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gate (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL engine (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults
    checks failed: check-targets
    SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gate_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS macros: 5 macros keep their master, place and orientation      (lane; gate 8, top 5)
    checks failed: check-targets-eco

The base's failures are the goals of release 1.1 that ``signoff/pending`` lists, which
``--release`` does not let stand open, and at the top the check of levels, which needs each
partition's passing run::

    fail placed_cells: 28218 (at most 25000)
    fail cell_power_mw: 4.8028 (at most 4.8)
    fail placed_cells: 52358 (at most 47000)
    fail cell_power_mw: 9.1246 (at most 9.12)
    FAIL engine_cells: 4 x lane 28218 + gate 52358 + top 21707 = 186937 placed cells, limit 165000
    FAIL engine_cells eco: 4 x lane 28249 + gate 52383 + top 21750 = 187129 placed cells, limit 165000

Every other check passed at every level, lock and record among them: the record check
compared each figure with ``runs/signoff.csv``, which run ``release-1.1-base`` recorded, and
found them within 2%. The final DEF of every level is byte for byte that of run
``release-1.1-base`` (lane ``7fb49db68741``, gate ``03c8cb808b32``, top ``e67cb10b8bdc``, the
first 12 digits of each SHA-1). The GDS files differ from that run's in their bytes.

Figures
-------

Sign-off's figures of the base, with release 1.0's in parentheses where they differ. Setup is
at SS, hold at FF, power at the bench's workload at TT.

========================  ===============  ===============  ===================
figure                    lane             gate             top
========================  ===============  ===============  ===================
placed cells              28,218           52,358           21,707 (22,890)
cell area (um2)           3,889.5          6,732.2          2,989.6 (3,083.7)
hold cells (share)        2.53%            1.85%            9.19% (11.84%)
power (mW)                21.88            28.95            124.81 (125.03)
standard-cell power (mW)  4.80             9.12             8.35 (8.57)
setup (ps)                +52.7            +22.3            +63.5 (+65.7)
hold (ps)                 +10.1            +8.9             +8.9 (+9.6)
port skew (ps)            34.1             20.8             35.2
========================  ===============  ===============  ===================

The top's power is the whole engine's. Project checks on the base: flat setup +14.4 ps at SS and
hold +8.4 ps at FF, flat skew core_clk 81.9 / 63.1 / 55.2 ps and net_clk 63.0 / 49.4 / 41.2 ps
at SS / TT / FF, stacked IR drop 0.974% (VDD) and 1.495% (VSS), SLVT 6.6% of all cells.

The ECO revision
----------------

The ECO of every level changed the same cells as in run ``release-1.1-base``, and its sign-off
passed under ``--release``. Setup is at SS, hold at FF with 10 ps of uncertainty.

======  =============  =============  ===============  ============================
level   setup (ps)     hold (ps)      cells changed    added / resized / moved
======  =============  =============  ===============  ============================
lane    +52.7          +5.5           105 of 846       31 / 70 / 4
gate    +22.3          +5.0           79 of 1,570      25 / 17 / 37
top     +63.6          +3.9           382 of 651       43 / 261 / 78
======  =============  =============  ===============  ============================

``make checks-eco`` passed but for the engine's total: flat setup +14.4 ps at SS and hold
+6.1 ps at FF, flat skew core_clk 81.1 / 66.3 / 59.1 ps and net_clk 64.0 / 52.0 / 43.7 ps at
SS / TT / FF, hold cells 2.54% (lane), 1.89% (gate) and 9.24% (top) of the cell area, stacked IR
drop 0.974% and 1.495%, SLVT 6.7%. The ECO step that sizes failing paths in place when a round
loses setup (commit 8cbe418) did not run at any level, as no round lost setup.

``make handoff`` wrote 40 files for each revision, SHA1SUMS among them, under
``build/handoff/base`` and ``build/handoff/eco``. They were not read back by a chip-level flow.

What is open
------------

The goals of release 1.1 that stand in ``signoff/pending``: the lane's, the gate's and the top's
placed cells, the engine's total, and the lane's and the gate's standard-cell power. The
partitions of run ``release-1.1-recovery`` met the lane's two goals and the gate's cell goal,
but no top built against them kept every net under 120 ps, so this release keeps release 1.0's
partitions.
