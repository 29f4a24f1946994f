# RIM slow-time interference mitigator

RIM is the slow-time interference mitigator of a 77 GHz corner-radar SoC. For
each range bin it forms the 4x4 spatial covariance of four receive channels
over 256 chirps, finds the dominant eigenvector by eight power iterations,
projects it out of every chirp when its share of the trace passes a
programmed threshold, and runs a 256-point Doppler FFT on each channel. It is
one flat block in IHP SG13G2 with eight SRAM macros, a 120 MHz datapath clock
and an AHB-Lite register file on a 100 MHz clock.

![Revision A of release 1.2 (runs 022 to 024, byte-identical databases) with its own fill: Metal3 fill in beige under the cells, registers in red, other cells in blue, macros in green, TopMetal1 straps in orange](runs/022-final.png)

Two revisions ship. Revision A passes both samples of a chirp-buffer word
with an uncorrectable error to the projection; revision B zeroes them. Both
set the sticky status bit and count the word. From release 1.1, revision A's
base holds 682 spare cells, and revision B is revision A's final layout with
only its metal changed: spare gates, buffers and the flag register that the
base already holds are rewired by a scripted ECO, so the two revisions share
every base-layer mask.

## Release 1.2

Release 1.2 makes the block own its metal and Activ fill and signs its
timing with that fill. It is run 024 (runs/024-release.rst): `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone at commit d230ef2, made where
`signoff lock` finds the locked limits, with an empty `build/`, on 6
threads. make ended with exit status 0 after 4 h 50 min. Both sign-off runs
ended SIGNOFF PASS on the filled GDS files with the lock compared and the
recorded figures of run 023 matched: `SIGNOFF PASS rim: 30 passed` and
`SIGNOFF PASS rim_revb: 31 passed` (runs/024-signoff-rim.txt,
runs/024-signoff-rim_revb.txt). Every project check passed on both
layouts, the density runs and the front-end XOR among them, and the ECO's
cell count read 0 of 150. Both revisions' final databases and filled GDS
files are byte-identical to the recording run's (md5 in the release
record). Release 1.2 is rebuilt by checking out d230ef2 in such a clone and
running the same command. Every figure below is from run 024, except the
DRC with the kit's extra rules, which only the recording run 023 ran.

What release 1.2 adds:

- The fill stage (doc/spec.rst, section 6.8): one generator draws Activ
  fill from the base and metal fill on Metal1 to Metal5 and TopMetal1 from
  each revision's wiring, with the keep-out graded by net class, and the
  GDS stage merges it with the kit's nofill markers over the outline on
  those layers. TopMetal2 stays the chip's.
- The project's density run of the kit's density deck (`make
  density-check`), which stands in for sign-off's density option, since
  that runs the deck for a whole chip, TopMetal2 included. It fails on the
  unfilled GDS (its self-test).
- The bounded timing with fill (doc/spec.rst, section 6.9, `make
  filled-timing`): the fill drawn as grounded wires on late paths, no fill
  on early paths, each mode and corner in a session of its own.
- A front-end XOR of both revisions' GDS files, fill included (`make
  gds-xor`), which fails on one moved Activ fill shape.
- A cycle-exact change of the covariance exponent logic (doc/spec.rst,
  section 6.6), and a closure stage that repairs against the bounded
  analysis and buffers weak drivers that have no stronger variant (runs
  021 and 022).
- Hand-off views with the SPEF in both bounds and Liberty models that
  state their bound (integration notes, sections 7 and 8).

| Target | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| Sustained rate; latency | one bin per 4,400 cycles; constant, at most 6,500 cycles | 4,400; 5,648, spread 0 | 4,400; 5,648, spread 0 | sign-off `bench` |
| Setup, all corners, func and shift, no fill | 8.333 ns and 10 ns, uncertainty 0.25 ns, 5% OCV | +0.502 ns (slow, func) | +0.502 ns | sign-off `slack` |
| Hold, all corners, both modes, no fill | 0 ns or better | +0.068 ns (fast) | +0.068 ns | sign-off `slack` |
| Setup with fill, slow, func | 0 ns or better | +0.266 ns | +0.267 ns | `make filled-timing` |
| Hold with fill, fast, both modes | 0 ns or better | +0.052 ns | +0.052 ns | `make filled-timing` |
| Pins over slew or capacitance, with and without fill | 0 | 0 | 0 | sign-off `electrical`, `make filled-timing` |
| SRAM clock lead and macro hold with fill | 0.70 to 1.30 ns; 0 ns or better | 0.919 to 0.980 ns, +0.165 ns at fast | 0.919 to 0.981 ns, +0.165 ns at fast | `make filled-timing` |
| Activ density | 35% to 55% globally, 25% to 65% per window | 37.74%, windows 31.8% to 39.8% | 37.74% (the same fill) | `make density-check` |
| Metal1 to Metal5 density | 35% to 60% globally, 25% to 75% per window | 38.07% to 43.70%, windows 25.96% to 51.78% | 38.07% to 43.70%, windows 25.95% to 51.78% | `make density-check`, `density-check-revb` |
| TopMetal1 density | 25% to 70% globally | 29.34% | 29.34% | `make density-check` |
| Front-end layers of A and B, fill included | identical | | XOR empty on 12 layers | `make gds-xor` |
| DRC and LVS on the filled GDS | clean, no waiver | 0 violations with the kit's 590 main rules (862 with its extra rules in run 023); LVS clean | 0 violations (590 main rules; 862 in run 023); LVS clean | sign-off `drc`, `lvs` |
| Frozen layout (revision B) | base layers, placement, clock tree, ports, pins, pin order, outline | | pass, no exception | sign-off `frozen` |
| ECO cells added, moved, resized or removed | at most 150 | | 0 by the project's count (267 pins rewired); sign-off: 0, 154 nets rerouted | `scripts/eco_cell_count.py`, sign-off `frozen`, `goals` |
| Mask layers changed by revision B | metal only | | Metal1 to Metal5, Via1 to Via4 | `scripts/eco_layers.py` |
| Scan | 8 chains, shift through every chain | 5,523 flip-flops shifted | 5,523 | `scan_shift_sim.py` |
| Power, workload | | 58.63 mW | 58.64 mW | sign-off `power` |
| Cells | about 31,000 (estimate) | 60,058 after synthesis | 60,422 after synthesis | sign-off `size` |

Sign-off's other checks (lock, design, equivalence, RTL comparison,
structure, crossings, coverage and mutants, gate-level simulation, clocks,
constraints, routing, antennas, IR drop, macros, goals) passed as listed in
the excerpts. The trial on release 1.1's layouts (run 020) showed that they
miss setup with their own fill (-0.039 ns and -0.035 ns).

## Release 1.1

Release 1.1 is run 019 (runs/019-release.rst): `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone at commit e48fa17, made where
`signoff lock` finds the locked limits, with an empty `build/`, on 6
threads. Both sign-off runs ended SIGNOFF PASS with the lock compared:
`SIGNOFF PASS rim: 30 passed` and `SIGNOFF PASS rim_revb: 31 passed`
(runs/019-signoff-rim.txt, runs/019-signoff-rim_revb.txt). Every project check passed on both
layouts, and the ECO's cell count read 0 of 150. Revision A's final
database is byte-identical to run 016's and revision B's to run 018's (md5
in the release record). Release 1.1 is rebuilt by checking out e48fa17 in
such a clone and running the same command. Every figure below is from run
019.

| Target | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| Sustained rate | one bin per 4,400 cycles | 4,400 cycles | 4,400 cycles | sign-off `bench`, run `workload` |
| Latency, last input beat to first output beat | constant, at most 6,500 cycles | 5,648, spread 0 | 5,648, spread 0 | sign-off `bench` |
| clk_dsp and hclk setup, all corners, func and shift | 8.333 ns and 10 ns, uncertainty 0.25 ns, 5% OCV | +0.129 ns (slow, func) | +0.129 ns (slow, func) | sign-off `slack` |
| Hold, all corners, both modes | 0 ns or better | +0.049 ns (fast) | +0.048 ns (fast) | sign-off `slack` |
| Clock-pin slew, typical | 150 ps | 86 ps | 86 ps | sign-off `clocks` |
| Slew, capacitance and fanout limits | Liberty and SDC | 0 pins over | 0 pins over | sign-off `electrical` |
| SRAM clock lead over register leaves (DR-7) | about 1.0 ns at slow; project check 0.70 to 1.30 ns | 1.088 to 1.178 ns | the same tree, check passes | `make final-checks`, `make revb-final-checks` |
| Outline | 2:1, long axis east-west, 52%; die at most 4,421,300 um2 | die 4,421,248 um2, core 2,940.96 x 1,470.42 um, 51.6% | the same | sign-off `goals`, `placement` |
| Routing | Metal1 to Metal5, no TopMetal2 | 0 router violations | 0 router violations | sign-off `routing` |
| Antennas | none | none | none | sign-off `antenna` |
| Static IR drop | 3% per rail | 0.10% (VDD), 0.12% (VSS) | 0.10% (VDD), 0.12% (VSS) | sign-off `ir` |
| Power, workload | | 58.8 mW | 58.8 mW | sign-off `power` |
| DRC and LVS | clean, no waiver | 0 violations (the kit's 590 main rules; the recording run 016 also ran its extra rules, 862 in all, clean); LVS clean | 0 violations (590 main rules); LVS clean | sign-off `drc`, `lvs` |
| Equivalence, RTL comparison, structure, crossings | pass | pass | pass, against revision B's RTL and netlist | sign-off logic checks |
| Frozen layout (revision B) | base layers, placement, clock tree, ports, pins, pin order, outline | | pass, no exception | sign-off `frozen` |
| ECO cells added, moved, resized or removed | at most 150 | | 0 by the project's count (267 pins rewired, 63 nets added, 0 removed); sign-off: 0 cells added, removed, resized or moved, 155 nets rerouted | `scripts/eco_cell_count.py`, sign-off `frozen`, `goals` |
| Mask layers changed by revision B | metal only | | Metal1 to Metal5, Via1 to Via4 | `scripts/eco_layers.py` |
| Gate-level simulation | every run passes | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| Coverage and mutants | 90% of lines and branches | 99.1% and 99.1%; 29 of 30 and 20 of 20 mutants caught | 99.1% and 99.1%; 29 of 30 and 20 of 20 | sign-off `coverage`, `mutants` |
| Scan | 8 chains, shift through every chain | 8 chains, 5,540 flip-flops shifted (51 spares) | the same chains, 5,540 shifted | `scan_shift_sim.py` |
| Spare cells | | 631 gates and 51 flip-flops (682 cells), as planned | 56 gates and 7 buffers in use | `scripts/check_spares.py` |
| Cells | about 31,000 (estimate) | 60,062 after synthesis, 72,652 placed | 60,469 after synthesis, 72,652 placed (the same cells) | sign-off `size`, `placement` |

## Release 1.0

Release 1.0 is run 013 (runs/013-release.rst): `make signoff
SIGNOFF_FLAGS=--release` in a clean clone at commit 87ad690 gave SIGNOFF
PASS for both revisions (29 and 30 checks). Its revision B was a placement
ECO of 65 cells on a base without spares. Release 1.0 is rebuilt by
checking out 87ad690 and running the same command; the md5 of its final
databases is in its record.

## Status

RTL freeze is declared at commit d8d2fb0 (doc/spec.rst, section 6.6), and
the outline is in the locked limits (die at most 4,421,300 um2). Revision
B's RTL is revision A's with eco/rim_projection.patch.

Closed in release 1.2 (run 024, commit d230ef2):

- The block owns its fill on Activ, Metal1 to Metal5 and TopMetal1, with
  the kit's nofill markers over the outline, and every local and global
  density rule of those layers passes in both revisions (Activ at 37.74%
  globally). Release 1.1's GDS carried no fill and was below the kit's
  density minimums on every metal layer.
- Timing is signed with that fill in both revisions: setup +0.266 ns and
  +0.267 ns at slow, hold +0.052 ns at fast, 0 pins over limits, the SRAM
  clock lead and macro hold met. Release 1.1's layouts missed setup with
  their own fill (-0.039 ns and -0.035 ns, run 020, on the ingress
  `encode_phase` paths and the covariance `excess` paths). The cycle-exact
  change of the covariance exponent logic and the closure against the
  bounded analysis (runs 021 and 022) cleared them.
- Revision B is still made by a metal-only ECO on the release's base: 0
  cells changed, `frozen` with no exception, the front-end layers of both
  filled GDS files identical.
- make no longer makes revision B's fill again on every call (commit
  d230ef2). GNU make 4.4 took its content stamp, reached only through
  pattern rules, as an intermediate file and counted it as changed
  whenever its recipe ran. In run 024 the fill was made once.
- `make signoff` from a clean checkout ended in 4 h 50 min with exit status
  0, within the 5.5 hours budgeted (runs/024-release.rst).

After the release (commits c3dd35d to dd29747, no change to the design or
to the flow's stages), CI runs its two halves side by side, and two unit
benches join it (verification plan, section 3.1).

Closed in release 1.1 (run 019, commit e48fa17):

- Spare cells in revision A's base (doc/spec.rst, section 6.7): a stage
  after global placement adds the revision B set beside the sample
  registers and 50 general clusters on a 220 um grid: 631 spare gates and
  51 spare flip-flops, which are clocked by the tree and stitched into the
  chains (now 761 or 762 long). The synthesized netlist, outline, pins,
  macros and power grid are release 1.0's. A trial on the placed base
  (run 015) passed the floorplan check, the scan and four-state
  simulations and sign-off's equiv, structure and frozen for both
  revisions' netlists before the rebuild.
- Revision B by a metal-only ECO (runs 017 to 019): 0 cells added, moved,
  resized or removed by the project's count and by sign-off's `frozen`
  figures, 267 pins rewired, `frozen` keeping `base_layers`, placement,
  clock tree, ports, pins, pin order and outline with no exception. Only
  Metal1 to Metal5 and Via1 to Via4 differ (integration notes, section 2).
  Run 017's ECO left 6 tie cells with an open output, which sign-off's
  `frozen` figures counted as removed; from commit e48fa17 the stage keeps
  such a tie net without loads, and runs 018 and 019 read 0 removed
  (runs/018-revb-tie-nets.rst).
- The release clone was made where `signoff lock` finds the locked limits,
  and `lock` passed in both release runs.
- Three mutant survivors are now caught by the `overload`, `ecc` and
  `bist` runs (doc/verification.rst, section 3): 29 of 30 mutants and 20
  of 20 in control logic.
- Fill and timing (run 014): the platform's fill at its 1.0 um keep-out
  cost 0.11 ns of setup and left +0.017 ns on run 016's layout (+0.003 ns
  on release 1.0's). Release 1.2 replaces this with the block's own fill
  (run 020).
- The covariance `normalize` select still crosses the chirp-buffer island
  twice (+0.165 ns). A placement guide for its decode was judged at
  placement and rejected: it made the class -0.918 ns there, since the
  decode is fed from both sides of the island (runs/016-spare-base.rst).
- The release record gives the md5 of release 1.0's final databases
  (runs/013-release.rst).

Open:

- Hold at fast keeps little more than the repair's 0.05 ns margin: +0.068
  ns without fill and +0.052 ns with it in both revisions of release 1.2
  (+0.049 ns and +0.048 ns in release 1.1), mostly on scan hops between
  gated branches.
- The mutant `u_cdc_dsp.settle_count[1]` stuck at 1 survives the block's
  bench, which sign-off's `mutants` check runs (29 of 30 caught), since no
  port can show the shorter wait. The unit bench `cdc_dsp_settle_tb`
  (`make unit`, run by CI) catches it at the third clk edge after reset
  (verification plan, section 3.1). Whether a unit's own clock gate closes
  while it is idle is not observable at the ports and is not checked.
- Fill is timed as grounded wires, an upper bound for floating fill, and
  Activ fill is not extracted.
- The filled GDS carries the kit's nofill markers over the outline
  (integration notes, section 8). How a chip's fill flow reads them is not
  tried here, since the project has no chip-level fill run.
- The macro clock lead is set on placement estimates and is not tuned again
  on the routed layout; it passes the project's check in both revisions.
- The cell count is well above the requirements' estimate
  (doc/spec.rst, section 6.1), and P is fixed at 2.
- CI ran its two halves one after the other before commit c3dd35d and took
  24 to 30 minutes, above the 20 minutes aimed at. Side by side, `.ci/run`
  took 18.2 minutes in a clean clone with an empty HOME at commit dd29747
  with CI's settings on an otherwise idle machine, where the flow half
  (synthesis to placement, `--early` and the netlist checks) sets the
  time. The landing's own CI runs give the figure that counts.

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
(the spare stage included), the floorplan check and its self-test, `signoff
run --early` on the placed database, and the project's own netlist checks
with their self-tests, four at a time: a scan shift simulation through all
8 chains of the placed netlist, a four-state simulation in which no control
output is unknown after reset, and the spare cell check. With the two halves
side by side, `.ci/run` took 18.2 minutes (exit 0) in a clean clone with
an empty HOME at commit dd29747 on an otherwise idle machine, against 24 to
30 minutes with the halves one after the other.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the model |
| `make synth`, `make place`, `make final` | revision A's synthesis, placement (with the spare stage), and routed database and GDS |
| `make revb-synth`, `make revb-final` | revision B's synthesis from the patched copy, and its metal-only ECO on revision A's final layout, finished to GDS |
| `make final-checks`, `make revb-final-checks` | the project's checks on each final layout: scan shift, four-state reset, floorplan targets, SRAM clock lead and spare cells; revision B also the ECO cell count and the changed routing layers (`make eco-count`, `make eco-layers`) |
| `make spare-check`, `make spare-picture` | the spare cells of a database, with their list, and the final placement with every spare marked |
| `make fill-measure` | the platform's metal fill's effect on extraction and timing, on a copy of a final database (run 014) |
| `make fill-stage` | each revision's fill shapes and filled GDS (`final_filled.gds`), with the merge's self-test |
| `make filled-timing` | the bounded timing with fill of a final layout (`FILL_TIMING_LAYOUT=build/revb` for revision B), and `make filled-timing-selftest` |
| `make fill-checks` | the density runs of both filled GDS files, the front-end XOR of the two, and their self-tests |
| `make views` | hand-off views of both revisions in build/views (integration notes, section 7) |
| `make signoff` | revision A to its filled GDS, its whole sign-off run beside its filled timing, revision B's ECO, fill and whole sign-off run, both layouts' checks and filled timing, the density runs, the XOR, the cell count and the views. From a clean checkout (run 024, the release, 6 threads) it took 2 h 49 min to revision A's filled GDS and 4 h 50 min in all: revision B's synthesis, ECO and filled GDS in 24 minutes and both layouts' checks and filled timing in 40 beside the two sign-off runs (66 minutes each), the density runs and the XOR in 42, partly beside revision B's sign-off, and the views in 15 (runs/024-release.rst) |

A release is `make signoff SIGNOFF_FLAGS=--release` in a fresh clone made
where `signoff lock` finds the locked limits, so that the release compares
them. signoff refuses `--record` with `--release`, so figures are recorded
first by a run of their own (`SIGNOFF_FLAGS=--record`) and committed.

`build/` holds every result and may be a link to a cache folder.
