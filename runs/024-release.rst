.. ============================================================================
.. 024-release.rst : release run of release 1.2
.. ============================================================================

024 Release 1.2
===============

Run 024 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit d230ef2, made where ``signoff lock`` finds the locked limits (``LOCK
PASS`` before the start), with an empty ``build/`` (a link to an empty cache
folder), on 6 threads (``NUM_CORES`` of flow/config.mk, ``SIGNOFF_JOBS`` 6).
It started at 09:07:27 and ended at 13:57:16 UTC on 2026-12-27, 4 h 50 min,
with make's exit status 0, kept in the clone's ``release.rc``. A CI
rehearsal shared the machine from 09:08 to 09:23; otherwise only short
checks ran beside it.

The same command had been started at 08:59:49 in a clone of commit 4053831
and was stopped after 7 minutes, in synthesis, so that the release would
carry the fill stage's makefile fix of d230ef2 (runs/023-record.rst, Open).
That clone and its build were deleted before run 024 started.

Both sign-off runs passed with the release bars and the lock compared, and
their figures matched the recorded ones (``record``: 19 and 20 items):
``SIGNOFF PASS rim: 30 passed`` and ``SIGNOFF PASS rim_revb: 31 passed``
(runs/024-signoff-rim.txt, runs/024-signoff-rim_revb.txt). ``frozen``
passed 7 of 7 items with no exception, ``base_layers`` included. With
``--release``, sign-off's drc ran the kit's 590 main rules and left out its
extra rules, as it does for a design above 10,000 cells; the recording run
023 ran all 862 rules on the same files, clean.

Layouts
-------

The four files that the release hands over are byte-identical to run 023's
and run 022's:

================================  ================================
File                              md5
================================  ================================
revision A ``final.odb``          fda58e9a5a7b1c34ff97c91f4510a2a8
revision A ``final_filled.gds``   20c20feb5f9beb6c7f406683a568c887
revision B ``final.odb``          d44fcc97cb6ab415fa2532cc043ffa4b
revision B ``final_filled.gds``   152ea210f431b18fa629565253d3c4e4
================================  ================================

The intermediate databases from placement to the second routed repair were
compared as well, and each is identical to run 023's.

Figures
-------

The figures below are read from this run's reports.

=====================================  ================  ==========================
Figure                                 Revision A        Revision B
=====================================  ================  ==========================
Sign-off setup slack, no fill (ns)     +0.502            +0.502
Sign-off hold slack, no fill (ns)      +0.068            +0.068
Filled setup, slow, func (ns)          +0.266            +0.267
Filled hold, fast, both modes (ns)     +0.052            +0.052
Pins over slew or capacitance, filled  0                 0
SRAM clock lead with fill, slow (ns)   0.919 to 0.980    0.919 to 0.981
Macro hold with fill, fast (ns)        +0.165            +0.165
drc (590 main rules), lvs              0, pass           0, pass
frozen                                                   7 of 7, no exception
ECO cells changed                                        0 of 150, 267 pins rewired
Nets rerouted (sign-off frozen)                          154
Density runs                           pass, 0 misses    pass, 0 misses
Front-end XOR of A and B                                 12 layers identical
Scan shift                             5,523 flip-flops  5,523 flip-flops
Synthesised cells                      60,058            60,422
Power, workload (mW)                   58.63             58.64
=====================================  ================  ==========================

The density reports are identical to run 023's apart from paths and times,
so the figures per layer and window in the integration notes (section 8)
hold for this run. The project's lines::

    filled timing of build/filltime/rim: every target met
    filled timing of build/filltime/revb: every target met
    pass  0 cells changed, within the limit of 150
    SCAN SHIFT PASS: 8 chains, 5523 flip-flops           (both revisions)
    XCHECK PASS: 8 control outputs, 4 register reads     (both revisions)
    density-check-selftest: the check failed on the unfilled GDS, as it must
    DENSITY PASS  0 listed miss(es)                      (revision A)
    DENSITY PASS  0 listed miss(es)                      (revision B)
    gds-xor-selftest: the check failed on the moved Activ fill shape alone, as it must
    PASS  12 front-end layers identical
    views read back

Revision B's fill was made once, from 12:16:46 to 12:20:25. Its fill
classes kept that time to the end of the run, so ``make revb-final-checks``
no longer made the fill again, as it had in run 023.

Timeline
--------

From the stage files' times (UTC):

==========================================  =========  =========
Stage                                       End        Minutes
==========================================  =========  =========
Synthesis                                   09:10:09   2.7
Floorplan to detailed placement             09:16:55   6.8
Clock tree                                  09:19:55   3.0
Global route with repair                    09:36:35   16.7
Detailed route                              10:33:55   57.3
Routed repair, round 1 (11_eco)             10:58:38   24.7
Routed repair, round 2 (12_eco)             11:12:02   13.4
Closure with its fill and extraction        11:49:10   37.1
Final database, GDS, fill and filled GDS    11:56:20   7.2
Revision B synthesis, ECO and final GDS     12:16:44   20.4
Revision B fill and filled GDS              12:20:25   3.7
Revision A checks and filled timing         12:43:25   23.0
Revision B checks and filled timing         13:00:02   16.6
Revision A sign-off (from 11:56:20)         13:02:48   66.5
Revision B sign-off (from 12:20:25)         13:26:31   66.1
Density self-test, density A and B          13:39:17   39.3
XOR self-test and XOR                       13:42:03   2.8
Views of both revisions                     13:57:16   15.2
==========================================  =========  =========

Revision A reached its filled GDS in 2 h 49 min and make signoff ended
4 h 50 min after its start, within the 5.5 hours budgeted for it. The
density runs and the XOR ran one at a time after revision B's checks, beside
revision B's sign-off.

Not checked
-----------

The release leaves out the kit's extra DRC rules (run 023 ran them on the
same GDS files). Density is judged by the project's density run, since
sign-off's density option runs the kit's whole deck, TopMetal2 included,
which is the chip's. The items that stay open are listed in the README.
