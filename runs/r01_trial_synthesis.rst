Trial synthesis and the ACS size
================================

Synthesis through ORFS (``make synth``, flow settings of ``flow/config.mk``:
LVT first, RVT and SLVT allowed, no DFFHQx4, empty adder map, ``-noabc``,
hierarchical) of the full RTL at commit f3ee16a. The counts are cells of the
synthesized netlist before scan replacement, the tree and repair.

=====================  ===========  ===========
unit                   32 (cells)   16 (cells)
=====================  ===========  ===========
``acq_sum_in``         34,042       34,633
``acq_fft``            27,618       27,644
``acq_survivor``       16,318       10,934
``acq_result_out``     4,000        4,000
``acq_traceback``      3,937        3,937
``acq_sram_sp`` (10)   1,660        1,660
``acq_wipe``           1,365        1,365
others                 3,754        3,754
total                  92,694       87,927
=====================  ===========  ===========

Standard cells take 11,245 um2 at 32 butterflies and 10,740 um2 at 16,
against the plan's 6,000 um2 (Yosys's chip area less the 7,584 um2 of
macros). The scan swap adds about 900 um2.

The design is far off the plan's 50,000 cells at either setting. The
soft-symbol unit alone has 32,000 cells where the plan gave the whole input
stage 13,000: it holds 4,785 flip-flops (a 21-stage delay line of the raw
sums, the 14-stage CORDIC at 28 bits, the per-candidate averages, angles and
partial words) and ten split multipliers. The FFT butterfly has 18,900 cells
with its multipliers in four stages. Turning ABC mapping back on gave
91,496 cells, no saving.

Choice: ``ACS_BUTTERFLIES`` stays at 32. Sixteen would save 4,800 cells (5%)
and still leave the design 76% over the estimate, and it halves the rate to
1,040 cycles per candidate, which the specification's goal of 520 cycles
(``bench_cycles_per_candidate``) does not allow.

What is not done: no function was cut or padded to move the count. The area
reductions listed by the soft-symbol unit (narrower late CORDIC stages, the
CORDIC preparation folded into its first iteration, a shorter beat record per
stage) are open.
