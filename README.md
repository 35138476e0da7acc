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

The block is not signed off. Three repairs of the RTL (the CAND_MODE sample
and open count of a waiting step 0, the register-port reset, and CAND_CLEAR
against beats in flight) changed the design after release 1.1, and no
`make signoff` from a clean checkout has passed on it yet. The figures below
are those of release 1.1 (r32, RTL before the repairs) until that run
passes. Releases are listed in doc/release.rst.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| setup, extracted | no violation, 1.111 ns at SS; release 1.1 keeps +20 ps at SS | func: SS +24.9 ps, TT +216.9 ps, FF +277.7 ps; shift: SS +669.2 ps | r32 | 48a60dd |
| hold, extracted | no violation at SS and FF; release 1.1 asks +5 ps | SS +21.5 ps, TT +11.6 ps, FF +4.97 ps, in both modes; worst `scan_in[3]` to `u_sum_in/u_soft_symbol/partial[6][48]` SI | r32 | 48a60dd |
| hold cells | release 1.1: at most 4,900 | 833 HB4xp67 (85.0 um2): input port 128, SRAM pin 1, scan hop within a branch 472, across branches 1, functional 231 (r22: 9,851 BUFx2) | r32 | 48a60dd |
| insertion delay, skew (own check) | 350 ps, 80 ps at every corner | SS 289.7 ps, 59.6 ps; TT 228.7 ps, 50.0 ps; FF 195.9 ps, 44.8 ps | r32 | 48a60dd |
| clock slew | 60 ps at TT | 39.7 ps | r32 | 48a60dd |
| port skew | 55.6 ps | 18.8 ps | r32 | 48a60dd |
| slew, capacitance | Liberty limits | pass at SS, TT and FF in both modes | r32 | 48a60dd |
| global route, detailed route | no overflow, clean | 0 overflow; 0 violations | r32 | 48a60dd |
| DRC, LVS, antennas | clean | DRC clean on the windows that sign-off draws; LVS by metal and vias (no LVS deck for ASAP7); ASAP7 has no antenna rules | r32 | 48a60dd |
| power at the workload | release 1.1: logic at most 37.0 mW | 112.5 mW at TT: 76.8 mW macros, 35.74 mW logic (5.50 clock, 13.80 sequential, 16.44 combinational; r22 8.33, 14.33, 18.52) | r32 | 48a60dd |
| static IR at the workload's power | 2.4% per rail (3% at 1.25 times) | VDD 1.64% (11.5 mV), VSS 1.78% (12.5 mV) | r32 | 48a60dd |
| static IR, grid only, 1.25 times the power | 3% per rail | VDD 2.13%, VSS 1.95% | r18 | 8255f9b |
| throughput | at most 520 cycles per candidate | workload 518; F/NAV pages in rotation 516; F/NAV with L5 pages loading 518; `res_ready` low 1 cycle in 4: 518 | r32 | 48a60dd |
| cells | 100,000 at most, synthesized; release 1.1: at most 101,000 placed | 99,171 synthesized, 96,617 placed | r32 | 48a60dd |
| cell area | release 1.1: at least 4% below r22's 13,790.3 um2 | 13,031.5 um2 (-5.5%) | r32 | 48a60dd |
| outline | 239.76 x 159.84 um, fixed at RTL freeze | 239.76 x 159.84 um; utilization 56.7% routed | r32 | 48a60dd |
| SLVT share | at most 32% of cells | 2.46% | r32 | 48a60dd |
| scan | 16 chains, one on reg_clk, shift through every chain | 16 chains within clock branches (7 hops between branches), shift through every chain passes on the final netlist | r32 | 48a60dd |
| four-state simulation | no unknown control output after reset | passes on the final netlist | r32 | 48a60dd |
| bench on the RTL | every run passes | 12 runs, 16 items, three checks listed as misses (open items) | r32 | 48a60dd |
| line and branch coverage | 90% | 99.29% of lines, 98.73% of branches | r32 | 48a60dd |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20; of the four survivors three are proved equivalent (survivor 11's proof decides on every run since r33), and one is hidden by the check's start state | r32, r26, r33 | 48a60dd |
| gate simulation | every run on both netlists, MBIST included | 24 of 24 | r32 | 48a60dd |
| equivalence, crossings | pass | pass on the final netlist | r32 | 48a60dd |
| hand-off views | checked against the routed design | `check_views` passes on LEF, Liberty at SS, TT and FF and the SDC of both modes; sign-off's `rebuilt` holds the committed views (4 of 4) | r32 | 48a60dd |
| continuous integration | about 20 minutes | 29.0 minutes for `.ci/run` on a clean clone with an empty home, with sign-off running beside it; passed | CI | 48a60dd |

The runs are recorded in `runs/runs.rst`, and r32's record is
`runs/r32_release_1_1.rst`. The picture shows its final layout: macros in
grey, the input stage blue, the ACS array red, the trace-back orange, the
wipe olive, the FFT green, the result output purple and the register port
pink. The peak-case IR maps of each rail are `runs/img/ir_VDD.png` and
`runs/img/ir_VSS.png` (r32, with their scale and caption in the integration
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
(below). Release 1.1's hold target at FF (+5 ps) is missed by 0.03 ps, but no
check fails under it (sign-off asks for no violation), so it has no pending
row and is listed below. These are the leftovers, each with its reason:

- The integration notes' tables (figures, pins, IR, scan chain inversion)
  still give r22's figures, and say so. The views in `views/` are r32's, and
  r32's chain lengths and clock insertion differ from those tables, so they
  must be renewed before an integrator relies on them.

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
- Continuous integration takes about 25 minutes against the 20 it aims at.
  Global placement is 15 to 18 minutes of it, nearly all in the timing-driven
  placement; the first placement, which places the pins, takes 25 s, and a
  trial without routability-driven placement was no faster.
- Hold at FF is +4.97 ps in sign-off (r32), 0.03 ps short of the +5 ps that
  release 1.1 asked for, on one path: `scan_in[3]` to the first flop of
  chain 3, whose input delay counts from the register nearest the mean clock
  arrival. RVT chain input buffers took it from +1.0 ps; a delay cell on that
  net, placed and routed by the slew ECO's method, was not built. The next
  worst endpoint reads about +11.8 ps.
- The clock ECO's resize and reroute path did not run in r22, since no leaf
  was over its threshold. Tried on r22's routed database with two leaves
  listed by hand, its detailed route stopped with DRT-1231 at a pin of a net
  that the ECO had not touched (runs, r23), so that path is not usable yet.
  A retry that reads the pin back from the stage's log did not find it
  there at the time of the error and was not kept.
- The design has about twice the planned 50,000 cells (99,171 synthesized,
  r22), 1% under the specification's ceiling of 100,000. No function was cut.
- The logic draws 35.74 mW at the workload (r32) against the 20 mW of the
  plan. The registers' clock pins are most of the sequential group; gating
  the enable registers that rarely change would save up to about 4 mW (r28,
  an estimate) and needs an RTL change, which release 1.1 does not make.
- The bench lists two checks as misses of the RTL (r24, d5c501f). A listed check prints `BENCH MISS` with its figure and
  leaves the run passing, and it fails the run once it is met.
  - `inav_doppler_latency` and `fnav_doppler_latency` (run `interleave`): an
    interleaved page alone reaches its Doppler header 1,020 (I/NAV) and 1,268
    (F/NAV) cycles after its last beat, against 946 and 1,202 from the stage
    figures (specification, Candidate pipeline). The peak search interpolates
    the offset after the last FFT pass. The rate is not affected.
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
about 25 minutes, of which global placement is 15 to 18 minutes.

| target | what it does |
|---|---|
| `make ci` | the test command |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `route`, `eco`, `final` | the flow stages, each saved as a database under `build/acq/` (`eco` takes the ECO stage's reports, the threshold voltage step and clock ECO, and the slew ECO) |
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
