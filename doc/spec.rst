Imstel-ACQ specification
========================

Imstel-ACQ is the symbol-aided acquisition refiner of the GNSS receiver. The
correlator array sends tentative symbol-length coherent sums for up to eight
candidates. For each page of a candidate we rotate the sums by a phase
estimate and quantize them to 4-bit soft symbols, decode the K=7, rate-1/2
navigation code (generators 171 and 133 octal) with a Viterbi decoder,
re-encode the decoded bits, wipe the data signs from the last 256 stored sums
and take a 256-point FFT of them. The block returns the decoded bits, the
refined Doppler bin and the peak power. It is one flat ASAP7 block at 900 MHz
with 12 SRAM macros and about 50,000 cells as placed.

The ports, records, registers and resets are specified in the interface
document. This document gives the pipeline, the reference arithmetic, the
memories, clocking, floorplan and the budgets.

Candidate pipeline
------------------

A page passes four stages, each with its own buffers. Every stage finishes a
page of L steps in at most L + 8 cycles (the FFT in 520), so one candidate
completes every 520 cycles when 512-step pages arrive in rotation over at
least three candidates.

==========  =====================================  ============================================  ============
stage       units                                  work per page                                 cycles
==========  =====================================  ============================================  ============
input       ``acq_sum_in``, ``acq_soft_symbol``    one beat a cycle, phase average, rotation,    L
                                                   quantizing, 16 soft symbols a word, ring
decode      ``acq_bmu``, ``acq_acs_array``,        one step a cycle, one decision word a step    L + 8, interleaved L + 16
            ``acq_acs_butterfly``,
            ``acq_survivor``
trace-back  ``acq_traceback``, ``acq_reencoder``,  one step a cycle from L-1 to 0, signs of the  L + 8, interleaved L + W + 16
            ``acq_wipe``                           last 128 steps, wipe into an FFT bank
FFT         ``acq_fft``, ``acq_fft_butterfly``,    radix-4 DIF in place over 4 passes, power     520
            ``acq_twiddle_rom``, ``acq_peak``      and peak on the last pass
==========  =====================================  ============================================  ============

The outputs are ``acq_result_out`` (record assembly, an arbiter between the
two record kinds and the output register), ``acq_regs`` (register file in
``clk``), ``acq_cfg_port`` (the handshake in ``reg_clk`` and its core side)
and ``acq_mbist``.

Buffers belong to candidates. Candidate c owns symbol region c (64 words) and
correlation ring c (128 words) from the first beat of a page until the wipe
has read the ring. A step 0 for a candidate whose buffers are still owned by
a page that has passed its last beat waits, with ``sum_ready`` low.

Measured in the bench and the unit benches, a 512-step page takes 512 cycles
at the input (a symbol word is written 26 cycles after its beat), L + 6 in the
decode, L + 4 in the trace-back, W + 5 in the wipe and 516 in the FFT, and
the workload completes a candidate every 518 cycles.

An interleaved page (Galileo block interleaving) takes L + 16 cycles at most
in the decode when the input writes at most one word in 8 cycles to the same
bank (L + 11 without writes, since rows 0 and 1 are loaded before its first
step), and L + W + 16 at most in the trace-back stage, since its wipe starts
when the trace-back ends: 390 cycles for an F/NAV page. The FFT still sets
the rate, so interleaved pages in rotation complete a candidate every 520
cycles or less.

At the ports the stages of one page show only together. We hold the bench's
intervals to sums of the stage figures, with the input's 26 cycles from a beat
to its symbol word and up to 8 cycles for the result output to put a record's
header on the port:

* From the accept of the last beat of a page that finds every stage idle to
  its decode header, the page passes the end of the input (26), the decode
  (L + 16), the trace-back stage (L + W + 16) and the result output (8), so
  at most 2L + W + 66 cycles.
* To its Doppler header the FFT adds 520, so at most 2L + W + 586 cycles
  for an interleaved page. Without interleaving a lone page reaches its
  Doppler header L + W + 775 cycles after its last beat (2L + W + 775 at 16
  butterflies), since the wipe fills the window to 128 words and the offset
  is interpolated after the last pass.
* Two pages of candidates on different symbol banks, sent back to back, have
  their decode records at most L + W + 16 cycles apart, because the
  trace-back stage is the slowest of the first three and the second page's
  FFT bank is free.

=================================  =====================  =====================
interval                           I/NAV, L = W = 120     F/NAV, L = 244, W = 128
=================================  =====================  =====================
last beat to decode header         426                    682
last beat to Doppler header        946                    1,202
decode records, back to back       256                    390
=================================  =====================  =====================

The bench of r24 (run ``interleave``) measures 283
and 531 cycles to the decode header, 245 and 377 between the decode records,
and 1,020 and 1,268 to the Doppler header. The Doppler figures miss by 74 and
66 cycles. The Doppler header follows the decode header by 737 cycles for
both types, where the rest of the trace-back stage (at most W + 16, since the
trace-back itself takes L), the FFT and the output allow W + 544 (664 and
672). In ``acq_peak`` the offset is interpolated (neighbour reads, squares
and a divide) after the last FFT pass, outside the stage's 520 cycles. That
work overlaps the next page's FFT, so the rate holds. The RTL is not changed
for it, and the bench lists both checks as misses.

Sizing parameter. ``ACS_BUTTERFLIES`` is 32, one trellis step a cycle. At 16
a step takes two cycles, the metrics of the first half-step are held in a
staging register and all 64 are written at the end of the second cycle, and a
candidate completes every 1,040 cycles. At 16 butterflies the decode takes up
to 2L + 16 cycles, so the decode header comes at most 3L + W + 66 cycles after
the last beat and back-to-back decode records at most
max(L + W + 16, 2L + 16) apart.

Reference arithmetic
--------------------

All numbers are two's complement unless called unsigned. ``>>>`` is an
arithmetic shift right (floor), ``>>`` a logical one. A rounded table value
is rounded half away from zero.

Soft symbols
^^^^^^^^^^^^

For each beat of candidate c, with the G1 sum (I1, Q1) and the G2 sum
(I2, Q2), each 16 bits:

1. Squares: X = (I1*I1 - Q1*Q1 + I2*I2 - Q2*Q2) >>> 10 and
   Y = (2*I1*Q1 + 2*I2*Q2) >>> 10.
2. Phase average, per candidate, 24 bits a part, updated by every accepted
   beat before its own angle is worked out (so a beat is rotated by an
   average that includes it), the beats of a page that is later dropped
   included:
   Ax = Ax + ((X - Ax) >>> k), Ay = Ay + ((Y - Ay) >>> k), where k is
   ``SOFT_CTRL[2:0]``. The average starts at zero and is carried from page
   to page; ``CAND_CLEAR`` and the self-test clear it.
3. Double angle: a 14-iteration CORDIC in vectoring mode on (Ax, Ay), each
   part extended to 28 bits. If Ax < 0, the vector is negated and z starts at
   0x8000, else at 0. A zero vector therefore gives a = 18181. Iteration i
   (0 to 13): if y >= 0 then
   x' = x + (y >>> i), y' = y - (x >>> i), z' = z + T[i], else
   x' = x - (y >>> i), y' = y + (x >>> i), z' = z - T[i]. T[i] is
   atan(2^-i) in units of 2*pi/65536, rounded: 8192, 4836, 2555, 1297, 651,
   326, 163, 81, 41, 20, 10, 5, 3, 1. The double angle a is z modulo 65536.
4. Half angle: h = a >> 1. With the candidate's last angle p and
   d = (h - p) mod 65536, the angle is phi = h if bits 15 and 14 of d are
   equal, else (h + 32768) mod 65536. phi is stored as the candidate's last
   angle. It starts at zero and is cleared with the average. Of the two
   half angles, this keeps the one within 90 degrees of the last, so the
   estimate never jumps by 180 degrees inside a page or between pages.
5. Rotation: j = ((phi + 128) >> 8) mod 256, C = round(2047 cos(2 pi j/256)),
   S = round(2047 sin(2 pi j/256)). For each sum, v = I*C + Q*S.
6. Quantizing: q = v >>> S_shift, where S_shift is ``SOFT_CTRL[12:8]``, and
   r = min(15, max(0, 7 - q)). A large positive v (code bit 0) gives 0, a
   large negative one (code bit 1) gives 15.

Beats 8w to 8w+7 of a page are packed into symbol word w: byte j holds
r1 in [3:0] and r2 in [7:4] of beat 8w+j. Nibble n of word w is therefore
transmitted symbol 16w + n. The lanes past the last beat of a page are zero.
The symbols are stored as received. The Galileo inversion of G2 is made by
the decoder (Decoder, symbol select).

Decoder
^^^^^^^

Symbol select. Step s of a page takes its soft symbols (r1, r2) from
trellis symbols 2s and 2s+1. Without interleaving these are transmitted
symbols 2s and 2s+1, nibbles 2s mod 16 and 2s mod 16 + 1 of word floor(s/8).
On an interleaved page they are transmitted symbols
t1 = N(2s mod 8) + floor(s/4) and t2 = t1 + N (Galileo block interleaving).
When the page's Galileo bit is set, r2 = 15 - r2.

The state after step t is s = (u_t, u_t-1, ..., u_t-5), u_t in bit 5. From
state s, input bit u leads to state (u << 5) | (s >> 1), with code bits
G1 = u ^ s[5] ^ s[4] ^ s[3] ^ s[0] and G2 = u ^ s[4] ^ s[3] ^ s[1] ^ s[0].
Butterfly j reads states 2j and 2j+1 and writes states j and j+32.

* Branch metric for expected bits (b1, b2):
  bm = (b1 ? 15 - r1 : r1) + (b2 ? 15 - r2 : r2), 0 to 30.
* Path metrics are 10 bits and wrap modulo 1024. a is better than b when
  (a - b) mod 1024 has bit 9 set.
* Start: states 0 and 63 at 0, all others at 192. A terminated page starts in
  state 0, and a page whose symbols are all inverted starts in state 63.
* Each step: for new state n with predecessors 2j and 2j+1 (j = n mod 32),
  m0 = pm[2j] + bm0 and m1 = pm[2j+1] + bm1, modulo 1024. The decision is 1
  when m1 is better than m0, else 0 (a tie keeps 2j), and pm'[n] is the
  metric chosen.
* After step L-1 the trace-back starts at state 63 when pm[63] is better
  than pm[0], and the polarity is then 1. Otherwise it starts at state 0.
* Trace-back from state s at step t: the decoded bit is s[5], the decision
  d is bit s of step t's decision word, and the state at step t-1 is
  ((s << 1) | d) mod 64.
* Decoded bits are complemented when the polarity is 1.

Re-encoding and wipe
^^^^^^^^^^^^^^^^^^^^

At step t of the trace-back, with state s and decision d, the code bits of
the decoded path are c1 = s[5] ^ s[4] ^ s[3] ^ s[2] ^ d and
c2 = s[5] ^ s[3] ^ s[2] ^ s[0] ^ d. The transmitted bits are
e1 = c1 ^ polarity and e2 = c2 ^ polarity ^ g, where g is the page's Galileo
bit. They are the signs of trellis symbols 2t and 2t+1.

The FFT window holds the sums of the last W = min(L, 128) beats, in the
order in which they were transmitted. With b0 = L - W, point n (0 to 2W-1)
holds transmitted sum 2 b0 + n: the first sum of beat b0 + floor(n/2) for
even n and its second sum for odd n. Point n is negated when the sign of the
trellis symbol carried by transmitted symbol 2 b0 + n is 1 (a negated -32768
saturates to 32767). Without interleaving that is trellis symbol 2 b0 + n.
Points 2W to 255 are zero.

Galileo block interleaving
^^^^^^^^^^^^^^^^^^^^^^^^^^

Galileo I/NAV and F/NAV symbols are block-interleaved after encoding and
the G2 inversion (Galileo OS SIS ICD, section on interleaving), in a block
of 8 rows and N columns: N = 30 for I/NAV (240 symbols, pages of 120 steps)
and N = 61 for F/NAV (488 symbols, 244 steps). The trellis symbols are
written into the block column by column, eight to a column, and read out
row by row, so transmitted symbol t
(0 to 8N - 1) carries trellis symbol k = 8(t mod N) + floor(t/N), and trellis
symbol k is sent as t = N(k mod 8) + floor(k/8). The two symbols of one
step are sent N apart.

The interleaving type of a page (``CAND_MODE``) gives N. The input stage is
the same for every type. The decode of an interleaved page keeps one symbol
word for each interleaver row in eight 64-bit row registers. Row r holds
transmitted symbols Nr to Nr + N - 1, and step s reads rows 2s mod 8 and
2s mod 8 + 1 at column floor(s/4), one symbol from each. At the start of
the page the decode loads row register r with word floor(Nr/16), in row
order, and the first step waits only for rows 0 and 1, so every row is
loaded before its first use. After step
s has used the last symbol of a word in row r (transmitted symbol
Nr + floor(s/4) at nibble 15), the row is refilled with the next word before
its next use, four steps later. The starts Nr mod 16 differ for every row at
N = 30 and at N = 61, so at most one row crosses a word boundary in each
column and the refills fall apart from each other. A page then takes 22
reads at N = 30 and 38 at N = 61, against 488 if each step read its two
words, and leaves the bank's port free for the input's writes, which go
first. A refill that is late holds the decode for a cycle and changes no
result.

The trace-back of an interleaved page writes e1 and e2 of every step into a
page sign buffer of 2L bits (488 at most) in trellis order, bit 2t + j for
step t. The wipe starts once the trace-back has ended and reads the signs of
the last 256 transmitted sums in transmitted order through the permutation
above, so the FFT window is in time order. An I/NAV window holds all 240
sums and 16 zeros, and an F/NAV window the last 256 of 488 sums
(b0 = 116). On a page without interleaving the trace-back keeps only the
signs of the last 128 steps, and the wipe starts 128 steps into the
trace-back, as before.

FFT
^^^

A radix-4 decimation-in-frequency FFT of 256 points of 16+16 bits, in 4
passes. In pass p (0 to 3) the span is s = 64 / 4^p. For each group base b
(a multiple of 4s) and j from 0 to s-1, the points a0 to a3 at b + j + m s
become:

* y0 = a0 + a1 + a2 + a3, y1 = a0 - i a1 - a2 + i a3,
  y2 = a0 - a1 + a2 - a3, y3 = a0 + i a1 - a2 - i a3
* z_m = y_m >>> 2 on each part
* x_m = z_m times twiddle number t = (m j 4^p) mod 256, where
  Wr = round(16384 cos(2 pi t/256)) and Wi = -round(16384 sin(2 pi t/256)):
  real (zr Wr - zi Wi + 8192) >>> 14, imaginary (zr Wi + zi Wr + 8192) >>> 14,
  each saturated to 16 bits. The twiddle for t = 0 is skipped (x = z).

Bin k ends at point position rev4(k), the base-4 digit reversal of k over 4
digits.

Peak search
^^^^^^^^^^^

P[k] = Xr^2 + Xi^2 (32 bits unsigned). The total is the sum of P over the 256
bins (40 bits). The peak bin k is the one with the largest P, the lowest bin
on a tie. With the neighbours P- = P[(k-1) mod 256] and
P+ = P[(k+1) mod 256], D = P- + P[k] + P+ and N = P+ - P-, the offset is
zero when D is zero and otherwise sign(N) * floor(128 abs(N) / D), which lies
between -127 and 127.

Memories
--------

All 12 macros stand behind two wrappers, ``acq_sram_sp`` (fakeram_256x64,
16.72 x 42.0 um, one port) and ``acq_sram_tp`` (fakeregfile_128x64,
8.36 x 33.6 um, one read and one write port). Each wrapper holds the
self-test multiplexers of its macro. The shipped model of fakeregfile_128x64
has other ports than its LEF and Liberty, so the project has its own model.
Both Liberty views are typical only, so their timing carries a 10% derate and
figures that rest on them are estimates.

=====================  ==================  ==================================  ======================================
instance               macro               content                             address
=====================  ==================  ==================================  ======================================
``u_corr_bank[0..3]``  fakeram_256x64      raw sums, one step a word           bank {c[2], t[0]}, word {c[1:0], t[6:1]}
``u_sym_bank[0..1]``   fakeram_256x64      16 soft symbols a word              bank c[2], word {c[1:0], t[8:3]}
``u_surv_bank[0..3]``  fakeram_256x64      64 decisions a word, bit n for      page slot q in banks 2q (steps 0 to
                                           state n                             255) and 2q+1, word t[7:0]
``u_fft_bank[0..1]``   fakeregfile_128x64  points 2w and 2w+1 of the window,   word w
                                           real in [15:0] and [47:32]
=====================  ==================  ==================================  ======================================

An FFT bank word w holds point 2w in [31:0] and point 2w+1 in [63:32], each
with its real part in the low half.

The correlation ring is striped over two banks by step parity because the
banks have one port. The input writes a bank every second cycle at full rate,
and the wipe reads the other bank and slips one cycle when they meet. The
input and the decode share a symbol bank at one access in 8 cycles each. The
decode prefetches a word ahead and the input write goes first.

Clocks, resets and test
-----------------------

``clk`` (1.111 ns) clocks everything but the ``reg_clk`` side of the register
port (10 ns, asynchronous). In the ``shift`` mode both clocks run at 10 ns
and ``scan_en`` is 1.

Each reset is synchronized in its own domain by ``acq_sync`` and then
registered once more in each unit, so that the fanout is spread over the
units. The synchronizer of ``reg_rst_n`` is cleared by the pin itself and
released through its two flip-flops, so the ``reg_clk`` side of the port
takes the reset at the first edge that sees the pin low. That side stays in
reset until the core side of the handshake, which is reset by ``reg_rst_n``
synchronized into ``clk``, has been reset as well.

The register port captures the command in ``reg_clk`` flip-flops with the
request. The request level crosses through ``acq_sync`` with the command held
stable, the acknowledge returns the same way, and ``cfg_rdata`` is loaded
into ``reg_clk`` flip-flops from the held read data when the synchronized
acknowledge arrives. Every crossing is flip-flop to flip-flop and bounded to
1.0 ns.

Clock gates are ICG cells behind ``acq_clock_gate``, one per unit that can
idle, with the test enable on ``scan_en``. Every flip-flop is on one of 16
scan chains stitched by placement, except the two of the ``reg_rst_n``
synchronizer, which the pin clears and for which the kit has no scan
flip-flop. One chain holds the ``reg_clk``
flip-flops and the others the ``clk`` flip-flops, so no chain changes clock.
The ``clk`` chains also keep to the clock branches (the registers behind one
gate, or the ungated ones). They take one branch after another from west to
east, each ordered by placement, so a chain crosses to another branch only
where it moves on. A hold check between two branches gets no common-path
credit for the tree below the trunk. Such hops read about 20 ps less hold at
FF and carried a quarter of the hold buffers on scan hops (runs, r25).

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized for 54% starting
utilization: standard cells with scan flip-flops plus macros, over the core
area, before the clock tree and repair. The macros cover 7,584 um2 (ten
16.72 x 42.0 um and two 8.36 x 33.6 um). The plan's 6,000 um2 of cells gave a
core of about 194 x 130 um. The first placement (runs, r02) measured
12,133 um2 of cells with 10,062 scan flip-flops, so the core is
235.44 x 155.52 um and the die 239.76 x 159.84 um, with a 2.16 um margin.
This outline was fixed at RTL freeze. The Galileo block interleaving added
874 flip-flops and about 5,700 cells, and raised the starting utilization on
the same outline from 54.04% to 56.05% (runs, r17).

Cells by unit, from the trial synthesis (runs, r01) and after the Galileo
block interleaving (runs, r17), against the plan:

======================================  ========  ========  ========
unit                                    plan      r01       r17
======================================  ========  ========  ========
``acq_sum_in``, ``acq_soft_symbol``     13,000    34,042    34,772
``acq_survivor`` with the ACS array     12,000    16,318    19,683
and ``acq_symbol_fetch``
``acq_traceback``, ``acq_wipe``         3,000     5,302     7,427
``acq_fft`` with ``acq_peak``           16,000    27,618    27,467
``acq_result_out``, ``acq_regs``,       3,000     5,294     5,379
``acq_cfg_port``, synchronizers
``acq_mbist`` and the wrappers          3,000     2,917     2,917
top level                               --        1,203     1,203
total                                   50,000    92,694    98,848
======================================  ========  ========  ========

The soft-symbol unit and the FFT butterfly carry most of the excess: the
CORDIC, the 21-stage delay line of the raw sums, the per-candidate contexts
and the split multipliers. ``ACS_BUTTERFLIES`` stays at 32, because 16 would
save only 4,800 cells and halve the rate.

Data flows west to east in three bands:

* West third: the input stage next to the ``sum_`` pins, with the four
  correlation banks and the two symbol banks.
* Middle third: the branch-metric unit, a region of about 60 x 40 um for the
  ACS array at the die centre, the four survivor banks and the trace-back,
  re-encoder and wipe.
* East third: the FFT, the two FFT banks, the peak search and the result
  output next to the ``res_`` pins.

Macros stand in a south row and a north row, each 42 um deep and flush with
the core edge, with the datapath in the band between them (about 46 um). The
survivor banks of page slot 0 are in the south row and those of slot 1 in the
north row, on either side of the ACS region. Macros are placed in pairs whose
pin edges face a shared logic channel (R0 with pins west, MY with pins east),
never turned by 90 degrees, because their pins are M4 squares on the west
edge. The north row leaves a gap at the centre for the ``clk`` entry, the
register port and the self-test controller. Pins: ``sum_`` on the west edge,
``res_`` on the east, the register port, both clocks and both resets on the
north (``clk`` at the centre), scan on the south.

Clock tree
----------

The tree starts at the ``clk`` pin on the north edge. A trunk on upper metal
takes it to the die centre, and ``clock_tree_synthesis`` builds and balances
everything below it, clock gates included. SRAM clock pins are sinks of the
register tree. Budget: 260 ps for the buffered tree, 60 ps for the gate
stage, and 60 ps of skew, inside the caps of 350 ps insertion and 80 ps
skew at every corner.

Measured on the routed and extracted design (runs, r22): 278.9 ps insertion
and 45.1 ps skew at SS, 220.8 ps and 37.4 ps at TT, 192.2 ps and 37.0 ps at
FF, and at most 42.7 ps of clock slew at TT. The tree stage measures its
branches again after legalizing its delay buffers; without that, the first
routed tree read 108.0 ps of skew at SS (runs, r13 and r14).

The legalizer keeps every cell outside a group out of that group's region,
so the leaf buffers of the ACS array join its group before each
legalization. Left outside, they stood 8 to 21 um from their registers and
read up to 66.9 ps of clock slew (runs, r21 and r22). Every leaf is checked
again on its global route against 50 ps at TT. A clock ECO on the routed
database lists any leaf over 55 ps on extracted wires and gives it a stronger
driver; its reroute is not yet usable (runs, r23).

Timing closure
--------------

Setup is repaired at SS with a 5 ps margin from placement on. Hold is
repaired twice, at SS, TT and FF together, with ``scan_en`` free so that one
repair covers the paths of both modes.

* The tree stage repairs hold on placement estimates with a 15 ps margin.
* The routing stage repairs hold on the global routes. Its margin is the
  largest loss of hold from the global routes to the extracted design, plus
  the 5 ps that sign-off is to keep. On r24 that loss was at most 12.1 ps at
  FF on every endpoint except the scan hops between two clock branches,
  which lost up to 18.8 ps (runs, r25). The margin is therefore 17 ps, and
  24 ps on the capture clock pins of hops between branches.

Only the hold repair may use the kit's delay cells (HB1xp67 to HB4xp67),
which are characterized at SS, TT and FF. One of them can stand for a chain
of BUFx2.

Synthesis maps every scan flip-flop to LVT. Once the tree is built, a
flip-flop becomes RVT where its setup slack at SS is at least 40 ps at its
output and 15 ps at its inputs. The RVT flip-flop's clock-to-output is
27.5 ps longer at SS and 9.1 ps longer at FF, and it draws about 4% less
clock power (runs, r28).

On the routed and extracted design, the ECO stage makes every SLVT logic
cell off the clock network LVT where the setup slack at SS through it stays
at least 25 ps, 5 ps over the 20 ps that the release keeps, taking the cells
from the most slack down. The twins differ only in their implant layers, so
no wire changes. An SLVT cell draws about 15% more internal power than its
LVT twin (runs, r28 and r31).

The same stage makes the 16 chain input buffers RVT. The hold check from a
``scan_in`` port to the first flip-flop of its chain counts from the register
nearest the mean clock arrival, which moves with the parasitics, and in r32
one such path lost 15.6 ps from the global routes to extraction.

A net whose loads read more than 300 ps of slew at SS on that extraction,
against the Liberty limit of 320 ps, is split by the slew ECO. A copy of its
driver takes the farther half of the loads and goes into filler space near
them, so that no other cell moves, and only that net's two parts are routed
again. The routing stage repairs slew on global routes with 15% to spare, and
one peak-search net of 117 loads in r32 still read 342 ps once extracted.

The slew ECO also puts a delay cell (``HB1xp67``) just ahead of the first
flip-flop of each chain whose ``scan_in`` hop reads less than 15 ps of hold at
FF on that extraction, in filler space beside the flip-flop, and routes it
with the split nets. In r34 two chains read 3.1 and -2.1 ps there with RVT
input buffers. A slower input buffer would not serve, because the port nets
are long: with ``HB2xp67`` six of them broke the slew limit at SS.

A register whose clock arrives at least 30 ps before the tree's balance
target gets a BUFx2 delay buffer in front of its clock pin for each 15 ps.
From 15 ps, as up to release 1.0.1, that took 1,786 buffers clocked every
cycle, about 2.9 mW at the workload, for 16 ps of skew that the 80 ps limit
does not need (runs, r25 and r28).

Power grid
----------

Signals use M1 to M7. M8 and M9 carry power only. VDD and VSS bumps alternate
on a 50 um grid at (25 + 50i, 25 + 50j) um from the die's lower left corner,
VDD where i + j is even, and they are the only feed points. Each bump is a
20 um square pad over its own net's M9 straps. M9 and M8 straps of both nets
interleave so that every pad covers straps of its own net. M7, M6 and M5
straps connect down to the M2 and M1 rails, and M5 straps cross the macros'
M4 supply stripes. The strap pitch is kept over the ACS region.

The grid is built by ``flow/pdn.tcl``. Positions are strap centres in um from
the die's lower left corner (the core starts at 2.16, 2.16), and the pitch is
from one strap of a net to its next. H runs east-west and V north-south.

=====  ====  ===  ==========  ==========  ===========================  ==============================================
layer  net   dir  width (um)  pitch (um)  first centre (um)            notes
=====  ====  ===  ==========  ==========  ===========================  ==============================================
M1     VSS   H    0.018       0.54        y 2.16                       cell-row rails
M1     VDD   H    0.018       0.54        y 2.43                       cell-row rails
M2     VSS   H    0.018       0.54        y 2.16                       on the M1 rails
M2     VDD   H    0.018       0.54        y 2.43                       on the M1 rails
M3     both  --   --          --          --                           no straps, landings of the M2-M5 via stacks
M4     both  H    0.096       0.768       macro y + 0.048 (VSS),       the macros' own supply stripes, joined by the
                                          macro y + 0.432 (VDD)        macro M5 straps
M5     VSS   V    0.12        5.4         x 2.46                       core, cut 2 um from a macro's sides and
                                                                       1.8 um from its top and bottom
M5     VDD   V    0.12        5.4         x 2.652                      core, 0.072 from the VSS strap
M5     VSS   V    0.12        2.7         macro x + 1.0                over each macro
M5     VDD   V    0.12        2.7         macro x + 1.192              over each macro
M6     VSS   H    0.288       5.4         y 2.673                      whole core, macros included
M6     VDD   H    0.288       5.4         y 3.057                      0.096 from the VSS strap
M7     VSS   V    0.544       10.8        x 4.86                       whole core
M7     VDD   V    0.544       10.8        x 5.948                      0.544 from the VSS strap
M8     VSS   H    2.0         12.0        y 3.42, 9.42 and 12.42       three straps of every four, 1 um apart, half
                                                                       of the layer
M8     VDD   H    2.0         12.0        y 6.42                       one strap of every four, a sixth of the layer
M9     VDD   V    3.6         10.0        x 7.5 (pad centre - 7.5      two whole straps under every pad, 36% of the
                                          and + 2.5)                   layer
M9     VSS   V    3.6         10.0        x 12.5 (pad centre - 2.5     two whole straps under every pad, 36% of the
                                          and + 7.5)                   layer, 1.4 um from the VDD straps
=====  ====  ===  ==========  ==========  ===========================  ==============================================

Vias join M1-M2, M2 to M5 in stacks, M5-M6, M6-M7 (cut pitch 0.078 um),
M7-M8 and M8-M9 (cut pitch 0.114 um) in the core, and M4-M5 and M5-M6 over
the macros. The VSS bumps are one fewer than the VDD bumps and none sits at a
corner, so M8 gives VSS three straps of every four. The corner macros draw
their ground current from bumps 60 um away.

The core grid stops 1.8 um above and below a macro, inside the 2 um placement
halo, so that the rails of the first cell row beside a macro get their vias
to M5 (runs, r22). M8 and M9 were sized from the measured current maps
(runs, r18). Sign-off's static IR check at the workload's power, fed at the
bump pads only:

====================  ======================  ======================  ======================
run                   power                   VDD                     VSS
====================  ======================  ======================  ======================
r16 (old grid)        113.1 mW                1.96%                   2.68%, at
                                                                      ``u_corr_bank[2]``
r20                   115.4 mW                1.65%, 11.6 mV at       1.79%, 12.5 mV at
                                              ``u_fft_bank[1]``       ``clk_macro_8``
r21                   117.6 mW                2.48%, 17.4 mV at a     1.80%
                                              clock buffer beside a
                                              south macro
r22                   118.0 mW                1.65%, 11.6 mV at       1.79%, 12.5 mV at
                                              ``u_fft_bank[1]``       ``clk_macro_8``
====================  ======================  ======================  ======================

The bar is 2.4% at the workload's power (3% at 1.25 times it), and we aim at
2.15% to leave room for later changes. The grid-only check (``make
ir_grid``, at 1.25 times sign-off's power of r16) reads VDD 2.13% and VSS
1.95% against 3% (runs, r18), and the same with the core grid of r22, since
it spreads the logic evenly over the rows.

Budgets
-------

Setup at SS (0.63 V, 100 C) in ``func``: 1,111 ps less 33 ps of uncertainty
leaves 1,078 ps, from which the 5% late derate on cells and nets and the 10%
derate on the SRAM views are taken path by path.

The stream ports face neighbours on ``clk``. An input path has
1,078 - 450 = 628 ps from the pin to the first flip-flop, and an output path
1,078 - 500 = 578 ps from the last flip-flop to the pin. Both are ample for
a registered boundary. A combinational path from ``sum_tag`` to ``sum_ready``
would have 1,111 - 450 - 500 - 33 = 128 ps, which is why every stream port is
registered.

The register port has 5 ns each way on a 10 ns ``reg_clk``. Every crossing
between ``clk`` and ``reg_clk`` and every asynchronous reset input is bounded
to 1.0 ns, less than one core period, flip-flop to flip-flop.

The IR limit is 3% per rail at 1.25 times the power of the peak workload.
Static drop scales with current, so the check at the workload's own power uses
3% / 1.25 = 2.4%. The plan expects about 20 mW of logic and 41 mW of macros at
the typical corner (3.5 mW for each 256x64 macro and 3 mW for each 128x64).

Measured on the final netlist over the workload (runs, r20): 115.4 mW, of
which 38.7 mW of logic and 76.8 mW of macros. Sign-off adds 3.5 and 3 mW to
each macro's own Liberty power, so its IR check runs at about 115 mW where
the specification's sum is about 80 mW, and the grid is sized for that
margin (Power grid).
