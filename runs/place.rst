Placement
=========

place-0: the register-file region fences its cells
---------------------------------------------------

The first detailed placement stopped with::

    [INFO DPL-0035]  _076710_
    [INFO DPL-0035]  _138015_
    [ERROR DPL-0036] Detailed placement failed.

The register-file region is inclusive, so that clock, scan and repair buffers on register-file nets can sit inside
it. OpenROAD's detailed placer still treats every region as a fence: repair buffers that global placement had put
inside the region belonged to no group and could not be legalized there, and the placer found no site for them.
The flow now adds every cell that lies inside the region, and every ``u_regfile`` cell, to the region's group before
legalization. The region also stops 5.4 um short of the pins of ``u_cb_win``, so that the buffers at those pins
have rows. The same step will be needed before each later legalization.

place-1: s_axis_tready misses its port budget
---------------------------------------------

With the outline frozen from the first synthesis (228.096 x 190.080 um core, 54%), detailed placement met
every register-to-register path and missed one endpoint::

    Endpoint: s_axis_tready (output port clocked by clk)
      0.00 ^ u_axis_in.hold_dest[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     62.78 v u_axis_in.hold_dest[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    ...     14 levels of logic through the memory grants
    549.32 v s_axis_tready (out)
    -425.00  488.00   output external delay
    -61.32   slack (VIOLATED)

TREADY was computed from the holding register's state, the beat checks and the memory grants, so it carried the
whole decision whether the held beat would be written in this cycle. The budget of 425 ps leaves about 490 ps
inside the block, which is too little for that depth.

The fix is in ``rtl/mctf_axis_in.sv``: a one-beat skid register in front of the holding register, and TREADY taken
from a flip-flop that is set when the skid register will be empty in the next cycle. A beat that arrives while the
holding register is busy waits in the skid register, so the port still takes a beat every cycle for window units.
After a center beat TREADY drops for one cycle, which keeps the documented rate for center units, since each center
beat needs two staging writes. The bench passes unchanged except for one scenario search in ``test=core_reset``,
which looked for a cycle where both handshakes complete together and now looks for an offered beat instead.

place-2: met
------------

With the skid register and FILTER_LANES = 1 the placed design meets every path. The worst paths are now the
output valids, which come from the core reset synchronizer through the reset gate::

    Startpoint: u_rst_sync_core.u_second_flop
    Endpoint: m_axis_tvalid (output port clocked by clk)
    411.51   data arrival time
    443.00   data required time
     31.49   slack (MET)

========================  =========  =========
figure                    place-1    place-2
========================  =========  =========
worst slack (ps)          -61.3      +31.5
total negative slack      -61.3      0
failing endpoints         1          0
design area (um2)         23,439     23,513
utilization               54%        54%
SLVT share of cells       not read   16.3%
========================  =========  =========

The layout picture ``mctf_place.png`` is from place-2, drawn by ``flow/layout_image.py`` at the end of ``flow/detail_place.tcl``. The logic gathers in the middle at the placement density of
0.60, and the strips along the west and east edges stay nearly empty. A trial global route of place-1 found no
overflow, with 21% of the tracks used and M3 the busiest layer at 37%. The congestion map of the register-file
region has not been written yet. Hold is not judged before the clock tree.
