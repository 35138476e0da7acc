# Imstel-ACQ

Imstel-ACQ is the symbol-aided acquisition refiner of the GNSS receiver SoC.
It takes symbol-length coherent sums for up to eight candidates, turns them
into 4-bit soft symbols with a tracked phase estimate, decodes each page of
the K=7, rate-1/2 navigation code (171 and 133 octal) with a Viterbi decoder,
re-encodes the bits to wipe the data signs from the last 256 sums, and takes
a 256-point FFT of them. It returns the decoded bits, the refined Doppler bin
and the peak power. It is one flat ASAP7 block at 900 MHz with 12 SRAM macros.

![placed layout](runs/img/place.png)

The design is not signed off. The flow has reached detailed placement.

## Targets and results

TARGETS_TABLE

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the
sign-off checks of the sources (`lock`, `design`, `bench`, `mutants`,
`coverage`), the flow through placement, `signoff run --early` on the placed
database and the floorplan check.

| target | what it does |
|---|---|
| `make ci` | the test command |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages, each saved as a database under `build/acq/` |
| `make ir_grid` | static IR of the grid alone at 1.25 times the expected peak power |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make cases` | regenerates `tests/cases/` from the reference model |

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
