.. ============================================================================
.. spec.rst : RIM block specification and implementation plan
.. ============================================================================

=============================================
RIM Slow-Time Interference Mitigator
=============================================

1 Design
========

RIM sits between the radar-cube DMA and detection in a 77 GHz corner-radar SoC.
For each range bin it takes 256 chirps of four receive channels, forms their
4x4 spatial covariance, finds the dominant eigenvector by eight power
iterations with block-floating normalization, and projects that eigenvector
out of every chirp when its share of the trace passes a programmed threshold.
It then runs a 256-point radix-2 Doppler FFT on each channel and streams the
spectrum out with per-channel block exponents and the cancel flag.

The block is one flat level (top module ``rim``) in IHP SG13G2, with eight
SRAM macros. The datapath runs on ``clk_dsp`` at 120 MHz. The AHB-Lite
register file runs on ``hclk`` at 100 MHz, asynchronous to ``clk_dsp``.

The sustained rate is one bin every 4,400 ``clk_dsp`` cycles. The latency from
a bin's last input beat to its first output beat is the constant given in
section 4.3.

1.1 Units
---------

The units and their main resources are listed below.

============================  ==========================================================  =============================
Unit                          Function                                                    Main resources
============================  ==========================================================  =============================
Ingress                       AXI4-Stream input, bin framing and admission, SEC-DED       2 encoders
                              encode, chirp buffer write
Covariance accumulator        16 real accumulators of R over 256 chirps                   4 real 14x14 multipliers
Power-iteration engine        normalization of R, start vector, 8 iterations,             1 complex 16x16 multiplier
                              Rayleigh quotient, threshold decision, reciprocal
Projection                    chirp buffer read, SEC-DED decode and correction,           P complex multipliers (P = 2)
                              projection or bypass, FFT slot write
FFT engine                    in-place radix-2 DIF, one butterfly a cycle,                1 complex 16x16 multiplier
                              per-channel block floating point, twiddle table
Egress                        spectrum read, AXI4-Stream output, TUSER                    4 read ports
Register file and crossing    AHB-Lite slave, status, interrupt, clock-domain crossing    handshake of two levels
Memory BIST                   March C- on all eight macros through their BIST ports       1 controller
Bin sequencer                 fixed schedule of each bin, interlocks, clock gate enables  counters
============================  ==========================================================  =============================

P is the number of projection complex multipliers. The requirements allow
2 or 3, and the first synthesis set it to 2 (section 6.1).

2 Arithmetic
============

All quantities are two's complement integers. ``a >>> s`` is an arithmetic
shift right by s bits, which rounds toward minus infinity. ``sat16(a)`` limits
a to the range -32768 to 32767. Complex operations act on the real and
imaginary parts separately unless stated. The reference model implements
exactly these formulas, and the RTL matches it bit for bit.

2.1 Input samples
-----------------

Each input beat carries one chirp. Channel c (0 to 3) of chirp n (0 to 255)
is x\ :sub:`c`\ [n] = I + jQ, with I and Q 14-bit signed.

2.2 Chirp buffer code
---------------------

Each chirp is stored as two 64-bit words, which hold channels 0 and 1
(word 2n) and channels 2 and 3 (word 2n+1). A word carries 56 data bits, a
(63,56) extended Hamming code shortened from (64,57), and one unused bit.

==========  ==========================================================
Word bits   Contents
==========  ==========================================================
27:0        first channel, I in bits 27:14, Q in bits 13:0
55:28       second channel, same layout
61:56       Hamming check bits c0 to c5
62          overall parity c6
63          written as 0, not read
==========  ==========================================================

Data bit d\ :sub:`i` (word bit i, i = 0 to 55) takes Hamming position
pos(i), the (i+1)-th integer of 3 or more that is not a power of two, so
pos(0) = 3 and pos(55) = 62. Check bit c\ :sub:`j` (j = 0 to 5) is the XOR
of every d\ :sub:`i` whose pos(i) has bit j set. c6 is the XOR of word bits
61:0, so the XOR of bits 62:0 of a written word is 0.

On a read, the syndrome s has bit j equal to the stored c\ :sub:`j` XOR the
c\ :sub:`j` recomputed from the read data bits, and p is the XOR of read
bits 62:0. The outcome is given below.

======  ===========================  ===============================================
p       s                            Outcome
======  ===========================  ===============================================
0       0                            no error
1       0, 1, 2, 4, 8, 16 or 32      single error in a check bit, data used as read,
                                     counted as corrected
1       pos(i) for some i            data bit i inverted, counted as corrected
1       63                           uncorrectable, counted as a double error
0       not 0                        uncorrectable, counted as a double error
======  ===========================  ===============================================

An uncorrectable word passes both samples to the projection as read, and
counts as a double error (revision A). Revision B zeroes both samples of such
a word instead (section 8).

2.3 Covariance
--------------

For every chirp the accumulator adds, for each channel i and each pair
i < j,

- D\ :sub:`i` += I\ :sub:`i`\ :sup:`2` + Q\ :sub:`i`\ :sup:`2`
- C\ :sub:`ij` += I\ :sub:`i` I\ :sub:`j` + Q\ :sub:`i` Q\ :sub:`j`
- S\ :sub:`ij` += Q\ :sub:`i` I\ :sub:`j` - I\ :sub:`i` Q\ :sub:`j`

which are the diagonal, real and imaginary parts of R = sum of x x\ :sup:`H`.
The 16 accumulators are 37 bits wide and cleared at the first chirp of a bin.
Both channels at -8192-j8192 for 256 chirps give C = 2\ :sup:`35`, which
needs 37 bits with the sign.

2.4 Normalized matrix
---------------------

The block exponent e is the smallest value from 0 to 22 for which all 16
accumulators shifted by ``>>> e`` lie within -16384 to 16383. The normalized
matrix A has

- A\ :sub:`ii` = D\ :sub:`i` >>> e
- A\ :sub:`ij` = (C\ :sub:`ij` >>> e) + j(S\ :sub:`ij` >>> e) for i < j
- A\ :sub:`ji` = (C\ :sub:`ij` >>> e) - j(S\ :sub:`ij` >>> e)

The shift comes before the conjugate, so A stays exactly Hermitian.

2.5 Vector normalization
------------------------

norm(u) scales a vector of four complex values so that its largest part uses
the full 16-bit range. Let L be the smallest width b for which all eight
parts lie within -2\ :sup:`b-1` to 2\ :sup:`b-1` - 1. If every part is 0,
norm(u) is 0. Otherwise s = L - 16, and each part becomes ``part >>> s`` for
s of 0 or more, or ``part << -s`` for negative s. A nonzero result has a
part of magnitude at least 2\ :sup:`14`.

2.6 Power iteration and decision
--------------------------------

The start vector is column k of A, where A\ :sub:`kk` is the largest diagonal
entry (the lowest k on a tie), so v\ :sub:`0` = norm(A\ :sub:`0k`,
A\ :sub:`1k`, A\ :sub:`2k`, A\ :sub:`3k`). This column cannot be orthogonal
to an eigenvector that holds more than three quarters of the trace, which a
fixed start vector can be. Below that share the start column can be
orthogonal to the dominant eigenvector, so thresholds under 0xC000 can miss
an interferer (channel 0 at +-5000 alternating with channels 1 to 3 at 4000
holds 0.658 of the trace in its dominant eigenvector, and the iteration finds
only 0.342).

For t = 1 to 8, u\ :sub:`t` = A v\ :sub:`t-1` in exact integer arithmetic,
and v\ :sub:`t` = norm(u\ :sub:`t`). The eigenvector estimate is
v = v\ :sub:`8`.

The decision uses the Rayleigh quotient of v\ :sub:`7`, whose product
u\ :sub:`8` the last iteration already forms:

- num = Re(sum over i of conj(v\ :sub:`7,i`) u\ :sub:`8,i`)
- N\ :sub:`7` = sum over i of \|v\ :sub:`7,i`\|\ :sup:`2`
- tr = sum over i of A\ :sub:`ii`

The bin is cancelled when CANCEL_EN is 1, num > 0 and
num x 2\ :sup:`16` > THRESHOLD x N\ :sub:`7` x tr, all exact. THRESHOLD is
the unsigned 16-bit share of the trace in units of 2\ :sup:`-16`. The two
sides of the comparison need 66 and 65 bits.

2.7 Projection
--------------

With N\ :sub:`8` = sum of \|v\ :sub:`i`\|\ :sup:`2`, the reciprocal is
G = floor(2\ :sup:`46` / N\ :sub:`8`) (0 when N\ :sub:`8` is 0), and the
projection vector is w\ :sub:`i` = sat16((v\ :sub:`i` G) >>> 17) for each
part. Since N\ :sub:`8` is at least 2\ :sup:`28`, G is at most 2\ :sup:`18`
and fits in 19 unsigned bits. Only w saturates in practice, at
v = (16384, 0, 0, 0). The bounds of section 2 keep every other ``sat16`` of
sections 2.7 and 2.8 from acting (\|t\| is at most 23,170, \|y\| at most
31,362), so the RTL may leave those out.

For each chirp of a cancelled bin, with x\ :sub:`i` the decoded samples,

- p = sum over i of conj(w\ :sub:`i`) x\ :sub:`i`
- t = sat16(p >>> 15)
- y\ :sub:`i` = sat16(x\ :sub:`i` - ((v\ :sub:`i` t) >>> 14))

For a bin that is not cancelled, y\ :sub:`i` = x\ :sub:`i`, sign-extended
to 16 bits, with the same latency.

2.8 FFT
-------

Each channel's 256 values y[n] are transformed in place by an 8-stage
radix-2 decimation-in-frequency FFT. Stage s (0 to 7) has span
h = 128 >> s, and its butterfly b (0 to 127) takes points a and a + h, where
a is b with a 0 bit inserted at bit position 7 - s. The twiddle index is
k = (a mod h) << s.

Before each stage, every value of the channel is shifted by its block shift
sh, chosen from the channel's values at the stage's input:

- sh = 2 if any part lies outside -16384 to 16383
- sh = 1 if any part lies outside -8192 to 8191
- sh = 0 otherwise

With inputs A and B after the shift, the butterfly gives

- A' = sat16(A + B)
- B' = sat16(((A - B) W) >>> 14), with the complex product exact

The twiddle W\ :sub:`k` has real part floor(16384 cos(2 pi k/256) + 0.5)
and imaginary part floor(-16384 sin(2 pi k/256) + 0.5). The channel's block
exponent E is the sum of its eight shifts. E is at most 15, because the
twiddles of stage 6 are exactly 1 and -j, so the shift before stage 7 is at
most 1. Output bin k of the
channel is the value at point bitrev8(k), and approximates 2\ :sup:`-E` times
the DFT of y at Doppler bin k.

3 Memories
==========

The eight macros and their use are listed below.

=========  ===================================  ===========================================  ===========  ==========
Instance   Macro                                Contents                                     Writers      Readers
=========  ===================================  ===========================================  ===========  ==========
cb0, cb1   RM_IHPSG13_1P_512x64_c2_bm_bist      chirp buffer, one bin each, ping-pong        ingress      projection
fw0, fw1   RM_IHPSG13_2P_512x32_c2_bm_bist      FFT slot 0, banks 0 and 1                    projection,  FFT
                                                                                             FFT
fw2, fw3   RM_IHPSG13_2P_512x32_c2_bm_bist      FFT slot 1, banks 0 and 1                    projection,  FFT
                                                                                             FFT
sp0, sp1   RM_IHPSG13_2P_512x32_c2_bm_bist      spectrum, channels 0 and 1 in sp0,           FFT last     egress
                                                2 and 3 in sp1                               stage
=========  ===================================  ===========================================  ===========  ==========

Bins alternate between the two chirp buffers and between the two FFT slots,
so consecutive bins never share either.

3.1 FFT working memory
----------------------

Point p (0 to 255) of channel c lies in bank p[7] XOR p[6] XOR ... XOR p[0]
of the bin's slot, at address {c[1:0], p[7:1]}. A word holds I in bits 31:16
and Q in bits 15:0. The two points of a butterfly differ in one bit, so they
lie in different banks. In every cycle each bank takes at most one read on
port A and one write on port B.

The projection writes chirp n to point n of each channel through port B of
the bank of n, one word a cycle. The FFT runs its 32 passes in the order
stage 0 of channels 0 to 3, then stage 1 of channels 0 to 3, and so on, with
one butterfly a cycle. A pass reads a channel's points three passes after its
previous stage wrote them, so no pass waits for another's writes and no port
reads an address that the other port writes in that cycle.

3.2 Spectrum buffer
-------------------

Stage 7 writes point p of channel c to sp0 (channels 0 and 1) or sp1
(channels 2 and 3) at address {c[0], p}, through both ports, since it
produces two points a cycle. The egress reads all four channels of one
Doppler bin in a cycle, through both ports of both macros. Stage 7 of a bin
starts only when the egress has read the whole previous bin, so the FFT's
writes and the egress's reads never overlap.

3.3 Macro pins
--------------

DLY and BM pins are tied high. The BIST_CLK pins take the same clock as CLK.
Every macro's read data is registered at its pin edge with no logic in
between, because CLK to DOUT is 6.4 to 6.9 ns at the slow corner. In test
mode the macro enables (MEN and BIST_MEN) are held low.

4 Schedule
==========

4.1 Ingress and admission
-------------------------

The ingress accepts at most one beat in every 8 cycles, which is the
covariance accumulator's rate. Beats 0 to 254 of a bin are accepted whenever
that rate allows. Beat 255, the last, is admitted only when all of the
following hold:

- 4,400 cycles have passed since the previous admitted last beat
- the FFT engine has finished the previous admitted bin, or is working on
  it with at most 1,440 cycles of its schedule left and either is already
  in its last stage or the egress has read the whole bin before it
- the memory BIST is not running

``s_axis_tready`` is held low until then. The second condition means that a
bin admitted after a long output stall again has the constant latency of
section 4.3 (the FFT of the previous bin ends before this bin's projection
does), and that the FFT slot that this bin's projection writes is no longer
read. A condition on the engine alone would not do: with the engine still on
bin k-1 and bin k waiting, bin k+1 would write bin k-1's slot. At the sustained rate the FFT has 1,241 cycles left when the next last
beat arrives, so the condition costs no throughput.

4.2 Bin schedule
----------------

The cycle at which a bin's last beat is transferred is T0. From then the bin
runs on a fixed schedule, whatever its data and its cancel decision.

======================================================  ================  ==========
Step                                                    Cycles from T0    Length
======================================================  ================  ==========
Covariance of the last chirp and hand-off of A          0 to 12           12
Start vector, 8 iterations of 24 cycles, decision,      12 to 346         334
reciprocal and w
Margin before the projection                            346 to 392        46
Projection, 256 chirps at 4 cycles, pipeline drain      392 to 1,441      1,049
FFT, 32 passes of 128 butterflies, pipeline drain       1,441 to 5,641    4,200
Egress read and output register                         5,641 to 5,648    7
======================================================  ================  ==========

The margin absorbs up to five more pipeline stages in the iteration loop,
where each added stage costs eight cycles.

The FFT of a bin starts only when its slot has been written and the engine is
free, and enters its last stage only when the egress has read the whole
previous bin. Both hold on schedule unless output backpressure passes the
limit of section 4.4.

4.3 Latency and throughput
--------------------------

The latency L is the number of ``clk_dsp`` rising edges from the edge at which
a bin's last beat is transferred to the first edge at which ``m_axis_tvalid``
is sampled high for that bin's first output beat. L is exactly 5,648 cycles,
below the limit of 6,500, for back-to-back and sparse input alike, since the
schedule starts at the last beat and the covariance keeps pace with the
input.

Each resource finishes one bin within the 4,400-cycle period. The FFT binds
at 4,096 butterfly cycles and 4,200 with its pipeline.

4.4 Output backpressure
-----------------------

At the sustained rate the egress has 3,776 cycles, from the bin's first
output beat, to read the bin before the next bin's last FFT stage. The
admission rule of section 4.1 makes beat 255 of bin k wait until the egress
has read bin k-2, which leaves 8,800 - 5,648 - 256 = 2,896 stall cycles a
bin at the sustained rate. The rate of one bin per 4,400 cycles holds while
``m_axis_tready`` is low for at most 2,896 cycles during each bin's output.
Up to 3,500 the latency stays constant, but the admission of later bins
waits, so ``s_axis_tready`` is held low longer. Longer backpressure stalls the FFT
before its last stage and then the admission of later bins. No data is lost,
but the latency of the bins that are delayed grows. Bins admitted after the
stall ends have the constant latency again.

5 Clocks, resets and modes
==========================

The two clocks are listed below.

=========  =================  ===============  ==================================================
Clock      Period in func     Period in shift  Domain contents
=========  =================  ===============  ==================================================
clk_dsp    8.333 ns           40 ns            datapath, memories, sequencer, BIST, clk_dsp half
                                               of the crossing
hclk       10 ns              40 ns            AHB-Lite register file, interrupt, hclk half of
                                               the crossing
=========  =================  ===============  ==================================================

The clocks are asynchronous. Every signal that crosses between them goes
through a two-flop synchronizer, or is a word held stable under a
synchronized request or acknowledge (interface specification, section 4.1).
Each crossing is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` of one destination period, with ``set_false_path
-hold``.

``rst_dsp_n`` is asserted asynchronously and released through a two-flop
synchronizer on clk_dsp. ``hresetn`` resets the hclk logic directly, since
the AHB-Lite fabric releases it synchronously to hclk. A local synchronizer
would hold the register file in reset for two more edges and lose an access
in the first cycle after reset. Its recovery and removal are timed from the
port with the AHB-Lite budget of 5.0 ns. What each reset alone does, and the
minimum lengths, are given in the interface specification, section 5.

The sign-off modes are ``func`` (``scan_en`` 0, ``test_mode`` 0) and
``shift`` (``scan_en`` 1, ``test_mode`` 1, both clocks at 40 ns).

5.1 Clock gating
----------------

The datapath registers of each unit sit behind a clock gate
(``sg13g2_slgcp_1`` in a wrapper, test enable on ``scan_en``). Each unit
opens its gate from its start until its last datapath update. The
sequencer, the ingress control and admission timer, both halves of the
crossing, the reset synchronizer, the register file and the BIST controller
run on the free-running clocks, so a configuration write, the admission
timer and a BIST run never wait on a closed gate.

5.2 Transition limits
---------------------

The constraints of both modes limit the transition time at every pin, at
every corner. The two limits are listed below.

==============================  =======  ======================================================
Pins                            Limit    Constraint
==============================  =======  ======================================================
Every data pin, ports included  1.0 ns   ``set_max_transition 1.0 [current_design]``
Every clock path pin            0.25 ns  ``set_max_transition -clock_path 0.25 [all_clocks]``
==============================  =======  ======================================================

The data limit is about 12% of the clk_dsp period. Slow edges on long wires
are the nets most exposed to coupling noise, and no analysis in this flow
computes that noise, because OpenSTA has no noise or delta-delay analysis.
Delays are also least accurate near the last point of the Liberty tables
(2.507 ns at the slow corner), where such edges fall. A chip's timing
applies a transition limit of its own and would otherwise find these pins
inside the block. Liberty's tighter pin limits still hold, such as the
0.595 ns of the SRAM inputs at the slow corner.

The clock limit holds on both networks, clk_dsp and hclk, from the clock
ports through the trunk, buffers, clock gates and muxes to the register,
latch and macro clock pins. The trees are built to a tighter target
(section 6.5).

The scan-enable and test-mode networks are held constant by case analysis
in each mode, and the data limit covers them as well, because OpenSTA's
slew check reads pins held constant by case analysis (DR-35).

The limits are judged in the three ways listed below. A pin over its limit
in any of them fails ``make signoff``.

================================  ==============================  ========================  ===================================
Check                             Parasitics                      Corners and modes         Pins
================================  ==============================  ========================  ===================================
Sign-off ``electrical``           extraction without fill         every corner, func and    every pin, against Liberty's and
                                                                  shift                     the constraints' limits
Filled timing                     grounded fill on late paths,    slow and fast, func and   every pin, 0 over
                                  no fill on early paths          shift
Clock-slew check                  grounded fill on late paths     slow, typical and fast,   every pin of both clock trees,
                                                                  func and shift            over 0.25 ns fails
================================  ==============================  ========================  ===================================

The filled timing is that of section 6.9 (``make filled-timing``). The
clock-slew check (``make clock-slew``, ``scripts/check_clock_slew.py``)
reads the slew at every pin of the clock trees, buffers, clock gates, muxes
and clock pins alike, on each final layout. Its self-test must see it fail
on a bad input. OpenSTA reads the ``-clock_path`` limit but does not apply
it to clock pins: on release 1.2's revision A with fill at slow,
``report_check_types -max_slew`` listed none of the 17 clock pins over
0.25 ns (run 025). The clock limit is therefore judged by the clock-slew
check, and the flow reads clock-pin slews itself.

6 Size and floorplan
====================

6.1 Size
--------

The first synthesis of the full RTL (run 001 in runs/) counted the cells of
each unit, listed below without the buffers that ABC leaves.

=========================================  =======  =====  ========
Unit                                       Cells    Flops  Estimate
=========================================  =======  =====  ========
Projection                                 16,995   628    10,000
Power iteration                            12,713   1,109  6,200
Covariance accumulator                     12,181   1,195  6,000
FFT engine                                 9,109    606    7,000
Egress, register file and crossing         3,044    1,001  2,500
Ingress                                    771      157    1,200
Memory BIST                                532      54     800
Sequencer, SRAM wrappers and top level     1,011    556
Total                                      56,356   5,306  34,000
=========================================  =======  =====  ========

The count is above the requirements' estimate of 31,000 at P = 2, so P stays
at 2, and the planned size of this specification is corrected to about
56,000 cells. A third projection multiplier would not shorten the projection
either, since the four words of a chirp go to one bank port of the FFT slot,
one a cycle. The count is high against the estimate because the kit has no
adder or multiplexer wider than four inputs, so each multiplier, each wide
accumulator and each operand selector maps to many small cells. The
standard-cell area (784,171 um2 after tie cells are split) is close to the
plan's 0.75 mm2.

6.2 Outline
-----------

The outline is a 2:1 rectangle, long axis east-west, sized for 52%
utilization counted as standard cells without fill or decap, plus macros,
over the core. With the macros' 1,204,106 um2, the synthesized cells with
scan flip-flops (868,591 um2), 7% growth at placement (6.3 to 7.2% measured
in runs 002 to 004) and 12% for the clock tree, hold buffers, repair and
antenna diodes, the core is

    (1,204,106 + 868,591 x 1.07 x 1.12) / 0.52 = 4,326,000 um2

which rounds to 2,941.0 x 1,470.4 um in whole rows and sites (run 004). The
flow derives the outline from the synthesized netlist in the same way at
every run (``flow/floorplan.tcl``), and the outline is frozen at RTL freeze.

The routed layout of release 1.0 (run 013) measured 51.3% utilization, with
1,015,289 um2 of standard cells: a growth of 17.0% over the frozen RTL's
scan netlist (867,964 um2), against 19.8% for the two allowances together.
The spare cells of section 6.7 raise the routed layout of
release 1.1 (run 016) to 51.6%, with 1,028,175 um2 of standard cells, in
the same outline.

6.3 Macro and pin placement
---------------------------

The data flows from west to east, and the FFT engine sits in the middle of
the six macros that it drives.

- North row: fw0, fw2 and sp0 in R0, flush with the north and east core
  edges and 40 um apart, pins facing south.
- South row: fw1, fw3 and sp1 in MX, pins facing north. Each FFT slot has
  one bank in each row.
- West island: cb0 (R0) over cb1 (MX), nested between the rows, with a
  channel between their pin edges for the ingress writes and the projection
  reads.
- The covariance accumulator takes the south-west corner, the register file
  and the power-iteration engine the north-west corner, the projection the
  band east of the island, the FFT the middle band, and the egress the east
  band between sp0 and sp1.
- Pins: ingress on the west edge at the island's height, egress on the east
  edge between the rows, AHB-Lite and ``irq`` on the north edge west of fw0,
  scan, BIST, ``clk_dsp`` and ``rst_dsp_n`` on the south edge west of fw1.

Each macro has a halo free of standard cells, and soft blockages keep the
placer out of the channels between macros, so that global routing does not
overflow at their mouths.

6.4 Routing and power grid
--------------------------

Signals use Metal1 to Metal5. The router takes Metal2 to Metal5, and Metal1
carries the cells' pins and the rails. Macros block Metal1 to Metal4, so routing over
them is on Metal5 only. The Metal1 rails join the TopMetal1 straps, which
are the block's supply pins, through via stacks. Metal5 straps cross the
macros' Metal4 supply stripes and join the TopMetal1 straps above.
TopMetal2 belongs to the chip and carries nothing of the block, so its
wide-line spacing rule (TM2.bR) does not arise in the block. The static IR
drop limit of 3% of the supply on VDD and on VSS is judged with the supply
fed at the points where the chip's TopMetal2 straps would cross the block's
TopMetal1 straps.

OpenRCX orders each routed wire into a tree from its driver before it
extracts it, and on some shapes the ordering leaves the tree in pieces. In
run 029 a spare tie net, routed and connected, whose Metal2 branches met at
a via point, was read with its driver cut off. The final stage of each
revision therefore orders a copy of the layout in the same way, encodes
every net that comes out in pieces again as one tree from its driver with
the same shapes (``flow/wire_order.py``), and fails if any such net is left.

The kit limits the ratio of metal to gate area on a gate's net to 200,
summed from Metal1 up to each layer (rule Ant.b). A layer is etched before
the layers above it exist, so a driver or diode protects a gate only on the
layers whose metal joins it: a net that reaches its driver through Metal5
leaves its Metal4 unprotected. The router's ``check_antennas`` and
``repair_antennas`` read an SRAM input's gate area from the macro's LEF but
not the macro's own wiring, which on the 2-port macro is 16.38 um2 of Metal2
on 0.20 um2 of gate, 41% of the limit. The global routing stage therefore
puts a diode (``sg13g2_antennanp``) beside every SRAM input pin, in the rows
just past the pin-edge halo, and beside every flip-flop input that an SRAM
output drives, after its timing repair and before ``repair_antennas``,
which then repairs by diodes alone: a jumper to a higher layer between a
pin and the diode beside it leaves the layers below the jumper unprotected
at the pin. A
tied SRAM pin has a tie cell of its own at the pin (``repair_tie_fanout
-separation 0`` in the floorplan stage), whose
output diffusion, joined by Metal1 and over the 0.16 um2 that the rule
takes as a diode, serves as the pin's diode. The routed rounds and the
closure give a diode to any SRAM net that their repair buffers
(``flow/macro_diodes.tcl``).

A diode protects the pin only from the layer at which detailed routing joins
it to the pin's wire, and the router can join it through a higher metal than
the pin's trunk (run 036: a Metal4 stub under a 340 um Metal3 trunk, 205.7
on Metal3). The antenna stage after the closure therefore takes the deck's
sum for every SRAM input from the routed wires, each layer's metal on the
piece that the layers up to it join to the gate, with the SRAM's own metal
from its LEF (``flow/antenna_pins.py``). Each pin over 150 gets a
``sg13g2_buf_4`` of its own just past the halo, so that the SRAM gate keeps
a net of a few tens of microns and the long wire ends on the buffer
(``flow/antenna_eco.tcl``). The stage fails if any SRAM pin then reaches
200, and revision B's ECO is held to 200 by the same script. On the layouts
of runs 034 to 036 the script gave the deck's failing gates and no others,
within 1.0 of the deck's ratios.

The antenna check (``make antenna-check`` and
``antenna-check-revb``, in ``make signoff``) runs the kit's antenna deck on
each filled GDS, with the SRAMs' own layout in it, edited so that a
diffusion takes a layer's metal out of the sum only where the metal up to
that layer joins it and every gate is held to the limit of 200
(``scripts/check_antenna.py``). It fails on any gate that the deck reports.

6.5 Clock trees
---------------

The clock tree of clk_dsp has a trunk from the south pin to the die centre
and leaves of at most 7 sinks, one below Liberty's fanout limit of 8, so any
leaf can take one more flip-flop in an ECO. The SRAM macro clock pins lead
the register leaves by about 1.0 ns at the slow corner, because macro DIN
needs up to 1.05 ns of hold and ADDR up to 0.85 ns there. The macro clock
pins have a tree of their own, tapped where the trunk ends: it splits the
macros into columns before rows, so that its drivers stand in the
macro-free band across the middle of the core, and delay cells at its root
set the lead. hclk has its own small tree in the north-west corner.

Both trees are built to a transition of 0.20 ns at the slow corner on the
clock tree stage's estimate, under the limit of 0.25 ns (section 5.2).
Sign-off's clock-pin check asks for 150 ps at the typical corner, and the
library's edges are about 1.5 times slower at slow than at typical
(``buf_8`` at 187 fF gives 0.162 ns against 0.105 ns), which puts that check
near 0.23 ns at slow. Routing and fill then add to the estimate: in run 009
a macro clock net estimated at about 600 um routed at 1,269 um. The
resizer leaves clock nets alone, so no data repair can mend a clock edge.
Clock-pin slews are therefore reported after global routing and after
detailed routing, and a net over its stage's target is mended in the tree.
A buffer takes the next size up to ``buf_16``, and a ``buf_16`` gets a
second ``buf_16`` halfway to its farthest load, which takes every load
nearer to it than to the driver. The port's first buffer moves beside the
pin. Only nets over 300 um are mended before routing, where a short net's
slow edge comes from the estimate's view of its pins, and nets over 200 um
in the routed rounds, whose edges are extracted (in run 029 a 274 um net
left at 0.232 ns read 0.245 ns with fill). The macro tree is left whole
because delay cells at its root set its lead. The targets are 0.20 ns at
the clock tree stage and 0.22 ns after global routing on their estimates,
and 0.23 ns on the extraction of the routed rounds, where a new buffer is
routed with the round's other changes. Run 029 needed that: a ``buf_16``
net of four leaf buffers, 0.197 ns on the global routing estimate, read
0.259 ns when routed. Each stage mends once, because OpenSTA does not bring a session's
clock slews up to date after that session's own edits, and the next stage
reads the tree afresh. The SRAM clock lead and the skew are measured again
after each stage.

6.6 RTL freeze
--------------

The RTL is frozen at commit d8d2fb0. Its last change registers the power
iteration's choice of start column in two stages, since the sign-off of run
008 missed setup on that path by 1.062 ns. The schedule is unchanged.

Synthesis of the frozen RTL (run 009) gives 60,062 cells and 788,974 um2 of
standard-cell area, or 55,854 cells and 742,458 um2 without the buffers that
ABC leaves. With the growth allowances of section 6.2, 52% utilization gives
the same outline as before:

=============  ======================
Core           2,940.96 x 1,470.42 um
Die            2,961.12 x 1,493.10 um
=============  ======================

Any later RTL change needs a reason from a report, a review or a failing
test, and the commit gives it.

Release 1.2 changes the block exponent of the covariance unit, cycle for
cycle. With metal fill, the worst path of release 1.1 ran from an
``excess`` register through the 22-bit search for the highest bit of
``mask_final`` and the ``normalize`` select's fanout across the
chirp-buffer island to ``a_im23`` (+0.027 ns at the slow corner with the
first trial fill, against +0.129 ns without fill). Placement could not
shorten it, because the select's loads lie on both sides of cb1. Each
``excess`` register now holds a thermometer code (bit b set where the sign
differs in bit 14 + b or above), formed in the cycle of the addition, and
the exponent is the count of ones in ``mask_final``, two gate levels deep.
The exponent is the same in every cycle, the internal ``excess`` and
``mask`` contents differ, and the schedule and latency are unchanged. The
outline stays frozen: the floorplan keeps the core of the table above
whatever the synthesis estimate gives (2,933.28 x 1,466.64 um for the new
netlist).

A later change makes STATUS events that the datapath counts around
``hresetn`` set their bits, and only those (interface specification,
section 5). The hclk half of the crossing compares each snapshot with a
copy of the last snapshot that it took, which has no reset, so ``hresetn``
leaves it in place. Each snapshot also carries a one-bit token of the
datapath reset that its counts start from. The first capture after a
datapath reset takes the token opposite to the copy's, which the round's
configuration word reports, and keeps it until the next datapath reset. A
snapshot whose token matches the copy's is compared with the copy. One
whose token differs counts from zero, so its nonzero counts are events and
the drop to zero sets none. The copy's token has no hresetn reset either,
so the first round after ``hresetn`` sets a bit only for a count made since
the last snapshot taken, whatever point of a round the reset hit. The token
is reset only while both resets are low, as at power-up, so that a
four-state simulation starts from a known value. When the datapath reset
alone releases it, ``hresetn`` is still low and holds the rounds, so the
token's next state equals its state and the release has no timing against
hclk. The crossing list of the sign-off configuration names this path.

The crossing holds 74 registers without reset for the copy, the copy's
token on hclk, and the token and its flag on clk_dsp. Ports, registers,
schedule and latency are unchanged, and the block is laid out again from
synthesis with the same outline.

6.7 Spare cells
---------------

Spare cells are placed in revision A's base so that a later fix can be made
in metal only. They are added after global placement and before scan
stitching (``flow/spares.tcl``), at positions computed from the placement,
and the flow then places, builds the clock tree, routes and repairs around
them as around any other cell. The revision B set sits beside the
projection's 56 sample registers in the mouth of the chirp-buffer channel,
and the general set is spread over the standard-cell area.

===============  ====================================================  ======
Set              Cells                                                  Count
===============  ====================================================  ======
Revision B       ``nor2b_1``, one beside each sample register and        64
                 eight more
Revision B       ``buf_4`` for the flag's fanout                          9
Revision B       ``dlygate4sd3_1`` and ``dlygate4sd1_1``, two each        4
Revision B       ``antennanp``                                            4
Revision B       flag register ``sdfrbpq_2``                              1
General          clusters of ``nand2_1`` x2, ``nor2_1`` x2, ``inv_2``   550
                 x2, ``mux2_1``, ``xor2_1``, ``a21oi_1``,
                 ``o21ai_1``, ``buf_4``
General          ``sdfrbpq_1``, one in each cluster                      50
===============  ====================================================  ======

The general clusters lie on a square grid of 220 um (``RIM_SPARE_PITCH``),
centred on the core. A grid point takes a cluster, 45 x 8 um, unless the
cluster would overlap a macro with its halo, a soft blockage between the
row macros, or a macro's pin-access band, which reaches 20 um
(``RIM_SPARE_PIN_BAND``) beyond the 20 um halo on the macro's pin edge. The
rule gives 50 clusters and 682 spare cells with the revision B set, about
1% of the placed cells. Each revision B gate lies within 40 um of a sample
register.

Spare gates, buffers, delay cells and diodes have every input tied to a tie
cell of their group (at most eight pins a tie cell, Liberty's fanout limit)
and their outputs open. They and their tie cells and nets are dont_touch, so
no repair resizes or buffers them. Spare flip-flops are not dont_touch,
since the clock tree builder then could not connect them: each has D tied
low and RESET_B tied high, is clocked on a clk_dsp leaf (the flag register
on the projection's gated clock, as revision B's RTL has it) and sits on a
scan chain, so timing setup, the scan checks and the four-state check see
ordinary registers. The flag register carries the name that revision B's
synthesis gives the register, so revision B renames nothing, and in
revision A it is a register that no output observes.

A later fix uses spares as revision B does: it takes a spare's pins off
their tie net, connects them, destroys the wires of every changed net and
routes those nets again. A tie net left without loads stays on its tie
cell, so that every tie cell keeps its output net and the netlist of the
patched revision holds every cell of the base. ``scripts/check_spares.py`` checks the
sets on a database and lists every spare with its place and use.

6.8 Fill
--------

The block fills the layers that it draws: Activ, Metal1 to Metal5 and
TopMetal1. GatPoly needs no fill, since the cells give it 24.0% against a
global minimum of 15%. TopMetal2 belongs to the chip, and the block draws
neither wires nor fill on it. The fill is made by one scripted stage after
each revision's final database and is written only to the GDS, as shapes
on the kit's fill datatype 22 in the top cell ``rim``. The database carries
no fill, so sign-off's comparison of the database with the GDS is not
affected. The same stage draws the kit's nofill marker (datatype 23) over
the whole outline on each of those seven layers, so that the chip's fill
flow leaves them alone. TopMetal2 and GatPoly get no marker: TopMetal2 is
the chip's to fill, and the kit allows a GatPoly nofill area of at most
400 x 400 um (GFil.i).

Activ fill is made from the base alone (cells, macros and outline), so both
revisions carry the same shapes. It lies only where no cell, filler cell or
macro lies: in the band between core and die, in the macro halos and in
the row-free strips of the core. The legal area is cut into pieces of at
most 5 x 5 um on a 5.42 um grid, and pieces narrower than 1.0 um are
dropped. The metal fill is made from each revision's own wiring. Its legal
area is cut the same way, with the cell and slot of the table below, and
each piece keeps the shape of the legal area. Metal1 fill is a strip
1.3 um high in the middle of each stretch of filler cells, between the
rails. Metal1 to Metal4 fill stays off the macros, whose layouts block
those layers.

The keep-out from drawn metal is graded by net. The largest holds for
clock nets, for every net whose driver has less than 0.5 ns of setup slack
at the slow corner without fill, and for every signal wire in a macro's
pin-access band (40 um deep along the pin edge: the 20 um halo and the
20 um kept free of spare cells). The standard one holds for other signal
wires, and the kit's least (MFil.c, TM1Fil.c) for supply wires and the
cells' own metal. The settings per layer are given below, in um.

===========  =====  =====  =====  ========  ========
Layer        Cell   Slot   Least  Standard  Largest
===========  =====  =====  =====  ========  ========
Metal1       5.0    0.42   0.42   0.8       3.0
Metal2       5.0    0.42   0.42   0.7       3.0
Metal3       5.0    0.42   0.42   0.8       3.0
Metal4       5.0    1.2    0.42   1.5       3.0
Metal5       5.0    2.0    0.42   2.0       3.0
TopMetal1    8.0    4.0    3.0    3.0       3.0
===========  =====  =====  =====  ========  ========

TopMetal1 fill also keeps 1.0 um off the Metal5 signal wires below it.
The kit's density deck, run over the block's outline on each revision's
final GDS, must find the following. The kit's SRAM layouts carry 35 to 48%
on Activ and Metal1 to Metal4 and are counted as drawn.

====================  ====================  =========================
Layer                 Global density        Every 800 x 800 um window
====================  ====================  =========================
Activ                 35% to 55%            25% to 65%
Metal1 to Metal5      35% to 60%            25% to 75%
TopMetal1             25% to 70%            no rule
TopMetal2             printed, not judged   no rule
====================  ====================  =========================

An Activ global figure under 35% would be a listed miss with its cause,
since no cell, halo or outline may give way to Activ fill.

6.9 Timing with fill
--------------------

Fill in the GDS floats, and the extractor has no model for floating metal.
The block is therefore timed in bounds. The fill shapes are drawn into a
copy of the final database as wires of a ground net and extracted, which
gives the most capacitance that the fill can add. Each corner is timed in
one analysis with this extraction on late paths and the extraction without
fill on early paths (``read_spef -max`` and ``-min``), in func and shift,
each mode and corner in a session of its own. Launch and capture clocks
then take opposite bounds, and the clock path that they share is credited
with the difference. The analysis must give setup of 0 ns or better at
slow, hold of 0 ns or better at fast, no pin over its slew or capacitance
limit, the SRAM clock lead of section 6.5 within 0.70 to 1.30 ns and macro
hold met, in both revisions. Sign-off's own timing, without fill, must pass
as before.

The closure stage repairs revision A against the same bounds. It streams
and fills the routed layout as the final stage will, extracts that fill as
grounded wires and repairs setup to a margin of 0.15 ns, resizing gates
before it adds buffers, and hold to 0.05 ns. Ahead of that repair, each
gate on a path with less than 0.5 ns of slack whose output edge is slower
than 0.6 ns takes its next drive strength, or, where the library has none,
a buf_4 beside it that drives the net (run 021's worst path ended in an
xor2_1 driving 260 um of wire at 1.77 ns of slew). The margin covers the closure's
own reroute (0.075 ns in run 010) and leaves a reserve of 0.05 ns for
revision B, whose metal-only ECO reroutes about 155 nets and can resize
nothing. Revision B's remedies are its routing, its keep-out grading and the
spare set's delay cells.

Setup repair after global routing works on the router's estimate with a
margin of 0.20 ns. There it strings buffers of its own in series, each
driving only the next, on paths that it then cannot mend: in run 031 up to
31 in one run, and 40 on the path that missed timing with fill. The stage
therefore removes the repair buffers that stand in runs of three or more
fanout-1 buffers and repairs setup again with sizing and pin swaps alone,
which add no buffer. The buffers that placement and design repair added for
long wires and fanout are kept.

6.10 Transition repair
----------------------

Repair at placement, after the clock tree, after global routing and in the
routed rounds reads the data limit of the constraints (section 5.2) with a
margin for the capacitance that the fill adds. The closure then mends
every data pin whose edge passes 1.0 ns on the grounded-fill extraction
with its capacitance raised by 10%. It sizes the driver first, and adds a
buf_8 where the library has no stronger variant or the net is still over
after three passes. The buffer stands beside a gate, which then drives only
a short stub, and halfway to the loads of a macro output whose loads lie
over 200 um away.

Setup repair in the routed rounds and the closure builds its buffer trees
from routes that the incremental global router takes from the wires. Where
such a tree misses a pin, repair stops with RSZ-0074 (run 031's second
round, on a projection net whose pin access point lies on a gcell edge).
The repair then goes on with sizing and pin swaps only and keeps the moves
made before the stop.

The closure keeps off clock nets. ``buf_16`` has no stronger variant and
``slgcp_1`` is the library's only clock gate, so a buffer after either
would slow the edge or shift a whole leaf against the hold margin at fast.
A clock pin over its limit at closure stops the round, and the pin is
mended in the tree (section 6.5).

Revision B can add no cell. Its 56 sample nets are driven by spare
``nor2b_1`` gates, whose edge reaches 1.0 ns at about 78 fF at the slow
corner, where revision A's sample registers (``sdfrbpq_1``) reach it at
about 158 fF. Each closure round makes revision B by its ECO and times it
with fill. Where one of revision B's nets would pass 0.9 ns, the remedy
goes into the base, as a stronger spare gate type in the revision B set or
as a buffer beside the sample register that the ECO rewires behind the
gate, with no cell moved. The flag buffers and the rerouted nets are judged
in the same way.

7 Test
======

Every flip-flop is a scan flip-flop, in 8 chains stitched by location after
global placement. Chains 0 to 6 hold the clk_dsp flip-flops, balanced by
length, and chain 7 holds the 284 hclk flip-flops, so that ``scan_in[7]``
and ``scan_out[7]`` stay on hclk. The 51 spare flip-flops (section 6.7) are
stitched like the others. Revision B changes no chain. No chain ends on the
first stage of a synchronizer. A lockup latch is inserted where a chain
changes clock. In test mode the reset synchronizer is bypassed and the
macro enables are held low.

The chains of runs 029, 031 and 035 (both revisions) are listed below.

==========  =======  ============
Chains      Clock    Flip-flops
==========  =======  ============
0 to 6      clk_dsp  759 each
7           hclk     284
Total                5,597
==========  =======  ============

The STATUS repair (section 6.6) added 74 flip-flops to the 5,523 of
release 1.2: 73 on hclk (74 for the copy of the last snapshot and one for
the configuration word's new bit, less the two of the removed BIST run
count) and one on clk_dsp.

Release 1.1 had 5,540 scan flip-flops, in clk_dsp chains of 761 and 762.
The covariance change of release 1.2 (section 6.6) removed 17, all of them
in the block exponent register ``exponent`` of the covariance unit (5 bits,
values 0 to 22). The state-machine pass of Yosys took that register for a
state machine in release 1.1 and recoded it one-hot, in 22 flip-flops (``exponent[1]`` to
``exponent[22]``). In release 1.2 the exponent is a count of ones, which
Yosys does not read as a state machine, so the register stays binary, in 5
flip-flops (``exponent[0]`` to ``exponent[4]``). The two synthesized
netlists differ in no other flip-flop. The covariance unit falls from 1,195
to 1,178 flip-flops, and the block from 5,489 to 5,472 before the spares.

The memory BIST runs March C- on all eight macros at once through their BIST
ports (interface specification, section 6). It starts only when the datapath
is idle.

8 Revision B
============

Revisions A and B both ship. They differ only in what the projection takes
from an uncorrectable chirp-buffer word (section 2.2), so that in revision B
a corrupted pair cannot smear across the spectrum. The two behaviours are
listed below.

==========  =================================================  ===============================
Revision    Projection input x of the word's two channels      ECC_COUNT and STATUS
==========  =================================================  ===============================
A           both samples as read                               bits 31:16 count the word once,
                                                               ECC_DOUBLE is set
B           0 for both samples, in p and in y alike            as revision A
            (section 2.7)
==========  =================================================  ===============================

The chirp's other two channels, in its other word, are used as decoded. In
revision B an uncancelled bin therefore passes 0 for the two samples to the
FFT, and a cancelled bin passes -((v\ :sub:`i` t) >>> 14) for them, with t
formed from the other two channels. The covariance uses the samples as they
arrive at the port, so the cancel decision and the latency are the same in
both revisions, while the bin's output beats and block exponents can differ.
A single error is corrected and counted in both.

The change sits between the chirp-buffer capture register and the projection
multipliers. A flip-flop (``sample_uncorrectable``) registers the decoder's
uncorrectable flag on the same gated clock as ``sample_q``, so that the flag
and the samples of a word arrive together. Each of the 56 sample bits passes
a gate that gives 0 while the flag is high (``sg13g2_nor2b_1``, the sample on
its inverted input), and seven buffers of eight gates each carry the flag.

Revision B is made from revision A's final database by a metal-only ECO
(``flow/eco_revb.tcl``), so the two revisions share every base-layer mask.
No cell is added, removed, resized, moved or turned, filler and tie cells
included. The flag register is the spare flip-flop
``u_projection/sample_uncorrectable$_DFF_P_`` of the base (section 6.7),
already clocked and on a scan chain, so the clock tree and the chains are
those of revision A. The ECO makes the connections below and routes them
again.

===========================  ===============================================
Spare                        Revision B connection
===========================  ===============================================
Flag register                D from the decoder's ``double_error`` through
                             the general set's ``buf_4`` nearest its driver,
                             in place of its tie cell
56 of the 64 ``nor2b_1``     B_N from ``sample_q[i]``, Y to the bit's
                             functional loads, A from a flag buffer
7 of the 9 ``buf_4``         A from the flag register, 8 gates each
Delay cells, diodes          ahead of a gate input or on a net, only where
                             hold at fast or the antenna rule needs them
===========================  ===============================================

The decoder's ``double_error`` is driven by a ``nor2b_1``, and the placement
of the base can put it far from the flag register (426 um in run 029, a
1.147 ns edge at the flag's D), so the flag takes it through a buffer beside
that driver. Each sample bit takes the nearest free gate, and the gates are
split into seven groups of eight by position, each driven by the nearest
free buffer. Every functional load of a sample bit moves behind its gate, and the scan
hop stays on the register's own output. Antenna violations on the new wires
are repaired by a layer change first and by the spare diodes after that. A
path through a gate, or into the flag register, with less than 0.05 ns of
hold at fast takes a spare delay cell. Sign-off keeps the base layers,
placement, clock tree, ports, pins and outline of revision A with no
exception, and proves the result equivalent to revision B's RTL, which is
kept as a patch against revision A (``eco/rim_projection.patch``).

Release 1.0 made revision B by a placement ECO (65 cells added, fillers
replaced) on a base without spare cells. It stays buildable at its commit.
