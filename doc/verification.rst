Verification
============

The design is verified against the reference model in ``model/mctf_model_pkg.sv``, which implements the arithmetic
of :doc:`plan` and the stream formats of :doc:`interface` in plain loops. The model has its own test, and the
top-level testbench ``tb/mctf_tb.sv`` takes every expected pixel, vector, SAD and weight from it. The testbench was
written from the specification and drives only the ports of ``mctf``.

Model test
----------

``make model-test`` runs ``tests/model/mctf_model_test.sv`` on the model alone. It checks that a flat input comes
out unchanged for every weight sum from 1 to 315 and every pixel value, that the reciprocal stays between 32,768 and
65,535 (the power-of-two sums included), and it runs flat blocks with a noise estimate of 0, ramps, a scene cut,
all-255 content and periodic content whose SADs tie.

The model has no notion of time. Which configuration a block may use after a commit is worked out by the testbench.

Checks in every run
-------------------

A run ends with ``BENCH PASS`` when every check below held, and stops at the fifth failure.

=====================  ==========================================================================================
check                  rule
=====================  ==========================================================================================
output data            every m_axis and mv beat equals the model's for a configuration the block may have used,
                       and the pixels and the motion record of a block agree on one configuration
commit order           successive blocks never go back to an older configuration
stream hold            TDATA, TUSER, TLAST and mv_data hold, and VALID stays high, until READY
output slots           m_axis and mv are never more than two blocks apart
core reset             the handshake outputs drop as rst_n falls and stay low until two cycles after its release
APB                    no wait state outside an APB reset, PREADY rises with the third pclk edge after presetn is
                       released, PSLVERR is high only in the access phase of a refused access
center rate            s_axis_tready is low in the cycle after each stored center beat
slot accounting        s_axis_tready is low while the unit at the head has no free slot, once the port has taken
                       the two beats it may hold ahead of a slot (see below)
watchdog               a cycle limit per run, and at most 12,000 cycles without a handshake
=====================  ==========================================================================================

Testbench runs
--------------

Each run is one entry of ``design.json``. The sign-off command takes at most twelve runs, so the commit-point checks
are part of ``test=commit_rules`` and the core resets during a commit are part of ``test=core_reset``. Both can also
be run alone, as ``+test=commit_point`` and ``+test=commit_reset +reset_cycles=N``.

==================  ================================================================================
run                 what it covers
==================  ================================================================================
test=workload       120 blocks of a row and two of the next, no gaps, outputs always ready; prints
                    ``FIGURE cycles_per_block`` and checks the block spacing within a row
test=random         random input gaps, random backpressure on both outputs, short rows, a commit
                    mid-stream (seeds 1 and 2)
test=row_stall      m_axis held low across a row boundary, then a picture end with no further input
test=long_stall     m_axis held for 3,000 cycles with three searched blocks waiting, then mv held
                    for 2,000 cycles while m_axis is ready
test=core_reset     rst_n asserted between clock edges during handshakes, the DMA not reset, then
                    core resets of 8 and of 100 cycles during a commit (below)
test=apb_reset      presetn asserted during a commit, table read back, a commit write in the first
                    pclk cycle after the reset
test=commit_rules   commit under m_axis backpressure, refused shadow writes, commit during a core
                    reset, unmapped and read-only addresses, then two commit points pinned to a
                    block boundary (below)
test=input_errors   missing TLAST, extra beat, early TLAST inside a luma strip, wrong TDEST, and an
                    error swept across the end of a filter; output resumes at the next row start
test=content        flat blocks, ramps, all-255, a scene cut with a weight sum of 32, every
                    power-of-two sum, SAD ties, vectors at the window edges
test=stress         random traffic mixed with input errors, core resets and commits (seeds 1 and 2)
==================  ================================================================================

All twelve runs pass on RTL 476ed09 with this testbench. The table is from ``make sim``, four runs at a time, and
the workload run prints ``FIGURE cycles_per_block 834``.

=====================  ==========  ==============  ===============
run                    result      simulated time  blocks accepted
=====================  ==========  ==============  ===============
test=workload          pass        97 us           122
test=random, seed 1    pass        30 us           21
test=row_stall         pass        15 us           9
test=long_stall        pass        14 us           11
test=core_reset        pass        195 us          91
test=apb_reset         pass        13 us           11
test=commit_rules      pass        24 us           15
test=input_errors      pass        94 us           59
test=content           pass        63 us           40
test=random, seed 2    pass        26 us           19
test=stress, seed 1    pass        39 us           24
test=stress, seed 2    pass        40 us           26
=====================  ==========  ==============  ===============

Commit points
~~~~~~~~~~~~~

The testbench keeps the list of committed configurations. A block may use any configuration from the one in effect
when its last beat was accepted to the newest one written before it came out, and the commit order check keeps the
choice monotonic. Where two configurations give a block the same output, that leaves the commit point open, so
``test=commit_rules`` ends with two commits whose block boundary is known exactly from the ports.

We send a row of six blocks with both outputs held low. Once the first two blocks sit filtered in the two output
slots and the third waits for a slot, the filter stage is idle, so the first commit must leave blocks 1 and 2 on the
old table and move every later block to the new one. Then both outputs are released. Sending block 1 frees a slot,
the filter starts on block 3, and a second commit written 40 cycles after block 1 has left must leave block 3 on the
first commit's table and move blocks 4 to 6 to the second's. Each of these blocks is pinned to its one
configuration, and each must give different pixels and a different motion record under the configurations committed
just before and just after it, so that content which cannot tell them apart fails the run instead of passing it.

Core reset during a commit
~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=core_reset`` ends with two series of 34 trials, one with rst_n held for 8 clk cycles (the least the SoC
gives) and one for 100. A trial commits the other of two configurations, which differ in CENTER_WEIGHT, INDEX_SCALE
and NOISE_FLOOR, and asserts rst_n 0 to 32 clk cycles after the COMMIT write completes. With the filter stage idle,
that moves the reset across the whole handshake: request just written, request synchronized, copy made and
acknowledge raised, acknowledge seen and request dropped, acknowledge falling, and commit complete. The 34th trial
writes the commit while the filter works on a block and resets 20 cycles later, so no copy is due when the reset
comes.

In every trial the row-start block sent after the reset must use the new configuration and give a different output
under the old one. A COMMIT write of 1 during a 100-cycle reset must be refused, the commit must no longer be pending
20 polls (about 200 ns) after the reset, and STATUS must then read 0.

Whether the core may copy on the first clk edge of the reset depends on when the copy was due, which the testbench
works out from the times of the COMMIT write and of the reset. With the filter idle the request passes two
synchronizer flops, so the copy is due on the third clk edge after the write. When a clk edge falls in the same time
step as the write, it may already have taken the request in, and the second edge is allowed. If the copy was due on
or before the first edge of the reset, the commit may complete during the reset, and STATUS is next checked after
it. Otherwise the core must not copy in the reset. STATUS must then read the commit pending during a 100-cycle
reset, a shadow write in that reset must be refused, and a STATUS read set up as the reset ends must still read
pending. In each series this holds for two trials, the one with the reset between the first and second clk edge
after the write and the one with the filter busy.

==============================  ==========  ========================================================================
RTL                             8 cycles    100 cycles
==============================  ==========  ========================================================================
e4d6a1c, before the S6 change   pass        fail in the first trial: the request is dropped in the reset, STATUS
                                            reads the commit done, a shadow write is accepted, and the old table
                                            stays after the reset
476ed09, with the S6 change     pass        pass
==============================  ==========  ========================================================================

The table is from ``+test=commit_reset +reset_cycles=8`` and ``+reset_cycles=100``. A probe on the copy enable, in a
copy of the testbench, shows where 476ed09 copies in the 100-cycle series. It copies on the first clk edge of the
reset in the trial with the reset between the second and third clk edge after the write, before the reset in the 31
trials after that one, and at once after the reset in the two trials that must stay pending. The 8-cycle series
cannot tell a copy made late in the reset from one made after it, because the handshake outlasts the reset either
way, so only the 100-cycle series checks that no copy is made on a later edge of the reset.

TREADY and the slot accounting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench follows the slot rings of :doc:`plan` (Slots and release) from the ports: three staging slots, seven
window slots with five strips for a row start and one for every other block, the release of a block's strip -2 when
its filter ends, and the release of a whole row once it is closed and its last block filtered. The end of a filter
is not seen at the ports, so the check takes every release at the earliest cycle it could have happened. A search
takes at least 32 + 648 + 96 = 776 cycles and starts after the block is complete and the previous search has ended.
A filter takes at least 384 / FILTER_LANES cycles (``+filter_lanes``, 1 by default) and starts after its search, the
previous filter, and the cycle when the block two ahead had left both outputs. The port may take two beats ahead
of a free slot into its skid and holding registers, as :doc:`interface` (Input stream) allows. If s_axis_tready is
high after those two beats while the unit at the head lacks a slot even by the bound, the run fails. The same bound
is checked the other way: no block may appear on m_axis before its filter can have ended.

Breaking the check's own numbers shows how close the bound lies. With a search bound of 900 cycles instead of 776,
or a filter bound of 500 instead of 384, ``test=workload`` fails at cycle 3906, so the bound lies less than 116
cycles before the real release there.

The number of beats taken ahead can be set with ``+input_registers``. Only the default of 2 is the specified port.
With 0 or 1, which describe a port without those registers, ``test=workload`` fails at the first full staging ring,
and we keep the plusarg for that failing case. The center-rate check follows the same section of :doc:`interface`.
TREADY must be low in the cycle after each stored center beat, and it may stay high through a DMA gap inside a
center unit, as it does in ``test=random`` and ``test=stress``.

One freedom remains. How soon TREADY rises after a release is not specified, so a port that waits longer than it
must is caught only through the block spacing of ``test=workload``, its throughput figure and the watchdog.

Failing inputs
~~~~~~~~~~~~~~

Each new check was seen to fail on a deliberately broken input, made with a plusarg, with an older or edited copy of
the RTL in the build folder, or in a copy of the testbench whose expectation was changed. Every row was run with
this testbench on RTL 476ed09 unless the table says otherwise.

==============================================  ==============================================================
broken input                                    result
==============================================  ==============================================================
blocks after a core reset expected on the old   ``test=core_reset``: in the first trial of the 8-cycle series
table                                           the block after the reset carries the new weights where the
                                                old ones were expected
copy taken as due one clk edge later than the   ``test=core_reset``: in the second trial of the 100-cycle
synchronizer allows                             series, whose reset comes just before the edge on which the copy
                                                is due, STATUS reads the commit done in the reset and a shadow
                                                write is accepted
RTL copy enable without the registered reset,   ``test=core_reset``: in the first trial and the busy-filter trial
so the core copies on any edge of the reset     of the 100-cycle series STATUS reads the commit done in the
                                                reset and a shadow write is accepted. The 8-cycle series passes
RTL e4d6a1c                                     ``test=core_reset``: in the first trial of the 100-cycle series
                                                the request is dropped, and the old table stays after the reset
second commit pinned from the third block of    ``test=commit_rules``: that block's motion record carries
the row instead of the fourth                   weight 20 where 63 was pinned
first commit pinned from the fourth block       ``test=commit_rules``: the third block carries weight 20 where
instead of the third                            0 was pinned
first new table equal in output to the old one  ``test=commit_rules``: the blocks of the row give the same
(neighbor weights 0 in both)                    pixels under both tables
three staging slots taken as two                ``test=workload``: TREADY high for a center unit, cycle 2998
seven window slots taken as six                 ``test=long_stall``: TREADY high for strip 0 of TDEST 1,
                                                cycle 3046
TREADY required low for two cycles after a      ``test=workload``: fails at cycle 1553
center beat
search bound of 900 cycles instead of 776       ``test=workload``: TREADY high for a center unit at cycle 3906,
                                                and block 0 on m_axis at cycle 3907, before the bound of 3922
filter bound of 500 cycles instead of 384       ``test=workload``, ``test=row_stall`` and ``test=long_stall``:
                                                TREADY high for a center unit at cycle 3906
``+input_registers=0`` and ``=1``               ``test=workload``: fails at cycles 3318 and 3320
==============================================  ==============================================================

Sign-off checks
---------------

The ``signoff`` command runs the bench, coverage and mutants. On RTL 476ed09 with this testbench,
``signoff run signoff/mctf.toml --only bench -j 4`` passes all 12 runs in 7.8 s of simulation, and the workload
gives 834 cycles a block. The figures below come from ``--only coverage`` and ``--only mutants`` on the same RTL and
testbench, each with ``-j 4``.

=============================  ==========================  ===================================================
check                          result                      bar
=============================  ==========================  ===================================================
coverage, lines                99.7% (947 of 950)          90%
coverage, branches             99.1% (436 of 440)          90%
mutants over all modules       30 of 30 caught             26 of 30
mutants in control logic       16 of 20 caught             14 of 20
=============================  ==========================  ===================================================

One more control mutant (105) was proved equivalent and replaced. Four survive, the same four as in the earlier
runs with the one failing trial relaxed, and none of them changes any port in any cycle:

- 104, ``mctf_sad_engine.sv:498``: the reload of the running minimum stuck off as the enable of ``best_vx`` alone, in
  ``u_engine[1]``. ``best_sad`` still reloads, so a pass never keeps an old minimum. The mutant can differ only when
  ``valid5`` is high in a reload cycle, and it is low in both. At ``start`` the engine is idle with an empty pipeline,
  and ``coarse_done`` rises the cycle after the last coarse pair left ``valid5``, with no pair behind it.
- 110, ``mctf_sad_engine.sv:525``: ``pair_best_final`` stuck at 1 in the done of ``u_engine[1]``. Done then rises with
  the first refinement result, about a dozen cycles early, and stays high while the engine is idle. The sequencer keeps
  every done pulse until all four engines and the noise estimator have reported, and the other three engines run in
  lockstep with engine 1, so the search still ends in the cycle when engine 1's last result has reached ``best_vx``,
  ``best_vy`` and ``best_sad``.
- 97, ``mctf_sad_engine.sv:38``: ``state != IDLE`` stuck at 1 in the clock enable of ``u_engine[2]``. The engine's
  clock runs while it is idle and its register-file port reloads a row every cycle, but no one reads that port then,
  and a start reloads every register that the search reads. This is a power-saving enable.
- 98, ``mctf_noise_est.sv:54``: bit 0 of ``u_noise.rf_row`` inverted on its hold path. The row counter then toggles
  between the last row read and done, when reading is over, no row is valid and the register file ignores the
  counter. A start loads it with 0.

Content cannot catch these. We checked each argument in simulation on RTL 476ed09, with the testbench as it stood before
the change to the core-reset trials. A copy of the RTL with the mutant gives, on every run, the same hash of every
output port in every cycle as the unmutated RTL, while probes inside show the mutant active (engine 1's done differs
from engine 0's in 7,213 cycles of ``test=workload``, for instance). The faults that the first two point at are caught:
the reload stuck off for the whole running minimum of engine 1, and the early done in all four engines, each fail all 12
runs. The sign-off command's own proof left 104 undecided in an earlier run and proved none of the four equivalent in
the last one, so the proofs below stand in for it.

Mutant proofs
~~~~~~~~~~~~~

On the RTL of d16bfa9, ``make formal-mutants`` (``tests/formal/``) proves that the four survivors change no output of
``mctf`` in any cycle after the first reset edge. Each mutant is proved on its own unit, run beside a mutated copy on
the same inputs. In the engine and noise-estimator proofs both copies read one register file through two of its ports,
so the rows are common and only the read selects can differ. SymbiYosys proves every property by k-induction with
yices, in about 4 minutes on 2 threads. The copies leave the first reset edge in the same state, and the proofs take
the following from the rest of the block:

- a reset lasts at least two clock edges, as the reset synchronizer gives while ``test_mode`` is low
- ``search_start`` is low in the cycle after a reset edge, and a search starts only while the engines are idle (both
  proved on the sequencer with one engine)
- an index past the end of ``strip_address`` reads 0 in both copies of the engine, where RTL reads X
- the ICG cell is a latch and an AND gate, which Yosys turns into a clock enable

=====================  =====================================================================  =====  =====
proof                  result                                                                 depth  time
=====================  =====================================================================  =====  =====
engine_control         control invariants of the engine, such as an empty pipeline while      8      2 s
                       idle and ``valid5`` low in both reload cycles
sequencer_start        ``search_start`` low after a reset edge, and high only while idle      2      2 s
engine_lockstep        two engines with their own data report done in the same cycles         2      2 s
engine_miter, 97       outputs equal, and the window address whenever it is read              2      68 s
noise_miter, 98        ``done`` and ``noise`` equal                                           2      22 s
engine_miter, 104      every register equal                                                   2      77 s
engine_miter, 110      outputs equal, except that ``done`` is high whenever the gold one is   2      81 s
sequencer_miter, 110   sequencer outputs equal when engine 1 reports done early, never late   2      7 s
=====================  =====================================================================  =====  =====

In 97 the engine's clock keeps running while it is idle, and in 110 the engine leaves DRAIN a cycle early with done
held high. In both cases the counters and the datapath drift while the engine is idle. The proofs show that a start
resets the counters and that the first COARSE cycle reloads the reference and center rows before anything reads them.
The early done of 110 only sets the seen bit of engine 1 sooner. Engine 0 reports done in the same cycle as the
unmutated engine 1, so the search still ends on the same edge. ``make test-formal-mutants`` runs the 104 proof on a
copy whose whole reload is stuck at 0, and its base case fails four cycles after reset with ``best_sad`` at 65,535 in
the gold copy and 32,767 in the mutant. An undecided proof counts as a failure there too.

With both copies equal before the first reset edge, a one-off run still proves 97, 98 and the engine part of 110, but
104 fails at cycle 1. A ``valid5`` left over from power-up in a reload cycle then leaves a different value in
``best_vx``, which every coarse pass overwrites as long as some SAD stays below 65,535. We have not proved that bound,
nor checked the block with ``test_mode`` high.

Known weaknesses
----------------

- In the commit trials where the copy was due by the first clk edge of the reset, the testbench accepts the commit
  completing during the reset or after it, and it does not see on which edge of the reset a copy was made. A copy on
  a later edge is caught only in the trials where no copy was due, and only in the 100-cycle series.
- The commit point is pinned at two boundaries, with the filter stage idle and with it busy. The rule that a copy
  never falls inside a block's weight step is checked only through the commit order, because the ports do not show
  when a weight step starts.
- s_axis_tready is checked against a bound on the slot releases, not their exact cycles, and the freedom listed
  under TREADY and the slot accounting stays open.
- PRDATA is checked only in the cycle an access completes, and input_error only once the outputs have drained.
- Only FILTER_LANES = 1 is simulated. The filter supports 1, 2 and 4 lanes; 3 is not supported, because a unit of 8
  pixels must divide evenly among the lanes.

Not yet run
-----------

Gate-level simulation of both netlists, the scan shift simulation through every chain and the four-state reset
simulation passed in the sign-off run on route-2, which used RTL e4d6a1c and the testbench before these changes. None
of them has been run on RTL 476ed09 or with this testbench.
