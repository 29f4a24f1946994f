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

=====  ========  ================================================  ============================================  ==============================================
ID     Severity  Failing case                                      Fix                                           Covered by
=====  ========  ================================================  ============================================  ==============================================
DR-1   serious   A bank chosen by point bit 0 puts both operands   Bank is the XOR of the eight point bits,      Bank-conflict assertion in the 2P macro model,
                 of every butterfly of stages 0 to 6 in one bank,  in-bank address {channel, p[7:1]}            workload run's ``bin_cycles``
                 which needs 7,680 cycles a bin
DR-2   serious   A BIST start during traffic raises BIST_EN while  Start only when idle, input held during the   BIST runs idle and mid-traffic, BIST_EN
                 MEN is high and overwrites bins in flight         run, MEN and BIST_MEN low around BIST_EN      one-cycle assertion in the macro models
DR-3   serious   Output stalls let a later bin overwrite an FFT    Three interlocks (admission, FFT start,       Backpressure runs within and beyond the limit
                 slot and a spectrum still in use                  FFT last stage), stated backpressure limit
DR-4   serious   Gating whole units stops the crossing, the        Only datapath registers are gated; control,   Threshold written after reset decides bin 0,
                 admission timer and the BIST                      crossing and BIST run on free clocks          BIST straight after reset, scan shift simulation
DR-5   serious   Clock leaves built to the fanout limit of 8       Leaves of at most 7 sinks, ECO counts its     ECO cell report and revision B sign-off
                 leave no slot for revision B's flop               buffers
DR-6   serious   Only the last beat was throttled, so latency      At most one beat in every 8 cycles            Back-to-back and sparse runs print the same
                 varied with the DMA's pace                                                                      ``latency_cycles``
DR-7   serious   Macro DIN hold of up to 1.05 ns misses by         Macro clocks lead the register leaves by      Sign-off hold at slow and fast after the
                 0.30 ns with a 0.4 ns clock lead                  about 1.0 ns, hold repair covers the rest     first clock tree
DR-8   serious   Multipliers alone exceed the cell estimate        4 covariance multipliers, estimate restated,  First synthesis count by unit (run record)
                                                                   P set from the first synthesis
DR-9   serious   The island overlapped the macro rows in x         Island nested between the rows at stated y    Floorplan check in CI, first placement's
                                                                   positions                                     congestion map and picture
DR-10  minor     The FFT started while the projection still        FFT starts one cycle after the projection's   Bank-conflict assertion, ``latency_cycles``
                 wrote its slot                                    last write
DR-11  minor     Configuration copy and TUSER timing were          Copy at each bin's last beat, TUSER latched   Threshold written during the next bin's ingress,
                 ambiguous while bins overlap                      with the spectrum                             TUSER checks under backpressure
DR-12  minor     Both channels at -8192-j8192 give 2^35, one       37-bit accumulators                           Full-scale negative case
                 over a signed 36-bit register
DR-13  minor     Two-port read access is 6.45 to 6.86 ns           Plan quotes 6.4 to 6.9 ns, pin-edge register  Slow-corner setup in sign-off
DR-14  minor     Metal5 runs like the Metal1 rails and cannot      Rails join the TopMetal1 straps by via        Sign-off IR drop with the modelled feed points
                 feed them                                         stacks, Metal5 serves the macros
=====  ========  ================================================  ============================================  ==============================================

2 Findings from the second review
=================================

A second reading of the plan against the requirements found the cases below.
Each was settled in the specification and the reference model and given a
directed test.

=====  ========  ================================================  ============================================  ==============================================
ID     Severity  Failing case                                      Fix                                           Covered by
=====  ========  ================================================  ============================================  ==============================================
DR-15  serious   A datapath reset in mid-bin leaves the ingress    Framing rules: an early tlast discards the    Datapath reset in mid-traffic with the DMA
                 counting from the wrong chirp, so every later     partial bin, a missing tlast on beat 255      resuming mid-bin, framing error run
                 bin is shifted                                    discards through the next tlast, both counted
DR-16  serious   After a long output stall, bins admitted on the   Admission also waits until the previous       Backpressure beyond the limit, then the
                 4,400-cycle timer alone wait for the FFT and      FFT has at most 1,440 cycles left and cannot  latency of later bins
                 miss the constant latency for about ten bins      stall before its last stage
DR-17  serious   A fixed start vector (1,1,1,1) is orthogonal to   Start from the column of R with the largest   Orthogonal case
                 an interferer a(1, j, -1, -j), so the bin is      diagonal entry
                 never cancelled
DR-18  serious   An AHB access in the first cycle after hresetn    The hclk logic is reset by hresetn directly,  Access in the first cycle after hresetn
                 is lost in a local reset synchronizer             recovery and removal timed from the port
=====  ========  ================================================  ============================================  ==============================================
