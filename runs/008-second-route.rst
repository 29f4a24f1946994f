.. ============================================================================
.. 008-second-route.rst : clock sink buffers, routed repair and antenna rounds
.. ============================================================================

008 Second route
================

The placement of run 004 was taken through the clock tree, routing and
finishing again (``make final``, 66 minutes on 6 threads) with the changes
that run 006 called for:

- the clock tree stage buffers every clock sink more than 200 um from its
  driver,
- global route runs ``repair_design`` ahead of timing repair, and repairs to
  margins of 0.2 ns for setup and 0.1 ns for hold,
- detailed route repeats antenna repair for up to three rounds.

Clock tree
----------

The tree builder again left sinks on branch nets far from their buffer, and
27 got a buffer of their own::

    Largest clock leaf: 7 sinks
    Clock sinks over 200 um from their driver, buffered: 27
    Macro lead at slow with 0 delay cells: 1.486 ns
    Macro lead at slow with 1 delay cells: 1.193 ns
    Macro lead at slow with 2 delay cells: 0.992 ns

Setup repair ended at -0.014 ns (TNS -0.211 ns) on placement parasitics,
and hold repair inserted 324 buffers to reach 0.050 ns at fast.

Routing
-------

Global routing left no overflow (19.55% of the resources used).
``repair_design`` then found 24 slew and 8 capacitance violations and
inserted 27 buffers. Setup repair stopped at -0.358 ns against its 0.2 ns
margin, and hold repair inserted 294 buffers. Detailed routing converged in
six iterations (14,373, 2,986, 2,494, 23, 2 and 0 violations). Three rounds
of antenna repair followed, 24 nets, then one, then none, and each
incremental route ended with no violation.

Results
-------

The stage figures are compared with run 006 below. Final timing is on the
stage's own extraction with the platform's nominal rules. The sign-off
figures come from ``signoff run signoff/rim.toml --out build/signoff/full``
on each layout.

==================================  ==============  ==============
Figure                              Run 006         Run 008
==================================  ==============  ==============
Setup WNS, slow, global route       -0.482 ns       -0.402 ns
Setup WNS, slow, final              -0.308 ns       -0.514 ns
Setup TNS, slow, final              -1.51 ns        -3.15 ns
Hold WNS, fast, final               -0.034 ns       -0.018 ns
Setup WNS, sign-off                 -0.805 ns       -1.062 ns
Setup endpoints failing, sign-off   28              80
Hold WNS, sign-off                  -0.021 ns       -0.006 ns
Clock pins over slew, sign-off      2               0
Slew misses at slow, sign-off       54              29
Capacitance misses, sign-off        18              18
Router violations                   0               0
Antenna violations                  1               0
Standard cells, without fill        70,365          70,777
Standard cell area                  1,002,452 um2   1,010,184 um2
SRAM clock lead, slow               0.925 to 1.184  0.726 to 1.052
SRAM clock lead, fast               0.328 to 0.555  0.246 to 0.503
==================================  ==============  ==============

The sink buffers removed the clock-pin slew misses, and the antenna rounds
removed the last antenna violation. ``repair_design`` halved the slew misses
but left the worst of them: ``cb0/u_ram/A_ADDR[5]`` reads 1.235 ns at slow
in sign-off against the SRAM's limit of 0.595 ns, and
``u_covariance/place18857/X`` still drives 361 fF. The repair works on the
global-route estimate with no margin, while sign-off extracts the slow
corner at 1.12 times the nominal capacitance.

Setup became worse. The worst path now runs from
``u_covariance/a_diag2[2]`` to ``u_power_iteration/start_column[0]``
(-1.062 ns in sign-off, -0.51 ns on the stage's extraction), and the
covariance normalization paths from ``u_covariance/normalize[1]`` follow.
Those logic paths did not fit on global routes either, and the wider setup
margin did not buy them back. The one hold miss is the same scan path as in
run 006, from ``u_power_iteration/mask_first_pipe[2]`` straight to the scan
input of ``u_sequencer/bin_cycle[1]``, with no buffer between them.

``scripts/check_clock_lead.py`` passed on ``final.odb``. With a second
delay cell the lead came out lower than in run 006, and the west half of the
macro tree arrives about 0.3 ns later than the east half, as before, so
cb0's lead is 0.726 ns, 0.026 ns above the window's lower bound. SRAM hold is
met with at least 0.414 ns at slow and 0.085 ns at fast.

Not changed and not run
-----------------------

Two changes were prepared after this run and are not in the flow, since
neither has been run: stopping the lead tuning below 1.25 ns on placement
estimates instead of 1.125 ns, which would have kept one delay cell here,
and ``repair_design -slew_margin 20 -cap_margin 15`` at global route for the
SRAM input slews.

The whole sign-off run on this layout took 68 minutes and ended
``SIGNOFF FAIL``. Antenna, clocks, DRC (main and extra rules) and the RTL
comparison found nothing, and fail only because ``signoff/pending`` still
lists them. Slack and electrical stay open with the figures above, and the
run was not recorded in ``runs/signoff.csv``.

Not checked: the strict antenna deck on the GDS, and metal density.
