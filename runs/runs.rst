Runs
====

=====  =======  ================  ========  ========  =========  ========  =====  ==============  =====================================
run    commit   stage reached     WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area (um2)      record
=====  =======  ================  ========  ========  =========  ========  =====  ==============  =====================================
r01    f3ee16a  synthesis         --        --        --         --        --     11,245 cells    ``r01_trial_synthesis.rst``
r02    c7edc0c  placement         -7.7      -24.5     27.5       --        --     12,133 cells,   ``r02_placement.rst``
                                                                                   7,584 macros
r03    c7edc0c  grid only         --        --        --         --        --     --              ``r03_grid_ir.rst``
r04    9f2dc72  placement         +20.6     0.0       25.7       --        --     12,191 cells,   ``r04_placement_rebuild.rst``
                                                                                   7,584 macros
r05    9cad382  scan chains       +17.8     0.0       26.6       --        --     12,191 cells,   ``r05_scan.rst``
                                                                                   7,584 macros
r06    998fae0  global route      +5.1      0.0       13.2       0         --     --              ``r06_clock_tree_global_route.rst``
r07    998fae0  route, stopped    --        --        --         0         1631   --              ``r07_detailed_route_stopped.rst``
r08    049c3ce  bench, mutants    --        --        --         --        --     --              ``r08_function_checks.rst``
r09    d1034de  four-state        --        --        --         --        --     --              ``r09_four_state.rst``
r10    cb97734  CI, clean         --        --        --         --        --     --              ``r10_ci_clean_clone.rst``
r11    269204b  four-state        --        --        --         --        --     --              ``r11_four_state_fix.rst``
r12    269204b  route, sign-off   -8.8      -16.2     -41.1      0         0      12,522 cells    ``r12_route_and_first_signoff.rst``
r13    802cc8e  clock ECO         --        --        --         --        --     --              ``r13_clock_eco_attempts.rst``
r14    7a7f842  sign-off          +26.8     0.0       +2.0       0         0      12,522 cells,   ``r14_signoff.rst``
                                                                                   7,584 macros
r15    ebfa906  CI, clean         --        --        --         --        --     --              ``r15_ci_clean_clone.rst``
r16    55f87f6  tree, sign-off    +29.9     0.0       +1.9       0         0      12,552 cells,   ``r16_clock_tree_fix.rst``
                                                                                   7,584 macros
r17    dbf6507  placement         +12.1     0.0       +26.8      --        --     12,939 cells,   ``r17_galileo_placement.rst``
                                                                                   7,584 macros
r18    8255f9b  grid, IR          --        --        --         --        --     --              ``r18_power_grid.rst``
r19    2e11291  tree, global      -22.4     --        +11.7      --        --     --              ``r19_gated_leaves.rst``
                route
r20    8a9b803  sign-off, fail    +23.6     0.0       +0.8       0         0      13,289 cells,   ``r20_signoff_electrical_four_state.rst``
                                                                                   7,584 macros
r21    d0dc7b1  sign-off, fail    +19.0     0.0       +4.1       0         0      13,762 cells,   ``r21_signoff.rst``
                                                                                   7,584 macros
r22    b41aa3a  sign-off, pass    +32.3     0.0       +6.4       0         0      13,790 cells,   ``r22_signoff_pass.rst``
                                                                                   7,584 macros
r23    73ad1c2  ECO, stopped      --        --        --         --        47     --              ``r23_clock_eco_trial.rst``
r24    d5c501f  sign-off, pass    +32.3     0.0       +6.4       0         0      13,790 cells,   ``r24_release_1_0_1.rst``
                                                                                   7,584 macros
r25    2f824c1  hold buffers      --        --        +6.4       --        --     9,851 hold      ``r25_hold_buffers.rst``
                                                                                   buffers
r26    9727058  mutants           --        --        --         --        --     --              ``r26_mutants.rst``
r27    2e9d28b  mutant proofs,    --        --        --         --        --     --              ``r26_mutants.rst``
                undecided
r28    c1b28b1  power, on copies  +32.3     0.0       +6.4       --        --     41.18 mW        ``r28_power_breakdown.rst``
                                                                                   logic
r29    899fe9a  global route      +4.4      0.0       +15.3      0         --     13,428 cells    ``r29_branch_chains.rst``
r30    899fe9a  global route      +4.9      0.0       +16.6      0         --     13,031 cells    ``r30_rvt_flops.rst``
r31    1eee882  ECO, on r24       +25.0     0.0       +6.4       --        --     40.55 mW        ``r31_vt_recovery.rst``
                                                                                   logic
r32    48a60dd  sign-off, pass    +24.9     0.0       +4.97      0         0      13,032 cells,   ``r32_release_1_1.rst``
                                                                                   7,584 macros
r33    25623a3  mutant proofs     --        --        --         --        --     --              ``r26_mutants.rst``
r34    0fac6a7  sign-off, record  +25.0     0.0       +10.0      0         0      13,036 cells,   ``r35_rtl_repairs.rst``
                fails                                                              7,584 macros
r35    0fac6a7  sign-off, pass    +25.0     0.0       +10.0      0         0      13,036 cells,   ``r35_rtl_repairs.rst``
                                                                                   7,584 macros
=====  =======  ================  ========  ========  =========  ========  =====  ==============  =====================================

WNS and TNS are setup at SS in ``func`` and hold the worst hold slack, with
ideal clocks up to r05 and with the built tree and global-route parasitics in
r06, and the sign-off's figures on extracted parasitics from r12 on. The DRC
figure of r07 is the router's count when the run stopped, not a final count;
from r12 on it is the router's final count, and the sign-off's deck passed. r08 to r11 and r15 decided the tests and CI rather than the layout.
r18 and r19 ran on r16's placement and routing: r18 rebuilt only the power
grid and judged its IR drop with sign-off's own check, and r19 rebuilt the
clock tree and judged it at global route, before that stage's repair.
r23 ran the clock ECO on a copy of r22's database, and its DRC figure is the
router's count when it stopped. r24 rebuilt r22's design from a clean clone
of 30f95b0 and ran its sign-off at d5c501f with the renewed bench. r25 read
r24's hold buffers on reruns of its tree and routing stages, r26 the
surviving mutants, and r27 repeated r26's proofs. r28 read the logic power
of r24's sign-off and measured power changes on copies of its final
database, and its figures are r24's. r29 and r30 ran the scan stage on r24's
placement and the tree and routing stages up to detailed routing, and their
figures are the routing stage's on global routes. r31 tried the threshold
voltage step of the ECO stage on r24's databases. r32 is the build of record
of release 1.1, and r33 decided the proof of survivor 11. r34 laid out the
repaired RTL and wrote the views that 0fac6a7 commits, and its sign-off
failed only the record of r32's figures; r35 rebuilt it from a clean clone
of 0fac6a7 in one command and is the build of record.
