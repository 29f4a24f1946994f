.. ============================================================================
.. 017-metal-eco.rst : revision B by metal-only ECO on run 016
.. ============================================================================

017 Revision B by Metal-Only ECO
================================

Run 017 is revision B made from run 016's final layout of revision A by the
metal-only ECO stage (``flow/eco_revb.tcl``), followed by the finishing
stage and the GDS. It ran inside ``make signoff SIGNOFF_FLAGS=--record`` at
commit e5d7f82, 6 threads, beside revision A's sign-off run: 18 minutes to the
ECO database (10 of them in detailed routing) and 2 more to the GDS.

What the stage did
------------------

The stage read revision A's extraction for the nets it leaves alone, took
the flag register's D off its tie cell onto the decoder's ``double_error``,
and paired each of the 56 sample bits with the nearest free spare gate. The
farthest gate is 22.8 um from its register (bit 49). The 84 functional
loads of the sample bits moved behind their gates, and the gates were split
into seven groups of eight by position, each driven by the nearest free
spare buffer from the flag register. Its log::

    ECO hold: 57 paths checked at fast, 0 spare delay cells used
    ECO: 0 cells added, 71 nets to reroute
    [INFO DRT-0199]   Number of violations = 0.
    ECO antennas: 0 jumper rounds, 0 spare diodes used, 0 violations left

Before routing, with the new nets' pin loads only, the gated paths had at
least 0.194 ns of hold at fast and the flag register's input 0.583 ns, so
no spare delay cell was used. The flag's path to the samples had 0.88 ns of
setup at slow, and the decoder's path into the flag register 1.02 ns. The
antenna check found nothing on the new wires, so neither a layer change nor
a spare diode was needed. The spare delay cells and diodes, 2 of the 9
buffers and 8 of the 64 gates stay unused.

Cell count and changed layers
-----------------------------

``scripts/eco_cell_count.py`` compared run 016's and run 017's final
databases::

                added  removed  resized    moved    total
    cells           0        0        0        0        0
    fill            0        0        0        0        0
    pins     273 on another net, 63 nets added, 6 removed
    pass  0 cells changed, within the limit of 150

The 63 new nets are the 56 gated samples and the 7 flag branches. The 6
removed nets are tie nets whose every load became a connection of the ECO,
which leaves those tie cells' outputs open like any unused spare's.
``scripts/eco_layers.py`` compared the two final DEF files: 153 nets changed
their routing, the supply nets did not, and the changed shapes lie on
Metal1 to Metal5 and Via1 to Via4 (integration notes, section 2). The 71
nets released for the reroute, the 63 new and the 6 removed account for 140
of the 153. The other 13 are neighbours that the router moved.

Timing and electrical figures
-----------------------------

The flow's figures after the finishing stage, with its extraction, are
below.

=============================  ==============  ==============
Figure                         Revision A      Revision B
                               (run 016)       (run 017)
=============================  ==============  ==============
Setup WNS at slow              +0.129 ns       +0.129 ns
Hold WNS at fast               +0.049 ns       +0.047 ns
Hold WNS at slow               +0.201 ns       +0.197 ns
Pins over slew or cap limits   0               0
Antenna violations             0               0
=============================  ==============  ==============

Sign-off
--------

``signoff run signoff/rim_revb.toml --record`` on this layout (6 threads,
82 minutes, beside revision A's run) ended::

    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS rim_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Every item of ``frozen`` reads 0 changes: ``base_layers``, ``placement``,
``clock_tree``, ports, pins, pin order and outline, with no exception. Its
figures give 0 cells added, moved or resized and 152 nets rerouted. They
also give 6 cells removed, while ``base_layers`` and ``placement`` find
every start cell in its place and the project's count finds all 6 tie
cells still there. The 6 are the tie cells whose outputs the ECO leaves
open when it removes their last load's net. A check on run 015's routed
trial confirmed it: with those six tie outputs put back on nets of their
own without loads, ``frozen`` read 0 cells removed and ``structure`` still
passed, against 6 removed without them. The stage was not changed after
this run was recorded; commit e48fa17 changed it so, and runs 018 and 019
read 0 removed. The goal of at most 150 cells added or moved reads
0.

==========================  =================  =================
Figure                      Revision A         Revision B
                            (run 016)          (run 017)
==========================  =================  =================
Setup, slow, func           +0.129 ns          +0.129 ns
Hold, fast                  +0.049 ns          +0.047 ns
Power, workload             58.8 mW            58.8 mW
Static IR drop, VDD / VSS   0.10% / 0.12%      0.10% / 0.12%
DRC (862 rules), LVS        clean              clean
Gate-level simulation       24 of 24           24 of 24
Equivalence                 synthesis of A     synthesis of B
==========================  =================  =================

The project's checks on revision B's final layout (``make
revb-final-checks``) passed: the scan shift simulation through the same 8
chains of 5,540 flip-flops, the four-state simulation, the floorplan check,
the clock lead check, the spare check with 56 gates in use, the cell count
with its self-test and the changed-layer report with its self-test.
