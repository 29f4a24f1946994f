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

Release 1.2 is the current release. It makes the block own its metal and
Activ fill and signs its timing with that fill. It is run 024
(runs/024-release.rst): `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone at commit d230ef2, made where `signoff lock` finds the locked limits,
with an empty `build/`, on 6 threads. make ended with exit status 0 after
4 h 50 min, and both sign-off runs ended SIGNOFF PASS on the filled GDS
files with the lock and the recorded figures compared: `SIGNOFF PASS rim:
30 passed` and `SIGNOFF PASS rim_revb: 31 passed`
(runs/024-signoff-rim.txt, runs/024-signoff-rim_revb.txt). Every project
check passed on both layouts, and the ECO's cell count read 0 of 150.
Release 1.2 is rebuilt by checking out d230ef2 in such a clone and running
the same command. Every figure below is from run 024, except the DRC with
the kit's extra rules, which only the recording run 023 ran.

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

Sign-off's other checks passed as listed in the excerpts. Release 1.2's
constraints set no transition limit. Measured against release 1.3's limits
(run 025, runs/025-transition-trial.rst), its revision A has 968 data pins
over 1.0 ns at slow with fill (the slowest at 2.463 ns) and 17 clock pins
over 0.25 ns (the slowest at 0.309 ns).

## Release 1.3, in progress

Release 1.3 puts transition limits into the constraints of both modes and
closes the block to them with its fill (doc/spec.rst, sections 5.2, 6.5
and 6.10): 1.0 ns on every data pin and 0.25 ns on every pin of both clock
networks, at every corner.

- Constraints: `set_max_transition 1.0 [current_design]` and
  `set_max_transition -clock_path 0.25 [all_clocks]`, each with its reason.
- Flow: repair at placement, clock tree, global route and the routed rounds
  reads the data limit with a 20% margin. The closure sizes every data net
  over the limit on the grounded-fill extraction with 10% more capacitance,
  in up to three passes, and buffers what is left. Clock nets are mended in
  the tree at the clock tree stage (0.20 ns on the estimate), after global
  routing (0.22 ns) and in the routed rounds (0.23 ns, resizing only), and
  a clock pin over 0.25 ns with fill stops the closure.
- The clock-slew check (`make clock-slew`) reads every clock-tree pin of
  each final layout at slow, typical and fast, in func and shift, with the
  fill in its late bound. On release 1.2 it fails at 0.309 ns; its
  self-test fails on a low limit, a raised pin and an unclocked pin.
- OpenSTA, and with it sign-off's `electrical`, does not apply the SDC's
  `-clock_path` limit to clock pins (run 025; sign-off's `electrical` on
  release 1.2 with the new constraints listed 759 data pins and none of the
  14 clock pins over 0.25 ns). signoff/pending holds this as a `tool:` row
  under the project's key `electrical-clock-path`, and the clock-slew check
  stands in.
- A synchronizer's first stage is held unbuffered in global placement and
  placed beside its second stage (u_bist/u_sync_start's stages stood 670 um
  apart in release 1.2).

Status after run 027 (runs/027-record.rst), the recording run:
`make signoff SIGNOFF_FLAGS=--record` at commit 1ee6736 on 6 threads, in
the working copy from the closure on (the earlier stages from run 026).
It ended with exit status 0, and both sign-off runs ended SIGNOFF PASS
with the lock compared: `SIGNOFF PASS rim: 29 passed` and `SIGNOFF PASS
rim_revb: 30 passed` (runs/027-signoff-rim.txt,
runs/027-signoff-rim_revb.txt), drc with the kit's 862 rules among them.
Its figures are in runs/signoff.csv. Run 028, the same command in a
fresh clone with an empty build, ended with exit status 0 after 4 h 34
min, both revisions SIGNOFF PASS, and made byte-identical final databases,
filled GDS files and runs/signoff.csv. Release 1.3 is not made: that is the same command with
`--release` in a clean clone of the commit that holds this record.

![Revision A of run 027 with its fill: Metal3 fill in beige under the cells, registers in red, other cells in blue, macros in green, TopMetal1 straps in orange](runs/027-final.png)

| Figure (run 027) | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| Setup, all corners, func and shift, no fill | 0 ns or better | +0.585 ns (slow, func) | +0.329 ns | sign-off `slack` |
| Hold, all corners, both modes, no fill | 0 ns or better | +0.056 ns (fast) | +0.056 ns | sign-off `slack` |
| Setup with fill, slow, func | 0 ns or better | +0.424 ns | +0.218 ns | `make filled-timing` |
| Hold with fill, fast, func and shift | 0 ns or better | +0.049 ns | +0.049 ns | `make filled-timing` |
| Data pins over 1.0 ns with fill, slow and fast, func and shift | 0 | 0 | 0 | `make filled-timing`, sign-off `electrical` (no fill) |
| Slowest data edge with fill, slow | 1.0 ns | 0.874 ns (release 1.2: 2.463 ns) | 0.874 ns | runs/025-trial/trial_case.tcl |
| Clock pins over 0.25 ns with fill, slow, typical and fast, func and shift | 0 | 0 of 8,737 in each | 0 of 8,737 in each | `make clock-slew` |
| Slowest clock-path edge with fill, slow / typical / fast | 0.25 ns | 0.227 / 0.183 / 0.160 ns (release 1.2: 0.309 ns at slow) | the same | `make clock-slew` |
| Pins over Liberty's slew, capacitance or fanout limits | 0 | 0 | 0 | sign-off `electrical`, `make filled-timing` |
| SRAM clock lead with fill, slow; macro hold at fast | 0.70 to 1.30 ns; 0 ns or better | 0.874 to 0.897 ns; +0.145 ns | 0.874 to 0.898 ns; +0.145 ns | `make filled-timing` |
| Revision B's 56 gated sample nets with fill, slow | 0.9 ns in the base | | 0.299 ns | runs/025-trial/trial_case.tcl |
| Activ density | 35% to 55% globally, 25% to 65% per window | 37.74%, windows 31.8% to 39.8% | the same fill | `make density-check` |
| Metal1 to Metal5 density | 35% to 60% globally, 25% to 75% per window | 38.05% to 43.96%, windows 26.05% to 51.61% | 38.05% to 43.95%, windows 26.01% to 51.61% | `make density-check`, `density-check-revb` |
| TopMetal1 density | 25% to 70% globally | 29.925% | 29.915% | `make density-check` |
| Front-end layers of A and B, fill included | identical | | XOR empty on 12 layers | `make gds-xor` |
| DRC and LVS on the filled GDS | clean, no waiver | 0 violations with the kit's 862 rules; LVS clean | the same | sign-off `drc`, `lvs` |
| Frozen layout (revision B) | base layers, placement, clock tree, ports, pins, pin order, outline | | pass, no exception | sign-off `frozen` |
| ECO cells added, moved, resized or removed | at most 150 | | 0 by the project's count and by sign-off's, 150 nets rerouted | `scripts/eco_cell_count.py`, sign-off `frozen`, `goals` |
| Scan | 8 chains, shift through every chain | 5,523 flip-flops shifted | 5,523 | `scan_shift_sim.py` |
| Utilization | 52% within 1 point | 51.8% | | `make floorplan-final-check` |
| Power, workload; static drop | none; at most 3% | 58.84 mW; 0.092% VDD, 0.107% VSS | 58.85 mW; the same | sign-off `power`, `ir` |
| Cells | about 31,000 (estimate) | 60,058 after synthesis | 60,422 after synthesis | sign-off `size` |

Revision B's setup is 0.206 ns below revision A's with fill. Its worst
path runs from `u_sequencer/projection_slot` through the projection's
decoder to `u_projection/ecc_double`. Revision B's ECO joins the base's
flag register `u_projection/sample_uncorrectable` to the decoder's
double-error net, driven by a `nor2b_1`, which then carries 34.5 fF
over 170 um; that one net and the gate after it cost 0.326 ns on the
path (runs/027-record.rst). The target is met.

## Earlier releases

- Release 1.1 is run 019 (runs/019-release.rst), commit e48fa17: spare
  cells in revision A's base and revision B by a metal-only ECO (0 cells
  changed, 267 pins rewired), SIGNOFF PASS for both revisions (30 and 31
  checks) with the lock compared, setup +0.129 ns and hold +0.049 ns
  without fill. It is rebuilt by `make signoff SIGNOFF_FLAGS=--release` in
  a clean clone of e48fa17 where `signoff lock` finds the locked limits.
- Release 1.0 is run 013 (runs/013-release.rst), commit 87ad690: SIGNOFF
  PASS for both revisions (29 and 30 checks), with revision B as a
  placement ECO of 65 cells on a base without spares. It is rebuilt the
  same way from 87ad690, and the md5 of its final databases is in its
  record.

## Status

RTL freeze is declared at commit d8d2fb0 (doc/spec.rst, section 6.6), and
the outline is in the locked limits (die at most 4,421,300 um2). Revision
B's RTL is revision A's with eco/rim_projection.patch.

Closed in release 1.2 (run 024): the block's own fill on Activ, Metal1 to
Metal5 and TopMetal1 with every density rule passing in both revisions;
timing signed with that fill (release 1.1's layouts missed setup with it by
0.039 ns); revision B still a metal-only ECO with the front-end layers of
both filled GDS files identical; revision B's fill made once per change
(GNU make 4.4 intermediate-file fix, d230ef2). After the release, CI runs
its two halves side by side and two unit benches join it (verification
plan, section 3.1).

Open:

- Release 1.3 is not made. Its figures are recorded (run 027, both
  revisions SIGNOFF PASS); the release is `make signoff
  SIGNOFF_FLAGS=--release` in a clean clone of the commit that holds that
  record, about five hours on 6 threads.
- Sign-off's `electrical` does not apply the SDC's `-clock_path` limit to
  clock pins (OpenSTA's check leaves them out; tried again with signoff
  1.6d before run 027, with the same result). signoff/pending holds it as
  a `tool:` row under the project key `electrical-clock-path`, and the
  clock-slew check stands in.
- Hold at fast keeps little more than the repair's 0.05 ns margin: +0.049
  ns with fill in run 027, +0.052 ns in release 1.2, mostly on scan hops
  between gated branches.
- Revision B's setup with fill is +0.218 ns in run 027, 0.206 ns below
  revision A's, from the ECO's second load on the decoder's double-error
  net (above). A stronger driver for that net in the base is not made.
- The clock tree stage's mends act on the slews of the session, which are
  not up to date for nets that the same session edited, so a stage mends
  once. The tree is under 0.25 ns at every stage of runs 026 and 027, and
  four nets of the final layout lie between 0.20 ns (the build target) and
  0.227 ns at slow.
- The mutant `u_cdc_dsp.settle_count[1]` stuck at 1 survives the block's
  bench, which sign-off's `mutants` check runs (29 of 30 caught). The unit
  bench `cdc_dsp_settle_tb` (`make unit`, run by CI) catches it
  (verification plan, section 3.1).
- Fill is timed as grounded wires, an upper bound for floating fill, and
  Activ fill is not extracted. How a chip's fill flow reads the nofill
  markers is not tried here.
- The macro clock lead is set on placement estimates and is not tuned
  again on the routed layout; it passes the project's check.
- The cell count is well above the requirements' estimate
  (doc/spec.rst, section 6.1), and P is fixed at 2.
- CI took 18.2 minutes in a clean-clone rehearsal at dd29747 and 17.8
  minutes (1,067 s) on the landing of 72c6f19; the landing's own run gives
  the figure that counts.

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
| `make final-checks`, `make revb-final-checks` | the project's checks on each final layout: scan shift, four-state reset, floorplan targets, SRAM clock lead, spare cells, filled timing and clock slew; revision B also the ECO cell count and the changed routing layers (`make eco-count`, `make eco-layers`) |
| `make spare-check`, `make spare-picture` | the spare cells of a database, with their list, and the final placement with every spare marked |
| `make fill-measure` | the platform's metal fill's effect on extraction and timing, on a copy of a final database (run 014) |
| `make fill-stage` | each revision's fill shapes and filled GDS (`final_filled.gds`), with the merge's self-test |
| `make filled-timing` | the bounded timing with fill of a final layout (`FILL_TIMING_LAYOUT=build/revb` for revision B), and `make filled-timing-selftest` |
| `make clock-slew` | the slew at every clock-tree pin of a final layout with fill, at slow, typical and fast in func and shift, against 0.25 ns (`FILL_TIMING_LAYOUT=build/revb` for revision B), and `make clock-slew-selftest` |
| `make fill-checks` | the density runs of both filled GDS files, the front-end XOR of the two, and their self-tests |
| `make views` | hand-off views of both revisions in build/views (integration notes, section 7) |
| `make signoff` | revision A to its filled GDS, its whole sign-off run beside its filled timing, revision B's ECO, fill and whole sign-off run, both layouts' checks and filled timing, the density runs, the XOR, the cell count and the views. From a clean checkout (run 024, the release, 6 threads) it took 2 h 49 min to revision A's filled GDS and 4 h 50 min in all: revision B's synthesis, ECO and filled GDS in 24 minutes and both layouts' checks and filled timing in 40 beside the two sign-off runs (66 minutes each), the density runs and the XOR in 42, partly beside revision B's sign-off, and the views in 15 (runs/024-release.rst) |

A release is `make signoff SIGNOFF_FLAGS=--release` in a fresh clone made
where `signoff lock` finds the locked limits, so that the release compares
them. signoff refuses `--record` with `--release`, so figures are recorded
first by a run of their own (`SIGNOFF_FLAGS=--record`) and committed.

`build/` holds every result and may be a link to a cache folder.
