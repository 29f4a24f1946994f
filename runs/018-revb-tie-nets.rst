.. ============================================================================
.. 018-revb-tie-nets.rst : revision B's ECO keeping loadless tie nets
.. ============================================================================

018 Revision B with Its Tie Nets Kept
=====================================

Run 017's sign-off gave 6 cells removed in ``frozen``'s figures: the ECO
stage destroyed each tie net whose last load it rewired, which left those
tie cells with an open output. Commit e48fa17 changes ``untie`` in
``flow/eco_revb.tcl`` so that such a net stays on its tie cell without
loads; its old wire is destroyed with the other changed nets' wires.

Run 018 is ``make revb-final`` in the working copy at commit e48fa17, on
run 016's revision A (the same base, unchanged), 6 threads, beside the
release run's build of revision A. It took 18 minutes to the ECO database
and 3 more to the GDS. Its log::

    ECO hold: 57 paths checked at fast, 0 spare delay cells used
    ECO: 0 cells added, 77 nets to reroute
    [INFO DRT-0199]   Number of violations = 0.
    ECO antennas: 0 jumper rounds, 0 spare diodes used, 0 violations left

The 77 nets released for the reroute are run 017's 71 and the 6 kept tie
nets, which lost their load. ``make revb-final-checks`` passed: scan shift
and four-state simulation, floorplan and clock-lead checks, the spare check
(56 revision B gates in use), and::

                added  removed  resized    moved    total
    cells           0        0        0        0        0
    fill            0        0        0        0        0
    pins     267 on another net, 63 nets added, 0 removed
    pass  0 cells changed, within the limit of 150

Against run 017, 6 fewer pins moved (the tie outputs stay on their nets)
and no net is removed. ``scripts/eco_layers.py`` finds 156 nets whose
routing changed (63 new, 0 removed), the supply nets the same, and shapes
changed on Metal1 to Metal5 and Via1 to Via4 only.

Sign-off
--------

``signoff run signoff/rim_revb.toml -j 6`` on these layouts, with the
locked limits compared, ended ``SIGNOFF PASS rim_revb: 31 passed; not
applicable: rebuilt, levels, faults`` in 84 minutes
(runs/018-signoff-rim_revb.txt). ``frozen``'s figures now read 0 cells
added, removed, resized or moved, with 155 nets rerouted, and ``structure``
passed with the tie cells' loadless outputs. ``record`` found 20 of 20
figures within 2% of runs 016 and 017's.

==========================  =================  =================
Figure                      Run 017            Run 018
==========================  =================  =================
Setup WNS (slow, func)      +0.129 ns          +0.129 ns
Hold WNS (fast)             +0.047 ns          +0.048 ns
Power, workload             58.8 mW            58.8 mW
Clock-pin slew (typical)    86 ps              86 ps
DRC (main rules), LVS       clean              clean
``frozen`` cells removed    6                  0
``frozen`` nets rerouted    152                155
Pins rewired (project)      273                267
==========================  =================  =================

Run 018 is the check of the change before the release; the release run
(runs/019-release.rst) builds both revisions again from a clean clone at
the same commit.
