Top IR drop: pad rows and lane straps
=====================================

After run ``cluster_gds`` (C9 and C10) the top's static drop was 1.93% on
``VDD`` and 2.01% on ``VSS`` against the top's 1.5%. That run fed the grid
from a pad array centred on the die, with the two rails interleaved by half
a pitch in both directions. Re-running its sign-off IR check on the
rebuilt top of the same grid gave::

    OPEN  ir           1 of 2 items passed, 287 s
            fail drop/VSS: 1.6876 % (at most 1.5), 11.8 mV at g_lane[0].u_lane (50.868, 171.578)

Cause
-----

A drop trial (``make ir-trial-cluster``, ``flow/ir_trial.tcl``) solves the
top's grid with each lane drawing its own power and the feed points that
``flow/feed_points.tcl`` lays. Run in the same solver as the sign-off IR
check, on the sign-off's export of the routed top, it gave 1.41% and 1.69%,
the sign-off figures to 0.01%. The trial on the database after the power
grid stage gives the same figures, so a grid can be judged in about a
minute without routing. It leaves out the top's own cells (2.7% of the
current).

The drop of each lane row follows the distance from the nearest pad row of
the rail to the middle of the lane row, where the lanes draw their current:
about 7 mV at 8.6 um and 11.8 mV at 16.4 um. Scaling one layer's resistance
at a time in the trial split the 11.8 mV on ``VSS``:

.. list-table::
   :header-rows: 1

   * - resistance changed in the trial
     - ``VDD``
     - ``VSS``
   * - none
     - 1.41%
     - 1.69%
   * - M9 halved
     - 1.15%
     - 1.29%
   * - M5 halved
     - 1.15%
     - 1.42%
   * - V5 to V7 (the stacks) taken out
     - 1.06%
     - 1.37%
   * - M8 halved
     - 1.28%
     - 1.57%
   * - V8 taken out
     - 1.33%
     - 1.59%
   * - vertical 1 um M7 straps added at a 6 um pitch
     - 1.40%
     - 1.67%

M9 is already at its widest straps and closest spacing. The lanes' 0.12 um
M5 supply pins carry the lanes' current to the stacks and allow only one
column of cuts in each stack's V5, so they held about a third of the drop.
Extra M7 straps gave nothing, and a 6 um pitch of wide M8 straps gave 47
router violations on M6 in a trial route, from the stacks it adds over the
lanes.

Fix
---

* The lane's M5 supply straps are 0.312 um wide (a width that the M5 rules
  allow) at the same 2.976 um pitch. The lane was rebuilt and signed off
  again (``lane_signoff_2``, SIGNOFF PASS, lane drop 0.185%).
* The feed keeps 16 um pads on a 50 um pitch for each rail, as the plan
  gives it. Both rails now share each pad row and alternate along it, 25 um
  apart, with the first ``VDD`` pad 13 um from the die's west edge and
  8 um from its south edge. The pad rows then lie 7.4 um and 13.6 um from
  the middles of the two lane rows, and ``VDD`` has nine pad columns.
  ``make feed-points-cluster`` prints the 546 feed points for ``[power]``
  of ``signoff/cluster.toml``.

The trial swept the pad array's offset in 5 um steps for three ways of
interleaving the rails, on the grid with the wider lane straps:

.. list-table::
   :header-rows: 1

   * - pad array
     - ``VDD``
     - ``VSS``
   * - as in ``cluster_gds``, rails interleaved in both directions, centred
     - 1.41% (0.12 um lane straps)
     - 1.69% (0.12 um lane straps)
   * - rails alternating by rows, first pad at (13, 13) um
     - 0.86%
     - 1.15%
   * - rails sharing rows, first pad at (13, 8) um (chosen)
     - 0.81%
     - 0.81%
   * - rails interleaved in both directions, first pad at (13, 13) um
     - 0.86%
     - 1.30%

The drop depends on where the SoC's pad array falls on the cluster. On the
final grid, a second sweep over 30 offsets (first pad at x = 13 or 28 um,
y = 8 to 48 um in 10 um steps, each way of interleaving) gave at most 1.51%
on ``VDD`` (first pad at (28, 18) um, rails sharing rows), so only the
chosen offset leaves a wide margin. The integration notes give the pad
positions that the figures assume.

Result
------

The sign-off of the rebuilt top (``cluster_signoff``) gave 0.819% on ``VDD``
and 0.813% on ``VSS``. With the lane's own 0.185%, each rail drops at most
1.00% across both levels, against the 2% of the specification.
