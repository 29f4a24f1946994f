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

Revision B is revision A's final layout with a small patch, made by the
ECO stage (``flow/eco_revb.tcl``). Macros, clock tree and every other cell
keep their places. Its layout is built in ``build/revb`` and its views in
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
shift on ``clk_dsp`` and chain 7 on ``hclk``. In revision A, chains 0 to 6
hold 754 flip-flops each and chain 7 holds 211. Revision B's flag register
lengthens one ``clk_dsp`` chain to 755 (its report,
``build/revb/reports/scan_chains.txt``, names the chain). The memory BIST runs from ``bist_start`` or the BIST_CONTROL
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
TopMetal1 and TopMetal2, keeping the kit's spacing to the block's shapes.
TopMetal2 belongs to the chip, and its straps and fill over the block count
towards TM2.c like any other.

The handed-off parasitics contain no fill. Fill between the block's wires on
Metal2 to Metal5 adds coupling capacitance that the block's sign-off did not
see, and the block has little setup margin, so the chip's sign-off must
extract and time the block's area with the fill in place.
