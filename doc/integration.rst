.. ============================================================================
.. integration.rst : notes for chip integration of RIM
.. ============================================================================

=============================================
RIM Integration Notes
=============================================

1 Block
=======

RIM is one flat hard block, top cell ``rim``, with a rectangular 2:1 outline
(core 2,941.0 x 1,470.4 um in run 004) and its pins on all four edges as the
interface specification lists them. The outline follows the synthesized
netlist until RTL freeze.

2 Clocks and resets
===================

``clk_dsp`` (120 MHz) enters on the south edge and ``hclk`` (100 MHz) on the
north edge. The clocks are asynchronous to each other. ``hresetn`` must be
released synchronously to ``hclk`` by the AHB-Lite fabric, since the block
uses it without a synchronizer. ``rst_dsp_n`` may be released at any time.
``bist_start`` may come from any clock domain or a pad.

3 Timing budgets
================

The port budgets below are those of the constraints (``constraints/rim.sdc``)
and count from the mean clock arrival at the block's port registers.

==============================  ===============  ===============
Interface                       Input delay      Output delay
==============================  ===============  ===============
West stream (``s_axis_*``)      3.7 ns           3.7 ns
East stream (``m_axis_*``)      4.2 ns           4.2 ns
AHB-Lite and ``irq``            5.0 ns           5.0 ns
Test and BIST pins              25% of period    25% of period
==============================  ===============  ===============

The constraints select the mode with the variable ``RIM_MODE`` (``func`` or
``shift``), set in the environment of the timing tool.

4 Power
=======

The block's supply pins are its TopMetal1 straps, VDD and VSS. The chip's
TopMetal2 straps are expected to cross them at a pitch of 75.6 um, 13.6 um
from the block's edge, which is where the block's static IR drop is judged.
Integration should confirm that pitch. The block draws nothing on TopMetal2.
The block's own static drop is held to 3% of the supply from these points.
The drop in the chip's grid up to them adds to it, so the chip's budget must
allow for both.

5 Test
======

Scan runs at 25 MHz with ``test_mode`` and ``scan_en`` high. Chains 0 to 6
(753 or 754 flip-flops) shift on ``clk_dsp`` and chain 7 (211 flip-flops) on
``hclk``. The memory BIST runs from ``bist_start`` or the BIST_CONTROL
register and reports on ``bist_done`` and ``bist_fail``.
