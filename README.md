# Imstel-ACQ

Imstel-ACQ is the symbol-aided acquisition refiner of the GNSS receiver SoC.
It takes symbol-length coherent sums for up to eight candidates, turns them
into 4-bit soft symbols with a tracked phase estimate, decodes each page of
the K=7, rate-1/2 navigation code (171 and 133 octal) with a Viterbi decoder,
re-encodes the bits to wipe the data signs from the last 256 sums, and takes
a 256-point FFT of them. Galileo pages arrive block-interleaved and are
de-interleaved in the decoder. It returns the decoded bits, the refined
Doppler bin and the peak power. It is one flat ASAP7 block at 900 MHz with
12 SRAM macros.

![final layout, standard cells coloured by unit](runs/img/final.png)

## Targets and results

The block is signed off. Its run of record, r35, is one
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder on a clean
clone of 0fac6a7, the RTL with three repairs made after release 1.1 (RTL
freeze, below). `signoff run` ends in `SIGNOFF PASS` with 29 checks passing,
and every check of the project's own passes. Releases are listed in
doc/release.rst.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| setup, extracted | no violation, 1.111 ns at SS; release 1.1 keeps +20 ps at SS | func: SS +25.0 ps, TT +201.4 ps, FF +295.9 ps; shift: SS +654.6 ps | r35 | 0fac6a7 |
| hold, extracted | no violation at SS and FF; release 1.1 asks +5 ps | SS +25.8 ps, TT +22.0 ps, FF +10.0 ps, in both modes | r35 | 0fac6a7 |
| hold cells | release 1.1: at most 4,900 | 922 HB4xp67 (94.1 um2): input port 189, scan hop within a branch 503, functional 230; and the slew ECO's two HB1xp67 delay cells on chain inputs (r22: 9,851 BUFx2) | r35 | 0fac6a7 |
| insertion delay, skew (own check) | 350 ps, 80 ps at every corner | SS 294.7 ps, 64.7 ps; TT 233.2 ps, 52.0 ps; FF 199.8 ps, 44.6 ps | r35 | 0fac6a7 |
| clock slew | 60 ps at TT | 39.9 ps | r35 | 0fac6a7 |
| port skew | 55.6 ps | 21.8 ps | r35 | 0fac6a7 |
| slew, capacitance | Liberty limits | pass at SS, TT and FF in both modes | r35 | 0fac6a7 |
| global route, detailed route | no overflow, clean | 0 overflow; 0 violations | r35 | 0fac6a7 |
| DRC, LVS, antennas | clean | DRC clean on the windows that sign-off draws; LVS by metal and vias (no LVS deck for ASAP7); ASAP7 has no antenna rules | r35 | 0fac6a7 |
| power at the workload | release 1.1: logic at most 37.0 mW | 112.5 mW at TT: 76.8 mW macros, 35.71 mW logic (5.47 clock, 13.84 sequential, 16.40 combinational) | r35 | 0fac6a7 |
| static IR at the workload's power | 2.4% per rail (3% at 1.25 times) | VDD 1.64% (11.5 mV), VSS 1.75% (12.3 mV) | r35 | 0fac6a7 |
| static IR, grid only, 1.25 times the power | 3% per rail | VDD 2.13%, VSS 1.95% | r18 | 8255f9b |
| throughput | at most 520 cycles per candidate | workload 518; F/NAV pages in rotation 516; F/NAV with L5 pages loading 518; `res_ready` low 1 cycle in 4: 518 | r35 | 0fac6a7 |
| cells | 100,000 at most, synthesized; release 1.1: at most 101,000 placed | 98,884 synthesized, 96,386 placed | r35 | 0fac6a7 |
| cell area | release 1.1: at least 4% below r22's 13,790.3 um2 | 13,036.0 um2 (-5.5%) | r35 | 0fac6a7 |
| outline | 239.76 x 159.84 um, fixed at RTL freeze | 239.76 x 159.84 um; utilization 56.7% routed | r35 | 0fac6a7 |
| SLVT share | at most 32% of cells | 2.80% | r35 | 0fac6a7 |
| scan | 16 chains, one on reg_clk, shift through every chain | 16 chains within clock branches (7 hops between branches), every flop but the two of the `reg_rst_n` synchronizer; shift through every chain passes on the final netlist | r35 | 0fac6a7 |
| four-state simulation | no unknown control output after reset | passes on the final netlist | r35 | 0fac6a7 |
| bench on the RTL | every run passes | 12 runs, 16 items, two checks listed as misses (open items) | r35 | 0fac6a7 |
| line and branch coverage | 90% | 99.29% of lines, 98.74% of branches | r35 | 0fac6a7 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20; of the four survivors three are proved equivalent (survivor 11's proof decides on every run since r33), and one is hidden by the check's start state | r35, r26, r33 | 0fac6a7 |
| gate simulation | every run on both netlists, MBIST included | 24 of 24 | r35 | 0fac6a7 |
| equivalence, crossings | pass | pass on the final netlist | r35 | 0fac6a7 |
| hand-off views | checked against the routed design | `check_views` passes on LEF, Liberty at SS, TT and FF and the SDC of both modes; sign-off's `rebuilt` holds the committed views (4 of 4) | r35 | 0fac6a7 |
| continuous integration | about 20 minutes | 36.1 minutes for `.ci/run` on a clean clone with an empty home, with the r35 build running beside it; passed | CI | 0fac6a7 |

The runs are recorded in `runs/runs.rst`, and r35's record is
`runs/r35_rtl_repairs.rst`. The picture shows its final layout: macros in
grey, the input stage blue, the ACS array red, the trace-back orange, the
wipe olive, the FFT green, the result output purple and the register port
pink. The peak-case IR maps of each rail are `runs/img/ir_VDD.png` and
`runs/img/ir_VSS.png` (r35, with their scale and caption in the integration
notes), and the grid's straps, pitches and widths are
in the specification (Power grid).

## RTL freeze

The RTL was frozen at commit 269204b. From then on, an RTL change needs a
reason from a report, a review finding or a failing test, and the commit that
makes it names that reason. These changes followed:

- the reset of the peak search's step counts, for the four-state run of the
  synthesized netlist (r11);
- the Galileo block interleaving of review findings C3 and G1 (dbf6507,
  r17). Pages without interleaving keep their records and their cycle
  timing, and the workload still measures 518 cycles per candidate;
- the peak search's accumulator without a hold term, for the four-state run
  of the r20 netlists, which kept one of its bits unknown (936ab88, r20).
- three repairs against rules of the interface, each with a bench test that
  fails without it: a step 0 that waits for its candidate's buffers takes
  `CAND_MODE` and counts as in flight from its accept at the port (35b15b7);
  `CAND_CLEAR` reaches the average read early for the next beat (f08665f);
  the register-port reset clears `cfg_ack` and `cfg_rdata` while `reg_rst_n`
  is low, so an access that the reset met is never acknowledged after it
  (82c0c10).

The outline stays the one fixed at freeze.

## Open items

Nothing is pending: the sign-off command has no open item, and the project's
own row for `mutant_proofs` went in r33, when that target passed three times
(below). These are the leftovers, each with its reason:

- The macros' Liberty views are typical only, so timing through the macros,
  the macro power and the IR drop that rests on it are estimates.
- The DRC deck runs on 77 of the die's 384 windows, drawn at random, as
  sign-off runs it.
- Four mutants survive the mutant check (runs, r26). Two of them (the mask
  of the last decode beat and the reload of the wipe's last word) are proved
  equivalent to the design by `make mutant_proofs`, from a start of zeros, in
  r26 and again in r27. The reset term of the decode's page intake was proved
  in r26, but the repeat in r27 ended undecided at 1,800 s on the input
  stage's half of that proof, where ABC's `pdr` gives up on an output after a
  time. Since r33 the input stage's miter hands the mutant's copy its
  `page_ready` without an assumption, ABC's `scorr` then pairs every register
  of the two copies by induction with a conflict limit, and nothing is left
  for `pdr`: the proof decided in three runs, one of them on two shared cores.
  It rests on this ABC pairing every register, which the make does not check.
  The fourth, the load of the
  symbol fetch's word count, hangs the decode from a start of zeros, as the
  bench check shows, but the mutant check starts its runs from all ones, where
  the count of 127 is never reached, so no test can catch it there.
- Continuous integration takes 30 to 36 minutes against the 20 it aims at.
  Global placement is 15 to 18 minutes of it, nearly all in the timing-driven
  placement; the first placement, which places the pins, takes 25 s, and a
  trial without routability-driven placement was no faster.
- The clock ECO's resize and reroute path did not run in r22, since no leaf
  was over its threshold. Tried on r22's routed database with two leaves
  listed by hand, its detailed route stopped with DRT-1231 at a pin of a net
  that the ECO had not touched (runs, r23), so that path is not usable yet.
  A retry that reads the pin back from the stage's log did not find it
  there at the time of the error and was not kept.
- The design has about twice the planned 50,000 cells (98,884 synthesized,
  r35), 1% under the specification's ceiling of 100,000. No function was cut.
- The logic draws 35.71 mW at the workload (r35) against the 20 mW of the
  plan. The registers' clock pins are most of the sequential group; gating
  the enable registers that rarely change would save up to about 4 mW (r28,
  an estimate) and needs an RTL change, which has not been made.
- The bench lists two checks as misses of the RTL (since r24). A listed
  check prints `BENCH MISS` with its figure and leaves the run passing, and
  it fails the run once it is met.
  - `inav_doppler_latency` and `fnav_doppler_latency` (run `interleave`): an
    interleaved page alone reaches its Doppler header 1,020 (I/NAV) and 1,268
    (F/NAV) cycles after its last beat, against 946 and 1,202 from the stage
    figures (specification, Candidate pipeline). The peak search interpolates
    the offset after the last FFT pass. The rate is not affected.
- Weaknesses of the tests of the three repairs (runs, r35): the CAND_CLEAR
  test fails on the earlier RTL only because its register access returns
  before an average that missed the clear would recover, and leaves the
  first 77 steps of its page unchecked; the register-port reset sweep sees
  the earlier RTL's stale acknowledge only through the bench's monitor of
  `cfg_ack` and `cfg_rdata`, and starts no reset before a command's capture
  edge.
- The two flops of the `reg_rst_n` synchronizer are not scanned, since the
  kit has no scan flop with an asynchronous clear.
- The rate under output backpressure is measured with `res_ready` low in one
  cycle of every four, not with longer bursts. A trial with bursts of 32 low
  cycles in every 128, not kept, read 519 cycles per candidate on average with
  one spacing of 550.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the
sign-off checks of the sources (`lock`, `design`, `bench`, `mutants`,
`coverage`), the unit benches, the flow through placement and scan stitching, the flow checks,
`signoff run --early` on the scan database and the floorplan check, each of
the project's checks also once on a bad input that it must reject. It takes
30 to 36 minutes, of which global placement is 15 to 19 minutes.

| target | what it does |
|---|---|
| `make ci` | the test command |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `route`, `eco`, `final` | the flow stages, each saved as a database under `build/acq/` (`eco` takes the ECO stage's reports, the threshold voltage step and clock ECO, and the slew ECO with its delay cells on chain inputs short of hold) |
| `make gds`, `views` | the GDS streamed from the final DEF, and the hand-off views (LEF, Liberty at SS, TT and FF, SPEF of each corner, SDC of each mode) |
| `make check_views`, `check_views_bad` | holds the views to the routed design, and shows the check failing on ten spoiled copies |
| `make signoff` | rebuilds everything from synthesis, runs `signoff run` whole and every project check on the final design; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make hold_classes`, `hold_classes_bad` | the hold cells of a final database by class (input port, SRAM pin, scan hop within a clock branch or across branches, functional), master and area, and the script shown failing on spoiled files |
| `make power_breakdown`, `power_breakdown_bad` | the logic power of a sign-off folder by unit, cell class and register group, held to its `report.json`, and the script shown failing on eight spoiled folders |
| `make ir_pictures`, `final_picture` | the IR maps of each rail from the sign-off's node voltages, and the final layout picture |
| `make flow_checks` | unmatched constraints, unconstrained endpoints, illegal macros, open supply pins |
| `make scan_shift` | shift simulation through all 16 chains |
| `make four_state`, `slvt_share`, `clock_tree` | the project's own checks of a netlist or database (the clock tree at SS, TT and FF) |
| `make ir_grid` | static IR of the grid alone at 1.25 times the expected peak power |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make mutant_proofs` | the sby proofs that three surviving mutants change no output, each also shown failing on a mutant that the bench kills (outside CI; 9 minutes in r26, undecided on one task in r27, 10 to 29 minutes at three jobs in r33, the longer on two shared cores) |
| `make unit` | the unit benches of the ACS array (at 32 and 16 butterflies), the FFT, the input group and the decode's symbol fetch |

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and SymbiYosys
with its ABC engine for the mutant proofs.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `acq` |
| `tb/` | the top-level testbench and unit benches |
| `model/` | the reference model and the model of the FFT-bank macro |
| `tests/` | the case generators and their cases, and the mutant proofs in `tests/formal/` |
| `flow/` | constraints and the flow's stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, and the pending list while an item is open |
| `doc/` | specification, interface, design review, integration notes, release note |
| `views/` | the LEF abstract and Liberty models handed to integration, generated by `make views` |
| `runs/` | the table of runs and a record of each run that decided something |
