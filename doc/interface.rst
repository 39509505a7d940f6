Interface of the stream lane cluster
====================================

The cluster (``slc_cluster``) has ``N_LANES`` lane partitions (``slc_lane``,
8 in this design and 6 in release 4.0) around a shared top. This page
gives everything that is seen at the ports and in the registers, so that
you can verify the design from it alone. Timing figures are in cycles of ``clk`` unless a ``pclk``
cycle is named.

Conventions
-----------

A sample is I in bits 15:0 and Q in bits 31:16, two's complement. A switch
beat is 34 bits wide:

======== ==========================================
bits     content
======== ==========================================
31:0     ``tdata`` (one sample)
32       ``tlast`` (last beat of a frame)
33       ``tuser`` (first beat of a frame)
======== ==========================================

A transfer happens in a cycle in which valid and ready are both high. Every
output port comes straight from a flip-flop.

Cluster ports
-------------

=================================== ===== ====== ======================================
port                                dir   clock  use
=================================== ===== ====== ======================================
``clk``                             in           core clock, 1.0 GHz
``rst_n``                           in    async  core reset, active low
``s_axis0_tdata[31:0]``             in    clk    west stream input 0
``s_axis0_tuser``, ``_tlast``       in    clk    start and end of frame
``s_axis0_tvalid``                  in    clk
``s_axis0_tready``                  out   clk
``s_axis1_*``                       \-    clk    as ``s_axis0_*``
``m_axis0_tdata[31:0]``             out   clk    east stream output 0
``m_axis0_tuser``, ``_tlast``       out   clk
``m_axis0_tvalid``                  out   clk
``m_axis0_tready``                  in    clk
``m_axis1_*``                       \-    clk    as ``m_axis0_*``
``pclk``                            in           APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                         in    async  APB reset, active low
``apb_psel``, ``apb_penable``       in    pclk   APB4
``apb_pwrite``                      in    pclk
``apb_paddr[16:0]``                 in    pclk   byte address
``apb_pwdata[31:0]``                in    pclk
``apb_pstrb[3:0]``                  in    pclk
``apb_prdata[31:0]``                out   pclk
``apb_pready``, ``apb_pslverr``     out   pclk
``irq``                             out   pclk   level, ``IRQ_STATUS & IRQ_MASK`` not zero
``scan_en``                         in    \-     scan shift enable
``scan_mode``                       in    \-     test mode: bypasses the reset synchronisers
``scan_in[K-1:0]``                  in    \-     K = 4 x ``N_LANES`` + 5 = 37
``scan_out[K-1:0]``                 out   \-     driven low in the RTL, stitched in the layout
=================================== ===== ====== ======================================

Scan chains 4i to 4i+3 belong to lane i. Chains 4 x ``N_LANES`` to
4 x ``N_LANES`` + 3 are the top's ``clk`` chains, and the last one is the
top's ``pclk`` chain.

Lane ports
----------

================================ ===== =============================================
port                             dir   use
================================ ===== =============================================
``clk``, ``rst_n``               in    ``rst_n`` is synchronous, from the top
``scan_en``, ``scan_in[3:0]``    in
``scan_out[3:0]``                out   driven low in the RTL
``sw_in_data[33:0]``             in    beat from the switch
``sw_in_valid``                  in
``sw_in_ready``                  out   registered not-full of the input skid buffer
``sw_out_data[33:0]``            out   beat to the switch
``sw_out_valid``                 out
``sw_out_ready``                 in
``bc_out_op[47:0]``              out   operation issued by this lane as SIMD master
``bc_out_valid``                 out
``bc_in_op[47:0]``               in    operation to execute in SIMD mode
``bc_in_valid``                  in
``grp_out[1:0]``                 out   bit 0: fill buffer full; bit 1: output queue has room
``grp_in[1:0]``                  in    the same bits ANDed over the group's members
``lane_run``                     in    run command from the top's ``LANE_RUN`` register
``lane_running``                 out   the lane executes or has operations in flight up
                                       to WB (not the output queue)
``cfg_req``                      in    one-cycle request
``cfg_write``                    in
``cfg_addr[12:0]``               in    byte address in the lane's 8 KB window
``cfg_wdata[31:0]``              in
``cfg_rdata[31:0]``              out   valid with ``cfg_ack``
``cfg_ack``                      out   one-cycle answer
``cfg_err``                      out   valid with ``cfg_ack``: refused, no effect
``lane_id[2:0]``                 in    tied at the top
``lane_irq``                     out   one-cycle pulse when the sequencer halts
================================ ===== =============================================

Every lane input is registered in the lane before it is used, except
``sw_in_valid`` and ``sw_out_ready``, which pass a few gates into the
enables of the input skid buffer and the output queue. A lane in reset
drives ``sw_in_ready``, ``grp_out``, ``bc_out_valid``, ``lane_running``
and ``sw_out_valid`` low.

Address map
-----------

``apb_paddr`` is a byte address. Every access is a 32-bit word; bits 1:0
are ignored.

=================== ======================================
range               content
=================== ======================================
0x00000 - 0x0FFFF   lane i at i x 0x2000 (i = 0 to 7)
0x10000 - 0x100FF   top registers
other               unmapped
=================== ======================================

The lane window:

=============== ========================================================
offset          content
=============== ========================================================
0x0000 - 0x07FF microcode, word w at 8w (low half) and 8w + 4 (high half)
0x0800 - 0x0FFF stream buffer 0, word w at 0x800 + 8w and + 4
0x1000 - 0x17FF stream buffer 1, word w at 0x1000 + 8w and + 4
0x1800 - 0x18FF lane registers
0x1900 - 0x1FFF unmapped
=============== ========================================================

Top registers
-------------

=========== ================ ===== ====== ===========================================================
offset      name             reset access content
=========== ================ ===== ====== ===========================================================
0x00 + 4e   ``ROUTE[e]``     0     RW     egress e = 0 to 9: bits 3:0 source ingress, bit 8 enable
0x40        ``SIMD_MASTER``  0     RW     bits 2:0 master lane. A value that names no lane is kept,
                                          and no lane is then master
0x44        ``SIMD_MEMBERS`` 0     RW     bits 7:0 member mask
0x48        ``LANE_RUN``     0     RW     bits 7:0 run command of each lane
0x4C        ``LANE_RESET``   0     RW     bits 7:0, 1 holds the lane in reset
0x50        ``LANE_STATUS``  \-    RO     bits 7:0 ``lane_running`` of each lane
0x54        ``IRQ_STATUS``   0     W1C    bits 7:0 set by ``lane_irq``
0x58        ``IRQ_MASK``     0     RW     bits 7:0
0x5C        ``ID``           \-    RO     bits 7:0 ``N_LANES``, 15:8 metal revision, 31:16 0x5C1A
=========== ================ ===== ====== ===========================================================

In ``ROUTE`` the lanes are ports 0 to ``N_LANES - 1``, port 8 is
``s_axis0`` on ingress and ``m_axis0`` on egress, and port 9 is ``s_axis1``
and ``m_axis1``. This numbering does not depend on the lane count, so one
driver serves every cluster. A source number that names no port (a lane
above ``N_LANES - 1``, or a number above 9) is taken as disabled. Writes to
a bit that a lane above ``N_LANES - 1`` would use are ignored, and such
bits read 0. The same holds for the whole ``ROUTE[e]`` of such a lane.

The switch itself has ``N_LANES`` + 2 ports, with the external ports
following the last lane. The top's register block translates the
register numbers to these ports, and at eight lanes the translation is the
identity.

Lane registers
--------------

=========== ================ ===== ====== =================================================
offset      name             reset access content
=========== ================ ===== ====== =================================================
0x1800      ``MODE``         0     RW     bit 0 SIMD, bit 1 master (with bit 0)
0x1804      ``START_PC``     0     RW     bits 7:0 first address after a run command
0x1808      ``STATUS``       \-    RO     see below
0x180C      ``AG_BASE``      0     RW     bits 8:0 first sample of the kernel buffer
0x1810      ``AG_STRIDE``    1     RW     bits 8:0 step between reads
0x1814      ``AG_COUNT``     1     RW     bits 8:0 reads before the outer step (0 counts as 1)
0x1818      ``AG_STEP``      0     RW     bits 8:0 outer step
0x181C      ``KBUF``         0     RW     kernel buffer state, see below
0x1820      ``FBUF``         0     RW     fill buffer state, see below
=========== ================ ===== ====== =================================================

``STATUS``: bit 0 ``lane_running``, bit 1 halted, bit 2 the buffer that the
kernel owns, bit 3 kernel buffer valid, bit 4 fill buffer full, bits 15:8 PC, bits 18:16 ``lane_id``.

``KBUF`` and ``FBUF``: bits 9:0 sample count (1 to 512), bit 16 first
(the buffer began with ``tuser``), bit 17 last (``tlast`` ended it),
bit 24 valid (``KBUF``) or full (``FBUF``), and in ``KBUF`` bit 25 the
buffer that the kernel owns. They are written only while the lane is
stopped; a write while it runs is refused. Together they let you preload
both buffers over APB.

Access rules
------------

APB accesses are handled one at a time. ``apb_pready`` stays low until the
access has crossed to ``clk`` and back, except for an access to an unmapped
address or to the window of a lane above ``N_LANES - 1``, a write with a
partial strobe, and any access while ``core_ready`` is low. These are
refused on the ``pclk`` side without crossing. An access completes with
``apb_pslverr`` and has no effect, without reaching a lane, when:

* the address is unmapped, or in the window of a lane above ``N_LANES - 1``;
* it is a write with ``apb_pstrb`` other than 4'b1111;
* it targets a lane's microcode or stream buffers, or a write to ``KBUF``
  or ``FBUF``, while that lane's ``LANE_RUN`` bit or its ``lane_running``
  is set;
* it targets a lane held in reset by ``LANE_RESET``;
* it is a write to ``LANE_STATUS`` or ``ID``, from metal revision 1;
* the core domain is in reset, or its release has not yet passed every
  reset register (``core_ready`` below).

A SIMD member whose ``LANE_RUN`` bit is clear counts as running from the
cycle in which its first operation enters EX0, a cycle before its
``lane_running`` rises.

A refused read returns 0. Unmapped offsets in the top window
(0x28 to 0x3C and 0x60 to 0xFF) and in a lane window (``STATUS`` writes,
0x1824 to 0x1FFF) are refused. In metal revision 0, writes to
``LANE_STATUS`` and ``ID`` complete without ``apb_pslverr`` and have no
effect. A lane answers ``cfg_req`` with ``cfg_ack`` three cycles later. Lane registers other than ``KBUF`` and ``FBUF``
can be read and written while the lane runs; a write takes effect in the
cycle after ``cfg_req`` reaches the lane.

Memories are 64 bits wide and are written as two 32-bit writes: the low
half first, then the high half. A low-half write is held in the lane; the
high-half write commits both halves to the word that it addresses. The
lane holds one low half for all three memories. It stays after the
high-half write, and ``rst_n`` and ``LANE_RESET`` clear it to 0. Two
low-half writes in a row keep the second. Reads return the addressed half
of the stored word.

Stream switch
-------------

Each egress e takes beats from the ingress named in ``ROUTE[e]`` while its
enable is set. Every hop passes four register stages: an ingress skid
buffer, a crossbar input stage, a crossbar output stage and an egress skid
buffer. A beat accepted at a source boundary in cycle c is valid at the
destination boundary in cycle c + 4, for every pair of ports, when nothing
holds it up. Each stage holds two beats and has a registered ready, so a
port carries one beat per cycle and no beat is lost or duplicated under
backpressure.

An ingress may feed several egresses (multicast). It then passes a beat on
only when every enabled egress that names it can accept, so all of them
receive the same beats in the same order. An ingress that no enabled
egress names holds its beats and stalls its source once its buffers are
full.

A new ``ROUTE[e]`` value is pending until egress e is between frames: it
has passed a beat with ``tlast``, or has carried no beat since reset. A
value that names the source in effect changes nothing, and withdraws a
pending change (a disabled value names no source). Any other value then
takes effect, and egress e discards beats from its new source until
one with ``tuser``, which it passes on. Discarded beats are still accepted
from the source, so other egresses of a multicast source go on. When the
source of an egress that is in a frame is a lane held in reset, the egress
closes the frame with one beat of zero data, ``tlast`` = 1 and
``tuser`` = 0, and is then between frames.

The egress applies a new route one cycle after the write reaches the
switch at the earliest, and takes no beat in the cycle in which it changes
source. While a lane is held in reset, every egress that it feeds drops
its beats, in a frame or not, so that its path drains. Beats already in
the egress's own stages leave ahead of the closing beat, and the closing
beat waits for room; a beat with ``tuser`` from the next source is held
at that source until the closing beat has left.

After its source lane has been held in reset, an egress discards beats
until one with ``tuser``, whether or not it was in a frame, and it writes
a pending closing beat even when the reset has already ended. A lane must
be held by ``LANE_RESET`` for at least four cycles, so that the switch can
drop the beats it holds from that lane; two APB writes are always further
apart. A route change waits for the end of the frame, so an external
source that stops in mid-frame keeps its egresses until it sends ``tlast``
or ``rst_n`` is asserted.

Broadcast and SIMD group
------------------------

``SIMD_MASTER`` names the lane whose ``bc_out_op`` and ``bc_out_valid``
the top selects. The top registers the selected operation once at the
centre and once more for each lane, and drives every lane's ``bc_in_op``
from that second stage. ``bc_in_valid`` is gated off for lanes outside
``SIMD_MEMBERS``. An operation that leaves the master's ``bc_out``
register at edge n is in every member's execute register at edge n + 3,
so every member executes it in the same cycle.

``grp_in[k]`` is the AND of ``grp_out[k]`` over the members, in which a
lane outside ``SIMD_MEMBERS`` counts as 1, registered once in the top.

Lane operation
--------------

A lane runs in streaming mode (``MODE`` = 0) or SIMD mode (``MODE`` bit 0
= 1). In streaming mode the sequencer's operations go straight to the
lane's own execute pipeline. In SIMD mode the lane executes only
``bc_in_op``; a lane with ``MODE`` = 3 is the master, whose sequencer sends
its operations on ``bc_out_op``.

Run control
^^^^^^^^^^^

A rising edge of ``lane_run`` starts the sequencer at ``START_PC``. A
start also clears the loop counters. A lane whose ``LANE_RUN`` bit is set
when ``LANE_RESET`` releases it starts at ``START_PC``. In a SIMD member
that is not the master (``MODE`` = 1) the sequencer fetches nothing;
``MODE`` = 2 counts as streaming mode. ``STATUS`` bits 15:8 give the
address of the instruction in decode, which after a ``HALT`` is the
``HALT`` itself. The sequencer fetches until it executes ``HALT`` or
``lane_run`` falls; then it stops fetching, lets the operations in flight
finish, and drops ``lane_running``. ``HALT`` also pulses ``lane_irq``
once. A lane that has halted starts again only on the next rising edge of
``lane_run``.

Microinstruction
^^^^^^^^^^^^^^^^

Bits 63:60 select the class. An ``EXEC`` instruction carries an operation in
bits 47:0, which is also the format of ``bc_out_op`` and ``bc_in_op``.

======= ======== ===========================================================
class   name     fields
======= ======== ===========================================================
0       ``EXEC`` 47:0 operation
1       ``LOOP`` 57:56 loop number, 55 count from the kernel buffer,
                 54:52 right shift of that count, 47:40 end address,
                 15:0 count
2       ``JUMP`` 7:0 target
3       ``HALT``
4 - 15  \-       as ``EXEC`` with operation 0 (no operation)
======= ======== ===========================================================

Operation fields:

======== ====================================================================
bits     field
======== ====================================================================
47:44    opcode
43:42    accumulator
41:38    ``rd``, register written
37       write ``rd``
36       push the result to the output queue
35:32    ``ra``
31       take A from the kernel buffer instead of ``ra``
30:27    ``rb``
26:23    ``shamt``
22:0     zero
======== ====================================================================

======= ========== =====================================================
opcode  name       result
======= ========== =====================================================
0       ``NOP``    none
1       ``MUL``    acc = A x B
2       ``MAC``    acc = acc + A x B
3       ``MACC``   acc = acc + A x conj(B)
4       ``ADD``    A + B, each part saturated to 16 bits
5       ``SUB``    A - B, each part saturated
6       ``CONJ``   conj(A), Q saturated
7       ``SHR``    A, each part shifted right arithmetically by ``shamt``
8       ``CMP``    I = 1 if A.I > B.I else 0; Q the same for A.Q, B.Q
9       ``MOVACC`` acc rounded and saturated: see below
10      ``MULR``   A x B rounded and saturated, acc unchanged
11      ``LDI``    bits 31:0 of the operation (A is not read)
12      ``SWAP``   release the kernel buffer (see Stream port)
13 - 15 \-         as ``NOP``
======= ========== =====================================================

A is ``rf[ra]``, or the next sample of the kernel buffer when bit 31 is
set. B is ``rf[rb]``. The complex product is formed at full width
(I = A.I B.I - A.Q B.Q, Q = A.I B.Q + A.Q B.I). Accumulators are 40 bits
per part and saturate at plus or minus (2^39 - 1) when they are written.
``MOVACC`` and ``MULR`` give, for each part, ``(x + 2^(shamt-1)) >>> shamt``
(no rounding term when ``shamt`` is 0), saturated to 16 bits. Opcodes 1
to 11 have a result that ``rd`` and the output queue may take. Set bits 37
and 36 only on them. For ``MUL``, ``MAC`` and ``MACC`` the result is the
new accumulator, rounded as ``MOVACC``. ``MOVACC`` reads no A, so its
bit 31 is ignored.

Pipeline
^^^^^^^^

The fetch reads the microcode at the address that the next-PC logic gives
and loads the instruction register at the next edge. Decode issues one
operation per cycle into the execute register (EX0). The execute pipeline
has a fixed length for every operation:

===== ===========================================================
stage work
===== ===========================================================
EX0   operation register; kernel-buffer address and RF read address
RD    operands registered
M1-M3 multiply, or ALU operation carried alongside
AC    accumulator written
WB    rounding and saturation; ``rd`` written; output queue pushed
===== ===========================================================

An operation issued at EX0 in cycle t writes ``rd`` at the end of cycle
t + 6, and the output queue holds its result from cycle t + 7. An
operation reads the register file in RD, so one that reaches EX0 in cycle
t + 6 or later reads the new value, and one that reaches EX0 earlier reads
the old one; there is no forwarding. An accumulator written by an operation at
EX0 in cycle t is read correctly by any later operation.

A ``JUMP`` discards the instruction fetched after it. A ``LOOP`` takes one
decode cycle and a ``JUMP`` two, and neither issues an operation. A
``LOOP`` sets loop counter k with its count; the body runs from the next
instruction to the end address, and is executed count times (a count of 0
counts as 1). The loop back costs no cycle. A body may be one
instruction long. Loops may nest, and may share an end address; the loop
with the higher number is then the inner one.

Decode holds an instruction, and the fetch holds its address, when:

* it reads the kernel buffer, or is a ``LOOP`` that counts from it, in
  streaming mode and the kernel buffer is not valid;
* it pushes to the output queue and the queue has no free entry beyond
  the results already in flight (streaming), or ``grp_in[1]`` is low
  (master);
* it is a ``SWAP`` in the master, and ``grp_in[0]`` is low or fewer than
  8 cycles have passed since the last ``SWAP`` left the master;
* it is a ``LOOP`` that counts from the kernel buffer in the master, and
  fewer than 8 cycles have passed since the last ``SWAP`` left the master.

Once an operation is in EX0 it never stalls.

Lane latencies
^^^^^^^^^^^^^^

These figures hold when nothing holds the lane up, and are the ones that
the reference model and the testbench check:

* A pushed result of an operation in EX0 in cycle t is on ``sw_out`` in
  cycle t + 7 when the output queue is empty.
* A beat accepted at ``sw_in`` in cycle c that completes a word or ends
  the frame is written to the fill buffer at the end of cycle c + 1. If it
  ends the frame and the kernel buffer is released, the buffers change
  owners at the end of cycle c + 2, and a kernel-buffer read waiting in
  decode reaches EX0 in cycle c + 4.
* A one-sample frame through a lane whose streaming kernel waits at a
  kernel-buffer read and pushes in the same operation therefore leaves on
  ``sw_out`` 11 cycles after it was accepted at ``sw_in``, and crosses the
  cluster from ``s_axis`` to ``m_axis`` in 4 + 11 + 4 = 19 cycles.
* In SIMD mode an operation that the master's decode issues in cycle t
  is in every member's EX0 in cycle t + 4 (in streaming mode, t + 1).

Stream port
^^^^^^^^^^^

The lane has two stream buffers of 256 words of 64 bits, 512 samples
each. The fill owns one buffer and the kernel the other. The fill writes
incoming samples in order, two to a word (the first in bits 31:0). A word
is written when its second sample arrives or the frame ends, with zero in
bits 63:32 if the frame ends on its first sample. A read of the filling
buffer over APB shows a sample with an even index only then. The fill
marks its buffer full on a beat with ``tlast`` or on the 512th sample. It
stores the sample count and whether the frame began (``tuser``) or ended
(``tlast``) in that buffer. ``sw_in_ready`` is low while the fill buffer is
full. After a reset, beats are dropped until one with ``tuser``. A memory
access over APB to a stopped lane's fill buffer holds the fill for that
cycle, so no arriving sample is lost. After a write to ``FBUF`` with an
odd count n, or a write to ``KBUF`` that gives the fill the other buffer
at an odd count n, the fill reads back the word that holds sample n - 1
when the next beat reaches it, which holds the fill for two cycles, so
the word that the fill completes next keeps sample n - 1 as written in
bits 31:0.

In streaming mode a ``SWAP`` releases the kernel buffer in its EX0 cycle.
The buffers change owners at the end of the first cycle in which the
kernel buffer is released and the fill buffer is full, so the swap costs
at most two cycles a frame. In SIMD mode a ``SWAP`` changes owners at once
if the fill buffer is full, and does nothing otherwise; the master issues
it only when every member's fill buffer is full.

The kernel address generator restarts after each swap and each ``KBUF``
write, and takes ``AG_BASE`` at the first read after that. A run of reads
keeps the ``AG_COUNT`` of its first read. Each read of the kernel buffer
returns the sample at the outer index plus the inner offset, modulo 512;
the inner offset grows by ``AG_STRIDE`` per read, and after ``AG_COUNT``
reads returns to 0 while the outer index grows by ``AG_STEP``. A ``LOOP``
that takes its count from the kernel buffer uses the buffer's sample count
shifted right by bits 54:52.

A pushed result becomes one beat. It carries ``tuser`` if a sample that
began a frame was read since the previous push, and ``tlast`` if a sample
that ended a frame was read since then. The output queue holds 32 beats.
``grp_out[1]`` is high while the queue's free entries, less the results in
flight, number 16 or more.

Memories
^^^^^^^^

The microcode and each stream buffer keep the interface of the original
256 x 64 memory: a read returns the word addressed at one edge, valid in
the cycle after that edge only. A read and a write of one word in the same cycle returns the
old word. While a lane runs, its sequencer and stream port own the
memories and APB accesses to them are refused.

Resets
------

``rst_n`` is asserted asynchronously and released on ``clk`` through a
two-stage synchroniser, then passes two more registers to every lane and
the switch. The stream ports follow a falling ``rst_n`` at the third
``clk`` edge, and a beat that ``s_axis`` takes before then is lost with
the reset. ``core_ready`` rises two cycles after the lanes' reset
release and is synchronised into ``pclk``. ``presetn`` is synchronised on
``pclk`` the same way. Each reset also clears its side of the APB crossing
in the other domain through its own synchroniser.

============== =============== ===============================================
reset          minimum low     effect alone
============== =============== ===============================================
``rst_n``      50 ns and five  clears the switch, lanes, top registers and the
               ``pclk`` cycles ``clk`` side of the crossing; an APB access in
                               flight completes with ``apb_pslverr``
``presetn``    50 ns and five  clears the APB slave and the ``pclk`` side of
               ``pclk`` cycles the crossing; an access that has already
                               crossed to ``clk`` completes there, and its
                               answer is discarded
``LANE_RESET`` 1 write         holds one lane and closes its open frames
============== =============== ===============================================

Both clocks must run while either reset is low. ``clk`` must have run
through an ``rst_n`` of the minimum length before the first APB access.
Until then an access can hang and ``irq`` is undefined.

Six-lane cluster
----------------

Release 4.0 is the cluster of release 3.0 with ``N_LANES`` = 6. Port
names, edges and budgets are those of the eight-lane cluster, and the
rules above give the values that depend on the lane count:

=============================================== ============ ==========================
value                                           8 lanes      6 lanes
=============================================== ============ ==========================
``ID`` bits 7:0                                 0x08         0x06
lane windows, refused                           none         0x0C000 - 0x0FFFF
lane bits that read 0 and ignore writes         none         7:6
``ROUTE[e]`` that read 0 and ignore writes      none         ``ROUTE[6]``, ``ROUTE[7]``
source numbers taken as disabled                10 - 15      6, 7, 10 - 15
switch port of ``s_axis0`` and ``m_axis0``      8            6
switch port of ``s_axis1`` and ``m_axis1``      9            7
scan chains K                                   37           29
lane chains                                     0 - 31       0 - 23
top's ``clk`` chains                            32 - 35      24 - 27
top's ``pclk`` chain                            36           28
=============================================== ============ ==========================

The lane bits are those of ``SIMD_MEMBERS``, ``LANE_RUN``,
``LANE_RESET``, ``LANE_STATUS``, ``IRQ_STATUS`` and ``IRQ_MASK``. The
switch-port rows give the switch's own numbering behind the translation.
In ``ROUTE`` you still name the external ports 8 and 9.

Revisions
---------

``ID`` bits 15:8 give the revision of the register answers, so that
software can tell which answers to expect. The field names the answers,
not the mask set: release 3.0 has new masks at both levels and gives
revision 1, as release 1.2 does. The revisions differ only in the ``ID``
value and in the answer to a write to ``LANE_STATUS`` or ``ID``, which has
no effect in either revision.

======== ======== ===== ======== ============ ==============================================
release  grade    lanes revision ``ID``       write to ``LANE_STATUS`` or ``ID``
======== ======== ===== ======== ============ ==============================================
1.1      1.0 GHz  8     0        0x5C1A0008   ignored, completes without ``apb_pslverr``
1.2      1.0 GHz  8     1        0x5C1A0108   refused, completes with ``apb_pslverr``
2.0      1.2 GHz  8     0        0x5C1A0008   ignored, completes without ``apb_pslverr``
2.1      1.2 GHz  8     1        0x5C1A0108   refused, completes with ``apb_pslverr``
3.0      1.0 GHz  8     1        0x5C1A0108   refused, completes with ``apb_pslverr``
4.0      1.0 GHz  6     1        0x5C1A0106   refused, completes with ``apb_pslverr``
1.3      1.0 GHz  8     1        0x5C1A0108   refused, completes with ``apb_pslverr``
2.2      1.2 GHz  8     1        0x5C1A0108   refused, completes with ``apb_pslverr``
3.1      1.0 GHz  8     1        0x5C1A0108   refused, completes with ``apb_pslverr``
4.1      1.0 GHz  6     1        0x5C1A0106   refused, completes with ``apb_pslverr``
1.4      1.0 GHz  8     1        0x5C1A0108   refused, completes with ``apb_pslverr``
2.3      1.2 GHz  8     1        0x5C1A0108   refused, completes with ``apb_pslverr``
3.2      1.0 GHz  8     1        0x5C1A0108   refused, completes with ``apb_pslverr``
4.2      1.0 GHz  6     1        0x5C1A0106   refused, completes with ``apb_pslverr``
======== ======== ===== ======== ============ ==============================================

Release 2.0, the first of the 1.2 GHz grade, was built from the RTL of
release 1.1, so it gives the answers of revision 0. Release 2.1 puts the
change of release 1.2 onto it in the metal layers, so releases 1.2 and
2.1, the current release of each grade, answer alike. Release 3.0, the low-power
version of the 1.0 GHz grade, is built from the RTL of release 1.2 with
its clock gates, so it answers as 1.2 does and behaves alike in every
cycle. Release 4.0 builds the RTL of release 3.0 with six lanes, so it
gives the answers of revision 1, and its ``ID`` differs from that of 3.0
only in the lane count. Software that must
also run on release 1.1 or 2.0 does not write these two registers, or
accepts either answer.

Releases 1.3, 2.2, 3.1 and 4.1 change the lanes of releases 1.2, 2.1, 3.0
and 4.0 in the metal layers, and answer as those releases do. In them a
SIMD master issues an operation that reads the kernel buffer in the cycle
after a ``SWAP``, as Pipeline describes. In the earlier releases the
master's decode also holds such an operation until 8 cycles have passed
since the last ``SWAP`` left the master, as it holds a ``LOOP`` that
counts from the kernel buffer. The results are the same and only their
cycles differ, so ``ID`` does not tell the two apart.

Releases 1.4, 2.3, 3.2 and 4.2 are releases 1.3, 2.2, 3.1 and 4.1 with
new lane masks, and answer as those releases do. In them a fill buffer
preloaded with an odd count keeps its last preloaded sample, as Stream
port describes. In the earlier releases the word that the fill completes
next takes another value in bits 31:0, so software that must also run on
them preloads a fill buffer with an even count. ``ID`` does not tell the
releases apart.
