Release 1.0
===========

Release 1.0 is the design, flow and sign-off configuration of commit
``e083ab6``. Its build is that of ``clean_signoff`` (an empty ``build/``
in a fresh clone). After that run, each level's whole sign-off was run
again in the same checkout with the release bars, under which nothing may
be open:

``signoff run signoff/lane.toml --release -j 6`` and then
``signoff run signoff/cluster.toml --release -j 6``.

======= ============= ========== =====================================
level   verdict       wall time  checks
======= ============= ========== =====================================
lane    SIGNOFF PASS  22.5 min   29 passed, 5 not applicable
cluster SIGNOFF PASS  41.9 min   30 passed, 4 not applicable
======= ============= ========== =====================================

Both reports give ``release: true`` and nothing left unrun. Every figure
equals that of ``clean_signoff`` (table there), and the ``record`` check
passed at both levels against ``runs/signoff.csv``.

Last lines of each verdict::

    PASS  mutants      2 of 2 items passed, 1347 s
            note: survivor 90 (control): rtl/slc_lane_regs.v:104: u_seq.lane_running stuck at 0 in '~lane_running', in the logic of u_regs.stopped
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2489 s
    PASS  mutants      2 of 2 items passed, 2510 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off views
--------------

``make handoff THREADS=8 LANE_RUN=clean_signoff CLUSTER_RUN=clean_signoff``
in the same checkout wrote 24 views and the manifest, and passed its own
checks (``handoff: PASS``). The views come from the databases that both
release runs read:

======= =============================== ====================
level   database                        sha256 (16 digits)
======= =============================== ====================
lane    ``build/lane/11_finish.odb``    ``9e85968311b82a98``
cluster ``build/cluster/11_finish.odb`` ``5b1fa69ee738d7b5``
======= =============================== ====================

============================ ============ ====================
view                         level        sha256 (16 digits)
============================ ============ ====================
GDS                          lane         ``901e07d6750eb1cf``
netlist                      lane         ``6d7f7bfef9419acf``
LEF                          lane         ``dac4ff9eb3eecba4``
GDS                          cluster      ``37bcbe20290aa046``
netlist                      cluster      ``366d63ab37101bfb``
LEF                          cluster      ``ce6308cf92febe33``
============================ ============ ====================

The three SPEF files of a level are equal, because one set of RC rules
serves every corner of the kit.

Known limits of this release
----------------------------

The two cases under Design findings in the verification plan were found
after this release. Each loses data on a memory access through the
configuration port, and software can avoid both: access no memory of a
SIMD member while its master may start or broadcast an operation, and no
fill buffer of a stopped lane while a frame may arrive at it.
