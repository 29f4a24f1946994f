# RIM slow-time interference mitigator

RIM is the slow-time interference mitigator of a 77 GHz corner-radar SoC. For
each range bin it forms the 4x4 spatial covariance of four receive channels
over 256 chirps, finds the dominant eigenvector by eight power iterations,
projects it out of every chirp when its share of the trace passes a
programmed threshold, and runs a 256-point Doppler FFT on each channel. It is
one flat block in IHP SG13G2 with eight SRAM macros, a 120 MHz datapath clock
and an AHB-Lite register file on a 100 MHz clock.

![Routed layout](runs/006-first-route.png)

## Targets and results

The figures below come from the routed layout of run 008 (commit 33c6eba's
flow) and one whole `signoff run signoff/rim.toml` on it, whose verdict was
SIGNOFF FAIL only through the open rows of signoff/pending and stale rows
that this commit removes (runs/008-second-route.rst). The block is **not
signed off**.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate | one bin per 4,400 cycles | 4,400 cycles | bench run `workload` |
| Latency, last input beat to first output beat | constant, at most 6,500 cycles | 5,648 in every run, spread 0 | every bench run within the backpressure limit |
| Placed timing, slow corner, func | WNS -0.42 ns or better | +0.054 ns, ideal clocks | run 004 |
| clk_dsp setup, slow (1.08 V, 125 C), routed | 8.333 ns, uncertainty 0.25 ns, 5% OCV | **-1.062 ns**, 80 endpoints | sign-off `slack`, run 008 |
| Hold, fast corner, both modes | 0 ns or better | **-0.006 ns**, 1 endpoint | sign-off `slack`, run 008 |
| Clock-pin slew, typical | 150 ps | 79 ps | sign-off `clocks`, run 008 |
| Slew and capacitance limits | Liberty and SDC | **29 and 18 pins over** at slow | sign-off `electrical`, run 008 |
| SRAM clock lead over register leaves (DR-7) | about 1.0 ns at slow | 0.73 to 1.05 ns | run 008 |
| Clock-tree leaves (DR-5) | at most 7 sinks | 7 at most | runs 005, 008 |
| Outline | 2:1, long axis east-west, 52% | 2,941.0 x 1,470.4 um core | run 004, `scripts/check_floorplan.py` |
| Routing | Metal1 to Metal5, no TopMetal2 | 0 router violations, no open or short | sign-off `routing` |
| Antennas | none | none | sign-off `antenna` |
| Static IR drop | 3% per rail | 0.16% | sign-off `ir` |
| Power, workload | | 58.1 mW | sign-off `power` |
| DRC and LVS | clean, no waiver | clean, main and extra rules | sign-off `drc`, `lvs` |
| Equivalence, RTL comparison, structure, crossings | pass | pass | sign-off logic checks |
| Gate-level simulation | every run passes | pass | sign-off `gatesim` |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass | sign-off `coverage`, `mutants` |
| Cells | about 31,000 (estimate) | 56,356 after synthesis, 70,777 placed | run 001, run 008 |

## Status

Closed: the specification (doc/spec.rst, doc/interface.rst), the review
table (doc/design_review.rst), the verification plan (doc/verification.rst),
the integration notes, the bit-accurate reference model and its generated
cases, the full RTL at size, the self-checking testbench (12 runs, all pass on
the RTL and on the netlists), coverage and mutants, constraints for `func` and
`shift`, and the flow from synthesis to a routed layout and GDS, with scan in
8 chains and the project's own scan, reset and clock-lead checks.

Open: setup and hold after routing, and slew and capacitance at the SRAM
inputs and a few heavy nets (signoff/pending lists each with its figure). No repair pass after
detailed routing has been made yet. RTL freeze is not declared, and revision
B is not started. The cell count is well above the requirements' estimate
(doc/spec.rst, section 6.1), and P is fixed at 2 in the RTL.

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
`make synth`, `make place`, `make final` (routed database and GDS), and
`make signoff` (the whole sign-off run and the project's checks on the final
layout, several hours).

`build/` holds every result and may be a link to a cache folder.
