.. ============================================================================
.. 011-setup-margin.rst : setup margin of the closure stage
.. ============================================================================

011 Setup margin
================

Run 011 rebuilt revision A from run 010's routed database (stages 11 to the
GDS) with the shared ECO steps and a closure stage that resizes weak drivers
and repairs setup to 0.2 ns. It is the layout that revision B's ECO starts
from.

Reading run 010
---------------

Run 010 signed off with +0.037 ns of setup at slow and +0.051 ns of hold at
fast. The 50 worst setup endpoints (slow, func, sign-off's extraction) and
the 20 worst hold endpoints (fast, func) fall into the classes below.

=====================================================  =========  ============
Setup class (launch to capture)                        Endpoints  Worst (ns)
=====================================================  =========  ============
Covariance ``normalize`` select to ``a_*`` and ring       22         0.037
Power iteration ``issue`` to multiplier operands          10         0.185
Ingress ``encode_phase`` to covariance product            8         0.080
Projection multiplier operands to products                8         0.184
Sequencer ``projection_slot`` to ``ecc_double``           1         0.241
Covariance ``step`` to its clock gate enable              1         0.344
=====================================================  =========  ============

The worst path leaves ``normalize[1]`` at (394, 790) um, in the channel
between the two chirp-buffer macros, goes down to the select decode south of
cb1 at (331 to 354, 325 to 344) um, and comes back north through the same
channel to the ``a_im02`` registers at (476, 1077) um, beside the power
iteration. It crosses the chirp-buffer island twice, about 1.2 mm of
vertical wire, on drivers that placement repair sized for shorter
estimates::

    4  0.220  0.359  0.456   5.975 ^ u_covariance/place19855/X (sg13g2_buf_4)
    5  0.021  0.150  0.416   6.391 ^ u_covariance/place19854/X (sg13g2_buf_1)
    8  0.193  1.215  0.989   7.380 ^ u_covariance/place19853/X (sg13g2_buf_1)
    2  0.230  1.188  1.376   8.756 v u_covariance/_12109_/X (sg13g2_mux2_1)

The encode-phase class shows the same weakness (an ``o21ai_1`` at 1.0 ns of
slew) and 0.22 ns of skew against it. Of the 20 hold endpoints, 17 are scan
inputs (SCD) between registers on different gated branches, 12 of them from
the projection into the power iteration; all sit at the 0.05 ns hold margin
of the repair, as intended.

A register stage in the normalize path was not taken: the RTL is frozen,
and each stage in the covariance costs the schedule. Placement regions
would need a new placement of the whole block.

Fix
---

``flow/eco_closure.tcl``, before its path repair:

- Every gate near the critical paths (slack under 0.5 ns) whose output edge
  is slower than 0.6 ns takes the next drive strength. In run 010's
  layout, 58 gates qualify and 41 have a stronger variant.
- Setup is repaired to 0.2 ns. Run 010's closure claimed +0.112 ns and
  gave +0.037 ns once its 35 changed nets were routed.
- Pins are listed for mending on the extraction with 10% more capacitance.
  A trial with 3% left two pins over after its reroute of 141 nets
  (``u_covariance/place21220/X``, a ``buf_1``, went from 0.290 to 0.308 pF
  without being rerouted itself, from its new neighbours' coupling).

``flow/eco_common.tcl`` now holds the snapshot, legalization and reroute
steps of the routed repair stages, and ``eco.tcl``, ``eco_closure.tcl`` and
the revision B ECO source it. Stages 11 and 12 rerun with it wrote
databases byte-identical to run 010's.

Results
-------

The closure stage listed 34 pins (10% margin), resized 13 drivers, inserted
19 buffers, resized 41 weak drivers, and claimed +0.205 ns; it rerouted 187
nets. The flow's final report::

    Final: setup WNS 0.113 TNS 0.000 ns at slow, hold WNS 0.204 ns at slow, 0.051 ns at fast
    Final: 0 pins over their slew or capacitance limit (reports/final_electrical.txt)
    Antenna violations: 0
    Macro lead slow pins 28  min 1.086 mean 1.125 max 1.156 ns

==============================  ==========  ==========
Figure                          Run 010     Run 011
==============================  ==========  ==========
Setup WNS, slow (ns)            +0.037      +0.113
Hold WNS, fast (ns)             +0.051      +0.051
Pins over limits                0           0
Nets rerouted by closure        35          187
Cells added by closure          20          20
==============================  ==========  ==========

What limits setup now is the covariance clock gate's enable: its ICG takes
the clock 1.56 ns ahead of the launching register, as every gate near the
root does, and the path has a ``nand3b_1``, which has no stronger variant in
the library, into a long wire (1.22 ns). The normalize class is now at
+0.2 ns or more.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the working copy ran the whole
``signoff run signoff/rim.toml --record`` on this layout, beside revision
B's ECO and sign-off (-j 6 each). It ended ``SIGNOFF PASS rim: 29 passed``
in 88 minutes, with the outline goal (die 4,421,248 um2 against at most
4,421,300 um2) among the goals::

    figures: ... die_area_um2=4.4212e+06 core_area_um2=4.3244e+06 cell_area_um2=1.0153e+06
             power_mw=57.865 period_ns=8.333 setup_slack_ns=0.1132 hold_slack_ns=0.051462

Electrical: 0 pins over, the nearest fw2/u_ram/A_DOUT[26] at 58.73 fF
against 64 fF. IR drop 0.132% on VDD and 0.104% on VSS. The project's
checks passed on the layout: scan shift through 8 chains (5,489 flip-flops),
four-state reset, floorplan targets (51.3%), and the SRAM clock lead (1.070
to 1.124 ns, SRAM hold at least 0.468 ns at slow and 0.241 ns at fast).

Stages 11 to 13 and the finish ran in the working copy from run 010's
routed database, not from a clean checkout; stages up to routing were not
rerun, since no input of theirs changed.
