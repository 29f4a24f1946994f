.. ============================================================================
.. integration.rst : notes for chip integration of RIM
.. ============================================================================

=============================================
RIM Integration Notes
=============================================

1 Block
=======

RIM is one flat hard block, top cell ``rim``, with its pins on all four
edges as the interface specification lists them. The outline was frozen with
the RTL (specification, section 6.6) and is the same for both revisions.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Die                         2,961.12 x 1,493.10 um (4,421,300 um2)
Core                        2,940.96 x 1,470.42 um
Utilization                 52% target (standard cells and macros)
Signal layers               Metal1 to Metal5
Supply pins                 VDD and VSS straps on TopMetal1
TopMetal2                   empty, for the chip
==========================  ==========================================

2 Revisions
===========

Two revisions of the block ship. They have the same outline, pins, supply
straps, timing budgets and constraints, and differ in one behaviour. In
revision A, both samples of a chirp-buffer word with an uncorrectable error
reach the projection as read. In revision B, both samples of such a word are
zeroed ahead of the projection multipliers. In both, the word sets the sticky
ECC_DOUBLE status bit and is counted in ECC_COUNT (interface specification,
section 3.1).

Revision B is revision A's final layout with a metal-only patch, made by
the ECO stage (``flow/eco_revb.tcl``) from spare cells that revision A
already holds (specification, section 6.7). Every cell, filler and tie cell
keeps its master and place, and the clock tree and scan chains are
unchanged, so both revisions share every base-layer mask. Only wires and
vias differ. The layers that the patch changed are listed below, from the
routing of revision A's and revision B's final DEF files
(``make eco-layers``, release 1.1, run 019). Of the 156 nets whose routing
differs, 63 are new, 6 are tie nets that kept their tie cell but lost their
load, and the rest are the rewired nets and their neighbours, which the
router moved. No net was removed.

======  ==============================
Layer   Nets whose shapes differ
======  ==============================
Metal1  150
Via1    150
Metal2  155
Via2    146
Metal3  143
Via3    47
Metal4  47
Via4    13
Metal5  13
======  ==============================

The supply nets are the same in both revisions, and so are TopVia1,
TopMetal1, TopVia2 and TopMetal2, Cont and every layer below it. A chip
that has made revision A's masks therefore needs new masks for Metal1 to
Metal5 and Via1 to Via4 only to make revision B.

Revision B's layout is built in ``build/revb`` and its views in
``build/views/rim_revb``.

3 Clocks and resets
===================

``clk_dsp`` (120 MHz) enters on the south edge and ``hclk`` (100 MHz) on the
north edge. The clocks are asynchronous to each other. ``hresetn`` must be
released synchronously to ``hclk`` by the AHB-Lite fabric, since the block
uses it without a synchronizer. ``rst_dsp_n`` may be released at any time.
The minimum low time is 2 clk_dsp cycles (16.7 ns) for ``rst_dsp_n`` and
1 hclk cycle (10 ns) for ``hresetn`` (interface specification, section 5).
``bist_start`` may come from any clock domain or a pad. It must stay high for
at least two clk_dsp periods (16.7 ns), and low as long before its next
rising edge. A shorter pulse may be missed.

4 Timing budgets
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

4.1 Transition limits
---------------------

From release 1.3 the constraints of both modes carry transition limits at
every corner (specification, section 5.2), and the chip's timing should
apply them at the block. They are listed below.

========================================  ========  ==================================
Pins                                      Limit     Source
========================================  ========  ==================================
Every data pin, ports included            1.0 ns    ``set_max_transition``
Every clock path pin, clk_dsp and hclk    0.25 ns   ``set_max_transition -clock_path``
SRAM macro inputs                         0.595 ns  Liberty, slow corner
========================================  ========  ==================================

The clock paths begin at the ``clk_dsp`` and ``hclk`` ports. The chip must
therefore drive every data input port with an edge of at most 1.0 ns and
each clock port with an edge of at most 0.25 ns, and an output port's load
must keep its edge within 1.0 ns. The SRAM limit applies inside the block
and matters where the chip's timing reads the block's netlist and SPEF
flat.

The views of the current layout, the SPEF of each corner in both bounds
and the Liberty models, were built for both revisions from run 031 and
read back (``make views``): three timing models of 512 arc sets and
1,021 arcs each, every model written in a session that holds only its own
corner, the constraints of both modes, and the SPEF of each corner with and
without fill.

The clock ports are driven in the block's own timing by a ``buf_4``
(``set_driving_cell``), which the chip's clock edge must not be slower
than.

5 Power
=======

The block's supply pins are its TopMetal1 straps, VDD and VSS. The chip's
TopMetal2 straps are expected to cross them at a pitch of 75.6 um, 13.6 um
from the block's edge, which is where the block's static IR drop is judged.
Integration should confirm that pitch. The block draws nothing on TopMetal2.
The block's own static drop is held to 3% of the supply from these points.
The drop in the chip's grid up to them adds to it, so the chip's budget must
allow for both.

6 Test
======

Scan runs at 25 MHz with ``test_mode`` and ``scan_en`` high. Chains 0 to 6
shift on ``clk_dsp`` and chain 7 on ``hclk``. In release 1.2 (run 024)
chains 0 to 5 hold 759 flip-flops each and chain 6 holds 758, the 51 spare
flip-flops included, and chain 7 holds 211, 5,523 in all
(``build/rim/reports/scan_chains.txt``). Both revisions have the same
chains. The memory BIST runs from ``bist_start`` or the BIST_CONTROL
register and reports on ``bist_done`` and ``bist_fail``.

7 Hand-off views
================

``make views`` writes the hand-off views of both revisions from their final
layouts. Revision A is read from ``build/rim`` (``RIM_BUILD``) and written to
``build/views/rim``. Revision B is read from ``build/revb`` (``REVB_BUILD``)
and written to ``build/views/rim_revb``. Each revision has its own target,
``views-rim`` and ``views-revb``, which stops with a message when a file of
its final layout is missing. The views are build products and are not kept
in the repository.

Each views directory contains the files below.

======================  =======================================================
File                    Content
======================  =======================================================
``rim.gds``             Layout, a copy of the final GDS with the block's fill
``rim.lef``             Abstract, with Metal1 to TopMetal1 blocked over the
                        whole outline and the supply pins on TopMetal1
``rim.v``               Final netlist
``rim_slow.lib``        Timing model, slow corner, filled extraction
``rim_typ.lib``         Timing model, typical corner, filled extraction
``rim_fast.lib``        Timing model, fast corner, unfilled extraction
``rim_*.spef``          Parasitics of each corner without fill (early bound)
``rim_*_filled.spef``   Parasitics of each corner with the fill as grounded
                        wires (late bound)
``rim_func.sdc``        Constraints, functional mode
``rim_shift.sdc``       Constraints, scan shift mode
======================  =======================================================

The corners use the libraries and parasitics below. Each set of three
parasitic files comes from one extraction with the platform's RC rules,
with or without the fill (section 8). The typical
file is that extraction unscaled, and the slow and fast files scale its
capacitance unit by 1.12 and 0.88, as sign-off does. Resistance is the same
in all three.

=======  ====================  ====================  ===========
Corner   Standard cells        SRAM macros           Capacitance
=======  ====================  ====================  ===========
slow     slow_1p08V_125C       slow_1p08V_125C       x 1.12
typ      typ_1p20V_25C         typ_1p20V_25C         x 1.00
fast     fast_1p32V_m40C       fast_1p32V_m55C       x 0.88
=======  ====================  ====================  ===========

Each timing model is written in an OpenROAD session that holds only its own
corner's libraries and parasitics, because with several corners loaded the
fast model takes the slow corner's clock-to-output times. The models
describe functional mode. They are written from the functional constraints
without ``set_driving_cell``, since a timing model counts the clock port's
driving cell into every arc. Scan shift is timed on the netlist with
``rim_shift.sdc``.

The mode constraints are written by ``write_sdc`` after
``constraints/rim.sdc`` has been read on the final layout with ``RIM_MODE``
set. Every period, budget, load and exception is therefore a plain number,
and the files source nothing outside the repository. The port delays keep
their ``-reference_pin``, a register clock pin near the mean clock arrival
(in run 010, a register in ``cb0`` for ``clk_dsp`` and one in
``u_cdc_hclk`` for ``hclk``), so the constraints are read with the netlist
and not with the timing models.

The target ends by reading every view back. The abstract must hold the
block with its VDD and VSS pins, its signal pins must match the netlist's
ports, every model must have the same nonzero number of timing arcs, and
both mode constraints must read on the netlist without a warning.
``make views-check-selftest`` shows that a constraint naming a missing port
and a model without the ``rim`` cell each fail. Revision A's views from
run 010's final layout read back as follows.

==========================  ==============================================
View                        Read back
==========================  ==============================================
Abstract                    2,961.12 x 1,493.10 um, 382 signal pins,
                            VDD and VSS
Timing models               512 arc sets (1,021 arcs) at each corner
Functional constraints      clocks ``clk_dsp`` and ``hclk``
Shift constraints           clocks ``clk_dsp`` and ``hclk``
==========================  ==============================================

8 Fill and density
==================

From release 1.2 the block fills the layers that it draws: Activ, Metal1 to
Metal5 and TopMetal1 (specification, section 6.8). The chip fills
TopMetal2 over the block, and nothing else inside the block's outline. The
block draws no GatPoly fill, since its cells give GatPoly 24.0% of the
outline against a global minimum of 15%.

The fill is in the GDS only, as shapes on datatype 22 of each layer in the
top cell ``rim``. The block's LEF abstract, netlist and database carry none.
The GDS marks the layers that the block fills with the kit's nofill marker
(datatype 23), one rectangle over the whole outline on each of Activ,
Metal1 to Metal5 and TopMetal1 (1/23, 8/23, 10/23, 30/23, 50/23, 67/23 and
126/23), in the top cell ``rim``. A chip fill flow that honours the kit's
nofill layers therefore leaves those layers inside the block alone and
fills only TopMetal2 over it. A flow that does not read the marker must
exclude the outline on those layers itself. On GatPoly the kit allows a
nofill area of at most 400 x 400 um (GFil.i), so the block draws no GatPoly
marker, and the chip's GatPoly fill may enter the block's free area, where
it keeps the kit's spaces from the block's Activ fill (GFil.d). The block
was not timed with GatPoly fill.

The block's fill keeps half of each layer's fill space inside the outline:
0.21 um on Activ and Metal1 to Metal5 and 1.5 um on TopMetal1. Chip metal
beside the block, other than the wires to its pins, must therefore keep
0.21 um outside the outline on Metal1 to Metal5 (MFil.c) and 1.5 um on
TopMetal1 (TM1Fil.c), and chip Activ 0.21 um (AFil.c1).

The kit's density deck, run over the outline of each filled GDS of runs
029 and 030, and again of runs 031 and 035, found no marker on any local or
global rule of Activ, GatPoly, Metal1 to Metal5 or TopMetal1. Its only
marker is TopMetal2's global minimum (TM2.c), which the chip's TopMetal2
straps and fill must meet over the whole die. The table gives the global
density of each layer and the lowest and highest of the 21 windows of
800 x 800 um, in 400 um steps, on revision A. Revision B differs by at
most 0.04 points.

===========  ===========  ============  ============  ============
Layer        Rule         Global        Lowest        Highest
===========  ===========  ============  ============  ============
Activ        35% to 55%   37.81%        31.69%        40.10%
GatPoly      15% min      23.87%        no rule       no rule
Metal1       35% to 60%   38.06%        35.90%        42.51%
Metal2       35% to 60%   41.08%        26.66%        49.45%
Metal3       35% to 60%   43.19%        28.27%        51.86%
Metal4       35% to 60%   43.70%        29.90%        48.72%
Metal5       35% to 60%   43.54%        30.29%        50.38%
TopMetal1    25% to 70%   29.81%        no rule       no rule
TopMetal2    25% to 70%   0.00%         no rule       no rule
===========  ===========  ============  ============  ============

The fill floats, and the extractor has no model for floating metal, so the
block is timed in bounds (specification, section 6.9). The fill is drawn
into a copy of the final database as grounded wires and extracted, which
gives the most that the fill can add. Each corner is timed with that
extraction on late paths and the unfilled one on early paths. The
hand-off therefore carries the SPEF of each corner in both bounds:
``rim_CORNER_filled.spef`` with the fill as grounded wires, and
``rim_CORNER.spef`` without fill. The chip's timing should read the first
as its late and the second as its early parasitics. The slow and typical
Liberty models are made from the filled extraction and the fast model from
the unfilled one, and each model states its bound in its first lines.
Setup must be judged on the slow model and hold on the fast one.

The bounded timing of the layouts of runs 029 and 030, before the copy
token, gave the figures below, against the same sessions without fill.
Over all nets the fill added 8.94% of capacitance. The current layout
(run 038) reads +0.494 ns (revision A) and +0.222 ns (revision B) of setup
with fill at slow, +0.031 ns of hold at fast on both, and no pin over its
limit, with the fill adding 8.86% and 8.85% of capacitance
(runs/037-record.rst).

==================================  ============  ============  ============
Figure                              No fill       Revision A    Revision B
==================================  ============  ============  ============
Setup WNS, slow, func (ns)          +0.386        +0.199        +0.189
Hold WNS, fast, both modes (ns)     +0.058        +0.051        +0.051
Setup WNS, slow, shift (ns)         +24.393       +24.242       +24.231
Pins over slew or capacitance       0             0             0
SRAM clock lead, slow (ns)          1.011-1.122   1.022-1.126   1.022-1.126
Macro hold, fast (ns)               +0.198        +0.187        +0.187
clk_dsp mean latency, slow (ns)     2.998         3.074         3.074
==================================  ============  ============  ============

The worst path with fill runs from the input ``m_axis_tready`` (4.2 ns of
input budget) into the enable of a skid register's clock gate
(``u_egress/g_skid[1].u_cg_skid``). On release 1.1's layouts the
trial fill (run 020) gave -0.039 ns (A) and -0.035 ns (B) of setup, on the
ingress ``encode_phase`` paths into the covariance products and the
covariance ``excess`` paths, which the covariance change (specification,
section 6.6) and the closure against the bounded analysis removed.
