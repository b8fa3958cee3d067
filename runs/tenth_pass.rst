Tenth pass: the clock tree at global route, and correlation
===========================================================

This record covers the trials run after release 1.1 (``release_1_1.rst``), each on a copy of a
database of that release's build (clean clone of fbdccab, the flow of aae6a92) at 5 threads, with
the stage scripts run one by one in their own build folder. The release run that followed is
recorded in ``release_1_2.rst``, and the change to the starting utilization in ``utilization.rst``.

The clock tree judged at global route
-------------------------------------

``make clock-report`` takes ``CLOCK_PARASITICS=global_route`` to time a globally routed database
on its stored route guides (``estimate_parasitics -global_routing``), and ``make clock-nets``
takes ``CLOCK_NETS_PARASITICS=global_route``. On release 1.1's ``5_1_grt.odb`` the report took
41 s and came close to the routed tree:

=========================  ==========================  ==========================
At SS                      Global route (``5_1_grt``)  Routed, extracted (final)
=========================  ==========================  ==========================
flops                      323.2 to 402.4 ps           316.4 to 409.2 ps
flop mean, skew            351.3 ps, 79.2 ps           346.3 ps, 92.7 ps
SRAM clock pins            265.8 to 316.7 ps           255.4 to 309.6 ps
insertion, skew (all)      402.4 ps, 136.7 ps          409.2 ps, 153.8 ps
=========================  ==========================  ==========================

Two changes were judged this way.

``xb``: the double-width rule on every net of the tree above the leaves. The global route stage
(``flow/global_route.tcl``) gives the rule to the nets that the trunk and the tree's levels 0 to
2 drive. The trial gave it also to every clock net whose loads are all clock buffers or
inverters, 307 nets in all against 20, and ran both global route stages from release 1.1's
``4_cts.odb``. Overflow stayed 0 (40.11% against 40.12% of the resources used), but the tree came
out later:

=========================  ==========================  ==========================
At SS, global route        Release 1.1                 ``xb``
=========================  ==========================  ==========================
flops                      323.2 to 402.4 ps           318.2 to 426.2 ps
SRAM clock pins            265.8 to 316.7 ps           263.1 to 319.9 ps
insertion, skew (all)      402.4 ps, 136.7 ps          426.2 ps, 163.1 ps
setup WNS, TNS at the end  -6.1 ps, -17.4 ps           -29.0 ps, -283.7 ps
hold WNS at the end        -6.1 ps                     -4.4 ps
=========================  ==========================  ==========================

Over the 1,366 nets that a clock buffer drives, the wire delay on the guides changed by +0.02 ps
on average, but single nets moved by up to 17 ps either way as the router chose other paths:
``clknet_4_7_0_clk`` 11.9 to 28.9 ps, ``clknet_4_15_0_clk`` 49.5 to 61.3 ps, ``clknet_2_3_0_clk``
(on the rule in both runs) 23.6 to 34.4 ps, ``clknet_4_8_0_clk`` 45.7 to 32.3 ps. The latest flops
follow the few slowest nets above them, so a change that moves routes shifts the latest flop by
more than the width could gain, and the estimate on the guides does not show whether the width
itself lowers the extracted resistance. The rule was not kept.

``xc``: the tree stage of branch ``clock-insertion`` (``try2`` of ``clock_insertion_study.rst``:
trunk repeated about every 90 um from the port side, the wire repair's buffer ahead of the roots
removed, fourteen registers to a leaf) with the ``xb`` rule, from release 1.1's ``3_place.odb``
through both global route stages. The tree stage's estimate put the latest sink at 352.5 ps with
186 gate delay buffers, and at global route:

=========================  ==========================  ==========================
At SS, global route        Release 1.1                 ``xc``
=========================  ==========================  ==========================
flops                      323.2 to 402.4 ps           297.2 to 391.8 ps
flop mean, skew            351.3 ps, 79.2 ps           330.0 ps, 94.6 ps
SRAM clock pins            265.8 to 316.7 ps           224.6 to 281.7 ps
insertion, skew (all)      402.4 ps, 136.7 ps          391.8 ps, 167.3 ps
setup WNS, TNS at the end  -6.1 ps, -17.4 ps           -48.2 ps, -480.0 ps
hold WNS at the end        -6.1 ps                     +3.7 ps
=========================  ==========================  ==========================

The shallower tree takes 21 ps off the mean and 10.6 ps off the latest flop, but the flops spread
15 ps wider and the SRAM groups come earlier still: three of them (``bank_4_low``, ``bank_5_high``,
``bank_5_low``) hang on the port buffer's net with four or five repeaters, because no tap of the
shallower tree is late enough for them. Setup at the end of global route is 42 ps worse. It was
not kept.

Where the latest flops come from at global route
------------------------------------------------

On release 1.1's ``5_1_grt.odb`` (guides, SS), ranking the 793 clock gates by their latest flop,
the 13 latest (flops at 385.0 to 402.4 ps) all hang below the gates' tree's level-4 net
``clknet_4_15_0_clk`` (17 leaf buffers and a dummy load over 66.8 um). The six latest of them
(391.0 to 402.4 ps) are behind gates that the tree stage padded with one delay buffer each (26.2
to 27.5 ps), on placement estimates that judged them early. Without those buffers they would come
at about 365 to 376 ps, and the latest flop would then be an unpadded gate under the same net at
389.6 ps: taking the padding out where the guides show it late gains about 13 ps at most. On the
tree stage's database the driver of ``clknet_4_15_0_clk`` stands near its loads' centroid (it is
not among the 31 clock nets of four loads or more whose driver lies farthest from it, 14.4 to 42.1
um), so moving tap buffers to their loads does not reach it either. The two nets in series above
those gates, ``clknet_2_3_0_clk`` and ``clknet_4_15_0_clk``, carry 73.1 ps of wire delay on the
guides against 29.4 ps on the placement estimate, while the release record found the same wire
capacitance routed as estimated (21.0 against 20.8 fF on ``clknet_4_15_0_clk``): the delay
follows the route's shape and layers to the far loads.

What the tree needs
-------------------

At global route the flops' mean already stands at 351 ps, the limit for the latest. The
insertion target can therefore not be met by balancing the tree that the tree builder makes: it
needs fewer stages between the pin and the leaves. The plan's budget (trunk 100 ps, H-tree 100
ps, leaves 110 ps) assumes an H-tree of four levels of large buffers to about 16 taps, with the
builder working below them; the tree builder's own H-tree here has six or seven levels of
``BUFx16f`` above the taps (196.7 ps for the latest flop, ``clock_insertion_study.rst``). That
own H-tree is the next change, with short, wide nets above the taps so that the routed delay
follows the buffers rather than the route's shape. It was not built in this pass; a study of it
is on branch ``own-htree`` (record ``own_htree.rst`` there).

Correlation on release 1.1
--------------------------

``make correlate`` (``scripts/correlate.tcl``, joined by the new ``scripts/join_correlation.py``)
on release 1.1's ``6_final.odb`` with the sign-off SPEF at SS, the same netlist both times,
against the fourth pass's figure on the third pass's database:

==============================  ==============================  ==============================
Over the 100 worst endpoints    Third pass (``fourth_pass``)    Release 1.1
==============================  ==============================  ==============================
worst slack, extracted          -235.9 ps                       +3.2 ps (sign-off: +6.2)
estimate against extraction     73.0 ps kinder on average       6.7 ps harsher on average
range of the gap                15.4 to 163.9 ps kinder         21.8 ps harsher to 34.8 kinder
==============================  ==============================  ==============================

Net by net, the extraction held 0.953 times the estimate's signal wire capacitance and 1.009
times its resistance over 47,624 signal nets of at least 0.5 fF. The wire scale factors of
``flow/wire_rc.tcl``, calibrated on the third pass, still hold, and the gap of the fourth pass,
which lay on the old scoreboard's long nets, is gone with them: on release 1.1 the placement
estimate is within 30 ps of the extraction on average (median 7.5 ps harsher), with 34.8 ps
kinder at one endpoint. The worst endpoint is now an input path, ``quad_valid`` into
``u_quad_in.entry[0][163]``. The table is ``runs/excerpts/correlation_100_release_1_1.csv``. The
comparison is on the final netlist, so it measures the wire estimate and not the netlist changes
that the stages after placement make.

``scripts/join_correlation.py`` was run once on an estimate list cut to 50 lines and failed as it
must: ``join-correlation: FAIL 51 endpoints have no estimate``.

Not run
-------

None of the trials was routed in detail or signed off. ``xb`` and ``xc`` were judged at SS alone,
on the guides' estimate, and their shift-mode hold and clock-pin slew were not looked at.
