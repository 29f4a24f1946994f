.. ============================================================================
.. 025-repair-trial.rst : closure repair to the 1.0 ns data transition limit
.. ============================================================================

025 Repair trial of the data transition limit
=============================================

Run 025 repairs a copy of release 1.2's revision A to the data transition
limit of release 1.3 (specification, sections 5.2 and 6.10) and measures
what the repair adds and what it costs with fill. It started from run 024's
``12_eco.odb`` (commit d230ef2), the routed layout after the two routed
repair rounds, and ran the flow's last repair stage and everything after
it up to the filled timing. It ran in a clone at commit 72c6f19, whose
``flow/``, ``scripts/`` and ``constraints/`` are those of d230ef2, with its
own build folder, on 4 threads. Run 024's build was read and not written.

The trial constraints are ``runs/025-trial/repair/rim.sdc``, release 1.2's
``constraints/rim.sdc`` with the two limits of release 1.3 added in both
modes::

    set_max_transition 1.0 [current_design]
    set_max_transition -clock_path 0.25 [all_clocks]

Every stage read them through ``SDC_FILE``. The recipes of
``flow/backend.mk``, ``flow/fill_stage.mk`` and ``flow/fill_timing.mk``
were run as commands with make's environment, not as make targets, because
the content stamps would have taken the changed constraints for a new
design and restarted the flow from synthesis. The fill that the closure
reads came out identical to run 024's (same ``fill_shapes.txt``).

Trial closure
-------------

``runs/025-trial/repair/eco_closure.tcl`` is a copy of
``flow/eco_closure.tcl`` with three changes:

- The list of pins over a limit is taken as before, on the grounded-fill
  extraction with 10% more capacitance. A pin whose ``clocks`` property is
  not empty is left alone, and the clock pins over 0.25 ns are counted
  separately. Every net with a listed data pin is then mended, not only
  the near-critical ones.
- The driver takes the smallest stronger variant that brings every pin of
  the net under 0.9 ns on the bounded analysis, which stands for the 10%
  margin of the list. A driver with a pin on a clock network (a register,
  latch or clock gate) is never resized, since its clock pin load would
  move its leaf. Where no variant is enough, a ``buf_8`` is placed beside
  the driver, or among the slow loads where only the wire is slow. Macro
  inputs get a ``buf_4`` beside them, as in the flow.
- The weak-driver step on near-critical paths skips clock pins and every
  driver mended above. A driver that was given a buffer keeps the slew of
  its old load in the session, because the extracted parasitics stay on
  its pin (``u_covariance/_12131_/Y`` read 2.573 ns before and after the
  buffer in a probe), so the flow's step would buffer it a second time.
  The first attempt of this run lacked that exclusion. Its weak-driver
  step buffered 12 drivers, 9 of which the pin step had already buffered,
  and it was stopped before routing.

After the repair the stage fails if any added or resized cell drives a
clock net. None did. That guard was not tried on a bad input.

Repair
------

The closure's log (``build/rim/logs/13_closure.log``)::

    Data pins over their slew or capacitance limit with 10% more capacitance: 1383
    Clock pins in that list, left alone: 0
    Clock pins over 0.25 ns before repair: 16, slowest 0.307 ns
    ECO pins: 350 nets, 195 drivers resized, 155 net buffers and 4 macro input buffers inserted
    Weak drivers on near-critical paths resized: 14, buffered: 3
    Repaired: setup WNS 0.152 TNS 0.000 ns at slow, hold WNS 0.230 ns at slow, 0.053 ns at fast
    Closure cells: 165 added, 215 resized in all
    Standard-cell area 1030536 um2 before, 1034979 um2 after (+4443 um2); utilization 51.67% before, 51.78% after
    ECO: 165 cells added, 673 nets to reroute

No clock pin appears in the list, because OpenSTA's slew check does not
apply the ``-clock_path`` limit. The clock pins were read one by one on
every clock net instead.

Of the 195 resized drivers, 90 were ``buf_1`` to ``buf_2``, 26 ``nand2_1``,
25 ``inv_1``, 12 ``mux2_1``, 10 ``nor2_1`` and 9 ``nor4_1``, each to its
``_2`` variant, and 23 others. The slowest net after sizing read 0.888 ns
in the session. All 155 net buffers went beside the driver, none among
far loads. Their drivers were 58 scan flip-flops, 3 macro outputs, 89 gates
with no stronger variant (49 ``o21ai_1``, 12 ``a221oi_1``, 8 ``xor2_1`` and
``xnor2_1``, 11 ``nor2_2`` and ``nand2_2`` among them) and 5 gates whose
strongest variant was not enough. The list of every mended net
is ``build/rim/reports/13_closure_mended.txt``. The reroute needed three
detailed routes of 13.8, 10.6 and 7.5 minutes, with 48 and then 2 antenna
diodes between them, and ended with 0 violations and 0 antenna faults.
For comparison, run 024's closure listed 14 pins, added 22 cells and 16
diodes, and rerouted 132 nets.

Results
-------

Release 1.2's figures are run 024's final layout, timed by run 024's filled
timing and counted here with the trial constraints. The trial's figures
are from its own final layout, fill and filled timing. Both counts use
``runs/025-trial/repair/slew_count.tcl`` on the bounded analysis (grounded
fill on late paths, none on early paths).

===========================================  =================  ==============
Figure                                       Release 1.2 (024)  Trial (025)
===========================================  =================  ==============
Data pins over 1.0 ns, slow, func and shift  968                16
Slowest data pin, slow (ns)                  2.463              1.274
Data pins over 1.0 ns, fast                  0                  0
Clock pins over 0.25 ns, slow                16                 16
Slowest clock pin, slow (ns)                 0.309              0.300
Clock pins over 0.25 ns, fast                0                  0
Setup WNS, slow, func, fill (ns)             +0.266             +0.275
Setup WNS, slow, func, no fill (ns)          +0.502             +0.527
Setup WNS, slow, shift, fill (ns)            +24.360            +24.374
Setup WNS, fast, func, fill (ns)             +2.440             +2.446
Hold WNS, fast, func and shift, fill (ns)    +0.052             +0.053
Hold WNS, slow, func and shift, fill (ns)    +0.228             +0.224
SRAM clock lead, slow, fill (ns)             0.919 to 0.980     0.923 to 0.983
Macro hold, fast, fill (ns)                  +0.165             +0.165
Standard-cell area (um2)                     1,031,131          1,035,251
Utilization                                  51.69%             51.78%
Cells without fill                           73,120             73,297
Fill classes, nets under 0.5 ns              45                 28
Lowest Metal2 window after fill              25.96%             25.96%
===========================================  =================  ==============

The repair costs no timing. Setup with fill gains 0.009 ns at slow in func,
and hold at fast gains 0.001 ns. Hold at slow loses 0.004 ns, with 0.224 ns
left. The worst setup paths with fill are still ``m_axis_tready`` into
``u_egress/read_bin``. The area rises by 4,120 um2 (0.40% of the standard
cells), or 0.10 points of utilization. The final stage's own report, without
fill, reads +0.527 ns of setup and +0.069 ns of hold at fast. The areas are
those that ``scripts/check_floorplan.py --final`` reports, and it passes on
both layouts. The Metal2 window is taken from the fill generator's own
summary.

The filled-timing judge passes every figure but two::

    FAIL  func slow pins over slew limit                                   16  limit 0
    FAIL  shift slow pins over slew limit                                  16  limit 0
    FAIL  filled timing of build/filltime/rim: 2 figures missed or unread

Pins still over the limit
-------------------------

The 16 data pins lie on 6 nets, listed below at slow in func with fill.

==================================  ============  =====  ============  ===============
Driver                              Cell          Pins   Slew (ns)     Net, no fill
==================================  ============  =====  ============  ===============
``u_egress/m_axis_tuser[7]`` Q      sdfrbpq_1     3      1.274         86 to 151 fF
``u_covariance/_06854_``            o21ai_1       4      1.094         31 to 53 fF
``u_egress/m_axis_tdata[12]`` Q     sdfrbpq_1     3      1.083         112 to 144 fF
``u_fft/place21531``                buf_1         2      1.054         101 to 141 fF
``u_bist/place24344``               buf_1         3      1.019         109 to 134 fF
``u_egress/m_axis_tdata[1]`` Q      sdfrbpq_1     1      1.001         85 to 127 fF
==================================  ============  =====  ============  ===============

None of these nets was over the limit on run 024's layout, and none was in
the closure's list. Their cells, loads and positions did not change, but
the total capacitance of each net in the extraction without fill rose by
23% to 75% between run 024's final layout and the trial's (the last
column, before the 1.12 scale of the slow corner). Their wiring, or the
wiring beside them, therefore changed in the closure's own routing, which
released 673 nets and ran three detailed routes. Whether the nets were
detoured or gained neighbours, and which router moved them, was not
traced. The closure lists its pins with 10% more capacitance, which does
not cover a change of this size, so the stage cannot see pins that its own
reroute pushes over. Three of the nets are outputs of egress output
registers, each driving an output port buffer and the next flip-flop's
SCD. A flip-flop is never resized here, so they would get a buffer. A
second listing on the closure's routed result, or a pass over the nets
that its routing changed, would be needed to close them.

The 16 clock pins are the same pins before and after, since the closure
keeps off clock nets. They are the inputs of ``wire26044`` (0.300 ns), of
four clock sink buffers, of ``clkbuf_leaf_262_clk_dsp_regs`` and of ten
leaf buffers of ``cg_covariance.gated_clock``. They must be mended in the
tree.

Notes on the checks
-------------------

``scripts/check_clock_lead.py`` refuses constraints that carry a
``-clock_path`` limit ("the SDC limits clock-path slew, which this check
does not measure"). Given the trial constraints through ``--sdc``, the
lead check failed for that reason alone. It was run again as its recipe
runs it, with its default ``constraints/rim.sdc`` (release 1.2's), and
passed. Both runs read the same leads. From commit f736de4 the lead check
notes such a limit and leaves it to the clock-slew check
(``scripts/check_clock_slew.py``) in place of refusing it.

``slew_count.tcl`` gave 968 data pins (slowest 2.463 ns at
``u_covariance/excess[0][34]$_DFF_P_/D``) and 16 clock pins (slowest
0.309 ns at ``clkbuf_leaf_262_clk_dsp_regs/A``) on run 024's layout at slow
in func with fill. It stops when the pins read from the report differ from
OpenSTA's own count, and the filled timing's count of pins over the slew
limit agrees with it on the trial's layout (16). It was not run on a bad
input.

The stages took 10.5 minutes up to the closure's fill extraction, 63
minutes for the closure itself (run 024's session took 28 minutes on 6 threads), 2
minutes for the final stage, 5 minutes for the fill stage and 12 minutes
for the filled timing with its extraction. The trial's ``final.odb`` has md5
``6d45b91de972d5a02f9207e90ca7f511`` and ``final_filled.gds``
``7beddb8e94ebfcbfc1bcef1a20f6c8c3``.

Not run
-------

Revision B was not made on this base, so its 56 gated sample nets were not
judged against the limit. No ``signoff`` check, density deck, DRC, LVS,
scan simulation or four-state simulation ran on the trial's layouts, and
the typical corner was not timed. The clock-slew figures come from this
run's own counting script, not from a clock-slew check of the flow.
