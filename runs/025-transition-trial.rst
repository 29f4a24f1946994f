.. ============================================================================
.. 025-transition-trial.rst : release 1.3 transition limits on release 1.2
.. ============================================================================

025 Transition trial
====================

Run 025 times release 1.2's final layouts (run 024, commit ``d230ef2``)
against the transition limits that release 1.3 adds to the constraints. No
flow file, layout or constraint of the release was changed, and nothing was
repaired. The constraints are a copy of ``constraints/rim.sdc`` with two
lines added, in ``runs/025-trial/rim_limits.sdc``::

    set_max_transition 1.0 [current_design]
    set_max_transition -clock_path 0.25 [all_clocks]

The layouts and extractions are those of run 024's filled timing
(``filltime/rim`` and ``filltime/revb``: ``final.odb`` of revision A md5
``fda58e9a5a7b1c34ff97c91f4510a2a8``, fill shapes md5
``afc5555dde9039c35e16f8d4dff05d70``). Each case is one OpenROAD session on
one thread, four side by side, loaded as the filled timing stage loads it
(one corner, late bound ``read_spef -max``, early bound ``-min``,
``::clock_tree_built`` set). ``none`` reads the unfilled extraction on both
bounds and ``filled`` the grounded-fill extraction on the late bound. Slow
and fast use the flow's library lists. Typical uses
``sg13g2_stdcell_typ_1p20V_25C.lib`` and the two SRAM typical libraries,
with the nominal SPEF. The sessions ran as::

    runs/025-trial/run_trial.sh          # 26 sessions of trial_case.tcl, 1.4 to 2.1 min each
    python3 runs/025-trial/collect.py    # tables below, runs/025-trial/*.txt

A pin counts as a clock pin when ``get_property $pin clocks`` is not empty
(8,737 pins on revision A at slow, ports included). Every row of
``report_check_types -max_slew -violators`` is parsed and its slew is
compared with the pin's own ``slew_max`` property, and the session stops on
a line that it cannot read or a figure that differs.

Pins over the limits
--------------------

The counts below come from ``runs/025-trial/counts.txt``. The data and
Liberty columns are the rows of ``report_check_types``. The clock columns
count clock pins by their measured slew, because the check lists none of
them (next section). Both modes give the same figures, since the case
analysis of scan_en and test_mode changes no slew, and revision B gives the
same counts and slowest pins as revision A at every corner.

=========  ======  ====  =======  =======  =====  =====  =====  =======
Corner     Fill    Data  Slowest  Liberty  Clock  Clock  Clock  Slowest
                   over  data     own      over   over   over   clock
                   1.0   (ns)     limit    0.25   0.20   0.15   (ns)
=========  ======  ====  =======  =======  =====  =====  =====  =======
slow       none    759   2.351    0        14     27     39     0.293
slow       filled  968   2.463    0        17     31     45     0.309
typical    none    19    1.377    0        1      14     27     0.251
typical    filled  28    1.443    0        4      15     31     0.254
fast       none    0     0.803    0        0      6      21     0.224
fast       filled  0     0.841    0        0      12     26     0.227
=========  ======  ====  =======  =======  =====  =====  =====  =======

The slowest data pin is ``u_covariance/excess[0][34]$_DFF_P_/D`` in every
case. The slowest clock pin is ``clkbuf_leaf_262_clk_dsp_regs/A`` at slow
with fill and ``clkbuf_leaf_62_cg_covariance.gated_clock/A`` in every other
case. At typical, where sign-off's clock-pin check asks for 150 ps, 27 clock
pins are over 0.15 ns without fill and 31 with it. No pin is over a Liberty limit tighter than 1.0 ns (the SRAM inputs'
0.595 ns at slow included). From ``slew.rpt`` of the worst case::

    u_covariance/excess[0][34]$_DFF_P_/D    1.000    2.463   -1.463 (VIOLATED)
    u_covariance/_08408_/Y                  1.000    2.462   -1.462 (VIOLATED)
    u_covariance/_12260_/B1                 1.000    2.161   -1.161 (VIOLATED)

Revision B's list differs from revision A's only in the third decimal of a
few pins and in their order.

The clock-path limit is not checked
-----------------------------------

With the SDC read, ``report_check_types -max_slew -violators`` lists 968
pins at slow with fill, every one against the 1.0 ns limit, and none of the
17 clock pins above 0.25 ns. ``runs/025-trial/clock_limit_probe.tcl`` set
the limit in other forms on the same session (excerpt in
``runs/025-trial/clock_limit.txt``):

=======================================================  ===========
Limit set                                                Pins over
=======================================================  ===========
both lines of the trial SDC                              968
the same after ``report_checks``                         968
``-clock_path 0.25`` on each clock by name               968
``-clock_path -rise`` and ``-fall 0.25`` on all clocks   968
``-data_path 0.9`` on all clocks                         1,381
``set_max_transition 0.25 [current_design]``             38,769
=======================================================  ===========

``get_property`` gives ``clkbuf_leaf_262_clk_dsp_regs/A`` the clock
``clk_dsp`` and ``is_clock 0``. The installed OpenSTA therefore applies the
data-path form of a clock's limit but never the clock-path form on these
layouts, so neither the flow's electrical reports nor any check that reads
the SDC's limit through ``report_check_types`` will see a clock pin over
0.25 ns. Release 1.3's own clock-slew check has to read the pin slews
itself, as ``trial_case.tcl`` does. Sign-off's ``electrical`` was not run in
this trial, so whether it behaves the same is not known.

Data pins over 1.0 ns by class
------------------------------

The classes of the worst case (revision A, slow, func, filled: 968 pins on
235 nets) are in ``runs/025-trial/classes.txt``, and its 20 slowest nets
in ``classes_nets.txt``. Wire length is the centre-line length of the
routed wire in the database. Most of the pins sit on long nets of weak
drivers. 646 pins are on nets of 600 um or more, and the one-unit drivers
(``buf_1``, ``sdfrbpq_1``, ``o21ai_1``, ``inv_1``, ``nand2_1``) carry 730
of the 968.

==================  ======  ======  ===========
Driver cell          Pins    Nets    Slowest (ns)
==================  ======  ======  ===========
buf_1                250     57      1.654
sdfrbpq_1            164     39      1.764
o21ai_1              143     34      2.463
inv_1                119     23      1.678
nand2_1              54      16      1.875
19 other cells       238     66      2.161
==================  ======  ======  ===========

The units are given in the table below. Pins of instances at the top of the
hierarchy (repair buffers, the chirp-buffer and BIST register outputs) are
counted as ``top``.

==================  ======  ======  ===========
Unit                 Pins    Nets    Slowest (ns)
==================  ======  ======  ===========
u_covariance         371     89      2.463
top                  167     80      2.134
u_fft                142     42      1.477
u_power_iteration    113     31      1.645
u_egress             52      21      1.477
u_projection         46      13      1.419
u_ingress            40      18      1.754
u_bist               30      12      1.593
u_cdc_dsp            6       1       1.062
u_sequencer          1       1       1.754
==================  ======  ======  ===========

The fanout of the nets is at most 8 (108 pins at fanout 1, 456 at 2 to 4,
404 at 5 to 8), and no net shorter than 100 um has a pin over. The
scan-enable network (the ``scan_en`` net and every net behind a buffer,
inverter or delay cell on it) holds 6 of the pins, at most 1.037 ns, and
the test-mode network 26 on 3 nets, at most 1.235 ns.

Clock pins over the limit
-------------------------

The 17 clock pins over 0.25 ns at slow with fill are the same in both
revisions and both modes. Each is the input of a buffer (or the
``clk_dsp`` port) at the far end of a long net driven by a ``buf_16`` or by
the port. The driver's own output edge is 0.13 ns or less, so the wire
makes the slow edge, and since ``buf_16`` has no stronger variant, an
upsize is not available. The gate-tree drivers are named by their prefix
(``clkbuf_5_26_0_cg_covariance.gated_clock``). Every pin over 0.20 ns, with
its driver's edge, is in ``runs/025-trial/clock_limit.txt``, and the pins
over 0.20 ns at slow and over 0.15 ns at typical with their trees are in
``runs/025-trial/clock_pins.txt``.

===============================  ==============  ==  =====  =====  ======  ===========  ==================
Driver                           Tree            Fo  Wire   Load   Driver  Pins over    Mend
                                                     (um)   (pF)   edge    0.25 ns
                                                                   (ns)    (ns)
===============================  ==============  ==  =====  =====  ======  ===========  ==================
``clkbuf_6_2_0_clk_dsp_regs``    clk_dsp_regs    4   1,454  0.346  0.130   4, 0.276 to  split, or move to
                                                                           0.309        the loads
``clkbuf_5_26_0_cg_covariance``  cg_covariance   7   1,046  0.336  0.130   6, 0.283 to  split
                                                                           0.298
``clkbuf_5_14_0_cg_covariance``  cg_covariance   7   1,058  0.341  0.136   5, 0.263 to  split
                                                                           0.276
``clk_dsp`` port (``buf_4``)     clk_dsp trunk   1   995    0.173  0.285   2, 0.285 to  move ``wire26044``
                                                                           0.299        to the pin
===============================  ==============  ==  =====  =====  ======  ===========  ==================

The trunk's first buffer, ``wire26044``, sits 995 um of wire from the
south pin, so the port's modelled ``buf_4`` drives that wire alone. The
same buffer drives 1,294 um to the clk_dsp_regs root, the clk_dsp gate tree
root and the entry of the macro tree (``macro_clock_delay_026090/A`` at
0.230 ns), which are over 0.20 ns but under 0.25 ns. No hclk pin is over
0.20 ns. Every clock pin over 0.20 ns at slow is on a net of 1,029 um or
more, and the pins at 0.205 to 0.210 ns sit on ``clkbuf_6_7_0_clk_dsp_regs``
(1,029 um, 0.256 pF). A split or move has to bring each branch well under
that length to reach 0.20 ns at slow. What length is enough was not
measured, since the trial changed no layout.

Scan enable under a test limit
------------------------------

On revision A at slow in func, with scan_en and test_mode held at 0 by the
SDC's case analysis, the data limit was set to 0.05 ns after the SDC was
read (``runs/025-trial/scan_enable.txt``). ``report_check_types -max_slew
-violators`` lists the SCE pin of every connected scan flip-flop:

======  =======  ===========  =============================  =============
Fill    Rows     SCE pins     Slowest SCE (ns)               Test-network
                 listed                                      pins listed
======  =======  ===========  =============================  =============
none    199,755  5,534/5,534  0.840 ``excess[0][36]``        7,599/7,604
filled  200,039  5,534/5,534  0.868 ``excess[0][36]``        7,602/7,604
======  =======  ===========  =============================  =============

The slowest SCE pin is ``u_covariance/excess[0][36]$_DFF_P_/SCE`` in both.
The check reads the pins held constant, so the data limit covers the
scan-enable and test-mode networks. The few network pins that are not
listed were not identified.

Revision B's ECO nets
---------------------

The nets that revision B's ECO made or rerouted were taken from its layer
report (``eco_layers.txt``: 63 new, 91 rerouted) and timed at slow with
fill in func and shift, which give the same figures
(``runs/025-trial/revb_nets.txt``).

==========================  ====  ====  ====  =======  =====  ==========================================
Group                       Nets  Over  Over  Slowest  Load   Slowest net, driver
                                  0.9   1.0   (ns)     max
                                                       (pF)
==========================  ====  ====  ====  =======  =====  ==========================================
Gated samples (nor2b_1)     56    0     0     0.313    0.023  ``sample_gated_1``, ``spare_b_gate_1``
Flag buffers (buf_4)        7     0     0     0.121    0.059  ``sample_flag_6``, ``spare_b_buffer_5``
Other new or rerouted nets  91    0     0     0.433    0.217  ``double_error``, ``u_decoder/_1015_``
==========================  ====  ====  ====  =======  =====  ==========================================

The largest load of a gated sample net, 0.023 pF, is far below the 78 fF at
which a ``nor2b_1`` edge reaches 1.0 ns at slow. The 0.217 pF net of the
third group is ``net26036``, driven by a ``buf_16`` at 0.231 ns.

Not measured
------------

- Sign-off's ``electrical``, clock and timing checks were not run with the
  trial SDC.
- Setup and hold were not reported, since the trial only reads slews.
- No mend of a clock branch was tried, so the slew that a split or move
  would give is not known.
- Capacitance limits were not counted.
- The five test-network pins missing from the 0.05 ns listing on the
  unfilled extraction (two with fill) were not identified.
