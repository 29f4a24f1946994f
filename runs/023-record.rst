.. ============================================================================
.. 023-record.rst : recording run of release 1.2
.. ============================================================================

023 Recording run
=================

Run 023 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit f39aaf5, made where ``signoff lock`` finds the locked limits, with
an empty ``build/`` (a link to an empty cache folder), on 6 threads
(``NUM_CORES`` of flow/config.mk, ``SIGNOFF_JOBS`` 6). It started at
03:03:04 and ended at 08:00:19 UTC on 2026-12-27 with make's exit status
2, kept in the run's ``record.rc``. Other runs shared the machine for most
of it (run 022's stages, a drc and lvs trial, a CI rehearsal).

Both sign-off runs passed and wrote their figures to runs/signoff.csv:
``SIGNOFF PASS rim: 29 passed`` and ``SIGNOFF PASS rim_revb: 30 passed``,
with the lock compared (runs/023-signoff-rim.txt,
runs/023-signoff-rim_revb.txt). Every project check that make reached
passed, and the views were built and read back. make then failed because
the recipe called ``make fill-checks``, a target that no makefile defined
(``No rule to make target 'fill-checks'``), so the density runs and the
XOR were not run by this make. Commit 464f9ce defines the target; it was
then run on the same build with ``make -j5 fill-checks`` (below). The
sign-off figures do not depend on it.

Layouts
-------

Revision A's ``final.odb`` (md5 ``fda58e9a5a7b1c34ff97c91f4510a2a8``) and
``final_filled.gds`` (``20c20feb5f9beb6c7f406683a568c887``), and revision
B's ``final.odb`` (``d44fcc97cb6ab415fa2532cc043ffa4b``) and
``final_filled.gds`` (``152ea210f431b18fa629565253d3c4e4``) are
byte-identical to run 022's, which started from run 021's stages made at
8 and 10 threads.

Figures
-------

========================================  ==============  ==============
Figure                                    Revision A      Revision B
========================================  ==============  ==============
Sign-off setup slack, no fill (ns)        +0.502          +0.502
Sign-off hold slack, no fill (ns)         +0.068          +0.068
Filled setup, slow, func (ns)             +0.266          +0.267
Filled hold, fast, both modes (ns)        +0.052          +0.052
Pins over slew or capacitance, filled     0               0
SRAM clock lead with fill, slow (ns)      0.919-0.980     0.919-0.981
Macro hold with fill, fast (ns)           +0.165          +0.165
drc (862 rules), lvs                      0, pass         0, pass
frozen                                                    7 of 7, no exception
ECO cells changed (project, sign-off)                     0 of 150; 0 added, removed, resized, moved; 154 nets rerouted
Layers changed by revision B                              Metal1 to Metal5, Via1 to Via4
Scan shift                                8 chains, 5,523 flip-flops    the same
Synthesised cells                         60,058          60,422
Power, workload (mW)                      58.63           58.64
========================================  ==============  ==============

The density runs and the XOR, run after the fix on the same files
(``make -j5 fill-checks`` at commit 464f9ce, 08:01:07 to 08:20:09, exit
status 0)::

    DENSITY PASS  0 listed miss(es)                (revision A)
    DENSITY PASS  0 listed miss(es)                (revision B)
    PASS  12 front-end layers identical
    density-check-selftest: the check failed on the unfilled GDS, as it must
    gds-xor-selftest: the check failed on the moved Activ fill shape alone, as it must

The density figures are those of run 022's table, since the files are the
same.
Timeline
--------

From the stage logs' times (UTC):

==========================================  =========  =========
Stage                                       End        Minutes
==========================================  =========  =========
Synthesis                                   03:05:36   2.5
Floorplan to detailed placement             03:11:09   5.5
Clock tree                                  03:14:39   3.5
Global route with repair                    03:33:20   18.7
Detailed route                              04:28:41   55.4
Routed repair, round 1 (11_eco)             04:56:30   27.8
Routed repair, round 2 (12_eco)             05:11:24   14.9
Closure with its fill and extraction        05:53:54   42.5
Final database, GDS, fill and filled GDS    06:02:11   8.3
Revision B synthesis, ECO and final         06:22:57   20.8
Revision B fill and filled GDS              about 06:28
Revision A sign-off (beside the above)      07:35:05   93 (drc 93)
Revision A checks, filled timing A          06:54:11
Revision B checks, filled timing B          07:18:16
Revision B sign-off                         07:49:18   about 81 (drc 81)
Views of both revisions                     07:58:44   9
==========================================  =========  =========

Revision A reached its filled GDS in 2 h 59 min, and make signoff ended
4 h 57 min after its start. The density runs and the XOR (not reached by
this make) took 19 minutes side by side afterwards; run
one at a time in make signoff, they run beside revision B's sign-off, as
in run 020's budget.

Open
----

- In ``make revb-final-checks``, make judged revision B's fill classes out
  of date and made revision B's fill and filled GDS again (06:55 to 07:01),
  while revision B's sign-off was reading that GDS. The merge writes a new
  file and renames it, and the new file has the same md5 as run 022's, so
  the sign-off read the same bytes. After the run, ``make --debug=b
  revb-final`` on the same build did it again: it remade the content stamp
  ``build/revb/fill_inputs.sha`` (content and date unchanged), then printed
  ``Must remake target 'build/revb/fill_classes.txt'`` with no prerequisite
  newer than it, and wrote a filled GDS with the same md5 again. Revision
  A's fill, made by the same pattern rules, was not remade.

  Cause, found after the run: revision A's stamp is named by the explicit
  rule of ``fill_activ.gds``; revision B's is reached only through the
  pattern rules, so GNU make 4.4.1 takes it as an intermediate file, and
  an intermediate prerequisite whose recipe ran counts as changed even
  when its content and date were kept. A six-rule makefile with the same
  structure reproduces it (the second revision's chain is made on every
  call, the first's not); naming the stamp in ``.NOTINTERMEDIATE`` stops
  it, and a changed stamp content still remakes the chain.
  flow/fill_stage.mk now names both revisions' stamps there. On this run's
  build, after one more remake with the old makefile (same md5
  ``152ea210f431b18fa629565253d3c4e4``), ``make revb-final`` and ``make
  final`` with the new one ran no recipe (12 s and 7 s).
- The release run from a clean checkout is still to be made.
