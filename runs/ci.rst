CI from a clean checkout
========================

``.ci/run`` installs whichever of make, Python, taskset and git is missing (none is, on this
machine) and runs ``make ci``. That runs two groups of steps side by side: the three levels'
sign-off checks, and the flow steps one after another. Every step runs, also after a failure,
and the run ends with ``CI passed`` or with ``CI failed:`` and the steps that failed. Coverage
joined the sign-off checks at RTL freeze, so each level's check now runs lock, design, bench,
mutants and coverage.

Steps
-----

======================================  ===============================================
step                                    what it runs
======================================  ===============================================
``vectors-ci``                          the bench vectors written again by the model,
                                        compared with ``tests/cases/bench``
``check-lane``, ``-gate``, ``-engine``  sign-off lock, design, bench, mutants and
                                        coverage, the three levels side by side with
                                        ``SIGNOFF_CPUS`` jobs each (the check group)
``lane-gpl``                            lane synthesis, floorplan, grid, pins, scan
                                        swap and stitch, global placement, with the
                                        stage checks
``equiv-lane``                          the placed lane proved equal to its RTL
``early-lane``, ``-gate``, ``-engine``  constraints on the placed lane and on the
                                        synthesized gate and top (gate and top
                                        synthesis included)
``lane-check-floorplan``                floorplan and scan targets of the placed lane,
                                        its global placement legalized in the check's
                                        own session
``slvt-ci``                             SLVT share of the three netlists
======================================  ===============================================

Run on three CPUs
-----------------

We ran ``.ci/run`` once from a fresh clone of the branch with the layout's content stamps and
coverage in ``CI_CHECKS``, as it stood on main's 90f8c90. The branch was rebased since onto main
commits that change the clock tree, routing and top grid scripts and the project's checks,
which CI does not run. Its steps still ran one after another, as the flow steps were put beside the
checks only after this run. The clone had an empty ``HOME`` and nothing in the environment but
``PATH`` and the CPU variables:

.. code-block:: sh

   taskset -c 12-14 chrt --idle 0 env -i PATH="$PATH" HOME="$(mktemp -d)" \
     SYNTH_CPUS=12-14 PNR_CPUS=12-14 CHECK_CPUS=12-14 EQUIV_CPUS=12-14 SIGNOFF_CPUS=3 bash .ci/run

It passed in 53.8 minutes (3,229 s wall, 6,268 s of CPU). The run had idle priority, because
two of its three CPUs carried other jobs, and the machine's load stayed at 15 to 17 on its 15
cores. It got 1.9 CPUs on average, so the figures below are upper bounds for three CPUs.

======================================  ===========  ==============================================
step                                    wall time    result
======================================  ===========  ==============================================
``vectors-ci``                          9 s          identical
``check-lane``                          30.8 min     PASS design, bench, coverage, mutants
``check-gate``                          30.3 min     PASS design, bench, coverage, mutants
``check-engine``                        45.6 min     PASS design, bench, coverage, mutants (the
                                                     step's time)
``lane-gpl``                            22 s         every stage check passed
``equiv-lane``                          17 s         equivalent
``early-lane``                          3.2 min      PASS placement, exceptions, constrained, sdc
``early-gate``                          2.9 min      PASS exceptions, constrained, sdc
``early-engine``                        1.4 min      PASS exceptions, constrained, sdc
``lane-check-floorplan``                3 s          all passed
``slvt-ci``                             under 1 s    lane 4.4%, gate 10.4%, top 0.5%
total                                   53.8 min     ``CI passed``
======================================  ===========  ==============================================

Lock is not applicable in a clone, which has no lock folder beside it. Inside each level's
check the mutants set the time, and the other checks run beside them:

========  ==========  ========  ==========  ==========
level     mutants     bench     coverage    design
========  ==========  ========  ==========  ==========
lane      1,841 s     356 s     460 s       8 s
gate      1,812 s     310 s     407 s       10 s
engine    2,732 s     531 s     434 s       9 s
========  ==========  ========  ==========  ==========

On the whole machine
--------------------

CI normally runs alone. The earlier run at 207a453, on the whole machine with four jobs a level,
took 19.7 minutes. Most of it went to the sign-off checks, whose time was set by the top's
mutants (940 s), and about five minutes to the flow steps after them. Coverage adds one Verilator build with
coverage and the bench's seven runs a level, which run beside the mutants. Run alone after the
CI run (``--only coverage``, the three levels side by side at one job each on CPUs 12 to 14),
it took 131 to 136 s a level and passed at every level. That is at most about two minutes more
for the top's check. With ``vectors-ci`` (9 s) we expect 20 to 22 minutes for the whole CI on
the whole machine, just over the aim.

The flow steps (``lane-gpl`` through ``slvt-ci``, 8.0 minutes here) read nothing that the
sign-off checks write, so ``make ci`` now runs them beside the checks. The checks take 12 of the
15 cores at four jobs a level, and the flow steps need three at most. The CI should then take
about as long as the top's check, some 16 to 18 minutes on the whole machine. That is an
estimate, since the whole CI has not run in this form. Its plumbing was run once from a fresh
clone with ``CI_CHECKS=lock,design`` and the same CPU variables, and passed in 6.8 minutes.

The run at 207a453 failed two steps (the gate's mutants and the floorplan utilization, both
fixed since). One at a0b39fb, before the mutants were added, passed in 6.0 minutes.

Runs with the flow steps beside the checks
------------------------------------------

``.ci/run`` from a fresh clone with an empty ``HOME`` and the default CPU sets, on the whole
machine beside other runs, passed twice: at 1a962c4 in 12 min 52 s (CI's steps pinned to CPUs
8 to 11) and at 85646fb, which adds run records and the ECO revision's scripts and
configurations to the release commit, in 12 min 41 s (``CI passed``, exit 0). With the ECO
revision's checks, the top ECO's extraction and ``make signoff`` over both revisions, it passed
again at 9bcbeec in 13 min 5 s, the machine otherwise idle, and at 681e9ae, the release 1.0
records on top of the release commit, in 13 min 14 s. The commits after 681e9ae change documents
and run records only.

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
failures gathered from both groups      an unknown target as the check group, and   ``CI failed:
                                        no netlists for ``slvt-ci``                 [no-such-target]
                                                                                    [slvt-ci]``, exit status 2
======================================  ==========================================  ===========================
