.. ============================================================================
.. 021-rebuild.rst : covariance change and closure with fill, revision A
.. ============================================================================

021 Rebuild with fill closure
=============================

Run 021 rebuilds revision A from synthesis with the covariance exponent
change (specification, section 6.6) and closes it against the bounded
analysis with fill (section 6.9). It ran in a working build folder
(``RIM_BUILD=build/place-dev``) on a shared machine, at 8 threads up to
global route and 10 threads from detailed routing on, with the flow of
commit 4405ba5. Revision B was not made on it, and the ``signoff`` command
was not run on it.

Placement
---------

Four placement tries were judged first on the placed database and dropped
(a fence of the whole covariance unit, the same with an incremental
timing-driven pass, a south-west fence, and the ``normalize``, ``excess``,
``mask`` and ``exponent`` registers and their decode held in the channel
above cb1). Either the class got worse (``a_im23`` +0.650 ns against
+0.816 ns) or the power-iteration engine followed the covariance registers
and the design fell to -1.349 ns. The select's loads lie on both sides of
cb1, so no placement of its decode avoids a crossing. The RTL change moves
the search for the highest excess bit ahead of the ``excess`` registers.
The figures below are placement estimates with ideal clocks, and the
global-route figures are the stage's own, before and after its repair.

=======================================  ==========  ==========
Figure                                   Run 016     Run 021
=======================================  ==========  ==========
Placement, setup WNS (ns)                -0.214      -0.059
Placement, setup TNS (ns)                -0.256      -0.087
Placement, ``excess`` to ``a_im23``      +0.816      +1.663
Placement, ``normalize`` to any          +0.615      +1.177
Placement, ``encode_phase`` to products  +0.406      +0.812
Global route before repair, WNS (ns)     -2.965      -1.154
Global route after repair, WNS (ns)      -0.788      -0.580
Global route after repair, TNS (ns)      -244.5      -4.856
=======================================  ==========  ==========

Routed repair and closure
-------------------------

The routed repair rounds read the unfilled extraction, as before. The
closure stage then streamed the routed layout with its fill cells, filled
it with the final fill stage's generator (519,644 metal shapes), extracted
the fill as grounded wires and repaired against the bounds. Its fill found
371 nets under 0.5 ns of setup slack at slow without fill (1,531 on
release 1.1's layout)::

    11_eco    Routed: setup WNS -0.370 TNS -5.573 ns at slow, hold WNS 0.206 ns at slow, 0.051 ns at fast
    11_eco    Repaired: setup WNS 0.074 TNS 0.000 ns at slow, hold WNS 0.206 ns at slow, 0.051 ns at fast
    12_eco    Repaired: setup WNS 0.125 TNS 0.000 ns at slow, hold WNS 0.205 ns at slow, 0.051 ns at fast
    13_closure Pins over their slew or capacitance limit with 10% more capacitance: 14
    13_closure Repaired: setup WNS 0.152 TNS 0.000 ns at slow, hold WNS 0.230 ns at slow, 0.053 ns at fast

The closure's figures are on the bounded analysis before its own reroute.
The closure's fill took 14 minutes at 10 threads (0.2 fill cells, 0.3
stream, 1.4 classes, 6.9 metal fill, 5.5 filled extraction with its
spacing check).

Final layout
------------

The final stage's own figures, without fill, and the bounded timing with
the final fill (``make -j2 filled-timing FILL_TIMING_LAYOUT=build/place-dev
FILL_TIMING_THREADS=4``) are listed below against release 1.1 (run 019 and
run 020). The final fill was made by the fill stage of ``make final``
(521,016 metal shapes, Metal1 to Metal5 38.1 to 43.7% of the die,
TopMetal1 29.4%, and 4.86% of Activ). ``final.odb`` has md5
``27df09ca78f97762d237069da5973f6b`` and ``final_filled.gds``
``bc687236f1216ff5284423a41bdf3903``. The judge passed every target::

    pass  func slow setup WNS          +0.018 ns  limit 0 ns  unfilled +0.198 ns
    pass  func fast hold WNS           +0.052 ns  limit 0 ns  unfilled +0.068 ns
    filled timing of build/filltime/place-dev: every target met

==================================  ============  ============  ============  ============
Figure                              1.1, no fill  1.1, fill     021, no fill  021, fill
==================================  ============  ============  ============  ============
Setup WNS, slow, func (ns)          +0.129        -0.039        +0.198        +0.018
Setup WNS, slow, shift (ns)         +23.935       +23.579       +24.553       +24.354
Hold WNS, fast, both modes (ns)     +0.049        +0.028        +0.068        +0.052
Pins over slew or capacitance       0             0             0             0
SRAM clock lead, slow (ns)          1.090-1.190   1.092-1.196   0.915-0.971   0.919-0.978
Macro hold, fast (ns)               +0.231        +0.204        +0.191        +0.165
clk_dsp mean latency, slow (ns)     2.847         3.009         2.916         3.061
==================================  ============  ============  ============  ============

One path class is left near its limit: ``u_ingress/encode_phase`` into the
covariance unit's right product (``sum_vector[3]``, +0.018 ns). The next
worst path has +0.276 ns (``m_axis_tready`` into ``u_egress/read_bin``),
and the ``excess`` class has +0.335 ns. The closure claimed +0.152 ns on
the bounded analysis of the routed layout before its reroute, so its
reroute cost 0.134 ns on that one path, and the reserve of 0.05 ns for
revision B is not there. The SRAM clock lead fell from about 1.1 ns to
0.92 to 0.98 ns with the new tree, still inside its window.

The closure stage's content stamp changed after it had run, because
``flow/fill_generate.py`` was edited while the stage ran. Its fill was
made again by the new script and came out byte-identical (md5
``6c9f120db401155c2baf89cd15e30177`` of ``fill_shapes.txt`` both times), so
the stage's result was kept and its rerun stopped.


Not checked
-----------

Revision B's ECO on this base, its fill and filled timing, the density runs
and the XOR on this layout, the ``signoff`` command, and the scan and
four-state simulations of the new netlist were not run. The run used a
working build folder, so its figures are to be reproduced by the recording
run from a clean build.
