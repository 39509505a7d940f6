Release 1.2
===========

Release 1.2 is commit ``63de0f8``: the metal-only ECO of the release 1.1
top (``eco_1_2``), which refuses writes to ``LANE_STATUS`` and ``ID`` and
gives ``ID`` the metal revision 1. It patches release 1.1 (commit
``8cfd26c``), which stays the base-layer release: the lanes and every base
layer and metal layer above M3 of the top are those of 1.1.

In a fresh clone of ``63de0f8`` with an empty ``build/``, one command built
both levels of 1.1, applied the ECO, ran the whole sign-off of the lane,
of the 1.1 top and of the patched top under the release bars, under which
nothing may be open, and then the project's checks on 1.1 and on the
patched top::

    make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It started at 22:39 UTC and ended after 3,676 s (61 min); a CI run of the
same code shared the machine for its first 20 minutes. ``make handoff
THREADS=8 LANE_RUN=release_1_2 CLUSTER_RUN=release_1_2`` then ran in the
same checkout.

=================================== ============= =============================
step                                verdict       end (UTC)
=================================== ============= =============================
both levels, the ECO and the views  done          22:44
lane sign-off, ``--release``        SIGNOFF PASS  22:58, 29 passed, 5 N/A
1.1 top sign-off, ``--release``     SIGNOFF PASS  23:18, 30 passed, 4 N/A
ECO sign-off, ``--release``         SIGNOFF PASS  23:39, 32 passed, 2 N/A
``make checks``                     PASS          every check passes
``make checks-eco``                 PASS          every check passes
``make handoff``                    PASS          32 views, lane as in 1.1
=================================== ============= =============================

All three reports give ``release: true`` and nothing left unrun. The
``record`` check passed at each level against ``runs/signoff.csv``: the
lane's and the 1.1 top's rows of ``spare_cells`` and the ECO's rows of
``eco_1_2``. The databases have the sha256 of those runs' builds (lane
``41fe02b54282aa74``, 1.1 top ``a11e6621ae27fb4d``, patched top
``8b504cb9d8d80518``), and the patched top's GDS is the same file as in the
``eco_1_2`` build, so every figure of ``runs/eco_1_2.rst`` holds for this
release.

Last lines of the ECO's verdict::

    PASS  frozen       18 of 18 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 1186 s
    PASS  drc          3 of 3 items passed, 1196 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       1 of 1 items passed, 36 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cluster_eco: 32 passed; not applicable: antenna, rebuilt

The lane's and the 1.1 top's verdicts were
``SIGNOFF PASS lane: 29 passed`` and ``SIGNOFF PASS cluster: 30 passed``,
as in release 1.1. The ECO's stage in this build reported the same terms,
the same four spares of group 13 and::

    masks: 185 cells below the top, 0 differ
    masks: 5 layers changed in all: M1 (19/0) M2 (20/0) V1 (21/0) V2 (25/0) M3 (30/0)

Masks
-----

Against release 1.1, release 1.2 changes five masks of the top: M1, V1,
M2, V2 and M3. M1 changes only by the bottom plates of new V1 vias on the
cells' M1 pins. Every base layer, V3 to M9, and every layer of the lanes
is that of 1.1.

Hand-off views
--------------

``make handoff`` held every lane view to the very file of the release 1.1
hand-off in ``runs/handoff_1_1.tsv`` and marks each one so in the
manifest (``handoff: every lane view is the same file as in
runs/handoff_1_1.tsv``). The top's views come from the patched top:

============================ ====================
view                         sha256 (16 digits)
============================ ====================
GDS                          ``11136a9612378c26``
DEF                          ``253f821abfba87a7``
netlist                      ``dd1533f0fbda82f2``
LEF                          ``21f3cf63028f5b96``
spare cell list              ``f81df8a76609e60b``
Liberty, slow                ``1499637a1ae55d6b``
Liberty, shift mode, slow    ``a5734a41a9732a55``
SPEF (each corner)           ``e6a1a93b27c98666``
SDC, ``func``                ``eb1047d261efd90d``
SDC, ``shift``               ``328b7440d1080a79``
============================ ====================

The manifest lists the other views with their checksums, the models of
both modes at each corner among them. The top's spare list marks the four
spares of group 13 that carry the change as ``used``. The manifest's
header reads ``with uncommitted changes``, because the build redrew
``doc/images/lane_spares.png`` with other bytes; no view depends on it.

Release 1.1 views now
---------------------

The GDS writer now writes no dates, so the release 1.1 record's GDS
checksums do not repeat, while its databases, netlists, LEF and spare
lists do. ``runs/handoff_1_1.tsv`` is the manifest of the 1.1 hand-off
built from those databases at commit ``054d9dd``, and is the base that the
1.2 hand-off holds the lane to.

Known limits of this release
----------------------------

* The revision bit's path is the top's worst setup path, +134.2 ps at SS,
  2.4 ps below the worst of 1.1.
* The lane's worst hold end, a scan hop, reads +8.8 ps at FF, below the
  10 ps that its repair margins aimed to leave, as in 1.1.
* The formal proofs and the extra bench builds read the frozen RTL and
  were not run on the patched copy (Verification plan, Release 1.2 bench).
* The limits of the integration guide (Known limits) apply.
