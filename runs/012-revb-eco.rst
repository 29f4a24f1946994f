.. ============================================================================
.. 012-revb-eco.rst : revision B by ECO on run 011's layout
.. ============================================================================

012 Revision B ECO
==================

Run 012 is the revision B ECO stage (``make revb-final``,
``flow/eco_revb.tcl``) on run 011's final layout of revision A, followed by
the finishing stage and the GDS. It ran inside ``make signoff`` of the
working copy, 6 threads, in 13 minutes to the ECO database and 3 more to
the GDS.

What the stage did
------------------

The stage removed fill, then traced the eight scan chains back from their
outputs (754 flip-flops in each of chains 0 to 6, 211 in chain 7). Its log::

    Flag register site: (1030.08, 793.80) um, 94.1 um from the sample registers' centroid
    Flag register: leaf clknet_leaf_31_cg_projection.gated_clock, ahead of u_projection/held_high\[24\]$_DFF_P_ in chain 3, scan enable u_power_iteration/u_multiplier/net25498
    ECO: 65 cells added, 60 nets to reroute
    [INFO ANT-0002] Found 0 net violations.

The flag register could not sit nearer: the free row segments closer to the
sample registers are shorter than the register and its tie cell (DR-19).
The leaf had 7 sinks and now has 8. Chain 3 now holds 755 flip-flops.

The 56 gates lie within x 937 to 1058 um and y 680 to 813 um, beside the
sample registers at the chirp buffers' pin edges. Legalization moved no
existing cell, and no new cell more than 16.2 um. The 60 rerouted nets are
the 56 sample nets (their functional loads moved), the decoder's
``double_error`` net, the clock leaf, the scan hop into ``held_high[24]`` and
the chosen scan-enable net. The new nets were routed from scratch. Detailed
routing ended with no violation, and the antenna check found none.

Cell count
----------

``scripts/eco_cell_count.py`` compared run 011's and run 012's final
databases::

                added  removed  resized    moved    total
    cells          65        0        0        0       65
    fill           56      100       26        0      182
    pass  65 cells changed, within the limit of 150

==================  =====  ================================
Cell                Count  Role
==================  =====  ================================
sg13g2_nor2b_1      56     sample gates
sg13g2_buf_4        7      flag fanout, 8 gates each
sg13g2_sdfrbpq_2    1      flag register
sg13g2_tiehi        1      the register's reset tie
==================  =====  ================================

Timing and electrical figures
-----------------------------

The stage timed the new paths on placement estimates before routing. The
flag reaches the samples' subtraction path into ``slot_write_data`` with
+0.13 ns, its input from the decoder has +1.08 ns, and the new scan hops
hold by +0.15 ns (into the register) and +0.26 ns (out of it) at fast.

The finishing stage's reports on the extracted layouts are compared below.

==========================  ===============  ===============
Figure                      Run 011 (A)      Run 012 (B)
==========================  ===============  ===============
Setup WNS, slow             +0.113 ns        +0.116 ns
Hold WNS, slow              +0.204 ns        +0.204 ns
Hold WNS, fast              +0.051 ns        +0.047 ns
Pins over their limits      0                0
Antenna violations          0                0
SRAM lead, slow             1.086-1.156 ns   1.085-1.155 ns
==========================  ===============  ===============

The hold loss at fast is on scan hops out of ``sample_q`` (bits 16 and 24),
whose nets lost their functional loads and their wire, and on the paths
that were already at the margin.

Sign-off
--------

The whole ``signoff run signoff/rim_revb.toml --record`` ran on this layout
and ended ``SIGNOFF PASS rim_revb: 30 passed`` in 90 minutes::

    figures: ... synth_cells=60469 cell_area_um2=1.016e+06 power_mw=57.874
             setup_slack_ns=0.11607 hold_slack_ns=0.047433 eco_cells_added_or_moved=65

``frozen`` found no change to ports, pins, pin order, outline or
placement, and the clock tree's one change is the excepted flag register.
It counted 65 cells added, 0 moved, resized or removed, and 156 nets
rerouted, against the stage's 60 released nets and 65 new ones. ``equiv`` proved the final netlist equal to revision B's
resynthesized RTL (6 of 6), ``rtl`` matched it to the RTL, and ``gatesim``
passed 24 of 24 bench runs on the final netlist with ``+revision=B``.
Electrical: 0 pins over; the fullest fanout is 8 of 8. DRC (862 rules), LVS
and antenna are clean.

The project's checks passed on revision B's layout: the scan shift
simulation through 8 chains and 5,490 flip-flops (chain 3 of 755 with the
flag register), four-state reset, floorplan targets, the SRAM clock lead
(1.069 to 1.123 ns) and the cell count.
