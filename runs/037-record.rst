.. ============================================================================
.. 037-record.rst : buffers beside SRAM inputs at antenna risk
.. ============================================================================

037 and 038 Buffers beside SRAM inputs at antenna risk
======================================================

Run 036 left one gate over the antenna limit on both revisions: the fw2
macro's gate on ``fw2/u_ram/A_BIST_ADDR[1]`` (net ``net26073``) at 205.7
from Metal3 up, where detailed routing joins the diode beside the pin
through a Metal4 stub under the pin's Metal3 trunk (runs/035-record.rst).
A diode beside the pin cannot protect it from a layer below the one at
which the router joins it, and the router gives no such guarantee. The fix
is a stage on the routed database after the closure, which finds the SRAM
pins whose routed nets come near the limit and gives each a buffer of its
own just past the pin-edge halo (specification, section 6.4).

Estimate of the deck's ratio
----------------------------

``flow/antenna_pins.py`` takes the deck's cumulative sum from the routed
wires of every net with an SRAM input. Each layer adds its own metal on the
piece that the layers up to it join to the gate, over that piece's gate
area, or nothing where the piece holds a driver, diode or tie cell. The
SRAM's own metal comes from its LEF (ANTENNAMAXAREACAR times
ANTENNAGATEAREA) on Metal2, and a standard-cell input's gate area from its
LEF. A first version summed every layer's metal on the piece joined at the
top layer, and listed gates that the deck passed (``fw3/u_ram/A_BIST_ADDR[2]``
at 318.8 on Metal4 in run 034's layout, whose Metal3 trunk joins the pin
only through Metal4). Taken per layer, as the deck does, it gives these
figures on the three layouts that the deck had read:

==========  ============================  ==========  ===============
Layout      SRAM pin                      Deck        antenna_pins.py
==========  ============================  ==========  ===============
Run 034     ``fw0/u_ram/B_ADDR[7]``       230.0 M4    229.6 Metal4
Run 034     ``fw2/u_ram/A_ADDR[5]``       212.34 M3   212.4 Metal3
Run 034     ``sp1/u_ram/A_DIN[16]``       211.40 M2   212.4 Metal2
Run 034     ``sp0/u_ram/A_ADDR[8]``       211.27 M2   211.9 Metal2
Run 035     ``fw2/u_ram/A_BIST_ADDR[7]``  222.2 M3    222.4 Metal3
Run 035     ``fw2/u_ram/A_BIST_ADDR[1]``  205.7 M3    205.6 Metal3
Run 036     ``fw2/u_ram/A_BIST_ADDR[1]``  205.7 M3    205.6 Metal3
==========  ============================  ==========  ===============

No other pin reads 200 or more on any of the three. With a rule of 200 the
script exits 1 on run 036's layout (``antenna_pins: fw2/u_ram/A_BIST_ADDR[1]
(net26073) 205.6 on Metal3 reaches 200``).

Runs
----

- Run 037 is a trial of the stage at 19701ad in a copy of run 036's build,
  with that build's ``flow/macro_diodes.tcl``, whose code is the same and
  whose comment is older: ``make build/rim/14_antenna.odb`` (05:26 to
  05:41), then ``make final`` and ``make antenna-check`` (to 06:10). Its
  first attempt, at c56c91d, stopped after the detailed route with ``invalid command name
  "NULL"``, since ``insert_buffer`` does not keep the buffer name given; the
  stage reports the new driver from the net from 19701ad.
- Run 038 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
  with an empty ``build/``, on 6 threads, started 04:50 at c56c91d. The
  clone took 19701ad and 28fc112 (the antenna stage's report lines) before
  its run reached that stage, and the files of the stages before it are
  the same at all three commits, so its layout is 28fc112's.

Antenna stage
-------------

Run 038's synthesis to closure gave run 036's figures (final setup +0.606
ns before the stage), and its stage listed the same pins as run 037's:

==============================  ===============  ============  =================
SRAM pin                        Before           Setup slack   After: buffer at
==============================  ===============  ============  =================
``fw2/u_ram/A_BIST_ADDR[1]``    205.6 Metal3     +5.479 ns     32.9 um
``sp1/u_ram/A_DIN[21]``         169.8 Metal2     +6.709 ns     36.9 um
``fw1/u_ram/A_BIST_ADDR[2]``    162.2 Metal3     +4.458 ns     35.7 um
==============================  ===============  ============  =================

The stage added three ``sg13g2_buf_4``, four diodes beside the pins of the
new nets and one from the router's own repair after its detailed route,
and rerouted 4 nets with 0 violations left. After it no SRAM pin reads over
150 (the highest is ``cb1/u_ram/A_DIN[13]`` at 146.9 on Metal2, untouched).
Revision B's ECO output reads the same (0 over 150). The stage's last
timing line reads every net on global-route estimates (hold -0.045 ns at
fast), and the final stage's extracted timing is the figure that counts:
setup +0.608 ns at slow, hold +0.216 ns at slow and +0.052 ns at fast, 0
pins over their limits, 8,969 clock pins with the slowest at 0.197 ns,
1,650 diodes, design area 2,259,649 um2 (52% utilization). Run 037's final
stage gave the same figures.

Antenna check of the filled GDS (``scripts/check_antenna.py``):

==========  ==========  ==========  =====
Run         GDS         Deck        Items
==========  ==========  ==========  =====
036         revision A  16.3 min    10 (one gate, 205.7)
037         revision A  19.9 min    0, ``ANTENNA PASS``
038         revision A  18.8 min    0, ``ANTENNA PASS``
038         revision B  18.5 min    0, ``ANTENNA PASS``
==========  ==========  ==========  =====

The check's self-test, run inside ``make signoff``, reported 4 items on its
bare gate, as it must.

Sign-off of run 038
-------------------

``SIGNOFF PASS rim: 29 passed`` and ``SIGNOFF PASS rim_revb: 30 passed``,
both with the lock compared (runs/038-signoff-rim.txt,
runs/038-signoff-rim_revb.txt), figures written to runs/signoff.csv.
``make signoff`` exited 0 at 08:02, 3 h 12 min after it started: the
project's checks of both layouts, the density runs, the XOR of the two filled GDS files (empty on 12
front-end layers) and the views passed. Revision B changed 0 of its 150
cells, and its ECO rerouted 170 nets. Filled timing (``make
filled-timing``, inside ``make signoff``):

============================================  ============  ============
Figure                                        Revision A    Revision B
============================================  ============  ============
Setup, slow, func, no fill (sign-off)         +0.608 ns     +0.347 ns
Hold, fast, no fill (sign-off)                +0.053 ns     +0.052 ns
Setup with fill, slow, func                   +0.494 ns     +0.222 ns
Hold with fill, fast, func and shift          +0.031 ns     +0.031 ns
Data pins over their limits with fill         0             0
SRAM clock lead with fill, slow               0.905 to 0.996 ns  0.905 to 0.995 ns
Macro hold at fast with fill                  +0.149 ns     +0.149 ns
Clock pins over 0.25 ns with fill             0 of 8,969    0 of 8,969
Slowest clock pin with fill, slow             0.206 ns      0.206 ns
Capacitance that the fill adds, all nets      8.86%         8.85%
============================================  ============  ============

Revision B's worst path runs from ``u_sequencer/projection_slot`` to
``u_projection/ecc_double``, through the spare gates that its ECO rewires:
+0.347 ns without fill and +0.222 ns with it, where run 035's revision B
read +0.511 ns and +0.360 ns on the same path. Why its ECO's wires are
slower here was not traced. Utilization is 52.3%,
static drop 0.091% on both revisions, power 59.94 and 59.95 mW. The
mutation check caught 29 of 30 mutants (19 of 20 in control logic), with
the same two survivors as before (``settle_count[1]`` and ``round_end``
stuck at 1).

Sign-off's ``electrical`` was tried again on run 038's revision A with the
clock-path transition limit lowered to 0.19 ns in a scratch copy of the
SDC, since the slowest clock pin of the final extraction is 0.197 ns:
``PASS electrical 19 of 19 items passed``, and its timing read
``set_max_transition -clock_path 0.190000`` for both clocks. The tool
still leaves clock pins out of that limit, so the ``tool:`` row stays.

Not run: the release run of this layout (``SIGNOFF_FLAGS=--release``).
