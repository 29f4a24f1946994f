.. ============================================================================
.. 005-clock-tree.rst : first clock trees and SRAM clock lead
.. ============================================================================

005 Clock trees
===============

The clock trees were built on the placement of run 004 (``make cts``,
``flow/cts.tcl``). The register trees of clk_dsp and hclk come from the tree
builder with leaves of at most 7 sinks and no dummy loads. The SRAM clock
pins get a tree of their own, built by the stage from the placed pins.

Macro tree
----------

The tree builder balances every sink of a clock, macros included, and
ignores pin latencies. The 28 SRAM clock pins (``A_CLK``, ``B_CLK`` and the
BIST clocks) were therefore taken off clk_dsp before the tree was built. A
second call of the tree builder for them alone, from a buffer at the clock
pin, stopped in characterization::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

The macro tree is now built by the stage itself. Each macro gets a
``sg13g2_buf_8`` 12 um off its pin edge, and the eight buffers are joined by
recursive bisection, with a ``sg13g2_buf_16`` at each group's centre. The
root hangs on the trunk net where the register and clock-gate trees part
(``net23847``, near the die centre). Delay cells (``sg13g2_dlygate4sd1_1``)
are then added ahead of the root until the mean lead at the slow corner is
within 0.125 ns of 1.0 ns::

    Largest clock leaf: 7 sinks
    Macro tree tapped from net23847
    Macro tree: 8 macros, root at 1546 746 um
    Macro lead at slow with 0 delay cells: 1.388 ns
    Macro lead at slow with 1 delay cells: 1.096 ns

The tree builder made 1,519 clock buffers and 10 delay buffers, and the
macro tree adds 15 buffers and one delay cell.

Timing repair
-------------

The SDC was read again on the built tree, so that the port budgets count
from the registers' mean arrival. The test controls were left free during
repair so that the shift paths get hold buffers. Setup repair then met the
0.05 ns margin, and hold repair inserted 301 buffers::

    final |  0 |  146 |  6 |  0 |  3 | +0.0% |  0.051 | -149.0 |  0.0 |  0 | u_projection/product_ii\[29\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 301 hold buffers.

The figures below are from the stage's own report, with parasitics
estimated from placement. Setup is read at the slow corner with the test
controls free, hold at both corners. Lead is the mean clk_dsp register
arrival minus the arrival at each SRAM clock pin.

=============================  ==============  ==============
Figure                         Before repair   After repair
=============================  ==============  ==============
Setup WNS, slow                -1.507 ns       0.051 ns
Setup TNS, slow                -378.56 ns      0.00 ns
Hold WNS, slow                 -0.179 ns       0.230 ns
Hold WNS, fast                 -0.214 ns       0.053 ns
=============================  ==============  ==============

The clock figures were the same before and after repair. They are listed
below.

=============================  ================================
Figure                         Value
=============================  ================================
clk_dsp latency, slow          3.117 to 3.590 ns (mean 3.358)
clk_dsp latency, fast          1.706 to 2.042 ns (mean 1.853)
hclk latency, slow             0.610 to 0.746 ns (mean 0.730)
SRAM clock lead, slow          1.070 to 1.106 ns (mean 1.085)
SRAM clock lead, fast          0.470 to 0.500 ns (mean 0.482)
Largest clock leaf             7 sinks
=============================  ================================

``report_clock_skew`` gives 1.99 ns for clk_dsp. That figure pairs a
register with a clock gate's clock pin, which the tree reaches 1.7 ns
earlier than the registers behind it. The spread of the register arrivals
is 0.47 ns at slow and 0.34 ns at fast.

``scripts/check_clock_lead.py`` on this database (placement parasitics)
found 169 to 225 registers at each macro's pins, a lead of 1.09 to 1.15 ns
at slow and 0.47 to 0.53 ns at fast, and positive hold slack at every
macro (at least 0.48 ns at slow and 0.18 ns at fast)::

    Macro clock pin          Registers Arrival slow Lead slow Lead fast Hold slow Hold fast
    cb0/u_ram/A_CLK                225        2.259     1.086     0.468     0.822     0.322
    fw2/u_ram/A_CLK                173        2.285     1.088     0.477     0.537     0.179
    sp1/u_ram/A_CLK                169        2.287     1.093     0.483     0.484     0.219

Not checked: clock slew against a limit (the SDC sets none on clock paths),
shift-mode timing with the test controls held, and timing with extracted
parasitics, which comes with the routed layout.
