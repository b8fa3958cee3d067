Placed timing and the synthesis script
======================================

The first placements of the full slice missed the 1.0 GHz clock by far. The trial on the RTL of
commit 184ac0f at two lanes gave, after repair and detailed placement::

    timing: 3_place func setup WNS -1617.4 ps, TNS -2627818 ps, hold WNS 36.8 ps

The worst path ran from the scoreboard's table head through a chain of about 55 cells, most of
them OR4 and OR5 gates in series, into ``reserved_count``. Two causes were found.

- ABC's default script maps for area. It built every wide OR and prefix tree as a chain of OR4
  and OR5 cells, 40 to 50 levels deep, and ``-D`` on the command line did not change the netlist
  (100, 400 and 1,000 ps gave identical results).
- Some RTL paths were long in themselves: the pick of a parked quad and the pair-move of an
  ambiguous alias quad reached 26 levels.

Fixes, in one round: the RTL of the scoreboard, hold buffer and quad input was restructured so
that no endpoint needs more than 20 levels (commit 489fb31), and the synthesis script now runs
ABC with a script that balances the logic before a delay-driven map (``map -D 400`` with
upsizing and downsizing). The RTL change alone gave -352 ps. With both, the placement of record
(commit 98d6b5a, ``make place-reports THREADS=8``, 12 minutes) gives::

    timing: 3_place func setup WNS -4.7 ps, TNS -7.1 ps, hold WNS 41.1 ps
    timing: 3_place mbist setup WNS -4.7 ps, TNS -7.1 ps, hold WNS 41.1 ps
    timing: 3_place shift setup WNS 7170.6 ps, TNS 0.0 ps, hold WNS 41.1 ps

=======================  ==============  ==============
Figure                   Before (trial)  After (98d6b5a)
=======================  ==============  ==============
setup WNS, func          -1617.4 ps      -4.7 ps
setup TNS, func          -2628 ns        -0.007 ns
hold WNS                 +36.8 ps        +41.1 ps
standard cells           60,335          83,127
cell area (synthesis)    13,600 um2      16,000 um2
=======================  ==============  ==============

The worst remaining path (``excerpts/3_place_func_worst.txt``) runs from ``u_scoreboard.live``
to ``replay_qy`` through 24 cells, within 5 ps of the period. This is inside the 50 ps allowed
at placement. The delay-driven map costs 31% more cells. SLVT is not used (0%).

Not checked in this run: clock tree, routing, extracted parasitics, the FF corner. Timing rests
on placement estimates and on the typical-only SRAM Liberty, derated by 10%, so it is an
estimate.
