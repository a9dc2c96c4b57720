Runs
====

One row a run that reached a stage. Slack is at the SS corner with scan flip-flops, 28 ps uncertainty and 5% OCV,
ideal clocks before the clock tree. Overflow is from a trial global route where one was made. Hold, DRC and
routing figures come with the clock tree and routing, which no run has reached yet.

========  ===================  ==========  ========  ========  ====  ========  ====  ===========  =================================
run       stage reached        cells       WNS (ps)  TNS (ps)  hold  overflow  DRC   area (um2)   record
========  ===================  ==========  ========  ========  ====  ========  ====  ===========  =================================
synth     synthesis            99,803      none      none      none  none      none  12,435       synth-sizing.rst (two lanes)
place-0   detailed placement   99,803      none      none      none  none      none  none         place.rst (DPL-0036, failed)
place-1   detailed placement   99,019      -61.3     -61.3     none  0         none  23,439       place.rst
place-2   detailed placement   98,463      +31.5     0         none  not run   none  23,513       place.rst
========  ===================  ==========  ========  ========  ====  ========  ====  ===========  =================================

Cells are the synthesized count; area is the placed design area from the placer (cells and macros, 54% of the
core). place-2 was made by ``make place THREADS=8`` in 21 minutes, of which global placement took about 17.
