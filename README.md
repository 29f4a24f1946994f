# RIM slow-time interference mitigator

RIM is the slow-time interference mitigator of a 77 GHz corner-radar SoC. For
each range bin it forms the 4x4 spatial covariance of four receive channels
over 256 chirps, finds the dominant eigenvector by eight power iterations,
projects it out of every chirp when its share of the trace passes a
programmed threshold, and runs a 256-point Doppler FFT on each channel. It is
one flat block in IHP SG13G2 with eight SRAM macros, a 120 MHz datapath clock
and an AHB-Lite register file on a 100 MHz clock.

![Placed layout](runs/004-placement.png)

## Targets and results

The figures below come from the runs named in the last column (runs/runs.csv
and runs/*.rst). The block is **not signed off**: no routed layout exists yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate | one bin per 4,400 cycles | 4,400 cycles | bench run `workload`, `signoff --only bench` |
| Latency, last input beat to first output beat | constant, at most 6,500 cycles | 5,648 in every run, spread 0 | all bench runs within the backpressure limit |
| clk_dsp at slow corner (1.08 V, 125 C), func, placed | WNS -0.42 ns or better (5% of the period) | WNS +0.054 ns, TNS 0, ideal clocks | run 004 |
| hclk at slow corner, func, placed | 10 ns | met (worst hclk path +1.07 ns) | run 004 |
| Outline | 2:1, long axis east-west, 52% utilization | 2,941.0 x 1,470.4 um core, 49.2% placed, 51.8% with the tree and repair allowance | run 004 and `scripts/check_floorplan.py` |
| Cells | about 31,000 (estimate) | 56,356 after synthesis, without ABC buffers | run 001 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | placement only | flow settings |
| Static IR drop | 3% per rail | not run | |
| Sign-off | SIGNOFF PASS | not run beyond function and placement checks | |

## Status

Closed: the specification (doc/spec.rst, doc/interface.rst), the review table
(doc/design_review.rst), the bit-accurate reference model and its generated
cases, the full RTL at size, the self-checking testbench (12 runs, all pass on
the RTL), coverage and mutants (`signoff run --only coverage,mutants` passes),
constraints for `func` and `shift`, and the flow from synthesis through scan
stitching and detailed placement.

Open: clock trees, routing, GDS and the whole sign-off run; revision B. The
cell count is well above the requirements' estimate (doc/spec.rst, section
6.1).

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command (only its SIGNOFF PASS is a sign-off)
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang
- Verilator and Icarus Verilog
- KLayout
- the IHP SG13G2 kit in `$PDK_ROOT`
- Python 3 with the packages in model/requirements.txt

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's checks, `signoff run signoff/rim.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its checks, the
floorplan check and its self-test, `signoff run --early` on the placed
database, and the project's own netlist checks with their self-tests: a scan
shift simulation through all 8 chains of the placed netlist and a four-state
simulation in which no control output is unknown after reset. Other targets: `make cases` regenerates tests/cases from the model,
`make synth`, `make place`.

`build/` holds every result and may be a link to a cache folder.
