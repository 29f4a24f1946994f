# RIM slow-time interference mitigator

RIM is the slow-time interference mitigator of a 77 GHz corner-radar SoC. For
each range bin it forms the 4x4 spatial covariance of four receive channels
over 256 chirps, finds the dominant eigenvector by eight power iterations,
projects it out of every chirp when its share of the trace passes a
programmed threshold, and runs a 256-point Doppler FFT on each channel. It is
one flat block in IHP SG13G2 with eight SRAM macros, a 120 MHz datapath clock
and an AHB-Lite register file on a 100 MHz clock.

![Revision A of run 038 with its fill: Metal3 fill in beige under the cells, registers in red, other cells in blue, macros in green, TopMetal1 straps in orange](runs/038-final.png)

Two revisions ship. Revision A passes both samples of a chirp-buffer word
with an uncorrectable error to the projection; revision B zeroes them. Both
set the sticky status bit and count the word. Revision A's base holds 682
spare cells, and revision B is revision A's final layout with only its
metal changed: spare gates, buffers and the flag register that the base
already holds are rewired by a scripted ECO, so the two revisions share
every base-layer mask.

## Current layout

The current layout is run 038 (runs/037-record.rst): `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone with an empty `build/`, made where
`signoff lock` finds the locked limits, on 6 threads, started at c56c91d;
the clone took 19701ad and 28fc112 before its run reached the antenna
stage, and the files of the stages before it are the same at all three
commits, so its layout is that of 28fc112. Each SRAM input pin and each
flip-flop input that an SRAM output drives has a diode beside it (or, for a
tied pin, its own tie cell). After the closure, the antenna stage takes the
antenna deck's ratio of every SRAM pin from the routed wires and gives each
pin over 150 a buffer of its own beside the pin (doc/spec.rst, section
6.4); in run 038 it buffered three. `make antenna-check` runs the kit's
antenna deck on each filled GDS with a driver or diode counted only from
the metal that joins it.

Both sign-off runs ended SIGNOFF PASS with the lock compared: `SIGNOFF
PASS rim: 29 passed` (runs/038-signoff-rim.txt) and `SIGNOFF PASS
rim_revb: 30 passed` (runs/038-signoff-rim_revb.txt), with drc running
the kit's 862 rules on each filled GDS, and `make signoff` exited 0 with
every project check passing. Figures are from run 038 at commit 28fc112.

| Target | Limit | Revision A (run 038) | Revision B (run 038) | Source |
|---|---|---|---|---|
| Sustained rate; latency | one bin per 4,400 cycles; constant, at most 6,500 cycles | 4,400; 5,648, spread 0 | 4,400; 5,648, spread 0 | sign-off `bench` |
| Setup, all corners, func and shift, no fill | 0 ns or better | +0.608 ns (slow, func) | +0.347 ns | sign-off `slack` |
| Hold, all corners, both modes, no fill | 0 ns or better | +0.053 ns (fast) | +0.052 ns | sign-off `slack` |
| Setup with fill, slow, func | 0 ns or better | +0.494 ns | +0.222 ns | `make filled-timing` |
| Hold with fill, fast, func and shift | 0 ns or better | +0.031 ns | +0.031 ns | `make filled-timing` |
| Data pins over 1.0 ns, with fill, every corner | 0 | 0 | 0 | `make filled-timing` |
| Data pins over 1.0 ns without fill, every corner | 0 | 0 | 0 | sign-off `electrical` |
| Clock pins over 0.25 ns, with fill, every corner and mode | 0 | 0 of 8,969 (slowest 0.206 ns at slow) | 0 of 8,969 (0.206 ns) | `make clock-slew` |
| SRAM clock lead with fill, slow; macro hold at fast | 0.70 to 1.30 ns; 0 ns or better | 0.905 to 0.996 ns; +0.149 ns | 0.905 to 0.995 ns; +0.149 ns | `make filled-timing` |
| Antenna ratio, protection from the joining metal, SRAMs' own layout included | 200 (rule Ant.b) | 0 items | 0 items | `make antenna-check`, `antenna-check-revb` |
| Activ, Metal1 to Metal5 and TopMetal1 density | the kit's rules | pass | pass | `make density-check`, `density-check-revb` |
| Front-end layers of A and B, fill included | identical | | XOR empty on 12 layers | `make gds-xor` |
| DRC and LVS on the filled GDS | clean, no waiver | 0 violations with the kit's 862 rules; LVS clean | the same | sign-off `drc`, `lvs` |
| Frozen layout (revision B) | base layers, placement, clock tree, ports, pins, pin order, outline | | pass | sign-off `frozen` |
| ECO cells added, moved, resized or removed | at most 150 | | 0 | sign-off `frozen`, `goals` |
| Scan | 8 chains, shift through every chain | 5,597 flip-flops shifted | 5,597 | `scan_shift_sim.py` |
| Utilization | 52% within 1 point | 52.3% | | `make floorplan-final-check` |
| Power, workload; static drop | none; at most 3% | 59.94 mW; 0.091% | 59.95 mW; 0.091% | sign-off `power`, `ir` |
| Cells | about 31,000 (estimate) | 60,418 after synthesis | 60,799 after synthesis | sign-off `size` |

Runs 035 and 036 (runs/035-record.rst), the layouts before the antenna
stage, failed the antenna check on two and one fw2 SRAM gates.

The layout of runs 029 and 030 (commit 2e3ed27, runs/029-record.rst), the
last with every project check passing, predates the copy token and the
antenna check.

## Releases

The layouts of earlier releases predate the STATUS repair. Each is rebuilt
by `make signoff SIGNOFF_FLAGS=--release` in a clean clone of its commit,
made where `signoff lock` finds the locked limits.

- Release 1.2 is run 024 (runs/024-release.rst), commit d230ef2: the block's
  own Activ and metal fill with every density rule met, timing signed with
  that fill (setup +0.266 ns, hold +0.052 ns), and SIGNOFF PASS for both
  revisions (30 and 31 checks) with the lock and the record compared. Its
  constraints set no transition limit (968 data pins over 1.0 ns with fill,
  run 025).
- Release 1.1 is run 019 (runs/019-release.rst), commit e48fa17: spare
  cells in revision A's base and revision B by a metal-only ECO (0 cells
  changed, 267 pins rewired), SIGNOFF PASS for both revisions (30 and 31
  checks), setup +0.129 ns and hold +0.049 ns without fill.
- Release 1.0 is run 013 (runs/013-release.rst), commit 87ad690: SIGNOFF
  PASS for both revisions (29 and 30 checks), with revision B as a
  placement ECO of 65 cells on a base without spares.

Release 1.3 (transition limits, runs 025 to 028, commit 54169f6) was
recorded with both revisions SIGNOFF PASS but not released. Its layout
lacks the STATUS repair, and run 029 replaces it.

## Status

RTL freeze is declared at commit d8d2fb0 (doc/spec.rst, section 6.6), and
the outline is in the locked limits (die at most 4,421,300 um2). Two RTL
changes came after it, each with its reason in section 6.6: the covariance
exponent (release 1.2) and the STATUS crossing's copy of the last counts
with its token (df9f98b, 560d7a1). Revision B's RTL is
revision A's with eco/rim_projection.patch.

Open:

- No release run is made of the current layout.
- Sign-off's `electrical` does not apply the SDC's `-clock_path` limit to
  clock pins (OpenSTA's check leaves them out). signoff/pending holds it as
  a `tool:` row under the project key `electrical-clock-path`, and the
  clock-slew check stands in. Tried again on run 038 with the limit
  lowered to 0.19 ns, under its slowest clock pin of 0.197 ns: 0 pins over.
- Hold at fast keeps little of the repair's 0.05 ns margin: +0.031 ns
  with fill in run 038.
- Revision B's setup with fill, +0.222 ns in run 038 on the path through
  the spare gates that its ECO rewires, is 0.138 ns below run 035's on the
  same path, and the cause was not traced.
- Two mutants survive the block's bench, which sign-off's `mutants` check
  runs (29 of 30 caught, 19 of 20 in control logic, run 038): `settle_count[1]`
  stuck at 1 and `round_end` stuck at 1 in the load of FRAMING_COUNT. The
  unit benches catch both (verification plan, section 3.1).
- Fill is timed as grounded wires, an upper bound for floating fill, and
  Activ fill is not extracted. How a chip's fill flow reads the nofill
  markers is not tried here.
- The macro clock lead is set on placement estimates and is not tuned
  again on the routed layout. It passes the project's check.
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

It runs the model's checks, the unit benches (`make unit`) and their
mutant self-test, `signoff run --only lock,design,bench,coverage,mutants`
on revision A and `--only lock,design,bench` on revision B's patched copy
(side by side), and beside them the flow through placement with its checks
(the spare stage included), the floorplan check and its self-test, the
antenna check's self-test, `signoff run --early` on the placed database, and the project's own netlist checks
with their self-tests, four at a time: a scan shift simulation through all
8 chains of the placed netlist, a four-state simulation in which no control
output is unknown after reset, and the spare cell check. With the two halves
side by side, `.ci/run` took 13.7 minutes (exit 0) in a clean clone with
an empty HOME at commit 22b51ce.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the model |
| `make synth`, `make place`, `make final` | revision A's synthesis, placement (with the spare stage), and routed database and GDS |
| `make revb-synth`, `make revb-final` | revision B's synthesis from the patched copy, and its metal-only ECO on revision A's final layout, finished to GDS |
| `make final-checks`, `make revb-final-checks` | the project's checks on each final layout: scan shift, four-state reset, floorplan targets, SRAM clock lead, spare cells, filled timing and clock slew; revision B also the ECO cell count and the changed routing layers (`make eco-count`, `make eco-layers`) |
| `make spare-check`, `make spare-picture` | the spare cells of a database, with their list, and the final placement with every spare marked |
| `make fill-measure` | the platform's metal fill's effect on extraction and timing, on a copy of a final database (run 014) |
| `make fill-stage` | each revision's fill shapes and filled GDS (`final_filled.gds`), with the merge's self-test |
| `make filled-timing` | the bounded timing with fill of a final layout (`FILL_TIMING_LAYOUT=build/revb` for revision B), and `make filled-timing-selftest` |
| `make clock-slew` | the slew at every clock-tree pin of a final layout with fill, at slow, typical and fast in func and shift, against 0.25 ns (`FILL_TIMING_LAYOUT=build/revb` for revision B), and `make clock-slew-selftest` |
| `make fill-checks` | the density runs of both filled GDS files, the front-end XOR of the two, and their self-tests |
| `make antenna-checks` | the antenna check of both filled GDS files (`antenna-check`, `antenna-check-revb`, about 20 minutes each) and its self-test (`antenna-check-selftest`, also in `make ci`): the kit's antenna deck, edited in the build folder so that a driver or diode counts only from the metal that joins it, with the SRAMs' own layout (doc/spec.rst, section 6.4) |
| `make views` | hand-off views of both revisions in build/views (integration notes, section 7) |
| `make signoff` | revision A to its filled GDS, its whole sign-off run beside its filled timing, revision B's ECO, fill and whole sign-off run, both layouts' checks and filled timing, the density runs, the XOR, the antenna checks, the cell count and the views. From a clean checkout (run 024, the release, 6 threads) it took 2 h 49 min to revision A's filled GDS and 4 h 50 min in all: revision B's synthesis, ECO and filled GDS in 24 minutes and both layouts' checks and filled timing in 40 beside the two sign-off runs (66 minutes each), the density runs and the XOR in 42, partly beside revision B's sign-off, and the views in 15 (runs/024-release.rst) |

A release is `make signoff SIGNOFF_FLAGS=--release` in a fresh clone made
where `signoff lock` finds the locked limits, so that the release compares
them. signoff refuses `--record` with `--release`, so figures are recorded
first by a run of their own (`SIGNOFF_FLAGS=--record`) and committed.

`build/` holds every result and may be a link to a cache folder.
