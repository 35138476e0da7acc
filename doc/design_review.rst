Design review
=============

Before design work the plan was checked against the requirements alone, and
each fault found was shown with a failing case (R1 to R13). A second check
of the plan gave the cases C1 to C4. The Galileo block interleaving that
answers C3 changed the architecture after RTL freeze, and its own check gave
G1. The table keeps each finding, the fix
taken into the specification, and the test or run that covers it. A row
marked open has no covering test or run yet.

========  ==============================================  ========  ===============================================  ==========================================
finding   failing case                                    severity  fix                                              covered by
========  ==============================================  ========  ===============================================  ==========================================
R1        Correlation rings on single-port banks: a       high      Each ring is striped over two banks by step      bench run ``workload`` (order 0, 2, 1, 3,
          ring written every beat while the wipe reads              parity. The wipe reads the bank that the input   4, 6, 5, 7; 520 cycles at most);
          another candidate's ring in the same bank                 is not writing and slips a cycle when they       ``lengths`` (128 then 512 steps)
          needs 640 accesses in 520 cycles.                         meet.
R2        Eight candidates interleaved beat by beat end   high      The 520-cycle rate is stated for whole pages in  bench runs ``interleave`` (records against
          their pages together; the symbol regions held             rotation over at least three candidates; the     the model) and ``workload`` (rate)
          from first beat to wipe allow only about 1,048            interleaved rate is stated in the interface.
          cycles per candidate.
R3        Galileo I/NAV page parts are 120 steps, and     high      Pages of 16 to 512 steps. Below 128 steps the    bench run ``lengths`` (16, 120, 128, 244,
          every page under 128 steps was dropped.                   wipe zero-fills the FFT window and the header    512 steps)
                                                                    gives the window length.
R4        A carrier at 150 degrees inverts every soft     high      The trace-back starts at state 0 or 63,          bench run ``phases`` (0 to 315 degrees,
          symbol, and a trace-back forced to state 0                whichever has the better metric, complements     150 included); the case generator checks
          returns complemented bits.                                the bits when 63 wins and reports the polarity.  the bits against the transmitted ones
R5        At 16 butterflies an in-place update over two   medium    The first half-step's metrics go to a staging    unit bench ``acs_unit_tb`` (16 and 32
          cycles overwrites states 32 to 47 before the              register and all 64 are written after the        butterflies against the model)
          second half reads them.                                   second cycle.
R6        A core reset between the acknowledge and the    high      The core side of the handshake is reset by       bench run ``reset_core`` (reset in that
          drop of ``cfg_req`` re-served the request, so             ``reg_rst_n`` synchronized into ``clk``,         window, then back-to-back reads)
          back-to-back reads returned stale data.                   never by the core reset.
R7        A step 0 on a candidate whose page is still     high      A step 0 always opens a new page. A beat out of  bench run ``drops``
          open hung the stream, or spliced two pages.               sequence drops the open page, counted and freed
                                                                    at once.
R8        A self-test started with pages in flight        high      The start waits for the current record, drops    bench run ``mbist`` (start in mid-page,
          overwrote their buffers, and the pipeline                 and counts every page in flight, holds           later pages against the model)
          reported them as good.                                    ``sum_ready`` low, and candidates restart at
                                                                    step 0.
R9        A core reset in mid-record left the receiver    high      ``res_first`` marks header beats; a receiver     bench run ``reset_core`` (reset in
          without ``res_last``, so it merged two                    drops an open record at ``res_first``.           mid-record with ``res_ready`` low)
          records.
R10       IR drop: 2.3 W/mm2 over the die and 5 to 11     high      M8 and M9 sized by a grid-only IR run at 1.25    grid-only IR runs (runs, r03, r18); sign-off
          W/mm2 over the macros, with half the bumps per            times the expected peak with the bump pads as    IR run with the bump sources: 2.68% on VSS
          rail, miss 2.4% with a stock-style grid.                  the only sources; FFT banks near a bump of each  with the first grid (r16), 1.65% and 1.79%
                                                                    net; strap pitch kept over the ACS region. M8    with the grid resized from the measured
                                                                    and M9 resized from the measured current (r18).  current and the rails beside the macros
                                                                                                                     fed (r22)
R11       ``sum_ready`` computed from the presented tag   high      Every stream and register port is registered at  early constraint run in CI; placed timing
          is a port-to-port path with 128 ps of budget.             the boundary, with a skid buffer on the input.   of the port paths
R12       Sampling ``cfg_wdata`` in ``clk`` flip-flops    high      The command is captured in ``reg_clk``           early constraint run in CI (crossing
          or driving ``cfg_rdata`` from a ``clk``                   flip-flops with the request, and ``cfg_rdata``   bounds); sign-off crossings check on the
          register misses the 1.0 ns crossing bound.                is loaded in ``reg_clk`` on the synchronized     final netlist passes (runs, r16)
                                                                    acknowledge.
R13       Clock gates were missing from the insertion     medium    Only the trunk is placed by hand, and the tree   insertion and skew script on the routed
          and skew budgets (30 to 97 ps an ICG at SS).              builder balances everything below it, gates      database at SS, TT and FF (runs, r22):
                                                                    included: 260 ps tree, 60 ps gate stage.         278.9 ps and 45.1 ps at SS, 192.2 and
                                                                                                                     37.0 ps at FF, pass
C1        The halved phase estimate jumps by 180          high      Each candidate keeps its last rotation angle;    bench run ``drift``; the case generator
          degrees inside a page when the double angle               of the two half angles the one within 90         checks the decoded bits against the
          wraps, so part of a page is inverted.                     degrees of it is used, across pages too.         transmitted ones under a drifting phase
C2        The decoder's start metrics were not given; a   high      States 0 and 63 start at 0, all others at 192,   bench run ``drift`` (inverted noisy page);
          start in state 0 alone ties the right and a               which the 10-bit modulo range holds.             the case generator checks the third bit
          wrong third bit on inverted pages.
C3        Galileo pages are block-interleaved (30 x 8     high      Sums in transmitted order, an interleaving type  bench run ``galileo`` (I/NAV and F/NAV
          for I/NAV, 61 x 8 for F/NAV), so trellis order            per candidate in ``CAND_MODE`` sampled at step   pages over carrier phases with drift,
          and time order differ, and either the decoder             0, length drops by type, the decoder reading     Doppler and an inverted page, checked
          or the FFT gets the wrong order.                          each step's symbols through the permutation,     against the transmitted bits and the
                                                                    the G2 inversion by trellis index in the         true Doppler bin; a type written in
                                                                    decoder, and a page sign buffer read by the      mid-page; a wrong length; all three
                                                                    wipe in transmitted order.                       types with backpressure); unit bench
                                                                                                                     ``fetch_unit_tb`` at N = 30 and 61
C4        Galileo inverts the G2 symbol and GPS L5 does   high      ``CAND_MODE`` bit per candidate inverts the G2   bench runs ``drift`` and ``galileo``
          not, so one fixed code loses every second                 soft symbol in the decoder's symbol select and   (Galileo pages with the inverter in the
          symbol on Galileo pages.                                  the G2 sign from the re-encoder.                 transmitter)
G1        Reading two symbol words a step takes every     high      Eight 64-bit row registers, one for each         bench run ``galileo_rate`` (F/NAV pages in
          cycle of the symbol bank's one port on an                 interleaver row, each refilled before the        rotation over candidates that share a
          F/NAV page (488 reads in 488 cycles), and the             column index crosses into its next word: 38      symbol bank, and 512-step L5 pages loading
          input's writes win the port, so F/NAV pages in            reads an F/NAV page, one step a cycle, with      during F/NAV decodes, each at 520 cycles
          rotation need about 525 to 556 cycles per                 room for the input's writes.                     per candidate or less); unit bench
          candidate.                                                                                                 ``fetch_unit_tb`` (refused reads)
========  ==============================================  ========  ===============================================  ==========================================

Two notes were taken into the plan without a finding: the band between the
macro rows is 49 um, so the ACS region is about 60 x 40 um, and the ACS loop
needs a prefix adder, because a ripple adder would take about 1,400 ps at SS.
