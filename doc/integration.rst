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
``bist_start`` may come from any clock domain or a pad.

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
shift on ``clk_dsp`` and chain 7 on ``hclk``. Chains 0 to 6 hold 761 or
762 flip-flops each, the 51 spare flip-flops included, and chain 7 holds
211 (``build/rim/reports/scan_chains.txt``). Both revisions have the same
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

===================  =======================================================
File                 Content
===================  =======================================================
``rim.gds``          Layout, a copy of the final GDS
``rim.lef``          Abstract, with Metal1 to TopMetal1 blocked over the
                     whole outline and the supply pins on TopMetal1
``rim.v``            Final netlist
``rim_slow.lib``     Timing model, slow corner
``rim_typ.lib``      Timing model, typical corner
``rim_fast.lib``     Timing model, fast corner
``rim_slow.spef``    Parasitics, slow corner
``rim_typ.spef``     Parasitics, typical corner
``rim_fast.spef``    Parasitics, fast corner
``rim_func.sdc``     Constraints, functional mode
``rim_shift.sdc``    Constraints, scan shift mode
===================  =======================================================

The corners use the libraries and parasitics below. All three parasitic
files come from one extraction with the platform's RC rules. The typical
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

8 Density
=========

The GDS contains no fill shapes. The standard-cell rows are closed with the
kit's filler cells ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8`` (174,511 in
run 010), which carry their own Metal1 rails and small Activ and GatPoly
shapes. No decap cells are used, because they break Metal1 spacing (M1.b)
beside routed wires. No layer has a shape on the kit's filler, no-fill or
slit datatypes (22, 23 and 24), and the block draws nothing on TopMetal2.

The block's sign-off DRC leaves out the density rules, so they were
measured with the kit's density deck (``run_drc.py --density_only``) on run
010's final GDS. With no boundary layer in the GDS, the deck takes the
block's outline (4.42 mm2) as the chip area. The local rules use 800 x 800 um
windows in 400 um steps, 21 windows over the block. The table gives the
global density of each layer and the windows below the local minimum of 25%
(MFil.h, AFil.g2). No window exceeds a local maximum.

===========  =======  ============  ===================================
Layer        Global   Global rule   Windows under 25%
===========  =======  ============  ===================================
Activ        32.8%    35% to 55%    none
GatPoly      24.0%    15% min       not checked locally
Metal1       24.6%    35% to 60%    11 of 21 (16.5% to 24.6%)
Metal2       16.0%    35% to 60%    21 of 21 (5.3% to 20.1%)
Metal3       18.0%    35% to 60%    21 of 21 (5.3% to 23.6%)
Metal4       16.0%    35% to 60%    21 of 21 (2.6% to 23.0%)
Metal5        7.8%    35% to 60%    21 of 21 (0.9% to 13.2%)
TopMetal1     5.9%    25% to 70%    not checked locally
TopMetal2     0.0%    25% to 70%    not checked locally
===========  =======  ============  ===================================

The global rules apply to the whole die, but the local minimum on Metal1 to
Metal5 fails inside the block's own outline, so metal elsewhere on the die
can't make it up. The chip's fill flow must therefore run over the whole
die, the block's area included, on Activ, GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2, keeping the kit's spacing to the block's shapes
and, on Metal1 to Metal5, the keep-out that the block's timing needs
(below). TopMetal2 belongs to the chip, and its straps and fill over the block count
towards TM2.c like any other.

The handed-off parasitics contain no fill. Fill beside the block's wires
adds capacitance that the block's sign-off did not see, and its effect on
timing was measured by ``make fill-measure`` on copies of release 1.0's
revision A database (run 014, on run 011's layout) and of release 1.1's
(run 016's layout, measured again after run 014). The platform's fill rules for
OpenROAD's ``density_fill`` were applied on Metal1 to Metal5 (2 x 5 um
shapes, 1.2 um apart), with the keep-out from every shape of the block
swept from 0.42 um, the kit's least filler space to metal (MFil.c), to
3.0 um. The platform's own keep-out is 1.0 um. Each filled layout was
extracted with the flow's extraction (the platform's RC rules, scaled by
1.12 at slow and 0.88 at fast) and timed with the block's constraints,
propagated clocks and 5% derates, in functional and scan shift mode.
Without fill, the same steps give the sign-off figures of each layout.

OpenRCX ignores OpenROAD's fill objects: with them in place, its extraction
equals the unfilled one. The fill was therefore drawn as wires of a
separate ground net, which the extractor sees as grounded neighbours. Fill
in a GDS floats, and floating fill adds less capacitance than grounded
fill, so for this pattern the figures are an upper bound. At the 1.0 um
keep-out, the chirp-buffer data input ``sp0_a_din[23]``, which has fill
1.0 um from several of its Metal2, Metal3 and Metal4 segments, rises from
191.4 fF to 233.2 fF (nominal extraction, +21.9%), and the capacitance of
all nets together rises by 4.8%.

The table gives the worst functional-mode setup slack at slow and hold
slack at fast for each keep-out, on both layouts.

========  ===================  ===================  ===================  ===================
Keep-out  Setup, slow, 1.0     Hold, fast, 1.0      Setup, slow, 1.1     Hold, fast, 1.1
========  ===================  ===================  ===================  ===================
no fill   +0.113 ns            +0.051 ns            +0.129 ns            +0.049 ns
0.42 um   -0.039 ns (-0.152)   +0.055 ns (+0.004)   -0.031 ns (-0.160)   +0.055 ns (+0.006)
0.6 um    -0.034 ns (-0.147)   +0.055 ns (+0.004)   -0.018 ns (-0.147)   +0.055 ns (+0.006)
0.8 um    -0.006 ns (-0.119)   +0.054 ns (+0.003)   +0.003 ns (-0.126)   +0.052 ns (+0.003)
1.0 um    +0.003 ns (-0.110)   +0.054 ns (+0.003)   +0.017 ns (-0.112)   +0.052 ns (+0.003)
1.5 um    +0.032 ns (-0.081)   +0.053 ns (+0.002)   +0.050 ns (-0.079)   +0.051 ns (+0.002)
2.0 um    +0.040 ns (-0.073)   +0.053 ns (+0.002)   +0.059 ns (-0.070)   +0.051 ns (+0.002)
3.0 um    +0.063 ns (-0.050)   +0.053 ns (+0.002)   +0.079 ns (-0.050)   +0.051 ns (+0.002)
========  ===================  ===================  ===================  ===================

On release 1.0's layout one endpoint fails below 1.0 um, the covariance
clock gate's enable, and on release 1.1's the setup fails below 0.8 um. In
scan shift mode, setup at slow loses 0.11 to 0.29 ns of its 24 ns, and hold
moves as in functional mode. No pin goes over its slew or capacitance limit
at any keep-out on either layout.

The chip's fill must therefore keep at least 1.0 um, the platform's own
keep-out, from the block's shapes on Metal1 to Metal5. On release 1.1's
layout that leaves 0.017 ns of setup, and 1.5 um leaves 0.050 ns, so the
larger keep-out is preferred wherever the density rules can still be met
with it.

Some cases were not measured. Floating fill was not extracted, since the
extractor has no model for it. Only the platform's pattern was applied.
At 1.0 um it covers 1.7% (Metal1) to 27.8% (Metal5) of the die, which with
the block's own metal in the table above still leaves Metal1 to Metal4
under the global minimum of 35%. A denser pattern at the same keep-out, as
the density rules will need, adds more capacitance than was measured here.
The kit's KLayout filler, fill on TopMetal1 and TopMetal2, and Activ and
GatPoly fill were not applied. The sign-off command was not run on a
filled layout, and the fill's DRC, its effect on IR drop and revision B were
not checked. The chip's sign-off must therefore still extract and time the
block's area with its own fill in place.
