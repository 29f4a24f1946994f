.. ============================================================================
.. design_review.rst : review findings and the tests that cover them
.. ============================================================================

=============================================
RIM Design Review Findings
=============================================

1 Findings on the plan
======================

The plan was reviewed against the requirements before design work began, in
separate passes for ordinary operation, for limits, errors and mode changes,
and for the budgets. Each finding below was worked through as a concrete
case, and the plan was corrected. The last column names the test or run that
covers the fix, and its status in this release.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A bank chosen by point bit 0 puts both operands of every butterfly of stages 0 to 6 in one bank, which needs 7,680 cycles a bin
     - Bank is the XOR of the eight point bits, in-bank address {channel, p[7:1]}
     - Two-port access assertion in the SRAM model, workload run's ``bin_cycles`` of 4,400 (passes)
   * - DR-2
     - serious
     - A BIST start during traffic raises BIST_EN while MEN is high and overwrites bins in flight
     - Start only when idle, input held during the run, MEN and BIST_MEN low from two edges before to one edge after each BIST_EN change
     - Run ``bist`` (idle start, refused starts mid-traffic, BIST_EN assertion in the SRAM models, passes)
   * - DR-3
     - serious
     - Output stalls let a later bin overwrite an FFT slot and a spectrum still in use
     - Three interlocks (admission, FFT start, FFT last stage) and a stated backpressure limit
     - Runs ``backpressure`` and ``overload`` (pass)
   * - DR-4
     - serious
     - Gating whole units stops the crossing, the admission timer and the BIST
     - Only datapath registers are gated; control, crossing and BIST run on free clocks
     - Runs ``registers`` (threshold written after reset decides bin 0) and ``bist`` (BIST straight after reset), both pass; scan shift simulation
   * - DR-5
     - serious
     - Clock leaves built to the fanout limit of 8 leave no slot for revision B's flop
     - Leaves of at most 7 sinks, and the ECO counts its buffers
     - Clock tree reports of runs 005, 008, 009 and 010, largest leaf 7 sinks (passes); release 1.0's revision B joined a leaf of 7 and signed off (run 013). From release 1.1 the flag register is a spare of the base, clocked by the tree builder (DR-25)
   * - DR-6
     - serious
     - Only the last beat was throttled, so latency varied with the DMA's pace
     - At most one beat in every 8 cycles
     - Runs ``workload`` (back to back) and ``cancel`` (sparse) both print latency 5,648 (pass)
   * - DR-7
     - serious
     - Macro DIN hold of up to 1.05 ns misses by 0.30 ns with a 0.4 ns clock lead
     - Macro clocks lead the register leaves by about 1.0 ns, and hold repair covers the rest
     - Sign-off hold of runs 009 and 010 at slow and fast (passes); the clock lead check passes on runs 008 and 010 and fails on run 009, where fw3 led by 1.307 ns against its 1.30 ns bound. Run 010: leads 1.071 to 1.126 ns at slow, SRAM hold met by at least 0.468 ns at slow and 0.240 ns at fast
   * - DR-8
     - serious
     - The multipliers alone exceed the cell estimate
     - 4 covariance multipliers, estimate restated, P set from the first synthesis
     - Run 001: 56,356 cells at P = 2, so P stays at 2 and the planned size is corrected
   * - DR-9
     - serious
     - The island overlapped the macro rows in x
     - Island nested between the rows
     - Floorplan check in CI, first placement's congestion and picture (runs 002 and later)
   * - DR-10
     - minor
     - The FFT started while the projection still wrote its slot
     - The FFT starts after the projection's last write
     - Two-port access assertion, ``latency_cycles`` (pass)
   * - DR-11
     - minor
     - Configuration copy and TUSER timing were ambiguous while bins overlap
     - Copy at each bin's last beat, TUSER latched with the spectrum
     - Run ``registers`` (threshold written during the next bin's ingress) and TUSER checks in ``backpressure`` (pass)
   * - DR-12
     - minor
     - Both channels at -8192-j8192 give 2^35, one over a signed 36-bit register
     - 37-bit accumulators
     - Full-scale negative case in run ``extremes`` (passes)
   * - DR-13
     - minor
     - Two-port read access is 6.45 to 6.86 ns
     - Plan quotes 6.4 to 6.9 ns, and read data is registered at the pin edge
     - Setup at slow on run 008's layout with sign-off's extraction: two-port read paths keep at least 0.81 ns of slack (fw0), writes 1.59 ns (passes)
   * - DR-14
     - minor
     - Metal5 runs like the Metal1 rails and cannot feed them
     - Rails join the TopMetal1 straps through via stacks, Metal5 serves the macros
     - Sign-off IR drop with the modelled feed points, run 008: 0.16% (passes)

2 Findings from the second review
=================================

A second reading of the plan against the requirements found the cases below.
Each was settled in the specification and the reference model and given a
directed test.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-15
     - serious
     - A datapath reset in mid-bin leaves the ingress counting from the wrong chirp, so every later bin is shifted
     - Framing rules: an early tlast discards the partial bin, a missing tlast on beat 255 discards through the next tlast, both counted
     - Runs ``dsp_reset`` (the DMA resumes mid-bin) and ``framing`` (pass)
   * - DR-16
     - serious
     - After a long output stall, bins admitted on the 4,400-cycle timer alone wait for the FFT and miss the constant latency for about ten bins
     - Admission also waits until the FFT is on the previous bin with at most 1,440 cycles left and cannot stall before its last stage
     - Run ``overload``: bins admitted after the stall have latency 5,648 (passes)
   * - DR-17
     - serious
     - A fixed start vector (1,1,1,1) is orthogonal to an interferer a(1, j, -1, -j), so the bin is never cancelled
     - Start from the column of R with the largest diagonal entry
     - Orthogonal case in run ``extremes`` (passes); the model's check shows the fixed start fails
   * - DR-18
     - serious
     - An AHB access in the first cycle after hresetn is lost in a local reset synchronizer
     - The hclk logic is reset by hresetn directly, and recovery and removal are timed from the port
     - Run ``ahb_reset`` (read in the first cycle after reset, passes)

The fix of DR-17 guarantees a start that is not orthogonal to the dominant
eigenvector only when that eigenvector holds more than three quarters of the
trace. Below that share, a threshold under 0xC000 can miss an interferer
(specification, section 2.6). This limit is open and stated, not fixed.

3 Findings on the revision B ECO plan
=====================================

The placement ECO plan of release 1.0 was reviewed against the
requirements. Each finding below was shown on revision A's routed database
(run 010) and changed that release's ECO stage before it was run. Release
1.1 replaces the placement ECO by a metal-only one (section 4), and DR-19
to DR-24 then apply to release 1.0 only.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - moderate
     - The flag register (16.8 um) does not fit beside the decoder output: the widest free segment within 30 um is 14.9 um, and a trial legalization moved it 112 um, away from its clock leaf
     - The stage finds the nearest free row segment to the sample registers first, then takes the nearest projection leaf of 7 sinks to that site
     - Run 012: the register placed at its site, no new cell moved more than 16.2 um (passes)
   * - DR-20
     - moderate
     - Seven flag buffers at the centroids of nearest gates give groups of 6 to 10 gates, over Liberty's fanout limit of 8
     - The gates are split into exactly seven groups of eight by position
     - Sign-off ``electrical`` on revision B, run 012: 8 of 8 at most (passes)
   * - DR-21
     - minor
     - No scan chain holds 753 flip-flops: chains 0 to 6 hold 754 each, so the plan's chain choice finds nothing
     - The flag register joins a shortest clk_dsp chain, which becomes 755; the chain report is rewritten
     - Scan shift simulation of run 012: 8 chains, 5,490 flip-flops, chain 3 of 755 (passes)
   * - DR-22
     - minor
     - The neighbouring registers' scan-enable net already drives 8 pins, so a ninth would pass unreported under case analysis
     - The scan enable comes from the nearest register's net with fewer than 8 loads
     - Run 012's stage took a net of fewer than 8 loads; scan shift simulation (passes)
   * - DR-23
     - minor
     - Timing counts antenna diodes as loads, so a diode added by the ECO's antenna repair on a net at 8 loads could break the fanout limit
     - None in the stage; the count of diodes added is read from the ECO's log and sign-off's ``electrical`` judges the result
     - Run 012 added no diode; sign-off ``electrical`` (passes)
   * - DR-24
     - moderate
     - The plan named the new register ``sample_uncorrectable``, while synthesis and the ``[frozen]`` exception name it ``sample_uncorrectable$_DFF_P_``, so the clock tree check would see an unexcepted sink
     - The stage creates the register under synthesis's name
     - Sign-off ``frozen``, ``equiv`` and ``rtl`` on run 012 (pass)

The review also timed the plan on placement estimates and found it sound
on the points below: the flag's input from the decoder has over 1 ns of
setup slack and 0.18 ns of hold, the flag reaches the subtraction path with
about 0.15 ns to spare on estimates (0.44 ns later than the samples), the
new scan hops hold by 0.18 ns or more at the fast corner, no lockup latch is
needed, and moving every functional load of ``sample_q`` behind the gates
gives the RTL's behaviour for both reads and for ``held_high``.

4 Findings on the spare cells and the metal-only ECO
====================================================

The findings below concern the plan for release 1.1 (specification,
sections 6.7 and 8) and changed it before the spare stage was written. A
trial of the spare stage on a copy of the placed base, for both revisions'
netlists, ran before the full rebuild.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-25
     - serious
     - About 60 spare flip-flops with clock, reset and scan enable tied leave register clock pins that no clock reaches. Timing setup then reports unclocked registers and unconstrained endpoints, the floorplan check counts more scan flip-flops than it traces, and the scan shift simulation finds flip-flops on no chain
     - Spare flip-flops are clocked by the tree and stitched like every other flip-flop, with D tied, inserted after global placement and before scan stitching. The flag register of revision B is one of them
     - Trial on the placed base: timing setup lists no unclocked or unconstrained endpoint, the floorplan check traces 5,540 of 5,540 scan flip-flops, the scan shift simulation passes, and the early sign-off run passes ``constrained``. Runs 016 and 017: the scan shift simulation (5,540 flip-flops) and the floorplan check pass on both final layouts, and sign-off ``constrained`` passes on both. Release 1.2 (run 024): the scan shift simulation passes with 5,523 flip-flops on both final layouts, 17 fewer after the covariance change (specification, section 7), and sign-off ``constrained`` passes on both.
   * - DR-26
     - serious
     - A ``[frozen]`` table that keeps ``placement`` passes a cell added where none was and fillers replaced. Release 1.0's revision B added 65 cells, changed 182 fillers and passed it
     - ``[frozen]`` keeps ``base_layers`` (the same cells in the same places, fill too) with ``placement``, ``clock_tree``, ports, pins, pin order and outline, with no exception. The project writes no GDS comparison of its own, and its cell count stays a reported figure
     - Trial on the placed base: sign-off ``frozen`` passes on revision B's rewired netlist, and the cell count reads 0 cells changed and 274 pins rewired. Run 017: sign-off ``frozen`` passes with no exception, and the cell count reads 0 cells added, moved, resized or removed and 273 pins rewired; ``frozen``'s figures counted 6 tie cells with an open output as removed. Release 1.1 (run 019, after the ECO keeps such tie nets, run 018): ``frozen`` passes with no exception, its figures read 0 cells added, removed, resized or moved, and the cell count reads 0 and 267 pins rewired.
   * - DR-27
     - minor
     - The plan asked for chains of 753 flip-flops, while release 1.0 has seven clk_dsp chains of 754 and one hclk chain of 211
     - The chains are balanced again with the spare flip-flops in the base, and revision B changes none
     - Trial on the placed base: clk_dsp chains of 761 and 762, hclk chain of 211. Runs 016 and 017: the scan shift simulation passes through the same chains on both layouts, which the floorplan check traces as 762, 761, 761, 762, 761, 761, 761 and 211. Release 1.2 (run 024): chains 0 to 5 hold 759 flip-flops, chain 6 holds 758 and chain 7 holds 211, the same on both layouts, and the scan shift simulation passes through them.
   * - DR-28
     - minor
     - Release 1.0's exception names the register that synthesis gives (``sample_uncorrectable$_DFF_P_``). In a metal-only change the register is a spare of the base with a spare's name, so the exception would match nothing, and a rename would count as one cell removed and one added
     - The flag register carries the name that revision B's synthesis gives it in both revisions, so nothing is renamed. In revision A it is a register that no output observes
     - Trial on the placed base: ``equiv`` and ``structure`` pass for revision A with the spares, and ``equiv``, ``structure`` and ``frozen`` for revision B's netlist. Run 017: ``frozen`` and ``equiv`` pass on revision B's final layout, and ``equiv`` passes on revision A's (run 016).

5 Findings on the filled block
==============================

The findings below concern the plan for release 1.2, in which the block
fills its own layers and is timed with that fill (specification, section
6.8). They changed the plan before the fill stage was written, and a trial
on copies of release 1.1's final layouts ran before the rebuild.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-29
     - serious
     - Closure repairs revision A only, and revision B is made afterwards by its metal-only ECO and filled. Revision B may change no instance, its ECO reroutes 155 nets beside the worst paths, and its metal fill follows its own wiring. With 0.129 ns of setup and fill costing about 0.11 ns, revision B could miss setup with no remedy
     - Each closure round makes revision B by its ECO on that round's revision A, and fills and times both. Every repair lives in the base, revision A keeps a stated setup reserve for revision B, and revision B's only remedies are routing, its keep-out grading and the spare set's delay cells
     - The closure stage repairs revision A against the bounded analysis with a setup margin of 0.15 ns, of which 0.05 ns is the reserve for revision B (specification, section 6.9). Run 020, on release 1.1's layouts with the trial fill: revision A -0.039 ns and revision B -0.035 ns at slow, which release 1.1 could not repair in revision B alone. Run 021 (revision A rebuilt with the closure against the bounds): +0.018 ns at slow with fill, short of the 0.05 ns reserve, on a path that ended in an ``xor2_1`` driving 260 um of wire. Run 022 (the second and last closure round: such drivers without a stronger variant get a buffer) with revision B made by its ECO on it: +0.266 ns (A) and +0.267 ns (B) at slow with fill, hold +0.052 ns in both, in working builds. Run 023 (the recording run, rebuilt from the RTL in a clean clone) gave byte-identical layouts and the same figures, with SIGNOFF PASS for both revisions. The release run 024 from a clean checkout at commit d230ef2 gave byte-identical layouts again, the same filled figures and SIGNOFF PASS for both revisions with the release bars (closed)
   * - DR-30
     - serious
     - Release 1.1's ``make signoff`` took 5 h 10 min on 6 threads. Closure rounds with ECO reroutes, fill, extractions, timing sessions and DRC on a filled GDS would take it to 6 to 6.5 hours
     - Each new stage is timed in the trial and given a budget, the extractions and timing sessions run side by side, and ``make signoff`` from a clean checkout must end within about five and a half hours
     - Run 020 times each new stage (fill classes, generator, merge, density runs, filled extraction and timing sessions) and gives a budget for ``make signoff``. Run 023 (the recording run from a clean clone on a shared machine) reached revision A's filled GDS in 2 h 59 min and ended in 4 h 57 min, without the density runs and the XOR, which its make did not reach (an undefined target) and which took 19 minutes side by side afterwards (runs/023-record.rst). The release run 024 reached revision A's filled GDS in 2 h 49 min and ended with exit status 0 in 4 h 50 min, the density runs and the XOR included (runs/024-release.rst, closed)
   * - DR-31
     - serious
     - Slack depends on launch against capture, so neither the grounded-fill nor the unfilled extraction bounds hold. A capture leaf that gets its full fill load while its data gets little is worse than either shows, and a fast Liberty view made from the grounded extraction has too long a clock-to-output and hides hold misses at the chip
     - Each corner is timed in one analysis with the grounded-fill parasitics on late paths and the unfilled ones on early paths. Setup, hold, the SRAM clock lead and macro hold are judged on it. The SPEF is handed over in both bounds, and each Liberty view states its bound
     - The filled timing check (``make filled-timing``, ``scripts/check_filled_timing.py``) on both revisions at slow and fast, func and shift, with its self-tests. Run 020: hold at fast reads +0.028 ns in bounds against +0.049 ns without fill, the SRAM clock lead 1.092 to 1.196 ns, macro hold +0.204 ns at fast. The views state the bound of each Liberty model and carry the SPEF in both bounds
   * - DR-32
     - serious
     - The plan took the kit's SRAM layouts as empty. They carry 35 to 48% on Activ and Metal1 to Metal4, so the windows at 5.3% (Metal2) and 2.6% (Metal4) are the macro-free ones. Fill aimed by the plan would go into the macro pin-access bands, where nets already gain most from fill (``sp0_a_din[23]`` +21.9% at 1.0 um)
     - The fill is aimed at the macro-free windows, each macro's own density is counted in the targets, and the pin-access bands get the largest keep-out. No miss is planned for windows over macros
     - Run 020: the macro-free windows, at 2.6 to 5.3% before fill on Metal2 to Metal4, reach 27.3 to 53.4% with fill, and every local and global metal rule passes on both revisions. The pin-access bands take the largest keep-out, 3.0 um. ``sp0_a_din[23]`` still gains 49% of capacitance in bounds, which the filled timing covers
   * - DR-33
     - serious
     - Activ is at 32.8% of its 35% global minimum, about 97,000 um2 short. Front-end fill may not lie over any cell, filler cells included, which leaves only the band between core and die and the macro halos, less the kit's spaces to GatPoly, Cont and NWell
     - No GatPoly fill (24.0% against 15%). The densest legal Activ pattern is computed before the stage is built. If Activ stays under 35%, that is a listed miss with its figure and cause, and the halos and outline stay
     - Run 020: the densest legal pattern places 214,975 um2 of Activ fill in 11,856 pieces (85% of the legal area), and Activ reaches 37.73% globally and 31.5 to 40.2% in every window, with no listed miss. The density runs of both revisions judge it

6 Findings on the transition limits
===================================

The findings below concern the plan for release 1.3, which puts transition
limits on data and clock paths into the constraints of both modes and
closes the block to them with its fill (specification, sections 5.2, 6.5
and 6.10). The figures of the failing cases come from release 1.2's run
records and from the slow and typical Liberty of the standard cells. One
finding was refuted by a measurement and one was not adopted. Rows that
wait on a run say so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-34
     - serious
     - Nothing after the clock tree stage mends clock slew. The resizer leaves clock nets alone, so the repairs after global and detailed routing never act on a clock pin, while routed clock wires differ from the estimate (run 009: a macro clock net estimated at about 600 um routed at 1,269 um) and the judged figure adds the fill. The closure's list of pins over a limit would also take clock pins for data pins: a buffer after a ``buf_16`` (no stronger variant) slows the edge, a buffer after ``slgcp_1`` (the only clock gate) delays a whole unit after the SRAM clock lead is set, and a buffer on one sink shifts its leaf against the +0.052 ns of hold at fast with fill (run 024)
     - The trees are built to 0.20 ns at slow on the clock tree stage's estimate. Clock-pin slews are reported after global and after detailed routing, and a pin over the limit is mended in the tree, with the SRAM clock lead and skew measured again, never by the data repair. The closure keeps off clock nets, and a clock pin over the limit at closure stops the round
     - The clock-slew check (``make clock-slew``) on both final layouts at slow, typical and fast in func and shift, with fill, and the clock-slew reports after global and after detailed routing. OpenSTA does not apply the SDC's ``-clock_path`` limit to clock pins (run 025: ``report_check_types`` lists none of the 17 clock pins over 0.25 ns on release 1.2's revision A with fill), so the clock-slew check reads each pin itself. Run 029: a net that global routing read at 0.197 ns routed at 0.259 ns behind a ``buf_16``, which the routed rounds could only resize, so the closure stopped on it at 0.255 ns with fill; the routed rounds now split such a net, and the final layout read 0 of 8,939 clock pins over 0.25 ns with fill at slow, typical and fast in both modes, the slowest 0.245 ns at slow (revision A; revision B in run 030: the same, 0.245 ns at slow)
   * - DR-35
     - serious (refuted)
     - The slew check was thought to skip pins that case analysis holds constant, so that no check would read the scan-enable network, which reaches the SCE pin of every scan flip-flop, or the test-mode network
     - None to the flow. The specification states that the data limit covers both networks (section 5.2)
     - Measured on release 1.2's revision A at slow in func, with ``scan_en`` held at 0: with a test limit of 0.05 ns, ``report_check_types -max_slew`` listed the SCE pin of every scan flip-flop, 5,534 connected SCE pins, the slowest at 0.840 ns (0.868 ns with fill), and 7,599 of the 7,604 pins of the test-mode network (run 025). Sign-off ``electrical`` and the filled timing judge these pins like any other
   * - DR-36
     - serious
     - Revision B's 56 gated sample nets have a weaker driver. Each is driven by a spare ``nor2b_1``, whose edge reaches 1.0 ns at about 78 fF at slow (0.838 ns at 64.8 fF and 1.376 ns at 108 fF in the Liberty table), where revision A's ``sdfrbpq_1`` reaches it at about 158 fF. Repair runs on revision A only, so a net of 78 to 158 fF passes in A and fails in B, which may add or resize nothing
     - Each closure round's revision B, made by its ECO and timed with fill, is judged against the limit. Where one of its nets would pass 0.9 ns, the remedy goes into the base: a stronger spare gate type, or a buffer in the base beside the sample register that the ECO rewires behind the gate, with no cell moved
     - The filled timing and sign-off ``electrical`` of revision B, and the trial's figures for the 56 nets (run 025). Run 029: revision B's ``electrical`` failed on the flag register's D, 1.147 ns at slow, where the ECO joined it over 426 um to the decoder's ``nor2b_1``, with setup 0.173 ns short on that path. The ECO now feeds the flag through the free general spare ``buf_4`` nearest that driver; run 030: the 56 gated nets read 0.278 ns at most with fill at slow, the flag nets 0.110 ns and the flag's D 0.196 ns over 479 um from its buffer, and revision B's ``electrical`` and ``slack`` passed
   * - DR-37
     - moderate
     - Sign-off times slow, typical and fast, and its clock-pin check asks for 150 ps at typical. The library's slow-to-typical edge ratio is about 1.54 (``buf_8`` at 187 fF: 0.162 ns against 0.105 ns), so a clock pin at 0.23 to 0.25 ns at slow passes a check made at slow only and fails sign-off's
     - The trees are built to 0.20 ns at slow, and the clock-slew check runs at typical as well as at slow and fast
     - The clock-slew check and sign-off ``clocks`` on both final layouts. Run 029: 0.203 ns at most at typical with fill in the clock-slew check, and sign-off's ``clocks`` passed with 60.2 ps at typical
   * - DR-38
     - moderate (not adopted)
     - The transition limits are not in the locked limits, so a later edit that loosened ``set_max_transition`` would still pass sign-off with the lock compared
     - None. The locked limits hold what the requirements fix, and the transition limits are the specification's own, which sign-off ``electrical`` reads from the constraints in every run and the release record states
     - Sign-off ``electrical`` in every run, and the record of release 1.3's release run. ``electrical`` judges the constraints' 1.0 ns data limit (on release 1.2's layout with release 1.3's constraints it listed 759 pins over it), and it passed in revision A in run 029 and in revision B in run 030
