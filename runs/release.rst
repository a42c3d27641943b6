Release 1.0
===========

Release 1.0 is the design built by ``make signoff`` at commit ``b40d1ae``
(A0 run 2 and B0 round 1, ``runs/a0_run2.rst`` and ``runs/b0_rounds.rst``),
with the run records and documents of the commit that adds this file. No
flow, constraint, RTL or check input changed after ``b40d1ae``; the later
commits change documents and ``runs/`` only.

After that run, ``signoff run --release`` ran on both databases in the same
clone, beside each other at six jobs each:

.. code-block:: text

    signoff run signoff/akermanite_fq.toml -D flow=build/flow -D variant=eco -j 6 --release
    SIGNOFF PASS akermanite_fq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed

    signoff run signoff/akermanite_fq_b0.toml -D flow=build/flow -D b0=build/b0 -D round=round1 -j 6 --release
    SIGNOFF PASS akermanite_fq_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed

The record check compared each run's figures with ``runs/signoff.csv`` as
that ``make signoff`` wrote it. The lock check was not applicable in the
clone, which has no locked copy beside it; ``signoff lock`` passes in the
working checkout. CI (``.ci/run``, ``make test``) passed on a clean clone of
commit ``f18e9db`` with an empty HOME in 1,684 s, beside the release runs.

Not run for the release: ``make signoff`` once more in one go from a clean
checkout (it ran three times on the routed database before passing, and
the stages to routing ran as ``make route``), and the router trial of an
ECO with the untouched nets' wires destroyed (``runs/eco_routing.rst``).
