.. ============================================================================
.. 022-closure-round2.rst : second closure round against the bounded analysis
.. ============================================================================

022 Second closure round
========================

Run 021 left one path class at +0.018 ns on the bounded analysis with fill
(specification, section 6.9): ``u_ingress/encode_phase`` into the
covariance right product's ``sum_vector[3]``. Run 022 is the second and last
closure round allowed for release 1.2. It reran revision A from the
closure stage with the flow of commit f39aaf5, made revision B by its
metal-only ECO on the result, filled both, and timed both with fill. It ran
in working build folders (``RIM_BUILD=build/r2test``,
``REVB_BUILD=build/r2test-revb``), started from a copy of run 021's build
up to ``12_eco.odb`` (which run 021 made at 8 and 10 threads), at 6 threads
from the closure stage on, and 4 for revision B's ECO. The ``signoff``
command was not run on it: the recording run rebuilds from the RTL.

Cause
-----

The path read on run 021's final layout with the final fill, at slow in
func (``build/filltime/place-dev/setup_func_slow.rpt``), ends in one slow
stage::

    0.249    8.690 ^ u_covariance/u_right_product/_3277_/Y (sg13g2_xnor2_1)
    1.469   10.160 ^ u_covariance/u_right_product/_3279_/X (sg13g2_xor2_1)
    0.039   10.198 ^ u_covariance/u_right_product/sum_vector[3]$_DFF_P_/D

The ``xor2_1`` stands at (285.6, 1058.4) um and its only load, the
register, at (292.3, 797.6) um: 260 um of wire, 120 fF with fill (117 fF
without, so the fill adds only 3 fF here), and 1.77 ns of slew. The
closure's weak-driver step gives such a gate its next drive strength, but
the library has no stronger ``xor2``, so the gate was left alone, and the
path repair did not add a buffer because the path already met its 0.15 ns
margin on the closure's own estimate. On the unfilled extraction of the
same layout the stage is the same (1.469 ns), so the fill is not its
cause.

On the same final fill, the closure's input (``12_eco.odb``) reads
-0.172 ns on this class and the closure's result +0.018 ns, so the repair
itself gained 0.19 ns, as it had claimed on its own estimate. The gap
between the closure's figure (+0.152 ns, which is the clock gate
``cg_covariance.u_icg/SCE``, the worst endpoint that repair cannot mend)
and the final figure lies in the baseline of the closure's estimate, which
was not reproduced here.

Change
------

``flow/eco_closure.tcl`` (commit f39aaf5): ahead of the path repair, each
gate on a path with less than 0.5 ns of setup slack whose output edge is
slower than 0.6 ns takes its next drive strength, or, where the library
has none, a ``buf_4`` beside its output that drives the net. The list is
taken before any change. On run 021's input the step resized 30 gates and
buffered 10 nets (nand2_2, o21ai_1, nor4_2, nand3_1, a21oi_2 and the
xor2_1 above). Nothing else in the flow changed. The closure's path repair
then resized 10 gates and swapped 8 pins, and hold repair added 3 buffers::

    13_closure Pins over their slew or capacitance limit with 10% more capacitance: 14
    13_closure Weak drivers on near-critical paths resized: 30, buffered: 10
    13_closure Repaired: setup WNS 0.152 TNS 0.000 ns at slow, hold WNS 0.230 ns at slow, 0.053 ns at fast

The same commit adds the kit's nofill marker over the outline on every
layer the block fills (specification, section 6.8); ``signoff run --only
lvs`` on run 021's filled GDS with the markers merged passed (11 of 11
items, 1,183 s). ``signoff run --only drc,lvs -j 4`` on run 022's filled
GDS of revision A, markers included, passed: drc ran the kit's 862 rules
with 0 markers (4,786 s on a shared machine) and lvs passed (1,908 s).

Results
-------

Bounded timing with the final fill of each revision (``make -j2
filled-timing``, 3 threads each), the kit's density deck over the outline
(``make density-check``, ``density-check-revb``) and the front-end XOR of
the two filled GDS files (``make gds-xor``)::

    filled timing of build/filltime/r2test: every target met
    filled timing of build/filltime/r2test-revb: every target met
    DENSITY PASS  0 listed miss(es)      (revision A)
    DENSITY PASS  0 listed miss(es)      (revision B)
    PASS  12 front-end layers identical

====================================  ============  ============  ============
Figure                                Run 021 (A)   Run 022 (A)   Run 022 (B)
====================================  ============  ============  ============
Setup WNS, slow, func, no fill (ns)   +0.198        +0.502        +0.502
Setup WNS, slow, func, fill (ns)      +0.018        +0.266        +0.267
Setup WNS, slow, shift, fill (ns)     +24.354       +24.360       +24.361
Hold WNS, fast, both modes, fill      +0.052        +0.052        +0.052
Pins over slew or capacitance         0             0             0
SRAM clock lead, slow, fill (ns)      0.919-0.978   0.919-0.980   0.919-0.981
Macro hold, fast, fill (ns)           +0.165        +0.165        +0.165
Activ density, global                 37.73%        37.72%        37.72%
Metal1 to Metal5 density, global      38.1-43.7%    38.05-43.70%  38.05-43.70%
Lowest window (Metal2)                                  25.96%        25.95%
TopMetal1 density, global             29.4%         29.34%        29.34%
Revision B ECO                                                   0 cells added, 77 nets rerouted
====================================  ============  ============  ============

The unfilled figures are the filled-timing check's own reference. The final
stage's own report reads +0.481 ns of setup and +0.068 ns of hold at fast
without fill, in both revisions. The worst path with fill is now
``m_axis_tready`` into ``u_egress/read_bin[3]`` (+0.266 ns), which starts
at the input's 4.2 ns budget and passes a hold delay cell; the ``sum_vector``
class no longer appears among the worst paths. Revision A keeps more than
the 0.05 ns reserve that section 6.9 asks for, and revision B loses 0 to
0.001 ns against it. Revision A's ``final.odb`` has md5
``fda58e9a5a7b1c34ff97c91f4510a2a8`` and ``final_filled.gds``
``20c20feb5f9beb6c7f406683a568c887``.

Not checked
-----------

The run started from stages that run 021 made at 8 and 10 threads. The
recording run, built from the RTL in a clean clone at 6 threads with the
same flow, wrote a revision A ``final.odb`` with the same md5, so the
placement and routing did not depend on the thread count here. The whole
``signoff`` run, the scan and four-state simulations, the ECO cell count
and the eco-layers check were not run on these layouts; the recording run
does all of them on its own build.
