.. ============================================================================
.. 019-release.rst : release 1.1, both revisions from a clean clone
.. ============================================================================

019 Release 1.1
===============

Run 019 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the
repository at commit e48fa17, made beside the working copy where ``signoff
lock`` finds the locked limits, with ``build/`` a link to an empty cache
folder, on 6 threads, on 2026-12-26. It built revision A from the RTL to
GDS, made revision B by the metal-only ECO stage, ran both whole sign-off
runs side by side with ``--release``, the project's checks on both layouts,
the ECO cell count and the hand-off views.
The target ended at 16:18 without an error; make printed no error line,
which it does when the recipe's status is not 0 (the launch did not keep
the exit status itself).

Both sign-off runs ended **SIGNOFF PASS** with ``--release`` and the lock
compared:

- ``signoff/rim.toml``: ``SIGNOFF PASS rim: 30 passed; not applicable:
  frozen, rebuilt, levels, faults`` (runs/019-signoff-rim.txt).
- ``signoff/rim_revb.toml``: ``SIGNOFF PASS rim_revb: 31 passed; not
  applicable: rebuilt, levels, faults`` (runs/019-signoff-rim_revb.txt).

Before the clone was made, ``signoff lock`` in it printed ``LOCK PASS``
(0 of 1 locked files missing or changed), and ``lock`` passed in both
sign-off runs.

Timeline
--------

=======================================  ========  ========
Step                                     Ended     Took
=======================================  ========  ========
Start, empty ``build/``                  11:08
Revision A's final database              14:08     3 h 0 min
Revision A's GDS                         14:11     3 min
Revision B's synthesis                   14:15     4 min
Revision B's ECO database                14:42     27 min
Revision B's GDS                         14:44     2 min
Revision A's sign-off (from 14:11)       15:18     67 min
Revision B's sign-off (from 14:44)       15:52     67 min   
Project checks and views                 16:18     26 min
=======================================  ========  ========

Times are UTC. Revision A's sign-off ran beside revision B's ECO and
sign-off. Revision B's longest check was ``rtl`` (RTL against the netlist),
one Yosys process for about an hour.

Layouts
-------

The release rebuilt the layouts of the working copy's runs: revision A's
final database is byte-identical to run 016's, and revision B's to run
018's (the ECO of commit e48fa17 on run 016's layout). The GDS files carry
their write date. A rebuild at commit e48fa17 can be compared with these
checksums:

=======================  ================================
File                     md5
=======================  ================================
build/rim/final.odb      56651093423a8e9de5112eff4fffc6f0
build/revb/final.odb     c4f02b2cd5d0c9c7178f017516cec5bc
build/rim/final.def      00e0bf3dfce35e05c3ba9793708acd76
build/revb/final.def     5360fcc76f3bf82932c52f3ac0220d64
=======================  ================================

Sign-off figures
----------------

==========================  =================  =================
Figure                      Revision A         Revision B
==========================  =================  =================
Setup WNS (slow, func)      +0.129 ns          +0.129 ns
Hold WNS (fast)             +0.049 ns          +0.048 ns
Clock-pin slew (typical)    86 ps              86 ps
Power, workload             58.77 mW           58.78 mW
Static IR drop, VDD / VSS   0.103% / 0.120%    0.103% / 0.120%
DRC (590 main rules)        0                  0
Router violations           0                  0
Die area                    4,421,248 um2      4,421,248 um2
Utilization                 51.6%              51.6%
Cell area                   1,028,175 um2      1,028,175 um2
Placed cells                72,652             72,652
Cells after synthesis       60,062             60,469
Registers after synthesis   5,489              5,490
Lines / branches covered    99.1% / 99.1%      99.1% / 99.1%
Mutants caught (control)    29/30 (20/20)      29/30 (20/20)
Gate-level simulation       24 of 24           24 of 24
``frozen`` (7 items)                           0 changes each
``frozen`` cells changed                       0 added, removed, resized or moved
``frozen`` nets rerouted                       155
ECO cells (at most 150)                        0
``record``                  19 of 19 within    20 of 20 within
==========================  =================  =================

Revision B's synthesis has the flag register that revision A holds as a
spare, so its netlist counts one register more; the placed cells are the
same 72,652. ``record`` compared the figures with runs/signoff.csv
(runs 016 and 017) within 2%.

What the release runs left out, as their notes say:

- DRC ran the kit's 590 main rules: a release of over 10,000 cells leaves
  out the extra rules. The recording run 016 ran the main and extra rules
  (862) on the same revision A database and found nothing; revision B's
  runs 017 and 018 ran the main rules.
- DRC did not check density; the integration notes, section 8, give it.
- LVS and DRC treat the SRAM macros as black boxes (the kit's).
- ``equiv`` and ``rtl`` compare with ``scan_en`` and ``test_mode`` at 0;
  the scan outputs are not compared. The scan shift simulation covers
  them.
- ``power`` takes its activity from a run without cell delays, so glitch
  power is left out.

Project checks
--------------

From the same target's log:

- Revision A: ``SCAN SHIFT PASS: 8 chains, 5540 flip-flops``, ``XCHECK
  PASS: 8 control outputs, 4 register reads``, floorplan and scan targets
  met, SRAM clock lead 1.088 to 1.178 ns at slow with SRAM hold met, and
  the spare check: 631 spare gates and 51 spare flip-flops as planned, 50
  of 50 general clusters, none in a macro's pin-access band, 0 in use.
  Each self-test saw its check fail on a bad input (three scan faults, a
  reset tied high, a utilization and wire-layer target, a lead window of
  3.0 ns, and the placed database without its tree).
- Revision B: ``SCAN SHIFT PASS: 8 chains, 5540 flip-flops``, ``XCHECK
  PASS``, floorplan and scan targets met, clock lead and SRAM hold met, the
  spare check with the 56 revision B gates in use (the farthest 19.1 um
  from its sample register), and the ECO's count::

                  added  removed  resized    moved    total
      cells           0        0        0        0        0
      fill            0        0        0        0        0
      pins     267 on another net, 63 nets added, 0 removed
      pass  0 cells changed, within the limit of 150

  with its self-test (revision A against itself, limit 0). ``eco_layers``
  found 156 nets whose routing changed (63 new, 0 removed), the supply nets
  the same, and changed shapes on Metal1 to Metal5 and Via1 to Via4 only
  (integration notes, section 2); its self-test failed a DEF cut short in
  its NETS section.
- The eco-layers self-test's first step printed a Python BrokenPipeError,
  because ``grep -q`` closed the pipe after the line it looked for; the
  step passed on that line. Commit 3455181, after the release commit,
  writes the output to a file first, so that a crash of the script can no
  longer pass behind ``grep -q``.
- ``make views`` built and read back both revisions' views: abstract
  2961.12 x 1493.10 um with 382 signal pins and supplies VDD and VSS,
  Liberty models at slow, typical and fast (512 arc sets and 1,021 arcs
  each, one corner per session), and SDC for ``func`` and ``shift`` with
  clocks clk_dsp and hclk.
