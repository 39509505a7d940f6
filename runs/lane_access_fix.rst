Lane memory-access fix and its sign-off
=======================================

Two data-loss cases on configuration-port accesses were found by the
timed sweeps of the testbench after release 1.0 (Verification plan,
Design cases fixed in the RTL). Each check failed on the RTL of the
freeze, so the RTL was changed for them:

* ``rtl/slc_lane_regs.v``: a lane counts as running while its datapath is
  busy, that is from the cycle in which an operation enters EX0. A SIMD
  member's ``lane_running`` rose a cycle later, so a memory access checked
  in that cycle took the kernel buffer from the member's first read.
* ``rtl/slc_stream_port.v``: a memory access to the fill's buffer holds
  the fill for that cycle, and the ``sw_in_ready`` prediction counts the
  held fill, so that neither the arriving word nor the next beat is lost.

Both levels were then built from an empty ``build/`` in a fresh clone of
commit ``036a51b`` (``make flow-lane views-lane flow-cluster`` through
``make signoff``, about 3 minutes), and each level's whole sign-off was
run with ``--record``, since the top's setup slack moved by more than the
record's 2% of the period. The figures in ``runs/signoff.csv`` are those
runs'. The lane was then run again with ``--release``. The top's run with
``--release`` was started on the same build and had not ended when these
results were committed, so it is not recorded here.

=================================== ============= =================
run                                 verdict       time
=================================== ============= =================
lane, ``--record``                  SIGNOFF PASS  26 min
top, ``--record``                   SIGNOFF PASS  54 min
lane, ``--release``                 SIGNOFF PASS  44 min, alongside
top, ``--release``                  not ended     (started 11:47 UTC)
``make checks``                     every check passes
=================================== ============= =================

Before and after
----------------

=========================== ======================== ========================
figure                      release 1.0              fixed RTL
=========================== ======================== ========================
lane synthesised cells      14,216                   14,084
lane hold cells             1,422                    1,482
lane setup at SS (ps)       +47.9                    +56.3
lane hold at FF (ps)        +11.0                    +12.3
lane IR drop                0.185%                   0.186%
lane power (mW)             38.10                    38.07
top setup at SS (ps)        +86.6                    +170.2
top hold at FF (ps)         +12.4                    +10.2
top IR drop ``VDD``         0.819%                   0.820%
top power (mW)              313.3                    313.1
top die                     427.0 x 222.2 um         426.5 x 222.2 um
flat setup / hold (ps)      +46.4 / +8.5             +51.8 / +10.1
SLVT share, lane / top      1.49% / 4.82%            1.07% / 4.74%
mutants, cluster            28 of 30, control 20/20  30 of 30, control 20/20
mutants, lane               30 of 30, control 19/20  30 of 30, control 19/20
=========================== ======================== ========================

The top's worst setup path in release 1.0 ran from ``s_axis0_tvalid`` into
ingress 8's skid buffer. With the new lane views the top was placed again
and that path gained slack; the worst now runs from ``m_axis1_tready``
into egress 9's skid buffer. The lane is 0.11 um narrower, and the top, with four lanes in a row,
0.43 um narrower.

The lane's control mutant 90 (``lane_running`` stuck at 0 in
``u_regs.stopped``, now line 108) survives again on the fixed RTL. The
sweep that caught it saw an access complete while the member had just
turned busy, which the fix now refuses. Whether the mutant can still be
seen at the ports was not analysed, and it stays listed as a survivor.

Last lines::

    PASS  mutants      2 of 2 items passed, 1560 s
            note: survivor 90 (control): rtl/slc_lane_regs.v:108: u_seq.lane_running stuck at 0 in '~lane_running', in the logic of u_regs.stopped
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  mutants      2 of 2 items passed, 2842 s
    PASS  drc          3 of 3 items passed, 3236 s
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
