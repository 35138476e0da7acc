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

The block is signed off. The run of record, r22, is `make signoff` on a
clean clone with an empty build folder at commit b41aa3a, and r24 repeated it
to the figure from a clean clone of 30f95b0, with the renewed bench of
release 1.0.1 in its sign-off step. `signoff run` ends in `SIGNOFF PASS`
with 29 checks passing, and `signoff run --release` with 30, since it also
compares the recorded figures (25 of 25). Every check of the project's own passes
on the final design (the clock tree at SS, TT and FF, the views, the SLVT
share, the scan shift through all 16 chains and the four-state run). The
bench lists two misses of the specification, given under open items. Release
1.0 is commit c9639eb, and release 1.0.1, commit cc8f62b, adds its bench and
records on the same design files (doc/release.rst). A full build, `make signoff` from an empty
build folder, takes about 3 h 10 min on a 15-core machine (r24: stages 2 h
10 min, of which routing 76 min, and the sign-off step 57 min, of which
`signoff run` 19 min).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| setup, extracted | no violation, 1.111 ns at SS | func: SS +32.3 ps, TT +246.7 ps, FF +311.6 ps; shift: SS +670.4 ps | r22 | b41aa3a |
| hold, extracted | no violation at SS and FF | SS +16.3 ps, TT +10.6 ps, FF +6.4 ps, in both modes | r22 | b41aa3a |
| insertion delay, skew (own check) | 350 ps, 80 ps at every corner | SS 278.9 ps, 45.1 ps; TT 220.8 ps, 37.4 ps; FF 192.2 ps, 37.0 ps | r22 | b41aa3a |
| clock slew | 60 ps at TT | 42.7 ps (r21: 66.9 ps at 18 ACS register pins) | r22 | b41aa3a |
| port skew | 55.6 ps | 15.5 ps | r22 | b41aa3a |
| slew, capacitance | Liberty limits | pass at SS, TT and FF in both modes | r22 | b41aa3a |
| global route, detailed route | no overflow, clean | 0 overflow; 0 violations | r22 | b41aa3a |
| DRC, LVS, antennas | clean | DRC clean on 77 of 384 windows; LVS by metal and vias (no LVS deck for ASAP7); ASAP7 has no antenna rules | r22 | b41aa3a |
| power at the workload | | 118.0 mW at TT: 76.8 mW macros, 41.2 mW logic (8.3 clock, 14.3 sequential, 18.5 combinational), 1.8 mW leakage | r22 | b41aa3a |
| static IR at the workload's power | 2.4% per rail (3% at 1.25 times) | VDD 1.65% (r21: 2.48%), VSS 1.79% | r22 | b41aa3a |
| static IR, grid only, 1.25 times the power | 3% per rail | VDD 2.13%, VSS 1.95% | r18 | 8255f9b |
| throughput | at most 520 cycles per candidate | workload 518; F/NAV pages in rotation 516; F/NAV with L5 pages loading 518 | r22 | b41aa3a |
| interleaved candidates | about 1,100 cycles per candidate | 1,097 | r22 | b41aa3a |
| cells | 100,000 at most, synthesized (50,000 planned) | 99,171 synthesized, 107,384 placed with tree, repair and hold buffers (about twice the plan) | r22 | b41aa3a |
| outline | 239.76 x 159.84 um, fixed at RTL freeze | 239.76 x 159.84 um; utilization 56.10% at the floorplan, 58.8% routed | r22 | b41aa3a |
| SLVT share | at most 32% of cells | 21.73% (23,339 of 107,384 cells) | r22 | b41aa3a |
| scan | 16 chains, one on reg_clk, shift through every chain | 16 chains, shift through every chain passes on the final netlist | r22 | b41aa3a |
| four-state simulation | no unknown control output after reset | passes on the final netlist | r22 | b41aa3a |
| bench on the RTL | every run passes | 12 runs, 16 items, two checks listed as misses | r24 | d5c501f |
| interleaved stages at the ports | decode records of pages back to back at most L + W + 16 apart (256 I/NAV, 390 F/NAV); a lone page's last beat to its decode header 426 and 682, to its Doppler header 946 and 1,202 | 245 and 377; 283 and 531; 1,020 and 1,268 (listed miss) | r24 | d5c501f |
| throughput with `res_ready` low 1 cycle in 4 | at most 520 cycles per candidate | 518 | r24 | d5c501f |
| `CAND_MODE` write against a step 0 | a step 0 in the cycle of the write keeps the old type, later ones take the new | free-running write: old type to offset 3, new from offset 4 after the capture edge; write landing with the first beat after a core reset: its step 0 takes the new type (listed miss) | r24 | d5c501f |
| line and branch coverage | 90% | 99.29% of lines, 98.73% of branches | r24 | d5c501f |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20; of the four survivors three are proved equivalent (the third's proof did not repeat in r27 and decides on every run since r33), and one is hidden by the check's start state (runs, r26, r27, r33) | r24, r26, r27, r33 | d5c501f |
| gate simulation | every run on both netlists, MBIST included | 24 of 24 | r24 | d5c501f |
| equivalence, crossings | pass | pass on the final netlist | r22 | b41aa3a |
| hand-off views | checked against the routed design | `check_views` passes on LEF, Liberty at SS, TT and FF and the SDC of both modes; sign-off's `rebuilt` holds the committed LEF and Liberty | r22 | b41aa3a |
| continuous integration | about 20 minutes | 29.5 minutes for `.ci/run` on a clean clone with an empty home, with sign-off checks and hold analysis running beside it (25 minutes alone, r15) | CI | 8b5876f |
| continuous integration, release 1.0.1 | about 20 minutes | 31.5 minutes for `.ci/run` on a clean clone with an empty home, with `make mutant_proofs` beside it; passed | CI | 2e9d28b |

The runs are recorded in `runs/runs.rst`, and r22's record is
`runs/r22_signoff_pass.rst`. The picture shows its final layout, which
r24 redraws to the same file: macros in
grey, the input stage blue, the ACS array red, the trace-back orange, the
wipe olive, the FFT green, the result output purple and the register port
pink. The peak-case IR maps of each rail are `runs/img/ir_VDD.png` and
`runs/img/ir_VSS.png` (r24, with their scale and caption in the integration
notes), and the grid's straps, pitches and widths are
in the specification (Power grid).

## RTL freeze

The RTL was frozen at commit 269204b. From then on, an RTL change needs a
reason from a report, a review finding or a failing test, and the commit that
makes it names that reason. Three changes followed:

- the reset of the peak search's step counts, for the four-state run of the
  synthesized netlist (r11);
- the Galileo block interleaving of review findings C3 and G1 (dbf6507,
  r17). Pages without interleaving keep their records and their cycle
  timing, and the workload still measures 518 cycles per candidate;
- the peak search's accumulator without a hold term, for the four-state run
  of the r20 netlists, which kept one of its bits unknown (936ab88, r20).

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
- Continuous integration takes about 25 minutes against the 20 it aims at.
  Global placement is 15 to 18 minutes of it, nearly all in the timing-driven
  placement; the first placement, which places the pins, takes 25 s, and a
  trial without routability-driven placement was no faster.
- Hold at FF is +6.4 ps (r22, r24). The tree and routing stages added 4,394
  and 5,457 hold buffers, about 9% of the placed cells, 86% of them on scan
  hops. Read in runs, r25: the routing stage's buffers are the 5 ps between
  its 20 ps margin and the tree stage's 15 ps, and sign-off's worst hold is a
  scan hop between two clock branches, which the margin does not cover. The
  changes that r25 points to (a routing margin of 15 ps with 20 ps kept on
  hops between branches, chains stitched within each branch, delay cells for
  hold, fewer single-register delay buffers) are estimates and were not built.
  No layout change is made in release 1.0.1.
- The clock ECO's resize and reroute path did not run in r22, since no leaf
  was over its threshold. Tried on r22's routed database with two leaves
  listed by hand, its detailed route stopped with DRT-1231 at a pin of a net
  that the ECO had not touched (runs, r23), so that path is not usable yet.
  A retry that reads the pin back from the stage's log did not find it
  there at the time of the error and was not kept.
- The design has about twice the planned 50,000 cells (99,171 synthesized,
  r22), 1% under the specification's ceiling of 100,000. No function was cut.
- The logic draws 41.2 mW at the workload against the 20 mW of the plan
  (r22). The grid is sized for sign-off's 118.0 mW, which adds 3.5 and 3 mW
  to each macro's own power. About 19 mW of the logic power is the clock
  (runs, r28). Measured on copies of r24's final database, dropping the
  single-register delay buffers saves about 2.9 mW with skew inside 60 ps,
  RVT scan flops where setup allows about 0.65 mW, and gating the enable
  registers that rarely change would save at most about 4 mW (an estimate).
  None of these was built.
- The bench lists three checks as misses of the released RTL (r24, d5c501f). A listed check prints `BENCH MISS` with its figure and
  leaves the run passing, and it fails the run once it is met.
  - `inav_doppler_latency` and `fnav_doppler_latency` (run `interleave`): an
    interleaved page alone reaches its Doppler header 1,020 (I/NAV) and 1,268
    (F/NAV) cycles after its last beat, against 946 and 1,202 from the stage
    figures (specification, Candidate pipeline). The peak search interpolates
    the offset after the last FFT pass. The rate is not affected.
  - `same_cycle_step0` (run `regs_mbist`): a `CAND_MODE` write raised under a
    core reset lands in the first cycle after it, in which the block also takes
    its first beat. A step 0 taken in that cycle gets the new type, where the
    interface (Register map) keeps the old one. The input stage samples
    `CAND_MODE` when the beat leaves its skid register, a cycle after the
    accept. Away from a reset the ports do not show the cycle in which a write
    lands, so the sweep of a free-running write checks only that the type
    changes once, between neighbouring offsets, and never before the request
    has passed its synchronizer.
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
