Design review
=============

The plan was reviewed against the specification before the RTL was
written. Each finding below came with a failing case, was fixed in the plan
or the design, and names the run that covers it. Testbench runs are named
as ``+test=NAME`` (see the verification plan); layout runs are in
``runs/``.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 512-sample frames with a kernel slower than one sample per cycle: a
       swap on ``tlast`` alone abandons or overwrites the frame the kernel is
       reading, and a frame over 512 samples hangs the lane.
     - serious
     - The fill marks its buffer full on ``tlast`` or the 512th sample, the
       kernel releases its buffer by ``SWAP``, and the buffers change owners
       in the cycle after both. ``sw_in_ready`` is low while the fill waits.
     - ``+test=frames``
   * - R2
     - ``m_axis0_tready`` low for 30 cycles during a SIMD kernel: about 20
       results are in flight with nowhere to go.
     - serious
     - A 32-beat output queue per lane. ``grp_out[1]`` reports room for 16
       beats beyond the results in flight, and the master issues a push
       only while every member has that room.
     - ``+test=simd_backpressure``
   * - R3
     - The group round trip costs 10 to 16 cycles a frame, so a
       one-MAC-per-sample kernel reaches 981 per 1,000 cycles.
     - moderate
     - ``grp_out[0]`` carries the next buffer's full flag, so the master
       sees it while it still issues the current frame. The SIMD figure is
       a compute rate, measured on a kernel with its operands in the
       buffers.
     - ``+test=workload`` (``simd_cmacs_per_kcycle``)
   * - R4
     - Lanes 0 to 5 in SIMD while lane 7 is reset and reloaded: a group AND
       over every lane stays low.
     - moderate
     - Master and member mask are top registers; a non-member counts as
       ready and gets no ``bc_in_valid``.
     - ``+test=simd_group``
   * - R5
     - A 32-bit APB write into a 64-bit word with no write mask overwrites
       the other half, and ``apb_pstrb`` goes nowhere.
     - moderate
     - Low half then high half; the high write commits both. A write with
       a partial strobe completes with ``apb_pslverr``.
     - ``+test=apb``
   * - R6
     - Registering every port at its pin: with ``tready`` = 1,1,0,1,1 the
       decoder receives B0 B1 B3 B3.
     - serious
     - Outputs leave from flip-flops; a ready input passes a few gates into
       the enables of the stage it stops and is never registered again.
     - Murphi model of the hop; ``+test=stream_random``
   * - R7
     - Software holds lane 3 in reset and writes its microcode:
       ``cfg_ack`` never comes and ``apb_pready`` never rises.
     - serious
     - An access to a lane in reset, or during the core reset until
       ``core_ready``, completes with ``apb_pslverr`` without reaching the
       lane.
     - ``+test=resets`` with ``+reset=core``, ``apb`` and ``both``; ``+test=apb``
   * - R8
     - Egress 2 changes source from lane 3 to lane 4 in mid-frame; lane 2
       receives a 600-sample frame and lane 3's held beat goes elsewhere.
     - moderate
     - A route takes effect only between frames at the egress; a lane drops
       beats until ``tuser`` after a reset.
     - Murphi model; ``+test=routes``
   * - R9
     - 512 products of I = -32768 sum to 2^39, which wraps in a 40-bit
       accumulator.
     - moderate
     - Accumulators saturate at plus or minus (2^39 - 1) in the accumulate
       stage.
     - ``+test=alu``
   * - R10
     - The ``cells`` ceilings in the limits are twice the estimates.
     - moderate
     - None to the limit. A netlist that outgrows its outline is caught by
       the utilisation check at the floorplan.
     - Floorplan check in CI
   * - R11
     - A 110 x 92 um lane gives 49.9% utilisation, not 52%.
     - moderate
     - The lane outline is computed from the synthesised area at 52%.
     - Floorplan check in CI
   * - R12
     - Feed points on every M9 strap hide the drop; with real pads the
       drop scales to 3.2% or more.
     - moderate
     - The top is fed from 16 um pads on a 50 um pitch per rail, and the
       M8 and M9 mesh is sized for 1.5% at the full power density.
     - ``ir`` check of ``lane_signoff_2`` (0.185%) and
       ``cluster_signoff`` (0.819%)

Findings of the second review
-----------------------------

These cases were found after the first review. The design was changed
where the case held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Lanes 0 and 1 in a group fill their buffers 20 cycles apart. Each
       full flag is high for one cycle only, so their AND never rises and
       the last frame is never processed.
     - serious
     - In SIMD mode the buffers change owners only on a broadcast
       ``SWAP``. The master issues it while every member's fill buffer is
       full and no ``SWAP`` has left it for 8 cycles; other operations wait
       only for queue room.
     - ``+test=simd_group``, ``+test=simd_backpressure``
   * - S2
     - A route change while the egress is momentarily empty joins half a
       frame to another source's data with no ``tlast`` between them.
     - moderate
     - Each egress tracks whether it is in a frame and changes source only
       between frames. It discards the new source's beats until ``tuser``.
       An egress whose source lane is held in reset closes the frame with
       one beat of zero data and ``tlast``.
     - Murphi model; ``+test=routes``
   * - S3
     - A 600-sample frame fills 512 and 88 samples. A kernel with a fixed
       count of 512 reads 424 stale samples from the second buffer.
     - moderate
     - Each buffer stores its sample count and whether ``tuser`` began it
       and ``tlast`` ended it. A ``LOOP`` can take its count from the
       kernel buffer, and pushed beats carry the frame marks of the samples
       read.
     - ``+test=frames``
   * - S4
     - A lane running an endless loop cannot be stopped over APB, because
       its run bit is in the lane and every access to a running lane is
       refused.
     - serious
     - The run command is a top register (``LANE_RUN``) on a new lane input
       ``lane_run``, and a new output ``lane_running`` reports the state.
       Only memory and buffer-state accesses are refused while a lane runs.
     - ``+test=apb``, ``+test=simd_group``

The second review changed the lane's ports (``lane_run`` and
``lane_running`` were added) and moved the run bit from the lane to the
top. These changes were checked against the cases above.

Risks of the 1.2 GHz grade
--------------------------

These risks come from timing release 1.1 at the grade's period
(``runs/grade_1200_start.rst``), from the first grade builds and from the
ECO of release 2.1 (G8, G9). Each names
the run or check that covers it; ``grade_1200`` is the grade's record.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The ripple adds of the multiply-accumulate (ALU add, product add,
       accumulator and rounding) miss 0.833 ns by up to 126.8 ps, and SLVT
       alone leaves the product add 110.9 ps short.
     - serious
     - Kogge-Stone adders in the grade's ``slc_cmac``, ``slc_dp_acc_add``
       and ``slc_dp_round``, with the same registers and cycles.
     - ``grade_start``, ``make grade-equiv``, ``grade_1200``
   * - G2
     - A replaced unit that differs from the base unit in a corner case
       changes the cycle behaviour that the software relies on.
     - serious
     - Each replaced unit is proved equal to the base unit, and the proof
       is seen failing on a planted fault; the locked bench runs unchanged
       at 0.833 ns.
     - ``make grade-equiv-fault``, ``make grade-mutants``, ``grade_1200``
   * - G3
     - The pin placer weighs each pin's net, and the lane's floorplan sizes
       the core by the cell area, so a new netlist moves pins and outline
       and the grade no longer drops into 1.1's place.
     - serious
     - The grade's floorplans keep 1.1's core sites and place every pin
       from 1.1's final DEF.
     - ``make grade-outline``, ``make grade-outline-fault``
   * - G4
     - The top's egress skid buffers behind ``m_axis*_tready`` miss by
       30.6 ps: the ready fans out to 34 enables and the east egress is
       clocked early.
     - moderate
     - Synthesis and repair at the grade's period.
     - ``grade_1200``, ``make checks-grade`` (flat timing)
   * - G5
     - SLVT for the short paths raises leakage and takes hold margin at
       FF, where the lane keeps only +6.8 ps before any change.
     - moderate
     - SLVT only where synthesis or repair needs it, within the 25% cap;
       hold repaired in both modes with 1.1's margins.
     - ``make checks-grade`` (SLVT share), ``grade_1200``
   * - G6
     - A lane draws about 20% more power at 1.2 GHz, which raises the top's
       drop towards its 1.5% share.
     - moderate
     - The grid of release 1.1 kept; the drop is judged with each lane's
       own power at the grade's clock and the macros at 3.0 mW.
     - ``grade_1200``
   * - G7
     - A grade's settings reach release 1.1's build. A make variable of the
       grade's synthesis once reached 1.1's lane through a shared
       prerequisite and synthesised it from the grade's RTL.
     - serious
     - The grade's file list is private to its own synthesis targets, and
       release 1.1 is rebuilt and held to its database checksums.
     - release 2.0 record
   * - G8
     - Release 1.2's revision bit costs its path about 50 ps, which at
       0.833 ns leaves the grade's top without margin if the spares sit
       far from the lane answer's OR gate.
     - serious
     - The patch is timed in each of the 18 spare groups before any route
       and goes where the setup slack is largest (group 13, +35.8 ps after
       the route).
     - ``make eco-trial-1200``, ``make eco-end-1200``, ``eco_2_1``
   * - G9
     - The router takes a changed net over M4 to M7, or takes off upper
       jogs of changed nets, so that the ECO changes more masks than
       M1 to M3.
     - moderate
     - A keep-out on M4 to M7 for the ECO's route in the channel where it
       climbed, and the lost upper shapes put back as dead metal of their
       own nets; the frozen table holds V3 to M9.
     - ``eco_2_1`` (``frozen``), ``eco/compare_masks.py``

Risks of the low-power release
------------------------------

These risks come from the plan of release 3.0 (the plan's Low-power
release section). Each names the run or test that covers it;
``low_power`` is the release's record and ``power_start`` the breakdown
of release 1.1 before any change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Lane 0, the SIMD master, stands for all eight lanes in the cluster's
       figure, so a saving that holds only on the master overstates the
       cluster's.
     - moderate
     - The same netlist is measured at a member lane, and the cluster's
       estimate is given as one master and seven members beside the
       figure that sign-off counts.
     - ``power_start`` member runs, before and after (``make
       power-start``)
   * - P2
     - The whole-run figure averages reset, loading, drains and stalled
       outputs, so gating idle lanes alone could meet the goal while the
       active power stays.
     - serious
     - Every figure is given over the SIMD window and the streaming window
       as well, for release 1.1, for each lever alone and for 3.0.
     - ``power_start`` window runs, ``make lp-levers``, ``low_power``
   * - P3
     - A synchronous reset behind a new clock gate is missed while the gate
       is stopped, so the registers keep stale state after ``LANE_RESET``
       or the core reset.
     - serious
     - Only the accumulators have a reset behind a gate, and their gates
       open while the reset is active; the live flags of the CMAC pipeline
       are set in reset, so its gates stay open until NOP has passed.
     - ``make lp-unit`` (resets while stopped, state checked after each),
       ``make lp-gates`` on the routed lane, ``make lp-mutants``, and the
       locked bench's reset runs in sign-off's gate simulation
   * - P4
     - A 3.0 overlay of a file that the register patch changes drops the
       answers of release 1.2.
     - serious
     - No overlay touches a patched file, and ``make eco-src-lp`` stops if
       one does; the patched bench's ``ID`` check runs in both 3.0
       sign-offs.
     - ``make eco-mutants`` on the 3.0 list, ``lane_lp`` and
       ``cluster_lp`` function sign-off in CI
   * - P5
     - New gates add clock leaves and scan hops between leaves, raising
       the hold buffers that cost power and area.
     - moderate
     - The banks behind their gates are clocked later, which takes hold
       off their inputs, and the chains are stitched again in leaf order
       after the tree; the hold cells are counted before and after.
     - ``low_power`` (hold cells of both levels)

Risks of the six-lane derivative
--------------------------------

These risks come from the plan of release 4.0 (the plan's Six-lane
derivative section), which builds the RTL of release 3.0 with six lanes.
Each names the run or test that covers it. ``cluster6`` is the top's
sign-off (``signoff run signoff/cluster6.toml``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Setting ``N_LANES`` = 6 on the bench's instance reaches no other
       check, because the bench overrides no parameter and every build
       from the file list takes the RTL's default of 8. The gate-level
       build of the routed six-lane top then stops on a parameter that the
       netlist lacks, and equivalence compares a 37-chain, 10-port RTL
       with a 29-chain, 8-port netlist.
     - serious
     - The six-lane list is a copy of release 3.0's list with one patch,
       which sets the default of ``N_LANES`` in ``slc_cluster`` to 6. Every
       check of both levels reads the copy, and the eight-lane netlists do
       not change.
     - ``cluster6`` design, equivalence and gate simulation,
       ``make six-src`` (stops unless the copy's default is 6)
   * - D2
     - ``simd_group`` resets, reloads and runs lane 7 through fixed masks
       and routes. At six lanes those writes are ignored and the lane gives
       no results, so the bench, gate simulation, coverage and mutants
       fail at both levels.
     - serious
     - The derivative's bench is a patched copy in which the run takes lane
       ``n_lanes`` - 1 and every literal lane number follows the lane count
       read from ``ID``. The patched bench also runs on the eight-lane
       list.
     - ``make bench-six`` (lane 5), ``make bench-six-eight`` (release
       3.0's list, lane 7)
   * - D3
     - Running lock, design, bench, coverage and mutants on both new levels
       adds about 30 to 60 minutes to a CI run of about 96 minutes. The
       runs repeat each other, since the lane's RTL is release 3.0's and
       its bench is the cluster's.
     - moderate
     - CI runs the function group once, on ``cluster6`` (lock, design,
       bench, coverage and mutants), and only lock and design on ``lane6``. ``make signoff`` still runs both levels whole.
     - CI's measured time in the README and the release record of 4.0
   * - D4
     - The answer proof fixes ``N_LANES`` = 8 on every list, so the logic
       that only the derivative uses is never proved: the refused windows
       of lanes 6 and 7, the ignored lane bits, the disabled sources 6 and
       7, and sources 8 and 9 on switch ports 6 and 7. A six-lane APB slave
       that accepts lane 6's window passes the proof.
     - serious
     - The proofs take ``N_LANES`` from the list they prove, and the answer
       proof gains properties for the refused windows, the ignored lane
       bits and the route number translation.
     - ``make formal-answer`` on the ``six`` list, ``make
       formal-answer-fault`` (a planted fault in the translation must fail
       the proof)
