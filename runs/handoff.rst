Hand-off views of both levels
=============================

``make handoff THREADS=4 LANE_RUN=lane_hold_margin CLUSTER_RUN="cluster_gds C10"``
on a copy of the build of runs ``lane_hold_margin`` and ``cluster_gds`` C10.
The stamps hold the thread count, so every stage of both levels ran again
(about 90 s in all). Every database, netlist, DEF, parasitics file and lane
view came out byte for byte as in the copy. The lane's GDS was merged again
by the present merge script, and differs from the one of the lane's
sign-off only in the properties on its six macro instances (``strmcmp``).
The top's GDS holds the same layout as before.

The top's routed views stopped in the first session, because the router's
``write_timing_model`` leaves out the crossing exceptions that have ``-to``
and warns that the model may then be too tight (Tools, Notes on the
tools). A
session on the routed top found no path from an input, or to an output,
that ends at or starts from the pins of those exceptions (the request and
answer registers, the synchronisers' first stages), while the control paths
from the request registers (150) and into the synchronisers (3) were found.
The exceptions bound register-to-register paths only, which a model does not
hold, so the message now passes in the top's views alone.

A build from a clean checkout of this branch into an empty folder
(``make handoff -j2``, about 2 minutes) gave the same two databases and
every view byte for byte, but for the GDS files, whose layouts ``strmcmp``
finds equal.

The hand-off then passed its own checks (``handoff: PASS``): every view names
its design, LEF, Liberty and netlist have the same ports, the LEF has the
die of the DEF, and each of the eight lanes of the top uses only pins of
``slc_lane``.

======= =============================== ======================
level   database                        sha256 (16 digits)
======= =============================== ======================
lane    ``build/lane/11_finish.odb``    ``1cb36c3074dc1fee``
cluster ``build/cluster/11_finish.odb`` ``5cc3cd8a765ee99b``
======= =============================== ======================

Mean clock arrival at the registers, from ``reports/12_clocks_func.rpt``
(ps, extracted wires, the top's registers without the lanes):

========= ======== ===== ===== =====
level     clock    SS    TT    FF
========= ======== ===== ===== =====
lane      ``clk``  179.9 133.0 106.2
cluster   ``clk``  363.7 269.9 215.9
cluster   ``pclk`` 87.7  63.2  49.2
========= ======== ===== ===== =====

At SS the top's ``clk`` tree reaches the lanes' clock pins at 156.4 ps and
its own registers at up to 392.6 ps, and ``pclk`` its registers at 80.2 to
95.3 ps. The lane's tree reaches its registers and macros at 160.3 to
225.3 ps.

Not run on these views: sign-off, and the project's top scan check, which
stops on this netlist at every scan output (``chain 32 reaches no scan input
or output after 938 flops``), since the trace does not pass the ``scan_en``
gate that the layout puts before each scan output port.

The trace has since been made to pass that gate, and the top's scan shift
simulation passes on the netlist of ``cluster_signoff`` (Project checks,
Scan shift simulation).
