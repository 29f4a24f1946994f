.. ============================================================================
.. 006-first-route.rst : first routed layout and GDS of the full design
.. ============================================================================

006 First route
===============

The clock tree database of run 005 was routed and finished (``make final``):
global routing with antenna and timing repair, detailed routing, fill,
the final database, DEF, netlist and GDS. It is the first routed layout of
the full design.

.. image:: 006-first-route.png

Global route
------------

With layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
and Metal5, global routing took a minute and left no overflow::

    Total          2361798        461286           19.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4423852 um

Setup then read far worse than after the tree, at -2.480 ns. The worst paths
start at ``u_covariance/normalize[1]``, whose flip-flop drives 0.21 pF at a
slew of 1.30 ns, and pass an ``o21ai_1`` that drives 0.15 pF in 1.85 ns.
The routed nets' capacitance breaks limits that the placement estimate had
not shown, and this run repaired timing only, not slew and capacitance.
Setup repair ended at -0.401 ns with 116 endpoints failing.

The first attempt stopped in repair with ``[ERROR EST-0104] inconsistent
parasitics state``, because repair ran inside an incremental routing
session. Repair now runs first, and the placer's moves are routed in one
incremental pass after it. Antenna repair with a ratio margin of 30 added
165 diodes and 121 jumpers and left no violation at global route.

Detailed route
--------------

The first attempt stopped at once, since this router takes its layers from
``set_routing_layers`` only::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The second converged in seven iterations, in 26 minutes on 6 threads:

=========  =================
Iteration  Violations
=========  =================
0          14,424
1          2,991
2          2,422
3          54
4          7
5          7
6          0
=========  =================

``check_antennas`` then found 25 nets over the limit. One round of repair
added 26 diodes, and the incremental route that followed (pin access, then
four iterations) ended with no violation in about 12 minutes. One antenna
violation remains, on ``net23707`` at ``fanout23489/A``, a Metal2
cumulative ratio of 222.7 against 200.

The routed wire is 3.36 m long (Metal2 0.99 m, Metal3 1.22 m, Metal4
0.65 m, Metal5 0.49 m, none on Metal1 or above Metal5), with 424,233 vias.

Final layout
------------

The finishing stage placed 174,880 fill cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``, no decap cells) and wrote ``final.odb``, ``final.def`` and
``final.v``. Timing was then read on parasitics that OpenRCX extracted with
the platform's nominal rules, the same for both corners. The GDS stream
first failed because the platform's layer map was named relative to the
DEF's folder. The stream now passes the map and every LEF by full path,
and took 13 s (82 MB, 349 cells). Pins come out on datatype 2 beside the
drawn shape on datatype 0, with labels on datatype 25, as the platform's
layer map gives them.

The table below compares global route with the final layout. Setup and
hold on global routes are read with the test controls free, the final
figures in functional mode.

==================================  ==================  ==================
Figure                              Global route        Final, extracted
==================================  ==================  ==================
Setup WNS, slow                     -0.482 ns           -0.308 ns
Setup TNS, slow                     -23.51 ns           -1.51 ns
Hold WNS, slow                      0.245 ns            0.149 ns
Hold WNS, fast                      0.019 ns            -0.034 ns
clk_dsp latency, slow               3.104 to 3.614 ns   2.420 to 2.899 ns
clk_dsp latency, fast               1.630 to 1.969 ns   1.137 to 1.436 ns
Overflow                            0
Router violations                                       0
Antenna violations                  0                   1
Standard cells, without fill        70,339              70,365
Standard cell area                  1,002,311 um2       1,002,452 um2
==================================  ==================  ==================

The worst setup path is the clock-gating check of ``cg_covariance.u_icg``
(-0.31 ns). Its enable starts at ``u_covariance/step[8]``, whose clock
arrives 1.6 ns after the gate's, and a ``nand3b_1`` on it takes 1.86 ns into
a long net. The worst hold path is a scan path at the fast corner, from
``u_power_iteration/mask_first_pipe[2]`` to the scan input of
``u_sequencer/bin_cycle[1]`` (-0.03 ns). Its hold buffers were repaired to a
margin of 0.05 ns on global routes, which extraction did not keep.

``scripts/check_clock_lead.py`` passed on ``final.odb`` with extracted
parasitics. The SRAM clock pins lead their registers by 0.925 to 1.184 ns at
slow and 0.328 to 0.555 ns at fast, and every macro meets hold, by at least
0.515 ns at slow and 0.168 ns at fast. The west half of the macro tree
(cb0, fw0) arrives about 0.3 ns later than the east half on routed wires,
which the placement estimate had not shown.

Changes after this run
----------------------

The clock tree stage now gives every clock sink more than 200 um from its
driver a buffer of its own (25 sinks on this tree). Global route runs
``repair_design`` ahead of timing repair and repairs to margins of 0.2 ns
for setup and 0.1 ns for hold. Detailed route repeats antenna repair for up
to three rounds. None of these changes was in the flow that made this
layout.

Sign-off of this layout is recorded in run 007. Not checked here: the
strict antenna deck on the GDS.
