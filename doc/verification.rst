Verification plan
=================

The cluster is verified at its ports by one self-checking testbench,
``slc_tb`` in ``tb/slc_tb.sv``. It instantiates ``slc_cluster`` with its
default parameters, drives both stream inputs and the APB port, takes both
stream outputs, and compares every output beat (data, ``tuser``,
``tlast`` and order) and every APB answer with a reference model. It never
looks inside the design. The model and the bench were written from the
specification and the interface description only.

Testbench
---------

============================ ===================================================
file                         content
============================ ===================================================
``tb/slc_tb.sv``             clocks, resets, stream sources and sinks, APB
                             master, the twelve runs
``tb/slc_model.sv``          reference model (package ``slc_model_pkg``)
``tb/slc_ucode_pkg.sv``      microcode assembler functions
``tb/bench.f``               file list for the simulator
``tb/run_verilator.sh``      builds the bench once and runs every run
============================ ===================================================

``clk`` runs at ``+period_ns`` (1.0 by default). ``pclk`` runs at 10 ns
from a random offset, so its edges fall at every phase of ``clk``. The
bench drives and samples every port at the falling edge of its clock, so
the result does not depend on the simulator's ordering at the rising edge.

Within a run the two clocks keep their phase, because the bench drives
both with fixed periods. An APB access started at a ``pclk`` edge
therefore reaches the core a fixed number of ``clk`` cycles later, and a
directed part can place a stream beat a chosen number of cycles after
that edge. ``simd_group`` sweeps this offset one cycle at a time to time
a join and a read against the operations that the beat releases, and
``apb`` to time a memory access against the fill of a frame.

The stream sources offer beats at a set rate and keep ``tvalid`` and the
data stable until the transfer. The sinks set ``tready`` at random with a
set rate, or in bursts of 1 to 40 cycles that are either open or closed.
Cycle numbers in the log count rising edges of ``clk``. Throughout every
run the bench also checks that ``scan_out`` stays low and, from the fifth
cycle of a core reset to its release, that ``s_axis*_tready`` and
``m_axis*_tvalid`` are low.

Reference model
^^^^^^^^^^^^^^^

The model is written for the original memories: one 256 x 64 array for the
microcode and one for each stream buffer. It has two levels.

The APB model is transaction-level. It holds every register and memory
word, applies each access, and gives the expected ``apb_pslverr`` and read
data, with a mask for bits that depend on timing (such as
``LANE_STATUS`` while lanes work). The bench applies an access to the
model when the access starts, because the core acts on it before
``apb_pready`` has crossed back.

The stream model is functional. Each beat accepted at ``s_axis`` enters
the switch model, which applies the routes, multicast, the rule that a
route changes only between frames, the discard until ``tuser`` and the
closing beat of a lane reset. A lane model fills its buffers, swaps them
and runs its microcode instruction by instruction, producing the beats it
pushes. The resulting beats at egress 8 and 9 form the expected queues of
``m_axis0`` and ``m_axis1``. The model also checks the microcode that the
bench writes: a register read fewer than seven operations after its write,
or a kernel read of a sample that no one has written, is reported as a
model error, because the outcome would then depend on timing.

The latencies that the interface description fixes are constants of the
model:

=========================================== ======== ======================
latency                                     cycles   checked by
=========================================== ======== ======================
hop, source boundary to destination         4        ``latency``
``sw_in`` to ``sw_out``, waiting kernel     11       ``latency``
``s_axis`` to ``m_axis`` through one lane   19       ``latency``
``s_axis`` through two lanes to ``m_axis``  34       ``latency``
``rd`` written after EX0 in cycle t         t + 6    ``latency``
pushed result on ``sw_out``                 t + 7    ``latency``
SIMD master decode to member EX0            t + 4    not at the ports
=========================================== ======== ======================

Running the bench
-----------------

Run ``tb/run_verilator.sh`` from anywhere in the checkout. It builds the
bench once in ``/var/cache/slc-scratch/bench`` (``SCRATCH`` overrides it)
and runs every run with ``+period_ns=1`` appended, as the sign-off command
does, then prints each run's figures, first errors and verdict, and a
closing line ``N passed, N failed``. To run some runs only, pass their
plusargs, for example ``tb/run_verilator.sh "+test=routes"``. Without
arguments it also runs ``+test=random_programs +ag_base=random +seed=142``,
the seed that showed a status read ahead of the lane; sign-off takes twelve
runs at most, so this run stays outside the designs' plusargs. A single run
of a built bench is ``bench +test=NAME [+reset=KIND] [+seed=N]
+period_ns=1``.

``make bench-answer`` builds the bench with ``tb/slc_cfg_answer_check.sv``
bound into the configuration master and runs every run. The check fails a
run that reaches the branch that sign-off's coverage excludes (see Coverage
exclusion). Sign-off's bench may not reach inside the design, so the check
stays outside it.

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. A run stops with
``BENCH FAIL`` after 40 errors, and its watchdog stops it at about twice
its normal length. The twelve runs take about 11 s of simulation together.

Runs
----

====================================== ====================================================================
run                                    what it does and checks
====================================== ====================================================================
``+test=workload``                     SIMD correlation on every lane: eight taps in ``r0`` to ``r7``,
                                       each 512-sample frame read at every position (4,096 MACs a
                                       frame and lane), one result a frame and lane. Then two streaming
                                       chains of half the lanes each, 512-sample frames at full rate on
                                       both inputs. Prints the throughput figures, then closes both
                                       outputs twice for 3,000 cycles, so that each chain backs up to
                                       its first lane and every lane's 32-beat output queue fills while
                                       results keep arriving.
``+test=latency``                      Hop, lane and write-back latencies, broadcast skew with each lane
                                       in turn as the SIMD master (see below).
``+test=resets +reset=core``           Random traffic through three lanes, ``rst_n`` alone for 50 ns
                                       while the sources keep sending, an APB read during the reset, a
                                       write in the first ``pclk`` cycle after it, every register
                                       against its reset value, recovery of the held beats. Then
                                       ``rst_n`` swept in 1 ns steps over a whole APB access.
``+test=resets +reset=apb``            ``presetn`` alone for 50 ns, swept in 1 ns steps over an APB
                                       write or read, during random traffic that must not be disturbed.
                                       After each reset a read of another register in the first
                                       ``pclk`` cycle, which must return its own value.
``+test=resets +reset=both``           Three random start states, both resets together at a random time
                                       during an access, every register against its reset value; both
                                       resets swept in 3 ns steps over an access; ``rst_n`` with
                                       ``scan_mode`` set.
``+test=frames``                       A kernel of three operations a sample with its loop count from the
                                       kernel buffer, frames of 512, 600, 1100 and 37 samples at full
                                       input rate, ``tready`` at 70%. A second lane reads half of each
                                       frame through a strided address pattern.
``+test=simd_backpressure``            SIMD group on lanes 0 to 3 with lane 1 as master, one result per
                                       two samples, ``tready`` dropped and raised in bursts. Members 1
                                       and 3 fill from ``s_axis1`` at a third of the rate of ``s_axis0``.
                                       Members 2 and 3 feed lanes 4 and 5, which drop the results.
                                       Ends with a frame whose results must leave both ports in the
                                       same cycle.
``+test=simd_group``                   SIMD group on lanes 0 to 5, a frame every 700 cycles. Meanwhile
                                       lane 7 is held in reset (accesses refused), reloaded over APB and
                                       run as an endless counter; memories and ``KBUF``/``FBUF`` writes
                                       are refused while it runs and its registers are not; clearing its
                                       ``LANE_RUN`` bit stops it, and its reset closes the open frame at
                                       ``m_axis1`` with one zero beat. Then members on ``s_axis1`` fill
                                       800 cycles late and the master must wait for them. Last, lane 0
                                       swaps on every one-sample frame as master and sole member, and each
                                       other lane joins the group 6 times for one APB write. A ``SWAP``
                                       already on its way reaches it with an empty fill buffer and must
                                       leave its kernel buffer valid (``KBUF`` read back). Then lane 2
                                       joins for one write while a one-sample frame, sent 0 to 39
                                       cycles after the ``pclk`` edge before the write, lets the
                                       master's ``SWAP`` go. With lane 2's fill buffer preloaded full,
                                       the first offset at which lane 2 swaps is the first whose
                                       ``SWAP`` reaches it. At that offset and the next three the
                                       ``SWAP`` meets an empty fill buffer, and ``KBUF`` must read back
                                       unchanged. Last, lane 1 is master of members 0 and 3, and a read
                                       of member 0's kernel buffer crosses while a burst of kernel
                                       reads begins in member 0 with its first operation, moved one
                                       cycle per offset over 60 offsets. A read may be refused or complete, but a completed read
                                       returns the stored word, the results must match the model, and
                                       the sweep must pass from a refused read to a completed one.
``+test=apb``                          Every top and lane register written and read back, HALT on every
                                       lane with ``IRQ_STATUS``, ``IRQ_MASK`` and ``irq``, writes to
                                       read-only registers, unmapped addresses, partial strobes, lanes
                                       held in reset and the first
                                       access after their release, the same words of both stream
                                       buffers and the microcode written and read back in every lane,
                                       stream buffers written in halves and read back, both buffers
                                       preloaded through ``KBUF`` and ``FBUF`` and run, a write during
                                       ``rst_n``. Last, stopped lane 0 takes a five-sample frame while
                                       an APB read of word 200 of its fill buffer crosses, the frame
                                       sent 30 to 69 cycles after the ``pclk`` edge before the read,
                                       then the same with a high-half write. The access must complete,
                                       every sample must read back from the buffer, and the lane, run
                                       after each frame, must push the frame as the model predicts.
``+test=stream_random``                Pass-through with ``tready`` = 1,1,0,1,1 repeated, then random
                                       ``tvalid`` and ``tready`` at all four ports; multicast from
                                       ``s_axis0`` to both outputs while ``s_axis1`` has no egress and
                                       must stall; a lane chain in which lane 0 also feeds ``m_axis1``.
``+test=routes``                       Egress 8 moved from ``s_axis0`` to ``s_axis1`` in the middle of a
                                       600-beat frame; a disabled source number; lane 2's source moved
                                       from lane 3 to lane 4 in the middle of a frame; lane 5 reset with
                                       half a 600-sample frame out, then its remaining beats dropped.
                                       Then each lane in turn is held in ``LANE_RESET`` while a frame
                                       is offered to it; the frame must wait in the switch and come
                                       out after the release. Then each lane is reset with four beats
                                       of an open frame held at its closed output and restarted at
                                       once, so that its next frame's ``tuser`` beat must wait behind
                                       the pending closing beat. Then a four-beat frame fills the output
                                       stages of egress 8, and then of egress 9, behind its closed port
                                       before the egress moves to lane 0, whose ``tuser`` beat must then
                                       wait for room. Last, lane 0 feeds one output, and the other
                                       egress, full behind its closed port, moves to lane 0 20 beats
                                       into a 300-beat frame. It discards the rest of the frame, which
                                       must reach the open port within 1,000 cycles. Both ports take
                                       each role once.
``+test=alu``                          Accumulator saturation with 256, 257 and 512 full-scale terms,
                                       saturation back to exactly -1 and to the negative limit, a sum of
                                       exactly -2^39 in each part from a base with bit 20 set, ``MUL``
                                       and ``MULR`` at full scale, HALT and ``irq``, on every lane (two
                                       lanes at a time, the even one on port 0 and the odd one on port
                                       1). Lane 0 then checks a restart that needs a new rising edge of
                                       ``LANE_RUN``. Last, a different random program on every lane,
                                       two at a time with ``tready`` in bursts, using all 16 registers,
                                       every opcode, classes 4 to 15, loops nested on one end address,
                                       counts of 0 and from the kernel buffer, and a random address
                                       pattern with ``AG_COUNT`` of 256 or more in half the lanes,
                                       then the same on lanes 4 and 5 with a random ``AG_BASE``.
                                       Then, in every lane, all 16 registers written and pushed back
                                       twice (the second time complemented, in reverse order), and a
                                       512-sample frame read 768 times with ``AG_COUNT`` of 256 or more,
                                       so that the inner count wraps twice. Last, in every lane, a
                                       ``LOOP`` that counts from the kernel buffer stalls with a ``LOOP``
                                       of another number behind it, and loop 3 runs 4,097 times.
====================================== ====================================================================

Review findings and the runs that cover them
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==== =================================================================== ====================================
id   case in the design review                                           run
==== =================================================================== ====================================
R1   kernel slower than the input, 512-sample and over-long frames       ``frames``
R2   ``tready`` low in bursts during a SIMD kernel                       ``simd_backpressure``
R3   SIMD compute rate                                                   ``workload``
R4   SIMD group on lanes 0 to 5 while lane 7 is reset and reloaded       ``simd_group``
R5   stream buffer preload in halves, partial strobe refused             ``apb``
R6   ``tready`` = 1,1,0,1,1 and random handshakes at every port          ``stream_random``
R7   accesses to a lane in reset, after its release, during ``rst_n``    ``apb``, ``resets``
R8   route change and lane reset in mid-frame, ``rst_n`` in mid-traffic  ``routes``, ``resets +reset=core``
R9   256, 257 and 512 full-scale terms                                   ``alu``
S1   members whose fills complete at different times                     ``simd_backpressure``,
                                                                         ``simd_group``
S2   route change between frames, discard until ``tuser``, closing beat  ``routes``, ``simd_group``
S3   600-sample frame through a 512-sample buffer                        ``frames``
S4   run control in the top, refusals while running, stopping a loop     ``simd_group``, ``apb``
==== =================================================================== ====================================

Figures
-------

========================================= ============================================ ==============
FIGURE line                               how it is measured                           goal
========================================= ============================================ ==============
``lanes``                                 the ``ID`` register                          6 to 8
``simd_cmacs_per_kcycle``                 MACs of two frame intervals over all lanes,  990 per lane
                                          divided by the cycles between the first
                                          and third result at ``m_axis0``
``stream_samples_per_kcycle``             transfers in a 4,000-cycle window after the  990
                                          chains are full, the least of the four
                                          ports
``hop_latency_max_cycles``, ``_min_``     see below                                    max 6, equal
``broadcast_skew_cycles``                 see below                                    0
========================================= ============================================ ==============

Hop latency
^^^^^^^^^^^

A hop's latency is counted from the cycle in which a beat is accepted at
its source boundary to the first cycle in which it is valid at its
destination boundary, with ``tready`` held high. The boundaries are the
stream ports and the switch side of each lane's ``sw_in`` and ``sw_out``
ports. The ``latency`` run measures four kinds of hop:

============== ========================================= =========================================
kind           traffic                                   boundaries
============== ========================================= =========================================
west to east   24-beat frames, all four port pairs       ``s_axis`` to ``m_axis``
west to lane   one-sample frames into every lane         ``s_axis`` to the lane's ``sw_in``
lane to lane   one-sample frames through lanes a and     lane a's ``sw_out`` to lane b's ``sw_in``
               b = a + 3 (mod 8), for every a
lane to east   one-sample frames out of every lane       the lane's ``sw_out`` to ``m_axis``
============== ========================================= =========================================

The run prints each kind's minimum and maximum, and the figures
``hop_latency_max_cycles`` and ``hop_latency_min_cycles`` are taken over
all four kinds.

The sign-off bench may not reach inside the design, so it sees the lane
ports only through the stream ports. There the run checks the total
T1(k) of a one-sample frame through lane k against 19 cycles and takes
the two outer hops of lane k as their sum T1(k) - 11, where 11 is the
lane latency of the interface description. It splits the sum evenly (the
lower half to west to lane), and takes the lane-to-lane hop as
T2 - 22 - west-to-lane(a) - lane-to-east(b), where T2 is checked against
34 cycles. Note that a design whose west-to-lane and lane-to-east hops
differ but add up to 8 passes these checks.

To measure the lane ports, run ``make bench-lanes``. It builds the same
bench with ``tb/slc_lane_monitor.sv``, a monitor bound into every
``slc_lane`` that logs the valid and ready handshakes of its switch ports,
and runs ``latency``. The run then takes every hop of every beat from the
logs, checks each against 4 cycles, and fails if a kind has no hop or a
lane logs a different number of beats than the ports. The monitor is not
in the sign-off bench, and CI does not run it.

On the current RTL both builds give 4 cycles for every kind. The sign-off
build measures 96 west-to-east beats and takes the other kinds from 8
lanes and 8 lane pairs; ``make bench-lanes`` measures 96, 40, 16 and 40
beats of the four kinds. To see the monitor fail, a scratch copy of the
switch was given one more skid buffer at every lane ingress and none at
every lane egress, so that west to lane takes 3 cycles and lane to east 5.
The sign-off build's ``latency`` run still passes with both figures at 4,
while ``make bench-lanes`` fails::

    ERROR cycle 4265: s_axis0 to lane 0: west to lane hop of 3 cycles, model 4
    ERROR cycle 4265: lane 0 to m_axis0: lane to east hop of 5 cycles, model 4

Broadcast skew
^^^^^^^^^^^^^^

Every lane is a SIMD member, and each lane in turn is the master. A
one-sample frame goes to every lane, and the master's kernel adds the
sample to a zero register and pushes it. The master's output goes to
``m_axis0`` and the next lane's (k + 1 mod 8) to ``m_axis1``. The skew is
the difference in cycles between the same result at the two ports, with
the outputs open.

Write-back timing
^^^^^^^^^^^^^^^^^

A lane runs straight-line code: ``LDI r1`` at EX0 in cycle t, then reads
of ``r1`` in cycles t + 5, t + 6 and t + 7, each pushed. The first must
return the old value and the other two the new one, and the three pushes
must leave in consecutive cycles. The lane latency of 11 cycles checks the
push at t + 7.

SIMD broadcast latency
^^^^^^^^^^^^^^^^^^^^^^

The master sends an operation in reaction to the ports only through
``SWAP``, which waits for the group's fill flags, and the interface
description does not fix that round trip. The bench therefore cannot
separate the four cycles from master decode to member EX0 at the ports. It
prints the SIMD frame latency (from the ``s_axis`` transfer to the result
at ``m_axis``, 32 cycles at present) for every member and checks that the
members agree.

Decisions where the interface description is silent
----------------------------------------------------

The model makes these choices. A run that depends on one of them is named.

* A pushed beat carries ``tuser`` if sample 0 of a buffer marked first was
  read since the previous push, and ``tlast`` if its last sample (count -
  1) of a buffer marked last was read (``frames``, ``alu``).
* SIMD programs use fixed ``LOOP`` counts. The master's decode holds a
  ``LOOP`` that counts from the kernel buffer after a ``SWAP`` (interface
  description, Pipeline), and no run checks that wait.
* After a reset the kernel buffer counts as released, so the first full
  fill buffer changes owners in streaming mode without a ``SWAP``. In SIMD
  mode buffers change owners only on ``SWAP``.
* The fill drops beats until ``tuser`` only after a reset. A beat without
  ``tuser`` after a ``tlast`` starts a buffer whose first flag is 0.
* The model starts a discard until ``tuser`` whenever a route value takes
  effect, also one that names the source in effect, where the design
  changes nothing (interface description, Stream switch). The two differ
  only if a beat without ``tuser`` then reaches that egress. ``ROUTE``
  reads back the value written, not the one in effect.
* A refused read returns 0, also when ``rst_n`` cut the access. A
  completed write to a lane answers ``apb_prdata`` = 0 (checked on every
  write), because the lane's answer register holds 0 for writes.
* An access started in the first ``pclk`` cycle after ``rst_n`` rises may be
  refused or completed, and a refused one has no effect. An access cut by
  ``rst_n`` must answer ``apb_pslverr`` if rst_n fell 30 ns or more before
  its end. The first access after ``presetn`` must complete normally.
* An access cut by ``presetn`` may or may not have taken effect; the bench
  reads the register back and accepts either the old or the new value.
* A memory access that reaches a SIMD member whose ``LANE_RUN`` bit is
  clear, in the cycles in which the member turns busy, may be refused or
  completed. The access rules of the interface description refuse it
  while ``lane_running`` is set, but do not say in which cycle that is
  judged. The bench accepts both outcomes, and checks that a completed
  read returns the stored word and that the member's results do not
  change (``simd_group``).
* SIMD members need no ``LANE_RUN`` bit; only the master is started.
* ``LDI`` never reads the kernel buffer, even with bit 31 set.
* ``MACC`` takes conj(B) at full width, so a Q part of -32768 becomes
  +32768 before the product.
* The ``PC`` field of ``STATUS`` is compared only after ``HALT``; elsewhere
  it depends on timing.
* A ``KBUF`` write is not assumed to restart the address generator. The
  bench preloads buffers only into a freshly reset lane with
  ``AG_BASE`` = 0, where both readings agree.
* Register file and accumulator contents after a reset are not assumed.
  Every program loads the registers and clears the accumulators it reads.
* Random programs in ``alu`` run once with ``AG_BASE`` = 0 and once with a
  random ``AG_BASE``. In the second pass each program first reads a
  one-sample frame at sample 0 and swaps, so that a result with ``tuser``
  passes the discard that follows the route change, and only then is
  ``AG_BASE`` drawn. Because the model runs ahead of the design, the bench
  waits until each lane's ``STATUS`` run bits and buffer flags agree with
  the model before it compares them (record "Random programs with a random
  AG_BASE" in ``runs/``).
* The switch leaves ``rst_n`` at the fifth ``clk`` edge after the release
  (two synchroniser stages and two registers). A beat taken at a port
  before then is counted as lost.

Not covered
-----------

* An access in the core cut by ``presetn``, which the documented clocks
  rule out (see Coverage exclusion).
* The SIMD broadcast latency of four cycles. The split of a lane's two
  outer hops is measured by ``make bench-lanes`` (see above), which CI runs.
* Scan shift. ``scan_en`` is held low; the scan simulation is separate.
* A lane count other than 8 in the locked bench. It reads ``N_LANES`` from
  ``ID`` and sizes most runs by it, but ``simd_group`` uses lane 7 and the
  scan ports are tied at 37 bits. The six-lane bench of release 4.0 is
  this bench with ``eco/six_tb.patch`` applied to a copy: the last lane,
  ``n_lanes`` - 1, takes lane 7's place in ``simd_group``, ``scan_in``
  takes the port's width, and the patch's header lists every literal lane
  number of the bench and why each stays. ``make bench-six`` runs it on
  the six-lane list and ``make bench-six-eight`` on release 3.0's list,
  where it does what the locked bench does.
* A high-half write with no low half before it, and ``NOP``, ``SWAP`` or
  opcodes 13 to 15 with the write or push bit set.
* A lane reset while beats that the lane pushed still wait in the switch,
  and a release from ``LANE_RESET`` while the lane's ``LANE_RUN`` bit is
  set. The bench drains or clears them first.
* A ``SWAP`` sent while an earlier one is still waiting for the fill.
* A ``SWAP`` that reaches a SIMD member whose fill buffer is not full
  other than at a join (``simd_group``), for example just after an
  ``FBUF`` write.

Simulator constructs
--------------------

The bench runs in Verilator 5 with ``--binary --timing``. It uses classes
without ``randomize``, queues inside classes, ``$urandom`` and
``$urandom_range`` seeded from ``+seed``, ``fork ... join_none`` and
``fork ... join``, real delays and ``$value$plusargs``. It uses no DPI,
writes no file and overrides no parameter. Beats are kept in small FIFO
objects rather than in arrays of queues, because Verilator 5.046 loses or
repeats entries of an array of queues indexed inside a loop.

Results on the current RTL
--------------------------

Every run passes on the release 1.1 RTL. The figures below come from the
sign-off runs of release 1.1 (``runs/release_1_1.rst``), which run the
bench, coverage and mutants as part of each level's whole sign-off. The
lane's own sign-off judges the lane alone with free inputs, and there its
control mutant 90 survives. It is proved equivalent in the cluster (Lane
mutant 90 after the fix). ``simd_group`` runs 49,285 cycles and ``routes``
43,065, against 24,265 and 39,855 before the timed sweeps. The directed
run ``random_programs +ag_base=random +seed=142`` takes 2.0 s more.

============================= ==================== ====================
check                         cluster              lane
============================= ==================== ====================
line coverage                 775 of 775           483 of 483
branch coverage               417 of 417           281 of 281
mutants over all modules      30 of 30 caught      30 of 30 caught,
                                                   1 proved equivalent
mutants in control logic      20 of 20 caught,     19 of 20 caught,
                              2 proved equivalent  1 proved equivalent;
                                                   mutant 90 equivalent
                                                   in the cluster
============================= ==================== ====================

The cluster's coverage rows come from ``signoff run signoff/cluster.toml
--only bench,coverage`` on the present RTL and bench, with the exclusion
described below. In that run the bench check took 254 s, the build
included, of which the twelve runs took 25.0 s of simulation, and the
coverage check took 266 s beside it. Without the exclusion the same
command gives 777 of 777 lines and 418 of 419 branches. The missed branch
is the ``else`` of ``if (answer_wanted)`` at ``rtl/slc_cfg_master.v`` line
212, an answer dropped because the APB side was reset while the access was
in the core. Sign-off matches an exclusion by its source text, so the
``if`` arm of that line, which every completed access takes, leaves the
count as well. That is why both figures fall by two. The 419 of 419
branches of an earlier table were measured before commit ``3f6feb3``
registered the APB reset on ``pclk``, when ``presetn`` could reach ``clk``
between ``pclk`` edges.

Coverage exclusion
^^^^^^^^^^^^^^^^^^

The configuration master drops the answer of an access if ``apb_ready``
falls while the access is in the core. At the documented clocks no input
does that in RTL simulation:

* The request toggle and the APB reset flag are ``pclk`` flops, and each
  passes a two-stage synchroniser into ``clk``. A reset flag that falls at
  the edge that launches a request reaches ``clk`` in the same cycle as
  the request, which then never starts. One that falls a ``pclk`` cycle
  later arrives ten ``clk`` cycles after the request, and an access leaves
  the core within six.
* A request taken while the core is being reset, before ``core_ready``
  has fallen in ``pclk``, is cleared about 35 ns after ``rst_n`` falls,
  which is before a core reset of 50 ns ends.

In silicon the two synchronisers can resolve a cycle apart, and the branch
then keeps the dropped answer away from the next access. It therefore stays
in the RTL, and the top's sign-off configuration excludes it from coverage
with the reason above.

``make formal-answer`` proves the exclusion with SymbiYosys
(``tests/formal/cfg_answer``). The harness connects the APB slave, the
configuration master, the reset control and each lane's configuration
slave (``slc_lane_regs``) as the cluster does, and the check of
``tb/slc_cfg_answer_check.sv`` is bound into ``slc_cfg_master``. Every APB
input, both reset pins and the lanes' other inputs are free, under these
assumptions:

* ``clk`` at 1 ns, and ``pclk`` at 10 ns from any phase in steps of
  0.5 ns, so that its edges fall between ``clk`` edges or on one.
* Each reset is low over at least four rising edges of ``pclk``, which its
  minimum of five ``pclk`` cycles ensures, also at the start.
* ``scan_mode`` is low.

The proof (``abc pdr``) took 285 s alone and 1,120 s beside a simulator
build. Note that it holds for exactly ten ``clk`` cycles per ``pclk``
cycle. An earlier form that allowed any ``pclk`` slower than 100 MHz
reached the branch. There ``pclk`` held one level for 26 ns while
``rst_n`` was low, a request was taken on the stale ``core_ready`` and
started once the core was released, and ``presetn`` then cut it.

``make bench-answer`` passed all 13 runs with the same cycle counts as
without the check. The runs took 22.3 s together, and the whole target 17
minutes on a busy machine, nearly all of it the build. ``make formal-answer`` also
runs a second task with a 3 ns ``pclk``, which must fail. Neither target
is part of CI, and sign-off's own bench is unchanged. Both checks were
seen to fail on a bad input:

================================================ ================================ ================================================
command                                          bad input                        first failing line
================================================ ================================ ================================================
``make formal-answer``, task ``fast_pclk``       ``pclk`` at 3 ns                 ``failed assertion ...
                                                                                  answer_wanted_when_staged at
                                                                                  slc_cfg_answer_check.sv:24.7-25.110 step 63``,
                                                                                  with ``presetn`` low while an access to lane
                                                                                  0 waits for its answer
``bench +test=resets +reset=apb +period_ns=1``   the bench built with the check   ``[5455000] %Error: slc_cfg_answer_check.sv:25:
                                                 on a scratch copy of ``rtl/``    Assertion failed in
                                                 whose APB reset flag passes a    slc_tb.dut.u_cfg.u_answer_check.answer_wanted_when_staged:
                                                 third synchroniser stage, as     excluded branch reached``
                                                 when the two synchronisers
                                                 resolve a cycle apart
================================================ ================================ ================================================

Before the directed checks of ``alu``, ``apb``, ``routes`` and
``simd_group`` the cluster caught 27 and 20, and the lane 28 and 17. The
whole sign-offs ``lane_signoff_2`` and ``cluster_signoff`` still ran the
bench without those checks and give these earlier scores. The release
run ``clean_signoff`` ran the bench as it was before the three sweeps
below. The checks caught these survivors:

* The operand check for a sum of exactly -2^39 in lane 1's accumulator
  adder (cluster), and the saturation of the Q part (lane), by the sum of
  exactly -2^39 in ``alu``.
* The answer register of lane writes (lane), by the ``apb_prdata`` check
  on lane writes.
* The loop number held in decode while a ``LOOP`` stalls, and bit 12 of
  loop 3's count (lane), by the loop counters in ``alu``.
* Lane 0's ``tuser`` bit inverted in egress 9's discard term (cluster,
  ``rtl/slc_switch.v`` line 100). A discarding egress 9 that cannot take
  a beat then lets lane 0 pop a ``tuser`` beat and holds every other one.
  Egress 8 had the case in ``routes``, but only egress 9 carries the
  mutant. ``routes`` now fills egress 9's stages behind a closed
  ``m_axis1`` before moving it to lane 0, so the ``tuser`` beat enters a
  full stage and is lost, and it multicasts lane 0 past a discarding
  egress in both directions.
* ``~simd`` stuck at 1 in the kernel buffer release of lane 2 (cluster,
  ``rtl/slc_stream_port.v`` line 100), so that a ``SWAP`` at a member
  with its fill buffer not full clears the kernel buffer's valid flag.
  The joins of ``simd_group`` had not met a ``SWAP`` on seeds 1 to 6.
  The join sweep now meets one at the four offsets from 9 cycles, and the
  mutant reads ``KBUF`` with bit 24 clear after each of them.
* ``lane_running`` stuck at 0 in the lane's own busy check (lane,
  ``rtl/slc_lane_regs.v`` line 104). The bench can place a read on a
  chosen ``clk`` cycle relative to a stream beat after all (see
  Testbench). The mutant completes the reads at offsets 24 to 26, in the
  three cycles between the top's check and the lane's after member 0
  turns busy, where the design refuses them. Each of these reads takes
  the stream buffer from a kernel read, and member 0 pushes a wrong
  result. The interface description allows either outcome of the read,
  but not a changed result.

No survivor remains. The sweeps print their outcomes. In the sign-off
run the member read sweep gives, by offset from 0 to 59 (R refused, A
completed)::

    design     AAAAAAAARRRRRRRRRRRRRRRRRRRAAAAAAAAAAARRRRRRRRRRAAAAAAAAAAAA
    mutant 90  AAAAAAAARRRRRRRRRRRRRRRRAAAAAAAAAAAAAARRRRRRRAAAAAAAAAAAAAAA

The first refused span belongs to the burst of kernel reads and the
second to the ``SWAP``, which no kernel read follows within three cycles.

The lane's own sign-off, which runs the bench at the grade's period too,
still leaves mutant 90 a survivor, because there the top's check refuses
the same accesses first. The unit test of the lane registers
(``tests/unit/lane_regs``) drives ``run_command``, ``busy`` and
``lane_running`` one at a time and requires every memory access and
buffer-state write to be refused while any of them is set, and read in the
decode cycle. ``make unit-mutant`` (in CI) runs it on a copy with the
mutant, where 24 of its 342 checks fail, and on the RTL, where all pass.

Each new check was seen to fail once. The mutants were run with the
sign-off's own mutated bench, whose command stands in
``mutants/runs/NUMBER.log.cmd`` of each sign-off run, for example
``mutants/bench0/test=routes.sh +verilator+seed+1
+verilator+rand+reset+1 +test=routes +period_ns=1 +signoff_mutant=14``.
The other bad inputs are faults switched on by a plusarg in a scratch
copy of ``rtl/`` outside the repository, built with the present bench
(``bench +test=NAME +FAULT +period_ns=1``):

====================================== ============================== ============================================
check                                  bad input                      first failing line
====================================== ============================== ============================================
``routes``, ``tuser`` behind egress 9  mutant 14 of the cluster       ``ERROR cycle 40398: m_axis1 beat 1741:
                                                                      got 993cbdb7 , model 680cce9e tuser``
``routes``, past discarding egress 8   lane 0's beats held while      ``ERROR cycle 42255: m_axis1 while egress
                                       egress 8 discards              8 discards behind m_axis0: 266 beats still
                                       (``+bad_hold8``)               expected at m_axis1 after 1000 cycles``
``routes``, past discarding egress 9   the same at egress 9           ``ERROR cycle 43495: m_axis0 while egress
                                       (``+bad_hold9``)               9 discards behind m_axis1: 266 beats still
                                                                      expected at m_axis0 after 1000 cycles``
``simd_group``, ``KBUF`` after a join  mutant 28 of the cluster       ``ERROR cycle 28605: APB read at 0581c:
                                                                      00010001, model 01010001 (compared bits
                                                                      ffffffff)``
``simd_group``, a join meets a SWAP    the broadcast drops ``SWAP``   ``ERROR cycle 40205: simd_group: no SWAP
                                       for lane 2 while lanes 0 and   reached lane 2 during its join at any
                                       2 form the group               offset from 0 to 39 cycles``
                                       (``+bad_swap2``)
``simd_group``, member results         mutant 90 of the lane          ``ERROR cycle 41382: m_axis0 beat 37: got
                                                                      0e45f599 tuser tlast, model 02eb0298 tuser
                                                                      tlast``
``simd_group``, member read data       stream buffer reads inverted   ``ERROR cycle 36605: simd_group: member
                                       in SIMD mode                   read at offset 0 returned f63b0bb7, stored
                                       (``+bad_rdata``)               09c4f448``
``simd_group``, busy edge crossed      every memory access refused    ``ERROR cycle 48568: simd_group: the member
                                       in SIMD mode                   read sweep never went from a refused read
                                       (``+bad_refuse``)              to a completed one``
====================================== ============================== ============================================

Design cases fixed in the RTL
-----------------------------

Two design cases, found with a lane-level bench while the member read
sweep was written, have been fixed in the RTL. A SIMD member with its
``LANE_RUN`` bit clear accepted a memory access checked in the EX0 cycle
of its first operation, and when that operation read the kernel buffer,
the operation got the addressed word instead of its sample. A memory
access to a stopped lane's fill buffer in the cycle in which the fill
wrote a word of an arriving frame took the buffer, and the word was lost.
The lane now refuses memory access from the cycle in which an operation
enters EX0, and an access to the fill's buffer holds the fill for that
cycle.

``simd_group`` checks the first case: the member read sweep no longer
starts its kernel burst with a ``NOP``, so one offset checks the read in
the EX0 cycle of the member's first kernel read. ``apb`` checks the second
case with the fill sweep described under Runs. The lane-level unit test
``tests/unit/lane_findings/run.sh`` (in ``make unit``) checks both at the
lane's ports. It sends the member's first operation from one cycle
before a memory read to two cycles after, and requests a read of the fill
buffer from the cycle of a five-sample frame's first beat to seven cycles
after it.

Each check was seen to fail on a scratch copy of ``rtl/`` from before the
fix, built with the present bench and unit test:

============================================ ==============================================================
command                                      first failing line before the fix
============================================ ==============================================================
``tb/run_verilator.sh "+test=simd_group"``   ``ERROR cycle 41864: m_axis0 beat 40: got f9590cec tuser tlast,
                                             model fc98fbd1 tuser tlast``
``tb/run_verilator.sh "+test=apb"``          ``ERROR cycle 82605: APB read at 00810: 9831b40d, model
                                             c917d5c3 (compared bits ffffffff)``
``tests/unit/lane_findings/run.sh``          ``FAIL at cycle 189: delay 0: member pushed 1 results, first
                                             00000333, expected one of 00000011``, and for the fill
                                             ``FAIL at cycle 528: delay 0: sample 0 reads dead0000, frame
                                             sample 00000064``
============================================ ==============================================================

On the fixed RTL ``simd_group`` passes (``simd_group: 0 errors at cycle
49145``) and so does the unit test's kernel-read case. The member read
sweep gives, by offset from 0 to 59, before the fix and after it::

    before  AAAAAAAAARRRRRRRRRRRRRRRRRRAAAAAAAAAAARRRRRRRRRRAAAAAAAAAAAA
    fixed   AAAAAAAAARRRRRRRRRRRRRRRRRRRAAAAAAAAAARRRRRRRRRRRAAAAAAAAAAA

Offset 27 checks the read in the EX0 cycle of the member's first kernel
read, and offset 48 in the EX0 cycle of the ``SWAP``. The RTL before the
fix completed both, and at offset 27 member 0 pushed a wrong result (its
beat 40 at ``m_axis0`` above).

A beat dropped by the first fill fix
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first form of the fill fix (commit ``3b74e40``) held the fill but
still predicted ``sw_in_ready`` from the fill buffer's full flag alone.
When an access held the fill while the input skid buffer had a beat
waiting, the skid buffer's spare entry filled and its own ready flop fell,
but ``sw_in_ready`` stayed high, so the next beat was accepted at
``sw_in`` and dropped. The frame then closed one sample short, or not at
all if the lost beat carried ``tlast``. The fill checks failed on that
form:

============================================ ==============================================================
command                                      first failing lines on commit ``3b74e40``
============================================ ==============================================================
``tb/run_verilator.sh "+test=apb"``          ``ERROR cycle 83685: APB read at 00810: c917d5c3, model
                                             9f51ac75 (compared bits ffffffff)``, then ``ERROR cycle 84245:
                                             fill access sweep at offset 53: not drained after 500 cycles
                                             (to send 0/0, expected 5/0)`` with lane 0's ``FBUF`` at
                                             ``00010004``: four samples and no ``tlast``
``tests/unit/lane_findings/run.sh``          ``FAIL at cycle 452: delay -1: sample 2 reads fffd0067, frame
                                             sample fffe0066``, and ``50 passed, 6 failed``
============================================ ==============================================================

The stream port now counts a held fill in that prediction
(``head_valid & (full | fill_blocked) & (take | ~skid_ready)``, commit
``c618b98``). On that RTL the unit test gives ``56 passed, 0 failed`` and
``apb`` passes (``apb: 0 errors at cycle 121365``, against 69,705 cycles
before the fill sweep).

Lane mutant 90 after the fix
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Since the fix, the lane takes a memory access only when
``~run_command & ~lane_running & ~busy`` (``rtl/slc_lane_regs.v`` line
108). Mutant 90 of the lane holds ``lane_running`` at 0 in that term and
survives the sign-off, which gives 19 of 20 control mutants caught and 1
proved equivalent (``signoff run signoff/lane.toml --only
bench,coverage,mutants``). The sign-off's own proof takes the lane alone
with free inputs, and there the mutant does change an answer, for example
for a read that reaches the lane in the cycle after ``lane_run`` falls.
Inside the cluster no such access reaches the lane, so no test of the
cluster bench can catch the mutant.

The term decides an answer only for a memory access or a ``KBUF`` or
``FBUF`` write that the lane's slave judges in a cycle with
``lane_running`` set and ``run_command`` and ``busy`` clear. The
configuration master decodes such an access in cycle d and sends it only
if the lane's ``LANE_RUN`` bit is clear and its copy of ``lane_running``,
registered from cycle d - 1, is clear. The lane judges the access in
cycle d + 2. Only a decode writes ``LANE_RUN`` and decodes are at least
three cycles apart, so ``run_command`` is clear from d - 1 and the
sequencer starts and sends nothing from then on. ``lane_running`` in
d + 2 then comes from ``busy`` in d + 1, or from the broadcast flight
registers, whose operations were sent by d - 2 and had already set
``lane_running`` in d - 1. ``busy`` stays set for the seven cycles from
an operation's entry to EX0 to its write-back. If it is set in d + 1 and
clear in d + 2, the last operation entered EX0 in d - 5, so ``busy`` was
set in d - 2 and ``lane_running`` in d - 1, and the master refused the
access. Every access that the term could decide is therefore refused by
``run_command`` or ``busy`` as well, and the mutant is equivalent in the
cluster. This argument leaves out resets of the top and of the lane,
which the proof below lets fall in any cycle.

``tb/slc_lane_access_check.sv`` states this as an assertion that is bound
into every ``slc_lane_regs``: a memory access or buffer write with
``lane_running`` set also sees ``run_command`` or ``busy``. You can check
it two ways:

* ``make formal-lane`` proves it by k-induction (SymbiYosys, smtbmc with
  Yices, Yosys's ``read_slang``) on ``tests/formal/lane_access.sv``, the
  configuration master with 8 lanes driving lane 0. The APB side of the
  crossing, the answers and status of lanes 1 to 7, ``lane_ready``, lane
  0's stream, broadcast and group inputs and both resets are free in
  every cycle after the first. The microcode memory, register file, CMAC
  and stream port are cut out, so their outputs are free too, which only
  widens what the sequencer and datapath can do. The proof passes the
  base case to depth 24 and the induction step, in about 2 s. A cover
  task reaches an access with ``lane_running`` set and ``run_command``
  clear at step 12, so the assertion is not vacuous. ``make test`` runs
  it on every file list (see Proofs on every file list), so CI holds the
  proof.
* ``make bench-access`` builds the cluster bench with the assertion and
  runs all 13 runs. It is not part of the sign-off bench, because that
  bench may not reach inside the design.

============================================ =================================================
run                                          result on the current RTL
============================================ =================================================
``make formal-lane``                         ``successful proof by k-induction``, cover
                                             reached at step 12
``make bench-access``                        ``13 passed, 0 failed``, 9,874 accesses checked,
                                             6 of them with ``lane_running`` set (all in
                                             ``simd_group``, with ``busy`` set)
============================================ =================================================

Both were seen to fail on a scratch copy of ``rtl/slc_cfg_master.v`` in
which the master checks ``LANE_RUN`` alone and not its copy of
``lane_running``:

============================================ =================================================
run on the scratch copy                      first failing line
============================================ =================================================
the proof                                    ``failed assertion ... slc_lane_access_check.sv:
                                             33.7-34.126 step 16``
``simd_group`` with the assertion            ``Assertion failed in
                                             slc_tb.dut.g_lane[0].u_lane.u_regs.u_access_check:
                                             lane 0: memory access or buffer write with
                                             lane_running set and run_command and busy
                                             clear``, at 38,846 ns
============================================ =================================================

Release 1.2 bench
-----------------

Release 1.2 refuses writes to ``LANE_STATUS`` and ``ID`` and reads the
metal revision 1 in ``ID`` bits 15:8 (Interface of the stream lane cluster,
Revisions). The RTL, bench and top unit test of release 1.1 stay as they
are, and the changes are patches in ``eco/`` that ``make eco-src`` applies
to a copy in ``build/eco``. The patched model answers both writes with an
error and gives ``ID`` its revision, and the patched bench checks it:

* every run reads ``ID`` at the start and requires bits 15:8 to be 1;
* ``apb`` writes ``LANE_STATUS`` and ``ID``, requires ``apb_pslverr`` for
  each and reads both back unchanged, then reads ``LANE_RUN``;
* ``simd_group`` writes 0 to ``LANE_STATUS`` while lane 7 runs, requires
  ``apb_pslverr`` and reads bit 7 still set;
* the ``rst_n`` sweep of ``resets`` requires the whole 1.2 ``ID`` value.

On the release 1.1 RTL the patched bench fails ``apb``, ``simd_group`` and
``resets`` with the core reset (``runs/eco_1_2.rst`` gives the lines).
``signoff/cluster_eco.toml`` runs the patched bench, its coverage and the
cluster's mutants on the patched RTL, and CI runs its function checks.
The sign-off's random draw of mutants is over the whole cluster, so
``make eco-mutants`` plants seven mutants in the new logic and requires
the patched top unit test (``make eco-unit``) to catch each; it does.

The extra bench builds (``bench-access``, ``bench-answer``,
``bench-lanes``) read the frozen RTL and were not run on the patched
copy. The formal proofs run on it (see Proofs on every file list).

Release 2.1 bench
-----------------

Release 2.1 applies the same three patches to a copy of the 1.2 GHz
grade's file list, bench and top unit test in ``build/eco_1200``
(``make eco-src-1200``). ``signoff/cluster_1200_eco.toml`` runs the patched
bench at ``+period_ns=0.833``, its coverage and the cluster's mutants on
that copy, and CI runs its function checks. ``make eco-unit-1200`` runs the
patched top unit test on the grade's copy, and ``make eco-mutants`` plants
the seven mutants in both copies and requires the unit test to catch each.

Release 3.0
-----------

Release 3.0 adds clock gates to the lane (the plan's Low-power release
section) and must keep every output's value in every cycle. Its checks:

* The locked bench runs unchanged on the 3.0 list without the register
  patch (``make bench-lp``, in ``build/lp_bench``, where each overlay
  stands in for its base file under ``rtl/``): 13 of 13 runs pass.
* The 3.0 levels sign off with release 1.2's bench patch on the patched
  copy in ``build/eco_lp`` (``make eco-src-lp``), with coverage and the
  cluster's mutants, and CI runs both levels' function checks.
  ``make eco-src-lp`` stops if an overlay names a file that the patches
  change, since the copy would then lose the register answers.
* ``make lp-unit`` runs the base datapath and lane beside the low-power
  ones in the four-state simulator under the same random stimulus, 2 M
  cycles each, with resets of one to four cycles at random times, most
  while the gates are stopped. Every bit that the base drives to 0 or 1
  must be equal in every cycle; bits where the base is unknown (SRAM data
  after an edge without enable, outputs before their first load) are
  counted and skipped. After each reset it checks that the accumulators
  read zero and the live flags are set, and four edges later that the M3,
  AC and WB registers hold the values of NOP. ``make lp-gates`` runs the
  routed ``lane_lp`` netlist beside the base lane in the same way.
* ``make lp-mutants`` plants 46 faults in the new enables and requires a
  lockstep bench to fail on each; all are caught. Gates held open change
  power only: the benches pass on those 17, as they must.
* ``make bench-lanes``, ``bench-access`` and ``bench-answer`` run on the
  base list and on the patched 3.0 list; CI runs ``bench-lanes``, so the
  four hop kinds are measured one by one in CI on both.
* ``make eco-mutants`` runs the seven mutants of the register patch on the
  3.0 copy too, and the proofs run on the ``eco_lp`` list.

1.2 GHz grade
-------------

The 1.2 GHz grade is judged by the bench and model of ``tb/`` as they
stand, unchanged. Its sign-off runs every bench run with the grade's file
list and ``+period_ns=0.833``, so ``pclk`` stays at 10 ns and is twelve
core cycles, and every run passed with the figures of the 1.0 GHz grade
(run ``grade_1200``). No grade change adds a register, so the latencies
that the bench measures are unchanged.

Each unit that the grade replaces is proved equal to the base unit by the
equivalence checker (``make grade-equiv``): the base unit's reference
netlist against the grade unit's generic gates, with the same registers,
on ``clk`` after two cycles of reset. A planted fault in one prefix merge
of the adder (``tests/faults/grade_prefix_merge.patch``) makes all three
proofs fail (``make grade-equiv-fault``). The datapath unit test runs on
the grade's files (``GRADE_DIR``), and ``tests/unit/prefix_add`` checks the
adder against ``+`` at 8 bits exhaustively and at 16, 17 and 33 bits with
random and directed carry chains (``make grade-unit``, 440,619 checks).
``make grade-mutants`` plants ten mutants in the adder and in the grade's
carry wiring, and the unit tests catch all ten. Sign-off's coverage and
mutants of the grade are those of the 1.0 GHz grade: 100% of lines and
branches, every random mutant caught, and the lane's control mutant 90
left as in the 1.0 GHz lane and killed by ``make unit-mutant``.

Proofs on every file list
-------------------------

``make formal-lane`` and ``make formal-answer`` run their proofs on each
of the fourteen file lists, each in a folder of its own
(``build/formal_LIST``):

============= ======= ============================================================
list          release files
============= ======= ============================================================
``base``      1.1     ``rtl/``
``grade``     2.0     the 1.2 GHz grade's list (``make grade-rtl``)
``eco``       1.2     the patched copy in ``build/eco/rtl`` (``make eco-src``)
``eco_1200``  2.1     the patched copy of the grade in ``build/eco_1200/rtl``
                      (``make eco-src-1200``, list from ``make eco-rtl-1200``)
``eco_lp``    3.0     the patched copy of the low-power list in ``build/eco_lp/rtl``
                      (``make eco-src-lp``, list from ``make lp-rtl``)
``six``       4.0     the six-lane copy of the ``eco_lp`` list in ``build/eco_six/rtl``
                      (``make six-src``, list from ``make six-rtl``)
``seq_base``  1.3     the ``eco`` list with the sequencer patch in ``build/seq_base/rtl``
                      (``make seq-src``)
``seq_1200``  2.2     the ``eco_1200`` list with the sequencer patch in
                      ``build/seq_1200/rtl``
``seq_lp``    3.1     the ``eco_lp`` list with the sequencer patch in ``build/seq_lp/rtl``
``seq_six``   4.1     the ``six`` list with the sequencer patch in ``build/seq_six/rtl``
``fill_base`` 1.4     the ``seq_base`` list with the fill patch in ``build/fill_base/rtl``
                      (``make fill-src``)
``fill_1200`` 2.3     the ``seq_1200`` list with the fill patch in ``build/fill_1200/rtl``
``fill_lp``   3.2     the ``seq_lp`` list with the fill patch in ``build/fill_lp/rtl``
``fill_six``  4.2     the ``seq_six`` list with the fill patch in ``build/fill_six/rtl``
============= ======= ============================================================

``tests/formal/run_list.py`` writes each list's ``.sby`` from the
committed one. Every file of ``rtl/`` that the committed file names is
taken from the list by its file name, and a unit that only the list has
is added to the files. The grade's lists need ``slc_dp_prefix_add.v``,
because the slang front end resolves every instance, also inside the CMAC
that the lane proof cuts out. The script then runs SymbiYosys and compares
the status of each task with the one expected: PASS for ``prove`` and
``cover``, FAIL for ``fast_pclk``, which must fail at
``answer_wanted_when_staged``. Any other status fails the target,
TIMEOUT, UNKNOWN and ERROR included. These variables set the runs:

==================== ========================================= =====================================
variable             default                                   meaning
==================== ========================================= =====================================
``FORMAL_LISTS``     the 14 lists above                        the lists to run
``FORMAL_JOBS``      4                                         solver processes of one run at most
``FORMAL_TIMEOUT``   3600                                      seconds that each task may take
==================== ========================================= =====================================

To run one list, use ``make formal-lane-LIST`` or
``make formal-answer-LIST``. Each run prints its tasks' results as it
ends, and the aggregate targets print all of them again at the end.

Each proof runs at the lane count of its list. The script reads the
default of ``N_LANES`` in the list's ``slc_cluster.v``, so the six-lane
list is proved at six lanes and every other list at eight. It passes the
count to every read command of the proof's script: ``-G N_LANES`` sets the
RTL modules that the slang front end elaborates as tops, and the macro
``FORMAL_LANES`` sets the harnesses and the bound checks. Every progress
and result line gives the count. The answer proof's checks in
``slc_apb_slave`` and ``slc_top_regs`` stop elaboration when either unit
has another count, and the script fails a run whose model log resizes a
port, which is what a harness of another width than its units gives.

Release 1.2's patch adds the output ``write_refused`` to
``slc_top_regs``. No harness instantiates ``slc_top_regs``: both take
``slc_cfg_master``, whose ports the patch leaves as they are, and the
patched master connects the new port itself. The check that the answer
proof binds into ``slc_top_regs`` uses only the ports that every list
has. The harnesses and the bound checks therefore elaborate unchanged on
every patched list, with no warning.

Note that the grade's lists change no logic that either proof sees. The lane proof
cuts out the CMAC, the only unit that the grade replaces, and the answer
proof reads none of the grade's units. After ``prep``, the models of
``grade`` and ``base`` are the same, as are those of ``eco_1200`` and
``eco``, apart from source locations. The grade's runs still catch a
list that no longer elaborates, and a later change of the grade to a unit
that the proofs read.

The results below were taken with ``make THREADS=8 formal-lane
formal-answer formal-lane-fault formal-answer-fault FORMAL_JOBS=4`` on a
shared machine with a load of three to six, the lists one after another.
The whole command took 40 minutes.

============ ======= ========================= =========== ================================ ===========
list         lanes   ``formal-lane``           wall time   ``formal-answer``                wall time
============ ======= ========================= =========== ================================ ===========
``base``     8       proof passes, cover       1.2 s       proof in 485 s, ``fast_pclk``    485 s
                     reached at step 12                    fails at step 63 in 41 s
``grade``    8       the same                  1.4 s       proof in 302 s, ``fast_pclk``    303 s
                                                           fails at step 63 in 35 s
``eco``      8       the same                  1.3 s       proof in 290 s, ``fast_pclk``    291 s
                                                           fails at step 63 in 35 s
``eco_1200`` 8       the same                  1.4 s       proof in 330 s, ``fast_pclk``    330 s
                                                           fails at step 63 in 36 s
``eco_lp``   8       the same                  1.3 s       proof in 544 s, ``fast_pclk``    544 s
                                                           fails at step 63 in 37 s
``six``      6       the same                  1.3 s       proof in 308 s, ``fast_pclk``    309 s
                                                           fails at step 63 in 54 s
total                ``make formal-lane``      7.9 s       ``make formal-answer``           2,262 s
============ ======= ========================= =========== ================================ ===========

The answer proof's time follows the machine's load more than the list,
since ``base`` and ``grade`` read the same files and took 575 s and 223 s.

The four lists of releases 1.3 to 4.1 were run later with
``FORMAL_JOBS=2``, one after another, beside sign-off runs (run
``seq_eco``). ``formal-lane`` passed on each in 1.6 to 3.0 s and
``formal-lane-fault`` failed the proof on each, as it must. The answer
proof passed in 859 s (``seq_base``), 931 s (``seq_1200``), 258 s
(``seq_lp``) and 657 s (``seq_six``), and ``fast_pclk`` failed at step 63
on each. The sequencer patch changes no unit that the answer proof reads.

The four lists of releases 1.4 to 4.2 were run later (run
``fill_reload``), ``formal-lane`` and ``formal-lane-fault`` with
``FORMAL_JOBS=2`` one after another, and the answer proofs two lists at a
time with ``FORMAL_JOBS=2`` beside a release run and a CI dry run.
``formal-lane`` passed on each in 1.8 to 2.4 s and ``formal-lane-fault``
failed the proof on each, as it must. The answer proof passed in 706 s
(``fill_base``), 617 s (``fill_1200``), 896 s (``fill_lp``) and 325 s
(``fill_six``), and ``fast_pclk`` failed at step 63 on each. The fill
patch changes no unit that the answer proof reads, and the lane proof cuts
out the stream port.

``make formal-lane-fault`` shows that the lane proof can fail on every
list. It copies each list's RTL to ``build/formal_fault/LIST``, applies
``tests/faults/lane_access_running.patch``, in which the configuration
master checks ``LANE_RUN`` alone and not its copy of ``lane_running``, and
requires the ``prove`` task to fail. It did on all six lists, at the
same assertion and step as on the scratch copy of ``rtl/`` above
(``failed assertion ... slc_lane_access_check.sv:33.7-34.126 step 16``),
in 7.7 s together. The answer proof is seen to fail on every list by its
``fast_pclk`` task.

Fill after a preload with an odd count
--------------------------------------

Releases 1.4, 2.3, 3.2 and 4.2 keep a preloaded sample that shares its
word with the fill's next sample (interface description, Stream port). The
datapath unit test (``tests/unit/datapath``) checks it in its last case,
``[odd preload]``, which ``eco/fill_unit.patch`` adds on each release's
copy; ``make fill-unit`` runs it on the four patched copies (the 1.2 GHz
grade's with its adders, the low-power and six-lane copies with the
low-power stream port, buffers and CMAC) and the lane control unit test
beside it, and CI runs the target.

Each round of the case preloads count samples into the fill's buffer over
the configuration port, with the word that holds sample count - 1 written
whole and the other half left to the fill, writes ``FBUF`` with that count
and first set, and sends one frame of 1 to 6 samples. It then checks that
``FBUF`` reads count plus length with first, last and full set, and reads
back every word of the buffer: the preloaded samples as written, the
frame's samples after them, and zero in the high half of a last word that
the frame ends on. The rounds cover:

* the case of five samples and a frame of five right after reset;
* the counts 1, 19, 39, 77, 115, 145, 155, 161, 509 and 511, twelve random
  odd counts, and the even counts 2, 4, 100 and 510, with both buffers;
* three orders of the writes: ``KBUF``, the words, ``FBUF``; ``FBUF``,
  ``KBUF``, the words; and the words, ``FBUF``, ``KBUF``, where the
  ``KBUF`` write may hand the fill the other buffer;
* frames that wait in front of a full fill buffer and enter in the cycle
  after the ``FBUF`` write that clears it, and frames sent later.

``make fill-unit`` also applies the test patch alone to copies of the
release 1.3 and 3.1 lists and requires the test to fail there at the
first round. On both it fails with ``ERROR cycle 27874: odd preload:
sample 4 of buffer 1 reads 5a932735, wrote 7b537c5a (5 preloaded, 5
streamed, order 0)``, 24 errors in all. On the patched copies the test
makes 15,012 checks without error.

Sign-off's mutants leave one survivor in each new lane besides the known
control mutant: bit 13 of the reloaded half, when it comes from buffer 0,
stuck at 1 (``fill_low`` in ``slc_stream_port.v``), which the locked bench
never reaches (below). ``make fill-unit`` plants it with
``tests/faults/fill_low_bit13.patch`` in copies of the 1.4 and 3.2 lists
and requires the datapath test to fail at a sample of buffer 0; it fails
with ``ERROR cycle 29388: odd preload: sample 144 of buffer 0 reads
d827a991, wrote d8278991 (145 preloaded, 5 streamed, order 2)``.

The sign-off bench and the reference model are the locked ones. The
bench writes ``FBUF`` with an odd count only with full set, or with a
random value that it writes back to zero at once, so no frame enters a
fill buffer preloaded with an odd count and the sign-off's bench and
gate-level runs do not reach the case. The unit test on the RTL is its
only check, and sign-off's equivalence proof carries it to each layout.
Sign-off's line and branch coverage of the new lanes therefore misses the
two lines in which the held sample takes the reloaded half: 498 of 500
lines and 290 of 291 branches in the lanes of 1.4 and 2.3, and 512 of 514
and 291 of 293 in those of 3.2 and 4.2, whose other missed branch is the
gated accumulators' implicit else of 3.0 (run ``fill_reload``). No
exclusion was written.

Lanes above ``N_LANES``
^^^^^^^^^^^^^^^^^^^^^^^

The six-lane derivative depends on the logic that turns away the lanes a
cluster does not have. The answer proof holds that logic at the list's
lane count with two checks in
``tests/formal/cfg_answer/slc_lane_count_check.sv``, bound into the units
that decide the answers. Each check takes ``N_LANES`` from its unit, so
the same assertions hold at six, seven or eight lanes. The check in
``slc_top_regs`` keeps a model of every top register, built from the
writes alone, and compares every read and every output with it in each
cycle.

========================== ================================ ==============================================================
unit                       assertion                        property
========================== ================================ ==============================================================
``slc_apb_slave``          ``absent_lane_refused``          An access that starts in the window of a lane from
                                                            ``N_LANES`` to 7 ends at the next ``pclk`` edge with
                                                            ``apb_pslverr`` and ``apb_prdata`` = 0, and never reaches
                                                            the ``clk`` side.
``slc_apb_slave``          ``present_lane_forwarded``       A mapped access with full strobes to a present lane crosses
                                                            to ``clk`` while the core is ready.
``slc_top_regs``           ``read_answer``                  Every word reads its model. Bits from ``N_LANES`` up of
                                                            ``SIMD_MEMBERS``, ``LANE_RUN``, ``LANE_RESET``,
                                                            ``LANE_STATUS``, ``IRQ_STATUS`` and ``IRQ_MASK`` read 0, and
                                                            a write keeps only its lower ``N_LANES`` bits.
                                                            ``ROUTE[e]`` of an absent lane reads 0 and takes no write.
                                                            ``ID`` reads 0x5C1A, the revision and ``N_LANES``.
``slc_top_regs``           ``lane_outputs``                 The run, hold, group, status and interrupt outputs equal
                                                            the model.
``slc_top_regs``           ``route_enable``,                Switch port p takes ``ROUTE[p]`` below ``N_LANES`` and
                           ``route_port``                   ``ROUTE[8]`` and ``ROUTE[9]`` at ``N_LANES`` and
                                                            ``N_LANES`` + 1. Its egress is enabled only when the entry
                                                            is and names a present lane, which keeps its number, or 8
                                                            or 9, which become ``N_LANES`` and ``N_LANES`` + 1.
========================== ================================ ==============================================================

The revision byte that ``ID`` must give is set for each list in
``tests/formal/formal.mk`` (``FORMAL_REVISION_LIST``). It is 1 on the
lists with the register answers of release 1.2 and 0 on ``base`` and
``grade``.

``make formal-answer-fault`` copies the six-lane list twice, applies one
planted fault to each copy, and requires the ``prove`` task to fail at
the assertion named for that fault. Both faults leave an eight-lane
cluster as it was.

================================= ===============================================================================
patch                             fault and first failing line
================================= ===============================================================================
``six_route_translation.patch``   A route source of 8 or 9 passes to the switch unchanged:
                                  ``failed assertion ... u_regs_check.g_port[7].route_port at
                                  slc_lane_count_check.sv:221.13-221.62 step 201``, in 46 s.
``six_lane_window.patch``         The APB slave takes the window of lane ``N_LANES``:
                                  ``failed assertion ... u_window_check.absent_lane_refused at
                                  slc_lane_count_check.sv:54.7-54.123 step 232``, in 59 s.
================================= ===============================================================================

Seven more faults were each planted by hand in a scratch copy of the
six-lane list, and each failed the ``prove`` task:

============================ ======== ================================================================
failed assertion             time     fault
============================ ======== ================================================================
``read_answer``              44 s     Every route entry has flops, ``ROUTE[6]`` too.
``g_port[5].route_enable``   35 s     A source below 8 counts as a lane.
``read_answer``              3 s      ``LANE_RESET`` reads the absent lanes as held.
``read_answer``              3 s      ``ID`` gives 8 lanes.
``read_answer``              50 s     ``IRQ_MASK`` takes write bits ``N_LANES`` to 1.
``read_answer``              52 s     ``SIMD_MEMBERS`` repeats its low bits above the lane count.
``present_lane_forwarded``   18 s     The APB slave refuses the window of lane ``N_LANES`` - 1.
============================ ======== ================================================================

The lane count is guarded as well. Without ``-G N_LANES``, elaboration
stops at ``$fatal encountered: slc_apb_slave has 8 lanes, the file list
6``, and a harness at eight lanes on the six-lane units without the
checks ended as ``FAIL (port width mismatch)``. Both proofs also passed
on a scratch copy of the six-lane list with ``N_LANES`` = 7, the answer
proof in 366 s.

Two parts of the derivative remain outside the proofs. The configuration
master refuses an absent lane too, but in the harness the APB slave keeps
such a request from reaching it. The cluster's wiring of ``s_axis0`` and
``s_axis1`` to switch ports ``N_LANES`` and ``N_LANES`` + 1 is read from
``slc_cluster`` and not proved.
