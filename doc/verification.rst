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

Testbench runs
--------------

Each run is one entry of ``design.json`` and ends with ``BENCH PASS`` when every check held.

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
test=core_reset     rst_n asserted between clock edges during handshakes, the DMA not reset; no
                    handshake may complete during reset, and a beat is offered in the first cycle after
test=apb_reset      presetn asserted during a commit, table read back, a commit write in the first
                    pclk cycle after the reset
test=commit_rules   commit under m_axis backpressure, refused shadow writes, commit during a core
                    reset, unmapped and read-only addresses
test=input_errors   missing TLAST, extra beat, early TLAST inside a luma strip, wrong TDEST, and an
                    error swept across the end of a filter; output resumes at the next row start
test=content        flat blocks, ramps, all-255, a scene cut with a weight sum of 32, every
                    power-of-two sum, SAD ties, vectors at the window edges
test=stress         random traffic mixed with input errors, core resets and commits (seeds 1 and 2)
==================  ================================================================================

Sign-off checks
---------------

The ``signoff`` command runs the bench, coverage and mutants. The figures below are from
``signoff run signoff/mctf.toml --only bench,coverage,mutants`` on the commit that the README names.

- bench: 12 of 12 runs pass, about 6 s of simulation in all, workload 834 cycles a block.
- coverage: 99.7% of lines and 98.8% of branches.
- mutants: 30 of 30 drawn over all modules caught, and 18 of 20 in control logic.

Two mutants survive, and neither changes any port in any cycle, which we checked by comparing a hash of every
output port, cycle by cycle, over all twelve runs:

- In ``mctf_sad_engine`` the reload of the running minimum is stuck off, but only in the enable of the stored
  vector. The pipeline is empty in both reload cycles, so the vector could not load there anyway.
- In ``mctf_sad_engine`` the done pulse of one engine rises on every refinement result instead of the last. The
  sequencer counts engine done pulses only while all four engines run, and they run in lockstep, so it still
  samples the results in the cycle when all four are final.

Known weaknesses
----------------

- Where the old and the new table give the same output for a block, the bench cannot tell which one the block used,
  so the commit point is only partly checked.
- TREADY is checked during reset, for the center-unit rate and through the block spacing and throughput figures. The
  rule that a strip waits for a free slot is not modelled cycle by cycle.
- PRDATA is checked only in the cycle an access completes, and input_error only once the outputs have drained.
- Only FILTER_LANES = 1 is simulated. The filter supports 1, 2 and 4 lanes; 3 is not supported, because a unit of 8
  pixels must divide evenly among the lanes.

Not yet run
-----------

Gate-level simulation of the synthesized and final netlists, the scan shift simulation through every chain and the
four-state reset simulation come with the routed design, and are listed as open in the README until then.
