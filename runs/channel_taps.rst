Bank channel width and well taps
================================

The design review found that channels under 14 um get no well taps, so the plan makes every bank
channel 14 um wide. Two floorplans of the same netlist (the synthesis of commit 489fb31) were
made with ``make floorplan BANK_CHANNEL=10`` and ``BANK_CHANNEL=14``, and the rows and taps
between the two macros of each bank were counted.

=================  ======================  ======================
channel            rows in each channel    taps in each channel
=================  ======================  ======================
10 um              124                     248
14 um              124                     248
=================  ======================  ======================

The tool's own summary was the same for both, apart from the number of taps in the open rows::

    [INFO TAP-0004] Inserted 3104 endcaps.
    [INFO TAP-0005] Inserted 1526 tapcells.     (10 um)
    [INFO TAP-0005] Inserted 1504 tapcells.     (14 um)

The flow uses ``TAPCELL_ASAP7_75t_R`` as the end cap as well as the tap, so every row segment
gets a tap at each end, and a channel row of 8 um (10 um less a 1 um keep-out on each side) is
tapped at both ends. The failure that the review describes did not appear with this tool and
these settings. The channels stay 14 um wide, as the plan fixes them, and the floorplan check
holds every channel row to having a tap and every cell to lying within 30 um of one along both
wells, so a narrower channel or other end cap that loses its taps fails the check. The placed
design of commit 489fb31 passed with the farthest cell 12.5 um from a tap, and the planted fault
that removes one channel's taps fails it (``make check-floorplan-faults``).

Not run: a placement with 10 um channels, so whether the channel logic fits in 8 um rows was not
judged.
