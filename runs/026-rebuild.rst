.. ============================================================================
.. 026-rebuild.rst : new base closed to the transition limits
.. ============================================================================

026 Rebuild with transition limits
==================================

Run 026 rebuilds both revisions with the transition limits of release 1.3
in the constraints (1.0 ns on data pins, 0.25 ns on clock paths) and the
flow changes that close the block to them (specification, sections 5.2,
6.5 and 6.10). It ran in the working copy on 6 threads as ``make signoff
SIGNOFF_FLAGS=--record``. Synthesis to detailed placement came from a
``make final`` of the same session at 18:14 to 18:31, with the placement
files as committed in c2159cd; the clock tree stage onwards ran from
19:14, after the clock mends of a2f8e86 and the closure change of 7075bcc.
The netlist is release 1.2's (identical apart from source paths).

It is not a release or a recording run. Both sign-off runs failed on one
pin, the closure fix for that pin was run on a copy of the layout, and
revision B's equivalence compared a stale netlist (below).

Clock trees
-----------

The clock tree stage mends its trees once on the placement estimate, and
global routing once more on its own estimate. OpenSTA does not bring a
session's clock slews up to date after that session's edits, so each
stage reads the tree afresh in the next one (a net mended by a buffer
halfway read 0.370 ns in the session and 0.240 ns in a new one). The
clock-pin reports of each stage give:

===========================================  =========  ==========  ==========
Stage, slow corner                           Slowest    Nets over   Nets over
                                             (ns)       0.20 ns     0.25 ns
===========================================  =========  ==========  ==========
Global route, before its mend                0.321      5           2
Routed round 1, extracted, no fill           0.220      4           0
Closure, grounded fill                       0.227      6           0
Final layout, extracted, no fill             0.220      4           0
===========================================  =========  ==========  ==========

The clock tree stage added 7 buffers halfway to far loads, among them two
on the trunk from the ``clk_dsp`` port, and global routing 4 more. The
macro tree is left whole, and the SRAM clock lead came out at 0.863 to
0.936 ns at slow on the final layout (0.874 to 0.894 ns with fill).

The project's clock-slew check on both final layouts with fill, each in 6
sessions of 8,737 pins (8,737 found by timing and by the walk through the
database), passed with 0 pins over 0.25 ns::

    func slow   clkbuf_leaf_7_cg_covariance.gated_clock/A    0.2268 ns
    func typ    clkbuf_leaf_7_cg_covariance.gated_clock/A    0.1827 ns
    func fast   clkbuf_leaf_48_cg_covariance.gated_clock/A   0.1599 ns
    clock-path slew of build/filltime/rim/clock_slew: every clock pin within 0.25 ns

Shift gives the same figures. The check ran by hand after the run's own
final checks stopped at the filled timing's failure (below), and its
self-test failed on its three bad inputs as it must. Release 1.2 read
0.309 ns with 16 pins over 0.25 ns on the same check.

Data repair
-----------

=========================================  ===========================  ===========
Stage                                      Data pins over (1.0 ns)      Setup, slow
=========================================  ===========================  ===========
Detailed placement, estimate               76 slew misses repaired      
Global route, estimate                     73 repaired                  -0.175 ns
Routed round 1, extraction, no fill        76, then 2                   +0.370 ns
Routed round 2                             2                            +0.214 ns
Closure list, fill and 10% capacitance     17 pins (4 of them SRAM)     +0.203 ns
=========================================  ===========================  ===========

The closure sized 2 drivers, buffered 2 nets after its three passes and
put 4 buffers at SRAM inputs, then its weak-driver step resized 5 drivers
and buffered 6. It added 23 cells and rerouted 41 nets, against 165 cells
and 673 nets in run 025's repair trial, since the earlier stages had
repaired against the limit. Utilization is 51.8% (floorplan check: within
1.0 point of 52.0%).

With fill (``make filled-timing``), both revisions read 0 data pins over
1.0 ns at slow and fast, in func and shift. The slowest data edge is
0.887 ns at slow (``place25914/A``), against 2.463 ns in release 1.2.

====================================  =============  =============
Figure, with fill                     Revision A     Revision B
====================================  =============  =============
Setup, slow, func                     +0.426 ns      +0.222 ns
Hold, fast, func and shift            +0.051 ns      +0.051 ns
SRAM clock lead, slow                 0.874 to       the same tree
                                      0.894 ns
Macro hold, fast                      +0.145 ns
Data pins over 1.0 ns                 0              0
Slowest data edge, slow               0.887 ns       0.887 ns
Slowest clock-path edge, slow         0.227 ns       0.227 ns
Pins over capacitance                 1              1
====================================  =============  =============

Revision B's 56 gated sample nets read 0.299 ns at most with fill at slow
(``sample_gated_15``) and its flag buffers' nets 0.105 ns, under the
0.9 ns at which the base would take a remedy. Its ECO changed 0 of 150
cells and rerouted 77 nets.

The miss
--------

One SRAM output stayed over its Liberty capacitance limit::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst cb0/u_ram/A_DOUT[56] 67.13 fF (at most 64)

The closure listed it, but its driver step took only cell outputs and
left a macro output out. The step that it replaced had buffered such
pins. With macro outputs taken back in, the closure ran again on a copy
of this run's ``12_eco.odb`` (4 threads): it buffered ``cb0/macro_dout[56]``
and three other SRAM outputs near their limit, added 27 cells, rerouted 45
nets, and the final layout read 0 pins over its limits, setup +0.589 ns at
slow and hold +0.056 ns at fast without fill. The fix is in the flow from
this run's record on; the filled timing of that copy was not run.

Sign-off
--------

Both runs were stopped during ``drc`` (the kit's extra rules, which a
run without ``--release`` adds), after 83 minutes for revision A and 61
for revision B, so neither reached a verdict and nothing was recorded.
Revision A had passed 26 checks (lock, design, size, structure, equiv,
crossings, placement, antenna, grid, lvs, parasitics, slack, corners,
routing, bench, coverage, power, exceptions, constrained, clocks, sdc,
macros, ir, gatesim, mutants, rtl) and failed ``electrical`` on the pin
above, in func and shift at slow. ``slack`` passed all 42 items and
``clocks`` all 16. Revision B had passed 14, ``frozen`` among them (7 of 7),
and failed ``electrical`` on the same base pin and ``equiv``
(runs/026-signoff-rim.txt, runs/026-signoff-rim_revb.txt)::

    fail registers: 286 of 5472 registers' next states differ from the synthesised netlist: u_covariance.a_diag2[0], ...
    note: 18 registers of the synthesised netlist have no partner: u_covariance.exponent[10], ...

Revision B's ``equiv`` compared its final netlist with a synthesised
netlist left from an earlier session. The stamp of revision B's synthesis
was written by revision B's own stamp rule, which has no synthesis inputs,
so it hashed nothing and never changed. A build from a clean checkout has
no such netlist and synthesises it. ``flow/revb.mk`` now gives that rule
the synthesis inputs.

The density runs, the XOR and the views were not run: the make was
stopped after both sign-off runs, before them, so that the fixes could
land.
