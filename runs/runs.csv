run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,std_cell_area_um2,cells,note
001a,2026-12-24,616e7e0+,synth,,,,,,,,,stopped: twiddle table over SYNTH_MEMORY_MAX_BITS
001b,2026-12-24,616e7e0+,synth,,,,,,,787433,60607,first full netlist; cells and area include 4251 ABC buffers
002,2026-12-24,616e7e0+,place,-3.210,-179.483,-0.045,0,,4258179,921773,68874,routability-driven; power-iteration operand path too long
003a,2026-12-24,616e7e0+,place,-0.322,-10.809,-0.064,0,,4279743,927371,68429,revised RTL; routability-driven
003b,2026-12-24,616e7e0+,place,-0.008,-0.008,-0.137,0,,4279743,,,same netlist as 003a; timing-driven
004,2026-12-24,616e7e0+,place,0.054,0.000,-0.091,0,,4324446,923521,68262,make place-check; timing-driven; growth at placement 7%
005,2026-12-24,a5d9f00+,cts,0.051,0.000,0.053,,,4324446,999190,70116,placement parasitics; SRAM clock lead 1.07 to 1.11 ns at slow; largest leaf 7 sinks
006a,2026-12-24,54c703a+,groute,-0.482,-23.512,0.019,0,,4324446,1002311,70339,global-route parasitics; no repair_design at this stage
006b,2026-12-24,bba9774+,final,-0.308,-1.513,-0.034,0,0,4324446,1002452,70365,extracted with nominal rules; 1 antenna violation; fill cells not counted
007,2026-12-25,9fac1c9,signoff,-0.805,-10.47,-0.021,0,open,4324446,1002452,70365,sign-off by groups; slack clocks electrical antenna fail; ir 0.17%; lvs pass; drc open
008,2026-12-25,33c6eba,final,-0.514,-3.146,-0.018,0,0,4324446,1010184,70777,extracted with nominal rules; sign-off setup -1.062 (80 endpoints) hold -0.006; antenna 0; fill cells not counted
009a,2026-12-25,ab801b3,groute,-0.848,-269.187,0.079,0,,4324446,,,frozen RTL d8d2fb0; estimates scaled 1.12 slow and 0.88 fast; after repair
009b,2026-12-25,b3fec98,droute,-0.244,-0.392,-0.002,0,0,4324446,,,extracted and scaled as sign-off; 21 slew and 4 capacitance misses
009c,2026-12-25,b3fec98,eco,0.088,0.000,0.053,0,0,4324446,,,after two routed repair rounds; 16 slew and 3 capacitance misses
009d,2026-12-25,195b65e,final,0.118,0.000,0.051,0,0,4324446,1014398,,closure stage; 0 slew capacitance fanout and antenna misses; fill cells not counted
010a,2026-12-25,b31a2c3,groute,-0.922,-329.799,0.076,0,,4324446,,,clean clone; macro tree split by columns; lead two delay cells; after repair
010b,2026-12-25,b31a2c3,droute,-0.589,-3.414,-0.017,0,0,4324446,,,extracted and scaled as sign-off; 25 slew and 4 capacitance misses
010c,2026-12-25,b31a2c3,eco,-0.285,-0.616,0.048,0,0,4324446,,,after repair round 1 routed; 17 slew and 3 capacitance misses
010d,2026-12-25,b31a2c3,final,0.037,0.000,0.051,0,0,4324446,1015104,71627,closure with 3% capacitance margin; sign-off PASS setup 0.037 hold 0.051; SRAM lead 1.071-1.126 ns
011a,2026-12-25,30801b6,final,0.217,0.000,0.051,0,0,4324446,1015254,,trial from run 010 12_eco; weak-driver resize and 0.2 ns setup margin; pins listed at 3% margin; 2 capacitance misses after its reroute of 141 nets
011b,2026-12-25,30801b6,final,0.113,0.000,0.051,0,0,4324446,1015289,,revision A; closure lists pins at 10% margin; 41 weak drivers resized; 187 nets rerouted; 0 pins over limits
012,2026-12-25,0e10816,final,0.116,0.000,0.047,0,0,4324446,1015971,,revision B ECO on run 011; 65 cells added 0 moved; 60 nets rerouted; 0 pins over limits
013a,2026-12-26,87ad690,release,0.113,0.000,0.051,0,0,4324446,1015289,71635,release 1.0 revision A; clean clone; stages built at dbacb36 and unchanged at 87ad690; final.odb byte-identical to run 011; SIGNOFF PASS --release 29 checks
013b,2026-12-26,87ad690,release,0.116,0.000,0.047,0,0,4324446,1015971,71700,release 1.0 revision B; ECO on 013a; final.odb byte-identical to run 012; 65 cells added; SIGNOFF PASS --release 30 checks
014,2026-12-26,027ac44,fill,0.003,0.000,0.054,,,4324446,,,release 1.0 revision A copy filled at the platform's 1.0 um keep-out (fill as a ground net); flow extraction and timing; layout unchanged
015,2026-12-26,d2a15c2,place,-0.214,-0.256,-0.118,0,,4324446,,69952,spare stage trial on release 1.0's global placement; placement report estimates; equiv structure frozen pass for both netlists
016,2026-12-26,e5d7f82,final,0.129,0.000,0.049,0,0,4324446,1028175,72652,revision A with 682 spare cells and 51 spare flops; SIGNOFF PASS --record 29 checks
017,2026-12-26,e5d7f82,final,0.129,0.000,0.047,0,0,4324446,1028175,72652,revision B metal-only ECO on run 016; 0 cells added moved or resized; 273 pins rewired; SIGNOFF PASS --record 30 checks with frozen base_layers
018,2026-12-26,e48fa17,final,0.129,0.000,0.048,0,0,4324446,1028175,72652,revision B ECO keeping loadless tie nets on run 016; 0 cells added removed resized or moved; 267 pins rewired; SIGNOFF PASS 31 checks with lock
019a,2026-12-26,e48fa17,release,0.129,0.000,0.049,0,0,4324446,1028175,72652,release 1.1 revision A from a clean clone; final.odb byte-identical to run 016; SIGNOFF PASS --release 30 checks with lock
019b,2026-12-26,e48fa17,release,0.129,0.000,0.048,0,0,4324446,1028175,72652,release 1.1 revision B metal-only ECO on 019a; final.odb byte-identical to run 018; 0 cells changed; 267 pins rewired; SIGNOFF PASS --release 31 checks with lock and frozen base_layers
020a,2026-12-27,70c17be+,fill-trial,-0.039,-0.054,0.028,0,0,4324446,1028175,72652,fill trial on a copy of release 1.1 revision A (run 016 layout); bounded timing with fill; density rules met except TM2.c (chip); drc 862 rules 0 markers and lvs pass on the filled GDS
020b,2026-12-27,70c17be+,fill-trial,-0.035,-0.051,0.028,0,0,4324446,1028175,72652,fill trial on a copy of release 1.1 revision B (run 018 layout) with revision A's Activ fill; bounded timing with fill; density rules met except TM2.c; front-end XOR with 020a empty
021,2026-12-27,4405ba5,final,0.018,0.000,0.052,0,,4324446,,,revision A rebuilt with the covariance exponent change and the closure against the bounded analysis (working build); figures are the bounded timing with the final fill; unfilled setup +0.198 hold +0.068; revision B and signoff not run
022a,2026-12-27,f39aaf5,closure,0.266,0.000,0.052,0,,4324446,,,second closure round from run 021's 12_eco (working build r2test): weak drivers without a stronger variant buffered; bounded timing with final fill; unfilled setup +0.502 hold +0.068; density pass; signoff not run
022b,2026-12-27,f39aaf5,revb-eco,0.267,0.000,0.052,0,,4324446,,,revision B metal-only ECO on 022a (0 cells added; 77 nets rerouted); bounded timing with its fill; density pass; front-end XOR with 022a empty; signoff not run
023a,2026-12-27,f39aaf5,record,0.502,0.000,0.068,0,0,4324446,1031130,,recording run of release 1.2 (make signoff --record in a clean clone at 6 threads); final.odb identical to 022a; SIGNOFF PASS 29 checks with lock; filled setup +0.266 hold +0.052; make exit 2 on the undefined fill-checks target; density and XOR passed after the fix
023b,2026-12-27,f39aaf5,record,0.502,0.000,0.068,0,0,4324446,1031130,,recording run revision B metal-only ECO on 023a; final.odb identical to 022b; 0 cells changed; 154 nets rerouted; SIGNOFF PASS 30 checks with lock and frozen base_layers; filled setup +0.267 hold +0.052
024a,2026-12-27,d230ef2,release,0.502,0.000,0.068,0,0,4324446,1031130,,release run of release 1.2 (make signoff --release in a clean clone at 6 threads; make exit 0 in 4 h 50 min); final.odb and filled GDS identical to 023a; SIGNOFF PASS 30 checks with lock and record; filled setup +0.266 hold +0.052; density and XOR pass
024b,2026-12-27,d230ef2,release,0.502,0.000,0.068,0,0,4324446,1031130,,release run revision B metal-only ECO on 024a; final.odb and filled GDS identical to 023b; 0 cells changed; 154 nets rerouted; SIGNOFF PASS 31 checks with lock; record and frozen base_layers; filled setup +0.267 hold +0.052
025,2026-12-27,72c6f19,trial,,,,,,,,,transition trial on release 1.2's final layouts (run 024): limits 1.0 ns data and 0.25 ns clock path in a copy of the SDC; at slow with fill 968 data pins over 1.0 (slowest 2.463 ns) and 17 clock pins over 0.25 (slowest 0.309 ns); OpenSTA does not apply -clock_path to clock pins; revision B's ECO nets all under 0.9 ns
026a,2026-12-27,7075bcc+,signoff (stopped in drc),0.595,0.000,0.058,0,,,,,rebuild with the transition limits (working copy; clock tree onwards from 19:14); filled setup +0.426 hold +0.051; 0 data pins over 1.0 ns with fill (slowest 0.887 ns); clock-slew check pass (slowest 0.227 ns); sign-off 26 checks passed and electrical failed on cb0/u_ram/A_DOUT[56] 67.13 fF of 64; drc stopped
026b,2026-12-27,7075bcc+,signoff (stopped in drc),0.335,0.000,0.058,0,,,,,revision B metal-only ECO on 026a: 0 cells changed; 77 nets rerouted; filled setup +0.222 hold +0.051; 56 gated nets 0.299 ns at most; clock-slew check pass; sign-off 14 checks passed; electrical failed on the base pin; equiv against a stale revision B netlist (stamp rule fixed); drc stopped
026c,2026-12-27,7075bcc+,final,0.589,0.000,0.056,0,,,,,closure again with macro outputs in the driver step on a copy of 026a's 12_eco.odb (4 threads): 27 cells added; 45 nets rerouted; final layout 0 pins over its limits; filled timing not run
027a,2026-12-28,1ee6736,record,0.585,0.000,0.056,0,0,4324446,1034720,,recording run of release 1.3 in the working copy (closure onwards; earlier stages from run 026); SIGNOFF PASS 29 checks with lock; figures written to runs/signoff.csv; filled setup +0.424 hold +0.049; 0 data pins over 1.0 ns with fill (slowest 0.874 ns); clock-slew pass (slowest 0.227 ns); closure 27 cells added 45 nets rerouted
027b,2026-12-28,1ee6736,record,0.329,0.000,0.056,0,0,4324446,1034720,,revision B of 027a: SIGNOFF PASS 30 checks with lock; 0 of 150 cells changed; 150 nets rerouted (sign-off); filled setup +0.218 (ECO load on u_projection/double_error) hold +0.049; 56 gated nets 0.299 ns at most
028a,2026-12-28,1ee6736,record,0.585,0.000,0.056,0,0,4324446,1034720,,the same recording command as 027 in a fresh clone with an empty build: exit 0 after 4 h 34 min; SIGNOFF PASS 29 checks with lock; runs/signoff.csv written byte-identical to 027's; final.odb and filled GDS identical to 027a
028b,2026-12-28,1ee6736,record,0.329,0.000,0.056,0,0,4324446,1034720,,revision B of 028a: SIGNOFF PASS 30 checks with lock; final.odb and filled GDS identical to 027b; density pass; XOR empty on 12 layers
029a,2026-12-28,04a6434,record,0.386,0.000,0.058,0,0,4324446,1047664,,layout of the STATUS repair from a fresh clone (df9f98b; resumed at 94e005a from routed round 1 after the closure stopped on a clock pin at 0.255 ns; at 04a6434 from the final stage after sign-off parasitics failed on spare_06_02_tie_0_net); SIGNOFF PASS 29 checks with lock; filled setup +0.199 hold +0.051; 0 data pins over 1.0 ns (slowest 0.907 ns); clock-slew pass (slowest 0.245 ns); scan 5597
029b,2026-12-28,04a6434,record,-0.173,,,0,,4324446,1047664,,revision B of 029a: electrical failed (flag register D 1.147 ns over 426 um from the decoder's nor2b_1) and setup -0.173 ns on projection_slot to ecc_double; sign-off stopped
030b,2026-12-28,33a185f,record,0.387,0.000,0.058,0,0,4324446,1047664,,revision B made again on 029a's base with the flag register fed through spare_04_04_buf; SIGNOFF PASS 30 checks with lock; figures written to runs/signoff.csv; filled setup +0.189 hold +0.051; 0 of 150 cells changed; density pass; XOR empty on 12 layers; views of both revisions read back
031a,2026-12-29,6fb432d,record,0.017,0.000,0.056,0,0,4324446,1046693,,layout of the copy token from a fresh clone (560d7a1; resumed at 70a338b and 9f861ac after RSZ-0074 stopped the second routed round, and at 6fb432d with the sizing fallback); SIGNOFF PASS 29 checks with lock; filled timing fails: setup -0.011 ns on t_im[5] to scaled_ri[9] through 40 rebuffer cells and 2 pins at 1.00 and 1.01 ns; clock-slew check not run; scan 5597
031b,2026-12-29,6fb432d,record,0.017,0.000,0.056,0,0,4324446,1046693,,revision B of 031a: SIGNOFF PASS 30 checks with lock; 0 of 150 cells changed; density pass; XOR empty on 12 layers; filled timing fails as in 031a; views of both revisions read back
032a,2026-12-29,17a4768,final,-0.020,-0.020,0.061,0,,4324446,,,second closure round on a copy of 031a (branch work, not merged): closure claimed +0.125 ns, final read -0.020 ns on the same path; stopped during sign-off
033a,2026-12-29,258f988,record (lost),,,,,,,,,recording run resumed from global routing in a copy of run 031's build; its build did not outlast the session and no figures were kept
034a,2026-12-29,89d97ab,final,0.528,0.000,0.063,0,,4324446,1046197,,make cts and make final in a fresh clone with an empty build (6 threads); clock pins 8961 slowest 0.185 ns; antenna check (scripts/check_antenna.py) fails: 42 items on 4 SRAM gates (230.0 on Metal4 in fw0 and 212.3/211.3/211.4 in fw2/sp0/sp1)
035a,2026-12-29,6e5efaa,record,0.557,0.000,0.054,0,0,4324446,1054992,,macro diodes (4bb6f2c; resumed at 6e5efaa from the routed rounds) in a copy of run 034's build; SIGNOFF PASS 29 checks with lock; figures written to runs/signoff.csv; filled setup +0.457 hold +0.023; 0 data pins over with fill; antenna check fails: 2 fw2 gates at 205.7 and 222.2 (Metal4 jumpers between pin and diode); clock-slew stopped on a diode on a clock net and passed when run again with 2769980's walk (slowest 0.211 ns with fill); 1516 diodes; scan 5597
035b,2026-12-29,6e5efaa,record,0.511,0.000,0.054,0,0,4324446,1054992,,revision B of 035a: SIGNOFF PASS 30 checks with lock; 0 of 150 cells changed; filled setup +0.360 hold +0.022; density pass; XOR empty on 12 layers; antenna check fails on the same 2 gates
036a,2026-12-30,eb9447f,record,0.606,0.000,0.052,0,,4324446,1055472,,antenna repair by diodes only (216 diodes no jumpers) in a copy of run 034's build; 1645 diodes; clock pins slowest 0.197 ns; SIGNOFF PASS rim 29 and rim_revb 30 checks with lock; antenna check fails on both revisions: 1 fw2 gate (A_BIST_ADDR[1]) at 205.7 on Metal3 (Metal4 stub from detailed routing between trunk and diode); filled timing and clock slew not read
037a,2026-12-30,19701ad,final,0.608,0.000,0.052,0,,4324446,,,trial of the antenna stage (flow/antenna_eco.tcl) in a copy of run 036's build from its closure; first attempt at c56c91d stopped after its detailed route (buffer looked up by name); 3 SRAM pins buffered; antenna check of revision A's filled GDS: 0 items (ANTENNA PASS); no sign-off run
038a,2026-12-30,28fc112,record,0.608,0.000,0.052,0,0,4324446,1055540,,make signoff SIGNOFF_FLAGS=--record in a fresh clone with an empty build (6 threads; started at c56c91d and took 19701ad and 28fc112 before the antenna stage); stages to closure reproduce run 036; antenna stage buffered 3 SRAM pins (205.6/169.8/162.2) and left none over 150; 1650 diodes; SIGNOFF PASS 29 checks with lock; figures written to runs/signoff.csv; filled setup +0.494 hold +0.031; clock pins slowest 0.206 ns with fill; antenna check 0 items (ANTENNA PASS); utilization 52.3%; scan 5597
038b,2026-12-30,28fc112,record,0.347,0.000,0.052,0,0,4324446,1055540,,revision B of 038a: SIGNOFF PASS 30 checks with lock; 0 of 150 cells changed; ECO output 0 SRAM pins over 150; filled setup +0.222 hold +0.031; clock pins slowest 0.206 ns with fill; density pass; XOR empty on 12 layers; antenna check 0 items (ANTENNA PASS)
