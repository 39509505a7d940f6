Random programs with a random AG_BASE
=====================================

The random programs of ``alu`` kept ``AG_BASE`` at 0. A version that draws
``AG_BASE`` at random stopped with ``BENCH FAIL`` at a lane's ``STATUS``
read. The sweep below reproduced it, and the cause lies in the testbench.

Cause
-----

With a random ``AG_BASE`` the first kernel read is not sample 0, so the
first result carries no ``tuser``. The egress to ``m_axis`` discards until
``tuser`` after its route change, and in most programs no result ever
carries it. The model then expects no beat, ``wait_drained`` returns as
soon as the frame is sent, and the bench reads ``IRQ_STATUS`` and each
lane's ``STATUS`` while the lane is still running its program. The model,
which runs ahead, has already halted or released its kernel buffer. With
``AG_BASE`` = 0 the last result is expected, so the wait covers the whole
program and the fault stays hidden. Seed 142 shows it on lane 4::

    ERROR cycle 91702: APB read at 09808: 0004590d, model 00047505 (compared bits 0007001f)

Lane 4 still runs with its kernel buffer valid (bit 3), while the model
has passed the ``SWAP`` that releases it.

Fix
---

* Each random program now begins with a read of a one-sample frame at
  sample 0 and a ``SWAP``, so that a result with ``tuser`` opens the egress.
  The bench writes the random ``AG_BASE`` after that result has arrived
  and before the 512-sample frame is sent.
* Before it compares ``STATUS`` and ``IRQ_STATUS``, the bench polls each
  lane's ``STATUS`` until its run bits and buffer flags agree with the
  model's, for at most 4,000 cycles.
* ``alu`` runs the random programs on every lane with ``AG_BASE`` = 0,
  then on lanes 4 and 5 with a random ``AG_BASE``. ``tb/run_verilator.sh`` also runs
  ``+test=random_programs +ag_base=random +seed=142``. Sign-off takes
  twelve runs at most, so that run is not in the designs' plusargs.

Sweep
-----

Each entry ran the built bench once a seed, with ``+period_ns=1``.

=============================================== ========== ======== ===================================
runs                                            seeds      failed   first error
=============================================== ========== ======== ===================================
``random_programs +ag_base=random``, before     1 to 300   106      72 ``IRQ_STATUS``, 34 ``STATUS``
                                                                    (9 of them lane 4)
``random_programs +ag_base=random``, after      1 to 400   0
``alu +ag_base=random``, after                  1 to 200   0
``stream_random``                               1 to 300   0
=============================================== ========== ======== ===================================

No run stopped on a lane or timed out, and no model error was seen.
