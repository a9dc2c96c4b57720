Qiqihar-MCTF interface
======================

The block takes pictures as 128-bit AXI4-Stream beats from the frame-fetch DMA, and returns filtered pixels on a
second 128-bit stream and per-block motion records on a 64-bit valid/ready stream. Software programs the weight
table and the scaling registers over APB. This page specifies what is seen at the ports and registers, fully enough
to verify the block from it. The arithmetic that turns inputs into outputs is in :doc:`plan`, and the reference
model implements both.

Ports
-----

==================  =====  =====  ======  ===================================================================
port                dir    width  clock   description
==================  =====  =====  ======  ===================================================================
clk                 in     1              core clock, 941 ps
rst_n               in     1              core reset, active low, asserted asynchronously
pclk                in     1              APB clock, 5 ns, asynchronous to clk
presetn             in     1              APB reset, active low, asserted asynchronously
s_axis_tdata        in     128    clk     input pixels
s_axis_tdest        in     4      clk     destination unit
s_axis_tuser        in     1      clk     row start, on the first beat of a center block
s_axis_tlast        in     1      clk     last beat of a unit
s_axis_tvalid       in     1      clk
s_axis_tready       out    1      clk
m_axis_tdata        out    128    clk     filtered pixels
m_axis_tuser        out    1      clk     row start, on the first beat of a block
m_axis_tlast        out    1      clk     last beat of a block
m_axis_tvalid       out    1      clk
m_axis_tready       in     1      clk
mv_data             out    64     clk     motion record beat
mv_valid            out    1      clk
mv_ready            in     1      clk
apb_paddr           in     12     pclk
apb_psel            in     1      pclk
apb_penable         in     1      pclk
apb_pwrite          in     1      pclk
apb_pwdata          in     32     pclk
apb_prdata          out    32     pclk
apb_pready          out    1      pclk
apb_pslverr         out    1      pclk
scan_en             in     1              scan shift enable, 0 in functional use
test_mode           in     1              test mode, 0 in functional use
scan_in             in     9              scan chain inputs, chains 0 to 7 on clk and 8 on pclk
scan_out            out    9              scan chain outputs
==================  =====  =====  ======  ===================================================================

Input stream
------------

Pixel i of a beat is TDATA[8i+7:8i], and pixel 0 is the leftmost. A block at luma position (x, y), a multiple of 16
in both, has its chroma blocks at (x/2, y/2). The DMA supplies every pixel, including edge-extended pixels outside
the picture.

======  ===========================  =====  =================================================================
TDEST   unit                         beats  beat b holds
======  ===========================  =====  =================================================================
0       center block                 24     b = 0 to 15: luma row b. b = 16 to 19: Cb rows 2(b-16) in bytes 0
                                            to 7 and 2(b-16)+1 in bytes 8 to 15. b = 20 to 23: Cr rows alike
1 to 4  luma strip of neighbor       34     window row b (picture row y-9+b), 16 pixels
        TDEST-1
5 to 8  Cb strip of neighbor         9      strip rows 2b (bytes 0 to 7) and 2b+1 (bytes 8 to 15), 8 pixels
        TDEST-5                             each. Strip row j is chroma row y/2-5+j; row 17 is never read
9 to    Cr strip of neighbor         9      as Cb
12      TDEST-9
======  ===========================  =====  =================================================================

Neighbors 0 to 3 are the pictures at t-2, t-1, t+1 and t+2. A luma strip s covers picture columns x+16s to x+16s+15,
and a chroma strip s covers chroma columns x/2+8s to x/2+8s+7.

A block is sent as its center unit followed by the units with TDEST 1, 2 and so on up to 12. An ordinary block sends
each window unit once, with strip +2. The first block of a row is marked by TUSER[0] = 1 on the first beat of its
center unit, and sends each window unit five times in a row, with strips -2, -1, 0, +1 and +2, each ending with its
own TLAST. A block is therefore 232 beats, or 1,064 at a row start. TLAST is 1 on exactly the last beat of each unit.
TUSER is read only on the first beat of a center unit, and on every center beat while the port drops beats after an
input error or a core reset. Any center beat with TUSER[0] = 1 then ends the drop. If that beat is not the first of
its unit, the unit's TLAST arrives early and counts as a further input error.

A block is complete when the last beat of its last unit is accepted. Only complete blocks are filtered, in the order
they arrived.

The port has a skid register and a holding register ahead of the staging and window memories, which keeps
s_axis_tready off a long combinational path. While the unit at the head has no free staging or window slot, the port
can still accept up to two beats into these registers, and it keeps them there until the slot is free. After those
two beats TREADY is low until the slot is free. Every center beat that the port stores takes two staging writes, so
TREADY is low in the cycle after each of them. Beats that the port drops after an input error or a core reset do not
count, and during a gap in the DMA's beats TREADY can stay high.

Input errors
~~~~~~~~~~~~

The input port knows which unit and beat come next. Each of these is an input error:

- a beat whose TDEST is not the expected one, including TDEST 13 to 15,
- TLAST = 1 on a beat that is not the last of its unit,
- TLAST = 0 on the last beat of a unit.

An input error sets the sticky bit STATUS.input_error. The offending beat is accepted and dropped, and so is the
block that it belongs to: its staging slot and every strip it wrote are released. The complete blocks accepted
before it are still filtered and output, and the last of them is the last block of its row. The port then accepts
and drops every beat until a center beat with TUSER[0] = 1, which starts a row normally. An extra beat at the end of
a unit shows as TLAST = 0 on the unit's last beat, and a missing beat as TLAST = 1 one beat early. Beats that the
port drops are never input errors.

The port judges a beat when it reaches the holding register. An error in the second of the two beats that the port
holds ahead of a full slot therefore sets STATUS.input_error only when that slot is freed, which under an output
stall can take thousands of cycles.

Pixel output
------------

Each block gives 24 beats in the format of the center unit: 16 luma rows, then 4 Cb beats and 4 Cr beats. TLAST is
1 on beat 23 only. TUSER[0] on beat 0 repeats the row-start flag of the input block and is 0 on the other beats.
Blocks come out in input order. TDATA, TUSER and TLAST hold while TVALID is high and TREADY low.

The search sets the rate. Within a row, while s_axis is offered a beat every cycle and both outputs are always
ready, each block starts on m_axis at most 820 cycles after the one before it with one filter lane, and at most 890
with two or four, where the filter's window reads depend on the vectors. The mean is about 809 cycles for every lane
count, which the workload run confirms with one lane.

Motion output
-------------

Each block gives four beats, for neighbors 0, 1, 2 and 3 in that order. mv_data holds while mv_valid is high and
mv_ready low.

=======  ======================================================================
bits     field
=======  ======================================================================
7:0      vx, horizontal vector in full pixels, two's complement, -17 to 17
15:8     vy, vertical vector, two's complement, -9 to 9
31:16    SAD of the final vector at full resolution, 0 to 65,280
37:32    weight of this neighbor, 0 to 63
39:38    neighbor index
40       1 on the last beat of the block (neighbor 3)
41       row-start flag of the block
63:42    0
=======  ======================================================================

The pixel block and the motion record of a block share one of two output slots. A slot is freed only when both have
been sent. So a stalled mv stream stops m_axis after two blocks, and a stalled m_axis stops mv alike. Each receiver
must accept its stream independently of the other.

APB registers
-------------

The APB port has no wait states. Addresses are byte addresses and paddr[1:0] is ignored. Bits that the table does
not list read as 0.

=======  ==============  ======  =====  ======================================================================
address  register        access  bits   description
=======  ==============  ======  =====  ======================================================================
0x000    CENTER_WEIGHT   RW      5:0    center weight, where 0 acts as 1
0x004    INDEX_SCALE     RW      7:0    factor on the SAD in the table index
0x008    NOISE_FLOOR     RW      15:0   added to the noise estimate in the table index, where 0 acts as 1
0x00C    COMMIT          RW      0      write 1 to request a commit; reads 1 while a commit is pending
0x010    STATUS          RO      0      commit pending
                                 1      input error, sticky until a core reset
                                 2      core in reset
0x100    TABLE[i]        RW      5:0    weight table entry i, at 0x100 + 4i for i = 0 to 63
=======  ==============  ======  =====  ======================================================================

CENTER_WEIGHT, INDEX_SCALE, NOISE_FLOOR and TABLE are shadow registers. The weight step uses active copies of them,
which change only by a commit. Neither copy has a reset, so software writes every shadow register and commits before
the first block. Reads return the shadow values.

STATUS bits 1 and 2 follow the core within 3 clk and 3 pclk cycles of rst_n falling or rising, or of the clk edge on
which the input port judges an offending beat.

An access completes with PSLVERR = 1 and has no other effect in these cases:

- a write to a shadow register while a commit is pending,
- a COMMIT write of 1 while a commit is pending or while STATUS reads the core in reset,
- a write to STATUS,
- an access to an address that is not in the table; a read returns 0.

Every other access completes with PSLVERR = 0. A COMMIT write of 0 has no effect. PSLVERR is 0 in every cycle except the access
phase of a refused access.

Commit
~~~~~~

A COMMIT write of 1 sets a request, which crosses to the core clock through a two-flop synchronizer. The core copies
every shadow value into the active registers in one cycle and then acknowledges. It does this at once when the
filter stage is idle, and otherwise at the start of the next block's filter stage, before its weight step. The
acknowledge crosses back, the APB side then drops its request, and the core drops the acknowledge when it sees the
request low. A commit is pending from the write until the synchronized acknowledge has fallen, and a new commit can
start only after that. A commit on an idle core reads done within 10 pclk cycles of its COMMIT write. Because shadow
writes are refused while a commit is pending, the values that the core copies are stable.

A commit never splits a block. Every block whose filter started before the copy uses the old values, and every
later block uses the new ones. APB never waits for the core. A block that waits for an output slot has not started
its filter, so a commit made under output backpressure is copied at once.

A core reset does not cancel a commit. It clears neither the request nor STATUS.pending, and shadow writes stay
refused until the handshake has ended. A commit that the core has not copied when rst_n is asserted is taken at one
of two points:

- on the first clk edge after rst_n is asserted, if the copy was due on that edge (the synchronized request was high
  and the filter stage allowed a copy),
- otherwise at once after the reset, when the filter stage is idle.

No copy is made on a later edge of the reset. The first edge can still copy because the copy enable comes from a
registered copy of the core reset, which gives every active register the same enable. In both cases every block
after the reset uses the new values, whatever the length of the reset. The handshake runs on through the reset, so a
commit that was copied before the reset or on its first edge can complete during it. STATUS then reads the commit
done, and shadow writes are accepted, while the core is still in reset.

Where requests meet
-------------------

=============================================  ====================================================================
requests                                       outcome
=============================================  ====================================================================
shadow write against a pending commit          the write is refused with PSLVERR and has no effect
COMMIT write against a pending commit          refused with PSLVERR
commit against a block's weight step           the copy happens before the weight step of a block, never during it
commit while the filter stage is idle          the copy happens at once
commit pending against a core reset            the copy is made on the first clk edge of the reset if it was due
                                               then, and otherwise at once after the reset. Every block after the
                                               reset uses the new values, and the handshake may end during the reset
APB access during a core reset                 registers and reads work; a COMMIT write of 1 is refused with PSLVERR
APB access during an APB reset                 PREADY stays low until the APB logic has left reset
window fill against search reads               the engine reads first; a strip is written only into a free slot,
                                               so a read never sees a slot being written
window fill against filter reads               the filter reads first; the same slot rule applies
staging fill against register-file load and    the load reads first, then the filter, then the fill; a fill writes
filter reads                                   only a free slot
filter writes against m_axis reads of the      the filter writes first; m_axis reads only a slot whose block is
output buffer                                  complete
=============================================  ====================================================================

Resets
------

Each domain can be reset alone. While a reset is asserted, and until its synchronizer releases it, no port of that
domain accepts a transfer: s_axis_tready, m_axis_tvalid and mv_valid are low during a core reset, and apb_pready is
low during an APB reset. These outputs follow rst_n and presetn without waiting for a clock edge, because each is
gated by the output of its reset synchronizer, which the reset forces low directly. Where a connected block stays
out of reset, the SoC asserts rst_n from a register on clk and presetn from one on pclk, as the constraints time
them. The SoC runs each clock for at least 8 of its cycles while its reset is asserted.

Every control output (s_axis_tready, m_axis_tvalid, m_axis_tlast, mv_valid, apb_pready and apb_pslverr) is 0 or 1
from the first clock edge of its reset on. The payload (m_axis_tdata, m_axis_tuser, mv_data and apb_prdata) is
undefined after a reset until the first transfer that carries it, because the output registers that hold it have no
reset. As on any AXI4-Stream or APB port, it must be read only with TVALID high or in the access phase of a read.

A core reset alone returns the core to idle and discards every block in it. A block in flight on m_axis or mv is cut
off without TLAST or its last motion beat, and the next beat after the reset is the first beat of a new block. The
input port restarts in the state that it takes after an input error, so it drops beats until a row-start center beat,
and STATUS.input_error reads 0. The active registers keep their values, and a pending commit is not dropped (see
Commit). STATUS shows it pending until its handshake has ended, which can happen during the reset or after it.

An APB reset alone clears the commit request but not the shadow registers. The core runs on. A commit in flight is
therefore taken completely or not at all, and an acknowledge in flight falls when the core sees the request low.
STATUS shows the commit pending until that has happened.

After rst_n is released, s_axis_tready rises with the second rising edge of clk, so a beat offered then is taken on
the third. After presetn is released, apb_pready rises with the third rising edge of pclk, so an access that waited
through the reset completes on the fourth.

Test ports
----------

In functional use scan_en and test_mode are 0. In the shift mode both are 1, both clocks run at 10 ns, and the nine
chains shift from scan_in to scan_out. The kit's scan flip-flop has only an inverting output, so a chain inverts its
data once for every flip-flop. Chains 0 to 7 are clocked by clk and chain 8 by pclk. In test mode the reset
synchronizers pass rst_n and presetn straight through.
