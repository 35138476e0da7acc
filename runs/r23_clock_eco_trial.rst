r23: clock ECO trial on the r22 database
========================================

To try the clock ECO's path, ``flow/eco_clock.tcl`` ran on a copy of r22's
``5_eco_names.odb`` with two FFT leaves listed by hand (46.5 and 45.4 ps at
global route). It resized both drivers from ``BUFx8`` to ``BUFx12f``,
legalized them alone, refilled the rows and started the detailed route,
which read 60 violations after its first pass and 47 after its second, and
then stopped 33 minutes in::

  [ERROR DRT-1231] Pin u_sum_in/u_soft_symbol/stage_keep\[0\]\[1\]$_SDFF_PP0_/SI does not have access point

That register is in the input stage, far from both resized buffers, so the
router met a pin of a net that the ECO had not touched. The ECO path is
therefore not usable as committed.

A second trial, after the release, wrapped the detailed route in a retry
that reads the reported pin from the stage's log, takes the wires off that
pin's net and routes again. The error carries only its number
(``DRT-1231``), and the line with the pin was not yet in the log file when
the script read it, so the retry found no pin and the stage stopped the same
way after 29 minutes. That change was not kept. The next attempt needs the
pin from the router itself, or the retry in a new session.

Before and after
----------------

=====================================  ======================  ======================
figure                                 r22 database            after the ECO trial
=====================================  ======================  ======================
leaves listed                          none over 55 ps         two, by hand
drivers resized                        --                      2, BUFx8 to BUFx12f
router violations                      0                       60, then 47, stopped
=====================================  ======================  ======================

Nothing of this run reaches the release: the ECO stage of r22 listed no
leaf, so its database is the routed one. The ECO path stays listed as not
usable.
