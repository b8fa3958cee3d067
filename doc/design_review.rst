Design review
=============

The plan of the slice was reviewed before design work, with only the requirements and the plan
in hand, by working concrete cases through it. Findings R1 to R12 come from that review. The
plan was then fixed and reviewed a second time, which gave cases S1 to S6. The scoreboard was
later rebuilt in pick, read, match and decision stages, and that plan was reviewed the same way,
which gave cases P1 to P21. Every row names the failing case, its severity, the fix or the
reason for none, and the bench run or flow check that covers it. Bench runs are named by their
``+test`` argument, and the Murphi models run with ``make model``. The runs of P1 to P20 are
outside the sign-off list, which is full at twelve, and run with ``make bench-extra``. Their
results are on the RTL of commit 2050ef9, with the plan of that commit, unless a row names
another.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tokens carry only eight sequence bits. Tokens for primitives 0x010 and 0x110 at one
       position are both live, so a quad matches two tokens and blends out of order, or waits
       on itself.
     - high
     - The younger token enters the table marked as an alias, and ``order_ready`` stays low
       until the alias is resolved. Matching on eight bits alone still gave the older token's
       place to a younger quad that arrived first, so the first of two aliased quads now waits
       parked and the pair is resolved by the full 13-bit sequence numbers. With a killed quad
       or three such tokens the oldest token takes the first quad, and the interface
       specification requires token order there.
     - ``+test=order`` (alias pairs with the older quad first, sequence wrap), message model
       (alias rules), ``+test=alias`` (younger quad first with 27 to 31 hold slots reserved,
       B2), ``alias_early`` and ``alias_slots`` (P2, P3)
   * - R2
     - A quad with all 16 coverage bits zero makes no slot and no write, so its token never
       retires, and 64 such quads stop the order link.
     - high
     - A quad with no covered sample retires its token in the decision, with no slot.
     - ``+test=msaa`` (80 killed quads in a row), message model
   * - R3
     - The tag was compared four edges after release. Quads of an uncached line are already
       released when the miss is seen, and only one is replayed, so three tokens never retire.
       A blocking miss also stalls every lane for about 28 cycles plus the L2 latency.
     - high
     - The tag is looked up once per token at acceptance, and a miss allocates and fills then.
       A set is pinned while a live token maps to it. A quad is released only when its line is
       resident, so a released quad always hits and nothing is replayed.
     - ``+test=cache`` (cold start, streaming, revisits, slow fills, L2 back-pressure), message
       model
   * - R4
     - A fully covered 4x MSAA quad makes four slots, and counted from the quad's release its
       last slot writes at 12, or at 14 when it was parked.
     - high
     - Release-to-write is counted per sample slot and is 9 cycles for every slot. The
       re-decision of a parked quad, hold-buffer read included, lies in the same-sample loop
       (13 cycles), not in release-to-write.
     - RTL assertion on every slot in every run, single, MSAA and parked probes in
       ``+test=workload``, ``+test=blend``, ``+test=order`` and ``+test=msaa``,
       ``FIGURE max_release_to_write_cycles`` and ``FIGURE same_sample_loop_cycles``
   * - R5
     - ``order_ready`` is registered and falls one cycle after the last hold slot is reserved,
       so one more token at the same position is taken, and its quad arrives with no slot.
     - high
     - ``order_ready`` counts the tokens in the skid and lookup stages, the token taken on the
       last edge and the token that may be accepted on the next, each as needing an entry and a
       slot.
     - ``+test=hold`` (one position back to back), message model
   * - R6
     - Fills return in order without an identifier. After a core reset alone, line A's beats
       arrive for the new request B and are written into B. A reset during a write-back leaves
       L2 waiting for beats that the next victim supplies.
     - high
     - The L2 side of the link shares ``rst_n``, stated as an integration rule. The bench's L2
       model obeys it.
     - ``+test=reset`` (``rst_n`` during a fill and during a write-back, first access after)
   * - R7
     - The ring has no back-pressure. A second packet arrives three ring cycles into a handshake
       that lasts about eight and is lost or overwrites the held data. A request pending at a
       core reset is carried out after it.
     - high
     - A packet that finds the handshake busy or the core in reset is answered not ready and
       has no effect, and the master retries. The core ignores a request until it has seen it
       low after its reset. The station waits for the acknowledge to fall before a new
       handshake.
     - ``+test=control`` (back-to-back packets, refusals, ``ring_rst_n`` alone from a random
       start, then ``rst_n`` alone with a write in it), ``+test=handshake`` (``rst_n`` alone
       from a random start, then each reset in each cycle of a write and a read),
       ``+test=reset``
   * - R8
     - The links bring one quad per cycle, so single-sample quads give at most four samples per
       cycle, which is 0.67 per lane with six lanes.
     - medium
     - Slots are formed per bank word, so one read serves every sample of a pixel and lanes'
       writes to one word merge. Above four lanes the sustained workload uses fully covered 4x
       MSAA quads.
     - ``+test=workload`` at the chosen ``LANES``, ``FIGURE samples_per_lane_cycle``
   * - R9
     - A token lives for its advance over its quad plus about 12 cycles, so 64 tokens sustain
       one quad per cycle only for an advance up to about 50 cycles (0.30 at 200).
     - medium
     - The interface specification states the bound (about 47 cycles) and the drop beyond it,
       about 64 / (*L* + 17) quads per cycle.
     - ``+test=workload`` at an advance of 40 cycles, ``+test=advance`` at 80 cycles against the
       predicted rate
   * - R10
     - From the southwest pin the farthest sink is about 326 um away, and with RVT clock buffers
       and gates the insertion delay comes to about 390 ps, over the 350 ps limit.
     - high
     - Clock buffers and clock gates are LVT. The budget is trunk 100 ps, H-tree 100 ps and
       leaves 110 ps, and taps near the macro rows sit in the bank channels. The routed LVT tree
       of the first full pass came to 488 ps at SS, so the tree is now SLVT, and clock gates
       with more than 48 sinks are split into placement clusters (second pass).
     - ``make clock-report`` on the tree stage and the routed design at SS, TT and FF (second
       and third pass records); open, since the routed split-gate tree of the third pass reads
       362.8 ps and 89.4 ps at SS on extracted parasitics, and passes at TT and FF; the fourth
       pass's tree stage (gates split to 16 sinks, calibrated estimates) reads 402.6 ps and
       77.6 ps at SS
   * - R11
     - At FF an SDFHx1 and an AO22x1 collar reach the SRAM pin about 7 to 10 ps short of its
       58 ps hold need, and faster cells are shorter still. The SRAM clock advance that fixes
       it was not in the 80 ps skew budget, and gated branches measured 84 ps alone.
     - high
     - The skew budget is split into 20 ps SRAM advance, 50 ps across flops and 10 ps margin.
       Collar flops and cells stay RVT, and each bank's SRAM clock pins hang on one leaf buffer
       a stage ahead. The collar is now an OAI22x1, about 9 ps faster than the AO22x1 of the
       first plan, so the planned advance leaves about 3 ps of hold short.
     - sign-off hold at every SRAM input at FF, skew script over flops and SRAM clock pins,
       collar-depth script; open, since the routed SRAM advance was -17 to +30 ps at SS in the
       first pass and hold repair put buffers on the SRAM inputs. The flow now keeps buffers off
       those nets (collar check counts every cell), and at the fourth pass's tree stage 1,160
       SRAM inputs miss hold at FF: the north banks' macros are clocked after their flops, and
       moving their buffers up the tree slowed other sinks (fourth pass record)
   * - R12
     - 9,000 plus 4,991 um2 in 200 x 126 um is 55.5%, not 54%.
     - low
     - The outline is sized from the first synthesis at 54% and 1.6:1. With the measured cell
       area it is 224.640 x 140.400 um, larger than the first planned 203.904 x 127.44 um, and the
       plan now derives it from the planned size of 82,905 cells (12,014.8 um2 with scan flops).
     - floorplan stage report, ``make check-floorplan`` (outline and utilization)
   * - S1
     - A token whose set was pinned by another line waited before the table. Its quad, already
       dispatched, found no entry, so it was lost or the slice deadlocked.
     - high
     - Every accepted token enters the table on the fourth edge after acceptance. Only its
       allocation waits, with ``order_ready`` low until it is made.
     - ``+test=cache`` (set pinned by another line), message model
   * - S2
     - Bank channels of 8 to 10 um get no well taps.
     - high
     - Channels are at least 14 um wide, or receive explicit taps, and neighbouring banks abut.
       In this flow the end caps are tap cells, so 10 um channels were tapped as well (run
       record on channel taps); the 14 um width stands as planned.
     - ``make check-floorplan`` (channel widths and a tap in every channel row), early
       sign-off on the placed design
   * - S3
     - Tokens looked up tags while the tag array was being cleared after reset, walked by a
       flush or overwritten by BIST.
     - high
     - ``order_ready`` stays low until the tag clear ends. Flush and BIST close the order port
       first, and flush walks the sets only when the slice has drained. BIST checks idle again
       after a quiet period of eight cycles and is refused if a token arrived meanwhile.
     - ``+test=reset`` (first token in the first cycle after reset), ``order_ready`` and
       ``quad_ready`` edges after every core reset of every run from a random start,
       ``+test=control`` (tokens during a flush, and a token at 0.5 ns steps around a flush
       command with its quad 600 cycles later, which must be written back by the flush before
       ``order_ready`` rises), ``+test=bist`` (BIST with tokens waiting, a
       token at 0.5 ns steps around the start), message model
   * - S4
     - A killed quad retired the last token of a line whose fill was in flight, unpinning the
       set, so a later allocation could replace the line while its beats were arriving.
     - high
     - A set is pinned from its allocation to the write of its last fill beat, whatever the
       token count.
     - message model, ``+test=msaa``, ``+test=cache``
   * - S5
     - A quad waiting for a fill had no reserved hold slot, so with slots exhausted it could not
       be parked and blocked the quad link.
     - high
     - A token whose line is not resident reserves a slot when it enters the table and counts
       in the credit.
     - ``+test=hold`` (quads waiting for fills at an L2 latency of 100), message model
   * - S6
     - Two quads on different samples of one pixel are both released, and the younger slot's
       read falls on the edge of the older slot's write to the same SRAM word.
     - high
     - The slot unit holds such a slot for one cycle. The SRAM model returns unknown data and
       fails an assertion on a read and write of one word on one edge.
     - ``+test=order`` (one pixel, two samples, at every spacing), macro model assertion in
       every run
   * - M1
     - The Murphi message model found that a token accepted between a flush and a BIST start
       can dirty a line again, and BIST then overwrites it, losing its pixels.
     - medium
     - BIST is refused while the cache holds a line. The tag unit keeps an empty flag (STATUS
       bit 5), set when the tag clear or a flush ends and cleared by every allocation, and BIST
       checks it with idle at the start and at the end of the quiet period. Flush and BIST also
       kept ``quad_ready`` low, so a flush hung when a token was taken as the command arrived
       and its quad came later. Only the tag clear now closes the quad port.
     - message model (``BIST_REQUIRES_CLEAN``, counterexample kept), ``+test=bist`` (BIST over
       dirty lines and after a token between a flush and the start, both refused with only
       STATUS bit 9 changing, every line written back by the next flush; a token swept across
       the closing window gives the three specified outcomes), as the interface specification
       states them in section Flush and BIST; the run fails on the RTL of 9c1283d and passes on
       the merged RTL
   * - M2
     - A token waiting for an allocation can be passed by a younger token of another set, and
       the younger line is filled first. The plan's deadlock argument assumes that older tokens
       never wait on younger ones.
     - low
     - None needed. Passing is allowed and stated in the interface specification. Only tokens
       taken before ``order_ready`` fell can pass, a waiting token pins nothing, and a token
       that pins a set waits only for older tokens at its own position, so every chain of waits
       ends. The order between positions is free. The plan's argument is replaced by this one.
     - message model, ``messages-three-lines`` (14,433,564 states, no deadlock or error, a
       younger token of another set and of the same set reached as cover properties),
       ``+test=cache`` (outcome, and the pinned-set case whose younger line is filled first,
       which the interface now allows)
   * - B1
     - A BIST engine that skips the tag macro, or runs extra operations, still reports every
       macro as passing.
     - medium
     - The bench plants faults in the SRAM models and checks each macro's pass bit and the
       BIST length.
     - ``+test=faults``, ``+test=bist``
   * - B2
     - Two tokens at one position share sequence bits [7:0] and the younger primitive's quad
       arrives first, while 29 or more hold slots are reserved. The scoreboard then gives the
       quad to the older token instead of parking it, and the pair is blended in the wrong
       order.
     - high
     - The pairing gives the older token no reservation. When the parked quad is the older
       primitive's and that token has none, the quad takes the hold slot that the credit keeps
       out, and new quads are held until it leaves (specification, Alias pairs and missing
       tokens). The room check and the oldest-token fallback are gone.
     - ``+test=alias`` in ``make bench-extra``, since the run list is full: passes from
       53a4782, failed on 683f07e with line 019040 wrong at L2. ``+test=hold`` fills every hold
       slot with the older primitive's quad first.
   * - P1
     - Alias pair, quads in token order. The first quad parks under the younger token and
       claims it, so the second quad matches only the older token and is blended first.
     - high
     - Open in the plan. The RTL passes the run.
     - ``+test=alias_order``: the second quad 1 to 20 cycles behind the first, on a
       re-decision woken by an older quad, around the fill of the line, and the younger quad
       first. Passes.
   * - P2
     - The younger alias quad arrives before its token has entered the table, matches the
       older token alone and is blended first.
     - high
     - Stage 1 also compares the quad's key with the tokens in the order skid and the first
       two lookup stages, and a quad whose key is among them waits in stage 2 until they have
       entered, then is resolved as a pair (specification, Alias pairs and missing tokens).
     - ``+test=alias_early``: the younger quad 1 to 12 cycles after its token, behind a hit
       and behind a miss. Passes from 53a4782, and with seeds 41 to 45. It failed for 1 to 3
       cycles on 5060969 and 683f07e (``write-back of line 000000 beat 0``). ``+test=order``
       adds the younger token behind one to four allocations.
   * - P3
     - Two alias pairs taken inside one acceptance window with the hold credit at its limit
       need two spare hold slots, and the credit keeps one.
     - high
     - The same fix as B2: a pair needs no reservation beyond its younger token's, and at most
       one quad at a time uses the slot that the credit keeps out, so any number of pairs in
       one acceptance window is served.
     - ``+test=alias_slots``: two pairs behind 29 parked quads, and random rounds of 2 to 6
       pairs in either arrival order behind 24 to 29 parked quads. Passes from 53a4782, and
       with seeds 41 to 45. The random rounds failed on 5060969 and 683f07e (line 000006).
   * - P4
     - A fill done on the decision or update edge of a parking quad is lost. The quad stays
       parked, its token never retires and the order port stays closed.
     - high
     - Open in the plan. The RTL passes the run.
     - ``+test=fill_wake``: the quad taken from 23 edges before to 8 edges after the last
       beat of its line's fill. Every token retires and STATUS shows idle. Passes.
   * - P5
     - A quad compared on the edge on which its token enters the table finds no token and
       nothing in flight, so it is dropped and STATUS bit 8 is set.
     - high
     - Open in the plan. The RTL passes the run.
     - ``+test=token_entry``: one token in flight, its quad 1 to 12 cycles behind, on a hit
       and on a miss. Passes. An advance of 0 is outside the interface, since a token
       precedes its quad.
   * - P6
     - A quad released directly after its blocker retires has its slot 11 to 13 cycles after
       the blocker's, against the 14 cycles that the interface gives as a minimum.
     - medium
     - The interface now gives the rule as the RTL does it: a quad released on arrival has its
       first slot on *w* + 2 after the older quad's last write at the earliest (11 cycles
       behind a one-slot quad), a parked one on *w* + 5 (14 cycles), and the bank read always
       follows the write (specification, Same-sample loop).
     - ``+test=spacing``: slot gaps 14, 14, 14, 15, 16, 11, 12, 13 and 14 for the younger
       quad taken from w - 6 to w + 2, data right. The run now expects at least 11 cycles for a
       quad taken on w - 1 or later and 14 for an earlier one, as the interface gives, and
       passes from 59e8546, on the RTL of c8cfdd1 and 2050ef9.
   * - P7
     - A blocker that retires on the edge on which it is written as the awaited one can
       leave the parked quad with no wake.
     - medium
     - Open in the plan. The RTL passes the run.
     - ``+test=spacing``: behind a written and a killed blocker, the younger quad's slot
       loads by w + 7 for every arrival up to w + 1. Passes.
   * - P8
     - The state of both alias tokens while the first quad waits is not defined, so a third
       token at the position, a killed second quad or a re-decision before the pairing can
       break the order, and ``order_ready`` can open too early.
     - medium
     - Open in the plan.
     - ``+test=alias_state``: per-sample order, one blend per quad and retirement pass in
       every case, and ``order_ready`` stays low from the seventh edge after the alias token
       until the younger token's quad. Passes.
   * - P9
     - A fill done between a token's tag read and its table entry is lost, and its quad
       waits for ever.
     - medium
     - Open in the plan. The RTL passes the run.
     - ``+test=fill_lookup``: a hit on a filling line looked up from 26 edges before to 5
       after the last fill beat, and after a replayed allocation. Passes.
   * - P10
     - An allocation can evict a line that a token still in lookup, or a younger token,
       has hit.
     - medium
     - Open in the plan. The RTL passes the run.
     - ``+test=pinning``: a miss 0 to 3 cycles behind a hit of its set, and a younger hit on
       a line that a waiting allocation will evict, compared with the reference model.
       Passes.
   * - P11
     - Stage 1 and stage 2 each hold two 64-wide steps in series.
     - medium
     - The plan should say which encodes and counters it means.
     - No bench run, since it is a question of timing. Unit synthesis of 2050ef9 puts the
       worst scoreboard path at 858.5 ps (estimate, ``runs/scoreboard_timing.rst``),
       above the plan's 750 ps, so the row stays open until sign-off timing of the slice.
   * - P12
     - Per-entry bits other than ``live`` and ``reserved`` are not cleared on reuse, so a
       new token can look claimed or arrived.
     - medium
     - Open in the plan. The RTL passes the run.
     - ``+test=reuse``: the table wrapped six times with released, parked, killed and alias
       tokens. STATUS bit 8 stays clear and 64 tokens fit before and after. Passes.
   * - P13
     - Passing two retired entries a cycle can skip a token entered on that edge.
     - low
     - Open in the plan. The RTL passes the run.
     - ``+test=head_pass``: a token entering on each edge from 3 before to 3 after the pass
       of the only retired entry, behind a written and a killed head. Passes, and 64 tokens
       fit afterwards.
   * - P14
     - The credit's counting edges and the return edge of a hold slot are not given.
     - low
     - Open in the plan. The RTL passes the run.
     - ``+test=credits``: three rounds at the table and hold limits at full rate. At most 64
       tokens surely hold entries, and 64 tokens at distinct positions and 32 at one
       position fit before and after. Passes.
   * - P15
     - The abort edge of a re-decision that finds stage 1 busy, and the stall of stage 2 on
       a full release register, are not defined.
     - low
     - Open in the plan. The RTL passes the run.
     - ``+test=redecision``: a quad waiting for its token on w - 4 to w + 3, and three wide
       quads 4 to 11 cycles behind the blocker. Passes.
   * - P16
     - How the alias, missing-token, pick and read paths fit the two-cycle decision is not
       stated.
     - low
     - The plan should say which quads the two cycles apply to.
     - No bench run, since only the direct release is seen at the ports. Its latency is
       measured by the release-to-write probes of ``+test=workload`` and ``+test=order``.
   * - P17
     - A quad of a token from before a core reset can arrive after it and take a new token.
     - medium
     - The interface should state whether the quad senders are reset with ``rst_n``.
     - ``+test=stale_quad``: with no new token at its position the quad is dropped and
       STATUS bit 8 is set, as documented. Passes. A new token that the stale quad could
       take has no documented outcome, so it has no run.
   * - P18
     - A transfer can complete on the edge on which ready falls at a core reset.
     - low
     - The interface now states the edges from the synchronizer (cleared on the third or
       fourth edge), that a ready can be low earlier only for flow control, and that a
       transfer taken before the clearing edge is cleared with the reset and leaves no trace.
     - ``+test=reset_edge``: at seven phases of ``rst_n`` a token and a quad are taken on the
       first and second edges and leave no trace (STATUS idle, the next batch right). Both
       readys fall on the second edge because both skids are full then, not because of the
       reset, which is high only after that edge. Passes. ``+test=reset_links``: 48 resets
       with every link busy, and no transfer on an edge on which the core's synchronized reset
       is high (RTL of 588008a). Passes.
   * - P19
     - State of the scoreboard pipeline without a plain valid bit may survive a core reset.
     - low
     - The plan should list it among the state that the reset clears.
     - ``+test=reset_redecision``: a core reset on each edge from w - 1 to w + 7 of a
       re-decision and on nine edges of an alias resolution, then a token and quad in the
       first ready cycle. Passes.
   * - P20
     - An alias of a token whose quad has arrived keeps the order port closed for the whole
       advance of the younger quad.
     - low
     - None. The interface states it.
     - ``+test=alias_ready``: the next token is taken 29, 66 and 126 cycles after the alias
       token, whose quad comes 20, 60 and 120 cycles after it. Passes.
   * - P21
     - Each re-decision holds new quads for three edges, so the sustained rate depends on
       the arrival order.
     - low
     - None. The sustained workload sends every quad 40 cycles after its token, so quads
       arrive in token order.
     - No bench run. The parks and re-decisions are not seen at the ports.
