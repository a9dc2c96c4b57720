Design review
=============

The plan was reviewed before design work, against the requirements alone, by working concrete cases through it.
Each finding below has its failing case, its severity, the fix now in the plan, and the test or run that covers it.
Bench runs are named by their plusargs (``test=workload`` is the run with ``+test=workload``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At a row start, blocks 118 and 119 hold six of the seven window slots and block 0 of the next row needs five.
       With one shared block boundary the fill waits for the filter of block 119, which waits for the fill, so the
       pipeline deadlocks. The same rule would keep the last two blocks of a picture inside.
     - high
     - Stages advance independently, the fill writes strip by strip into free slots, and a row start drains the
       pipeline.
     - ``test=workload`` (full row and next row start, FIGURE cycles_per_block), ``test=row_stall`` (m_axis held
       across a row boundary, picture end without further input)
   * - R2
     - The kit's fakeram model ORs a write into the old word and starts as X, so reused slots read corrupt data.
     - high
     - The project's own model of each macro (plain write, read before write) is used in RTL and netlist
       simulation. Every read is captured in the following cycle.
     - every bench run (the workload rewrites every ring many times), gate-level runs on both netlists
   * - R3
     - A flat block has a Laplacian of 0, so SAD / noise is 0/0, and a center weight of 0 with zero neighbor weights
       divides by zero.
     - medium
     - Index = min(63, SAD x scale / (noise + floor)) with the floor at least 1, center weight at least 1.
     - model test (flat blocks, ramps, scene cut), ``test=content``
   * - R4
     - A plain 16-bit reciprocal of the weight sum keeps about 8 significant bits: weights 30 + 4 x 40 = 190 turn five
       pixels of 240 into 239.
     - medium
     - Normalized reciprocal with a shift of 15 + k and round half up.
     - model test (flat input unchanged for every sum 1 to 315), ``test=content``
   * - R5
     - A commit is pending while m_axis is held, so no block reaches its weight step, and a shadow write that waits
       for the commit blocks the APB bridge for as long as the backpressure lasts.
     - medium
     - APB never waits on the core. A shadow write while a commit is pending fails at once with PSLVERR, and a
       status bit shows the pending commit.
     - ``test=commit_rules``
   * - R6
     - rst_n pulses while the DMA is partway through a center block, beat 12 is taken as a new block, and every
       block to the next row start is filtered against stale windows.
     - medium
     - The input port counts beats and checks TLAST. After a reset or an error it drops beats until a row-start
       center beat. A core reset cuts off the output block in flight.
     - ``test=core_reset``, ``test=input_errors``
   * - R7
     - rst_n falls between clock edges during an m_axis handshake, and a synchronously reset TVALID stays high until
       the next edge. A unit clock gate whose enable comes up 0 passes no edge, so nothing behind it is reset.
     - medium
     - Handshake outputs are ANDed with the asynchronously asserted synchronized reset. Reset forces every clock-gate
       enable on.
     - ``test=core_reset`` (assertion that no handshake completes during reset), gate-level runs from random starts
   * - R8
     - presetn falls while the core copies the shadow, the shadow takes its reset value mid-copy, and the active
       table comes out mixed.
     - medium
     - Shadow and active registers have no reset. Writes are refused while a commit is pending, and a new request
       waits for the acknowledge to fall.
     - ``test=apb_reset``
   * - R9
     - An exclusive register-file region keeps out the clock, hold and repair buffers on register-file nets, so
       every such net leaves the region and returns.
     - medium
     - The region holds every register-file cell but is not exclusive. mctf_regfile is kept as a hierarchy in
       synthesis.
     - placement run with ``scripts/check_floorplan.tcl``, congestion map in ``runs/``
   * - R10
     - The fakeram views already charge about 3.0 mW a macro, so adding 3 mW and 2 mW through the sign-off settings
       would count the macros twice.
     - medium
     - The IR run first used the views' own power. That left u_cb_win at 2.998 mW on a quiet workload, so the power
       configuration now adds the 3 mW and 2 mW on top of the views' power. Each macro is charged its figure by
       construction, and the IR analysis carries about 22 mW more than the specification asks, which is pessimistic.
     - first sign-off run with power and IR, and ``scripts/check_sram_power.py``, which adds the configured figures
       to each macro's own power and checks that the sign-off report charged them

Second review
-------------

The cases below were found later. Each held for the specification as it then stood, and each is fixed in it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With k the bit length of the sum, floor(2^(15+k) / sum) is 2^16 for every power-of-two sum. At a scene cut
       (neighbor weights 0, center weight 32) the 16-bit reciprocal holds 0 and the block comes out black.
     - high
     - k is the bit length of (sum - 1), so the reciprocal lies between 32,768 and 65,535.
     - model test (every sum 1 to 315), ``test=content`` (scene cut with sum 32)
   * - S2
     - m_axis stalls for 3,000 cycles, the filter of block 10 waits, and the searches of blocks 11 and 12 run. With
       one result register block 12 overwrites block 10's vectors.
     - high
     - One block record per staging slot holds the vectors, SADs and noise until that block's filter ends.
     - ``test=long_stall``
   * - S3
     - mv stalls while m_axis flows, the filter starts the next block, and motion records are lost or changed under
       a valid beat.
     - high
     - Each output slot holds its block's motion record, and a slot is free only when both parts have been sent, so
       a stalled mv stops m_axis after two blocks.
     - ``test=long_stall``
   * - S4
     - An early TLAST in the middle of a block leaves a half-filled block that holds a staging slot and two window
       slots forever, and the next row start waits for them.
     - high
     - The incomplete block is discarded and its slots are released. The last complete block closes the row.
     - ``test=input_errors``
   * - S5
     - With PREADY tied high, a COMMIT write in the first cycle after presetn completes while the request flip-flop
       is still held in reset, so the commit is lost.
     - medium
     - apb_pready is ANDed with the synchronized APB reset.
     - ``test=apb_reset``
   * - S6
     - A commit is pending and not yet copied when rst_n is asserted for the minimum of 8 clk cycles. The core leaves
       reset while its synchronized request is still high, copies and acknowledges before the APB side has seen the
       reset, and the new table is in effect. With a reset of 100 ns the APB side sees the reset first and drops
       the request, and the old table stays. STATUS reads the same in both cases.
     - medium
     - A core reset clears neither the request nor the pending status. The core copies on the first clk edge of the
       reset if the copy was due then, and otherwise at once after the reset, so every block after the reset uses
       the new table whatever the length of the reset.
     - ``test=core_reset`` (resets of 8 and 100 cycles during a commit, at 33 points of the handshake and while a
       filter holds the copy back)
