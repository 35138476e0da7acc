Imstel-ACQ interface
====================

Imstel-ACQ takes symbol-length coherent sums for up to eight acquisition
candidates on a 64-bit stream, decodes each page of a candidate with a K=7,
rate-1/2 Viterbi decoder, wipes the data signs from the last 256 stored sums,
takes a 256-point FFT of them and returns the decoded bits and the refined
Doppler on a second 64-bit stream. A register port in its own clock domain
holds the configuration, the counters and the memory self-test.

Everything a testbench needs in order to check the block from its ports is
given here. The arithmetic of the soft symbols, the decoder, the FFT and the
peak search is given once, in the specification (Reference arithmetic), and
the Python reference model follows it bit for bit.

Ports
-----

=============  ===  =====  =========  ======  ==========================================
port           dir  width  clock      edge    function
=============  ===  =====  =========  ======  ==========================================
``clk``        in   1                 north   core clock, 1.111 ns
``rst_n``      in   1      async      north   core reset, active low
``reg_clk``    in   1                 north   register-port clock, 10 ns
``reg_rst_n``  in   1      async      north   register-port reset, active low
``cfg_req``    in   1      reg_clk    north   request
``cfg_write``  in   1      reg_clk    north   1 for a write
``cfg_addr``   in   8      reg_clk    north   register address
``cfg_wdata``  in   32     reg_clk    north   write data
``cfg_ack``    out  1      reg_clk    north   acknowledge
``cfg_rdata``  out  32     reg_clk    north   read data, valid while ``cfg_ack`` is high
``sum_valid``  in   1      clk        west    beat valid
``sum_ready``  out  1      clk        west    beat accepted when both are high
``sum_data``   in   64     clk        west    two sums of one beat
``sum_tag``    in   16     clk        west    step, candidate, last and page number
``res_valid``  out  1      clk        east    beat valid
``res_ready``  in   1      clk        east    beat taken when both are high
``res_data``   out  64     clk        east    record beat
``res_first``  out  1      clk        east    header beat of a record
``res_last``   out  1      clk        east    last beat of a record
``scan_en``    in   1                 south   scan shift enable, 0 in functional mode
``scan_in``    in   16                south   scan chain inputs
``scan_out``   out  16                south   scan chain outputs
=============  ===  =====  =========  ======  ==========================================

``sum_ready``, ``res_valid``, ``res_data``, ``res_first``, ``res_last``,
``cfg_ack`` and ``cfg_rdata`` are driven straight from flip-flops. The stream
inputs are registered in a two-entry skid buffer, so ``sum_ready`` never
depends combinationally on ``sum_valid``, ``sum_tag`` or ``sum_data``.

Sum stream
----------

A beat is transferred on a rising edge of ``clk`` where ``sum_valid`` and
``sum_ready`` are both high. The sender keeps a beat and its tag stable while
``sum_valid`` is high and ``sum_ready`` is low.

=====================  ============================================
field                  meaning
=====================  ============================================
``sum_data[15:0]``     first sum (G1 or symbol 2b), I (signed)
``sum_data[31:16]``    first sum, Q (signed)
``sum_data[47:32]``    second sum (G2 or symbol 2b+1), I (signed)
``sum_data[63:48]``    second sum, Q (signed)
``sum_tag[8:0]``       step (beat of the page), 0 to 511
``sum_tag[11:9]``      candidate, 0 to 7
``sum_tag[12]``        last step of the page
``sum_tag[15:13]``     page number, 0 to 7
=====================  ============================================

A page of L steps is L beats, with the last bit set on beat L-1 only. Pages
are 16 to 512 steps long and end with the six zero tail bits of a terminated
code. Beats of different candidates may interleave at any beat.

Beats carry the sums in the order in which the symbols were transmitted. On
a page without interleaving (GPS L5, or a Galileo page that the host
de-interleaves itself) transmitted order is trellis order, so beat b carries
trellis step b, its G1 (171 octal) sum in ``sum_data[31:0]`` and its G2
(133 octal) sum in ``sum_data[63:32]``. On a block-interleaved Galileo page
beat b carries transmitted symbols 2b in ``sum_data[31:0]`` and 2b+1 in
``sum_data[63:32]``, and the tag's step field counts beats. An I/NAV page
part (30 x 8 interleaver, 240 symbols) is then 120 beats and an F/NAV page
(61 x 8, 488 symbols) 244 beats. The specification (Galileo block
interleaving) gives the permutation.

Acceptance rules, applied to each beat in arrival order for its candidate:

* Step 0 always opens a new page with the tag's page number. An open page of
  the same candidate is dropped first.
* While the candidate's buffers still belong to an earlier page that has
  passed its last beat but not yet been wiped, a step 0 waits with
  ``sum_ready`` low. Beats behind it wait too.
* A beat whose step or page number is not the next one expected ends the
  open page, which is dropped. The beat itself is discarded.
* A beat for a candidate with no open page is discarded without a count.
* A last beat below step 15 (a page under 16 steps) drops the page.
* Step 511 without the last bit drops the page (a page can not pass 512
  steps).
* On a page of an interleaving type, a last beat at any step other than the
  type's last (119 for 30 x 8, 243 for 61 x 8), or that step without the
  last bit, drops the page. The beats that follow it find no open page and
  are discarded.

A beat that drops its page by length (too short, too long or wrong for the
type) still updates the candidate's phase average.

A dropped page adds one to ``DROP_COUNT`` and frees its buffers at once. It
yields no record. A step 0 with the last bit set opens a page and drops it at
once, so on a candidate with an open page it counts two drops. Every accepted
beat updates the candidate's phase average, also when its page is dropped
later. A discarded beat changes nothing.

Throughput. When whole pages of 512 steps arrive one after another in
rotation over at least three candidates, one candidate completes every 520
cycles or less. When the pages of eight candidates are interleaved beat by
beat, every symbol region is held from a page's first beat to its wipe, and
eight 512-step pages give their eighth Doppler header at most 9,200 cycles
after the first beat (13,300 at 16 butterflies). One or two candidates in
rotation are limited the same way. Interleaved Galileo pages in rotation over
at least three candidates also complete one candidate every 520 cycles or
less, with pages of any type loading into the same symbol bank.

Result stream
-------------

A beat is transferred on a rising edge of ``clk`` where ``res_valid`` and
``res_ready`` are both high. ``res_valid`` never falls and the beat never
changes until it is taken, except by a core reset.

Each page yields two records, a decode record and then a Doppler record. A
record is a header beat, marked by ``res_first``, followed by its payload,
whose last beat is marked by ``res_last``. The beats of one record are never
interleaved with another record. For one page the decode record always comes
before the Doppler record. Decode records leave in the order in which pages
completed, and so do Doppler records, but records of the two kinds from
different pages may come in either order.

A core reset can end a record before ``res_last``. A receiver drops an open
record when ``res_first`` arrives.

Header beat, both kinds:

==========  =====================================================
bits        field
==========  =====================================================
[3:0]       kind: 1 decode record, 2 Doppler record
[6:4]       candidate
[9:7]       page number
[19:10]     page length L in steps, 16 to 512
[27:20]     FFT window length in steps, min(L, 128)
[28]        polarity: 1 when the trace-back started at state 63
[30:29]     interleaving type of the page: 0 none (also for code 3), 1 30 x 8,
            2 61 x 8
[63:31]     zero
==========  =====================================================

Decode payload: ceil(L/64) beats. Bit i of payload beat j is the decoded bit
of trellis step 64j + i, the tail steps included, also on an interleaved
page. Bits past step L-1 are zero. When
the polarity is 1, the bits are already complemented.

Doppler payload, two beats:

=======  =========  ===================================================
beat     bits       field
=======  =========  ===================================================
1        [7:0]      peak bin k, two's complement (bins 128 to 255 are
                    negative frequencies)
1        [15:8]     fractional offset, signed, in 1/128 of a bin
1        [31:16]    zero
1        [63:32]    peak power P[k]
2        [39:0]     total power, the sum of P over all 256 bins
2        [63:40]    zero
=======  =========  ===================================================

Register port
-------------

The port is a four-phase level handshake in ``reg_clk``. The host raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` held stable.
The block raises ``cfg_ack``, with ``cfg_rdata`` valid for a read. The host
then drops ``cfg_req`` and the block drops ``cfg_ack``. The host may raise
the next request in the first ``reg_clk`` cycle after it sees ``cfg_ack``
low. The command is captured in ``reg_clk`` flip-flops on the rising edge
that first sees ``cfg_req`` high, and crosses to ``clk`` through two-flop
synchronizers, so ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` need only be
stable at that edge. ``cfg_rdata`` holds its value until the next read is
acknowledged. A request raised while the port is still in its synchronized
reset is captured at the first edge after the reset ends, so the host then
holds the command until ``cfg_ack`` rises. A write is acknowledged after the register has taken the value.

An access takes about four ``reg_clk`` cycles and eight ``clk`` cycles from
``cfg_req`` to ``cfg_ack``.

Register map
------------

Addresses are word addresses. Unmapped addresses read as zero and ignore
writes. Reserved bits read as zero.

=======  ==================  ======  ============  ===========================================
addr     name                access  reset         bits
=======  ==================  ======  ============  ===========================================
0x00     ``ID``              RO      0x41435101    block identifier
0x01     ``SOFT_CTRL``       RW      0x00001204    [2:0] averaging shift k, [12:8] soft shift S
0x02     ``CAND_CLEAR``      WO      0             [7:0] write 1 to clear a candidate's phase
0x03     ``CAND_MODE``       RW      0             [7:0] invert G2 soft symbols and signs, per
                                                   candidate (Galileo); [23:8] interleaving
                                                   type, two bits per candidate
0x04     ``MBIST_CTRL``      RW      0             [0] write 1 to start; reads 1 while running
0x05     ``MBIST_STATUS``    RO      0             [0] done, [1] pass, [15:4] fail per macro
0x06     ``DROP_COUNT``      RW      0             [15:0] pages dropped; a write clears it
0x07     ``PAGE_COUNT``      RW      0             [15:0] pages completed; a write clears it
0x08     ``FLIGHT``          RO      0             [3:0] pages in flight
=======  ==================  ======  ============  ===========================================

``SOFT_CTRL`` gives the averaging shift k of the phase average and the soft
shift S of the quantizer (specification, Reference arithmetic). A change
applies to beats that reach the averaging stage after the write; the order
against beats already in flight is free, so a host changes it only with no
page in flight. Each field takes effect at its own stage, so a beat in flight
can see k or S alone changed.

``CAND_CLEAR`` clears the phase average and the last rotation angle of each
candidate whose bit is 1. It reads as zero. Against beats of that candidate
in flight the order is free, but the clear always falls between two of them.
The angle is cleared at a later stage than the average, so a beat in flight
can see the angle cleared and not the average.

``CAND_MODE`` bits [9+2c:8+2c] give the interleaving type of candidate c:
0 none, 1 the 30 x 8 interleaver of I/NAV (pages of 120 steps), 2 the
61 x 8 interleaver of F/NAV (pages of 244 steps). Code 3 is unused, reads
back as written and acts as none. Bit c inverts the G2 symbols of candidate
c, which Galileo transmits inverted, and is independent of the type.

``CAND_MODE`` is sampled for a candidate in the cycle in which the step 0
beat of a page is accepted, and both fields hold for that page. A write in
mid-page therefore applies from the candidate's next page. A write whose
value appears in the same cycle as a step 0 beat is accepted is taken from
the next page, because the beat samples the value held in that cycle. A
page that was dropped for its length under one type does not change the
type of the next page.

``MBIST_STATUS`` fail bits, from bit 4 upward: ``u_corr_bank[0..3]``,
``u_sym_bank[0..1]``, ``u_surv_bank[0..3]``, ``u_fft_bank[0..1]``. Pass is
done with no fail bit set. A start clears done, pass and the fail bits.

``DROP_COUNT`` and ``PAGE_COUNT`` saturate at 0xFFFF. A write of any value
clears the count. When a write and a count fall in the same ``clk`` cycle,
the count is taken after the clear, so the result is 1.

``PAGE_COUNT`` counts pages whose Doppler record has been sent. ``FLIGHT``
is the number of pages that have taken their first beat and have
neither been dropped nor sent their Doppler record.

Memory self-test
----------------

A write of 1 to ``MBIST_CTRL`` bit 0 starts the self-test, unless it is
running already. The start waits until no record is being sent on the result
stream (a header has been sent and its last beat not), then drops every page
in flight, adds their number to ``DROP_COUNT``, and holds ``sum_ready`` low
until the test is done. ``sum_ready`` falls at the start, also while it waits
for the record. A page is in flight from the cycle in which its step 0 is
accepted, also while that beat waits for its candidate's buffers. The phase averages and angles of all candidates are
cleared. The test runs March C- on every macro at the core clock, first the
ten single-port macros together and then the two FFT banks. A test alone
holds ``sum_ready`` low for 3,848 cycles. After it, every candidate starts
again at step 0.

Resets
------

Both resets are asynchronous inputs, active low, and are synchronized in
their own clock domains by two flip-flops. Each must be held for at least two
cycles of a running clock. All flip-flops have synchronous resets, except
the two of the ``reg_rst_n`` synchronizer, which the pin clears at once.

A core reset alone (``rst_n``) empties the pipeline, drops every page in
flight without a count, holds ``sum_ready`` and ``res_valid`` low, and
returns all registers to their reset values. It can end a record before
``res_last``. It does not touch the core side of the register handshake, so an
access that was acknowledged before the reset is never served twice. A
register request that arrives while the core is in reset waits, and is served
once the core is out of reset. An access under way when a core reset starts
is served either before the reset, which then returns the register to its
reset value, or after it, and is acknowledged once. In the first cycle after the synchronized
reset falls the block accepts a beat, and the register port completes an
access that was waiting.

A register-port reset alone (``reg_rst_n``) drops ``cfg_ack``, clears
``cfg_rdata`` and resets the core side of the handshake, which is reset by
``reg_rst_n`` synchronized into ``clk``. ``cfg_ack`` and ``cfg_rdata`` are
cleared by the second ``reg_clk`` edge that sees ``reg_rst_n`` low at the
latest, and an access that the reset met is never acknowledged. The core
keeps running and its registers keep their values. The host starts again
with ``cfg_req`` low, and an access raised in the first cycle after the
release is served in full.

At power-up both resets are asserted together, and ``rst_n`` is released
no earlier than five ``reg_clk`` cycles after ``reg_rst_n`` was asserted with
both clocks running. The core side of the handshake takes its reset from
``reg_rst_n`` alone, so it must have seen that reset before the core runs.
Otherwise its power-up state could start an access that the host never made.

No port accepts a transfer while the logic behind it is in reset.

Shared resources
----------------

Where two requests meet on one memory, register or buffer, the outcome is as
follows.

=====================================  ================================================
meeting                                outcome
=====================================  ================================================
input write and decode read on one     the write goes first; the decode reads a word
symbol bank                            ahead, so it loses no cycle at up to one write
                                       in eight cycles
ring write and wipe read on one        the write goes first; the wipe slips one cycle
correlation bank
survivor pages                         the decode writes one page slot while the
                                       trace-back reads the other; the decode waits for
                                       a slot whose trace-back has finished
FFT banks                              the wipe loads one bank while the FFT works in
                                       the other; each waits for the other to release
register write and hardware count      the count is taken after the clear (result 1)
in one cycle
``CAND_CLEAR`` or ``SOFT_CTRL`` write  the order is free
against beats in flight
self-test start against traffic        waits for the current record, then drops every
                                       page in flight
interleaved candidates                 each candidate has its own context; pages finish
                                       in the order of their last beats
step 0 on an open page                 the open page is dropped and counted, and the
                                       new page opens
``CAND_MODE`` write against a page     the page keeps the type and Galileo bit sampled
of that candidate                      at its step 0; the write applies from the next
                                       page
symbol bank reads of an interleaved    row refills and input writes share the port; the
decode                                 write goes first and a late refill holds the
                                       decode one cycle
two drops in one cycle                 both are counted
=====================================  ================================================
