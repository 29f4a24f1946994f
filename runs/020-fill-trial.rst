.. ============================================================================
.. 020-fill-trial.rst : fill of both revisions, density, drc and lvs
.. ============================================================================

020 Fill trial
==============

Run 020 fills copies of release 1.1's final layouts (run 019) with the
block's own fill stage and measures the result. Revision A is a copy of
``build/rim`` (``final.odb`` md5 ``56651093423a8e9de5112eff4fffc6f0``,
``final.gds`` md5 ``c274f1a256e24874417a4f84ffd6c4a4``) in
``build/fill-trial/rim``, and revision B a copy of ``build/revb``
(``final.odb`` md5 ``c4f02b2cd5d0c9c7178f017516cec5bc``, ``final.gds`` md5
``9c45ce5889b3527251c28b0b3ab5ce2b``) in ``build/fill-trial/revb``. The
released folders were not written. Every step ran on at most 4 threads,
beside other jobs on the machine::

    make fill-stage FILL_REVA=build/fill-trial/rim FILL_REVB=build/fill-trial/revb

The stage has four steps. ``flow/fill_classes.tcl`` reads a revision's
database and its unfilled slow extraction and writes the net classes and
the geometry that the generator needs: clock nets, the nets whose driver
has a setup slack under 0.5 ns at slow in func, the supply nets, each
macro's pin edge and pin-access band, and the filler stretches of every
row. ``flow/fill_generate.py`` draws the fill from the revision's GDS and
DEF and that file, one KLayout process per layer. ``flow/fill_merge.py``
checks each fill file's own width, space and size and merges it into the
top cell ``rim`` of the final GDS. Revision B takes revision A's Activ fill
file unchanged, and its metal fill comes from its own wiring.

Net classes
-----------

The critical threshold is 0.5 ns. Fill at the kit's least keep-out cost
0.160 ns of setup on run 016's layout (RIM Integration Notes, section 8),
so a net with more than 0.5 ns of slack keeps a margin with fill at the
standard keep-out, and every net of a path that is closer than that to its
limit takes the largest keep-out. From ``fill_classes.log``::

    rim   fill_classes: worst setup slack 0.129 ns at slow, 1574 clock nets, 1531 nets under 0.500 ns, 8 macros, 40917 filler stretches
    revb  fill_classes: worst setup slack 0.129 ns at slow, 1574 clock nets, 1419 nets under 0.500 ns, 8 macros, 40917 filler stretches

Each macro's pin edge was found from its signal pins (cb1, fw1, fw3 and
sp1 north, the others south), and its band is 40 um deep along that edge,
the pin-edge halo of 20 um and the 20 um that the spare cells keep free.

Activ
-----

Activ fill may lie only where no cell lies, filler cells included, and no
macro. On revision A that leaves 287,674 um2 inside the die (the band of
about 95,000 um2 between core and die and about 193,000 um2 of macro halos
and row-free strips in the core). Keeping the kit's spaces to the
front-end shapes of the cells and of the SRAM layouts (AFil.c1 to Activ,
AFil.c to Cont and GatPoly, AFil.d to NWell and nBuLay, AFil.e, AFil.i and
AFil.j) leaves 254,018 um2. The densest pattern found cuts that area into
pieces of at most 5 x 5 um on a 5.42 um grid, 0.42 um apart (AFil.a,
AFil.b), and drops every part narrower than 1.0 um (AFil.a1). It places
214,975 um2 in 11,856 rectangles, 85% of the legal area. Squares on a fixed
grid (5, 3, 2 and 1 um in turn) placed only 178,545 um2.

Activ's global density rises from 32.84% to 37.73%, so AFil.g is met with
2.7 points to spare without a listed miss. The 35% needed 97,268 um2 more.
Every window stays between 31.5% and 40.2% (AFil.g2, AFil.g3).

Metal pattern and keep-outs
---------------------------

Squares of 5 x 5 um with a keep-out of 2.0 um from signal wires, the first
setting tried, reached only 22.0% on Metal2 and 25.2% on Metal3 over the
die. The Metal2 and Metal3 wiring of the macro-free logic is spread thin
(5% to 13% in the starved windows), so each micron of keep-out on both
sides of a wire takes most of the space between wires. A sweep on revision
A showed that even the least keep-out with squares and narrow strips leaves
Metal2 at 35.7% globally and the window at x 800, y 400 (the projection
east of the chirp-buffer island) at 23.1%. The fill therefore follows the
keep-out: the legal area is cut into pieces of at most one cell, and each
piece keeps its own shape. The standard keep-out was then raised until
the worst window kept about two points above 25%, and every clock net,
critical net and pin-access band keeps 3.0 um.

The sweep that set them ran the generator's own steps on revision A, one
layer at a time. Its figures are the layer's global density and its worst
window after fill, with the cell at 5 um. The chosen rows are marked.

===========  =====  ========  ========  ========  ============
Layer        Slot   Standard  Largest   Global    Worst window
===========  =====  ========  ========  ========  ============
Metal2       0.42   0.6       2.0       43.90%    31.7%
Metal2       0.42   0.8       2.0       41.80%    28.4%
Metal2       0.42   1.0       2.0       39.66%    25.0%
Metal2       0.42   0.7       3.0       40.89%    27.5% (used)
Metal2       0.42   0.8       3.0       40.06%    26.3%
Metal3       0.42   1.0       2.0       42.73%    26.2%
Metal3       0.42   0.8       3.0       43.35%    28.2% (used)
Metal3       0.42   1.0       3.0       41.52%    25.1%
Metal4       0.6    1.5       3.0       49.59%    35.5%
Metal4       1.2    1.5       3.0       43.50%    30.8% (used)
Metal4       1.2    2.0       3.0       41.46%    26.4%
Metal5       1.2    1.5       3.0       53.82%    37.5%
Metal5       2.0    2.0       3.0       42.78%    28.9% (used)
Metal5       3.0    2.0       3.0       30.09%    21.2%
===========  =====  ========  ========  ========  ============

TopMetal1 has only the global rule. Cells of 8 um with slots of 4 um give
29.2%, and cells of 10 um with slots of 7 um 24.7%, under its minimum.

The settings per layer are listed below, in um. The least keep-out (MFil.c,
TM1Fil.c) applies to every drawn shape, supply wires and cell-internal
metal included.

===========  =====  =====  =====  ========  ========  =============================
Layer        Cell   Slot   Least  Standard  Largest   Where
===========  =====  =====  =====  ========  ========  =============================
Metal1       5.0    0.42   0.42   0.8       3.0       filler stretches, 1.3 um strip
Metal2       5.0    0.42   0.42   0.7       3.0       outside the macros
Metal3       5.0    0.42   0.42   0.8       3.0       outside the macros
Metal4       5.0    1.2    0.42   1.5       3.0       outside the macros
Metal5       5.0    2.0    0.42   2.0       3.0       whole die
TopMetal1    8.0    4.0    3.0    3.0       3.0       whole die, 1.0 um off Metal5 wires
===========  =====  =====  =====  ========  ========  =============================

Metal1 fill is a strip 1.3 um high in the middle of each filler stretch,
cut into pieces of at most 5 um, which adds 13.4% of the die. Fill over
the whole height between the rails gave Metal1 50.4% in all. TopMetal1 fill keeps 1.0 um off
the Metal5 signal wires below it. The generator drops pieces that fail its
own width and space check before writing: 556 on Metal2, 303 on Metal3, 44
on Metal4 and 7 on Metal5 of revision A, none on the other layers. The
Metal4 cases that were looked at (20 width and 20 space markers of the
check) are pieces whose two parts meet at or near a corner, closer than
1.0 um across the piece or 0.42 um across a gap. The cut keeps both along
x and y, but not across such a corner.

Density
-------

The kit's density deck ran on each filled GDS with 2 threads::

    klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc \
        -rd input=build/fill-trial/rim/final_filled.gds -rd topcell=rim \
        -rd report=.../density.lyrdb -rd log=.../density.log -rd threads=2

The GDS holds no prBoundary (189/0) and no EdgeSeal boundary (39/4), so the
deck takes the layout's extent as the chip, which is the die::

    No prBoundary found. Using layout extent for chip area: 4421248.272 um^2.

Its reports hold one marker each, TM2.c, which belongs to the chip. No
local or global rule of Activ, GatPoly, Metal1 to Metal5 or TopMetal1 has a
marker. The global figures from its logs are listed below. Release 1.1's
are the generator's own count on the unfilled GDS, which agrees with RIM
Integration Notes, section 8, to 0.1 points, and GatPoly's is the deck's,
since no GatPoly fill is drawn.

===========  =========  ============  ============  =============
Layer        Rule       Release 1.1   Revision A    Revision B
===========  =========  ============  ============  =============
Activ        35 to 55   32.84%        37.73%        37.73%
GatPoly      15 min     23.96%        23.96%        23.96%
Metal1       35 to 60   24.70%        38.07%        38.07%
Metal2       35 to 60   15.98%        40.81%        40.83%
Metal3       35 to 60   18.08%        43.29%        43.32%
Metal4       35 to 60   16.06%        43.55%        43.56%
Metal5       35 to 60    7.87%        42.88%        42.88%
TopMetal1    25 to 70    5.87%        29.25%        29.24%
TopMetal2    printed     0.00%         0.00%         0.00%
===========  =========  ============  ============  =============

The deck marks only failing windows, so the window figures come from the
generator's own count over the deck's 21 windows (800 um in steps of
400 um, with a last row and column flush with the die's top and right
edges), in ``fill_summary.txt`` and ``fill_activ_summary.txt``. The table
gives each layer's lowest window before fill and its lowest and highest
window after, on revision A. Windows are named by their lower left corner
in um. Revision B differs by at most 0.04 points.

===========  ==========================  ==========================  ==========================
Layer        Lowest before               Lowest after                Highest after
===========  ==========================  ==========================  ==========================
Activ        30.90% (2161, 400)          31.48% (2000, 400)          40.17% (0, 400)
Metal1       16.58% (2161, 400)          35.85% (0, 400)             42.59% (2000, 400)
Metal2        5.26% (2161, 400)          27.33% (800, 400)           50.66% (2161, 400)
Metal3        5.23% (2161, 400)          28.04% (800, 400)           53.37% (2161, 0)
Metal4        2.67% (2000, 400)          30.84% (1200, 400)          50.22% (2161, 0)
Metal5        0.96% (2161, 400)          28.91% (800, 400)           50.44% (2161, 0)
TopMetal1     5.78% (0, 0)               18.58% (800, 400)           35.90% (2161, 0)
===========  ==========================  ==========================  ==========================

The macro-free windows at y 400 (1,200 to 2,961 um east) were the starved
ones and now lie near the middle of the range. The window at x 800, y 400,
which holds the east end of the chirp-buffer island and the projection,
binds Metal2, Metal3 and Metal5 after fill. TopMetal1 has no local rule.

DRC and LVS
-----------

``signoff run signoff/trial_fill.toml --only drc,lvs -j 4 --out
build/fill-trial/signoff-drclvs`` ran on revision A's filled GDS, with
``signoff/trial_fill.toml`` holding ``signoff/rim.toml``'s files but
``files.gds`` set to ``build/fill-trial/rim/final_filled.gds`` and
``files.odb`` to ``build/rim/final.odb``. The configuration was a
temporary file and was deleted after the run. Both checks passed, with the
kit's extra rules, which hold the fill's own width and space rules
(AFil.a, AFil.a1, AFil.b, AFil.i, MnFil.a1, MnFil.b, MnFil.d, TM1Fil.a,
TM1Fil.b, TM1Fil.d)::

    PASS  lvs          11 of 11 items passed, 1724 s
    PASS  drc          3 of 3 items passed, 4711 s
    SIGNOFF PARTIAL trial_fill (not signed off): 2 passed; not run: lock, design, ...

The items, from ``build/fill-trial/signoff-drclvs/report.json``, are listed
below.

=====  =========================================  ====================================================
Check  Item                                       Text
=====  =========================================  ====================================================
drc    gds/wires                                  0 shapes of the database are missing from the GDS
drc    gds/cells                                  0 cells differ between the GDS and the database
drc    deck                                       ran 862 KLayout rules, 0 markers
lvs    gds/wires, gds/cells, gds/macros           0 missing shapes, 0 differing cells or macros
lvs    macro/RM_IHPSG13_1P_512x64_c2_bm_bist      0 faults at the macro's edge
lvs    macro/RM_IHPSG13_2P_512x32_c2_bm_bist      0 faults at the macro's edge
lvs    opens, shorts                              0 opens, 0 shorts
lvs    cell_pins, ports, devices                  0 unlabelled pins, 0 port faults, 0 stray devices
lvs    top/rim                                    246,356 instances, 73,182 nets and 384 ports compared
=====  =========================================  ====================================================

Every rule file of the deck wrote an empty marker database (front, back,
wells and extra0 to extra5). Both checks noted that the SRAMs are black
boxes, and drc that density was not checked, which the density run above
covers. Revision B's filled GDS was not run through drc and lvs.

Run time
--------

The whole stage, ``make fill-stage`` for both revisions with its self-test,
took 12.7 minutes in its last run, from 01:20:47 to 01:33:30. The steps and
their wall-clock times at 4 threads are listed below, in minutes. The metal
step runs one process per layer, four at a time, so it lasts as long as its
slowest layers. Most of Metal1's and Metal2's time goes into flattening the
whole layer, the SRAM layouts included, for the window count.

=======================================  ==========  ==========
Step                                     Revision A  Revision B
=======================================  ==========  ==========
Net classes (OpenROAD)                   1.0         1.2
Activ fill                               1.8         reused
Metal fill, all layers                   4.1         3.9
    Metal1                               3.9         3.7
    Metal2                               3.8         3.4
    Metal3                               1.1         1.1
    Metal4                               0.6         0.6
    Metal5                               0.3         0.3
    TopMetal1                            0.2         0.2
Merge into the final GDS                 0.3         0.3
Density deck, 2 threads each, together   11.2        11.1
Density deck, 4 threads, alone           8.5
lvs, beside drc, 4 cores                 28.7
drc with the extra rules, 4 cores        78.5
=======================================  ==========  ==========

The metal step took 5.6 minutes before the keep-out left out the inside of
the macros on Metal1 to Metal4, with the same shapes. The 4-thread density
run of revision A wrote its log but no marker file, because the deck takes
a relative report path from the input's folder, and it was run again with
absolute paths.

Determinism
-----------

The fill files were made three times from the same inputs: step by step
between 22:40 and 22:57, then by ``make fill-stage`` from 00:40 to 00:55
and from 01:20 to 01:33. Every fill file and filled GDS came out
byte-identical each time. The md5 sums are listed below.

==========================================  ================================
File                                        md5
==========================================  ================================
``rim/fill_activ.gds``                      9712552cae48613ec48e8a0615eaea30
``rim/fill_metal.gds``                      a1da2677291596349017733199a5a12e
``revb/fill_metal.gds``                     2a0539f656a123e66916e58053314a01
``rim/fill_shapes.txt``                     c2105ab1087b91549710ba95a4a022cf
``revb/fill_shapes.txt``                    498473cb4a242a4e7c6e162eaebd90f3
``rim/final_filled.gds``                    12c7e70774ead1356d7c7ea8e0d6556b
``revb/final_filled.gds``                   abce7b3390be200de85f43e92c01b1e6
==========================================  ================================

The drc and lvs run above read the first run's ``rim/final_filled.gds``,
which is the same file. The shapes files that the filled timing reads have
not changed since 22:48 (revision A) and 22:53 (revision B).

Failures on the way
-------------------

KLayout's ``fill_region`` places arrays of the fill cell, and the first
count read each array as one square (29 squares for the whole Activ area).
The first metal run grew the allowed region by half the fill space so that
the squares' footprints could tile it. That closes keep-out holes narrower
than the space, and the generator's check dropped 2,679 to 5,590 squares a
layer on Metal2, Metal3, Metal4 and TopMetal1. The grid now keeps the space
by its pitch alone. The first Metal1 fill cut the runs into trapezoids, and
the check dropped 41,828 pieces that touched within a run. A keep-out that
cuts into a run now blocks its whole height, so every run is a rectangle.
Pieces that follow the keep-out were first written as their bounding
boxes, which would have overlapped the keep-out. They are now cut into
rectangles, and both the GDS and the shapes file carry those. Make deleted
the class files and the metal GDS files after the first full run as
intermediate files, and they are now kept.

Timing with fill
----------------

Both revisions of release 1.1 were timed with the fill generator's metal
fill in place. ``make -j2 filled-timing`` (``flow/fill_timing.mk``) ran on
copies of ``build/rim/final.odb`` and ``build/revb/final.odb`` (md5
``56651093423a8e9de5112eff4fffc6f0`` and
``c4f02b2cd5d0c9c7178f017516cec5bc``) and their unfilled
``final_slow.spef`` and ``final_fast.spef``, with the generator's trial
shapes ``build/fill-trial/rim/fill_shapes.txt`` (md5
``c2105ab1087b91549710ba95a4a022cf``, 510,305 shapes) and
``build/fill-trial/revb/fill_shapes.txt`` (md5
``498473cb4a242a4e7c6e162eaebd90f3``, 510,739 shapes). Every session had
2 threads and two sessions ran side by side. Each revision took 10.4
minutes.

The fill is drawn into the copy as special wires of the ground net
``metal_fill``, the method of run 014. Before the extraction, every fill
shape is compared with every drawn shape on its layer: the wires and vias of
every net, the pins and obstructions of every cell and macro, and the ports
(3,475,170 shapes on revision A). A fill shape nearer than the kit's least fill space
(MFil.c, 0.42 um on Metal1 to Metal5, and TM1Fil.c, 3.0 um on TopMetal1)
stops the step. The flow's ``extract_corners`` then extracts once and
scales the result by 1.12 for the slow corner and 0.88 for the fast corner.
Each mode and corner is timed in a session of its own, with the filled SPEF
read by ``read_spef -corner C -max`` and the unfilled one by
``read_spef -corner C -min``. Every check therefore takes the grounded fill
on its late side and no fill on its early side (DR-21). The project's SRAM
clock lead check runs on the same two bounds at both corners. The same
sessions with the unfilled SPEF on both sides give the figures before fill,
and they reproduce the sign-off figures of run 019 (+0.129 ns setup at
slow, +0.049 ns and +0.048 ns hold at fast).

Nothing failed the spacing check, and the extraction sees the fill. From
``filled/extraction.txt`` and ``seen.txt`` of revision A::

    spacing  Metal2           0 of   120765 shapes nearer than 0.42 um to drawn metal: signal 0 supply 0 cell 0 port 0
    spacing  TopMetal1        0 of    17314 shapes nearer than 3.00 um to drawn metal: signal 0 supply 0 cell 0 port 0
    case                      net sp0_a_din[23]   change     all nets   change  nets gaining
    none                              185.12 fF             517.91 pF
    filled                            275.82 fF   +49.0%    562.89 pF   +8.68%         69081

Bounds in the timer
~~~~~~~~~~~~~~~~~~~

This OpenROAD (26Q2) contains the OpenSTA that analyses scenes. It still
accepts ``read_spef -corner``, ``-min`` and ``-max``, which its source marks
as kept for compatibility since November 2025. Read without ``-name``,
``-corner slow -max`` makes a parasitics set named ``slow_max`` that the
scene uses for late arrivals, and ``-min`` makes ``slow_min`` for early
arrivals. ``report_parasitic_annotation -name`` finds both, and both leave
only the drivers without a load unannotated.

To show which paths each bound reaches, the worst setup path and the worst
hold path of the unfilled analysis at slow (func) are timed three times in
one session: unfilled on both sides, filled on ``-max`` only, and filled on
``-min`` only. From revision A's ``bounds.txt``::

    path     max  u_covariance/excess[0][38]$_DFF_P_/Q  u_covariance/a_im23[9]$_DFFE_PP_/D
    path     min  spare_04_04_flop/Q  u_power_iteration/u_multiplier/y_real_q[13]$_DFF_P_/SCD
    timed    unfilled max  arrival   10.2903 required   10.4197 slack    0.1294
    timed    unfilled min  arrival    2.9240 required    2.7225 slack    0.2015
    timed    late     max  arrival   10.5721 required   10.5565 slack   -0.0156
    timed    late     min  arrival    2.9240 required    2.7479 slack    0.1760
    timed    early    max  arrival   10.2903 required   10.4218 slack    0.1315
    timed    early    min  arrival    3.0717 required    2.6883 slack    0.3834

The filled SPEF on ``-max`` moves the setup path's data arrival (+0.282 ns)
and leaves the hold path's alone, and on ``-min`` it does the reverse
(+0.148 ns). The late bound still changes hold slack, because the capture
clock of a hold check is a late arrival (+0.025 ns of required time here).
Clock reconvergence pessimism removal credits the clock path that launch and
capture share with the difference of the two bounds, which moves the setup
required time by +0.137 ns. The judge fails if either bound moves the data
arrival of the other side's path.

Results
~~~~~~~

The table gives each figure before fill and in the bounded analysis with
fill. Hold TNS is 0 in every session, and no pin is over its slew or
capacitance limit in any session.

=====================================  ==========  ==========  ==========  ==========
Figure                                 A, no fill  A, fill     B, no fill  B, fill
=====================================  ==========  ==========  ==========  ==========
Setup WNS, slow, func (ns)             +0.129      -0.039      +0.129      -0.035
Setup TNS, slow, func (ns)             0.000       -0.054      0.000       -0.051
Setup WNS, slow, shift (ns)            +23.935     +23.579     +23.935     +23.580
Setup WNS, fast, func (ns)             +2.781      +2.686      +2.782      +2.687
Hold WNS, fast, func and shift (ns)    +0.049      +0.028      +0.048      +0.028
Hold WNS, slow, func (ns)              +0.201      +0.165      +0.197      +0.165
Pins over slew or capacitance limits   0           0           0           0
clk_dsp mean latency, slow, late (ns)  2.847       3.009       2.847       3.009
SRAM clock lead at slow, least (ns)    1.090       1.092       1.089       1.092
SRAM clock lead at slow, most (ns)     1.190       1.196       1.188       1.193
Macro hold, slow (ns)                  +0.481      +0.413      +0.481      +0.413
Macro hold, fast (ns)                  +0.231      +0.204      +0.231      +0.204
``sp0_a_din[23]``, nominal (fF)        185.12      275.82      185.12      275.82
All nets, nominal (pF)                 517.91      562.89      517.97      563.00
=====================================  ==========  ==========  ==========  ==========

Setup at slow in func fails by 0.039 ns on revision A and 0.035 ns on
revision B, each on two endpoints. Every other target is met: setup in
shift, hold at fast in both modes, the pin limits, the SRAM clock lead
within its window of 0.70 to 1.30 ns and macro hold. The judge's verdict::

    FAIL  func slow setup WNS                                       -0.039 ns  limit 0 ns  unfilled +0.129 ns
    FAIL  filled timing of build/filltime-dev/rim: 1 figures missed or unread

The ten worst setup paths of revision A at slow in func, one for each
endpoint, are listed below. Revision B's ten are the same, with the first at
-0.035 ns, except that ``u_projection/ecc_double`` is not among them and
``u_power_iteration/u_multiplier/y_difference_q[14]`` (+0.107 ns) is.

====  ========  =================================================  ======================================================
Rank  Slack     Startpoint                                         Endpoint
====  ========  =================================================  ======================================================
1     -0.039    ``u_ingress/encode_phase$_DFF_PN0_/Q``             ``u_covariance/u_right_product/sum_vector[18]$_DFF_P_/D``
2     -0.016    ``u_covariance/excess[0][38]$_DFF_P_/Q``           ``u_covariance/a_im23[9]$_DFFE_PP_/D``
3     +0.035    ``u_ingress/encode_phase$_DFF_PN0_/Q``             ``u_covariance/u_right_product/carry_vector[19]$_DFF_P_/D``
4     +0.061    ``u_sequencer/projection_slot$_DFFE_PN0P_/Q``      ``u_projection/ecc_double$_DFF_PN0_/D``
5     +0.061    ``u_ingress/encode_phase$_DFF_PN0_/Q``             ``u_covariance/u_left_product/sum_vector[18]$_DFF_P_/D``
6     +0.063    ``u_ingress/encode_phase$_DFF_PN0_/Q``             ``u_covariance/u_left_product/sum_vector[16]$_DFF_P_/D``
7     +0.069    ``u_covariance/excess[0][38]$_DFF_P_/Q``           ``u_covariance/a_im23[5]$_DFFE_PP_/D``
8     +0.084    ``u_covariance/excess[0][38]$_DFF_P_/Q``           ``u_covariance/a_im23[8]$_DFFE_PP_/D``
9     +0.099    ``u_covariance/excess[0][38]$_DFF_P_/Q``           ``u_covariance/ring[1][157]$_DFFE_PP_/D``
10    +0.101    ``u_ingress/encode_phase$_DFF_PN0_/Q``             ``u_covariance/u_right_product/sum_vector[10]$_DFF_P_/D``
====  ========  =================================================  ======================================================

The first path had +0.131 ns without fill and loses 0.170 ns. Its launch
clock arrives 0.181 ns later (2.878 to 3.059 ns) and its data path takes
0.105 ns longer, while the shared clock path earns 0.117 ns more credit. It
runs from the ingress register ``encode_phase`` (net ``chirp_valid``) into
the operands of the covariance unit's right multiplier. The second path
loses 0.145 ns in the same way. It belongs to the covariance unit's worst
class (the ``excess`` registers), which the closure round is to fix at its
cause.

An earlier output of the generator, with 216,331 shapes and less metal on
Metal2 to Metal4, gave +0.027 ns of setup and +0.040 ns of hold on revision
A in the same analysis. The platform's pattern at 1.0 um on Metal1 to
Metal5 and 3.0 um on TopMetal1 (324,104 shapes), used while the generator's
shapes were not there, gave -0.022 ns and +0.041 ns.

Run time of the timing
~~~~~~~~~~~~~~~~~~~~~~

The table gives the wall-clock minutes of each step.

===================================================  ==========  ==========
Step                                                 Revision A  Revision B
===================================================  ==========  ==========
Fill read and drawn                                  0.34        0.23
Spacing check                                        2.58        2.65
Extraction, once, scaled to both corners             1.56        1.27
Timing sessions, func and shift at slow and fast     0.97-1.08   0.91-0.98
SRAM clock lead check, both corners                  1.65        1.97
Bounds session                                       2.68        3.26
Timing sessions without fill                         0.92-1.11   0.84-1.07
SRAM clock lead check without fill                   1.65        1.57
Whole target, two sessions at a time                 10.4        10.4
===================================================  ==========  ==========

Self-tests
~~~~~~~~~~

``make filled-timing-selftest`` ran on both revisions' reports and failed as
it must on each bad input: the judge on a report with one hold slack set to
-0.001 ns (exactly one figure more missed), the extraction step on the
platform's pattern with no keep-out, and the check that extraction sees the
fill on the unfilled extraction and on fill left as dbFill objects::

    FAIL  func fast hold WNS                                        -0.001 ns  limit 0 ns
    Error: fill_timing.tcl, 440 fill_timing.tcl: 66159 fill shapes are nearer to drawn metal than the kit's least fill space (MFil.c, TM1Fil.c)
    spacing  Metal2       13492 of    55199 shapes nearer than 0.42 um to drawn metal: signal 11207 supply 1727 cell 558 port 0
    FAIL  extraction does not see the fill in none: sp0_a_din[23] and the sum of all nets changed by +0.00% and +0.000%
    FAIL  extraction does not see the fill in objects: sp0_a_din[23] and the sum of all nets changed by +0.00% and +0.000%


Project checks
--------------

The project's density check and front-end XOR ran on the same files, at 3
threads, with ``FILLCHECK_BUILD=build/fillcheck-dev``. The density check
runs the kit's deck in place and counts every window itself. Its own
figures matched the deck's markers in every run, and its global figures
agree with the deck's to 0.05 points (the deck counts overlapping shapes
of different cells twice, about 0.02 points on Activ and Metal1).

=====================================================  ===========================================  ==========
Command                                                Result                                       Minutes
=====================================================  ===========================================  ==========
``make density-check-selftest`` (unfilled GDS)         fails as it must: MFil.h and Mn.j on every    19.3
                                                       metal layer, TM1.c; Activ a listed miss
``make density-check`` (revision A, filled)            ``DENSITY PASS``, no listed miss             9.5
``make density-check-revb`` (revision B, filled)       ``DENSITY PASS``                             10.8
``make gds-xor`` (both filled GDS files)               ``PASS``, 11 front-end layers identical,      1.3
                                                       11,856 Activ fill shapes on each side
``make gds-xor-selftest`` (one fill shape moved 5 nm)  fails on 1/22 alone, XOR 0.050 um2           1.1
=====================================================  ===========================================  ==========

Budget
------

Release 1.1's ``make signoff`` took 5 h 10 min on 6 threads (run 019), of
which 3 h 3 min to revision A's GDS. The fill adds the steps below, in
minutes at the thread counts of this trial. The closure stage's two rows
were timed on the rebuild's closure stage at 10 threads, which ran after
this trial (0.2 minutes for the fill cells, 0.3 for the stream, 1.4 for
the classes, 6.9 for the metal fill). The closure stage streams and
fills the routed layout before its repair, and the final fill of each
revision comes before its sign-off run. The filled timing, the density
runs and the XOR run beside revision B's sign-off run, so that only the
closure's fill and the two final fills lengthen the serial chain.

=============================================  =======  ==========================
Step                                           Minutes  Where
=============================================  =======  ==========================
Closure: fill cells, stream, classes, fill     8.7      serial, revision A
Closure: filled extraction and spacing check   5.5      serial, revision A
Final fill of revision A, classes to merge     8        serial, before its sign-off
Final fill of revision B                       6        serial, before its sign-off
Filled timing, each revision                   10.4     beside sign-off
Density runs and their self-test               40       beside sign-off
XOR and its self-test                          2.4      beside sign-off
=============================================  =======  ==========================

The serial chain grows by about 30 minutes, to about 5 h 40 min on run
019's timeline, and about 4 h 10 min on the 3 h 36 min of release 1.1's
rebuild on an idle machine. DRC on the filled GDS without the extra rules
was not timed, so the sign-off runs may take longer than run 019's 67
minutes each.

Not checked
-----------

Revision B's filled GDS was
measured by the density deck but not run through drc and lvs. The dropped
pieces (910 on revision A) were counted, and only Metal4's were looked at.
The generator's own window count was compared with the deck only through
the deck's pass of every window, since the deck prints no figure for a
passing window. The project's formal density check and the comparison of
the two revisions' front-end layers belong to other stages and were not run
here.

The fill was taken from the generator's trial output, which may still
change. The timing reads the shapes file by its checksum, and whether the
GDS stage merged exactly that file was not checked here. Floating fill was
not extracted, since OpenRCX has no model for it, so the late bound is the
grounded case and the early bound is no fill. The spacing check holds fill
to the kit's least space only, not to the generator's keep-out by net
class. Activ fill, which the extraction does not model, and the chip's
TopMetal2 fill over the block were left out. The typical corner was not
timed, and the SRAM clock lead check ran in func only (the shift sessions
cover macro hold in shift). Setup at fast and hold at slow are reported,
not judged. The ``signoff`` command was not run on the filled layouts, and
no Liberty view or SPEF was handed off from this analysis.
