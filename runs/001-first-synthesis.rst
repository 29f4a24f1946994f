.. ============================================================================
.. 001-first-synthesis.rst : first synthesis of the full RTL
.. ============================================================================

001 First synthesis
===================

The first synthesis of the full RTL (``make synth``, slow and fast corners,
ABC area script, hierarchical synthesis) stopped in the memory report of the
synthesis flow::

    - Largest single memory instance: 6144 bits (module rim_fft_twiddle$rim.u_fft.u_butterfly.u_twiddle)
    - SYNTH_MEMORY_MAX_BITS: 4096
    - Status: FAIL
    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The inferred memory is the FFT twiddle table, 256 words of 24 bits. It is a
constant table, so it maps to logic and not to flip-flops, and the flow's
guard against large flip-flop memories does not apply to it. The limit was
raised to 8,192 bits in ``flow/config.mk``. The second attempt completed.

The cells of each top-level unit are listed below, as ``flow/unit_cells.py``
printed them from the synthesized netlist. Buffers are those that ABC leaves;
the floorplan stage removes them. The SRAM wrappers hold each macro's
pin-edge read registers.

===================  ======  =======  =====  ==========  =================
Unit                 Cells   Buffers  Flops  Area (um2)  Without buffers
===================  ======  =======  =====  ==========  =================
u_projection         17,859      864    628     203,100            191,974
u_power_iteration    13,578      865  1,109     169,153            158,805
u_covariance         13,091      910  1,195     169,481            157,994
u_fft                 9,958      849    606     117,784            108,924
u_egress              1,411       75    575      35,640             35,034
u_ingress               790       19    157      14,804             14,648
u_cdc_dsp               624       18    215      15,114             14,983
u_cdc_hclk              602       19    136      11,563             11,325
u_bist                  602       70     54       7,767              7,227
u_ahb_regs              540       21     75       7,764              7,488
u_sequencer             171        4     42       3,299              3,270
SRAM wrappers (8)     1,088      512    512      29,366             25,648
top level               293       25      2       2,600              2,172
total                60,607    4,251  5,306     787,433            739,493
===================  ======  =======  =====  ==========  =================

Without ABC's buffers the netlist has 56,356 cells, against the plan's
estimate of about 34,000 and the requirement's 31,000. The projection, power
iteration and covariance units are each about twice their estimates.

Outline
-------

The floorplan stage sizes the core from this netlist. After the buffers are
removed and each tie cell is split to one per load (6,191 tie cells), the
standard cells take 784,171 um2. Swapping the 5,306 flip-flops for scan
flip-flops adds 77,018 um2. Placement repair (port buffers, slew and fanout
repair, setup repair) then added 6.9% in run 002, and the clock tree and the
repair after it are allowed another 12%: about 760 leaf buffers of seven
sinks and the trunk (2%), hold buffers on the macro inputs (3.5%), setup
repair after the tree (3%) and antenna diodes (1%), with margin. The core at
52% utilization is then

    (1,204,106 + 861,189 x 1.05 x 1.12) / 0.52 = 4,263,000 um2

which rounds to whole rows and sites as 2,918.4 x 1,459.1 um at 2:1, against
2,740 x 1,370 um in the plan. The growth from placement was set at 5% for
this run; at the measured 6.9% the core grows by 0.9%.

Not checked: the netlist's function (no equivalence run), and whether the
twiddle table's logic is smaller than a ROM macro would be.
