.. ============================================================================
.. 035-record.rst : antenna diodes beside the SRAM pins
.. ============================================================================

033 to 036 Antenna diodes beside the SRAM pins
==============================================

An antenna check of the filled GDS of both revisions, made with the SRAMs'
own metal and gates and with a driver or diode counted only from the metal
that joins it, found ``fw0/u_ram/B_ADDR[7]`` (net ``net22813``) at a
cumulative ratio of 231 on Metal4 against the limit of 200, in the layout
of commit 89d97ab. Sign-off's ``antenna`` and ``drc`` passed that layout,
since the kit's deck counts a driver that only a higher metal joins, and
the router's ``check_antennas`` reads an SRAM input from its LEF, without
the macro's own wiring. The project now runs such a check itself (``make
antenna-check``, specification section 6.4) and puts diodes beside the SRAM
pins. The check was not met on the layouts of these runs (below); the
antenna stage of runs 037 and 038 meets it (runs/037-record.rst).

Runs
----

- Run 033 was a recording run of 258f988 resumed from global routing in a
  copy of run 031's build. Its build did not outlast the session that
  started it, and none of its figures were kept.
- Run 034 is ``make cts`` and then ``make final`` at 89d97ab in a fresh
  clone with an empty ``build/``, on 6 threads, started 21:48. Final stage:
  setup +0.528 ns at slow, hold +0.212 ns at slow and +0.063 ns at fast, 0
  pins over their limits, clock pins 8,961 with the slowest at 0.185 ns.
  It is the layout in which the fault was found, and the first input of the
  antenna check (below).
- Run 035 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
  4bb6f2c (macro diodes), in a copy of run 034's build, whose stages up to
  the clock tree have the same inputs, started 22:01. The closure stopped
  at 23:13 because legalization took one of its 38 new diodes beyond its
  pin's reach (``cb0/u_ram/A_BIST_DIN[48]``); from 6e5efaa that pin is
  listed in the stage log instead, and the run was started again at 23:32
  in the same build. Global routing gave the same database, detailed
  routing was not redone, and the routed rounds and the closure were.
- Run 036 is the same command at eb9447f (antenna repair by diodes only)
  in a copy of run 034's build, started 01:17, with 2769980 (clock-slew
  walk) taken in at 01:57 before its checks.

Antenna check
-------------

``scripts/check_antenna.py`` on each filled GDS (about 20 minutes each,
runs/035-antenna-excerpt.txt;
items are reported per gate and per layer from the first layer over the
limit up, so one gate gives up to six items):

==========  ==========  =====  ======================================================
Run         GDS         Items  Gates over 200 (ratio, first layer over the limit)
==========  ==========  =====  ======================================================
034         revision A  42     230.0 Metal4 in fw0 (the reported net); 212.3 Metal3 in
                               fw2; 211.3 Metal2 in sp0; 211.4 Metal2 in sp1
035         revision A  20     205.7 and 222.2 Metal3, both in fw2
035         revision B  20     the same two gates
==========  ==========  =====  ======================================================

The two gates of run 035 were traced in the GDS with KLayout's netlist
extraction on a window around them: they are the macro's gates on
``fw2/u_ram/A_BIST_ADDR[1]`` (net ``net26073``) and ``A_BIST_ADDR[7]``
(``net25994``). Each pin has its diode about 25 um below it
(``macro_diode_754``, ``macro_diode_772``), but a Metal4 jumper of 12 and
17 um stands between the pin's Metal2 and the diode, so the pin side of the
net is joined to the diode only from Metal4 up. The jumpers come from
``repair_antennas`` after global routing, which inserted 75 jumpers on 59
nets after the diodes went in. Run 036 repairs by diodes alone: its global
routing inserted 216 diodes in five rounds and no jumpers, and left 0
violations by the router's count.

Layout of run 035
-----------------

Final stage: setup +0.557 ns at slow, hold +0.217 ns at slow and
+0.059 ns at fast, 0 pins over their limits, clock pins 8,969 with the
slowest at 0.204 ns (1 net over 0.20 ns, none over 0.25 ns), 1,516 antenna
diodes (1,292 beside the SRAM pins at global routing, 38, 35 and 38 more
in the two routed rounds and the closure for nets that their repair
buffered, the rest from ``repair_antennas`` and the spare set), design
area 2,259,098 um2 (run 034: 2,250,303 um2).

``SIGNOFF PASS rim: 29 passed`` and ``SIGNOFF PASS rim_revb: 30
passed``, both with the lock compared (runs/035-signoff-rim.txt,
runs/035-signoff-rim_revb.txt), figures written to runs/signoff.csv.
Revision B changed 0 of its 150 cells, both density runs passed, the XOR of
the two filled GDS files was empty on 12 front-end layers, the scan shift
passed through 8 chains of 5,597 flip-flops, utilization was 52.2%, and
the views were built and read back. ``make signoff`` exited 2 at 02:13:
the antenna check's self-test, started inside it, failed because KLayout
could not write its report under a relative work folder (absolute from
770d5cf; the checks of both GDS files in the table above ran with absolute
folders), and the clock-slew check stopped (below). Filled
timing (``make filled-timing``) met every target on both revisions:

============================================  ============  ============
Figure                                        Revision A    Revision B
============================================  ============  ============
Setup with fill, slow, func                   +0.457 ns     +0.360 ns
Hold with fill, fast, func and shift          +0.023 ns     +0.022 ns
Data pins over their limits with fill         0             0
SRAM clock lead with fill, slow               0.896 to 0.990 ns  the same
Macro hold at fast with fill                  +0.146 ns     +0.146 ns
============================================  ============  ============

The clock-slew check stopped on both revisions: its walk of the clock
network met ``macro_diode_1104/A``, a diode on a macro clock net, which it
did not know. From 2769980 the walk ends at a diode and counts it. Run
again in the same build with that commit's ``flow/clock_slew.tcl`` and
``scripts/check_clock_slew.py`` (``make -j 3 clock-slew
clock-slew-selftest`` and ``make -j 3 clock-slew
FILL_TIMING_LAYOUT=build/revb``, 02:15 to 02:30), it passed on both
revisions: 8,969 clock pins read in every mode and corner, 8 of them
diodes, none over 0.25 ns, the slowest ``clock_mend28157/A`` at 0.211 ns
at slow with fill; its self-test failed on its three bad inputs, as it
must.

Run 036
-------

Global routing inserted 216 diodes and no jumpers. Final stage: setup
+0.606 ns at slow, hold +0.217 ns at slow and +0.052 ns at fast, 0 pins over
their limits, clock pins 8,969 with the slowest at 0.197 ns, 1,645 antenna
diodes, design area 2,259,578 um2. The routed rounds and the closure added
38, 34 and 32 macro diodes; the closure listed ``cb0/u_ram/A_BIST_DIN[48]``
beyond its reach, as in run 035.

The antenna check of revision A's filled GDS (16.3 min) reads 10 items on
one gate: the fw2 gate on ``A_BIST_ADDR[1]`` (``net26073``) at 205.7 from
Metal3 up, the same figure as in run 035. The gate on ``A_BIST_ADDR[7]`` is
no longer listed. Traced again in the GDS, ``net26073`` has the same wires
near the pin as in run 035: the pin's Metal2 drops 12.7 um to a Metal3
trunk that runs east towards its driver, and its diode, 25 um below the
pin, joins that trunk through a Metal4 stub of 11.6 um, which here comes
from detailed routing rather than from antenna repair. On Metal3 the pin,
the macro's own Metal2 and the trunk therefore count without the diode.
Inside ``make signoff`` the antenna checks stopped after revision A's
failure, so revision B's GDS was checked by a run of its own (18.5 min):
the same 10 items on the same gate. Revision A's sign-off ended ``SIGNOFF
PASS rim: 29 passed`` at 03:40 and revision B's ``SIGNOFF PASS rim_revb:
30 passed`` at 04:00, both with the lock compared. Its filled timing,
clock-slew check and views had not ended when these figures were written,
and run 036 is not recorded as the current layout, since its antenna
check fails.
