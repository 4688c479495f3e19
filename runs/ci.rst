CI from a clean checkout
========================

``.ci/run`` was run from a copy of the repository made by ``git archive`` (no ``.git``, no
``build/``), with an empty ``HOME`` and only ``PATH`` in the environment. It installs nothing on
this machine, since make, Python, taskset and git are present, and then runs ``make ci``.

Steps
-----

======================================  ===============================================  ===========
step                                    what it runs                                     time
======================================  ===============================================  ===========
``vectors-ci``                          the bench vectors written again by the model,     11 s
                                        compared with ``tests/cases/bench``
``check-lane``, ``-gate``, ``-engine``  sign-off lock, design, bench and mutants, the      17 min
                                        three levels side by side at 4 cores each
``lane-gpl``                            lane synthesis, floorplan, grid, pins, scan       1 min
                                        swap and stitch, global placement, with the
                                        stage checks
``equiv-lane``                          the placed lane proved equal to its RTL           15 s
``early-lane``, ``-gate``, ``-engine``  constraints on the placed lane and on the          3.5 min
                                        synthesized gate and top (gate and top
                                        synthesis included)
``lane-check-floorplan``                floorplan and scan targets of the placed lane,    30 s
                                        its global placement legalized in the check's
                                        own session
``slvt-ci``                             SLVT share of the three netlists                  1 s
======================================  ===============================================  ===========

The mutants set the time: the top's took 940 s, the gate's 510 s and the lane's 472 s, run side
by side. The whole run at 207a453 (before ``vectors-ci`` was added) took 19.7 minutes.

Results at 207a453
------------------

======================================  =========================================================
step                                    result
======================================  =========================================================
lane: lock, design, bench, mutants      PASS (lock not applicable: the copy has no lock folder
                                        beside it)
gate: mutants                           FAIL, 24 of 30 caught (80%, at least 85%), so the gate's
                                        bench needs better tests of the arithmetic units
top: lock, design, bench, mutants       PASS
lane flow to global placement           passed every stage check
lane equivalence                        equal, 4,093 flops as ``SDFH``, taps left out
early sign-off, all three levels        PASS
lane floorplan check                    FAIL, floorplan utilization 49.6% against the target 52%
SLVT share                              placed lane 9.4%, gate 11.6%, top 0.4%
======================================  =========================================================

Every step ran to its end although two had failed, and the run ended with
``CI failed: [... check-gate ...] [lane-check-floorplan]`` and exit status 2.

An earlier run at a0b39fb, before the mutants were added, passed every step in 6.0 minutes.

Checks on bad inputs
--------------------

======================================  ==========================================  ===========================
check                                   bad input                                   result
======================================  ==========================================  ===========================
bench vectors                           one byte appended to                        the file is named as
                                        ``backpressure.in.hex``                     differing, make stops
failures gathered                       bad vectors and no netlists, with only      ``CI failed:
                                        ``vectors-ci`` and ``slvt-ci`` as steps     [vectors-ci] [slvt-ci]``,
                                                                                    exit status 2
======================================  ==========================================  ===========================
