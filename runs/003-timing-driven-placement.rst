.. ============================================================================
.. 003-timing-driven-placement.rst : timing-driven global placement
.. ============================================================================

003 Timing-driven placement
===========================

Global placement was run twice on one netlist of the revised RTL (60,174
cells before buffer removal, 5,487 flip-flops), once routability-driven only
and once timing-driven as well (``RIM_TIMING_DRIVEN``). Scan chains are
stitched after global placement, so the placer sees the flip-flops with
their scan inputs still open, and timing-driven placement ran without a
fault. Everything else was the same: repair at placement, then detailed
placement, then timing at the slow corner in functional mode with ideal
clocks.

The results are compared below.

============================  ==================  ==============
Figure                        Routability only    With timing
============================  ==================  ==============
Global placement time         3 min 13 s          5 min 31 s
Repair and legalization time  3 min 6 s           57 s
Setup WNS, slow               -0.322 ns           -0.008 ns
Setup TNS, slow               -10.81 ns           -0.008 ns
Hold WNS, fast, ideal clocks  -0.064 ns           -0.137 ns
Global route overflow         0                   0
============================  ==================  ==============

Timing-driven placement is now the default (runs 003a and 003b in the table of runs). Its worst path lies in the
projection's multiplier (``u_projection/op_w_im[2]`` to
``u_projection/product_ir[29]``, 46 cells, 7.73 ns arrival), 8 ps short.

Setup repair at placement had also strung chains of ``rebuffer`` buffers in
series on some paths. In the routability-only run, 91 such buffers stood in
chains; removing them (``remove_buffers``) moved the WNS from -0.225 ns to
-0.275 ns, so the removal step was dropped. The timing-driven run made no
chains.

Not checked: whether the gain holds after the clock tree, and shift-mode
timing.
