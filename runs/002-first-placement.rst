.. ============================================================================
.. 002-first-placement.rst : first placement of the full RTL
.. ============================================================================

002 First placement
===================

The netlist of run 001 went through every stage to detailed placement
(``make place-report``): floorplan, scan replacement, power grid, global
placement (routability-driven, not timing-driven), scan stitching, port
buffers, repair and detailed placement. Timing is read at the slow corner in
functional mode with ideal clocks, 5% derates and the setup uncertainty. The
CI checks passed: no unconstrained endpoint, no unmatched constraint, macros
legal, both supplies connected (``check_power_grid``), and
``scripts/check_floorplan.py`` met every target::

    note  utilization 49.9% placed, 52.5% with the tree and repair allowance
    pass  outline 2918.4 x 1459.1 um is 2.000:1, within 1% of 2.0:1
    note  chain lengths [728, 728, 728, 728, 728, 728, 727, 211]

Placement repair inserted 351 port buffers and 5,687 buffers in 1,359 nets,
then setup repair stopped short::

    final |  11 |  425 |  311 |  0 |  154 |  +0.3% |  -2.805 |  -80.6 |  -213.4 |  603 | u_power_iteration/u_multiplier/x_sum_q\[16\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Diagnosis
---------

The worst path starts at the power-iteration frame counter
(``u_power_iteration/frame[0]``) and ends at the pre-adder register of the
complex multiplier (``u_power_iteration/u_multiplier/x_sum_q[10]``). It
passes 42 logic cells: the schedule decode, the operand selection across the
matrix entries and the multiplier's pre-adder, all in one cycle. The arrival
is 10.95 ns against 7.52 ns required. Setup repair made it worse in one
respect: it left two chains of 14 and 9 ``rebuffer`` buffers in series on the
path, worth about 2.4 ns. The logic alone is still about 1 ns too long, so the
RTL needs a register between the operand selection and the pre-adder.

The worst hclk path runs from ``hready`` to the read-data register
(``u_ahb_regs/hrdata[14]``) with a slack of -0.72 ns: after the 5.0 ns input
budget the read multiplexer and its address decode do not fit.

The port pass also buffered unread inputs (``haddr[1:0]``, ``htrans[0]``,
``hburst``, ``hprot``, ``hwdata[31:16]``) and the tied output ``hresp``,
which never switch. The pass now skips them.

=====================  ===========
Figure                 Run 002
=====================  ===========
Setup WNS, slow        -3.210 ns
Setup TNS, slow        -179.48 ns
Hold WNS, fast, ideal  -0.045 ns
Global route overflow  0
Nets routed globally   69,548
=====================  ===========

Not checked: shift-mode timing, timing with a clock tree, IR drop and
routing beyond the global router's estimate.
