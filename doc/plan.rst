Qiqihar-MCTF plan
=================

Qiqihar-MCTF is the motion-compensated temporal prefilter of the encoder SoC. For every 16x16 luma block of the
center picture, with its 8x8 Cb and Cr blocks, it finds the best match in two past and two future pictures and
writes a weighted average of the center block and the four matches. The block is one flat ASAP7 hard macro of about
100,000 synthesized cells and eight SRAM macros, closed at 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C).
The SoC carries two copies, and each filters one half of a 3840x2160, 60 fps, 4:2:0 picture.

This page is the specification of the design: rate, block pipeline, units, arithmetic, memories, clocking and
floorplan. What is seen at the ports and registers is specified in :doc:`interface`. The reference model
(``model/mctf_model_pkg.sv``) implements the arithmetic of this page bit for bit, and the testbench takes every
expected result from it.

Rate
----

Half a picture is 1920x2160 pixels, or 120 x 135 = 16,200 blocks. At 60 pictures a second one copy must filter
972,000 blocks a second, which leaves 1,093 cycles a block at 1.0625 GHz. We design for one block per 1,024 cycles
sustained, which keeps 6.7% of headroom.

The block is a three-stage block pipeline, and each stage works on a different block:

============  =======  ====================================================  =================================
stage         block    work                                                  cycles a block
============  =======  ====================================================  =================================
fill          n+2      center block into staging, one strip into each        232 beats (1,064 at a row start)
                       window
search        n+1      register-file load, noise estimate, four searches     32 load + about 790 search
                       in parallel
filter        n        commit point, weights and reciprocal, filter lanes    about 444 with one lane, 261 to 341
                                                                             with two, 205 to 285 with four
============  =======  ====================================================  =================================

The stages advance independently, each on its own start condition, and never at one shared block boundary. The
fill writes as soon as its slot is free, strip by strip. The search of a block starts when its fill is complete and
the search of the previous block has ended. The filter of a block starts when its search has ended, the previous
filter has ended and an output slot is free. With no further input the last blocks of a picture drain completely.

The search sets the rate. The coarse search visits 17 x 9 = 153 candidates (dx from -16 to +16 and dy from -8 to
+8, both in steps of 2) on 2:1 subsampled pixels, so a candidate is 8 rows of 8 pixels. An engine evaluates two
candidates a cycle on one subsampled row, which gives 9 dy x 8 rows x 9 cycles = 648 cycles. The refinement visits
the 3x3 full-resolution candidates around the coarse winner. Each of the 18 window rows that they touch is read
once and serves up to three vertical offsets, two cycles each, so the refinement takes 3 x 16 x 2 = 96 cycles.
With the register-file load and the pipeline this is about 820 cycles.

Within a row, with the input and both outputs never stalling, the searches end every 809 cycles and each filter
starts when its search ends. Two blocks therefore leave 809 cycles apart plus the difference of their filter times.
With one lane the lanes set the filter time, and blocks leave 808 to 810 cycles apart. With two or four lanes the
window reads set it instead. The filter works in units of 8 pixels, and each unit reads one or two words per
neighbor, depending on the low bits of the vector. The four chroma neighbors are read one after another from one
macro. A filter stage then takes 261 to 341 cycles from its start to its end with two lanes and 205 to 285 with
four, so blocks can leave up to about 890 cycles apart. For example, in a row where block n has vx = 0 and block
n+1 has vx = 7, block n+1 starts on m_axis 889 cycles after block n. The mean stays about 809 cycles for every lane
count, well inside the 1,024.

At the start of a row the windows are reloaded whole. The five new strips of a window need five of its seven slots,
and those are free only once the filter of the last block of the old row has ended, so a row start drains the
pipeline. That costs about one filter time and 1,064 beats of fill, or about 1,500 cycles once a row, which is 13
cycles a block over a row of 120 blocks. The sustained rate is therefore about 840 cycles a block, and the workload
run measures it over a full row and the start of the next.

Units
-----

================  ============================  ===================================================================
instance          module                        function
================  ============================  ===================================================================
u_axis_in         mctf_axis_in                  decodes TDEST, counts and checks beats, writes staging and windows
u_sequencer       mctf_sequencer                block pipeline, slot rings, block records, memory port arbitration
u_regfile         mctf_regfile                  16 x 128 bits in flip-flops, 1 write and 5 read ports, row clock gates
u_engine[0..3]    mctf_sad_engine               window read sequencer, alignment shifter, 32 absolute differences,
                                                two adder trees, 17 accumulators, running minimum
u_noise           mctf_noise_est                Laplacian of the center block through read port 4
u_weight          mctf_weight_unit              table index, 64-entry table, weight sum, normalized reciprocal
(in u_weight)     mctf_divider                  sequential divider, one quotient bit a cycle
u_filter          mctf_filter,                  FILTER_LANES lanes, one output pixel a lane a cycle
                  mctf_filter_lane
u_axis_out        mctf_axis_out                 output buffer to m_axis
u_mv_out          mctf_mv_out                   motion records to mv
u_apb             mctf_apb                      shadow and active registers, commit handshake, status
wrappers          mctf_sram_256x128,            kit macros and cells behind one interface each
                  mctf_sram_256x64,
                  mctf_clock_gate, mctf_sync,
                  mctf_reset_sync
================  ============================  ===================================================================

The sizing parameter is FILTER_LANES, accepted from 1 to 4. The first full synthesis, with two lanes, and a second
one with a single lane counted the cells by unit. One lane came nearest the first estimate of 50,000 cells and
leaves the throughput unchanged, so FILTER_LANES is 1.

Planned size
~~~~~~~~~~~~

The planned size of mctf is about 100,000 synthesized cells, and the size check of the sign-off holds synthesis to
1.5 times that. The first estimate of 50,000 allowed 4,250 cells for each SAD engine. In synthesis an engine, with
its 32 absolute differences, two adder trees, 17 accumulators and about 1,500 flip-flops, maps to about 10,000
cells, because ABC maps into the kit's small cells (10,700 of the cells are SLVT inverters and 3,000 are buffers).
The filter, weight and noise units and the ports and control grow in the same way, and only the register file
matches its estimate. The planned size is the synthesis with one lane, 98,463 cells, rounded up. No unit was cut or
added to reach it. The counts by unit are in the run record Synthesis and sizing.

=========================================================================  ==============  ===================
units                                                                      first estimate  synthesis, one lane
=========================================================================  ==============  ===================
u_regfile                                                                  20,000          22,269
u_engine[0..3]                                                             17,000          40,878
u_filter, u_weight, u_noise                                                10,000          20,388
u_apb, u_axis_in, u_axis_out, u_mv_out, u_sequencer, wrappers, top level   5,000           14,928
total                                                                      about 50,000    98,463
=========================================================================  ==============  ===================

Arithmetic
----------

In this section C is the center luma block (rows and columns 0 to 15), and R is the luma window of one neighbor,
34 rows by 80 columns. Window row 0 is picture row y-9 and window column 0 is picture column x-32, for a block at
(x, y). Q is a chroma window of one neighbor, 18 rows by 40 columns, whose row 0 is chroma row y/2-5 and whose
column 0 is chroma column x/2-16.

Coarse search
~~~~~~~~~~~~~

For dy = -8, -6, ... 8 in the outer loop and dx = -16, -14, ... 16 in the inner loop, the coarse SAD is the sum of
\|C[2i][2j] - R[9+dy+2i][32+dx+2j]\| over i and j from 0 to 7, at most 16,320. The coarse winner (bx, by) is the
first candidate in this scan order with the smallest SAD, so a tie keeps the earlier candidate.

Refinement
~~~~~~~~~~

For ey = -1, 0, 1 in the outer loop and ex = -1, 0, 1 in the inner loop, the vector is (bx+ex, by+ey) and its SAD is
the sum of \|C[r][c] - R[9+vy+r][32+vx+c]\| over r and c from 0 to 15, at most 65,280. The final vector is the first
of the nine in this order with the smallest SAD. Its range is -17 to 17 horizontally and -9 to 9 vertically, and its
SAD is the neighbor's SAD.

In the engine the two candidates of a cycle are compared with each other one stage before the running minimum, and
the earlier one wins a tie. The running minimum then replaces its stored value only on a strictly smaller SAD.
Completion order equals scan order in both phases, so the engine and the model agree on every tie.

Noise estimate
~~~~~~~~~~~~~~

The Laplacian L = 4 C[r][c] - C[r-1][c] - C[r+1][c] - C[r][c-1] - C[r][c+1] is taken over the 14 x 14 interior of
the center luma block. The noise estimate is the sum of \|L\| shifted right by 2, at most 49,980.

Weights and reciprocal
~~~~~~~~~~~~~~~~~~~~~~

The weight step uses the active copies of the APB registers:

- the center weight is w0 = max(1, CENTER_WEIGHT), and the floor is max(1, NOISE_FLOOR),
- the index of neighbor k is min(63, floor(sad_k x INDEX_SCALE / (noise + floor))),
- the neighbor weight w_k is TABLE[index],
- the sum is w0 + w_1 + w_2 + w_3 + w_4, from 1 to 315,
- kk is the bit length of (sum - 1), which is 0 for a sum of 1,
- the reciprocal is floor(2^(15+kk) / sum).

Because the divisor noise + floor is at least 1 and the sum is at least 1, no division is by zero, and a flat block
whose Laplacian is 0 still gets a defined index. With kk taken from sum - 1 the reciprocal always lies between
32,768 and 65,535, so it keeps 16 significant bits for every sum, the powers of two included. (Taking kk from the sum
itself would give 2^16 for every power-of-two sum, which does not fit.)

Filter
~~~~~~

Each output pixel is min(255, (acc x recip + 2^(14+kk)) >> (15+kk)), where acc is w0 times the center pixel plus the
sum of w_k times the motion-compensated pixel of neighbor k. The luma pixel of neighbor k at (r, c) is
R[9+vy+r][32+vx+c]. The chroma vector is the luma vector halved with floor (an arithmetic shift, so -17 becomes -9),
and the chroma pixel is Q[5+cvy+r][16+cvx+c]. The rounding is half up.

A flat input, where all five pixels equal p, comes out as p for every sum. The product sum x recip lies between
2^(15+kk) - sum + 1 and 2^(15+kk), the rounding constant 2^(14+kk) is at least 255 x sum because sum is at most
2^kk, and so the shift returns exactly p.

Memories
--------

All eight macros are the kit's fakeram views, single-port, with every pin on the left edge in M4. Their Liberty is
typical only, so timing carries a 10% derate on them and every figure that rests on them is an estimate. Read data
are valid only in the cycle after the read and are captured in a register at once. SRAM clocks run free and ce
selects an access. The kit's simulation model ORs a write into the old word, so simulation uses the project's own
models in ``tb/models/`` (plain write, read before write).

============  ================  ==================================================  ==========  ======================
macro         instance          contents                                            words used  accesses a block
============  ================  ==================================================  ==========  ======================
256x128 x 4   u_luma_win[0..3]  luma window of neighbor k, 7 strip slots of 34      238         34 writes, 270 search
                                words (one row of 16 pixels a word)                             reads, up to 32 filter
                                                                                                reads
256x128       u_cb_win          Cb windows of all four neighbors, 7 slots x 9       252         36 writes, up to 64
                                words x 4                                                       reads
256x128       u_cr_win          Cr windows, as Cb                                   252         as Cb
256x64        u_stage           three center blocks of 48 words                     144         48 writes, 32 load
                                                                                                reads, 48 filter reads
256x64        u_outbuf          two output blocks of 48 words                       96          48 writes, 48 reads
============  ================  ==================================================  ==========  ======================

A search needs columns x-17 to x+32 and rows y-9 to y+24 around a block at (x, y). That is five 16-column strips
(80 columns) and 34 rows. The filter of block n reads its motion-compensated pixels while block n+1 is searched and
the strip of block n+2 is written, so each window holds seven strip slots. The chroma vector ranges from -9 to 8
horizontally and from -5 to 4 vertically, so a chroma window is five 8-column strips by 17 rows. It is sent as 18
rows (9 beats of two rows) and the last row is never read.

Word layouts
~~~~~~~~~~~~

- u_luma_win[k]: strip slot t holds words 34t to 34t+33, and word 34t+b is window row b of that strip.
- u_cb_win and u_cr_win: strip slot t of neighbor k holds words 9(7k+t) to 9(7k+t)+8, and word b holds strip rows
  2b and 2b+1.
- u_stage and u_outbuf: slot s holds words 64s to 64s+47. Word 2r+h holds luma row r, pixels 8h to 8h+7, word 32+r
  holds Cb row r and word 40+r holds Cr row r. A center beat b therefore lands in words 64s+2b and 64s+2b+1.

Slots and release
~~~~~~~~~~~~~~~~~

Staging, windows and output buffer are rings. A ring has a head and a count of held slots.

- Staging has three slots. A block takes the head slot when fewer than three are held, and the slot counts as held
  from the block's last input beat until its filter ends.
- The seven window slots form one ring that all twelve window units follow. Strip j of the block being filled (0 to
  4 at a row start, 0 otherwise) goes to slot head + j and may be written only while j is below 7 minus the held
  count. When the block is complete the head and the held count advance by 5 at a row start or by 1 otherwise.
  The block records the slot of its strip -2.
- When a filter ends, the block's strip -2 is released. If the block is the last of its row, all strips are
  released. A row is closed by the next row-start center beat or by an input error. If the last complete block
  has already been filtered then, its strips are released at once, and otherwise the block is marked as the last
  of its row.
- The output buffer has two slots. The filter takes the head slot when both its pixel part and its motion part are
  free, and each output port frees its own part when it has sent the block.

Each staging slot has a block record with the block's state, row flags, strip base and search results (four
vectors, four SADs and the noise). Three searched blocks can therefore wait for the filter during a long output
stall without overwriting each other's results.

Port priorities
~~~~~~~~~~~~~~~

Each macro has one port, and its users are served in a fixed order of priority:

==================  =====================  =======================  ===================
macro               first                  second                   third
==================  =====================  =======================  ===================
u_luma_win[k]       engine k reads         filter reads             input writes
u_cb_win, u_cr_win  filter reads           input writes
u_stage             register-file load     filter reads             input writes
u_outbuf            filter writes          m_axis reads
==================  =====================  =======================  ===================

The engine never waits, so the search time is fixed. It reads about 270 words in some 800 cycles and never more
than three in a row, so the other users are served within a few cycles. A window slot is never read while it is
being written, because strips go only into free slots and a block is searched only when it is complete.

Clocks, resets and modes
------------------------

===========  ======  ================================  ==========
clock        port    func                              shift
===========  ======  ================================  ==========
clk          clk     941 ps (1.0625 GHz)               10 ns
pclk         pclk    5 ns (200 MHz), asynchronous      10 ns
===========  ======  ================================  ==========

Uncertainty is 28 ps for setup and 8 ps for hold on every clock. In the shift mode scan_en and test_mode are held at
1 and both clock ports run at 10 ns.

Each domain has its own reset, rst_n for clk and presetn for pclk. A reset asserts asynchronously and is released
through a two-flop reset synchronizer built from DFFASRHQNx1 cells, which are not scanned. In test mode the
synchronizer is bypassed so that the tester controls the reset. Every other flip-flop has a synchronous reset or
none, because the kit's scan flip-flop has no asynchronous reset. A synchronous reset acts only on a clock edge
that reaches the flip-flop, so s_axis_tready, m_axis_tvalid and mv_valid are ANDed with the synchronized reset,
which asserts at once, and apb_pready is ANDed with the synchronized APB reset. The reset also forces every
clock-gate enable on. The SoC runs each clock for at least 8 of its cycles while its reset is asserted.

The two domains meet only in the APB unit. A commit is a four-phase request and acknowledge through two-flop
synchronizers, and the shadow values it carries are held stable while it is pending. The synchronized core reset
and the input error flag cross to pclk through two-flop synchronizers. The constraints bound every crossing path
to one core clock period.

Clock gates use the kit's ICG cell behind mctf_clock_gate, with scan_en on the test enable. Each register-file row
is gated by its write enable, and each engine, the noise estimator, the weight unit and the filter has a unit gate.
Full scan covers every flip-flop except the reset synchronizers and the first stages of the clock-domain
synchronizers, in eight chains on clk and one on pclk. The chains are stitched after global placement, with the
flip-flops of one clock gate kept together and the groups taken in placement order, so that few shift paths run
between differently gated branches of the clock tree.

Floorplan
---------

The outline is a rectangle at 1.2:1, width to height, with 54% utilization at the floorplan, counted as standard
cells (with scan flip-flops and taps) plus macros over the core. The macros take 6 x 1,404.5 + 2 x 702.2 = 9,831
um2. The outline is computed from the first full synthesis and then frozen with the RTL; the numbers are in
``flow/floorplan.tcl`` and in the README.

The core is too low for two 84 um macros in one column, so the macros stand in a north row and a south row whose
columns do not overlap. Every macro stays upright (R0 or MY), so that its M4 pins leave along M4, and faces its pins
toward the logic that uses it.

- North row: the four luma windows in two pairs, L0 and L1 west of the keep-out and L2 and L3 east of it. Each
  engine sits beside its own window.
- South row: u_stage near the west edge, where the input stream enters, u_outbuf near the east edge, where the
  outputs leave, and u_cb_win and u_cr_win between the filter lanes and the keep-out's column.
- Middle: the register-file region directly south of the keep-out, with the noise estimator beside it, the weight
  unit and filter lanes east of it, and the APB unit near the south-edge pins.

The keep-out is 20 x 20 um, centered 40% across from the west edge and 55% up from the south edge, where the SoC
places a thermal and process monitor. It blocks placement and routing on M1 to M7. All register-file cells lie in
one placement region of at most 20% of the core area. The region is not exclusive, because clock, scan and repair
buffers on register-file nets join no group and must be free to sit inside it.

Signals use M2 to M7. The supply grid is M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's
supply pins. M8 and M9 belong to the SoC grid, which connects to the M7 pins where its M8 straps cross them, so IR
analysis feeds each rail at those crossings. The static drop limit is 3% per rail. The fakeram views already charge
1.345 pJ on each clock edge plus 0.13 mW of leakage, about 3.0 mW a macro at 1.0625 GHz with free-running clocks. On
a quiet workload that came out just under 3 mW for one macro, so the IR run adds the estimates of 3 mW (256x128) and
2 mW (256x64) to each macro's own power. Every macro then carries at least its estimate, and the analysis is about
22 mW pessimistic.

Cells are LVT, with SLVT for at most 28% of cells. Flip-flops and clock buffers stay LVT.
