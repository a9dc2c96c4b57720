Runs
====

One row a run that reached a stage. Slack is at the SS corner with scan flip-flops, 28 ps uncertainty and 5% OCV,
with ideal clocks before the clock tree and propagated clocks after it. Hold is at the FF corner. Overflow is from a
trial global route where one was made. DRC figures come with routing, which no run has reached yet.

========  ===================  ==========  ========  ========  ====  ========  ====  ===========  =================================
run       stage reached        cells       WNS (ps)  TNS (ps)  hold  overflow  DRC   area (um2)   record
========  ===================  ==========  ========  ========  ====  ========  ====  ===========  =================================
synth     synthesis            99,803      none      none      none  none      none  12,435       synth-sizing.rst (two lanes)
place-0   detailed placement   99,803      none      none      none  none      none  none         place.rst (DPL-0036, failed)
place-1   detailed placement   99,019      -61.3     -61.3     none  0         none  23,439       place.rst
place-2   detailed placement   98,463      +31.5     0         none  not run   none  23,513       place.rst
cts-1     clock tree           98,463      +6.4      0         +6.5  not run   none  24,703       cts.rst
groute-1  global route         98,463      +22.0     0         none  0         none  24,703       cts.rst
========  ===================  ==========  ========  ========  ====  ========  ====  ===========  =================================

Cells are the synthesized count; area is the placed design area from the placer (cells and macros). place-2 was made by ``make place THREADS=8`` in 21 minutes, of which global placement took about 17.
