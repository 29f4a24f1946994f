.. ============================================================================
.. 029-record.rst : layout runs of the STATUS repair
.. ============================================================================

029 and 030 Layout of the STATUS repair
=======================================

The RTL repair of STATUS events after ``hresetn`` (df9f98b, specification
section 6.6) changes 74 flip-flops of the register crossing, so the block
was laid out again from synthesis, and revision B's ECO was made again on
the new base. Both runs used 6 threads (``NUM_CORES`` of flow/config.mk),
on a machine that held no other layout run.

- Run 029 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone made
  where ``signoff lock`` finds the locked limits (``LOCK PASS``), with an
  empty ``build/``. It was started three times in the same build, and the
  content stamps redid only the stages whose inputs had changed:

  1. At df9f98b, 15:56. The closure stopped at 17:52 on a clock pin over
     its limit with fill (below).
  2. At 94e005a, 17:53, from the first routed round. Revision A signed
     off on every check but ``parasitics``, which failed on one net
     (below). Stopped at 19:20.
  3. At 04a6434, 19:20, from the final stage. Revision A's sign-off ended
     ``SIGNOFF PASS rim: 29 passed`` (runs/029-signoff-rim.txt), with the
     lock compared and 17 figures written to runs/signoff.csv. Revision
     B failed ``electrical`` and ``slack`` (below), and its sign-off was
     stopped.

- Run 030 is revision B made again at 33a185f, on a copy of run 029's
  build: ``make revb-synth revb-final``, then ``signoff run
  signoff/rim_revb.toml --record`` beside ``make revb-final-checks`` and
  ``make fill-checks``. Its sign-off ended ``SIGNOFF PASS rim_revb: 30 passed``
  (runs/030-signoff-rim_revb.txt), with 18 figures written to
  runs/signoff.csv, and every project check passed.

Closure stopped by a clock pin
------------------------------

The closure read ``clkbuf_leaf_108_clk_dsp_regs/A`` at 0.255 ns with fill.
Its net runs from a ``buf_16`` at (717.6, 801.4) um to four leaf buffers
about 300 um away. Global routing read it at 0.197 ns, under its mend
target of 0.22 ns, and routing made it 0.259 ns. The routed rounds could
only resize a clock buffer, and a ``buf_16`` has no larger size. The
routed rounds now split such a net with a second ``buf_16`` halfway to its
farthest load, as the tree stages do. In the new first round it took all
four loads, and the clock pins then read at most 0.232 ns on the second
round's extraction and 0.242 ns with fill at closure.

================================  =========  ==========  ==========
Stage, slow corner                Slowest    Nets over   Nets over
                                  (ns)       0.20 ns     0.25 ns
================================  =========  ==========  ==========
Global route, before its mend     0.602      6
Routed round 1 (first attempt)    0.259      2           1
Routed round 2 (after the split)  0.232      1           0
Closure, grounded fill            0.242      1           0
Final, with fill (clock-slew)     0.245                  0
================================  =========  ==========  ==========

The remaining net, from ``clkbuf_5_29_0_cg_covariance.gated_clock`` to
``clock_mend28169``, is 274 um long, under the 300 um from which a net is
mended.

Partial parasitics on a routed net
----------------------------------

Sign-off's ``parasitics`` failed at all three corners on
``spare_06_02_tie_0_net``, a tie net of four spare gates::

    fail slow_1p08V_125C: 1 of 74152 loaded nets have no or partial
         parasitics (unrouted or open?): spare_06_02_tie_0_net

The net is routed and connected (``lvs`` and ``routing`` passed). Its SPEF
held a resistor from the tie cell's pin to one node and none from that
node onwards. OpenRCX orders each wire into a tree from its driver before
it extracts it, and the ordered wire of this net came out in two pieces,
the second starting at a load pin and passing through the point where
the first ended. The final stage of both revisions now orders a copy in
the same way, encodes each net that comes out in pieces again as one tree
from its driver with the same shapes (``flow/wire_order.py``), and fails
if one is left. On run 029's layout it found this one net and no other,
and after it the extraction joined all nine pins. Its find step is the
check, and it failed on the layout before the step, as it must.

Revision B's flag register
--------------------------

Run 029's revision B failed two checks::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst
         u_projection/sample_uncorrectable$_DFF_P_/D 1.147 ns (at most 1)
    fail setup/func/slow_1p08V_125C: -0.17286 ns (at least 0),
         u_sequencer/projection_slot$_DFFE_PN0P_/Q to
         u_projection/ecc_double$_DFF_PN0_/D

The ECO joined the flag register's D to the decoder's double-error output,
a ``nor2b_1`` at (1041.6, 1035.7) um, while the flag register, placed with
the revision B set, stands at (1119.4, 688.0) um, 426 um away. In run 027
the two stood 170 um apart. The ECO now feeds the flag through the free
general spare ``buf_4`` nearest that driver (``spare_04_04_buf``, 40 um
away), which takes no cell from the 150 allowed. In run 030 the double-error net is 51 um long and reads 0.247 ns at
slow with fill, the flag's D 0.196 ns over 479 um from the buffer, and
``electrical`` and ``slack`` passed. The spare check now takes the number of
general spares in use (1 in revision B), and it failed on revision B with
the old rule that none be used.

Figures
-------

================================================  ====================  ====================
Figure                                            Revision A (029)      Revision B (030)
================================================  ====================  ====================
Sign-off setup slack, no fill (ns)                +0.386                +0.387
Sign-off hold slack, no fill (ns)                 +0.058                +0.058
Filled setup, slow, func (ns)                     +0.199                +0.189
Filled hold, fast, func and shift (ns)            +0.051                +0.051
Data pins over 1.0 ns with fill, slow and fast    0                     0
Slowest data edge with fill, slow (ns)            0.907                 0.907
Clock pins over 0.25 ns with fill, slow,          0 of 8,939            0 of 8,939
typical, fast, func and shift
Slowest clock-path edge with fill, slow,          0.245, 0.203, 0.172   0.245, 0.203, 0.172
typical, fast (ns)
SRAM clock lead with fill, slow (ns)              1.022-1.126           1.022-1.126
Macro hold with fill, fast (ns)                   +0.187                +0.187
drc (862 rules), lvs                              0, pass               0, pass
Scan shift                                        8 chains, 5,597       the same
                                                  flip-flops
Utilization                                       52.1%
Power, workload (mW)                              59.63                 59.64
Static drop                                       0.108%                0.108%
Synthesised cells                                 60,413                60,791
Mutants caught, all and control                   29 of 30, 19 of 20
================================================  ====================  ====================

Density and XOR (``make fill-checks`` in run 030, on both filled GDS
files)::

    DENSITY PASS  0 listed miss(es)    (revision A: Activ 37.81%, Metal1 to Metal5 38.06% to 43.70%,
                                        TopMetal1 29.81%; windows Activ 31.7% to 40.1%,
                                        Metal1 to Metal5 26.66% to 51.86%)
    DENSITY PASS  0 listed miss(es)    (revision B: Metal1 to Metal5 38.06% to 43.69%,
                                        windows 26.66% to 51.86%)
    PASS  12 front-end layers identical

Revision B's ECO changed 0 of 150 cells by the project's count (269 pins
rewired, 158 nets with changed routing, 64 of them new, on Metal1 to
Metal5 and Via1 to Via4). On revision B with fill at slow, the 56 gated
sample nets read 0.278 ns at most, the 7 flag nets 0.110 ns and the
other rerouted nets 0.295 ns (runs/025-trial/trial_case.tcl). The views of
both revisions were built and read back (``make views``, in run 030's
build).

The closure listed 10 data pins over their limits with 10% more
capacitance, five of them SRAM outputs. It sized 3 drivers, buffered the
five SRAM outputs, resized 7 weak drivers on near-critical paths and
buffered one, and added 2 hold buffers: 13 cells and 28 nets rerouted.

Timeline
--------

Run 029 (UTC, 2026-12-28), from the files' times:

==========================================  =========  =========
Stage                                       End        Minutes
==========================================  =========  =========
Synthesis                                   15:57:49   1.6
Floorplan to detailed placement             16:02:46   5.0
Clock tree                                  16:05:22   2.6
Global route with repair                    16:17:14   11.9
Detailed route                              16:46:36   29.4
Closure, first attempt, stopped             17:52      
Routed repair, round 1 (from 17:53:50)      18:10:58   17.1
Routed repair, round 2                      18:20:54   9.9
Closure with its fill and extraction        18:42:16   21.4
Final stage, wire order (from 19:20:45)     19:22:00   1.3
GDS, fill and filled GDS                    19:25:04   3.1
Revision A sign-off (from 19:25:04)         20:29:42   64.6
==========================================  =========  =========

Run 030 (UTC, 2026-12-28):

==========================================  =========  =========
Stage                                       End        Minutes
==========================================  =========  =========
Revision B ECO (from 20:19:10)              20:27:33   8.4
Final stage, wire order                     20:29:02   1.5
GDS, fill and filled GDS                    20:31:52   2.8
Revision B sign-off (from 20:31:52)         21:38      66
==========================================  =========  =========

Open
----

- No single ``make signoff`` from a clean clone at the last commit was
  run. The release run is that command with ``--release``.
- Sign-off's ``electrical`` does not apply the ``-clock_path`` limit to
  clock pins (signoff/pending, project key ``electrical-clock-path``). The
  clock-slew check stands in.
- One clock net reads 0.245 ns at slow with fill, 0.005 ns under the limit.
