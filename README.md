# Imstel-ACQ

Imstel-ACQ is the symbol-aided acquisition refiner of the GNSS receiver SoC.
It takes symbol-length coherent sums for up to eight candidates, turns them
into 4-bit soft symbols with a tracked phase estimate, decodes each page of
the K=7, rate-1/2 navigation code (171 and 133 octal) with a Viterbi decoder,
re-encodes the bits to wipe the data signs from the last 256 sums, and takes
a 256-point FFT of them. It returns the decoded bits, the refined Doppler bin
and the peak power. It is one flat ASAP7 block at 900 MHz with 12 SRAM macros.

![final layout, standard cells coloured by unit](runs/img/final.png)

## Targets and results

Nothing is signed off. The whole `signoff run` of the routed design (r16)
ends in `SIGNOFF OPEN`: 26 checks pass, among them slack in `func` and
`shift` at SS, TT and FF, DRC, LVS, routing, equivalence, crossings, power
and gate simulation of both netlists; the run renewed `runs/signoff.csv`.
Two checks fail and stand in
`signoff/pending` with their causes: the clock slew at 3 register pins and
the static drop on VSS. The project's own checks all pass.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| setup, extracted | no violation, 1.111 ns at SS | func: SS +29.9 ps, TT +301.3 ps, FF +365.8 ps; shift: +657.5 ps at SS | r16 | 55f87f6 |
| hold, extracted | no violation | SS +5.4 ps, TT +5.2 ps, FF +1.9 ps, in both modes | r16 | 55f87f6 |
| insertion delay, skew (own check) | 350 ps, 80 ps | SS 314.8 ps, 60.7 ps; FF 212.7 ps, 41.2 ps | r16 | 55f87f6 |
| clock slew | 60 ps | 67.7 ps at TT at 3 register pins (fails, pending; 81.3 ps at 22 pins in r14) | r16 | 55f87f6 |
| global route | no overflow | 0 overflow | r16 | 55f87f6 |
| detailed route | clean | 0 violations in 4 passes | r16 | 55f87f6 |
| DRC, LVS, antennas | clean | DRC clean on 77 of 384 windows; LVS by metal and vias (no LVS deck for ASAP7); ASAP7 has no antenna rules | r16 | 55f87f6 |
| power at the workload | (grid sized for 20 mW of logic) | 113.1 mW: 76.8 mW macros, 36.3 mW logic (5.1 clock, 13.5 sequential, 17.7 combinational), 1.8 mW leakage | r16 | 55f87f6 |
| static IR at the workload's power | 2.4% per rail | VDD 1.96%; VSS 2.68% (fails, pending) | r16 | 55f87f6 |
| static IR, grid only, 1.25 x plan power | 3% per rail | VDD 1.09%, VSS 1.92% | r03 | c7edc0c |
| throughput | at most 520 cycles per candidate | 518 | r16 (bench `workload`) | 55f87f6 |
| interleaved candidates | about 1,100 cycles per candidate | 1,097 | r16 (bench `interleave`) | 55f87f6 |
| cells | about 50,000 as placed; ceiling 100,000 synthesized | 93,145 synthesized, 95,552 placed with tree and repair buffers (1.9 times the plan) | r16 | 55f87f6 |
| area | | 12,552 um2 of cells, 7,584 um2 of macros | r16 | 55f87f6 |
| starting utilization, outline | 54%, 3:2 | 54.04%; die 239.76 x 159.84 um, core 235.44 x 155.52 um | r12 | 269204b |
| SLVT share | at most 32% of cells | 21.80% | r16 | 55f87f6 |
| scan | 16 chains, one on reg_clk, shift through every chain | 16 chains, shift simulation passes on the final netlist | r16 | 55f87f6 |
| bench on the RTL | every run passes | 16 of 16 items | r16 | 55f87f6 |
| line and branch coverage | 90% | 99.3%, 98.6% | r16 | 55f87f6 |
| mutants | 85% and 70% | 93.3% and 95.0% | r16 | 55f87f6 |
| gate simulation | every run on both netlists, MBIST included | 24 of 24 | r16 | 55f87f6 |
| four-state simulation, no unknown control output | RTL and netlists | RTL and synthesized netlist pass (r11); final netlist passes (r16) | r11, r16 | 269204b, 55f87f6 |
| continuous integration | about 20 minutes | passes in 25 minutes from a clean clone | r15 | ebfa906 |

The runs are recorded in `runs/runs.rst`. The picture shows the final
layout of r16: macros in grey, the input stage blue, the ACS array red, the
trace-back orange, the wipe olive, the FFT green, the result output purple
and the register port pink. The peak-case IR maps of each rail are
`runs/img/ir_VDD.png` and `runs/img/ir_VSS.png` (r16; blue no drop, red
the worst: 13.7 mV on VDD, 18.8 mV on VSS).

## RTL freeze

The RTL was frozen at commit 269204b. The first full pass through routing
asked for one change, the reset of the peak search's step counts (runs, r11).
From then on, an RTL change needs a reason from a report, a review finding or
a failing test, and the commit that makes it names that reason. The one
change since is the Galileo block interleaving of review finding C3, with
the row-register symbol fetch of finding G1 (design review). Pages without
interleaving keep their records and their cycle timing: every earlier bench
run gives the same records, and the workload still measures 518 cycles per
candidate. The outline stays the one fixed at freeze.

## Open items

- Clock slew at TT is 67.7 ps against 60 at 3 register pins of the self-test
  block (`acq:clocks:slew/*`; r14 had 81.3 ps at 22 pins). The self-test's
  leaf net still spans 74 x 76 um to reach its 10 failure-flag registers,
  which sit beside scattered macros; the 30 um cluster cap did not split it
  (r16).
- Static drop on VSS is 2.68% against 2.4% at the workload's power, at the
  top-left macro, about 60 um from the nearest VSS bump (`acq:ir:drop/VSS`).
  The grid was sized for 20 mW of logic; the logic draws 36.3 mW (r16).
- The ECO stage's own timing reads -1.6 ps of hold at FF on one scan input
  where sign-off reads +1.9 ps (r16); the margin is thin.
- The clock tree and routing of r16 ran in a scratch folder with the
  committed stage scripts and were put under the keys that `make` computes;
  `make` has not yet run those two stages itself for r16 (runs, r16).
- The hand-off views (Liberty at SS, TT and FF, LEF abstract, SPEF, SDC) are
  written by `make views` but were not checked against the routed design.
- The design has 1.9 times the planned 50,000 cells (runs, r01, r14). No
  function was cut to reach the estimate.
- Galileo block de-interleaving is not built (design review, C3).
- The DRC deck runs on 77 of the die's 384 windows, drawn at random.
- Continuous integration takes 25 minutes against the 20 it aims at, half of
  it global placement (r15).
- The macros' Liberty views are typical only, so every figure that rests on
  them is an estimate.
- Three mutants survive because the logic they change is redundant as seen
  from the ports: the mask of the last decode beat, the reset term of the
  decode's page intake, and the reload of the wipe's last word.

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
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `route`, `eco`, `final` | the flow stages, each saved as a database under `build/acq/` |
| `make gds`, `views` | the GDS streamed from the final DEF, and the hand-off views (LEF, Liberty at SS, TT and FF, SPEF of each corner, SDC of each mode) |
| `make check_views`, `check_views_bad` | holds the views to the routed design, and shows the check failing on ten spoiled copies |
| `make signoff` | rebuilds everything from synthesis, runs `signoff run` whole and every project check on the final design; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make ir_pictures`, `final_picture` | the IR maps of each rail from the sign-off's node voltages, and the final layout picture |
| `make flow_checks` | unmatched constraints, unconstrained endpoints, illegal macros, open supply pins |
| `make scan_shift` | shift simulation through all 16 chains |
| `make four_state`, `slvt_share`, `clock_tree` | the project's own checks of a netlist or database (the clock tree at SS, TT and FF) |
| `make ir_grid` | static IR of the grid alone at 1.25 times the expected peak power |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make unit` | the unit benches of the ACS array (at 32 and 16 butterflies), the FFT, the input group and the decode's symbol fetch |

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `acq` |
| `tb/` | the top-level testbench and unit benches |
| `model/` | the reference model and the model of the FFT-bank macro |
| `tests/` | the case generator and its cases |
| `flow/` | constraints and the flow's stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes, release note |
| `views/` | the LEF abstract and Liberty models handed to integration, generated by `make views` |
| `runs/` | the table of runs and a record of each run that decided something |
