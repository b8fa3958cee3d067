Color blend slice interface
===========================

This is what you see at the ports and registers of ``rop_slice``. It is meant to be complete
enough to verify the slice from, without reading its RTL. How the slice produces this behaviour
is described in the color blend slice specification.

Ports
-----

Every output except ``scan_out`` is driven directly by a flop. Budgets are the external input and
output delays in the functional and BIST modes. In scan shift, every port has 2.0 ns on the
10 ns shift clock. Port drivers are ``BUFx4_ASAP7_75t_R`` and port loads are 5 fF.

.. list-table:: East edge
   :header-rows: 1
   :widths: 22 8 8 10 10 42

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``quad_valid``
     - in
     - 1
     - ``clk``
     - 550 ps
     - a quad is offered
   * - ``quad_ready``
     - out
     - 1
     - ``clk``
     - 550 ps
     - the slice takes a quad on this edge if one is offered
   * - ``quad_data``
     - in
     - 184
     - ``clk``
     - 550 ps
     - quad fields (see Quad link)
   * - ``order_valid``
     - in
     - 1
     - ``clk``
     - 550 ps
     - a token is offered
   * - ``order_ready``
     - out
     - 1
     - ``clk``
     - 550 ps
     - the slice takes a token on this edge if one is offered
   * - ``order_data``
     - in
     - 32
     - ``clk``
     - 550 ps
     - token fields (see Order link)

.. list-table:: North edge
   :header-rows: 1
   :widths: 22 8 8 10 10 42

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - ``clk``
     - 400 ps
     - a request is offered
   * - ``l2_req_ready``
     - in
     - 1
     - ``clk``
     - 400 ps
     - L2 takes the request on this edge
   * - ``l2_req_write``
     - out
     - 1
     - ``clk``
     - 400 ps
     - 1 for a write-back beat, 0 for a fill request
   * - ``l2_req_addr``
     - out
     - 22
     - ``clk``
     - 400 ps
     - line address {qy[11:1], qx[11:1]}
   * - ``l2_req_data``
     - out
     - 256
     - ``clk``
     - 400 ps
     - write-back beat, meaningful only with ``l2_req_write`` = 1
   * - ``l2_rsp_valid``
     - in
     - 1
     - ``clk``
     - 400 ps
     - a fill beat is offered
   * - ``l2_rsp_ready``
     - out
     - 1
     - ``clk``
     - 400 ps
     - the slice takes the beat on this edge
   * - ``l2_rsp_data``
     - in
     - 256
     - ``clk``
     - 400 ps
     - fill beat

.. list-table:: South edge and southwest corner
   :header-rows: 1
   :widths: 22 8 8 10 10 42

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 2.0 ns
     - a flit is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - 2.0 ns
     - flit from the previous station
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 2.0 ns
     - a flit is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - 2.0 ns
     - flit to the next station
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - ring reset, active low
   * - ``scan_en``
     - in
     - 1
     - ``ring_clk``
     - 2.0 ns
     - scan shift enable and clock gate test enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - ``ring_clk``
     - 2.0 ns
     - 1 holds both synchronized resets inactive, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - shift
     - 2.0 ns
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - 2.0 ns
     - scan chain outputs, tied low before the chains are stitched
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.0 GHz, southwest corner
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low, southwest corner

Valid and ready links
---------------------

The quad, order, L2 request and L2 response links follow one rule. A transfer takes place on a
rising edge of ``clk`` when valid and ready are both high before that edge. A sender that raises
valid keeps it high, with its data unchanged, until the transfer. A sender must not wait for
ready before it raises valid. The slice keeps this rule on ``l2_req_*`` and expects it on
``quad_*``, ``order_*`` and ``l2_rsp_*``. Every ready of the slice is a flop, so no path runs
from a valid input to a ready output in the same cycle.

No link of the slice takes a transfer while the logic behind it is in reset. ``quad_ready``,
``order_ready`` and ``l2_rsp_ready`` are low, and ``l2_req_valid`` is low, from the third or fourth
``clk`` edge after ``rst_n`` falls until the core reset has ended. The synchronizer samples
``rst_n`` low on the first edge after it falls (on the second if it falls inside the first edge's
setup and hold window). These registered outputs are cleared two edges after that sample, and the
rest of the core is reset from the next edge, so no link transfers on an edge on which the logic
behind it is reset. Before then a ready follows the flow control as on any edge, so it can already
be low because its skid is full. A token or quad taken on or before the edge that clears the readys
is cleared by the reset with the rest of the state and leaves no trace. ``order_ready`` and
``quad_ready`` then stay low for the 64-cycle tag clear. ``order_ready`` loads 1 on the 64th edge
after the first edge that finds the synchronized reset released, and ``quad_ready`` one edge later,
since the quad port opens from a registered copy of the clear state. From then on ``quad_ready`` is
low only while the quad input is full. A flush or BIST never closes the quad port, because the
quads of tokens that were already accepted must still arrive.

Quad link
---------

Pixel *p* of a quad is 2y + x.

=====================  ==============  ====================================================
Field                  Bits            Meaning
=====================  ==============  ====================================================
color of pixel *p*     [32p+31:32p]    RGBA8, R in the low byte
coverage               [128+4p+s]      pixel *p*, sample *s* is covered
quad x                 [155:144]       ``qx``, quad column
quad y                 [167:156]       ``qy``, quad row
sequence number        [180:168]       primitive sequence number, 13 bits
blend state index      [183:181]       entry of the blend state
=====================  ==============  ====================================================

A quad whose 16 coverage bits are all zero is taken and retires its token with no write.

Order link
----------

==================  ============  =========================================
Field               Bits          Meaning
==================  ============  =========================================
quad x              [11:0]        position of the quad
quad y              [23:12]
sequence number     [31:24]       low eight bits of the sequence number
==================  ============  =========================================

A token gives the primitive order for its position. Quads at one position are blended in the
order of their tokens on this link, sample by sample.

L2 link
-------

A line is 256 bytes in eight beats of 256 bits. Beat *k* holds two bank words, and its bits are
little-endian bytes of the line at offset 32k.

============  ===========================================================================
Beat bits     Content
============  ===========================================================================
[127:0]       word {set, k[0]} of bank 2·k[2:1], pixel samples 0 to 3 at [32s+31:32s]
[255:128]     word {set, k[0]} of bank 2·k[2:1] + 1
============  ===========================================================================

The bank of pixel (x, y) of a quad is {qx[0]^qy[0], y, x}. The byte offset of sample *s* of that
pixel in its line is therefore 32·{bank[2:1], qy[0]} + 16·bank[0] + 4·s, and channel *c* (R, G,
B, A) is the next byte up by *c*.

A write-back is eight write requests (``l2_req_write`` = 1), one per beat in beat order 0 to 7,
each with the victim's line address. A fill is one request with ``l2_req_write`` = 0 and the line
address alone. L2 answers every fill with eight beats on ``l2_rsp`` in beat order, and answers
fills in request order. A victim's eight beats are always sent before the fill request of the
allocation that replaced it. Up to four fills can be outstanding. ``l2_rsp_ready`` is high only
while a fill is outstanding (from the edge on which its request is offered until its eighth beat
is taken) and both banks of the next beat are free, so L2 must hold a beat
until the slice takes it.

Ring
----

A flit is 16 bits, and a packet is a header flit and two data flits on consecutive ``ring_clk``
cycles with ``ring_in_valid`` high. Packet framing restarts at every cycle in which
``ring_in_valid`` is low, so a new packet may follow the previous one at once.

=======  ==========  ====================================================================
Flit     Bits        Content
=======  ==========  ====================================================================
header   [15:14]     operation: 0 read, 1 write, 2 answer ok, 3 answer not ready
header   [13:8]      hop count
header   [7:0]       register address
data 1   [15:0]      register bits 15:0
data 2   [15:0]      register bits 31:16
=======  ==========  ====================================================================

Each flit appears on ``ring_out`` one ``ring_clk`` cycle after it is sampled on ``ring_in``. A
read or write with a nonzero hop count leaves with the count decremented. A read or write with a
zero hop count is answered by this slice. The operation becomes 2 or 3, the hop count stays 0
and, for a read answered 2, the two data flits carry the register value. Answers pass unchanged.

* A write is answered 2 if the slice's handshake to its core is free and the core is out of
  reset, and the register is written. Otherwise it is answered 3 and has no effect. A packet cut
  short, with ``ring_in_valid`` low before its last data flit, writes nothing and leaves the
  handshake free.
* A read of an address that this slice fetched on an earlier pass is answered 2 with the value
  fetched, if the handshake is free. Otherwise, if the handshake is free and the core is out of
  reset, the slice fetches the value and answers 3. Otherwise it answers 3. Fetched data is kept
  for one answer and is dropped by an accepted write, by a fetch of another address and by a
  core reset.

The table gives the ring edges for a packet whose header is sampled on ``ring_clk`` edge *H*, at
the nominal clocks. The figures come from the ring units' own bench at five phases of
``ring_clk``, except where marked derived.

=======================================================  ======================================
Event                                                    Ring edge
=======================================================  ======================================
answer header on ``ring_out``                            after *H*
write: register updated in the core                      between *H* + 2.6 and *H* + 2.8 (derived)
write: next packet to this slice answered 2              a header on *H* + 8 or later
read: fetch starts on the first pass                     *H*
read: fetched data held in the station                   *H* + 3 (derived)
read: retry answered 2 with the data                     a header on *H* + 6 or later
=======================================================  ======================================

A header that arrives earlier is answered 3 and changes nothing, so you can retry at any
interval.

Registers
---------

Unmapped addresses read 0 and ignore writes. A write to a read-only address is answered 2 and has
no effect.

=============  ===============  ======  ========================================================
Address        Name             Access  Reset
=============  ===============  ======  ========================================================
0x00 to 0x07   BLEND_CTRL[n]    RW      0x0780_0801 (blending off, all channels written)
0x08 to 0x0F   BLEND_CONST[n]   RW      0
0x10           COMMAND          W       reads 0
0x11           STATUS           R       0
0x12           BIST_RESULT      R       0
0x13           ERROR_CLEAR      W       reads 0
=============  ===============  ======  ========================================================

============  ==========  ==============================================================
Register      Bits        Meaning
============  ==========  ==============================================================
BLEND_CTRL    [3:0]       color source factor
BLEND_CTRL    [7:4]       color destination factor
BLEND_CTRL    [10:8]      color equation
BLEND_CTRL    [14:11]     alpha source factor
BLEND_CTRL    [18:15]     alpha destination factor
BLEND_CTRL    [21:19]     alpha equation
BLEND_CTRL    [22]        blend enable
BLEND_CTRL    [26:23]     channel write mask, bit 23 R, 24 G, 25 B, 26 A
BLEND_CTRL    [31:27]     read as zero
BLEND_CONST   [31:0]      constant color, RGBA8, R in the low byte
COMMAND       [0]         1 starts BIST
COMMAND       [1]         1 starts a flush
COMMAND       [31:2]      ignored
STATUS        [0]         BIST busy
STATUS        [1]         BIST done, cleared when the next BIST run begins
STATUS        [2]         flush busy
STATUS        [3]         flush done, cleared at the next flush start
STATUS        [4]         idle: no live token, no token or quad in the inputs, no fill, no
                          flush, no tag clear, and BIST not busy
STATUS        [5]         cache empty: no line allocated since the tag clear or the last
                          flush ended
STATUS        [8]         sticky: a quad arrived without a token
STATUS        [9]         sticky: a command was refused
BIST_RESULT   [15:0]      pass of data macro *m*, where 2b is bank *b* low and 2b+1 is bank
                          *b* high
BIST_RESULT   [19:16]     pass of hold macros 0 to 3
BIST_RESULT   [20]        pass of the tag macro
ERROR_CLEAR   [8], [9]    1 clears STATUS bit 8 or 9
============  ==========  ==============================================================

A COMMAND write with bit 0 set and bit 1 clear starts BIST if STATUS bits 4 and 5 are both set, so
the slice is idle and the cache is empty. With bit 1 set and bit 0 clear it starts a flush if the
slice is idle and BIST is not busy. A command that finds these conditions unmet, or that has both
bits set, starts nothing and sets STATUS bit 9. A write with both bits clear does nothing.
BIST_RESULT is valid once STATUS bit 1 is set. A sticky event in the same cycle as its clear wins,
so the bit stays set.

Every valid line of the cache is dirty, since a line is marked dirty when it is allocated. BIST
leaves every macro all zero, so it is refused while STATUS bit 5 is clear, and no pixel is ever
lost to it. Bit 5 is cleared on the edge on which a token that misses enters the token table with
its allocation. It is set on the edge on which the tag clear after reset ends and on the edge on
which STATUS bit 2 falls at the end of a flush. BIST makes no allocation, so the bit stays set
through it.

Flush and BIST
--------------

A flush or BIST command is checked on the ``clk`` edge on which the core takes the COMMAND write
(the register update in the ring table above), against STATUS as it stands on that edge. A token
taken on the edge before the core takes the COMMAND write does not make a flush refuse. The token
is served, and its line is written back by the flush. Take *c* as the first edge on which
``order_ready`` is low because of the command. A token offered on edge *c* or earlier can still be
taken, and ``quad_ready`` stays open throughout, so the quads of those tokens are taken and blended
as usual.

A flush that is refused changes nothing but STATUS bit 9. An accepted flush sets STATUS bit 2 and
clears bit 3 one edge after the write is taken, and *c* is that same edge. The flush waits until
the tokens taken up to *c* have retired, writes back every valid line (eight write requests per
line), invalidates the cache and waits for the last write-back to be taken by L2. Then bit 2
falls, bits 3 and 5 are set, and ``order_ready`` can rise on the next edge. The duration depends
on the quads still due and on L2, so it has no fixed bound.

A BIST start that is refused changes nothing but STATUS bit 9. ``order_ready`` and ``quad_ready``
do not change, and STATUS bits 0 and 1 and BIST_RESULT keep their values. An accepted start runs
as follows.

==========================================  ==============  =================================
Event                                       ``clk`` edge    Seen at the ports and registers
==========================================  ==============  =================================
the core takes the COMMAND write            *c* - 2         STATUS bits 4 and 5 checked
BIST busy                                   *c* - 1         STATUS bit 0 set
order port closed                           *c*             ``order_ready`` low
end of the quiet period                     *c* + 7         refusal, or the March starts
March starts                                *c* + 7         STATUS bit 1 cleared
BIST ends                                   *c* + 2,252     bit 0 clear, bit 1 set, result
order port may open                         *c* + 2,253     ``order_ready`` from the credit
==========================================  ==============  =================================

``order_ready`` is therefore low for 2,253 cycles, well inside the 40,000-cycle limit. If a token
was taken on edge *c* - 2, *c* - 1 or *c*, BIST is refused at the end of the quiet period,
because by then that token is live or has allocated a line. STATUS bit 9 is set and bit 0 is cleared on edge *c* + 7,
``order_ready`` can rise on *c* + 8, bit 1 and BIST_RESULT keep their values, and the token and
its quad are served normally. A BIST that runs leaves the cache empty and the blend state
entries unchanged.


Blend state
-----------

============  ==========================  ====  ==========================
Factor code   Factor                      Code  Equation
============  ==========================  ====  ==========================
0             ZERO                        0     ADD
1             ONE                         1     SUBTRACT (s - d)
2             SRC_COLOR                   2     REVERSE_SUBTRACT (d - s)
3             ONE_MINUS_SRC_COLOR         3     MIN
4             DST_COLOR                   4     MAX
5             ONE_MINUS_DST_COLOR         5     ADD
6             SRC_ALPHA                   6     ADD
7             ONE_MINUS_SRC_ALPHA         7     ADD
8             DST_ALPHA
9             ONE_MINUS_DST_ALPHA
10            CONSTANT_COLOR
11            ONE_MINUS_CONSTANT_COLOR
12            CONSTANT_ALPHA
13            ONE_MINUS_CONSTANT_ALPHA
14            SRC_ALPHA_SATURATE
15            ZERO
============  ==========================  ====  ==========================

Each 8-bit channel is computed on its own. In the alpha channel a ``*_COLOR`` factor uses the
alpha component, and SRC_ALPHA_SATURATE is ONE. For R, G and B, SRC_ALPHA_SATURATE is
min(As, 255 - Ad). A product is rounded half up, mul(a, f) = round(a·f / 255), computed exactly as
t = a·f + 128 and (t + (t >> 8)) >> 8.

===========================  ==========================================================
Equation                     Result, with S = mul(src, fs) and D = mul(dst, fd)
===========================  ==========================================================
ADD                          min(255, S + D)
SUBTRACT                     max(0, S - D)
REVERSE_SUBTRACT             max(0, D - S)
MIN                          min(src, dst), factors ignored
MAX                          max(src, dst), factors ignored
===========================  ==========================================================

With blending disabled the result is the source. A channel whose write mask bit is 0 keeps its
destination value. Only the covered samples of a quad are written, each under its own byte mask,
so uncovered samples and other pixels of the line are unchanged.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two quads at one position that cover a common sample
     - Each common sample is blended in token order, whatever the order in which the quads arrive.
       The younger quad's write of that sample reads the older quad's result. Take *w* as the edge
       of the older quad's last bank write, on which its token retires. A younger quad released on
       arrival has its first slot leave on *w* + 2 at the earliest, which it reaches when it is
       accepted on *w* - 1 or later. Its bank read then comes after the write. A younger quad that
       was parked behind the older one leaves on *w* + 5 at the earliest, on *w* + 6 when it was
       accepted on *w* - 3, and on *w* + 7 when accepted on *w* - 2, since such a quad is woken
       only when its wait entry is written, two edges after its decision. For an older quad of one
       slot (written on its slot edge + 9), the younger quad's slot leaves at least 11 cycles after
       the older quad's slot, and at least 14 when the younger quad was parked.
   * - Two quads at one position that cover different samples of one pixel
     - The order is free. Each sample holds the blend of its own quad, and both writes stand. If
       a slot's bank read would fall on the edge of another slot's write to the same macro and
       word, the slot is held one cycle, so no read meets a write to its word.
   * - Two quads at one position covering different pixels, or at different positions
     - The order is free.
   * - Two live tokens at one position with equal sequence bits [7:0]
     - The younger token is accepted, and ``order_ready`` stays low until the younger token has its
       quad. The alias is known only when it enters the table, so with *A* the edge on which the
       alias token is accepted, other tokens can still be taken up to edge *A* + 6, and one edge
       later for each allocation that takes the tag port while the alias token or a token ahead of
       it waits in the order skid. Such tokens are served normally. The two quads are paired with
       their tokens by their full 13-bit sequence numbers (the two primitives less than 4096
       apart), in either arrival order, and blended in token order. The first of them waits parked
       until the second arrives. With a killed quad among them, or three or more such tokens, the
       quads must arrive in token order (see Integration rules).
   * - A quad whose token is still being looked up
     - The quad waits in the scoreboard's first decision stage until its token has entered the
       table, four edges after the token was accepted and one more for each allocation that takes
       the tag port while the token or a token ahead of it waits in the order skid. The quads
       behind it wait in the quad input, and ``quad_ready`` falls when that is full. A quad waits
       the same way while any token with its position and sequence bits [7:0] is still being looked
       up, even if another such token is already in the table, so that an alias pair is paired by
       sequence number.
   * - A token whose set is pinned by another line, and younger tokens
     - The token waits for its allocation with ``order_ready`` low. The tokens taken before
       ``order_ready`` fell are served meanwhile, so their fills, write-backs and blends can come
       before the waiting token's, even when they take the same set first. The order between
       positions is free, and quads at one position are still blended in token order. If its quad
       is killed meanwhile, the token retires and no line is allocated.
   * - A quad with no matching token
     - The quad is dropped and STATUS bit 8 is set.
   * - A slot read and a fill write, or a victim read and a slot write, on one bank word
     - They cannot meet. A quad is released only after its line's last fill beat is written, and
       a set is not reallocated while any live token maps to it.
   * - A victim read and the fill write of the same word
     - The victim's eight beats are read and sent before the fill request of the new line, so
       the victim always carries the old data.
   * - A fill against blending
     - Quads of a line whose fill is in flight are parked until its last beat is written, then
       blended in token order. Blending of other lines goes on. A fill beat is taken only for an
       edge whose bank write registers no slot has claimed, and a fill beat or victim read that
       has waited two cycles gets its bank pair free for one cycle.
   * - A flush command against traffic
     - A flush starts only if STATUS bit 4 is set, and is otherwise refused with STATUS bit 9.
       A token taken up to the edge on which the order port closes is served, and its quad is
       blended and then written back by the flush (see Flush and BIST).
   * - A BIST start against traffic or a dirty cache
     - A start is refused with STATUS bit 9 unless STATUS bits 4 and 5 are set. A token taken
       in the three edges up to the closing of the order port makes BIST refuse at the end of
       the quiet period instead, and the token is served. BIST never runs while a line is in
       the cache, so no pixel is lost (see Flush and BIST).
   * - A blend state write against quads in flight
     - A slot reads its entry when it reaches the lane input, four edges after it leaves. Slots
       that reach the lanes after the write edge use the new value. Slots of one quad can see
       different values if the write falls between them.
   * - Two ring packets for this slice in quick succession
     - The second is answered 3 and has no effect while the first one's handshake is busy.
   * - Ring commands during a core reset
     - Answered 3 with no effect from the second or third ``ring_clk`` edge after the core
       enters reset until the core has come out of reset and seen the request low. A write that
       overlaps the reset has no effect after it, even if it was answered 2. Fetched read data is
       dropped, so the next read after the reset returns the reset value.
   * - ERROR_CLEAR in the same cycle as a sticky event
     - The bit stays set.

Resets
------

A core reset (``rst_n``) alone clears the token table, the parked quads, every quad and slot in
flight, the allocation and fill queues, the blend state entries, STATUS and BIST_RESULT. It ends
every L2 transfer at both ends of the link. After the reset ends, the tag array is cleared in 64
cycles and then ``order_ready`` and ``quad_ready`` rise. The cache is empty, and lines that were
dirty are lost. The ring keeps forwarding flits, and commands are answered 3 as described above.
A token or quad offered in the first cycle in which ready is high is taken normally.

A ring reset (``ring_rst_n``) alone clears this slice's station. While it lasts, every flit that
reaches the station is dropped and ``ring_out_valid`` is low. A write whose last data flit was
taken before the reset takes effect, an earlier one does not, and fetched read data is dropped.
The core, its links and the blend state are not affected. The station's reset passes two
``ring_clk`` synchronizer flops, so the station still drops flits on the first two ring edges
after ``ring_rst_n`` rises (three if the rise falls in an edge's setup and hold window). It then
keeps dropping flits until it sees a cycle with ``ring_in_valid`` low, so the rest of a packet
cut by the reset is dropped whole, and the first flit after that idle cycle is decoded as a
header. After ``ring_rst_n`` rises, keep ``ring_in_valid`` low for four ``ring_clk`` cycles
before the first header.

==============  ======================================================  ===========
Reset           Minimum low time                                        At nominal
==============  ======================================================  ===========
``rst_n``       4 ``ring_clk`` periods and at least 8 ``clk`` periods   20 ns
``ring_rst_n``  4 ``ring_clk`` periods                                  20 ns
==============  ======================================================  ===========

Both reset inputs are asynchronous. ``test_mode`` = 1 holds both resets inactive. ``ring_clk``
may stop while both resets are high. The core is not affected, and a register access in
progress completes when ``ring_clk`` runs again.

Integration rules
-----------------

* A token precedes its quad. The rasterizer sends a quad's token before the quad can reach the
  shaders. A quad that arrives without a token is dropped and sets STATUS bit 8.
* The shader crossbar delivers the quad of every accepted token whatever the state of
  ``order_ready``. Flush, BIST and the release of younger quads wait for those quads.
* The token advance *L* is the number of cycles from the edge on which a token is accepted to the
  edge on which its quad is accepted. A token holds its table entry for *L* + 12 cycles until its
  single-slot quad retires, and the credit counts it for about five cycles more. 64 tokens
  therefore sustain one quad per cycle for *L* up to about 47 cycles. Beyond that, the quad rate
  drops in proportion, to about 64 / (*L* + 17) per cycle, for example 0.29 at *L* = 200.
* Quads at one position whose tokens share sequence bits [7:0] (primitives 256 apart) must
  arrive in token order when one of them is killed or when three or more such tokens are live.
  In those cases the oldest token takes the first quad. Two such quads with covered samples may
  arrive in either order.
* For full throughput no sample is covered twice within 14 consecutive quads, because one sample
  takes at most one quad every 14 cycles.
* The L2 side of the link shares ``rst_n``. A core reset resets both ends, and no beat from before
  the reset arrives after it. The L2 end completes its own reset within the ``rst_n`` minimum.
* L2 answers fills in request order with eight beats in beat order, and it serves requests to one
  line in request order, so a fill returns the data of every earlier write-back of that line.
* The ring master sends a packet's three flits on consecutive cycles, retries every answer 3 and
  reads each register in two passes. It is reset with the ring, or sends nothing while the ring
  is in reset, and waits after the reset as Resets gives.
* BIST runs only on an empty cache. You flush first, wait for STATUS bit 3, and then start BIST
  with no token sent in between, for example with the rasterizer stopped. A token sent in between
  makes BIST refuse, and you flush and start it again.
* You flush the cache before a core reset if its dirty lines must be kept.
* You change a blend state entry only while no quad that uses it is in flight, for example while
  STATUS bit 4 is set.
