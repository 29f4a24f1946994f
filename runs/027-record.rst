.. ============================================================================
.. 027-record.rst : recording run of release 1.3
.. ============================================================================

027 Recording run
=================

Run 027 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 1ee6736, on
6 threads (``NUM_CORES`` of flow/config.mk, ``SIGNOFF_JOBS`` 6). Run 028
is the same command at the same commit, side by side with it on
2026-12-27/28:

- Run 027, in the working copy, where the build held run 026's stages. The
  stages are redone when their inputs' content changes, so it began at
  the closure (changed by 2dc056c) and made revision B's synthesis again
  (its stamp now hashes its inputs). It started at 23:16:44 and ended at
  02:20:43 UTC with make's exit status 0. Its figures are the ones in
  runs/signoff.csv.
- Run 028, in a fresh clone of 1ee6736 made where ``signoff lock`` finds the
  locked limits, with an empty ``build/`` (a link to an empty cache
  folder). It started at 23:16:42 and ran every stage from synthesis.

Both sign-off runs of run 027 ended SIGNOFF PASS with the lock compared:
``SIGNOFF PASS rim: 29 passed`` and ``SIGNOFF PASS rim_revb: 30 passed``
(runs/027-signoff-rim.txt, runs/027-signoff-rim_revb.txt). The record
itself is ``N/A`` in a recording run (``18 figures were written to
runs/signoff.csv, not compared``), and revision A's ``frozen`` is ``N/A``
as in every release. Every project check that ``make signoff`` runs
passed, and the views were built and read back.

Revision A's ``final.odb`` (md5 ``3c92316ce3596ab3c9bc86c99cc48bd6``) and
``final_filled.gds`` (``c3f6f45aa2bd81177b4c45810d385122``), and revision
B's ``final.odb`` (``e6541a0f563e0b7c511b560d25bbb015``) are
byte-identical between run 027 and run 028, so the layouts made from run 026's
earlier stages equal those made from a clean clone.

Figures
-------

From run 027 (``make filled-timing``, ``make clock-slew``, sign-off's report,
the density runs and the XOR). Figures with fill read the fill as
grounded wires in the late bound and no fill in the early bound.

==============================================  ==================  ==================
Figure                                          Revision A          Revision B
==============================================  ==================  ==================
Sign-off setup slack, no fill (ns)              +0.585              +0.329
Sign-off hold slack, no fill (ns)               +0.056              +0.056
Filled setup, slow, func (ns)                   +0.424              +0.218
Filled hold, fast, func and shift (ns)          +0.049              +0.049
Data pins over 1.0 ns with fill, slow and fast  0                   0
Slowest data edge with fill, slow (ns)          0.874 (``_403_/B``)  0.874
Clock pins over 0.25 ns with fill,              0 of 8,737 in each  0 of 8,737 in each
slow, typical, fast, func and shift
Slowest clock-path edge with fill, slow,        0.227, 0.183, 0.160  0.227, 0.183, 0.160
typical, fast (ns)
Pins over Liberty's limits, filled and not      0                   0
SRAM clock lead with fill, slow (ns)            0.874-0.897         0.874-0.898
Macro hold with fill, fast (ns)                 +0.145              +0.145
Sign-off clock-pin slew at typical (ps)         69.2 of 150         69.2
drc (862 rules), lvs                            0, pass             0, pass
frozen                                                              7 of 7, no exception
ECO cells changed (project, sign-off)                               0 of 150; 0 added, removed, resized, moved
Nets rerouted by revision B (sign-off)                              150
Gated sample nets, flag nets (slowest, ns)                          0.299, 0.105
Layers changed by revision B                                        Metal1 to Metal5, Via1 to Via4
Scan shift                                      8 chains, 5,523     the same
                                                flip-flops
Utilization                                     51.8%
Power, workload (mW)                            58.84               58.85
Static drop, VDD and VSS                        0.092%, 0.107%      0.092%, 0.107%
Synthesised cells                               60,058              60,422
==============================================  ==================  ==================

The slowest data edges and the clock-path edges at each corner were read
with runs/025-trial/trial_case.tcl on both filled layouts at slow and fast
(func and shift at slow), with the constraints of this commit: 226,377
pins each, 0 over any limit. The slowest data edge at fast is 0.534 ns.
At slow, 27 clock pins are over 0.15 ns and 11 over 0.20 ns (the
``cg_covariance`` leaf buffers' inputs), none over 0.25 ns.

Density (``make fill-checks`` inside ``make signoff``)::

    DENSITY PASS  0 listed miss(es)    (revision A: Activ 37.74%, Metal1 to Metal5 38.05% to 43.96%,
                                        TopMetal1 29.93%; windows Activ 31.8% to 39.8%,
                                        Metal1 to Metal5 26.05% to 51.61%)
    DENSITY PASS  0 listed miss(es)    (revision B: Metal1 to Metal5 38.05% to 43.95%,
                                        windows 26.01% to 51.61%)
    PASS  12 front-end layers identical

The closure
-----------

On the grounded-fill extraction with 10% more capacitance, the closure
listed 17 data pins and 0 clock pins over their limits. Its first pass
sized 2 drivers, and six nets were buffered after its passes, among them
four SRAM outputs (``cb0/macro_dout[47]``, ``[49]``, ``[56]`` and
``fw1/macro_dout_a[0]``) that the closure of run 026 had left out. Its
weak-driver step resized 5 drivers and buffered 6. It added 27 cells and
rerouted 45 nets. With fill in the closure's session, the tree read 0
clock pins over 0.25 ns (slowest 0.227 ns, 6 nets over 0.20 ns).

Revision B's setup
------------------

Revision B's worst path with and without fill runs from
``u_sequencer/projection_slot`` through the projection's decoder to
``u_projection/ecc_double``. Timed on both final layouts without fill at
slow, the same path has 0.657 ns of slack in revision A and 0.329 ns in
revision B. Of the 0.328 ns, 0.326 ns is on one net and the gate after
it: revision B's ECO joins the D input of the flag register that the base
holds, ``u_projection/sample_uncorrectable`` (tied in revision A), to the
decoder's double-error output ``u_projection/double_error``, driven by
``u_projection/u_decoder/_1015_``, a ``nor2b_1``. The net then has two
loads and 170 um of wire, carries 34.5 fF, and its edge is 0.452 ns at
slow without fill (0.184 ns in revision A) and 0.462 ns with fill; the
``nor2b_1`` takes 0.238 ns longer and the gate after it 0.088 ns longer.
In release 1.2 revision B's worst slack was within 0.001 ns of revision
A's; this path was not timed on its own there, so its cost in that
release is not known. The setup target is met in both revisions. A
stronger driver for that net in the base would give the margin back; it
is not made in this release.

Timeline
--------

Run 027, from the stage logs' and reports' times (UTC):

==========================================  =========  =========
Stage                                       End        Minutes
==========================================  =========  =========
Closure with its fill and extraction        23:53:43   37.0
Final database, GDS, fill and filled GDS    00:01:07   7.4
Revision B synthesis, ECO and final GDS     00:26:35   25.5
Revision B fill and filled GDS              00:30:31   3.9
Revision A checks and filled timing         01:04:52   (after B's fill)
Revision A sign-off (from 00:01:07)         01:32:17   91.2
Revision B checks and filled timing         01:26:15   
Revision B sign-off (from 00:30:31)         01:57:17   86.8
Density self-test, density A and B          02:07:37   
XOR self-test and XOR                       02:09:46   
Views of both revisions                     02:19:14   
==========================================  =========  =========

Run 028, from a fresh clone with an empty build, ended at 03:50:58 with
make's exit status 0, 4 h 34 min after its start, with both sign-off runs
SIGNOFF PASS (29 and 30 checks, the lock compared), every project check
passing, ``DENSITY PASS`` for both revisions and the XOR empty on 12
front-end layers. The runs/signoff.csv that it wrote is byte-identical to
run 027's, and so are revision B's filled GDS files
(``b09fca2b3240875f93cbcb59f74fccb1``). Its stages (UTC):

==========================================  =========  =========
Stage                                       End        Minutes
==========================================  =========  =========
Synthesis                                   23:19:04   2.4
Floorplan to detailed placement             23:27:02   8.0
Clock tree                                  23:31:01   4.0
Global route with repair                    23:45:27   14.4
Detailed route                              00:27:12   41.8
Routed repair, round 1 (11_eco)             00:42:07   14.9
Routed repair, round 2 (12_eco)             00:58:00   15.9
Closure with its fill and extraction        01:37:03   39.1
Final database, GDS, fill and filled GDS    01:44:41   7.6
Revision B synthesis, ECO and final GDS     02:05:55   21.2
Revision B fill and filled GDS              02:10:09   4.2
Revision A checks, clock-slew check         02:40:02   
Revision B checks, clock-slew check         02:58:14   
Revision A sign-off (from 01:44:41)         03:13:10   88.5
Revision B sign-off (from 02:10:09)         03:29:51   79.7
Density self-test, density A and B          03:39:31   
XOR self-test and XOR                       03:41:44   
Views of both revisions                     03:49:21   
==========================================  =========  =========

Revision A reached its filled GDS in 2 h 28 min. Both runs shared the
machine's 15 cores until 02:20, when run 027 ended.

Open
----

- This is a recording run, not a release. Release 1.3 is made by
  ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of the commit
  that holds this record.
- Sign-off's ``electrical`` does not apply the ``-clock_path`` limit to
  clock pins (signoff/pending, project key ``electrical-clock-path``;
  tried again with signoff 1.6d before this run, with the same result).
  The clock-slew check stands in.
- Four clock nets read between 0.20 and 0.227 ns on the final layout at
  slow, over the tree's build target of 0.20 ns and under the 0.25 ns
  limit.
- Revision B's setup reserve, above.
