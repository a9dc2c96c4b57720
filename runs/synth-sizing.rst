Synthesis and sizing
====================

The first full synthesis of the RTL (Yosys with ABC against the SS LVT and SLVT Liberty, ``flow/synth.tcl``)
counted cells by top-level instance with ``flow/cell_count.py``. Flops and macros are counted exactly. Logic cells
are assigned by the nearest named signal, so a unit's logic count is close but not exact.

=================  ===========================  ===========================  ==================
unit               FILTER_LANES = 2 (first)     FILTER_LANES = 1 (now)       plan
=================  ===========================  ===========================  ==================
u_regfile          22,252                       22,269                       20,000
u_engine[0..3]     40,126 (four)                40,878 (four)                17,000 with search
u_noise            4,403                        4,539
u_filter           16,711                       14,113                       10,000 with weight
u_weight           1,708                        1,736                        and noise
u_apb              3,762                        3,773                        5,000 ports and
u_axis_in,         1,768                        2,196                        control
u_axis_out,
u_mv_out
u_sequencer        1,662                        1,601
top level          7,376                        7,320
total              99,803                       98,463                       about 50,000
=================  ===========================  ===========================  ==================

The planned count is missed by a factor of about two at every lane count. ABC maps into the kit's small cells
(10,700 of the cells are SLVT inverters and 3,000 are buffers), and each SAD engine, with 32 absolute differences,
two adder trees, 17 accumulators and about 1,500 flops, comes out at 10,000 cells against the 4,250 that the plan
allowed. The register file matches its estimate.

FILTER_LANES moves the total least of the choices left, by about 3,000 cells a lane in the filter's own synthesis.
One lane comes nearest the planned 50,000, and it leaves the throughput unchanged: the filter takes about 400
cycles plus the 53-cycle weight step, inside the 773-cycle search. The workload run gave 834 cycles a block with
one lane and 832 with two. We therefore set FILTER_LANES to 1.

The cell area is 12,235 um2, of which 3,959 um2 are flip-flops, against the 6,400 um2 that the plan estimated.
The outline was sized from this synthesis (``make size-core``), so the core is 228.096 x 190.080 um instead of the
planned 190 x 158 um, still at 1.2:1 and 54% utilization.

Not done: a leaner noise estimator (seven columns a cycle would roughly halve its 4,500 cells) and area-oriented
mapping were not tried, since the count is far from the plan either way. The miss against the requirements'
figure of about 50,000 placed cells stands in the README's table of targets and in ``signoff/pending``.
