.. ============================================================================
.. interface.rst : RIM ports, registers and their timing
.. ============================================================================

=============================================
RIM Interface Specification
=============================================

1 Ports
=======

Every port is registered inside the block. The ports are listed below by
edge of the block.

=====================  =====  =====  ==========  =====================================================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  =====================================================
s_axis_tdata           in     112    clk_dsp     one chirp, channel c in bits 28c+27:28c, I upper
s_axis_tvalid          in     1      clk_dsp     input beat valid
s_axis_tlast           in     1      clk_dsp     marks chirp 255 of a bin
s_axis_tready          out    1      clk_dsp     input beat accepted when high with tvalid
m_axis_tdata           out    128    clk_dsp     one Doppler bin, channel c in bits 32c+31:32c, I upper
m_axis_tuser           out    17     clk_dsp     bits 15:0 block exponents E3..E0, bit 16 cancel flag
m_axis_tvalid          out    1      clk_dsp     output beat valid
m_axis_tlast           out    1      clk_dsp     marks Doppler bin 255
m_axis_tready          in     1      clk_dsp     output beat taken when high with tvalid
hclk                   in     1      hclk        AHB-Lite clock, 100 MHz
hresetn                in     1      hclk        AHB-Lite reset, active low
hsel                   in     1      hclk        slave select
haddr                  in     12     hclk        byte address
htrans                 in     2      hclk        transfer type
hwrite                 in     1      hclk        write when high
hsize                  in     3      hclk        transfer size
hburst                 in     3      hclk        burst type, ignored
hprot                  in     4      hclk        protection, ignored
hwdata                 in     32     hclk        write data
hready                 in     1      hclk        previous transfer complete
hrdata                 out    32     hclk        read data
hreadyout              out    1      hclk        this slave's transfer complete
hresp                  out    1      hclk        always OKAY (0)
irq                    out    1      hclk        interrupt, active high, level
clk_dsp                in     1      clk_dsp     datapath clock, 120 MHz
rst_dsp_n              in     1      async       datapath reset, active low
test_mode              in     1      static      test mode, 0 in operation
scan_en                in     1      clk_dsp     scan shift enable, 0 in operation
scan_in                in     8      mixed       scan chain inputs, chain 7 on hclk
scan_out               out    8      mixed       scan chain outputs, chain 7 on hclk
bist_start             in     1      async       memory BIST start, rising edge
bist_done              out    1      clk_dsp     last BIST finished
bist_fail              out    1      clk_dsp     last BIST found a fault
=====================  =====  =====  ==========  =====================================================

The ingress pins are on the west edge, the egress pins on the east edge, the
AHB-Lite pins and ``irq`` on the north edge, and the clock, reset, scan and
BIST pins on the south edge.

2 Input stream
==============

One input beat carries one chirp of four channels. A bin is 256 beats, and
``s_axis_tlast`` marks beat 255.

2.1 Beat rate and admission
---------------------------

``s_axis_tready`` is a register output. After any transferred beat with
``s_axis_tlast`` high, whether it ends a bin, cuts one short or ends a
discard, it is low for exactly 15 cycles. After any other beat it is low for
exactly 7, so at most one beat is taken in every 8 cycles. Only the admission
of beat 255, a BIST run or a reset hold it low longer. When the
ingress waits for beat 255 of a bin, ``s_axis_tready`` stays low until the
admission conditions of the specification (section 4.1) hold, whatever the
value of ``s_axis_tlast``, and rises within 3 cycles once they do. During the memory BIST and while ``rst_dsp_n`` is
low or being released, ``s_axis_tready`` is low.

2.2 Framing errors
------------------

The ingress counts beats. A bin ends at beat 255 with ``s_axis_tlast`` high.
Two framing errors are handled as follows.

- ``s_axis_tlast`` high on beat j below 255: beats 0 to j are discarded, the
  count restarts at 0 with the next beat, and FRAMING_COUNT increments.
- ``s_axis_tlast`` low on beat 255: the bin is discarded, every beat up to
  and including the next beat with ``s_axis_tlast`` high is discarded, and
  FRAMING_COUNT increments once.

Discarded beats are taken at the normal rate. An early ``s_axis_tlast``
loses only the bin in which it occurs, so a DMA that resumes mid-bin after a
datapath reset loses one bin and stays aligned. A missing ``s_axis_tlast``
also loses the beats up to the next ``s_axis_tlast``, which is the whole next
bin when only the flag was missing.

3 Output stream
===============

One output beat carries one Doppler bin of all four channels, 256 beats a
range bin, in bin order 0 to 255, with ``m_axis_tlast`` on bin 255. Channel c
holds I in bits 32c+31:32c+16 and Q in bits 32c+15:32c. ``m_axis_tuser``
holds the block exponent of channel c in bits 4c+3:4c and the cancel flag in
bit 16, and is constant over the 256 beats of a range bin.

The first beat's ``m_axis_tvalid`` rises exactly 5,648 cycles after the
range bin's last input beat (specification, section 4.3). After that, one
beat is offered in every cycle while ``m_axis_tready`` is high. The data and
TUSER of a beat hold while ``m_axis_tvalid`` is high and ``m_axis_tready`` is
low.

The rate of one bin per 4,400 cycles holds while ``m_axis_tready`` is low
for at most 2,896 cycles during each bin's output. Up to 3,500 the latency
stays constant, but the admission of later bins waits, so ``s_axis_tready``
is held low longer. Beyond 3,500 no data is lost, and later bins are delayed
(specification, section 4.4).

3.1 Uncorrectable chirp-buffer words
------------------------------------

Each chirp is held in the chirp buffer as two SEC-DED words, channels 0 and 1
in one and channels 2 and 3 in the other (specification, section 2.2). A
word with a single error is corrected and counted in ECC_COUNT bits 15:0 in
both revisions. What is seen for a word that cannot be corrected is listed
below.

=============================  ==========================================  ==========================================
Seen at                        Revision A                                  Revision B
=============================  ==========================================  ==========================================
``m_axis_tdata`` and the       computed with the word's two samples as     computed with both samples of the word
block exponents                read                                        set to 0 ahead of the projection
ECC_COUNT bits 31:16           incremented once for the word               incremented once for the word
STATUS.ECC_DOUBLE              set                                         set
``irq``                        high while ECC_DOUBLE and its enable are    high while ECC_DOUBLE and its enable are
                               set                                         set
=============================  ==========================================  ==========================================

In both revisions every other sample of the bin is used as decoded, and the
cancel flag and the latency are those of the same bin without the error,
because the cancel decision is made from the samples as they arrive at the
port. The output values of each revision are given in the specification,
section 8.

4 Registers
===========

The registers are 32 bits wide at word addresses in a 4 kB window. Only
word transfers (``hsize`` = 2) write. A read of any size returns the word.
Unlisted addresses read as 0 and ignore writes. BIST_CONTROL and the unused
bits of every register read as 0. Every transfer gets an OKAY
response. Reads have no wait states.

The register map is listed below.

=======  ================  ======  ===========  ====================================================
Offset   Name              Access  Reset        Contents
=======  ================  ======  ===========  ====================================================
0x000    ID                RO      0x52494D01   block identifier
0x004    CONTROL           RW      0x00000001   bit 0 CANCEL_EN
0x008    THRESHOLD         RW      0x0000C000   bits 15:0 cancel threshold, share of the trace
                                                in units of 2^-16
0x00C    BIST_CONTROL      WO      0x00000000   bit 0 START, write 1 to request a BIST run
0x010    STATUS            W1C     0x00000000   sticky event bits, listed below
0x014    IRQ_ENABLE        RW      0x00000000   one enable for each STATUS bit
0x018    BIN_COUNT         RO      0x00000000   bits 15:0 range bins output, wrapping, counted when
                                                the bin's last output beat is transferred
0x01C    CANCEL_COUNT      RO      0x00000000   bits 15:0 range bins cancelled, wrapping, counted
                                                when the bin's last output beat is transferred
0x020    ECC_COUNT         RO      0x00000000   bits 15:0 corrected words, bits 31:16 uncorrectable
                                                words, each wrapping
0x024    FRAMING_COUNT     RO      0x00000000   bits 15:0 framing errors, wrapping
0x028    BIST_RESULT       RO      0x00000000   bit 0 done, bit 1 fail, bits 15:8 failing macros
                                                (cb0, cb1, fw0, fw1, fw2, fw3, sp0, sp1 from bit 8),
                                                bits 23:16 refused starts, wrapping
=======  ================  ======  ===========  ====================================================

The STATUS bits are listed below. A bit is set when its event is seen in the
hclk domain and cleared by writing 1 to it. A set and a clear in the same
cycle leave the bit set.

=====  ===============  =======================================================
Bit    Name             Event
=====  ===============  =======================================================
0      BIN_DONE         BIN_COUNT changed
1      ECC_CORRECTED    the corrected word count changed
2      ECC_DOUBLE       the uncorrectable word count changed
3      FRAMING          FRAMING_COUNT changed
4      BIST_DONE        a BIST run finished
5      BIST_REFUSED     a BIST start was refused
=====  ===============  =======================================================

``irq`` is high while any STATUS bit is set with its IRQ_ENABLE bit.

4.1 Crossing between the clocks
-------------------------------

The configuration (CANCEL_EN, THRESHOLD and BIST start requests) crosses from
hclk to clk_dsp, and the counters and BIST results cross back, through a
four-phase request and acknowledge handshake that runs continuously. Each
round copies the whole configuration into the clk_dsp domain and takes a
snapshot of the clk_dsp counters back. A round takes at most 16 hclk cycles
with both clocks at their nominal rates.

A write to CONTROL, THRESHOLD or BIST_CONTROL is held with ``hreadyout`` low
until a round that started after the write has completed, so a completed
write has reached the clk_dsp domain. The wait is at most 36 hclk cycles. If
the clk_dsp domain is in reset, the write completes without waiting, and the
value is sent by the first round after that reset ends. The hclk domain sees a
datapath reset through a two-flop synchronizer, which ``hresetn`` restarts, so
a write whose address phase is taken at one of the first 3 hclk edges after
``rst_dsp_n`` falls, or at one of the first 2 after ``hresetn`` rises, may
still wait up to 3 cycles. With the synchronizer's first stage settling
cleanly, only the first 2 edges after either reset see a wait, of 2 cycles.
The third edge after ``rst_dsp_n`` falls and the third cycle of wait allow
for that stage going metastable.

The counters and BIST_RESULT read through AHB are the last snapshot, at most
36 hclk cycles old.

4.2 Configuration timing
------------------------

The datapath copies CANCEL_EN and THRESHOLD at the edge at which a range
bin's last beat is transferred. A write that completed on AHB before that
edge applies to that bin. A write that completes after it applies to the
next bin at the latest. A bin whose last beat arrives after a datapath reset
always uses the current register values, because a bin takes at least 2,048
cycles to arrive.

5 Resets
========

Both resets are active low and asserted asynchronously. ``rst_dsp_n`` is
released inside through a two-flop synchronizer on clk_dsp. ``hresetn`` acts
on the hclk logic directly, since the AHB fabric releases it synchronously to
hclk. Each reset may be applied alone or with the other, in any order. At
power-up both must be applied, since the crossing keeps a copy of the last
counts through ``hresetn`` and only a datapath reset starts a new count.
When both are low together at power-up, a four-state simulation also
starts the crossing from a known state.

The effect of each reset alone is listed below.

=============  ======================================================================
Reset          Effect
=============  ======================================================================
rst_dsp_n      Every clk_dsp register returns to its reset state. The partial bin and
               every bin in flight are lost. ``s_axis_tready`` and ``m_axis_tvalid``
               go low at once, so an output packet in progress ends without
               ``m_axis_tlast``. The counters, ``bist_done`` and ``bist_fail``
               become 0. The registers in the hclk domain keep their values, the
               counters read 0 after the next round, and no STATUS bit is set by
               that drop. AHB transfers go on.
hresetn        Every hclk register returns to its reset value, STATUS is cleared and
               ``irq`` goes low. A transfer in progress is abandoned. The datapath
               goes on, and the reset values of CONTROL and THRESHOLD reach it by
               the first round after the reset. Bins whose last beat comes before
               that use the previous values. An event that the datapath counts
               after ``hresetn`` rises sets its STATUS bit. The counts that the
               first round after the reset brings in set no bit by themselves.
=============  ======================================================================

The minimum low time is 2 clk_dsp cycles (16.7 ns) for ``rst_dsp_n`` and
1 hclk cycle (10 ns) for ``hresetn``. The handshake recovers from either
reset at any point of a round, so no longer reset is needed for it. Each
side starts a round only once it sees the other side's signal low.

After ``rst_dsp_n`` rises, ``s_axis_tready`` is high at the 4th or 5th
clk_dsp edge, where a beat offered from the first cycle is taken, unless a
BIST run starts (section 6). A transfer whose address phase is
in the first hclk cycle after ``hresetn`` rises is taken.

6 Memory BIST
=============

A BIST run tests all eight macros in parallel with March C- through their
own BIST ports. It is requested by a rising edge of ``bist_start``, which is
synchronized inside, or by writing 1 to BIST_CONTROL.START. ``bist_start``
must stay high for at least two clk_dsp periods (16.7 ns), and low as long
before its next rising edge. A shorter pulse may be missed, and a missed
start changes nothing, so ``bist_done`` and BIST_RESULT still show the
previous run's result. A ``bist_start`` that is high when ``rst_dsp_n``
rises counts as a rising edge.

A request is accepted only when the datapath is idle, that is with no bin in
flight from its last input beat to its last output beat, no partial bin in
the ingress, no discard after a missing ``s_axis_tlast`` in progress and no
run in progress. An accepted request holds
``s_axis_tready`` low, lowers ``bist_done``, runs for about 5,130 cycles,
then raises ``bist_done`` with ``bist_fail`` and BIST_RESULT set from the
result, and releases the input in the cycle after ``bist_done`` rises. A
request that is not accepted changes
nothing but the refused count and STATUS.BIST_REFUSED.

MEN and BIST_MEN of every macro are low around every change of BIST_EN, as
the macro datasheets require. Where a macro first samples the new BIST_EN
at clock edge k, both are low at edges k-2 to k+1. The exception is
``rst_dsp_n`` falling during a run. It clears BIST_EN with the enables at
once, the run is lost, and the contents that it leaves are not read. A run
leaves the macros' contents undefined, which no later bin reads.

7 Test mode
===========

``test_mode`` is 1 during scan test and 0 in operation. In test mode the
reset synchronizer is bypassed, so ``rst_dsp_n`` acts directly, and every
macro enable is held low. ``scan_en`` is the test enable of every clock gate
and the shift enable of every scan flip-flop. There are 8 scan chains, from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are clocked by clk_dsp and
chain 7 by hclk. Scan shift runs at 25 MHz on both clocks.

8 Shared resources
==================

Where requests can meet on one address or resource, the outcome is listed
below.

===========================================  ============================================================
Requests                                     Outcome
===========================================  ============================================================
AHB write of CONTROL or THRESHOLD against    the write applies to that bin if it completed before the
a bin's last beat                            beat's edge, else to that bin or the next (section 4.2)
AHB write of 1 to a STATUS bit against its   the bit stays set
event in the same cycle
BIST start while a bin is in flight          refused, counted, STATUS.BIST_REFUSED set, every bin exact
Output backpressure beyond 3,500 cycles a    the FFT stalls before its last stage, then admission waits;
bin                                          no data lost, later latency grows until the stall ends
rst_dsp_n during a configuration round       the round restarts from the clk_dsp side; the value reaches
                                             the datapath by the next completed round
hresetn during a round                       the hclk side starts again once the clk_dsp side's
                                             acknowledge is low
BIST start by pin and by register together   one request when both reach the datapath in the same
                                             clk_dsp cycle. Otherwise the later start is refused
                                             while the first is taken or runs
Both ports of an FFT bank                    port A reads, port B writes, never one address in a cycle
Both ports of a spectrum macro               both write during the last FFT stage or both read during
                                             output, never both in one cycle
Chirp buffer                                 the ingress writes one buffer while the projection reads
                                             the other
===========================================  ============================================================
