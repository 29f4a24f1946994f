.. ============================================================================
.. 007-first-signoff.rst : first sign-off of the routed layout
.. ============================================================================

007 First sign-off
==================

The routed layout of run 006 (commit 9fac1c9, ``build/rim/final.odb`` and
``final.gds``) was judged by ``signoff run signoff/rim.toml`` in groups of
checks, each with its own ``--out``, so that they ran side by side. A whole
run in one command was started as well but had not finished when this record
was written. The project's own checks ran on the same database.

Results
-------

The outcome of each check is listed below.

=====================================  ========  =================================================
Check                                  Verdict   Figure or first miss
=====================================  ========  =================================================
bench, coverage, mutants               pass      12 runs; latency 5,648, ``bin_cycles`` 4,400
gatesim                                pass      24 of 24 runs on both netlists
size, structure, equiv, crossings      pass      equivalence in functional mode
parasitics, corners, sdc, constrained  pass
exceptions                             pass
slack                                  fail      setup -0.805 ns (28 endpoints), hold -0.021 ns
clocks                                 fail      clock-pin slew 325 ps at 2 pins, typical corner
electrical                             fail      54 slew and 18 capacitance misses at slow
placement, grid, routing, macros       pass      0 router violations, no open or short
antenna                                fail      1 net at ratio 222.7 on Metal2
power                                  pass      57.8 mW on the workload
ir                                     pass      0.17% (2.0 mV) at the modelled feed points
lvs                                    pass      SRAM macros as black boxes
drc                                    open      front, back, wells and extra parts 1, 2, 3, 5:
                                                 no marker; extra parts 0 and 4 unfinished
rtl                                    open      still running at the time of writing
=====================================  ========  =================================================

The tool's lines for the failing checks::

    fail setup/func/slow_1p08V_125C: -0.80475 ns (at least 0), u_covariance/step[8]$_DFF_PN0_/Q to cg_covariance.u_icg/GATE; 28 of 11943 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.020936 ns (at least 0), u_power_iteration/mask_first_pipe[2]$_DFF_PN0_/Q to u_sequencer/bin_cycle[1]$_DFFE_PN0P_/SCD
    fail slew/func/typ_1p20V_25C: 324.93 ps (at most 150), u_covariance/u_right_product/sum_vector[2]$_DFF_P_/CLK; 2 of 5487 pins over
    fail slew/func/slow_1p08V_125C: 54 pins over; worst cb0/u_ram/A_MEN 2.081 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 18 pins over; worst u_covariance/place18857/X 406.3 fF (at most 300)
    fail nets: 1 nets break an antenna rule: net23707 on Metal2 at fanout23489/A (ratio 222.69, at most 200.00)

The first IR-drop attempt stopped with an error: feed points lay on no wire
of VDD or VSS. The grid stage wrote a point at every crossing of a chip
TopMetal2 strap with each TopMetal1 strap box over the whole die height, also
where that box ends short. Points are now kept within each box, the 820 on
VDD and 860 on VSS became 787 and 792, and ``ir`` passed.

The project's own checks on ``final.odb``:

- ``scripts/scan_shift_sim.py``: SCAN SHIFT PASS, 8 chains, 5,487 flip-flops
- ``scripts/xcheck_sim.py``: XCHECK PASS, 8 control outputs, 4 register reads
- ``scripts/check_clock_lead.py``: SRAM clocks lead their register leaves by
  0.93 to 1.18 ns at slow, and SRAM hold is met

Diagnosis
---------

Every timing and electrical miss is in a net that detailed routing and
extraction made heavier than the global-route estimate, and no repair pass
ran after detailed routing. The worst setup path ends at the covariance
clock gate's enable, which is timed against the gate's early clock. The worst
SRAM input slews are at cb0's enable and address pins; their nets were not
read in detail yet.

Next
----

A scripted ECO stage on the routed database: ``repair_design`` and
``repair_timing`` with the extracted parasitics, buffers at the SRAM inputs,
a retimed register on the covariance gate enable if repair cannot close it,
one more antenna repair, and an incremental detailed route.
