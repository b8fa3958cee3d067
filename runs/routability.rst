Routability-driven global placement
===================================

Global placement is the longest step of the CI flow. With ``-routability_driven`` the placer
estimated congestion from its own wire model and went through ten rounds of cell inflation
without reaching its target::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.0671

The same design (commit 489fb31, two lanes) was placed with and without that option, from the same
power grid database, at five threads, and each placed database was routed globally with the
platform's layer adjustment of 0.25 on M2 to M7 to see whether the estimate was real. The run
without the option also had the slew margin of 10% in repair, which acts only after global
placement.

================================  =====================  =====================
Figure                            routability-driven     timing-driven only
================================  =====================  =====================
global placement                  465 s                  376 s
setup WNS, func and mbist         -0.9 ps                -0.2 ps
setup TNS, func                   -1.5 ps                -0.2 ps
hold WNS (SS, ideal clocks)       +41.1 ps               +41.3 ps
global route overflow             0                      0
global route wire length          946,262 um             945,612 um
busiest layer (M2)                46.9%                  46.9%
================================  =====================  =====================

The router found no overflow on any layer either way, so the inflation answered a congestion
estimate that routing does not show, and it cost 90 s of the CI budget. ``PLACE_ROUTABILITY``
is now 0 by default, and the option stays for a design that does congest.

With that setting, the CI part of the flow at ``THREADS=8`` (``build/flow-final``) took 470 s for
synthesis through global placement and the timing of the three modes, 10 s for the floorplan
check (with legalization) and 53 s for ``signoff run --early``. The same database placed in full
gives::

    timing: 3_place func setup WNS -0.2 ps, TNS -0.2 ps, hold WNS 41.3 ps
    timing: 3_place mbist setup WNS -0.2 ps, TNS -0.2 ps, hold WNS 41.3 ps
    timing: 3_place shift setup WNS 7178.4 ps, TNS 0.0 ps, hold WNS 41.3 ps
    place: 96457 cells, 13240.7 um2 of cells, 4990.7 um2 of macros, utilization 57.8%

Not checked: detailed routing, where congestion shows as violations, and whether the two
settings differ there.
