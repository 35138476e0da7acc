# Imstel-ACQ

Imstel-ACQ is the symbol-aided acquisition refiner of the GNSS receiver SoC.
It takes symbol-length coherent sums for up to eight candidates, turns them
into 4-bit soft symbols with a tracked phase estimate, decodes each page of
the K=7, rate-1/2 navigation code (171 and 133 octal) with a Viterbi decoder,
re-encodes the bits to wipe the data signs from the last 256 sums, and takes
a 256-point FFT of them. It returns the decoded bits, the refined Doppler bin
and the peak power. It is one flat ASAP7 block at 900 MHz with 12 SRAM macros.

![layout after the clock tree and global routing](runs/img/global_route.png)

## Targets and results

Nothing is signed off: no whole `signoff run` has been made, because the
design is not routed yet. The checks of the sources pass (bench, coverage,
mutants, and the early constraint run in CI). The layout results reach global
routing with the clock tree built (r06). Detailed routing stopped unfinished
(r07), so DRC, LVS, extracted timing, power and IR at the workload's power
have not been measured. The misses found so far stand in `signoff/pending`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, placed | 1.111 ns at SS, 0.63 V, 100 C | setup WNS +17.8 ps, hold +26.6 ps, ideal clock | r05 | 9cad382 |
| setup and hold after the tree | no violation | SS setup +5.1 ps, hold +13.2 ps; FF hold +9.3 ps (global-route estimates) | r06 | 998fae0 |
| insertion delay, skew | 350 ps, 80 ps | SS 334 / 66 ps, FF 233 / 56 ps (placement estimates, M5 clock wires); 406 / 111 ps at SS with the default estimate, listed in pending | r06 | 998fae0 |
| global route | no overflow | 0 overflow | r06 | 998fae0 |
| DRC, LVS, antennas | clean | not measured: routing stopped at 1,631 router violations in its third pass | r07 | 998fae0 |
| static IR at the workload's power | 2.4% per rail | not measured | | |
| static IR, grid only, 1.25 x plan power | 3% per rail | VDD 1.09%, VSS 1.92% | r03 | c7edc0c |
| throughput | at most 520 cycles per candidate | 518 | r08 (bench `workload`) | d1034de |
| interleaved candidates | about 1,100 cycles per candidate | 1,097 | bench `interleave` | 049c3ce |
| cells as placed | about 50,000 | 89,644 (1.8 times the plan) | r05 | 9cad382 |
| starting utilization | 54% | 54.01% | r04 | 9f2dc72 |
| outline | 3:2 | 239.76 x 159.84 um | r04 | 9f2dc72 |
| SLVT share | at most 32% of cells | 22.4% | r05 | 9cad382 |
| scan | 16 chains, one on reg_clk, shift through every chain | 16 chains, shift simulation passes on the scan database | r05 | 9cad382 |
| bench on the RTL | 12 runs pass | 12 of 12 | r08 | d1034de |
| line and branch coverage | 90% | 99.2%, 98.6% | r08 | 2e4a33b |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | r08 | 049c3ce |
| gate simulation | every run on both netlists | synthesized netlist passes; final netlist missing, listed in pending | r08 | 9f2dc72 |
| four-state simulation, no unknown control output | RTL and netlists | RTL and synthesized netlist pass (r09 failed at cycle 790; the peak search's step counts now have a reset) | r11 | 269204b |
| continuous integration | about 20 minutes | passes in 44 minutes | r10 | cb97734 |

The runs are recorded in `runs/runs.rst`. The picture shows the layout of r06, after the clock tree and global
routing (the placement alone of r05 is in `runs/img/place.png`): macros in grey, the input stage blue, the ACS array red, the trace-back
orange, the wipe olive, the FFT green, the result output purple and the
register port pink.

## RTL freeze

The RTL is frozen at commit 269204b. The first full pass through routing
asked for one change, the reset of the peak search's step counts (runs, r11).
From this commit on, an RTL change needs a reason from a report, a review
finding or a failing test, and the commit that makes it names that reason.

## Open items

- The design has 1.8 times the planned 50,000 cells (runs, r01). No function
  was cut to reach the estimate.
- Galileo block de-interleaving is not built (design review, C3).
- Detailed routing (restart from the global-route database of r06), the GDS,
  the hand-off views (LEF, Liberty, SPEF, SDC) and the whole sign-off run
  with its pending list. Until that run, the sign-off
  checks that need a layout (timing with extracted parasitics, DRC, LVS, IR
  at the workload's power, equivalence, crossings on the final netlist) have
  not been run.
- The clock figures rest on placement estimates with the tree's wires on M5;
  the same tree reads 406 ps and 111 ps at SS with the platform's default
  wire estimate. Extracted parasitics decide.
- Continuous integration takes 44 minutes against the 20 it aims at, half of
  it global placement.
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
about 40 minutes, most of it global placement.

| target | what it does |
|---|---|
| `make ci` | the test command |
| `make synth`, `floorplan`, `pdn`, `place`, `scan` | the flow stages, each saved as a database under `build/acq/` |
| `make flow_checks` | unmatched constraints, unconstrained endpoints, illegal macros, open supply pins |
| `make scan_shift` | shift simulation through all 16 chains |
| `make four_state`, `slvt_share`, `clock_tree` | the project's own checks of a netlist or database |
| `make ir_grid` | static IR of the grid alone at 1.25 times the expected peak power |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make unit` | the unit benches of the ACS array (at 32 and 16 butterflies), the FFT and the input group |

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
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
