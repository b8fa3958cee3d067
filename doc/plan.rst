Color blend slice specification
===============================

Design
------

The color blend slice (``rop_slice``) is one of the 32 slices of a render output unit,
interleaved across screen space. It takes shaded 2x2 quads out of order from the shader export
crossbar, puts them back into primitive order per sample with the help of an order stream from
the rasterizer, blends them into a 16 KB write-back color tile cache and exchanges cache lines
with L2. It is built flat in ASAP7 at 1.0 GHz, with 21 SRAM macros, memory BIST on every macro
and full scan.

You drive the slice through four links. A quad link (184 bits) and an order link (32 bits) come
from the east, a 256-bit L2 link leaves to the north, and a 16-bit register ring passes along the
south edge on its own clock. The port lists, transfer rules and the outcomes you can observe are
in the interface specification of the slice. This document describes how the slice produces them.

=================  ========  ==================================================================
Parameter          Value     Meaning
=================  ========  ==================================================================
``LANES``          2         blend lanes (2 to 6 allowed), set from synthesis (Planned size)
``TOKENS``         64        order tokens held at once
``HOLD_SLOTS``     32        quads that can be parked
``SETS``           64        cache lines, one per set (direct mapped)
``BANKS``          8         cache banks, each a pair of 128x64 macros
=================  ========  ==================================================================

====================  ==============================  ===========================================
Clock                 Functional and BIST modes       Scan shift
====================  ==============================  ===========================================
``clk``               1.000 ns, core                  10.0 ns
``ring_clk``          5.0 ns, asynchronous to clk     10.0 ns, same tester edge as ``clk``
====================  ==============================  ===========================================

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``quad_in``
     - Skid buffer of the quad link and decode of its fields.
   * - ``order_in``
     - Four-entry skid buffer of order tokens.
   * - ``tag``
     - Looks up every accepted token in the 64x28 tag macro, allocates lines, sends allocations
       to ``fill_evict``, keeps the pin count of every set, clears the tag array after reset and
       walks it for a flush.
   * - ``scoreboard``
     - Token table of 64 entries in acceptance order, hold-slot reservation, matching of quads
       to tokens, the match-and-release decision and retirement.
   * - ``hold_buffer``
     - 32 parked quads in four 1R1W 32x46 macros (one 184-bit quad per slot), with its free list.
   * - ``issue``
     - Splits a released quad into sample slots, gives each (pixel, sample) pair a lane and keeps
       the schedule of claimed bank write edges. It holds a slot back on a read and write
       collision and lets ``fill_evict`` use the bank ports. In this document it is called the
       slot unit.
   * - ``bank`` (8)
     - Two 1R1W 128x64 macros with collars, address registers, read capture, write registers
       and the BIST register stage.
   * - ``xbar``
     - Bank-to-lane read crossbar, the delay-balanced source path and the lane-to-bank write
       crossbar with mask merging.
   * - ``blend_lane`` (``LANES``)
     - Three-stage blend of one sample per cycle (factors, products, rounding, equation, clamp
       and channel write mask).
   * - ``fill_evict``
     - Allocation queue (two entries), victim reads and write-back beats, fill requests (up to
       four outstanding) and fill beat writes.
   * - ``blend_state``
     - Eight blend state entries (control and constant color) in the core domain.
   * - ``ring_station``
     - Ring flit forwarding, packet decode and answers, on ``ring_clk``.
   * - ``ring_core_port``
     - Core side of the request and acknowledge handshake, register decode, STATUS and
       sticky error bits.
   * - ``bist``
     - March C- engine with its own clock gate, per-macro comparators and pass bits.

Every SRAM sits behind a wrapper that holds the macro, one collar cell per input pin and the read
capture flops. Clock gates (``icg``) and synchronizers (``sync_bit``, ``sync_reset``) also sit
behind wrappers.

Normal operation
----------------

The rasterizer sends an order token (position and the low eight bits of the primitive sequence
number) for every quad before the quad can reach the shaders. The slice looks up the token's
cache line when it accepts the token and enters the token into the token table four edges later.
When the quad arrives, it is matched to its token, and the decision either releases it to the
slot unit or parks it in the hold buffer. A released quad is split into sample slots. Each slot
reads the bank words of its pixels, blends them in the lanes and writes them back. The token
retires on the write edge of the quad's last slot.

The table below gives the edges of a quad that is accepted on edge *a*, whose token is already in
the table, whose line is resident and which has no older quad at its position, on an otherwise
idle slice.

==============================================================  ==========
Step                                                            Edge
==============================================================  ==========
quad in the ``quad_in`` output register                         *a*
match with its token (decision stage 1)                         *a* + 1
release or park decided (decision stage 2)                      *a* + 2
first slot register loads (release, *t*)                        *a* + 3
bank write of a single-slot quad and retirement (*w*)           *a* + 12
``order_ready`` can rise again if the table was full            *w* + 2
==============================================================  ==========

A parked quad is written into its hold slot on edge *a* + 3.

Release-to-write schedule
-------------------------

Release-to-write is counted per sample slot, from the edge *t* on which the slot register loads
to the edge on which its bank write is performed. The schedule is fixed at 9 cycles against the
11 allowed. The two spare cycles are kept for wire stages that placement may need between the
east strip and the far banks.

=========  ======================  ================  ====================================
Edge       Stage                   Place             Action
=========  ======================  ================  ====================================
*t*        slot register           slot unit, east   pairs, lanes, banks, word, colors
*t* + 1    bank address register   bank channel      read enable and word address
*t* + 2    SRAM read               data macros       218 ps access
*t* + 3    read capture            bank channel      destination words captured
*t* + 4    crossbar register       lane input        destination meets source and state
*t* + 5    blend stage 1           lane              factors and pass-through values
*t* + 6    blend stage 2           lane              biased products
*t* + 7    blend stage 3           lane              rounding, equation, clamp, mask
*t* + 8    write register          bank channel      lane results and byte masks merged
*t* + 9    SRAM write              data macros       word written, last slot retires
=========  ======================  ================  ====================================

A quad makes one slot per sample index that has any covered pixel, in sample order. Each cycle
takes up to ``LANES`` (pixel, sample) pairs, so a quad with more pairs than lanes leaves over
several cycles, and ``rel_ready`` stays low meanwhile. A bank reads at most one word per cycle,
which serves every sample of that pixel, and writes at most one word per cycle with the lanes'
masks merged. An RTL assertion in the slot unit checks every slot's write against its release
edge.

Ordering rule
-------------

The scoreboard keeps each accepted token until its quad retires. A quad may be released when its
line is resident and every older live token at its position has received its quad and shares
no covered sample with it. Otherwise the quad is parked. It always has a hold slot, because the
credit rule below reserves one for every token that might need it. A quad with no covered sample
retires its token in the decision, with no slot and no write.

A quad whose token is in the table, at a position where nothing is parked, is decided as it
arrives. Apart from alias pairs, new quads are held at the head only while a re-decision is picked
and read, and from a pick that new-quad work refused until the next pick or until no parked quad is
due for a re-decision. Parked quads are therefore re-decided while new quads keep arriving, and new
quads are decided in the edges between re-decisions.

A parked quad waits on its nearest older blocker, and is decided again when that blocker
retires or its quad arrives, or when its line becomes resident. The quads of a chain at one
sample therefore wake one at a time, each behind the quad ahead of it. One re-decision runs at a
time. For a blocker whose retirement is taken on edge *w*, the parked quad's recheck bit is set on
*w*, the pick loads on *w* + 1, the table read and the hold-buffer read address on *w* + 2, stage 1
on *w* + 3 (the hold macro is read on the same edge), and the decision on *w* + 4, so the parked
quad's first slot loads on *w* + 5. A quad accepted on *w* - 3 or *w* - 2 parks on one of the
last edges before its blocker retires and is woken only when its wait entry is written, two edges
after its decision, so its first slot loads on *w* + 6 or *w* + 7. The scoreboard pipeline below
gives the stages.

A quad is matched to the live token at its position with the same eight sequence bits whose
quad has not arrived. A younger token whose position and sequence bits equal those of a live
token (primitives 256 apart) is accepted, enters the table at once marked as an alias, and
``order_ready`` stays low until the alias is resolved. While both tokens wait for quads, the
first of the two quads cannot be assigned from its token alone. It is parked under the younger
token's entry and marked ambiguous, and when the second quad arrives the two are paired by their
full 13-bit sequence numbers, the older primitive taking the older token. With three or more
such tokens, or when one of the two quads is killed, the oldest token takes the first quad, so
in those cases the quads must arrive in token order. The interface specification states this as
an integration rule.

Scoreboard pipeline
-------------------

The scoreboard decides one quad at a time in two stages. Stage 1 compares the quad with every
table entry, and stage 2 reduces the registered comparisons to the decision. A parked quad is
brought to stage 1 by a pick stage and a read stage. Each stage does at most one 64-wide
operation, because a 64-entry compare, pick, select or reduction with its buffer tree takes
about 300 to 450 ps at SS and the cycle leaves about 750 ps of data path. Work that does not
depend on the arriving quad is done before stage 1 and kept in registers.

======  ==============================  ==================================================
Stage   Edge it loads on                Work in the cycle before that edge
======  ==============================  ==================================================
pick    *p*                             rotating pick of one parked quad due for a recheck
read    *p* + 1                         table read of the picked entry, hold read address
1       *a* + 1, or *p* + 2             compare of the quad with all 64 entries
2       *a* + 2, or *p* + 3             reductions and the decision, release register
update  one edge after stage 2          parked, released and reserved bits, recheck on abort
======  ==============================  ==================================================

Pick
   The candidates are the parked tokens whose recheck bit is set (a parked token is always
   live). A pick loads, as a one-hot register of 64 bits, only while no pick is in the pick or
   read stage, no re-decision is in stage 1, no release from the hold buffer waits in the
   release register, and stage 1 is neither resolving an alias nor waiting for a token. The
   last of these conditions also keeps a quad released from the hold buffer from being picked
   again before its parked bit clears on the update edge. The search starts above the index of
   the previous pick, which the read stage holds until the next pick. The index is 63 after a
   reset, so the first search starts at entry 0. The pick clears the token's recheck bit.

Read
   The registered one-hot pick selects the entry's position, coverage and hold slot (45 bits)
   into the read registers, with the entry index. The hold slot goes to the hold buffer, whose
   address register loads on the same edge, so the macro is read on the next edge and its
   capture flops load on the edge of the decision. A waiting token due for a replay lookup is
   picked, from a request vector registered one edge before, in a cycle without a parked pick,
   and read the same way one edge later. ``replay_valid`` rises on its read edge, and the replay
   is cancelled there if its token has retired since or its quad is being killed.

Stage 1
   Stage 1 loads from the read registers, or else from the quad at the head of ``quad_in``.
   Each source has a bank of 64 comparators of its own (position, coverage overlap, and for the
   head the sequence bits), and the bank of the source that loads is chosen at the stage-1
   registers. No operand select then lies in front of the compares, whose inputs come straight
   from flops. The read registers' bank has no sequence compare, since a parked quad's match is
   its own entry. The head is popped on the edge on which stage 1 takes it, whether or not a
   token matches. Stage 1 loads only on an edge on which stage 2 completes its quad. New quads
   are held at the head in these cases:

   * while a pick is in the pick or read stage, so that stage 1 is free for the re-decision
   * while an ambiguous quad waits to park, and while the spare hold slot is in use (see Alias
     pairs and missing tokens)
   * from a refused pick to the next pick, or until no candidate is left (``pick_refused``)

   A pick is refused when a candidate waits while stage 2 resolves an alias or waits for a token, and
   when a re-decision is aborted because stage 1 still holds a new quad on its read edge. A stream
   of new quads could repeat either case without end, so the hold lets stage 2 drain and the next
   pick through. The candidates that a refused pick waited for can leave without a pick, for
   example a quad woken on its own pick edge and released by that re-decision, and the hold then
   ends one edge later, since no pick can come. A re-decision in flight, or a release from the hold
   buffer that waits for ``rel_ready``, does not hold new quads, because each ends on its own.
   While re-decisions follow each other, new quads can load stage 1 on three of every five edges.
   An RTL assertion checks that a candidate never waits 64 cycles without a pick, and the rotating
   search then reaches every candidate in turn. Another checks that a quad at the head never waits
   72 cycles while stage 1 is free and no alias pair or spare slot holds it.

Stage 2
   Stage 2 forms from the stage-1 registers and the current table: whether a token matched,
   the matched token's line state and reservation, the older entries (from the registered head
   mask and the group and column of the matched entry) and the blockers. The outcome loads the
   release register, the park request to the hold buffer and the stage data register on the
   decision edge. The table bits that depend on the blockers load one edge later, from an
   outcome register that holds the token's one-hot vector and the kind of outcome. The bits of
   a new quad with one match that do not depend on the blockers (``claimed``, ``arrived``, its
   coverage and hold slot, and the clearing of its recheck bit) load on every edge while the
   quad is in stage 2, so that they do not wait for the release register. No other quad is
   decided meanwhile, and the write on the decision edge stands. Whether a token matched is a
   flop of its own (``s1_found``), loaded with ``s1_place``, and so is the product of that flag
   and the hold flag (``s1_new``), from which the completion of stage 2 starts. The state of an
   alias resolution is one-hot, and its kind is decoded into one flop per kind on the choose
   edge, so that the decision and the table update start from flops.

.. list-table:: Stage-1 registers, loaded from the table state of the cycle before
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Content
   * - ``s1_match``
     - live entries at the quad's position with its sequence bits whose token is not claimed.
       The token of the quad in stage 2 counts as claimed. A parked quad's own entry alone.
   * - ``s1_place``
     - group and column (one-hot, eight bits each) of the matched entry, which give the
       older entries in stage 2 without an index decode
   * - ``s1_same``
     - live entries at the quad's position
   * - ``s1_conflict``
     - live entries at the quad's position whose quad has not arrived or shares a covered
       sample with this quad. The token of the quad that stage 2 decides in the same cycle
       counts as arrived with that quad's coverage, since its bits load on the same edge.
   * - ``s1_coverage``, ``s1_data``, ``s1_killed``, ``s1_slot``
     - the quad itself, and its hold slot if it was parked

The blockers in stage 2 are ``s1_conflict`` & older & live. A blocker that retires on the
stage-1 edge is therefore no longer counted, and one whose quad arrives then is counted with the
coverage it arrived with. Older is recomputed from the registered head mask and ``s1_place`` in
stage 2, so it is right after an alias resolution too.

.. list-table:: Table bits and their update edges
   :header-rows: 1
   :widths: 20 80

   * - Bit (per entry)
     - Set and cleared
   * - ``live``
     - set on table entry, cleared by retirement or by the decision of a killed quad
   * - ``claimed``
     - set on every edge while the quad that matched it is in stage 2, and by an alias update
   * - ``arrived``
     - set on every edge while its quad is in stage 2, and for both tokens of an alias pair
   * - ``parked``
     - set on the update edge of a park, cleared on the update edge of a release from the
       hold buffer
   * - ``released``
     - set on the update edge of a release
   * - ``reserved``
     - set one edge after table entry, cleared on the update edge of a release or kill
   * - ``recheck``
     - set by a wake (retirement or arrival of the awaited blocker, fill done, replay result,
       a blocker that is gone or arrives before the wait write, alias pairing) and by an
       aborted re-decision on the update edge. Cleared by the pick and on every edge while its new
       quad is in stage 2. A wake on the same edge wins, so a quad woken on its own pick edge
       stays a candidate through its re-decision. A released quad is no longer parked, and so
       no candidate.
   * - ``alias_mark``
     - set one edge after table entry of an alias, cleared when the token is claimed
   * - ``ambiguous``
     - set when an ambiguous quad parks under the entry, cleared by its pairing

A re-decision whose quad can be released while the release register is full is aborted, and
its recheck bit is set again on the update edge. A re-decision that finds stage 1 occupied when
it leaves the read stage is aborted the same way, and new quads are held until the next pick. A
parked quad waits on its nearest older blocker, the youngest of the older entries that block it,
which is chosen one edge after the decision and written to the entry one edge later. If that
blocker has retired by the write edge, the quad is woken on it, and if the quad of any of its
blockers arrives before the write, the quad is woken then. A retirement or an arrival wakes only the quads that wait on its token.

Alias pairs and missing tokens
   A quad can match several tokens only while a token marked as an alias is live, so stage 1
   records whether one was live (or entering) when it compared the quad. Such a quad is not
   decided at once: the count of its matches and the 64-wide reductions of the pair (ambiguous
   and plain matches, their counts and indices, the oldest match, the ambiguous quad's record)
   load into registers. With one match the quad goes back to stage 2 two edges after it
   entered. With several, the resolution is compared from the registered reductions, the chosen
   vectors load, and the table is updated, one edge each, and the quad is then decided in
   stage 2 like a single match, one edge after the update.

   An alias token is known only when it enters the table, four edges after it is accepted, and
   its quad may arrive before that. Stage 1 therefore also compares the quad's position and
   sequence bits with every token that is accepted and not yet in the table: the four entries
   of the order skid and the first two lookup stages (``pending_valid``, ``pending_tokens``). If
   one of them has the quad's key, the quad waits in stage 2 without claiming a token, and each
   token of its key that enters meanwhile is added to its matches one edge after the entry. The
   quad is decided, or resolved as an alias, once no token of its key is left outside the
   table. A younger alias quad that arrives before its token has entered is therefore paired
   like any other, and it does not take the older token.

   When stage 2 finds no match while tokens are accepted but not yet in the table, the quad
   stays in stage 2 in the same way. Every token that enters the table meanwhile is compared
   with it, one that shares its position joins ``s1_same`` and ``s1_conflict`` (it is older
   than the quad's own token), and its own token is taken into ``s1_match`` one edge after it
   enters, when its reservation bit is set. A token that enters on the edge on which stage 1
   loads is compared with the head the same way. With no token in flight the quad is dropped
   and STATUS bit 8 is set.

   The first quad of an ambiguous pair parks under the younger token, which always has a
   reservation. When the second quad shows that the parked quad is the older primitive's, the
   parked quad moves to the older token with its hold slot, and the second quad is decided
   under the younger token and may park. If the older token has no reservation, two quads of
   the pair are parked against one reservation, and the second uses the hold slot that the
   credit keeps out (see Token and hold-slot accounting). Such an older token had no older
   live token at its position and a resident line when it entered, so its quad has no blocker
   and is released at its re-decision. New quads are held from the move until that quad
   leaves the hold buffer (``spare_in_use``), so no second quad can need the spare slot. The
   older token is never given a reservation by the pairing, so the credit's count of
   reservations never exceeds what it admitted, and a pair is resolved by its sequence
   numbers whatever the number of reserved hold slots.

Head pointer
   The head passes at most two retired entries per edge, and ``order_ready`` needs the step on
   the next edge. The live bits of the head and of the three entries after it are therefore
   registered one edge ahead, from the next value of ``live``, together with the number of
   entries that the head passes on that edge. The step then selects two of the four registered
   bits, and no 64-way read of ``live`` lies in front of the head, its one-hot copy and the
   head mask. The head still passes an entry retired on *w* on edge *w* + 1.

The edges of a new quad, with its token in the table and no stall:

==========  ============================================================================
Edge        Event
==========  ============================================================================
*a*         quad in the ``quad_in`` output register
*a* + 1     stage 1 loads, the head is popped
*a* + 2     decision: release register or park request, ``claimed`` and ``arrived`` stand
*a* + 3     update edge, first slot register loads, or the hold macro is written
==========  ============================================================================

The edges of a parked quad whose blocker retires on edge *w*:

==========  ============================================================================
Edge        Event
==========  ============================================================================
*w*         blocker retires, ``live`` cleared, recheck set
*w* + 1     pick register
*w* + 2     read registers, hold-buffer read address
*w* + 3     stage 1, hold macro read
*w* + 4     decision: release register, hold capture flops
*w* + 5     first slot register loads
==========  ============================================================================

A quad accepted on *w* - 3 is decided on *w* - 1 and one accepted on *w* - 2 on *w*, while the
blocker is live, and their wait entries are written on *w* + 1 and *w* + 2. The blocker has gone
by then, so the recheck is set on that edge, and the first slot loads on *w* + 6 or *w* + 7.

Same-sample loop
----------------

For one sample of one pixel, the quads that cover it form a first-order recursion. Quad *k*
writes blend(source of *k*, value written by quad *k* - 1), and the bank word is the loop's only
delay element (N = 1). The loop runs from a slot's release through its write (9 cycles) and from
that write edge to the next quad's release for the same sample (5 edges: recheck, pick, read,
stage 1 and decision, the hold-buffer read included). The iteration period bound of
Computational properties of DSP algorithms, section Maximal Sample Rate, is

.. math::

   T_{min} = \max_i \frac{T_{op,i}}{N_i} = \frac{(9 + 5)\ \mathrm{cycles}}{1} = 14\ \mathrm{ns}

so one sample takes at most one quad every 14 cycles. The pick register that keeps the 64-entry
pick and the 64-entry read in separate cycles adds the fifth edge. At the 11-cycle
release-to-write limit the bound would be 16 cycles. The recursion of each sample is independent
of the others, so the slice still reaches one quad per cycle when no sample is covered twice
within 14 consecutive releases. The same formula bounds the token loop (see Token and hold-slot
accounting).

The re-decisions of all samples share one path. One runs at a time, and the next pick
loads five edges after a pick whose quad is released (the release register holds the quad for
one edge) and four after one whose quad stays parked. The parked quads of the whole slice are
therefore released at most once every five cycles, shared among all parked chains. With *m*
chains at different samples, each releases one quad every max(14, 5 *m*) cycles at best: one or
two chains keep the 14-cycle bound, three get one quad every 15 cycles, four every 20 and eight
every 40. Quads at positions where nothing is parked are decided in the edges between the
re-decisions.

A younger quad that reaches stage 1 only after the older quad has retired is not held in this
loop, because it is decided on arrival. Stage 2 reads ``live`` in the cycle after the
retirement edge *w*, so such a quad is released on *w* + 1 at the earliest and its first slot
loads on *w* + 2, when it was accepted on *w* - 1. Its bank read comes two edges after that, so
it always reads the older quad's write. Behind an older quad of one slot this is 11 cycles from
slot to slot, against 14 on the parked path. A quad accepted on *w* - 2 or earlier is decided
while the older token is live, parks, and takes the parked path (first slot on *w* + 7 when
accepted on *w* - 2, and on *w* + 6 when accepted on *w* - 3).

Delay balancing
---------------

The source color and the destination word leave the slot register together on edge *t* and must
meet at the lane input register on *t* + 4. The destination path takes four cycles (address
register, SRAM read, capture, crossbar), and the source path has no operation. Following
Computational properties of DSP algorithms, section Shimming Delay, the shimming delay of the
source path is

.. math::

   \Delta t = (t_{0b} + t_b) - (t_{0a} + t_a) = (t + 4) - (t + 0) = 4\ \mathrm{cycles}

It is built as three registers of the 128-bit slot color, the 3-bit blend state index and the
lane selects in ``xbar``, followed by the lane input register. The blend state entry is selected
at *t* + 4 with the delayed index, so the control word and constant color need no shimming
registers. The bank word address and the lane-to-bank selects are delayed in the same way to the
write register on *t* + 8.

Token and hold-slot accounting
------------------------------

Every accepted token enters the table four edges after it is accepted (measured on the unit bench,
4 to 11 edges over its random runs). An allocation write takes one cycle from the tag port, so it
delays the token about to enter the lookup, and every token behind it, by one cycle. A token never
waits for a pinned set or a full allocation queue. When the token enters, it reserves a hold slot
if an older live token has the same position or if its line is not resident (a miss, an allocation
that waits, or a fill in flight). The reservation is dropped when the quad is released directly,
is killed, or leaves the hold buffer.

``order_ready`` is a flop. It loads 1 on edge *e* only if all of the following hold in the cycle
before *e*:

* the core is out of reset and the tag clear has finished,
* no flush is requested or running and BIST is not busy,
* no live token waits for an allocation and no live token marked as an alias lacks its quad,
* occupancy + in_flight + accepted + ready + 1 <= 64,
* reserved + in_flight + accepted + ready + 1 <= 31,
* the order skid has room (count + ready + 1 <= 4).

Occupancy counts the table entries from the head to the tail, retired entries that the head has
not yet passed included. The in_flight term counts tokens accepted but not yet in the table,
each as needing a hold slot, and the accepted term is a registered flag for a token taken on the
last edge. The ready term is the current value of ``order_ready``, because a token can still be
accepted on edge *e*. The reserved term counts the reservations of tokens in the table. One of
the 32 hold slots is kept out of the credit, for the older primitive's quad of an ambiguous pair
whose older token has no reservation (see Alias pairs and missing tokens). The head passes at
most two retired entries per cycle, so an entry retired on *w* is free on *w* + 1 and
``order_ready`` can rise on *w* + 2.

A token therefore holds a table entry from its acceptance until the head passes it, and the
entry can carry a new token three edges after the retirement. The credit also counts each token
twice for about two cycles (while the accepted flag and the in_flight term overlap, and again
around its table entry). With the token accepted *L* cycles before its quad, a single-slot quad
retiring *L* + 12 cycles after its token, one token cycle lasts about *L* + 17 cycles. Applying
the iteration period bound to this loop, which holds 64 entries (N = 64), gives one token per
(*L* + 17) / 64 cycles (derived). The resulting limit on *L* is an integration rule of the
interface specification.

Color tile cache
----------------

The cache holds 64 lines of 256 bytes, one line per set. A line covers 2x2 quads (4x4 pixels,
four samples each).

================  ===============================  ========================================
Field             Bits                             Use
================  ===============================  ========================================
line address      {qy[11:1], qx[11:1]}, 22 bits    L2 request address
set               {qy[3:1], qx[3:1]}, 6 bits       tag macro word, bank word address
tag               {qy[11:4], qx[11:4]}, 16 bits    tag macro word [15:0]
bank of pixel     {qx[0]^qy[0], y, x}, 3 bits      pixel (x, y) of the quad
bank word         {set, qy[0]}, 7 bits             same in both macros of the bank
================  ===============================  ========================================

A tag macro word holds the tag in [15:0], valid in [16] and dirty in [17], and [27:18] are zero.
An all-zero word is invalid and clean. The four pixels of a quad always lie in four different
banks. A 128-bit bank word holds one pixel's four samples (sample *s* at [32s+31:32s]), with
samples 0 and 1 in the low macro and samples 2 and 3 in the high macro.

Lookup
   Every token is looked up once, when it is accepted, in acceptance order. For a token accepted
   on edge *k*, the tag macro reads the set on *k* + 2 and the token enters the table on
   *k* + 4. Back-to-back tokens to one set see every earlier allocation through forwarding. A hit
   needs valid and an equal tag.

Allocation
   A miss in a set that is not pinned writes {tag, valid = 1, dirty = 1} and sends an allocation
   to ``fill_evict``, with the old line as victim if it was valid. The new line is marked dirty
   at once, because a blend writes it next. Every valid line is therefore dirty, and every
   eviction writes the line back. A miss in a set that another line pins enters the table as not
   resident, with a reserved slot, and only its allocation waits. A replay lookup retries it, and
   ``order_ready`` stays low meanwhile.

Pinning
   A set is pinned while any live token maps to it, and from its allocation until the last beat
   of its fill is written. A killed quad that retires its token therefore cannot unpin a line
   whose fill is in flight. A token that waits for its allocation pins nothing.

Passing a waiting token
   While a token waits for its allocation, the tokens taken before ``order_ready`` fell go on.
   They can allocate and fill lines of other sets, hit the line that pins the waiting token's
   set, or allocate that set themselves once it is free, since a new lookup has the tag port
   before a replay and waiting tokens are replayed in table order from a rotating start. An older
   token can therefore wait on younger ones. This cannot deadlock. A token that pins a set never
   waits for an allocation, so it waits only for older tokens at its own position. A waiting token
   at the position of a pinning token finds its own line resident at its next replay. The chain of
   waits thus always ends at an older token, and since no token is taken while one waits, the
   tokens that can pass are few. Quads at different positions have no order between them, so
   passing changes no pixel, only the order of fills and write-backs on the L2 link. The message
   model checks it with three lines in two sets.

Evictions and fills
   ``fill_evict`` takes allocations in order. It reads the victim through the bank ports (beats 0
   to 7), sends each beat as a write request, and then sends the fill request, so a fill beat
   never overwrites a word before its victim copy has been read. L2 answers fills in request
   order with eight beats each. A fill beat accepted on edge *f* is loaded into the two bank write
   registers on *f* + 1 and written on *f* + 2. After beat 7 is written the line is resident, and
   its parked quads are decided again.

Bank ports
   Slots have priority on the bank ports. A victim read asks the slot unit for a cycle in which
   the slot register leaves the beat's two banks unused. A fill beat is taken from L2
   (``l2_rsp_ready``) only when no slot has claimed those banks' write registers for that edge.
   When ``fill_evict`` has waited two cycles, it marks the bank pair urgent and the slot unit
   leaves that pair free for one cycle, so fills and write-backs cannot be starved.

Flush
   A flush command closes the order port on the next edge. The quad port stays open, because
   the quads of tokens taken before the order port closed must arrive before the cluster can
   drain. The walk starts when the cluster has drained, the allocation register is empty and
   ``fill_evict`` is idle. It reads every set (four cycles per set), sends an eviction-only
   allocation for each valid line, writes the set to zero, waits for ``fill_evict`` to become
   idle and then reports flush done and sets the empty flag.

Blend lanes
-----------

A lane takes one sample per cycle and produces its result three cycles after the lane input
register. Stage 1 selects the factors and the values that bypass the multipliers (blending
disabled, MIN and MAX). Stage 2 forms the biased products. Stage 3 rounds, applies the equation,
clamps and forms the channel write mask. The factor and equation codes and the exact arithmetic
are given in the interface specification, section Blend state.

Register ring
-------------

The ring is a chain of stations, one per slice, on ``ring_clk``. A flit is 16 bits with a valid
bit, and a packet is three flits on consecutive cycles.

=======  ==========  ====================================================================
Flit     Bits        Content
=======  ==========  ====================================================================
header   [15:14]     operation: 0 read, 1 write, 2 answer ok, 3 answer not ready
header   [13:8]      hop count
header   [7:0]       register address
data 1   [15:0]      register bits 15:0
data 2   [15:0]      register bits 31:16
=======  ==========  ====================================================================

Every flit leaves the station one ring cycle after it enters. A read or write with a nonzero hop
count is passed on with the count decremented. With a zero hop count the packet is for this
station, which replaces the operation with an answer and, for a read answered ok, the data flits
with the register value. Answers pass unchanged. A station never drops or creates a flit.

Every register is in the core domain. The station reaches it through a four-phase request and
acknowledge handshake with held data, two-flop synchronizers on request and acknowledge, and one
transfer at a time. The handshake counts as busy until the core has dropped its acknowledge.

* A write is answered ok on its header if the handshake is free and the core is out of reset,
  and the request is raised when its last data flit has been taken. Otherwise it is answered not
  ready and has no effect. A write whose data flits arrive while the station sees the core in
  reset is dropped, and a raised request is withdrawn when the station sees the core in reset,
  so a write that overlaps a core reset has no effect after that reset.
* A read is answered ok with the data if the station holds data fetched for exactly that address
  and the handshake is free. Otherwise, if the handshake is free and the core is out of reset,
  the station starts a fetch and answers not ready, and the master retries. A read therefore
  takes two passes. Fetched data is dropped by any accepted write, by a new fetch and by a core
  reset.

=============  ===============  ======  ====================================================
Address        Name             Access  Content
=============  ===============  ======  ====================================================
0x00 to 0x07   BLEND_CTRL[n]    RW      control word of blend state entry *n*
0x08 to 0x0F   BLEND_CONST[n]   RW      constant color of entry *n*
0x10           COMMAND          W       BIST start, flush
0x11           STATUS           R       BIST and flush progress, idle, cache empty, sticky errors
0x12           BIST_RESULT      R       pass bit of every macro
0x13           ERROR_CLEAR      W       clears the sticky error bits
=============  ===============  ======  ====================================================

The bit fields are in the interface specification, section Registers.

Memory BIST
-----------

One COMMAND write starts BIST. The engine checks that the slice is idle and the cache is empty,
raises busy, which closes the order port one edge later, waits eight cycles and checks both again,
because a token may have been taken on the edges before the port closed. The quad port stays
open so that such a token's quad can still arrive, and BIST is refused if either check fails by
then. It then selects the BIST side of every collar and runs March C- on the 16 data macros in
parallel, then the four hold macros in parallel, then the tag macro.

The March overwrites every line, and every valid line is dirty, so BIST must never start while
the cache holds a line. A flush before the start is not enough on its own, because tokens can
arrive between the flush and the start. The tag unit therefore keeps an empty flag. It is set
when the tag clear after reset ends and when a flush ends, and every allocation clears it. BIST
makes no allocation, so the flag stays set through it. The flag is STATUS bit 5, so a refused
start can be told apart from a busy slice.

March C- is the element sequence ⇕(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0), ⇕(r0),
ten operations per word. The data pattern is all zeros or all ones. The engine performs one
operation per cycle, and a word is read one cycle before it is written. Each group's controls
pass one register stage beside its macros, so a read leaves the engine on edge *e*, reaches the
macro on *e* + 2 and is compared on *e* + 4.

=============================  =========================  ===================
Phase                          Cycles                     Source
=============================  =========================  ===================
quiet period                   8                          RTL
data macros (128 words)        10 x 128 = 1,280           March C-
hold macros (32 words)         10 x 32 = 320              March C-
tag macro (64 words)           10 x 64 = 640              March C-
drain                          5                          RTL
total from the start edge      2,253                      derived, planned
=============================  =========================  ===================

The 40,000-cycle limit leaves a wide margin. The testbench measures the count as
``FIGURE bist_cycles``. BIST keeps one pass bit per macro and raises done when it ends. The last
element reads zeros, so every macro is left all zero, and the tag array is invalid and clean.
The ports and registers of a start, a refusal and a run are given, cycle by cycle, in the
interface specification, section Flush and BIST.

Scan and test
-------------

Every flop is a scan flop of the SDFH family. The flow stitches 16 chains in placement order
with lengths within 2% of each other, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the south
edge. ``scan_out`` is tied low in the RTL. Ring-domain flops share chains with core flops, and a
lockup latch is placed wherever a chain passes from flops of one clock to flops of the other. It
is transparent while the clock of the preceding flop is low, which gives the crossing half a
shift period of hold margin against the difference between the two clock trees.

``scan_en`` selects the scan input of every scan flop and is the test enable of every clock
gate, so gated branches run during shift. ``test_mode`` = 1 holds both synchronized resets
inactive, so that scan controls every flop, the synchronizer flops included. In functional use
``test_mode`` and ``scan_en`` are 0. The SRAM macros are not in the chains. BIST covers them, and
their capture flops are scanned.

In shift a scan flop samples SI, not D: the kit's Liberty gives the D pin's hold and setup checks
under the conditions ``!SE * SI`` and ``!SE * !SI``, beside a default check with no condition that
the timer applies whatever SE holds. The shift constraints therefore lift the hold check on the
paths from the ring clock's registers into scan flops' D pins, which are the ring handshake's
crossing paths; SI pins, lockup latches and ports keep every check.

Clock gating
------------

Clock gates are ICG cells behind the ``icg`` wrapper. The enable is latched while the clock is
low, and ``scan_en`` forces every gate open, so gated branches shift. In the datapath only data
registers are gated, and their valid bits run on the free clock. The BIST engine is gated as a
whole, and its gate opens in reset so that its registers are cleared.

==============  =====================================================  ==========================
Unit            Gated registers                                        Enable
==============  =====================================================  ==========================
``issue``       pending quad, slot register                            a quad taken, a slot leaves
``xbar``        source path stages, lane input, blend state selection  valid in the stage before
``blend_lane``  stages 1, 2 and 3                                      valid in the stage before
``bank``        write registers                                        a lane or fill write
``fill_evict``  victim beat buffer entries, request, request data,     the register loads
                fill beat register
``bist``        the whole engine                                       start, busy or reset
==============  =====================================================  ==========================

The clock tree balances the gated branches with the free ones inside the 50 ps flop skew budget.

Resets
------

No register has an asynchronous reset, because the kit's scan flops have none. Each reset is
synchronized in its own domain by ``sync_reset`` (two flops, on assertion and on release) and
then acts synchronously. The core reset passes a third flop, so that the link handshakes are
cleared one edge ahead of the logic behind them.

Core reset (``rst_n``)
   The first synchronizer flop samples ``rst_n`` low on the first ``clk`` edge *e* after it
   falls, or on the second when it falls inside the first edge's setup and hold window. The
   second flop's output (``rst_early``) clears the registered outputs ``quad_ready``,
   ``order_ready``, ``l2_rsp_ready`` and ``l2_req_valid`` on edge *e* + 2, the third or fourth
   ``clk`` edge after ``rst_n`` falls. The synchronized reset (``rst``) comes from the third
   flop and clears the rest of the core from edge *e* + 3, so no link transfers on an edge on
   which the logic behind it is reset. ``rst_early`` stays high until ``rst`` falls. A ready
   that is low earlier is low for flow control (a full skid), and a transfer taken on edge
   *e* + 2 or earlier is cleared with the rest of the state. The reset clears the token table, the
   skids, the hold-buffer free list, every pipeline valid bit, the allocation and fill queues,
   the blend state entries, STATUS and the BIST result. The data macros are not cleared. From
   the first edge *r* on which the synchronized reset is low again, the tag array is written
   invalid, one set per edge. ``order_ready`` loads 1 on edge *r* + 64 and ``quad_ready`` on
   edge *r* + 65, since the quad port opens from a registered copy of the clear state.
   The cache contents, dirty lines included, are lost. The L2 end of the link shares ``rst_n``,
   so every L2 transfer ends at both ends. The ring keeps running. The core port holds its
   in-reset flag from the reset until it has seen the ring's request low, and the station
   answers not ready while it sees that flag and withdraws a pending request.

Ring reset (``ring_rst_n``)
   The station is cleared on the first ``ring_clk`` edge in reset. While it is in reset it drops
   every flit and ``ring_out_valid`` is low. A pending request is withdrawn. A write whose last
   data flit was taken before the reset had already raised its request and takes effect, and an
   earlier one does not. If the core had already taken the request, it completes its side and
   drops its acknowledge when it sees the request low. The station starts no new handshake while
   the synchronized acknowledge is high. The core, its traffic and the blend state are not
   affected.

The minimum low time of each reset is derived from what it must clear. The synchronized reset
lasts as long as the pin is low, give or take one period of its clock.

.. list-table:: Core reset
   :header-rows: 1
   :widths: 30 52 18

   * - Need
     - Derivation
     - Time
   * - capture by the synchronizer
     - ``rst_n`` low across one ``clk`` edge, with setup and hold
     - 1 ns
   * - core registers cleared
     - every state register is reset on one edge of the synchronized reset
     - 1 ns
   * - reset seen by the ring station
     - the core port's in-reset flag, high at least while the core is in reset, must span a full
       ``ring_clk`` period with setup and hold, so that the station drops fetched data and
       withdraws a pending request
     - 5.1 ns
   * - largest need
     - capture, then the flag seen by the station
     - 6.1 ns
   * - specified minimum
     - 4 ``ring_clk`` periods and at least 8 ``clk`` periods, about three times the need
     - 20 ns

.. list-table:: Ring reset
   :header-rows: 1
   :widths: 30 52 18

   * - Need
     - Derivation
     - Time
   * - capture by the synchronizer
     - ``ring_rst_n`` low across one ``ring_clk`` edge, with setup and hold
     - 5 ns
   * - station cleared
     - one ``ring_clk`` edge in reset drops the request
     - 5 ns
   * - abandoned handshake
     - the core may still answer a withdrawn request. Its acknowledge rises and falls within
       about 5 ``clk`` edges of the withdrawal and then passes two ``ring_clk`` flops. It must
       be gone before the station can raise a new request, or the new request would take it as
       its own
     - 5 ns + 10 ns
   * - specified minimum
     - 4 ``ring_clk`` periods, the sum of capture and abandoned handshake
     - 20 ns

A handshake does not lengthen the core reset, because the core ignores the request until it has
seen it low after the reset. The ring reset minimum covers an abandoned handshake only while the
``clk`` period is at most about 2.5 ns, which holds in every functional and BIST mode. In scan
shift ``test_mode`` holds both resets inactive.

Planned size
------------

The requirements estimate the slice at about 50,000 standard cells. Synthesis of the frozen RTL
(commit 489fb31) at two lanes gives 82,905 cells and 10,990 um2 of cells at SS, and this is the
planned size. The table gives each unit from a synthesis that keeps the hierarchy
(``make synth-units``). A unit mapped alone gains buffers and inverters on its ports that flat
synthesis folds into the neighbouring logic, so they are left out and the units add up to the
flat netlist. A bank includes its two SRAM wrappers with their collars, and the hold buffer and
the tag unit include theirs.

==================  =========  ========  ========  ===========
Unit                Instances  Cells     Flops     Area (um2)
==================  =========  ========  ========  ===========
``scoreboard``      1          37,117    5,821     4,856.9
``blend_lane``      2          13,982    750       1,651.3
``bank``            8          8,512     2,408     1,312.4
``xbar``            1          5,722     706       692.9
``fill_evict``      1          5,070     1,736     826.6
``quad_in``         1          2,608     561       353.9
``blend_state``     1          2,232     472       297.1
``issue``           1          1,671     479       246.9
``hold_buffer``     1          1,495     383       237.6
``bist``            1          1,350     105       168.2
``tag``             1          1,327     303       191.1
``order_in``        1          636       139       85.1
``ring_station``    1          472       113       65.6
``ring_core_port``  1          370       83        48.7
resets and top      3          9         4         1.4
sum of the units               82,573    14,063    11,035.8
==================  =========  ========  ========  ===========

The planned size follows from the units as below. The flat netlist keeps three flops fewer and
sizes its cells for whole paths, so its area is 46 um2 below the sum of the units.

=================================================  ========  ==========
Item                                               Cells     Area (um2)
=================================================  ========  ==========
units, each mapped alone, without port cells       82,573    11,035.8
buffers and inverters on the slice's own ports     332
flat netlist at synthesis (planned size)           82,905    10,989.8
scan flops for plain flops, 14,060 x 0.0729 um2              +1,025.0
cells at the floorplan                             82,905    12,014.8
=================================================  ========  ==========

The scoreboard's 64-entry token table is the largest item. Its per-entry compares and flag
updates take about 14,200 cells, its 64-way read port with the rotating picks about 7,900, and
its fields 4,224 flops. The rest of the slice comes to 45,456 cells. The delay-driven logic map,
which the 1.0 GHz clock needs, adds 18,176 cells to the 64,729 of an area-driven map. Unit by
unit, it adds 10,514 cells to the scoreboard and 4,604 to the two lanes. The run record Cells by
unit and the planned size gives the causes in full.

The lane count is set by the requirement to come nearest 50,000 cells with 2 to 6 lanes. A lane
adds 7,700 to 8,600 cells, about 7,000 in the lane itself and the rest in the crossbar and the
slot unit. Two lanes come nearest, so ``LANES`` stays 2 and the rule is met, although every
allowed count exceeds the estimate and two lanes exceed it by 66%.

=====  ========  ==================
Lanes  Cells     Above 50,000 cells
=====  ========  ==================
2      82,905    32,905
3      91,546    41,546
4      99,220    49,220
5      107,778   57,778
6      116,306   66,306
=====  ========  ==================

Floorplan
---------

The outline is a rectangle of 1.6:1 at 54% starting utilization, fixed at RTL freeze. The figures
below are planned from the cell area at the floorplan, 12,014.8 um2 (see Planned size).

=======================================  ==============================================
Item                                     Value
=======================================  ==============================================
data macros, 16 x 8.36 x 33.6 um         4,494.3 um2
hold macros, 4 x 6.08 x 16.8 um          408.6 um2
tag macro, 14.63 x 6.0 um                87.8 um2
standard cells with scan flops           12,014.8 um2
core area at 54%                         17,005.5 / 0.54 = 31,492 um2
height at 1.6:1                          sqrt(31,492 / 1.6) = 140.29 um
rows of 0.27 um, a multiple of eight     520 rows, 140.40 um
width, sites of 0.054 um                 4,160 sites, 224.640 um
utilization of the chosen outline        17,005.5 / 31,540 = 53.9%
=======================================  ==============================================

The 16 data macros stand in two rows of four banks. Banks 0 to 3 form the south row, flush with
the south edge of the core, and banks 4 to 7 the north row, flush with the north edge. Since the
bank of a pixel is {qx[0]^qy[0], y, x}, all four pixels of a quad lie in one row. A bank is two
macros facing each other across a channel, its low macro on the west side mirrored (MY) and its
high macro on the east side in R0, because the macro pins are on the macro's west edge on M4. The
channel holds the bank's collars, address registers, capture flops, write registers and BIST
stage, 164 um2 of cells before the scan swap. The tap insertion places no well taps in channels narrower
than 14 um, so every channel is 14 um wide, and neighbouring banks abut back to back because a
narrower gap would get no taps either. Rows stop 1 um short of each macro. A bank is
8.36 + 14 + 8.36 = 30.72 um wide, and a row of four banks is 122.88 um wide and 33.6 um high. This
leaves a band of 140.40 - 2 x 33.6 = 73.2 um between the rows for the lanes, the crossbars and
``fill_evict``.

The east strip, 224.640 - 122.88 = 101.76 um wide, holds the quad and order inputs, the tag unit,
the scoreboard, the hold macros and the tag macro. The four hold macros form two facing pairs
across 14 um channels, one pair above the other around the middle of the strip, and the tag macro
sits 24 um below them, so that global routing takes the clock tree's net to the strip's east half
between them and not round the tag macro. The ring station and the BIST engine sit at the
south-east of the band, beside their pins. The die is 2.16 um larger than the core at the north and
south edges, to keep the core's straps clear of the pins, and 3.456 um at the east and west edges,
so that the die keeps the 1.6:1 aspect. The floorplan check script holds the placed design to the
channel widths, the orientations, the flush edges and the pin sides.

=====================  =================================================  ======  ======
Edge                   Ports and span                                     Pins    Layer
=====================  =================================================  ======  ======
east                   quad and order links, whole edge less 10 um ends   220     M4
north                  L2 link, over the north row of banks               539     M5
south                  ring, ``ring_clk``, ``ring_rst_n``, scan and       70      M5
                       test, 2 to 30 um east of the south row
west, southwest        ``clk``, ``rst_n``, just above the south row       2       M4
=====================  =================================================  ======  ======

The macros block M1 to M4 only, so the L2 wires route over the north row on M5 to M7. Signals use
M1 to M7 and the clock M4 to M7. The power grid has the standard-cell rails, M5 straps at 2.7 um,
M6 straps at 5.4 um, M7 straps at 21.6 um, M5 straps at 1.2 um and M7 straps at 2.7 um over each macro, and an
M8 and M9 mesh whose M9 straps (21.6 um) are the block's supply pins. M8 carries no signal, so its
straps stand at 5.4 um: at 21.6 um a small macro's M7 straps could miss every M8 strap, and the
core's M7 straps met M8 only every 21.6 um. The macros draw 16 x 3 + 5 x 1 = 53 mW for the IR
analysis, and static IR drop must stay within 2% (14 mV) on VDD and on VSS.

The M7 and M8 pitches are chosen on one routed design of the slice, with the sign-off IR
analysis's own sources and cell powers and only the grid rebuilt:

=========================  =========================  ==========================
M7 core / M8 pitch         worst cell drop            worst macro drop
=========================  =========================  ==========================
21.6 / 21.6 um             24.0 mV VDD, 23.1 mV VSS   54.6 mV VSS, tag macro
10.8 / 10.8 um             10.8 mV, 10.8 mV           15.9 mV VSS, hold macro
5.4 / 5.4 um               8.1 mV, 7.9 mV             10.3 mV VSS, hold macro
21.6 / 5.4 um (chosen)     9.0 mV, 8.7 mV             10.7 mV VSS, hold macro
=========================  =========================  ==========================

The M5 straps stand at 2.7 um because the macro halo removes the strap nearest one side of most
bank channels. With straps at 5.4 um the channel's cells draw their current along the rails for
up to 5.2 um, and a routed design with the chosen M7 and M8 pitches reads 2.21% on VSS and 1.83%
on VDD at the west side of the bank 6 channel. With straps at 2.7 um the same routing reads 1.51%
on VDD and 1.48% on VSS, with the worst point at a hold macro. This leaves the 0.2 points of
margin that the slice keeps on each net.

Every port register stands within 20 um of its pin, in the nearer bank channel where the macros
lie under the pin, and every collar cell with its flop stands beside its SRAM pin. The nets
between an SRAM pin and its flop carry no other cell, so repair and hold buffers are kept off
them, and loads that do not belong to the pin's path hang behind a buffer of their own.

Clock tree
----------

``clk`` enters on the west edge just above the south row of banks. A port buffer (BUFx12f) stands
4 um from the pin, so that the port's driver sees one small input and no long wire. From it a trunk
runs along the die's width and then up to the roots of the tree near the middle of the die, with a
BUFx16f repeater about every 70 um. From the roots the tree builder grows two trees, one for the
clock gates and their copies, four to a leaf within 30 um, and one for the free-running registers,
twelve to a leaf within 35 um, with their levels balanced. The trunk and the upper levels of the
tree are routed with double width and spacing, and every clock net routes on M4 to M7.

Clock buffers and clock gates (ICGx4) are SLVT, because the farthest sinks lie about 300 um of wire
from the pin. With RVT they come to about 390 ps, and a routed LVT tree comes to 488 ps at SS. On
placement estimates the same tree in SLVT takes 78 ps off the latest sink and halves the skew. The
tree has about 1,100 cells, about 1% of the design, against the 32% allowed for SLVT.

==============================  =====================  =================
Insertion delay at SS           Budget                 Source
==============================  =====================  =================
trunk, pin to the roots         100 ps                 planned
tree, roots to the leaves       100 ps                 planned
leaves                          110 ps                 planned
total                           310 ps of 350 ps       planned
==============================  =====================  =================

==============================  =====================  =================
Skew at every corner            Budget                 Source
==============================  =====================  =================
SRAM clock advance              60 to 85 ps            branch window
across flops, gated included    50 ps                  planned
margin                          10 ps                  planned
total                           120 to 145 ps of 80    over the limit
==============================  =====================  =================

Counted over flops and SRAM clock pins together, as the requirement counts skew, the advance
that SRAM input hold needs takes the budget past 80 ps. No buffer may stand on a collar net, so
the hold at those pins rests on the advance alone. The project's pending row for clock insertion
and skew carries this.

The tree stage builds the tree in these steps:

1. The SRAM clock pins are taken off ``clk``, because the tree builder would give them a tree of
   their own, clocked well before the flops. They are hung on the finished tree (see SRAM
   branches below).
2. Clock gates with more than 16 sinks, or with sinks spread over more than 40 um, are split into
   copies that each drive one placement cluster of at most 16 sinks from its middle.
3. The gates' loads are taken off while the tree is built, so the tree builder clocks each gate
   like a flop and the gate drives its 16 sinks itself. With the loads in place the tree builder
   would build two buffer levels below every gate, clock the gates up to 125 ps before the flops
   that launch their enables, and pad the free branch with delay buffers to match.
4. Each tree buffer below the roots moves to the middle of its loads where that brings its
   farthest load over 20 um nearer. The macros cover the place of some buffers in the tree, and
   the tree builder leaves those buffers far from their loads.
5. The port buffer and the trunk repeaters are placed, and every buffer after the port buffer up
   to the roots, the tree builder's own wire repair buffer included, is made a BUFx16f.
6. A gate moves one level up the tree where that brings its flops nearer the free flops' mean
   arrival, provided that it lies within 25 um of the upper buffer. A gate farther away would give
   that buffer a long net and its sinks too much clock slew.
7. Each tree buffer with four or more loads whose loads see over 60 ps of clock slew at SS is split
   in two across the longer side of its loads, and each copy stands at the middle of its half.
8. A gate whose flops come over 12 ps before the free flops' mean gets one SLVT delay buffer
   (BUFx4) for about every 16 ps at its clock pin, at most three. A second round corrects the count
   by the measured delay.
9. Each of the tree builder's delay buffers that puts a sink later than the latest sink without
   one is taken out, the one nearest the sink first, where every sink below it stays within 60 ps
   of the latest.
10. The SRAM branches are hung, and the scan chains are stitched again so that neighbours on a
    chain share a clock leaf and their links need no hold buffers.

SRAM branches
   Each macro's clock pins (25 fF each) hang on a BUFx24 of their own, at the pins' middle. The
   macros' setup and hold checks are derated by 10%, to 55 ps, because their view is typical
   only, and a macro's target is 55 ps at SS before the earliest flop that launches into its
   inputs. Each branch must come between 5 ps and 30 ps before its target, which is the 60 to 85 ps
   advance of the skew budget. A branch hangs on a net of the free-running tree below the roots,
   or on the net of the SRAM trunk buffer (``clock_sram_trunk``, a BUFx16f), which stands beside
   the driver of the two roots and shares that driver's input. No branch hangs on a net between
   the port and the roots, because every load there makes every flop later. Where the tap lies
   over 10 um away, the branch starts with a BUFx16f repeater beside the tap's driver, so that the
   tap sees one input and no long wire, and has between one repeater every 64 um and four more
   than one every 40 um. The tap and repeater count whose predicted arrival comes nearest 15 ps
   before the target are chosen. A prediction less than 9 ps before the target counts against a
   choice, because a late macro loses input hold that nothing else can mend, and so does a tap
   more than 80 um away. Every branch is then measured on the placement estimate, and a branch
   outside its window is built again with its prediction corrected by the measured arrival, in up
   to eight rounds. The branches start from taps of the free-running tree and not one level above
   the register leaves, because the collar flops sit behind the write gates' shallower branches
   and a macro hung above the leaves can come up to 74 ps (FF) after them.

===========================================================  ==========
SRAM input hold at FF                                        Value
===========================================================  ==========
SDFHx1 clock to QN (RVT, 10 ps clock slew, 1.44 fF)          37 ps
OAI22x1 collar (RVT, 10 ps slew, 1.44 fF), 7.8 to 12.1 ps    8 ps
data arrival                                                 45 ps
arrival with 5% early derate                                 42.8 ps
macro hold (Liberty, derated by 10%) + uncertainty, 55 + 8   63 ps
slack with equal clock arrival                               -20.2 ps
late derate of the uncommon leaf clock path, about           -3 ps
slack before the advance                                     about -23 ps
SRAM clock advance, at least                                 +60 ps
planned slack, at least                                      about +37 ps
===========================================================  ==========

The collar is an OAI22x1 with every input complemented, since each flop drives only the
complement of the bit it stores and the collar must take it without a second cell. It is about
9 ps faster than an AO22x1 (17.1 to 21.8 ps at the same point).

The collar's real load is the 5 fF macro pin plus wire, which makes the collar slower than the
figure above, so the table is the worst case. Collar flops and collar cells stay RVT, because
faster cells lose hold margin. The advance costs 60 to 85 ps of setup at the SRAM inputs, which
have most of a cycle, and takes as much from the hold of the read path into the capture flops,
which starts with the macro's 218 ps clock to output. The project's own clock report
(``make clock-report``) measures insertion delay and skew over every sink, SRAM clock pins
included, and the README gives the figures of the current build.
