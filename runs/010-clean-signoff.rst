.. ============================================================================
.. 010-clean-signoff.rst : make signoff from a clean checkout
.. ============================================================================

010 Clean-checkout sign-off
===========================

Run 010 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the
repository, with an empty ``build/``, 6 threads for the stages and 8 for the
sign-off run. It rebuilt every level from the frozen RTL (commit d8d2fb0) to
GDS with the flow of commit b31a2c3, ran the whole sign-off and then the
project's checks on the final layout.

Diagnosis after run 009
-----------------------

Run 009 left two misses.

SRAM clock lead. The check measures each macro's lead on the registers it
reads and writes, on the extracted layout. Run 009's leads spread from 1.022
to 1.307 ns. At the clock tree stage, on placement estimates, they had been
1.093 to 1.234 ns, and every macro clock arrived within 0.04 ns of the others.
Routing made the west macros late: the macro tree split its west group
{cb0 cb1 fw0 fw1} north-south along its wider side, which put the group's
drivers in line with the cb macros at x = 846 um. The routed nets then went
round the macros::

    macro_clock_root_0     routed 1,269 um   estimate about 600 um
    macro_clock_root_0_1   routed 1,450 um   estimate about 1,056 um

The east macros, whose nets did not detour, came out of routing 0.11 to
0.13 ns further ahead than at the tree stage. fw3 ended 7 ps over the
check's 1.30 ns bound.

Capacitance. Sign-off read fw0/u_ram/A_DOUT[22] at 64.01 fF against the
macro's 64 fF. The closure stage lists its pins on the extraction before
its own rerouting, and the pin was not over then. The flow's final report
also read 0 capacitance violations where ``report_check_types`` on the same
session listed this pin at -0.00 pF: ``sta::max_capacitance_violation_count``
did not count it.

Changes (commit b31a2c3)
------------------------

- ``cts.tcl``: the macro tree splits a group into columns first, and along
  y only once the group is one column. Every driver then stands in the
  macro-free middle band (y = 748 um), and no branch crosses a macro. The
  lead tuning stops below 1.0 ns of mean lead on placement estimates, two
  delay cells, so that the routed lead lands near the review's 1.0 ns.
- ``eco_closure.tcl``: the pins to mend are listed on the extraction with 3%
  more capacitance (``read_corner_spefs_with_margin`` in ``parasitics.tcl``);
  repair then reads the scaled extraction again.
- ``finish.tcl``: pins over their limits are counted from
  ``report_check_types -violators`` (``reports/final_electrical.txt``).
- ``Makefile``: ``SIGNOFF_FLAGS`` passes ``--record`` to the sign-off run.

The new macro tree was tried first on run 009's placed database: the leads
on each macro's registers read 0.956 to 1.028 ns on placement estimates,
and setup and hold after the tree's repair were the same as run 009's
(-0.168 ns and +0.050 ns).

Stages
------

Setup and hold at each stage, with the test controls free. Global-route
figures are scaled estimates; routed figures come from the stage's own
extraction, scaled as sign-off scales it.

====================================  ==========  ==========  ==========  ============
Stage                                 Setup WNS   Setup TNS   Hold fast   Slew / cap
====================================  ==========  ==========  ==========  ============
Clock tree, after repair              -0.168      -1.245      0.050
Global route, before repair           -2.096      -453.1      -0.221
Global route, after repair            -0.922      -329.8      0.076
Detailed route, extracted             -0.589      -3.414      -0.017      25 / 4
Repair round 1, extracted after       -0.285      -0.616      0.048       17 / 3
Closure stage, before its repair      (24 pins listed with the 3% margin, 2 drivers over fanout)
Final, extracted                      0.037       0.000       0.051       0 pins over
====================================  ==========  ==========  ==========  ============

Global routing left no overflow (Metal2 45.3%, Metal3 34.9%, Metal4 13.0%,
Metal5 8.3%, 19.8% in all). Detailed routing ended with 0 violations and
0 antenna violations. Round 1 added 35 cells and rerouted 72 nets; its
claimed +0.087 ns came out at -0.285 ns once routed. Round 2 added 3 cells
and rerouted 20 nets. The closure stage resized 3 drivers, inserted 19
buffers, split 2 drivers over the fanout limit and repaired setup to a
margin::

    Pins over their slew or capacitance limit with 3% more capacitance: 24
    Drivers over the fanout limit: 2
    ECO pins: 3 drivers resized, 19 buffers inserted
    Repaired: setup WNS 0.112 TNS 0.000 ns at slow, hold WNS 0.204 ns at slow, 0.050 ns at fast
    ECO: 20 cells added, 35 nets to reroute

The final report::

    Final: setup WNS 0.037 TNS 0.000 ns at slow, hold WNS 0.204 ns at slow, 0.051 ns at fast
    Final: 0 pins over their slew or capacitance limit (reports/final_electrical.txt)
    Antenna violations: 0
    Macro lead slow pins 28  min 1.088 mean 1.127 max 1.157 ns

The layout holds 1,015,104 um2 of standard cells without fill, 51.3% of the
core with the macros (``scripts/check_floorplan.py --final``).

The same stages ran in ``build/rim`` of the working copy from the placed
database, 10 minutes ahead of the clone. Every stage log from placement to
the final report matched the clone's line for line, apart from times and
memory, and ``final.def`` is byte-identical; the GDS files differ only in
their header's date.

Project checks
--------------

``make final-checks`` on the final layout:

- scan shift: ``SCAN SHIFT PASS: 8 chains, 5489 flip-flops``; the three
  planted faults each failed chain 3 alone;
- four-state reset: ``XCHECK PASS: 8 control outputs, 4 register reads``;
  the planted fault made ``bist_done`` unknown;
- floorplan and scan targets: all met (51.3% utilization, 2:1 outline, pin
  sides, macro orientation, halos, 8 chains, signal wires on Metal2 to
  Metal5 only, nothing on TopMetal2); a 60% target and a Metal1 to Metal2
  wire limit each failed it;
- SRAM clock lead (DR-7): met. Leads at slow are 1.071 to 1.126 ns, against
  1.022 to 1.307 ns in run 009; SRAM hold is met by at least 0.468 ns at
  slow and 0.240 ns at fast; an expected lead of 3.0 ns and the placed,
  tree-less database each failed it::

      Macro clock pin          Registers Arrival slow Lead slow Lead fast Hold slow Hold fast
      cb0/u_ram/A_CLK                225        1.633     1.118     0.533     0.854     0.395
      cb1/u_ram/A_CLK                225        1.632     1.126     0.538     0.856     0.396
      fw0/u_ram/A_CLK                173        1.694     1.071     0.505     0.756     0.362
      fw1/u_ram/A_CLK                173        1.692     1.104     0.526     0.854     0.412
      fw2/u_ram/A_CLK                173        1.651     1.099     0.519     0.542     0.249
      fw3/u_ram/A_CLK                173        1.652     1.102     0.522     0.853     0.389
      sp0/u_ram/A_CLK                169        1.648     1.083     0.513     0.628     0.292
      sp1/u_ram/A_CLK                169        1.644     1.085     0.516     0.468     0.240
      clock lead and SRAM hold met

These lines come from ``make final-checks`` on the working copy's identical
layout. The clone's ``make signoff`` ran the same checks after its sign-off
run and printed the same results (below).

Sign-off
--------

``make signoff`` in the clone ran ``signoff run signoff/rim.toml -j 8
--record --out build/signoff/rim`` whole, both modes at every corner, with
the supply fed at the modelled feed points. Its verdict::

    SIGNOFF PASS rim: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: bench_latency_cycles=5648 bench_latency_spread_cycles=0 bench_bin_cycles=4400 synth_cells=60062
      die_area_um2=4.4212e+06 core_area_um2=4.3244e+06 cell_area_um2=1.0151e+06 wire_length_um=3.4144e+06
      power_mw=57.867 period_ns=8.333 setup_slack_ns=0.036965 hold_slack_ns=0.051322 timed_endpoints=24691
      exceptions=10 excepted_endpoints=1506 max_delays_ns=58.333 latency_spread_over_runs=0

The run wrote runs/signoff.csv. ``lock`` is not applicable because the
repository holds no shared lock folder to compare; its own copy of the
limits is read. The DRC check ran the main and extra decks (862 rules, 77
minutes) and notes that density was not checked.

=================================  ==============  ==============
Figure                             Run 009         Run 010
=================================  ==============  ==============
Verdict                            FAIL            PASS
Setup WNS, sign-off                +0.118 ns       +0.037 ns
Hold WNS, sign-off                 +0.051 ns       +0.051 ns
Slew, capacitance, fanout misses   0 / 1 / 0       0 / 0 / 0
Worst capacitance at slow          64.01 fF (64)   296.6 fF (300)
Clock-pin slew, typical            57 ps           57 ps
IR drop, VDD                       0.13%           0.13%
Power, workload                    57.9 mW         57.9 mW
Cells placed                       71,587          71,627
Standard-cell area                 1,014,398 um2   1,015,104 um2
SRAM clock lead at slow            1.022-1.307 ns  1.071-1.126 ns
DRC, LVS, antenna                  clean           clean
=================================  ==============  ==============

The worst setup path, at slow in mode func, has 0.037 ns to spare. It
leaves the covariance normalize register through a chain of placement
buffers, one of them a ``sg13g2_buf_1`` driving 193 fF with a 1.2 ns slew::

    Startpoint: u_covariance/normalize[1]$_DFF_PN0_
    Endpoint: u_covariance/a_im02[0]$_DFFE_PP_
         8  192.9249    1.2152    0.9890    7.3799 ^ u_covariance/place19853/X (sg13g2_buf_1)
         2  230.1133    1.1883    1.3761    8.7560 v u_covariance/_12109_/X (sg13g2_mux2_1)
                                           10.3923   data arrival time
                                            0.0370   slack (MET)

The worst hold path, at fast in both modes, has 0.051 ns::

    u_fft/projection_data[12]$_DFF_P_ to u_power_iteration/v_real_out[3][13]$_DFFE_PP_   0.0513

The path excerpts come from ``signoff run --only slack,electrical`` on the
working copy's identical layout (``build/signoff/main-quick``), which also
showed that the pending capacitance row had nothing left under it.

How the run was made
--------------------

``make signoff SIGNOFF_FLAGS=--record`` started in the fresh clone at commit
b31a2c3 at 09:57 UTC and had built every level to GDS by 12:38 (2 h 41 min
on 6 threads). Its sign-off run was stopped 5 minutes in, because
signoff/pending still held the capacitance row, which the working copy's
check had just shown to be stale: a pending row under which nothing fails
fails its check. The clone was moved to commit c170172, which removes that
row and changes no flow file, and a later start of ``make signoff`` without
``--record`` was stopped too. ``make signoff SIGNOFF_FLAGS=--record`` then
ran again from 13:15: every stage was up to date by content, so it went
straight to the whole sign-off run (77 minutes) and the project's checks,
and ended at 14:43 with exit status 0.

Open after this run
-------------------

- The macro-tree lead is set on placement estimates and reaches the review's
  1.0 ns only through the 0.11 to 0.13 ns that routing adds; it is not
  tuned again on the routed layout.
- The routed repair stages repeat their snapshot and reroute code in
  ``eco.tcl`` and ``eco_closure.tcl``.
- Revision B is not started.
