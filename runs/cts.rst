Clock tree
==========

cts-1 is the first run of ``flow/cts.tcl`` on the place-2 database (``make cts THREADS=3``, 12 minutes). The tree
uses LVT buffers only (BUFx4, BUFx8 and BUFx12, clock wires estimated on M5). The eight SRAM clock pins were taken
off the clock before the tree was built and joined to the nearest register leaf afterwards. Then the SDC was read
again with the tree built, and setup was repaired at SS and hold at SS and FF with a margin of 15 ps.

==========================  ==================  ==================
figure                      place-2 (ideal)     cts-1
==========================  ==================  ==================
setup WNS / TNS at SS (ps)  +31.5 / 0           +6.4 / 0
hold WNS / TNS at FF (ps)   not judged          +6.5 / 0
hold WNS / TNS at SS (ps)   not judged          +26.1 / 0
design area (um2)           23,513              24,703
utilization                 54%                 57%
hold buffers                none                8,859
==========================  ==================  ==================

Insertion delay and spread at the clock pins, from ``reports/cts-1_clock.txt``::

    clock  corner   sinks       min       max      mean    spread
    clk    ss       13141     362.7     513.2     407.3     150.5
    clk    ff       13141     225.0     351.6     253.7     126.6
    pclk   ss         441     153.7     162.5     157.2       8.7

Three causes are open for the next run:

- ``u_luma_win[0]`` and ``u_luma_win[1]`` hang 107 and 111 um from their leaf drivers and are clocked about 70 ps
  after the last register. That doubles the clk spread, from 77 ps over the registers alone to 151 ps, and adds hold
  buffers on their inputs. They need a leaf buffer of their own, or a leaf chosen by arrival.
- Most hold buffers sit on scan inputs (4,669 of those traced in the first try). The chains are stitched by
  position across differently gated branches, so ordering them by clock gate should remove most of them.
- The tree builder put the 23 clock gates on a tree of their own (``CTS-0011 Clock net "clk" for macros has 23
  sinks``), so a gate sees its clock about 250 ps before its registers, and the enable paths keep only about 5 ps.

Not judged here: parasitics from global routing, the sign-off command's clock slew and port skew limits.

groute-1: global route of cts-1
-------------------------------

``make groute`` (``flow/global_route.tcl``, about a minute at 4 threads) routed the cts-1 database globally on
M2 to M7 with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1227401        347857           28.34%             0 /  0 /  0
    M3             1622802        501706           30.92%             0 /  0 /  0
    M4             1243125        170628           13.73%             0 /  0 /  0
    M5             1360830         89513            6.58%             0 /  0 /  0
    M6             1073457         75155            7.00%             0 /  0 /  0
    M7             1092622          5784            0.53%             0 /  0 /  0
    Total          7620237       1190643           15.62%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 864537 um

On global-route parasitics the worst setup slack at SS is +22.0 ps with TNS 0, and the worst hold slack at SS is
+41.0 ps. This stage loads the SS corner only, so hold at FF on routed parasitics is not judged yet. The usage map of
the register-file region has not been drawn; with no overflow anywhere the congestion report is empty. Detailed
routing was not started in this session.
