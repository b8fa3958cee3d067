Testbench, coverage and mutants
===============================

The testbench (``rop_slice_tb``) drives the slice through its four links. The link driver plays
tokens and quads from the scene files in ``tests/cases``, an L2 model answers fills and checks
every fill order and write-back beat against the reference model, and a ring master sends the
register packets and checks every forwarded flit. You run it with ``make bench``, which is
``signoff run signoff/rop_slice.toml --only lock,design,bench``. The scene files are written by
``make cases`` (``model/make_cases.py``).

Runs
----

Each run starts from a random state (see Random starts) and resets the slice with both resets
together, unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - Sustained workload, ``FIGURE samples_per_lane_cycle`` and the release-to-write probes.
   * - ``advance``
     - The workload at twice the token advance, against the rate of the integration rule.
   * - ``blend``
     - Every factor and equation, rounding and write masks against the reference model.
   * - ``order``
     - Ordering per sample, alias pairs with the older quad first, read and write on one word.
       A younger quad that arrives first, at every table entry and 1 to 7 entries above its
       older token, alone and as the first of three tokens with one sequence. Alias pairs whose
       record moves to the older token, whose younger token waits behind allocations, and
       whose pairing meets a retirement or a fill.
   * - ``msaa``
     - 4x MSAA quads, killed quads, slots over several cycles.
   * - ``cache``
     - Misses, evictions, pinned sets, slow fills, write-backs under full traffic, two
       allocations waiting for one set, which must be made oldest first, and the killed quad of
       a waiting token (see Mutants and coverage).
   * - ``hold``
     - Hold buffer and credit, quads waiting for fills, parked quads of one sample decided
       again while the older quad is live (each sample, the older token at every table
       entry), and all 32 hold slots taken by 30 parked quads and an alias pair that uses the
       spare slot. A chain of 16 parked quads at one sample with the token table full, which
       must free one table entry every 14 cycles while 16 quads of other positions are taken
       (see Parked chain in the sign-off list).
   * - ``control``
     - Register map, ring packets, refusals. Power-up with ``ring_rst_n`` alone while the core
       keeps its start state, then ``rst_n`` alone with a write for the slice arriving in it.
   * - ``bist``
     - March timing and results, BIST refused over dirty lines and after a token between a
       flush and the start, and a token offered at 0.5 ns steps around the start.
   * - ``reset``
     - Core reset during a fill and a write-back, ring reset in traffic, both together, and a
       token in the first cycle after each.
   * - ``handshake``
     - Power-up with ``rst_n`` alone while the ring keeps its start state, a batch blended
       without the ring, ``ring_rst_n`` alone, then every reset kind at each of 12 ring edges of
       a write and of a read (72 resets).
   * - ``faults``
     - BIST with faults planted in three SRAM models.

A thirteenth case, ``+test=alias``, is not in the run list, which holds the twelve runs
allowed. It runs in ``make bench-extra`` with the scoreboard review runs (see Findings).

The last ``make bench`` on this branch (``3331dbe``, with the scoreboard mend of ``120b87e``),
which runs ``signoff run signoff/rop_slice.toml --only lock,design,bench``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 39 s
    figures: bench_max_release_to_write_cycles=9 bench_samples_per_lane_cycle=1
             bench_same_sample_loop_cycles=15 bench_bist_cycles=2249

The twelve runs simulated for 6.7 s together, the longest being ``order`` (1.5 s) and ``hold``
taking 0.70 s. The rest of the 39 s is the Verilator build. The same command passed with the same
figures on ``8417290`` (scoreboard of ``2050ef9``, 6.4 s of simulation), ``c13d00a`` (scoreboard
of ``53a4782``), ``59e8546`` and ``a7a1eba`` (scoreboard of ``c8cfdd1``), in 41 to 55 s as the
machine's load varied.

Parked release
^^^^^^^^^^^^^^

The rebuilt scoreboard brings a parked quad back through its pick and read stages, so the
first slot of a quad parked behind a blocker that retires on edge *w* loads on *w* + 5, one
edge later than before (specification, section Ordering rule). The probe of ``order`` and
``msaa`` still took *w* + 4 and printed a release-to-write of 10 cycles for the parked quad,
whose slots take 9. The bench's ``PARKED_RELEASE`` is now 5:

==================  ============================================  ==================================
Probe               Before (RTL of 5875446, scoreboard record)    After (``bf4f633`` to ``8417290``)
==================  ============================================  ==================================
``order``, parked   10 cycles                                     9 cycles
``msaa``, parked    10 cycles                                     9 cycles
workload            9 cycles                                      9 cycles
==================  ============================================  ==================================

The probe's same-sample loop stays at 15 cycles from write to write. Its quads have two issue
cycles, and the blocker retires on its second, so the loop of 14 cycles shows one edge longer.

Random starts
-------------

Every run passes ``+verilator+rand+reset+2`` and ``+verilator+seed+N`` with its own seed, so
every flop, SRAM word and uninitialised bench variable of four-state type starts random. The
bench's ``+random_start`` switches the slice's assertions off until the core reset has acted
(``$assertoff`` at time zero, ``$asserton`` when ``rst_n`` is released) and checks that the
outputs are not all low before the first clock edge. The gate-level check appends its own start
and seed after these, and the last one wins, so its three random starts and its start of all
ones are unchanged.

Each reset is applied at its minimum low time from the interface specification, four
``ring_clk`` periods (20.052 ns with the bench's ring clock, also over eight ``clk`` periods).

===============  =================================================================================
Power-up         Sequence and checks
===============  =================================================================================
together         Both resets from time zero. Used by ten runs.
``core_first``   ``rst_n`` alone, the ring left as it started and sending nothing. A batch of 16
                 quads runs with the blend state's reset values and is judged at the L2 link
                 alone. Then ``ring_rst_n`` alone, every register read back, and a flush writes
                 the batch's lines back for the L2 model to compare (``handshake``).
``ring_first``   ``ring_rst_n`` alone while the core runs from its start state. Twenty packets
                 for other stations must be forwarded. Then ``rst_n`` alone, with a write of a
                 blend control entry taken on the third ring edge after the core has entered
                 reset, which must be answered 3 and have no effect (``control``).
===============  =================================================================================

After every power-up, ``order_ready`` must be first seen high on edge 68 or 69 after ``rst_n``
rises (loaded on *r* + 64, with the synchronizer's one period of spread) and ``quad_ready`` one
edge later. This is checked after every core reset of every run. Once the ring is up, every
register must read its reset value and STATUS must read 0x30 (idle, cache empty). The L2 model
answers nothing before its first reset, and the ring master checks ``ring_out_valid`` low from
the fourth ring edge of every ring reset, the first one included. A reset in each cycle of a
ring transfer is the sweep of ``handshake``, which now follows a random start.

Each new check was seen to fail on a bad input, with the RTL changes made in scratch copies
outside the repository:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bad input
     - First error
   * - ``+random_start`` without Verilator's random start
     - ``a random start was asked for, but every output of the slice starts low``
   * - tag clear starting at set 1
     - ``order_ready first high on edge 67 after rst_n rose, expected edge 68 or 69``
   * - blend constants without a reset
     - ``BLEND_CONST after power-up: register 08 read d35adb63, expected 00000000``
   * - BIST engine without the check at the end of the quiet period
     - ``BIST start with a token on edge 26224 and the order port seen low from edge 26227 to
       28480 ... expected ... a refusal after eight edges``

Flush and BIST (M1)
-------------------

The ``bist`` run tests the rules of the interface specification, section Flush and BIST. After
traffic the cache holds dirty lines, and a BIST start must be refused with STATUS bit 9 alone,
with ``order_ready`` and ``quad_ready`` high throughout and BIST_RESULT and STATUS bit 1 kept.
The flush that follows must write back every line with its blended data. A token sent between
that flush and the next start allocates a line, so that start must be refused too. After a
second flush BIST runs, and the written-back lines are filled again and blended further, so the
final L2 image shows that no pixel was lost. Every STATUS read of the scenes now includes bit 5.

On the RTL of main (``9c1283d``), before the M1 change, the run fails because BIST runs over the
dirty lines::

    ERROR bench at 16463.1 ns: a refused BIST start closed order_ready or quad_ready for 55 edges
    ERROR bench at 49099.2 ns: flush never finished, STATUS 0000021a, 40 predicted write-backs missing

On the merged RTL of ``findings-rtl`` it passes. The sweep then offers one token at 0.5 ns steps
after the header of the start command is taken. The link driver sees ``order_ready`` low one
edge after the core closes the port on edge *c*:

================  ====================================  ========================================
Token offset      Token edge against the closing        Outcome
================  ====================================  ========================================
9.5 to 11.5 ns    before the command is taken           refused at the command, port kept open
12.0 to 14.0 ns   *c* - 2, *c* - 1, *c*                 refused, port low for exactly 8 edges
14.5 to 16.0 ns   after *c*                             March runs (2,253 edges), token after it
================  ====================================  ========================================

Mutants and coverage
--------------------

The draw of mutants follows the text of the RTL, so it changed with the rebuilt scoreboard and
with each scoreboard commit after it. ``make mutants THREADS=3`` (``signoff run --only
mutants,coverage -j 3``, 6 to 8 minutes) ran seven times on this branch, and ``make mutants
THREADS=4`` once more on ``3331dbe``. The rows of c8cfdd1 and
2050ef9 are runs on branch ``sb-fix``, with the scenes as they were before this work.

==========  ===========================  ==========  ==========  ====================================
Commit      Scoreboard RTL               All         Control     Survivors
==========  ===========================  ==========  ==========  ====================================
683f07e     5060969 (rebuilt)            28 of 30    17 of 20    4, 12; 91, 105, 109
1636053     53a4782 merged               28 of 30    16 of 20    12, 29; 91, 93, 100, 107
c13d00a     53a4782, scenes below        30 of 30    19 of 20    107
c8cfdd1     c8cfdd1, scenes of 683f07e   28 of 30    16 of 20    12, 27; 91, 93, 100, 107
2050ef9     2050ef9, scenes of 683f07e   28 of 30    16 of 20    the same as on c8cfdd1
59e8546     c8cfdd1, scenes below        29 of 30    19 of 20    27; 107
a7a1eba     c8cfdd1, scenes below        30 of 30    19 of 20    107
0fc6cbb     2050ef9, scenes below        30 of 30    19 of 20    107
8417290     2050ef9, scenes below        30 of 30    19 of 20    107
3331dbe     mended, scenes below         30 of 30    19 of 20    107
==========  ===========================  ==========  ==========  ====================================

The numbers are those of each run's own draw (one control mutant of each was proved equivalent
and replaced). The run on ``8417290``, the last commit with a change to the testbench or its
scenes (the scoreboard of 2050ef9 merged)::

    PASS  coverage     3 of 3 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 296 s
      all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
      control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
      survivor 107 (control): rtl/scoreboard.sv:209: 'resolve_state != RESOLVE_IDLE' stuck at 0
        in 's1_valid && (resolve_state != RESOLVE_IDLE)', in the logic of u_scoreboard.s1_resolving

Coverage in the same run is 100% of lines (1,419 of 1,419) and 99.82% of branches (541 of 542),
as on ``0fc6cbb``.
The branch not reached is one arm of the flush walk's start condition (``tag.sv:381``). On
``a7a1eba`` it was 100% of 1,402 lines and 99.81% of 532 branches, and on ``c13d00a`` 100% of
1,368 lines and 99.81% of 533 branches, each with the same survivor.

On ``3331dbe`` (the scoreboard mend of ``120b87e``), ``make mutants THREADS=4`` took 4 min 7 s,
with coverage at 100% of lines (1,447) and of branches (556). Mutant 28 of that draw, which the
scenes of ``120b87e`` left alive, is caught by ``hold`` (see Parked chain in the sign-off list)::

    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 244 s
      all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
      control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
      survivor 107 (control): rtl/scoreboard.sv:209: 'resolve_state != RESOLVE_IDLE' stuck at 0
        in 's1_valid && (resolve_state != RESOLVE_IDLE)', in the logic of u_scoreboard.s1_resolving

The survivors of ``1636053`` and ``59e8546`` and the scenes added for them (``c13d00a`` and
``a7a1eba``). A draw stays the same while the RTL does, so the numbers of 1636053 hold on
c13d00a, and those of 59e8546 on a7a1eba.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Mutant
     - Caught by
     - First error with the mutant
   * - 12, ``hold_buffer.sv:88``, ``write_enable`` stuck at 1
     - ``hold``, alias pair behind 30 parked quads
     - ``write-back of line 019040 beat 0: expected 3f6eac81..., got ...``
   * - 29, ``scoreboard.sv:666``, ``pair_coverage[5]`` inverted
     - ``order``, moved record, one sample
     - ``write-back of line 00a022 beat 4: expected efc2196f..., got ...``
   * - 91, ``scoreboard.sv:497``, ``kill_hint`` stuck at 0
     - ``cache``, killed quad of a waiting token
     - ``line 0648d4 of a token whose quad was killed 13 edges after the pinning quad was
       filled ..., although the kill came by the replay's read edge``
   * - 93, ``scoreboard.sv:432``, ``held_pending`` without the skid and the first lookup
       stage
     - ``order``, alias behind allocations
     - ``write-back of line 00a029 beat 1: expected ada08ce9..., got ...``
   * - 100, ``scoreboard.sv:493``, ``s1_waits`` stuck at 0
     - ``hold``, ``order``, and ``alias_order``, ``alias_early`` and ``alias_state`` of
       ``make bench-extra``
     - ``the slice did not become idle``
   * - 27 of 59e8546, ``scoreboard.sv:389``, bit 5 of one entry's coverage overlap with the
       read registers stuck at 0
     - ``hold``, one-sample quad re-decided
     - ``write-back of line 000057 beat 0: expected fc0000acfa006300..., got ...``
   * - 107, ``scoreboard.sv:208`` (``:209`` on 59e8546), ``s1_resolving`` stuck at 0
     - none
     - survivor (see below)

The hold buffer with ``write_enable`` stuck at 1 writes the stage register into the slot at the
head of its free list in every cycle. The earlier record held this to be equivalent, because the
credit kept one slot free. The scoreboard of 53a4782 gives that spare slot to the older
primitive's quad of an alias pair whose older token has no reservation, so 32 quads can be
parked. The ``hold`` run now parks 26 to 30 quads behind one token and then plays such a pair,
older primitive first. With 30, every slot holds a quad and the stuck enable overwrites one.

A pair move copies the parked quad's coverage to the older token's entry. In ``order`` a token
taken between the pair's two tokens covers one sample of the moved quad (one case for each of
the 16 samples), and its quad, held while the spare slot is in use, is decided after the move
and must wait for the moved quad. A younger alias token that waits in the order skid behind one
to four allocations, with its quad 1 to 6 cycles behind it, catches 93, whose quad stops waiting
while the token is still in the skid and takes the older token.

A killed quad retires its token at once, and the specification cancels a replay lookup of that
token on its read edge if the quad is being killed then (section Scoreboard pipeline, Read). The
``cache`` run lets a token wait for a set that an older token's line pins, and kills its quad 1
to 24 cycles after the pinning quad, which has one slot. The bench takes the edges from the
specification: the pinning quad retires on *a* + 12 (*w*), the waiting token is due for a replay
on *w*, its request is registered on *w* + 1, the pick loads on *w* + 2 and the read on *w* + 3,
and a killed quad is decided two edges after its acceptance. A kill taken up to 13 edges after
the pinning quad is therefore decided by the read edge, and the killed token's line must not be
filled. On ``c13d00a`` and ``a7a1eba`` the line is not filled for kills up to 16 edges after the
pinning quad and filled from 17. With the mutant it is filled at 13, the one offset at which the
kill is decided on the read edge itself. Fills and write-backs of this section are otherwise
left free, and the final image is compared.

The comparator bank of the read registers (from c8cfdd1) compares a parked quad that is
decided again with every entry at its position. Mutant 27 loses one sample of one entry's
overlap, so a parked quad of that one sample is released while the older quad of that entry is
live, and reads its word before the older quad's write. The ``hold`` run parks a one-sample
quad and then plays the older token's quad, of the same sample and one slot, and a middle
token's quad on another sample. Each arrival wakes the parked quad while the older quad is
live. For each of the 16 samples the older token takes each of the 64 table entries. In a
scratch copy of the RTL that drops bit 5 of the overlap for one entry chosen by a plusarg, the
run fails for 61 of the 64 entries and passes for entries 19, 37 and 56, whose cause was not
analysed. With the mutant itself it fails. A first version of the section, whose older quad
covered every sample and so took eight issue cycles, failed for only 7 of the 64 entries and
not with the mutant.

With 107, a pick of a parked quad can start while stage 1 resolves an alias. Such a
re-decision is aborted at the read stage when stage 1 is busy, with its recheck bit set again.
A pick that loads in the choose step reaches stage 1 on the edge after the table update, with
entry fields read before it. In a scratch copy of the RTL of 1636053 with the mutant and a print
of each such pick, outside the repository, ``order`` started 1,091 picks during a resolution,
274 of them in the choose step, all in the sweep of three tokens with one sequence, and every run
passed. A stale read could matter only for an entry that the update changes, which are the
pair's own two entries. A second print, on the RTL of 2050ef9, shows that neither is a
candidate during the pairing: at the start of every pairing of ``order`` the parked bits at the
pair's position were clear, since the ambiguous quad is held under the younger token without
its parked bit, and a fill that completed inside a pairing (the case at 68.79 us of that run)
started no pick. For any other quad the mutant only lets its re-decision start up to four edges
earlier, never before its wake, so a parked quad's slot still leaves on *w* + 5 at the earliest,
as the interface requires. The mutant changes those edges, which the interface leaves free, and
no outcome that it fixes, so no test written from it can catch the mutant. It is not proved
equivalent and stays a survivor.

The survivors of the earlier record are settled as follows. The column reduction of
``ordering_pkg.sv:104`` that survived on 683f07e was the one of the oldest-token fallback after a
failed room check (the register ``resolve_vector``), which 53a4782 removed. The matched entry's
own reduction is covered by the sweeps of ``order`` in which a younger quad arrives first at
every table entry, 1 to 7 entries above its older token (see New checks). The entry compare with
the head, drawn as an inverted compare (``scoreboard.sv:407``, later ``:411`` and ``:414``), is
caught by ``cache`` on 683f07e and by ``workload`` in the later draws, and ``replay_rotate[4]``
stuck at 1 by ``cache`` in every draw. ``ring_station.sv:235`` has not been drawn since
683f07e, and its argument stands:

The inverted load condition of ``fetched_address`` loads it when the handshake is not in its
request state and the synchronized acknowledge is high, instead of when it is. After a read is
acknowledged the station leaves the request state, and the acknowledge stays high for at least
one more ring edge, so the mutant loads the same address one edge later. In that edge no read
can hit, since the handshake is busy while the acknowledge is high. It differs only when a
core reset clears the acknowledge in the same core cycle in which it would otherwise be seen,
so that the acknowledge and the core's in-reset flag change on one ring edge: a read of that
address on that edge is answered 2 with the data fetched before the reset, and with the mutant
it is answered 3. The interface allows both answers on the second ring edge after the core
enters reset, so no test written from it can tell them apart, and the mutant stays a survivor.

New checks
^^^^^^^^^^

The check of the killed waiting token and the scenes above were each seen to fail on a bad
input. For the mutants, the mutant netlist of the run on ``1636053`` was built again with this
testbench, outside the repository, from the commands that the mutant check leaves beside its
logs, and run with ``+signoff_mutant=N`` (the netlists of 1636053 and of 59e8546). With no
mutant (N = 150) the runs of these scenes passed. The other bad inputs are scratch copies of the
RTL or of the testbench, not kept.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Bad input
     - Run
     - First error
   * - mutant 91, ``kill_hint`` stuck at 0
     - ``cache``
     - ``line 0648d4 of a token whose quad was killed 13 edges after the pinning quad was
       filled on edge 24138, although the kill came by the replay's read edge``
   * - mutant 12, hold buffer write enable stuck at 1
     - ``hold``
     - ``write-back of line 019040 beat 0``, at 15212.5 ns
   * - mutant 29, moved coverage bit inverted
     - ``order``
     - ``write-back of line 00a022 beat 4``, at 54122.5 ns
   * - mutant 93, skid terms of ``held_pending`` lost
     - ``order``
     - ``write-back of line 00a029 beat 1``, at 62766.5 ns
   * - mutant 100, ``s1_waits`` stuck at 0
     - ``hold``, ``order``
     - ``the slice did not become idle``
   * - mutant 27 of 59e8546, one entry's read overlap without bit 5
     - ``hold``
     - ``write-back of line 000057 beat 0``, at 35817.5 ns
   * - testbench with the spacing limits raised to 12 and 15 cycles
     - ``spacing``
     - ``younger quad accepted on w -6: its slot left 14 cycles after the older quad's slot
       for a common sample, the interface gives at least 15``, and for *w* - 1 ``11 cycles
       ..., at least 12`` (4 checks failed)
   * - RTL whose matched-entry place drops column 6 for entries 0 to 31
     - ``order``
     - ``no progress for 40000 cycles``, already in the section of overlapping quads before
       the new sweeps. The every-entry sweep alone, as a scene of its own, stops the same way
       in its warm-up batch, so the sweep batches themselves were not seen to fail.

Findings
--------

``+test=alias`` plays alias pairs whose younger quad arrives first, after 27 to 31 hold-slot
reservations. The interface pairs the two quads by their full sequence numbers in either order.
From 29 reservations main's scoreboard gave the first quad to the older token instead of parking
it, because it kept three slots of room for the ambiguous pair's extra reservation, and the
younger primitive was blended first::

    ERROR l2 at 5436.5 ns: write-back of line 019040 beat 0: expected 0eff8e1f..., got ...
    BENCH FAIL: 12 checks failed, the first at 5436.5 ns

Lines 01903e, 01903f and 019040 (29, 30 and 31 reservations) differ, and 01903c and 01903d pass.
The run list is full, and a failing run there would stop the mutant check as well, so the case
runs in ``make bench-extra`` (``+test=alias +seed=41``). On the rebuilt scoreboard (``bf4f633``,
RTL of 5060969) it still failed the same way::

    bench-extra: +test=alias +seed=41: BENCH FAIL: 12 checks failed, the first at 5633.5 ns:
      write-back of line 019040 beat 0: expected 0eff8e1f0eff8e1f..., got 232fe401232fe401...

The scoreboard of ``53a4782`` pairs the quads by sequence number at any hold credit, and on
``1636053``, which merges it, the run passes. The ``hold`` run now covers the same credit limit
with the older primitive's quad first, which fills every hold slot (see Mutants and coverage).

The replay pick of waiting allocations rotates by table entry, not by age, so whether the older
of two waiting tokens allocates first depends on where the last pick stopped when the set is
unpinned. The new cache case fixes one arrangement in which it does. The older pinned-set case of
the same run checks only the outcome. With its fill order checked as well (in a scratch copy of
the scene), the younger token's line is filled first::

    ERROR l2 at 9537.5 ns: fill order in set 54: expected line 04b09e, got 04b0a6

The final image is the same either way, but the older token then waits on a younger one, which
the plan's deadlock argument excludes. Review item M2 stays open with this case.

Scoreboard review runs
----------------------

The review of the rebuilt scoreboard (cases P1 to P21 of the design review) added 17 runs of
the same testbench, with their scenes from ``model/make_cases.py``. The sign-off list holds
twelve runs at most and is full, so ``make bench-extra`` builds the testbench and runs them,
together with ``+test=alias`` (B2). On the RTL of commit 5060969 (``bf4f633`` of this branch)
three of the 17 and ``alias`` failed, as recorded below and in Findings. On ``1636053``, which
merges the scoreboard of ``53a4782``, only ``spacing`` failed, on its own figure::

    bench-extra: +test=spacing +seed=26: BENCH FAIL: 3 checks failed, the first at 7242.5 ns:
      younger quad accepted on w -1: its slot left 11 cycles after the older quad's slot for
      a common sample, the interface gives at least 14

The interface of d6a84cd gives that spacing as the RTL makes it: a younger quad released on
arrival (taken on *w* - 1 or later) has its slot at least 11 cycles after a one-slot older
quad's, and a parked one at least 14. The run now checks both figures (``59e8546``). Its slot
gaps are 14, 14, 14, 15 and 16 cycles for a younger quad taken from *w* - 6 to *w* - 2, and 11,
12, 13 and 14 from *w* - 1 to *w* + 2. With the limits raised to 12 and 15, in a copy of the
testbench, it fails (see New checks). On ``59e8546``, with the scoreboard of ``c8cfdd1``, the
build takes about 6 minutes on three threads and all 18 runs pass in 4.5 s together. They pass
again on ``0fc6cbb``, with the scoreboard of ``2050ef9``, in the times of the table.

The record of 5060969 for the two alias runs that pass now::

    bench-extra: +test=alias_early +seed=22: BENCH FAIL: 24 checks failed, the first at
      8718.5 ns: write-back of line 000000 beat 0: expected d0fe75c678fe76dd..., got
      d0fe75c673fe74e3...
    bench-extra: +test=alias_slots +seed=23: BENCH FAIL: 4 checks failed, the first at
      29540.5 ns: write-back of line 000006 beat 0: expected 578be0795d7fcf54..., got
      578be079587fd053...

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Run
     - Cases
     - Seconds
     - Result
   * - ``alias_order``
     - P1
     - 0.34
     - pass
   * - ``alias_early``
     - P2
     - 0.27
     - pass (failed on 5060969: younger alias quads 1 to 3 cycles behind their tokens blended first)
   * - ``alias_slots``
     - P3
     - 0.52
     - pass (failed on 5060969 in its random rounds near the hold credit limit)
   * - ``fill_wake``
     - P4
     - 0.16
     - pass
   * - ``token_entry``
     - P5
     - 0.13
     - pass
   * - ``spacing``
     - P6, P7
     - 0.26
     - pass with the figures of the interface of d6a84cd (failed on 1636053 against 14 cycles
       for every quad)
   * - ``alias_state``
     - P8
     - 0.18
     - pass
   * - ``fill_lookup``
     - P9
     - 0.23
     - pass
   * - ``pinning``
     - P10
     - 0.15
     - pass
   * - ``reuse``
     - P12
     - 0.12
     - pass
   * - ``head_pass``
     - P13
     - 0.14
     - pass
   * - ``credits``
     - P14
     - 0.14
     - pass
   * - ``redecision``
     - P15
     - 0.17
     - pass
   * - ``stale_quad``
     - P17
     - 0.23
     - pass
   * - ``reset_edge``
     - P18
     - 0.24
     - pass
   * - ``reset_redecision``
     - P19
     - 1.07
     - pass
   * - ``alias_ready``
     - P20
     - 0.10
     - pass
   * - ``alias``
     - B2
     - 0.10
     - pass (failed on 5060969, see Findings)
   * - ``chain_traffic``
     - none
     - 0.13
     - fails on 610ca71: the 16 other quads take 152 edges at 4 x 8 and 128 at 8 x 4, against
       32 (see Several parked chains)

The times are for one run on one core of the shared machine, without the build. On 5060969 the
same results came with five other seeds for every run. Each new check (the spacing figure and bound,
the credit counts, the live-token bound and the transfer check at a core reset) was seen to
fail once with its limit tightened by one, in a copy of the testbench that was not kept. The
alias port check failed on this RTL while its window followed the earlier plan, in which the
alias mark loaded on the table entry edge. It now allows a token on the sixth edge after an
alias token, as the plan of 0a4379d gives.

``make bench`` on 5060969 passed 16 of 16 bench items in 44 s, build included, with
``bench_same_sample_loop_cycles=15``. Its lock check failed then, because the limits file of
that branch predated the locked one, and it passes on this branch.

Parked chains and resets with busy links
----------------------------------------

Two runs were added to ``make bench-extra`` for two faults of 2ef3e9b. The sign-off list is full
at twelve runs, and the reset run needs the core's internal reset, which a sign-off bench may not
reach.

``+test=parked_chain`` fills the token table with every quad held: *k* tokens at one position
whose quads cover one sample, 64 - *k* tokens at other resident positions, and *k* more tokens
waiting at the order port. The chain's quads then arrive youngest first, the oldest on edge *a*,
and 16 quads of other tokens follow from *a* + 3. It runs with *k* = 4, 16 and 30. The oldest
quad is released on arrival and retires on *a* + 12, so the run expects the first waiting token
on *a* + 15, and one token every 14 cycles while the chain drains, from the parked path of the
specification's Ordering rule. The 16 quads are allowed 19 edges from *a* + 3, one an edge and
three more for the one re-decision in their span, whose pick and read stages hold new quads at
the head (Scoreboard pipeline, Stage 1).

``+test=reset_links`` resets the core 48 times at random edges and phases of batches that stream
fresh lines through eight sets, so that fills and write-backs are in flight. One reset of every
four falls inside a write-back and one inside a fill response (see Resets inside L2 transfers).
The senders keep offering for six edges after ``rst_n`` falls, and the L2 model resets two to
five edges after it, as an L2 end with a synchronizer of its own would. ``tb/core_reset_probe.sv``, which
``make bench-extra`` binds into the slice, passes the core's synchronized reset
(``u_core_reset.reset``) to the testbench on every edge. A transfer on the quad, order, L2
request or L2 response link on an edge on which that reset is high fails the run, in every run
of ``make bench-extra``. Transfers taken after the fall and before that edge are lost with the
reset, as the interface allows, so the run reads STATUS after each reset and compares the final
L2 image. It also fails unless each link was busy after the fall, and offered to the slice on
the first edge in reset, in at least 8 of the resets.

On 2ef3e9b both runs fail, at both lane counts::

    bench-extra: +test=parked_chain +seed=42: BENCH FAIL: 8 checks failed, the first at 4703.5 ns:
      chain of 4: the 16 other quads took 43 edges from a + 3, more than 19
    ERROR bench at 5580.5 ns: chain of 16: first waiting token taken on a + 65, expected a + 15
    ERROR bench at 7906.5 ns: chain of 30: first waiting token taken on a + 125, expected a + 15
    bench-extra: +test=reset_links +seed=43: BENCH FAIL: 107 checks failed, the first at 3614.5 ns:
      order link transfer on an edge on which the core's synchronized reset is high (edge 3 after
      rst_n fell)

All four links fail there: 37 quad, 34 order, 18 L2 response and 18 L2 request transfers on the
third edge after the fall, in 48 of the 48 resets. With the reset mend of 8bb4148 (RTL of
73bc907) ``reset_links`` passes, with no transfer in reset. ``parked_chain`` still fails there,
although the chain drains at 14 cycles a token once its first retirement is past:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - *k*
     - First waiting token, 2ef3e9b, 73bc907 and 588008a
     - Later tokens apart, 2ef3e9b, 73bc907 and 588008a
     - 16 other quads from *a* + 3, 2ef3e9b, 73bc907 and 588008a
   * - 4
     - *a* + 15, *a* + 15, *a* + 15
     - 18 18 14, all 14, all 14
     - 43, 26, 18 edges
   * - 16
     - *a* + 65, *a* + 29, *a* + 15
     - mean 32.4, 18 then 14, all 14
     - 189, 48, 18 edges
   * - 30
     - *a* + 125, *a* + 29, *a* + 15
     - mean 49.7, 11 then 14, all 14
     - 402, 42, 18 edges

On 73bc907 each arriving quad of the chain wakes the quad parked just before it, whose wait entry
is not yet written, and that re-decision parks it again, since the arriving quad covers its
sample. These re-decisions hold new quads at the head. With *k* = 16 three are still pending
on edge *a*, so the oldest quad enters stage 1 only on *a* + 13 and retires on *a* + 26. From
588008a an arrival wakes a waiting quad only when the arriving quad shares no sample with it,
and ``parked_chain`` passes with the figures of the table's last column. The other 18 runs of
``make bench-extra`` and the twelve of the sign-off list pass on 588008a.

At ``LANES`` = 6, run in a copy with the RTL's default and the testbench's lane count set to 6
and the scenes written with ``--lanes 6``, ``parked_chain`` gives the same figures on both RTLs.
``reset_links`` fails on 2ef3e9b in 34 of the 48 resets and passes on 73bc907. On 588008a, in
the same kind of copy, both pass at ``LANES`` = 6, ``parked_chain`` with the figures of the
table's last column.

The two runs take 0.17 s and 0.44 s. All twelve runs of the sign-off list pass on both RTLs with
the changed L2 model, built as the sign-off bench is, without the probe. The phase of ``rst_n``
changes nothing in a simulation without delays, so a fall inside the setup and hold window of an
edge is not covered. Lines written before a reset are left out of the final comparison, so a
write-back beat taken before a reset is not checked against the image.

Several parked chains
---------------------

``+test=chain_traffic`` (seed 44) runs *m* chains of *k* parked quads at once, with 1 x 12,
4 x 8 and 8 x 4. All 64 sets hold a resident line. Each chain is a position in a line of its
own with *k* tokens, and every quad of the chain covers the same single sample. Tokens at other
resident positions, one each, fill the table to 64 (32 of them at 4 x 8 and 8 x 4, so 28 and 24
hold slots are reserved), and *m k* more tokens wait at the order port. The chains' tokens lead
the table by rank, the oldest token of every chain first, so each entry that the head passes
lets the next waiting token in, three edges after that chain's retirement at the earliest. The
chains' quads arrive one an edge, youngest first and the chains in turn, so the oldest quads
come last and the last is taken on edge *a*. The other quads follow one an edge from *a* + 11,
and each waiting token's quad four cycles after its token.

The run fails unless all of the following hold, besides the final L2 image:

* The first 16 other quads are taken within 32 edges from *a* + 11. Such a quad needs no
  re-decision, so new quads must get at least every other decision while re-decisions are due.
* The token for the head entry is taken 15 edges after its quad, as for a quad released on
  arrival, and the token for every chain's oldest entry within 20 edges. A quad that parked on
  arrival would retire six edges later at the least.
* The head chain's first parked quad retires before the last of the other quads is taken, so
  parked quads are decided while new quads keep arriving.
* Every waiting token is taken, so every chain completes.

A chain's rate is read from the tokens taken for its entries, from its second entry to its last.
Each such token also waits for the entries ahead of it, so the figure is an upper bound. On
610ca71 (scoreboard of ``wake-conflict``) the run fails::

    bench-extra: +test=chain_traffic +seed=44: BENCH FAIL: 2 checks failed, the first at 5258.5 ns:
      chains 4 x 8: the 16 other quads took 152 edges from a + 11, more than 32
    ERROR bench at 5673.5 ns: chains 8 x 4: the 16 other quads took 128 edges from a + 11, more than 32

==========  ==========================  =======================  ==========================
Chains      16 other quads from a + 11  Cycles a parked quad     Last other quad taken
==========  ==========================  =======================  ==========================
1 x 12      18 edges                    14.0                     *a* + 70
4 x 8       152 edges                   20.0 in every chain      *a* + 178
8 x 4       128 edges                   40.0 in every chain      *a* + 154
==========  ==========================  =======================  ==========================

The tokens for the oldest entries are taken 15 or 16 edges after their quads, and 20 for the
last chain at 8 x 4, which the credit for tokens in flight holds back. No pixel is wrong. At
``LANES`` = 6, in a copy with the RTL's default and the testbench's lane count set to 6 and the
scene written with ``--lanes 6``, the run gives the same figures. In a copy whose scoreboard
leaves ``candidates_seen`` out of ``new_blocked``, the run passes with 18, 25 and 26 edges and
the same chain rates. The run takes about 0.13 s.

With the scoreboard mend merged (``120b87e``) the run passes, with 18, 25 and 26 edges for the
16 other quads and the same chain rates (14.0, 20.0 and 40.0 cycles a parked quad).

Resets inside L2 transfers
--------------------------

Since the scoreboard mend, new quads no longer wait at the head while re-decisions are due, so
the batches of ``reset_links`` run with other timing. On ``120b87e`` the run failed its own
floor, with no transfer in reset and a matching final L2 image::

    bench-extra: +test=reset_links +seed=43: BENCH FAIL: 1 checks failed, the first at 20835.1 ns:
      the L2 request link was busy after the fall in 5 and offered on the first edge in reset in
      35 of 48 resets, fewer than 8

Its resets fell at a random count of accepted quads (4 to 99 of the batch's 128) and 0 to 7
edges after it. A fill request is a single beat, and the eight write-backs of a batch start only
when its ninth line is allocated, in the second half of the batch. Such a point therefore
seldom lands in the two or three edges between the fall of ``rst_n`` and the core's reset that
carry a request beat.

The bench now places the resets in turn: at a count of accepted quads, inside a fill response,
at a count again, and inside a write-back. A reset inside a transfer waits for beat 1 to 5 of it
(for a write-back, of one of the next four), so at least two beats are still to come when
``rst_n`` falls at a random phase of the next cycle. Twelve resets fall inside a write-back, and
the L2 model takes a request beat in 90% of cycles, so nearly every one of them finds the request
link busy. The floor stays at 8 of 48 for every link, which leaves room for the cycles in which
the L2 model or the slice is not ready. The run's other checks are unchanged.

Each cell gives the resets with a transfer after the fall and those with the sender offering on
the first edge in reset, on the RTL of ``120b87e``:

======  ==================  ==================  ==================  ==================
Seed    quad                order               L2 response         L2 request
======  ==================  ==================  ==================  ==================
43      37, 17 / 35, 22     36, 48 / 36, 48     25, 20 / 29, 20     5, 35 / 18, 35
44      36, 28 / 37, 25     38, 48 / 42, 48     27, 19 / 26, 13     10, 33 / 18, 34
45      36, 19 / 37, 20     38, 48 / 37, 48     27, 17 / 24, 15     8, 32 / 20, 34
46      41, 21 / 36, 26     43, 48 / 38, 48     23, 15 / 24, 13     8, 29 / 16, 33
47      35, 21 / 36, 27     37, 48 / 41, 48     20, 13 / 28, 16     6, 28 / 16, 33
48      34, 23 / 36, 26     31, 48 / 40, 48     26, 15 / 29, 15     14, 35 / 16, 38
49      33, 24 / 34, 27     37, 48 / 42, 48     31, 17 / 23, 16     5, 33 / 15, 35
50      36, 27 / 38, 26     41, 48 / 33, 48     28, 18 / 28, 16     11, 37 / 16, 35
======  ==================  ==================  ==================  ==================

The first pair of each cell is the placement by quad count alone, the second the placement in
turn. Before, seeds 43, 47 and 49 fail on the request link. After, every seed passes, and no count
is below 13. Only seed 43 is in ``make bench-extra``. The run takes about 0.5 s.

Parked chain in the sign-off list
---------------------------------

Mutant 28 of the current draw (``scoreboard.sv:1087``, ``wait_gone`` stuck at 1) survived the
sign-off bench after the scoreboard mend. It wakes a parked quad on the edge on which its wait
entry is written, two edges after the decision that parked it, so every parked quad is decided
again, parks again and is woken again until its blocker retires. No outcome changes. Before the
mend any due re-decision held new quads at the head, so the extra ones slowed new quads too. Now
only the rates of parked chains and of the quads that arrive meanwhile show the mutant. The
sign-off's mutated bench (``+signoff_mutant=28``) fails ``parked_chain`` and ``chain_traffic`` of
``make bench-extra`` (``chain of 4: the 16 other quads took 27 edges from a + 3, more than 19`` and
``chains 1 x 12: the token for the head entry taken on arrival + 19 of its quad, expected + 15``),
but those runs are outside the sign-off list.

The ``hold`` run now ends with the batch of ``parked_chain`` at a length of 16, on 64 warmed lines
of its own. The figures that it checks come from the specification (Ordering rule, Scoreboard
pipeline and Same-sample loop). The oldest quad is released on arrival on *a* and retires on
*a* + 12, so the table takes the first waiting token on *a* + 15. Each later quad of the chain
loads its first slot on *w* + 5 after the retirement on *w*, and the loop of one sample is 14
cycles, so each later waiting token must come 14 cycles after the one before. The 16 quads of
other positions that follow from *a* + 3 need no re-decision, and the one re-decision in their
span holds the head for its pick and read, so they must be taken within 19 edges.

==========================================  ===============================  =====================
Run                                         16 other quads, first token      Waiting tokens apart
==========================================  ===============================  =====================
``hold``, RTL of ``120b87e``                18 edges, *a* + 15               14 (15 times)
``hold``, the same with mutant 28           30 edges, *a* + 19               63, 61, 57 ... 13, 11
==========================================  ===============================  =====================

With the mutant the run fails on all three checks::

    ERROR bench at 39919.5 ns: chain of 16: the 16 other quads took 30 edges from a + 3, more than 19
    ERROR bench at 40461.5 ns: chain of 16: first waiting token taken on a + 19, expected a + 15
    ERROR bench at 40461.5 ns: chain of 16: 15 of 15 waiting tokens not taken 14 cycles after the
      one before, spacings 63 61 57 53 49 45 41 37 33 29 25 21 17 13 11

The mutated bench of the sign-off run (``+signoff_mutant=28``), given the scenes of ``120b87e``,
passes all twelve runs. The ``hold`` run takes 0.77 s in place of 0.69 s.

Failing runs
------------

On ``8417290`` no run of ``make bench`` fails, and on ``0fc6cbb``, whose RTL and testbench are
the same, none of the 18 runs of ``make bench-extra`` fails (``8417290`` changes only two
progress labels of the ``hold`` and ``cache`` scenes, which those runs do not use). The runs
that failed on this branch before are ``+test=alias`` on ``bf4f633`` (RTL of 5060969, B2) and
``+test=spacing`` on ``1636053`` (its own 14-cycle figure, before the interface gave 11), both
in Scoreboard review runs. Mutant 107 survives. On ``610ca71`` with the testbench of
``chain_traffic``, 20 of the 21 runs of ``make bench-extra`` pass and ``chain_traffic`` fails
(see Several parked chains). On ``120b87e`` ``reset_links`` fails its own floor on the L2 request
link (see Resets inside L2 transfers), and from ``73d5092`` all 21 runs pass.

Not run
-------

The gate-level runs (three random starts and all ones) were not run, because this worktree has
no synthesized or final netlist. The every-entry sweeps of ``order`` were not seen to fail on
their own (see New checks). The runs in the sections before Mutants and coverage that name older
commits were made on main's scoreboard, not on the rebuilt one.
