Release 1.1
===========

Release 1.1 is the design, flow and sign-off configuration of commit
``8cfd26c``: release 1.0 with the lane memory-access fix
(``lane_access_fix``), spare cells at both levels (``spare_cells``), the
proof of lane mutant 90's equivalence in the cluster, and the coverage
exclusion of the configuration master's answer-drop branch. Release 1.0
(commit ``e083ab6``) is superseded, because it loses data in two cases of a
memory access through the configuration port (Verification plan, Design
cases fixed in the RTL).

In a fresh clone of ``8cfd26c`` with an empty ``build/``, one command
built both levels, ran each level's whole sign-off under the release bars,
under which nothing may be open, and then the project's own checks::

    make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It started at 18:26 UTC on an otherwise idle machine and ended after
3,186 s (53 min). ``make handoff THREADS=8 LANE_RUN=release_1_1
CLUSTER_RUN=release_1_1`` then ran in the same checkout.

=============================== ============= ==========================
step                            verdict       end (UTC)
=============================== ============= ==========================
both levels to GDS and views    done          18:29
lane sign-off, ``--release``    SIGNOFF PASS  18:48, 29 passed, 5 N/A
top sign-off, ``--release``     SIGNOFF PASS  19:17, 30 passed, 4 N/A
``make checks``                 PASS          every check passes
``make handoff``                PASS          ``handoff: PASS``, 26 views
=============================== ============= ==========================

Both reports give ``release: true`` and nothing left unrun. The ``record``
check passed at both levels against ``runs/signoff.csv``, which holds the
figures of ``spare_cells``, and the databases have the same sha256 as the
build of that run, so every figure of ``runs/spare_cells.rst`` holds for
this release.

Last lines of each verdict::

    PASS  mutants      2 of 2 items passed, 1108 s
            note: survivor 90 (control): rtl/slc_lane_regs.v:108: u_seq.lane_running stuck at 0 in '~lane_running', in the logic of u_regs.stopped
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1598 s
    PASS  drc          3 of 3 items passed, 1764 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    scan: PASS, 37 chains
    xprop: PASS, no control output unknown after reset
    flat timing: PASS (ps)
    targets: PASS
    read levels: PASS, 6 macros, worst 5 levels, at most 6
    slvt share: PASS, both levels
    memory map: PASS

The survivor note is the lane's own sign-off, which judges the lane with
free inputs. The mutant is proved equivalent in the cluster by ``make
formal-lane`` (Verification plan, Lane mutant 90 after the fix).

Hand-off views
--------------

The views come from the databases that both release runs read:

======= =============================== ====================
level   database                        sha256 (16 digits)
======= =============================== ====================
lane    ``build/lane/11_finish.odb``    ``41fe02b54282aa74``
cluster ``build/cluster/11_finish.odb`` ``a11e6621ae27fb4d``
======= =============================== ====================

============================ ============ ====================
view                         level        sha256 (16 digits)
============================ ============ ====================
GDS                          lane         ``e47954f6399e4693``
netlist                      lane         ``77159f62711f89be``
LEF                          lane         ``7a928c3be46bcb42``
spare cell list              lane         ``c2c4160e56c2f43b``
GDS                          cluster      ``439477eb460565c2``
netlist                      cluster      ``4bcb73842f28e1d3``
LEF                          cluster      ``5db86bb258147363``
spare cell list              cluster      ``0e14a50c1efeaacc``
============================ ============ ====================

The manifest lists the other 18 views (Liberty and SPEF at three corners
and SDC of two modes at each level) with their checksums. The three SPEF
files of a level are equal, because one set of RC rules serves every
corner of the kit.

Known limits of this release
----------------------------

* The lane's worst hold end, a scan hop, reads +8.8 ps at FF, below the
  10 ps that its repair margins aimed to leave. Flat timing reads the same.
* The coverage exclusion holds at the documented clocks (``clk`` 1 ns,
  ``pclk`` exactly 10 ns). The proof found the branch reachable with a
  ``pclk`` of 3 ns, and in silicon the two synchronisers can resolve a
  cycle apart, so the branch stays in the RTL.
* The limits of the integration guide (Known limits) apply unchanged.
