# RIM slow-time interference mitigator

RIM is the slow-time interference mitigator of a 77 GHz corner-radar SoC. For
each range bin it forms the 4x4 spatial covariance of four receive channels
over 256 chirps, finds the dominant eigenvector by eight power iterations,
projects it out of every chirp when its share of the trace passes a
programmed threshold, and runs a 256-point Doppler FFT on each channel. It is
one flat block in IHP SG13G2 with eight SRAM macros, a 120 MHz datapath clock
and an AHB-Lite register file on a 100 MHz clock.

![Routed layout](runs/010-final.png)

## Targets and results

The figures below come from run 010: `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone, which built the frozen RTL to GDS with the flow of commit
b31a2c3 and ran the whole `signoff run signoff/rim.toml --record` and the
project's checks (runs/010-clean-signoff.rst). The sign-off run ended
**SIGNOFF PASS**, 28 checks passed and none failed, with signoff/pending
empty, at commit c170172 (which changes no flow file).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate | one bin per 4,400 cycles | 4,400 cycles | sign-off `bench`, run `workload` |
| Latency, last input beat to first output beat | constant, at most 6,500 cycles | 5,648 in every run, spread 0 | sign-off `bench` |
| clk_dsp and hclk setup, all corners, func and shift | 8.333 ns and 10 ns, uncertainty 0.25 ns, 5% OCV | +0.037 ns worst (slow, func) | sign-off `slack`, run 010 |
| Hold, all corners, both modes | 0 ns or better | +0.051 ns worst (fast) | sign-off `slack`, run 010 |
| Clock-pin slew, typical | 150 ps | 57 ps | sign-off `clocks`, run 010 |
| Slew, capacitance and fanout limits | Liberty and SDC | 0 pins over; closest 296.6 fF against 300 fF at slow | sign-off `electrical`, run 010 |
| SRAM clock lead over register leaves (DR-7) | about 1.0 ns at slow; project check 0.70 to 1.30 ns | 1.071 to 1.126 ns | `make final-checks`, run 010 |
| SRAM hold (DR-7) | met at slow and fast | at least 0.468 ns (slow), 0.240 ns (fast) | `scripts/check_clock_lead.py`, run 010 |
| Clock-tree leaves (DR-5) | at most 7 sinks | 7 at most | runs 005, 008, 009, 010 |
| Outline and utilization | 2:1, long axis east-west, 52% | core 2,940.96 x 1,470.42 um, 51.3% as built | sign-off `placement`, `check_floorplan.py --final` |
| Routing | Metal1 to Metal5, no TopMetal2 | 0 router violations, signal wires on Metal2 to Metal5 only | sign-off `routing`, `check_floorplan.py --final` |
| Antennas | none | none | sign-off `antenna` |
| Static IR drop | 3% per rail | 0.13% (VDD), 0.10% (VSS) | sign-off `ir` |
| Power, workload | | 57.9 mW | sign-off `power` |
| DRC and LVS | clean, no waiver | 0 violations, main and extra rules (density not checked by the run); LVS clean | sign-off `drc`, `lvs` |
| Equivalence, RTL comparison, structure, crossings | pass | pass | sign-off logic checks |
| Gate-level simulation | every run passes | 24 of 24 | sign-off `gatesim` |
| Coverage and mutants | 90% of lines and branches | 99.1% and 99.0%; 93% and 90% of mutants caught | sign-off `coverage`, `mutants` |
| Scan | 8 chains, shift through every chain | 8 chains, 5,489 flip-flops shifted | `scan_shift_sim.py`, run 010 |
| Cells | about 31,000 (estimate) | 60,062 after synthesis, 71,627 placed | sign-off `size`, `placement` |

## Status

RTL freeze is declared at commit d8d2fb0 (doc/spec.rst, section 6.6). The
synthesized frozen RTL holds 788,974 um2 of standard cells (742,458 um2
without ABC's buffers), and 52% utilization gives a core of 2,940.96 x
1,470.42 um and a die of 2,961.12 x 1,493.10 um. Later RTL changes need a
reason from a report, a review or a failing test, written in the commit.

Closed: the specification, the review table, the verification plan, the
integration notes, the bit-accurate model and its generated cases, the full
RTL at size, the self-checking testbench (12 runs), coverage (99.1% of
lines, 99.0% of branches) and mutants, constraints for `func` and `shift`,
and the flow from synthesis to GDS, with scan in 8 chains, a macro clock
tree with its own lead, two rounds of repair on the routed layout and a
closure stage for the pins that routed wires take near or over their
limits. `make signoff` has run from a clean checkout (run 010) and its
sign-off run passed. The project's own checks run on the final layout in
`make signoff` and all pass on run 010: scan shift through all 8 chains,
four-state reset, the floorplan and scan targets with signal wire layers,
and the SRAM clock lead, each with a self-test that fails on a bad input.

Open:

- Setup margin is small: +0.037 ns at slow. The worst path runs through a
  placement `sg13g2_buf_1` that drives 193 fF with a 1.2 ns slew
  (runs/010-clean-signoff.rst).
- The macro clock lead is set on placement estimates and reaches about
  1.0 ns only through what routing adds (0.11 to 0.13 ns in runs 009 and
  010); it is not tuned again on the routed layout.
- The routed repair stages repeat their snapshot and reroute code in
  `flow/eco.tcl` and `flow/eco_closure.tcl`.
- Revision B is not started. The cell count is well above the
  requirements' estimate (doc/spec.rst, section 6.1), and P is fixed at 2.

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
`make signoff` (the flow to GDS, the whole sign-off run and the project's
checks on the final layout; about 2 h 40 min of stages on 6 threads and 77 minutes of sign-off in run 010), and `make
final-checks` (the project's checks and their self-tests alone).

`build/` holds every result and may be a link to a cache folder.
