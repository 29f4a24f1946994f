# RIM slow-time interference mitigator

RIM is the slow-time interference mitigator of a 77 GHz corner-radar SoC. For
each range bin it forms the 4x4 spatial covariance of four receive channels
over 256 chirps, finds the dominant eigenvector by eight power iterations,
projects it out of every chirp when its share of the trace passes a
programmed threshold, and runs a 256-point Doppler FFT on each channel. It is
one flat block in IHP SG13G2 with eight SRAM macros, a 120 MHz datapath clock
and an AHB-Lite register file on a 100 MHz clock.

![Routed layout, revision A, run 011; run 013 built it again byte for byte](runs/011-final.png)

Two revisions ship. Revision A passes both samples of a chirp-buffer word
with an uncorrectable error to the projection; revision B zeroes them. Both
set the sticky status bit and count the word. Revision B is revision A's
final layout with 65 cells added by a scripted ECO.

## Release 1.0: targets and results

Release 1.0 is run 013 (runs/013-release.rst): `make signoff
SIGNOFF_FLAGS=--release` in a clean clone at commit 87ad690, which built
revision A from the RTL to GDS, made revision B by the ECO stage, and ran
both whole sign-off runs with `--release` side by side. Both ended
**SIGNOFF PASS**: revision A with 29 checks passed, revision B with 30 (its
`frozen` included); the project's checks on both layouts, the ECO cell count
and the views passed in the same target, which exited 0. The final databases
are byte-identical to those of runs 011 and 012, whose records
(runs/011-setup-margin.rst, runs/012-revb-eco.rst) give the closure and the
ECO. Every figure below is from run 013 at commit 87ad690 unless its row
names another run.

| Target | Limit | Revision A (run 013) | Revision B (run 013) | Source |
|---|---|---|---|---|
| Sustained rate | one bin per 4,400 cycles | 4,400 cycles | 4,400 cycles | sign-off `bench`, run `workload` |
| Latency, last input beat to first output beat | constant, at most 6,500 cycles | 5,648, spread 0 | 5,648, spread 0 | sign-off `bench` |
| clk_dsp and hclk setup, all corners, func and shift | 8.333 ns and 10 ns, uncertainty 0.25 ns, 5% OCV | +0.113 ns (slow, func) | +0.116 ns (slow, func) | sign-off `slack` |
| Hold, all corners, both modes | 0 ns or better | +0.051 ns (fast) | +0.047 ns (fast) | sign-off `slack` |
| Clock-pin slew, typical | 150 ps | 57 ps | 57 ps | sign-off `clocks` |
| Slew, capacitance and fanout limits | Liberty and SDC | 0 pins over | 0 pins over | sign-off `electrical` |
| SRAM clock lead over register leaves (DR-7) | about 1.0 ns at slow; project check 0.70 to 1.30 ns | 1.070 to 1.124 ns; SRAM hold at least 0.468 ns (slow), 0.241 ns (fast) | 1.069 to 1.123 ns; SRAM hold at least 0.241 ns (fast) | `make final-checks`, `make revb-final-checks` |
| Outline | 2:1, long axis east-west, 52%; die at most 4,421,300 um2 | die 4,421,248 um2, core 2,940.96 x 1,470.42 um, 51.3% | the same | sign-off `goals`, `placement` |
| Routing | Metal1 to Metal5, no TopMetal2 | 0 router violations | 0 router violations | sign-off `routing` |
| Antennas | none | none | none | sign-off `antenna` |
| Static IR drop | 3% per rail | 0.13% (VDD), 0.10% (VSS) | 0.13% (VDD), 0.10% (VSS) | sign-off `ir` |
| Power, workload | | 57.9 mW | 57.9 mW | sign-off `power` |
| DRC and LVS | clean, no waiver | 0 violations, main rules (a release leaves out the extra rules; run 011 ran them: 0); LVS clean | 0 violations, main rules (run 012 ran the extra rules: 0); LVS clean | sign-off `drc`, `lvs` |
| Equivalence, RTL comparison, structure, crossings | pass | pass | pass, against revision B's RTL and netlist | sign-off logic checks |
| Frozen layout (revision B) | clock tree, placement, ports, pins, outline | | pass: 65 cells added, none moved, the flag register the one new clock sink | sign-off `frozen` |
| ECO cells added or moved | at most 150 | | 65 added, 0 moved, resized or removed | `scripts/eco_cell_count.py`, sign-off `goals` |
| Gate-level simulation | every run passes | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| Coverage and mutants | 90% of lines and branches | 99.1% and 99.0%; 93% and 90% of mutants caught | 99.1% and 99.0%; 93% and 90% | sign-off `coverage`, `mutants` |
| Scan | 8 chains, shift through every chain | 8 chains, 5,489 flip-flops shifted | 8 chains, 5,490 flip-flops shifted (chain 3: 755) | `scan_shift_sim.py` |
| Cells | about 31,000 (estimate) | 60,062 after synthesis, 71,635 placed | 60,469 after synthesis, 71,700 placed | sign-off `size`, `placement` |

## Status

RTL freeze is declared at commit d8d2fb0 (doc/spec.rst, section 6.6), and
the outline is in the locked limits (die at most 4,421,300 um2). Revision
B's RTL is revision A's with eco/rim_projection.patch.

Closed: the specification, the review table (DR-1 to DR-24, the last six on
the ECO plan), the verification plan, the integration notes with the
hand-off views and the density measurement, the bit-accurate model with a
revision option, the full RTL, the self-checking testbench (12 runs, each
revision selected by plusarg), coverage and mutants, constraints for
`func` and `shift`, the flow from synthesis to GDS with two rounds of
repair and a closure stage on the routed layout, the revision B ECO
stage with its cell count, and release 1.0 (run 013): both revisions
SIGNOFF PASS with `--release` from a clean clone in one `make signoff`,
which also built and read back the hand-off views of both revisions. Setup
at sign-off rose from +0.037 ns (run 010) to +0.113 ns, above the 0.1 ns
aimed at for the ECO.

Open, and not bars of the sign-off:

- In the clean clone, `lock` was not applicable (no locked limits beside
  it). In the working copy, `signoff lock` passed with signoff 1.6d, and
  whole runs of both configurations on the same layouts with the lock
  compared ended SIGNOFF PASS (30 and 31 checks).
- The release's DRC ran the kit's main rules only, as a release of over
  10,000 cells does; runs 011 and 012 ran the extra rules on the same
  databases and found nothing.
- Hold at fast is held at the repair's 0.05 ns margin (+0.051 ns in
  revision A, +0.047 ns (fast) in revision B), mostly on scan hops between gated
  branches.
- The mutant `u_cdc_dsp.settle_count[1]` stuck at 1 survives; no port can
  show the shorter wait (doc/verification.rst, section 3).
- The macro clock lead is set on placement estimates and is not tuned again
  on the routed layout; it passes the project's check in both revisions.
- The GDS carries no metal fill and every metal layer is below the kit's
  density minimums over the block (integration notes, section 8), so the
  chip's fill must cover the block. Sign-off's DRC did not check density.
- The cell count is well above the requirements' estimate
  (doc/spec.rst, section 6.1), and P is fixed at 2.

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

It runs the model's checks, `signoff run --only lock,design,bench,coverage,mutants`
on revision A and `--only lock,design,bench` on revision B's patched copy
(side by side), the flow through placement with its checks, the floorplan
check and its self-test, `signoff run --early` on the placed database, and
the project's own netlist checks with their self-tests: a scan shift
simulation through all 8 chains of the placed netlist and a four-state
simulation in which no control output is unknown after reset. It took 26
minutes in a clean clone with an empty HOME at commit 49e6b6b.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the model |
| `make synth`, `make place`, `make final` | revision A's synthesis, placement, and routed database and GDS |
| `make revb-synth`, `make revb-final` | revision B's synthesis from the patched copy, and its ECO on revision A's final layout, finished to GDS |
| `make final-checks`, `make revb-final-checks` | the project's checks on each final layout (scan shift, four-state reset, floorplan targets, SRAM clock lead; revision B also the ECO cell count) |
| `make views` | hand-off views of both revisions in build/views (integration notes, section 7) |
| `make signoff` | revision A to GDS, its whole sign-off run beside revision B's ECO and whole sign-off run, both layouts' checks, the cell count and the views; from a clean checkout (run 013, 6 threads, the machine shared): 3 h 2 min to revision A's GDS, 17 minutes for revision B's ECO and GDS, 65 and 70 minutes for the two sign-off runs side by side, and 23 minutes for the checks and views. A release is `make signoff SIGNOFF_FLAGS=--release`; signoff refuses `--record` with `--release`, so figures are recorded by a run of their own (`SIGNOFF_FLAGS=--record`) |

`build/` holds every result and may be a link to a cache folder.
