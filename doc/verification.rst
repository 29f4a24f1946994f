.. ============================================================================
.. verification.rst : RIM verification plan and results
.. ============================================================================

=============================================
RIM Verification
=============================================

1 Method
========

The reference model (``model/rim_model.py``) implements the arithmetic of the
specification bit for bit. ``model/gen_cases.py`` writes the stimulus and the
expected output beats of every case into ``tests/cases``, and
``tests/test_model.py`` checks the model itself (SEC-DED, normalization, the
FFT against numpy, cancellation depth, the full-scale case, the
orthogonal interferer and the two revisions' handling of an uncorrectable
word).

The top-level testbench (``tb/rim_tb.sv``) was written from the
specification and the interface specification, without reading the RTL. It
drives the ports only, compares every output beat with the expected files,
and measures latency and throughput. The SRAM simulation models in
``tb/models`` have the kit macros' ports and cycle behaviour, inject
chirp-buffer errors from a list that the bench sets at run time, and flag
two accesses to one address on the two ports of a macro in one cycle and any
access from two edges before to one edge after a BIST_EN change. Every write
that reaches a chirp-buffer macro passes through the error injection, which
also counts it for the bench. The BIST_EN check is switched off from every
datapath reset until four clk_dsp edges after its release, when the models'
record of the last edges has refilled. A ``rst_dsp_n`` that falls during a
run clears BIST_EN with the enables at once, so the run is lost, and every
macro is written before it is read after the reset (interface specification,
section 6). The bench names no signal inside the block, so
it runs unchanged on the netlists, where the same models stand.

2 Bench runs
============

The twelve runs and what they cover are listed below. All pass on the
revision A RTL (``signoff run signoff/rim.toml --only design,bench``), and on
revision B's as section 2.1 describes. Together they took 4.1 s of processor
time on the RTL in the last sign-off run, 0.9 s of it in the ``ecc`` run.

================  ==========================================================================
Run               Coverage
================  ==========================================================================
workload          12 bins back to back, ``m_axis_tready`` high; prints ``bin_cycles`` (4,400),
                  ``latency_cycles`` (5,648) and ``latency_spread_cycles`` (0); activity for power
cancel            cancelled and uncancelled bins with sparse input, same latency (DR-6)
extremes          full-scale negative (DR-12), orthogonal interferer (DR-17), saturation of w,
                  a zero bin, thresholds either side of the decision edge
ecc               single data-bit, check-bit and double-bit chirp-buffer errors, expected
                  output of the run's revision; ECC_COUNT, STATUS, IRQ_ENABLE and ``irq``;
                  then 32 bins with a data-bit error in every word, after which the
                  corrected count reads 16,388 (bit 14 set)
backpressure      up to 3,400 low cycles a bin; constant latency, data and TUSER held (DR-3,
                  DR-11)
overload          a 12,000-cycle stall; every bin exact, bins admitted after the stall at the
                  constant latency (DR-3, DR-16); then a last beat held until the next
                  bin's output is due, with TUSER held while that bin's FFT ends
dsp_reset         ``rst_dsp_n`` alone during output, with a bin in flight and a partial bin;
                  the DMA resumes mid-bin (DR-15); a bin from the first cycle after reset
ahb_reset         ``hresetn`` alone in mid-traffic; a read in the first cycle after reset
                  (DR-18); the datapath goes on
registers         every register, reset values, W1C, IRQ_ENABLE, unmapped and sub-word
                  accesses; threshold written after reset decides bin 0 (DR-4); threshold
                  written during the next bin's ingress (DR-11) and just before a last beat
bist              BIST straight after reset (DR-4), refused starts mid-traffic by pin and by
                  register (DR-2), a failing BIST with faults in cb0 and cb1; two bins
                  and a BIST run in test mode
framing           early ``s_axis_tlast`` and missing ``s_axis_tlast`` (DR-15)
resets            random start state; both resets at their minimum length, alone and together,
                  swept over 24 hclk offsets of a configuration round; FRAMING_COUNT nonzero
                  before each ``rst_dsp_n``, and no STATUS bit set by its drop to 0
================  ==========================================================================

Every run also checks that ``s_axis_tready`` keeps the beat spacing, that a
last beat is taken within 3 cycles once nothing holds its admission, and
the AHB-Lite response rules.

In the ``overload`` run the last beat of a bin is held for about 4,250
cycles, until 100 cycles after the next bin's output is due. That bin's FFT
ends during the stall, and TUSER must not take its exponents and cancel flag
before its first beat (interface specification, section 3). The two bins
differ in their cancel flag. Backpressure within the limit of 3,500 cycles
ends before the next FFT does, so only a stall beyond the limit shows this.

In test mode every macro enable is held low (interface specification,
section 7). The ``bist`` run sends one bin in operation, enters test mode
with the datapath idle, and then sends one bin, starts one BIST run by the
pin and sends one more bin. The chirp-buffer models count 512 writes for the
bin in operation and must count none in test mode. No spectrum macro is read
in test mode either, by the egress or by the BIST, so every output beat of
the two test-mode bins must carry the data of the last beat before test
mode. TUSER and the BIST result are not checked in test mode, since they
depend on memories that are not read.

2.1 Revisions
-------------

One testbench serves both revisions. The plusarg ``+revision=B`` selects
revision B and A is the default. A run accepts only expected files whose
revision column in ``tests/cases/cases.txt`` holds its own revision, so a
file of the other revision fails at once. Only the ``ecc`` run differs
between the revisions. It takes ``ecc.double.out.hex`` for revision A and
``ecc.double.revb.out.hex`` for revision B, the first two bins of each (one
cancelled, one not), with word 257 (chirp 128, channels 2 and 3)
uncorrectable. Every output beat is compared with the model's output for
the revision, and ECC_COUNT, STATUS and ``irq`` are checked in both.

The model test shows that this comparison tells the right zeroing from the
wrong ones. Each of the following changes the expected output of the two
bins: no zeroing, one channel only, the previous or next word as well, and
zeroing for the product read only or the sample read only. It also shows
that the revisions differ on exactly the two samples of the word.

Revision B is run from a copy of ``design.json`` that names the patched
``rim_projection.sv`` (the patch of ``eco/`` applied to a copy of the RTL)
and adds ``+revision=B`` to every run. The results, and the two runs that
cross an expectation with the other revision's RTL, are listed below.

============  ===============  ======  ===========================================================
RTL           Plusarg          Runs    Result
============  ===============  ======  ===========================================================
revision A    none             12      pass
revision B    ``+revision=B``  12      pass
revision B    none             ecc     fail, ``ecc.double.out.hex`` bin 0: 256 of 256 output
                                       beats differ
revision A    ``+revision=B``  ecc     fail, ``ecc.double.revb.out.hex`` bin 0: 256 of 256 output
                                       beats differ
============  ===============  ======  ===========================================================

All four rows were repeated after the additions to the ``ecc``,
``overload`` and ``bist`` runs, with the same results. A revision other than
A or B fails the run.

3 Coverage and mutants
======================

``signoff run signoff/rim.toml --only bench,coverage,mutants`` passes. The
runs cover 99.1% of the RTL's lines and 99.1% of its branches, and catch 29
of 30 mutants over all modules and 20 of 20 in control logic, against bars
of 90%, 26 of 30 and 14 of 20. Three control mutants that change only a
RAM's idle pins, unused reads or the order of its words were set aside by
the check's rule and redrawn. One earlier survivor, an inverted bit in the
sequencer's idle count that delayed admission by up to 16 cycles, led to the
admission check above.

Three survivors of the draw before that run led to the additions to the
``overload``, ``ecc`` and ``bist`` runs (section 2). Each was also put into
a copy of the RTL by hand and run against all twelve runs, together with
three more mutants of the same kind as the third. The run that fails on
each copy is listed below with its first failure. The other eleven runs pass
on each copy, and all twelve pass on the unchanged RTL. The sign-off run
drew the first three again and caught each in the same run with the same
failure, except that all 256 test-mode beats differed there.

===========================================  ============  =============================================
Mutant                                       Run           First failure on the copy
===========================================  ============  =============================================
test enable of the TUSER clock gate in the   ``overload``  output beat changed while ``m_axis_tready``
egress inverted                                            was low, at the held last beat
``u_cdc_dsp.ecc_corrected_count[14]``        ``ecc``       ECC_COUNT reads 0x00020004, expected
stuck at 0                                                 0x00024004, after 32 bins
``test_mode`` stuck at 0 at the port A       ``bist``      255 of 256 test-mode beats differ from the
enable of sp1                                              last word read before test mode
``test_mode`` stuck at 0 at the port A       ``bist``      512 chirp-buffer writes reach the macros in
enable of cb0 and cb1                                      test mode
``test_mode`` stuck at 0 at the port A       ``bist``      256 of 256 beats of the test-mode bin after
BIST enable of sp1                                         the BIST run differ from the last word read
                                                           before test mode
``test_mode`` stuck at 0 at the BIST         ``bist``      5,120 chirp-buffer writes reach the macros in
enable of cb0 and cb1                                      the test-mode BIST run
===========================================  ============  =============================================

The first mutant keeps the TUSER gate open whenever the egress clock runs,
so TUSER reloads in every cycle of a bin's output. It changes only where
the next bin's FFT ends before the last beat has left, which needs
backpressure beyond the specification's limit.

The two survivors of the last run are listed below with the reason that no
check at the ports catches them.

=============================================  ===================================================
Survivor                                       Reason
=============================================  ===================================================
``u_cdc_dsp.settle_count[1]`` stuck at 1       shortens the clk_dsp side's settle wait after a
                                               reset, which has no effect at the ports at the
                                               specified clocks (below)
``u_cdc_hclk.round_end`` stuck at 1 in the     loads FRAMING_COUNT from the held snapshot in every
load of ``framing_count``                      cycle instead of at the end of a round, so after
                                               ``hresetn`` it shows the previous count instead of
                                               0 until the first round; the block's bench reads the
                                               counters after a reset only once they have settled
=============================================  ===================================================

The ``settle_count`` survivor was run on a copy of the RTL with the bit
stuck at 1, against all twelve runs after the ``resets`` sweep had been
extended (48 datapath resets at the minimum length over 24 hclk offsets of a
configuration round, with a write in flight and FRAMING_COUNT nonzero before
each). All twelve pass. With the bit stuck the wait is one edge instead of
three, so the first capture of the configuration word after a reset comes
one cycle earlier.

The wait keeps the word from being captured while the hclk side answers an
acknowledge that the reset cut short. At the specified clocks that answer is
over before the clk_dsp side leaves reset. The hclk side lowers the request
and raises it again with the new word at most three hclk edges (30 ns) after
``rst_dsp_n`` falls. The first edge at which the clk_dsp half leaves reset
comes at least four clk_dsp cycles (33.3 ns) after it, two of minimum reset
and two of the reset synchronizer. Either wait therefore captures the same,
settled word, and only the cycle of the first round after a reset moves.
The interface specification bounds that round (section 4.1) but does not fix
its cycle, so no check at the ports can tell the two apart. The wait stays
in the RTL as margin, and the survivor stays listed for the block's bench,
which sign-off's ``mutants`` check runs.

Unit benches catch both instead (section 3.1).

3.1 Unit benches
----------------

Three unit benches in ``tests/unit`` check behaviour that the ports cannot
show. ``make unit`` runs them in Icarus Verilog on the units' RTL, and CI
runs them. Each passes only with its PASS line, no FAIL line and a zero exit
status. ``make unit-selftest`` makes each one's mutant from the RTL with
sed (the edit must change the stated number of lines), or takes the
previous confirmation rule's two halves from ``tests/unit/mutants``, and
requires the bench to fail on it with the stated first failure. The benches are listed below.

================================  ===========================================  ====================================
Bench                             Checks                                       Mutant and its first failure
================================  ===========================================  ====================================
``cdc_dsp_settle_tb``             ``rim_cdc_dsp`` with the request high        ``settle_count[1]`` stuck at 1:
                                  through three resets: no acknowledge and     acknowledge and captured word at
                                  the reset configuration up to the third      the third edge after reset
                                  clk edge after ``rst_n`` rises, the
                                  acknowledge and the word present at the
                                  fourth edge from then on, also with the
                                  word changed after the second or third
                                  edge
``ahb_status_tb``                 ``rim_ahb_regs``: each STATUS bit set by     the clear wins over the event:
                                  its event, kept by a write of 1 in its       bit 0 reads 0 after a write of 1
                                  event's cycle and by a write of 0, cleared   in its event's cycle
                                  by a write of 1 alone; a clear of all six
                                  with three events in the write's cycle;
                                  a clear of one bit with another's event;
                                  read back over AHB, ``irq`` with every
                                  enable set
``status_after_reset_tb``         ``rim_ahb_regs``, ``rim_cdc_hclk`` and       first round after ``hresetn`` sets
                                  ``rim_cdc_dsp`` in 2,084 cases: power-up     no bit: BIN_DONE lost for an event
                                  in both release orders, ``hresetn`` alone    0 cycles after ``hresetn``; the
                                  at 20 points of a round, both resets         first capture after a datapath
                                  together in four release orders, and         reset keeps the copy's token:
                                  ``hresetn`` 0 to 60 cycles after a           STATUS unknown after power-up;
                                  datapath reset, each with one event of       FRAMING_COUNT loaded in every
                                  each kind 0 to 29 hclk cycles after          cycle: it reads the previous count
                                  ``hresetn`` rises; a datapath reset          right after ``hresetn``; the copy's
                                  alone. STATUS must read exactly the          token reset by ``hresetn`` alone:
                                  event's bit, with ``irq`` and the counts.    all six bits set again after
                                  The counters read 0 from ``hresetn``         ``hresetn``; the previous
                                  until the first round. After a datapath      confirmation rule
                                  reset with one event of each kind seen       (``tests/unit/mutants``): all six
                                  by its first round, ``hresetn`` 0 to 32      bits set again after ``hresetn`` 0
                                  cycles after that round's end must set       cycles after the first round
                                  no bit (33 cases), nor with a datapath
                                  reset 0 to 60 cycles later (366), nor
                                  both resets together (33), and the next
                                  event of each kind must set its bit
================================  ===========================================  ====================================

The settle wait is the RTL's margin rather than a requirement at the ports,
so the first bench holds the unit to the wait it was written with (the
comment in ``rim_cdc_dsp`` and the reasoning above), not to a figure of the
specification.

4 Not covered
=============

The following are not tested by the bench: the scan chains in shift mode, a
STATUS set and clear in the same cycle at the top level (checked by the unit
bench ``ahb_status_tb`` on the register file, section 3.1), and BIST failure
reporting for macros other than cb0 and cb1. The scan chains are flushed
instead by the project's scan shift simulation on the final netlist (``make
final-checks``), and sign-off's ``gatesim`` runs the bench on the final
netlist (run 010: 24 of 24 items pass). Revision B's sign-off ran the same
24 runs on its final netlist with ``+revision=B`` (run 012: 24 of 24 pass).
The additions to the ``ecc``, ``overload`` and ``bist`` runs came later; run
023's sign-off ran ``gatesim`` with the current bench, these additions
included, on the synthesized and final netlists of each revision: all twelve
runs on each netlist, 24 of 24 items passed in each revision.

In test mode the bench observes the chirp-buffer writes and the spectrum
reads. The enables of the FFT working memories change only TUSER there,
which the bench does not predict, and a spectrum write in test mode is never
read back, so neither is checked. Whether a unit's own clock gate closes
while the unit is idle is not checked either. With such a gate left open
nothing changes at the ports or at the macros, and the bench names no
signal inside the block.

5 Known weaknesses
==================

The following weaknesses were found by the model's checks and by reading the
design. They are listed here and not fixed.

- The FFT's twiddle product rounds toward minus infinity (specification,
  section 2.8). The bias grows over the stages to about 89 output LSBs in
  magnitude (63 in each part) at Doppler bin 1 at a block exponent of 0,
  and 25 at an exponent of 2, as mean errors over 100 random inputs against
  a floating-point DFT (``scripts/fft_bias.py``).
  Rounding to nearest would remove it at the cost of one constant in each
  product sum.
- The start vector of the power iteration is only guaranteed when the
  dominant eigenvector holds more than three quarters of the trace
  (specification, section 2.6), so thresholds below 0xC000 can miss an
  interferer.
- Nothing in hardware checks that the projection reads a different chirp
  buffer from the one the ingress writes. That rests on the fixed schedule.
- The FFT-start margin at the admission boundary is 2 cycles and depends on
  the FFT's remaining-cycle flag as written.
