.. ============================================================================
.. 031-record.rst : layout run of the copy token
.. ============================================================================

031 and 032 Layout of the copy token
====================================

The STATUS crossing's copy token (560d7a1, specification section 6.6)
changes the register crossing of both clock domains, so the block was laid
out again from synthesis and revision B's ECO was made again on the new
base. Both revisions pass sign-off. The project's filled-timing check fails
on both, by 0.011 ns of setup on one path and two pins at 1.00 and
1.01 ns.

Run 031 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone made
where ``signoff lock`` finds the locked limits (``LOCK PASS``), with an
empty ``build/``, on 6 threads. It was started four times in the same
build, and the content stamps redid only the stages whose inputs had
changed:

1. At 560d7a1, 22:14. The second routed round stopped at 23:07 in
   ``repair_timing`` with RSZ-0074 (below).
2. At 70a338b, 23:28, from the first routed round, with a sizing pass
   ahead of the buffering pass. The second round stopped the same way, in
   the sizing pass, at 23:45.
3. At 9f861ac, 00:19, with the resizer's parasitics source set to
   placement. It was stopped within minutes, once the same stop was seen
   in a trial session on the first round's database.
4. At 6fb432d, 00:43, from the first routed round, ended 02:50. Revision A's sign-off
   ended ``SIGNOFF PASS rim: 29 passed`` (runs/031-signoff-rim.txt) and
   revision B's ``SIGNOFF PASS rim_revb: 30 passed``
   (runs/031-signoff-rim_revb.txt), both with the lock compared and their
   figures written to runs/signoff.csv. ``make signoff`` exited 2 because
   ``make filled-timing`` failed on both layouts (below), which also left
   the clock-slew check of ``make final-checks`` unrun. The views were
   built and read back.

Run 032 added a second closure round on a copy of run 031's build (branch
work at 17a4768, not merged). Its final stage read -0.020 ns on the same
path, worse than run 031's +0.017 ns, and it was stopped during sign-off.

RSZ-0074 in the routed rounds
-----------------------------

The second routed round stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_projection/_29565_/Y' and net 'u_projection/_04714_' at grid
    (1681200, 579600): found route to 1 pins, expected 2

In the routed rounds the resizer builds its buffer trees from routes that
the incremental global router takes from the wires. The access point of
the net's load ``_29566_/B`` lies at x = 1,677.6 um, on a gcell edge. A
plain ``global_route`` call in the same session (which returned in 2 s), a shifted ``-grid_origin``, the parasitics source set to
placement and ``-skip_buffering`` all stopped the same way. A trial with
``-sequence "sizeup,swap"`` ran through. The setup repair of the routed
rounds and the closure now repeats with sizing and pin swaps when it stops
with RSZ-0074, and keeps the moves made before the stop. In run 031 the
second round took that path: -0.218 ns routed, +0.044 ns repaired.

Filled timing
-------------

``make filled-timing`` reads the same layout with the block's fill
extracted as grounded wires (runs/031-filled-timing-excerpt.txt)::

    FAIL  func slow setup WNS     -0.011 ns  limit 0 ns  unfilled +0.017 ns
    FAIL  func slow pins over slew limit      2  limit 0

The path runs from ``u_projection/t_im[5]`` to ``u_projection/scaled_ri[9]``
through 40 ``rebuffer`` cells, most of them ``buf_1`` to ``buf_16`` in
series, which the timing repair after global routing left. This is the
trap that the sign-off command's notes on closing describe: repair strings
buffers on one path and then cannot mend it. The two pins are the input of
a closure buffer on ``cg_covariance.enable`` and its driver, at 1.01 and
1.00 ns with fill. Sign-off's own extraction, without fill, passes both
(+0.017 ns, ``electrical`` passed).

Run 032's second closure round claimed +0.125 ns on the bounded analysis
and came out at -0.020 ns after its own reroute, so a further round does
not converge on this path. The next layout run should remove the rebuffer
chains on near-critical paths before the routed rounds and repair them
again by sizing. It has not been run.

Figures
-------

================================================  ====================  ====================
Figure (run 031)                                  Revision A            Revision B
================================================  ====================  ====================
Sign-off verdict                                  PASS, 29 checks       PASS, 30 checks
Sign-off setup slack, no fill (ns)                +0.017                +0.017
Sign-off hold slack, no fill (ns)                 +0.056                +0.056
Filled setup, slow, func (ns)                     -0.011 (fail)         -0.011 (fail)
Filled hold, fast, func and shift (ns)            +0.025                +0.025
Data pins over 1.0 ns with fill, slow             2 (fail)              2 (fail)
Clock pins on the final extraction, slow          0.198 ns at most      not measured
Clock-slew check with fill                        not run               not run
SRAM clock lead with fill, slow (ns)              0.937-1.002           0.937-1.002
Macro hold with fill, fast (ns)                   +0.167                +0.167
Density (Activ, Metal1 to TopMetal1)              pass                  pass
Front-end XOR of A and B                                                identical, 12 layers
ECO cells changed                                                       0 of 150
drc, lvs                                          0, pass               0, pass
Scan shift                                        8 chains, 5,597       the same
                                                  flip-flops
Power, workload (mW)                              59.89                 59.90
Static drop                                       0.091%
Cells after synthesis                             60,418                60,799
================================================  ====================  ====================

Not done: the clock-slew check with fill on either layout, the release run,
and any run of the rebuffer-chain removal.
