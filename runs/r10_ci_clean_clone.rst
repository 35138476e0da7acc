Continuous integration from a clean clone
=========================================

``bash .ci/run`` in a fresh clone of commit cb97734 with an empty HOME and
``CI=true``, with nothing built beforehand::

  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        16 of 16 items passed, 41 s
  PASS  coverage     3 of 3 items passed, 44 s
  PASS  mutants      2 of 2 items passed, 256 s
  PASS  placement    2 of 2 items passed, 12 s
  PASS  exceptions   3 of 3 items passed, 81 s
  PASS  constrained  19 of 19 items passed, 82 s
  PASS  sdc          23 of 23 items passed, 82 s
  check_floorplan: pass
  check_floorplan fails on a turned macro, as it must
  real	43m46.565s

The lock check read N/A there, because the clone had no locked files beside
it; CI has them. The run takes 44 minutes against the 20 it aims at. Global
placement (1,365 s) is half of it, and the checks of the sources run beside
the flow. The unit benches were added to CI after this run (about 50 s, in
the sources branch).
