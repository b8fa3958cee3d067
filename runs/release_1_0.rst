Release 1.0: the release run of e916bf1
=======================================

Release 1.0 is to be taken from one clean ``make signoff`` of one commit: the flow, the sign-off
run with ``--record``, the hand-off views and the project's own checks. This record holds the run
of this pass. It did not end, so there is no release 1.0 yet.

The run
-------

``make signoff THREADS=10`` on a clean clone of e916bf1 (flow of 9d6376f, RTL and synthesis of
main) with an empty ``build/``, started at 14:55. The resident memory of every tool process was
sampled every 10 s. Wall times:

==========================  ===========  =========  ===========
Stage                       Started      Wall time  Peak memory
==========================  ===========  =========  ===========
synthesis                   14:55        1 min 41   0.5 GB
floorplan and grid          14:57        1 min 26   1.4 GB
global placement            14:58        11 min 23  1.2 GB
scan stitching              15:10        11 s
placement repair            15:10        10 min 13  1.2 GB
clock tree                  15:20        5 min 32   2.0 GB
tree repair                 15:26        4 min 1    2.1 GB
shift repair                15:30        1 min 11   2.0 GB
first global route          15:32        13 min 44  4.1 GB
second global route         15:46        10 min 43  4.0 GB
detailed route              15:57        stopped    36.8 GB
==========================  ===========  =========  ===========

Up to the second global route the run gave the figures of the sixth pass's trial ``t10t``, which
had the same synthesis and flow: -120.49 ps and -6.03 ns before the first repair, and -42.92 ps,
-0.40 ns and -22.49 ps of hold after the second (``5_1_grt.log``).

Detailed routing
----------------

Violations after each iteration: 40,381, 10,388, 9,238, 1,208, 449, 307, 229, 216, 169, 167,
149, 143, 109, 90, 83, 82, 76 (iteration 16, 17:33), 806, 440, 138, 113, 50, 25, 25, 21, 19, 19,
3, 2, 2, 2, 2 and 1 (iteration 32, 18:10). From there one violation stayed through iteration 52
(18:33): a V4 cut spacing (``Lef58CutSpacingTable``) between ``net9722`` and ``_060835_`` at
(182.42, 50.33) um, in the window at the hold channel's mouth where ``t10t`` and ``p8`` stalled
(``seventh_pass.rst``). Iteration 53, the seventh of the router's stubborn-tile iterations,
started at 18:33 and showed 80% done with that one violation from 18:52 on. The run was stopped
at 19:40, 4 h 45 min after it started and 1 h 7 min into iteration 53, with eleven iterations of the stock 64 still to run, since
it could no longer end, with the sign-off run, the hand-off views and the own checks after it,
inside the session. No sign-off run, hand-off view or own check of this run exists, and
``runs/signoff.csv`` keeps its earlier figures.

Open
----

The release waits for a clean ``make signoff`` that ends within a session. Two changes followed
this run on main. The floorplan's ``TAG_GAP`` (24 um) moves the tag macro away from the hold
macros, which removed the clock detour of ``seventh_pass.rst`` at global route but still leaves
the densest cells at the hold channel's mouth (96% of an 8 um bin on ``t11c``). ``ROUTE_END_ITER``
is now 40 by default, which on this run would have ended detailed routing
at about 18:15, 2 h 18 min in, and a violation that it leaves fails the sign-off's routing check instead of holding the
run. The window at the hold channel's mouth still needs its cells thinned (a density cap there, or
the scoreboard's hold-slot logic placed apart), and none of this has been routed.
