Release runs of the base revision
=================================

A release run is one ``make signoff`` from a fresh clone with an empty ``build/``. It
synthesizes every level, lays out lane and gate to GDS and views, then the top on their
views, runs the whole sign-off of lane, gate and engine one at a time with ``--record``, and
then ``make checks``. Thread counts are those pinned in ``flow/layout.mk`` (lane 4, gate 4,
engine 8), and sign-off ran with ``-j 10``.

Run 1, main at 6d63c32
----------------------

Started 22:15:36, ended 23:01:06, 2,730 s of wall time. Every level passed sign-off::

    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gate: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood in a folder with no lock beside it, so the lock check had nothing to compare
(``N/A lock``). ``signoff run --only lock`` of each level in the project's own checkout
passed (2 of 2 items each). The top's block, with the notes left out::

    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  crossings    3 of 3 items passed, 45 s
    PASS  parasitics   3 of 3 items passed, 57 s
    PASS  electrical   13 of 13 items passed, 58 s
    PASS  corners      11 of 11 items passed, 59 s
    PASS  slack        36 of 36 items passed, 59 s
    PASS  routing      6 of 6 items passed, 147 s
    PASS  macros       11 of 11 items passed, 150 s
    PASS  rtl          6 of 6 items passed, 150 s
    PASS  bench        11 of 11 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  gatesim      14 of 14 items passed, 176 s
    PASS  exceptions   3 of 3 items passed, 191 s
    PASS  clocks       16 of 16 items passed, 191 s
    PASS  constrained  19 of 19 items passed, 198 s
    PASS  power        4 of 4 items passed, 249 s
    PASS  sdc          23 of 23 items passed, 250 s
    PASS  ir           2 of 2 items passed, 292 s
    PASS  lvs          7 of 7 items passed, 343 s
    PASS  drc          3 of 3 items passed, 836 s
    PASS  mutants      2 of 2 items passed, 880 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=3084.6 wire_length_um=4.5203e+05 power_mw=125.03 period_ns=1.176
      setup_slack_ns=0.06417 hold_slack_ns=0.009583 timed_endpoints=17008 exceptions=3 ...

``make checks`` then passed every check of lane and gate, the SLVT share, the outline and
channels, and the stacked drop, and failed one check of the top::

    PASS skew engine core_clk slow: 81.7 ps over 26152 flops ... limit 100, 28 SRAMs at 362.8 to 394.1
    PASS skew engine net_clk slow: 61.5 ps over 1028 flops ... limit 100
    FAIL slew engine: 1 pins over the limit
    FAIL timing engine: see build/engine/checks/timing/flat.log and build/engine/checks/timing/paths.rpt (40 s, parasitics routed)

The one pin is ``_12357_/C``, at 125.0 ps on the flow's own parasitics, where sign-off's
extraction reads 118.7 ps. Its net is driven by the slew stage's own buffer across 88 um of
the east lanes. Run ``engine-closure-slew`` has the cause (a buffer that could not join its
loads' region) and the fix that run 2 carries.

Run 3, main at dedf8ab
----------------------

Run 2 (main at 6f73937, six slew rounds) was stopped during the lane's sign-off, because its
slew stage showed that more rounds only stacked buffers by the same driver. Run 3 carries the
slew stage's two fixes of run ``engine-closure-slew`` (buffers join their loads' region, and the
final report reads the constraints again). It ran in a clone beside the lock, started 23:36:41,
ended 00:28:49, 3,128 s of wall time, exit 0. Lane and gate were byte-identical to run 1's, and
the top differs only from its slew stage on, which now leaves no net over 105 ps by the flow's
extraction (90, 20 and 5 nets over three rounds, 153 cells resized, 12 buffers added)::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gate: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3083.7 power_mw=125.03 setup_slack_ns=0.065668 hold_slack_ns=0.009629 ...
    PASS slew engine: 0 pins over the limit
    PASS timing engine: every mode and corner, parasitics routed (56 s)
    checks passed: checks-lane checks-gate checks-engine check-slvt check-outline check-targets

Every check of ``make checks`` passed. ``runs/signoff.csv`` holds this run's figures.

Figures by class
----------------

Before is the top's whole sign-off run of the previous release tree (``engine-signoff``) and
that tree's project checks (``checks-release``), then runs 1 and 3.

==========================================  ======================  ======================  ======================
figure                                      before                  run 1                   run 3
==========================================  ======================  ======================  ======================
slew at SS, top (pins over 120 ps, worst)   12, 143.6 ps            0, 118.7 ps             0, 104.0 ps
slew at TT / FF, top (worst)                under 120               112.7 / 110.0 ps        97.5 / 95.5 ps
port skew core_clk SS / TT / FF, top        90.3 / 60.0 / 42.2 ps   33.2 / 30.5 / 28.3 ps   33.2 / 30.5 / 28.2 ps
port skew net_clk SS / TT / FF, top         35.2 / 29.8 / 26.2 ps   34.6 / 29.4 / 25.5 ps   34.6 / 29.5 / 25.5 ps
flat skew core_clk SS / TT / FF             132.9 / - / 58.4 ps     81.7 / 62.8 / 55.0 ps   81.8 / 62.7 / 54.9 ps
flat skew net_clk SS / TT / FF              53.0 / - / 40.6 ps      61.5 / 47.7 / 39.6 ps   61.5 / 47.7 / 39.6 ps
IR drop VDD / VSS, top                      1.91% / 1.71%           0.79% / 0.85%           0.79% / 0.85%
stacked drop VDD / VSS                      2.19% / 2.36%           0.97% / 1.50%           0.97% / 1.50%
lane SRAM lead at FF, least                 16.7 ps                 30.8 ps                 30.8 ps
setup / hold, lane (sign-off)               +53.4 / +10.6 ps        +52.7 / +10.1 ps        +52.7 / +10.1 ps
setup / hold, gate (sign-off)               +22.9 / +9.4 ps         +22.3 / +8.9 ps         +22.3 / +8.9 ps
setup / hold, top (sign-off)                +73.0 / +16.7 ps        +64.2 / +9.6 ps         +65.7 / +9.6 ps
flat check of the top                       failed (skew, slew)     failed (1 slew pin)     passed
==========================================  ======================  ======================  ======================

The TT flat skew was not measured before, because the flat check had no typical corner then.

For the ECO revision, the closed base's starting point (``eco-measure``, measured on run 1's
layouts, whose lane and gate run 3 repeats exactly): hold with 10 ps of uncertainty at FF is
+5.1 ps in the lane, +3.9 ps in the gate and +4.6 ps in the top (sign-off's hold slack less the
added 5 ps), and nets over 90 ps at SS are 10 in the lane, 1 in the gate and 121 of the top's
own, with 1 to 8 top-driven port nets per lane copy and 2 into the gate. Run 3's top has not
been measured so, and its worst slew at SS fell from 118.7 to 104.0 ps.
