Starting utilization
====================

This trial ran on a copy of release 1.1's synthesis netlist (build of fbdccab, the flow of
aae6a92) at 5 threads, with the stage scripts run one by one in their own build folder, through
placement. The release run that followed is recorded in ``release_1_2.rst``.

Release 1.1 failed ``check-utilization`` on its starting utilization: 55.54% (12,525.5 um2 of
standard cells and 4,990.7 um2 of macros in the 31,539.5 um2 core) against 54% +-1 point. The
outline is fixed at freeze and the logic is not cut, so the question was what the starting
netlist holds. Synthesis (``flow/synth.tcl``) ends its ABC script with ``buffer``, which buffers
fanout without wires or placement, and the synthesis report of release 1.1 lists 4,088 buffers
(2,615 ``BUFx2`` in LVT, 1,371 in RVT, 102 larger). The stock flow takes such buffers out at the
floorplan (``remove_buffers``) ahead of timing-driven placement, and the placement's repair
buffers the nets again on their estimated wires. The floorplan stage (``flow/floorplan.tcl``)
now does the same, keeping the 310 buffers that touch a port, since the scan stage joins each
chain's last flop to its ``scan_out`` buffer.

The first trial passed ``remove_buffers`` a list of instance objects as one argument. The command
then took out all 4,088 buffers (``RSZ-0026 Removed 4088 buffers``), and the scan stage stopped on
the first tied-off port::

    Error: scan.tcl, 205 scan: scan_out[0] has no buffer to take the chain

With the names spread as arguments (``remove_buffers {*}$synthesis_buffers``), the command took
out the 3,778 listed (``RSZ-0026 Removed 3778 buffers``). From the same synthesis netlist, release
1.1 build against the trial (release at 10 threads, trial at 5):

============================================  ===========================  ===========================
Figure                                        Release 1.1                  Synthesis buffers removed
============================================  ===========================  ===========================
standard cells at the floorplan               85,522, 12,525.5 um2         81,744, 12,247.2 um2
starting utilization (``check-utilization``)  55.54%, fails                54.66%, passes
global placement, end: WNS, TNS at SS         -647.7 ps, -96.2 ns          -592.9 ps, -24.3 ns
global placement, wall time                   981 s (10 threads)           457 s (5 threads)
placement, before repair: WNS, endpoints      -649.8 ps, 1,306             -596.7 ps, 1,116
placement, after repair: WNS, TNS             -104.2 ps, -0.50 ns          -114.8 ps, -1.70 ns
placed cells, area, utilization               98,580, 13,456.4 um2, 58.5%  98,284, 13,418.5 um2, 58.4%
============================================  ===========================  ===========================

The placed design comes out at the same size (0.3% less cell area), so the buffers that
synthesis added ahead of placement are bought back by the placement's repair where the wires
need them. The starting utilization now counts the netlist that placement starts from, as the
stock flow counts it. Placement ends 10.6 ps worse on its worst path and 1.2 ns worse in TNS
after its repair, while global placement, which is timing-driven, ended 54.8 ps better and took
half the time. The change went into the release run of ``release_1_2.rst``, which decides
whether the routed design still closes.
