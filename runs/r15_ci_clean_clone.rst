CI from a clean clone
=====================

``.ci/run`` in a fresh clone of commit ebfa906, with an empty HOME, on this
machine while a detailed route ran beside it. It ended without an error in
24 minutes 40 seconds (synthesis 191 s, global placement 755 s). The sign-off
checks of the sources passed (design, bench, coverage, mutants; the lock
check found no lock to compare in that folder and said N/A), as did the unit
benches, the flow through scan stitching, the flow checks and the floorplan
check on their good and bad inputs, and ``signoff run --early`` on the scan
database.
