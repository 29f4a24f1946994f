.. ============================================================================
.. 004-place-check.rst : CI placement check on the revised RTL
.. ============================================================================

004 Placement check
===================

``make place-check check-floorplan-selftest`` ran from synthesis through
detailed placement with timing-driven global placement, the growth at
placement set to the measured 7%, and the rebuffer chain removal taken out
(run 003). Every check passed, and the floorplan check failed as intended
when it was given a utilization target of 60%::

    FAIL  utilization 51.8% within 1.0 point of 60.0%
    1 failed

The check's own run on the same database ended with::

    note  utilization 49.2% placed, 51.8% with the tree and repair allowance
    pass  outline 2941.0 x 1470.4 um is 2.000:1, within 1% of 2.0:1
    note  chain lengths [754, 754, 754, 753, 754, 754, 753, 211]
    floorplan and scan targets met

and the early sign-off run with::

    PASS  constrained  19 of 19 items passed, 54 s
    PASS  exceptions   3 of 3 items passed, 54 s
    PASS  sdc          21 of 21 items passed, 54 s
    SIGNOFF PARTIAL rim (not signed off): 4 passed; not applicable: placement; ...

Timing-driven placement kept the resizer's buffering, so repair before
legalization added only 1,198 buffers, against 5,687 in run 002. Setup repair
left a margin of 0.123 ns, and legalization took 69 ps of it.

The placed figures are listed below. The clock trees are not built, so the
hold figure is for ideal clocks and only shows that no path is short by more
than a few buffers.

=================================  ===============
Figure                             Run 004
=================================  ===============
Setup WNS, slow, functional        +0.054 ns
Setup TNS, slow, functional        0.000 ns
Worst clk_dsp path                 ``u_projection/step[0]`` to ``u_projection/slot_write_data[4]``
Worst hclk path slack              +1.07 ns
Hold WNS, fast, ideal clocks       -0.091 ns
Global route overflow              0
Metal2 to Metal5 usage             43.7%, 32.9%, 12.1%, 7.1%
Core                               2,941.0 x 1,470.4 um
Standard cells                     68,262 cells, 923,521 um2
Supply feed points                 820 on VDD, 860 on VSS
Stages, synthesis excepted         8 min
=================================  ===============

The layout picture is ``004-placement.png``: macros green, flip-flops red,
other cells blue, TopMetal1 VDD straps orange.

Not checked: shift-mode timing (the early run holds the SDC of both modes to
the limits, but no slack is read in shift mode), IR drop at the feed points,
detailed routing, and the lockup-latch branch of the scan stitcher, which no
chain of this design takes.
