Cells by unit and the planned size
==================================

The flat netlist of record has 82,905 cells at two lanes, against the requirements' estimate of
about 50,000. This record finds where the cells are. Every figure comes from the RTL of commit
9c1283d, which is the frozen RTL of commit 489fb31 (``rtl/`` is unchanged between the two), with
the synthesis settings of 9c1283d (``flow/synth.tcl``, ``LANES=2``), unless a paragraph says
otherwise. The scoreboard figures hold for this RTL only, and a change to the scoreboard needs a
new ``make synth-units``.

Synthesis by unit
-----------------

``make synth-units`` runs the flow's own ``flow/synth.tcl`` with the SystemVerilog reader keeping
the hierarchy and ``flatten`` turned into a no-op (``flow/synth_units.tcl``), so the libraries, the
ABC script and the delay target are those of the flat netlist. ABC then maps each unit alone.
``scripts/unit_table.py`` sums every unit with its submodules and reads the flat netlist of the
same settings beside it. A bank includes its two SRAM wrappers, and the hold buffer and the tag
unit include theirs.

A unit mapped alone has cells that exist only because of its ports: a buffer on a port, an inverter
behind a flop that drives an output port, and an inverter on an input port. In flat synthesis they
fold into the logic on the other side. The table gives each unit with them and without them.

==================  =  ======  ==========  =========  ======  ================  =========  ==============  =====
Unit                n  Cells   Port cells  Net cells  Flops   Buffers and ties  Inverters  Net area (um2)  Share
==================  =  ======  ==========  =========  ======  ================  =========  ==============  =====
``scoreboard``      1  37,547  430         37,117     5,821   2,235             5,580      4,856.9         45.0%
``blend_lane``      2  14,284  302         13,982     750     150               1,892      1,651.3         16.9%
``bank``            8  12,104  3,592       8,512      2,408   128               4,904      1,312.4         10.3%
``xbar``            1  7,072   1,350       5,722      706     1,635             592        692.9           6.9%
``fill_evict``      1  5,644   574         5,070      1,736   218               640        826.6           6.1%
``quad_in``         1  2,658   50          2,608      561     211               11         353.9           3.2%
``blend_state``     1  2,757   525         2,232      472     640               485        297.1           2.7%
``issue``           1  1,883   212         1,671      479     72                370        246.9           2.0%
``hold_buffer``     1  2,133   638         1,495      383     41                761        237.6           1.8%
``bist``            1  2,532   1,182       1,350      105     69                1,226      168.2           1.6%
``tag``             1  1,527   200         1,327      303     93                336        191.1           1.6%
``order_in``        1  672     36          636        139     67                18         85.1            0.8%
``ring_station``    1  544     72          472        113     19                94         65.6            0.6%
``ring_core_port``  1  450     80          370        83      62                83         48.7            0.4%
resets and top      3  27      18          9          4       17                4          1.4             0.0%
all units              91,834  9,261       82,573     14,063  5,657             16,996     11,035.8        100%
flat netlist           82,905  332         82,573     14,060  4,152             10,035     10,966.2
==================  =  ======  ==========  =========  ======  ================  =========  ==============  =====

The column n gives the instances. Net cells are cells less port cells. Flops and clock gates (164 in all) count as cells. The areas
are those of the SS Liberty, before the flops are swapped for scan flops, with macros left out. The
flat netlist's total area is 10,989.8 um2, and the units with their port cells come to 11,506.2
um2.

The tool's lines::

    synth: 82905 standard cells, 78753 without buffers and ties, 14060 flops, 164 clock gates, 21 macros
    unit_table: hierarchical: 91834 cells, 14063 flops, 11506.2 um2, 9261 on ports, 82573 without them, 10241 flop output inverters, 2756 collars, 21 macros
    unit_table: flat: 82905 cells, 14060 flops, 10989.8 um2, 332 on ports, 82573 without them, 7841 flop output inverters, 2756 collars, 21 macros

Flat and hierarchical totals
----------------------------

The units come to 91,834 cells, 8,929 more than the flat netlist. The port cells explain all of it:
9,261 in the units against 332 on the slice's own ports. They are 2,235 buffers on unit ports
(1,287 of them in ``xbar`` and 512 in ``blend_state``), 2,532 inverters behind flops that drive an
output port, and 4,494 inverters on input ports, of which 3,046 are in the banks, the hold buffer
and the tag unit, most of them in the SRAM wrappers. A collar takes the complement of each input
from its flop's QN pin, so in the hierarchy a flop's value passes an inverter on leaving the bank
and another on entering the wrapper, and flat synthesis removes both.

Without port cells both come to 82,573 cells. The categories still differ a little. The units keep
460 more logic cells and three more flops, because logic behind an output that the next unit does
not use stays in place. The hold buffer's free count is one case: 6 flops that feed
``park_slot_available``, which the scoreboard reads only in an assertion. The units also have 420
fewer buffers and 43 fewer inverters. The two differences cancel at two lanes by chance: at four
lanes the units without port cells come to 99,997 cells against 98,888 in the flat netlist (1.1%
more).

What makes the difference
-------------------------

The requirements give no breakdown of the 50,000 cells, so the measured netlists are set against
each other instead. Two causes stand out: the delay-driven logic map and the scoreboard.

**Delay-driven map.** Three flat syntheses of the same RTL differ only in the ABC script. The
area-driven one is ``flow/synth.tcl`` with ``-script $abc_script`` removed from the ``abc`` call
(ABC's default script, as in the first synthesis). The second drops ``buffer;upsize -D 400;dnsize
-D 400`` from the flow's script. Flops (14,060) and clock gates (164) are the same in all three.

=================================================  ======  ================  =========  ======  ==========
ABC script                                         Cells   Buffers and ties  Inverters  Logic   Area (um2)
=================================================  ======  ================  =========  ======  ==========
default (area driven)                              64,729  312               4,805      45,388  9,474.1
balance, map -D 400, no buffering                  79,065  312               10,035     54,494  10,746.5
flow: balance, map -D 400, buffer, upsize, dnsize  82,905  4,152             10,035     54,494  10,989.8
=================================================  ======  ================  =========  ======  ==========

The delay-driven map adds 18,176 cells (28%). The balanced map accounts for 14,336 of them: 9,106
logic cells, because it builds trees of small fast gates instead of chains of wide ones, and 5,230
inverters, 4,528 of which sit behind flops (7,841 flops keep an inverter on QN against 3,313 in the
area map). ABC's ``buffer`` command adds the other 3,840. The same comparison unit by unit, without
port cells (``make synth-units`` with the same change), puts 10,514 of the added cells in the
scoreboard, 4,604 in the two lanes, 470 in the crossbar and 1,218 in all other units together.

**Scoreboard.** The scoreboard holds 37,117 of the 82,573 net cells (45%), and the rest of the
slice comes to 45,456. Of its 5,821 flops, 4,224 hold the fields of the 64 entries (66 bits each:
position, sequence, coverage, hold slot, upper sequence, blocker and line state), 512 the eight
64-bit flag vectors, 511 the 64-bit pipeline masks and rotations, 368 the two 184-bit quad
registers, and 206 the rest. Its 31,596 other cells were split by the registers they feed
(``scripts/cone_cells.py``, with a cell that feeds several registers split evenly among them, so
the groups are estimates):

==================================================  ===========  ==========
Part of the scoreboard                              Delay map    Area map
==================================================  ===========  ==========
per-entry compares and flag updates (64 entries)    14,151       10,449
64-way read port and rotating picks                 7,855        4,345
decision stages and release                         6,180        4,034
alias pair resolution                               2,970        1,949
credit, pointers and status                         440          323
==================================================  ===========  ==========

The groups are the registers that match these patterns, the first match counting. The script
reads the Liberty files named in ``LIBS_SS`` and ``MACRO_LIBS``, which make exports from
``flow/lib.mk``::

    python3 scripts/cone_cells.py build/flow/units/1_synth.v '^scoreboard' \
        'entry=^(alias_mark|recheck|s1_match|s1_same|claimed|reserved|parked|arrived|live|ambiguous|released|entry_state|entry_wait|wait_blockers|wait_write_choice|wait_write_entry|wait_entry|wait_write$|head_mask|port lookup_set_pinned|clock gate g_entry|g_entry)' \
        'read=^(pick_|replay_|port unpark|port replay)' \
        'alias=^(move_|s1_partner|s1_resolution|s1_room|s1_multiple|s1_analysed|s1_ambiguous|older_reserve)' \
        'decision=^(s1_|error_no_token|port quad_head_pop|clock gate u_s1|clock gate u_stage|rel_|port rel|stage_data|port stage|port park|port slot_free|entered|reservation_dropped|wait_request)' \
        'credit=^(port order_credit|in_flight|reserved_count|head\[|tail|idle|port drained|order_port_open|port order_port_open|port idle|port error)'

The scoreboard also holds 2,052 of the 3,398 buffers that ABC adds inside the units (60%).

**Blend lanes.** A lane has 6,991 net cells. Its eight 8x8 biased products take 4,428 cells (about
550 each, and 2,530 in all with the area map), rounding, equation and clamp 1,434, and the factor
selection 857. Each lane beyond two adds 7,700 to 8,600 cells to the flat netlist, about 7,000 in
the lane itself and the rest in the crossbar and the slot unit (``make synth-units LANES=4``).

**Crossbar.** ``xbar`` has 5,722 net cells. The read crossbar, which brings each lane its 32-bit
destination sample out of the bank words, takes 2,676 cells for the two lanes.

The lane and crossbar figures came from::

    python3 scripts/cone_cells.py build/flow/units/1_synth.v 'blend_lane.*lane\[0\]' \
        'products=^second_.*product' 'equation=^(result|write_mask|port result|port write_mask)' \
        'factors=^first_'
    python3 scripts/cone_cells.py build/flow/units/1_synth.v '^xbar' 'read=^g_read\[\]\.destination'

**Flops.** The 14,060 flops are 17% of the cells and 4,100 um2, 37% of the cell area. The flop
that the flow maps, DFFHQNx1, drives only QN, so each register bit becomes a flop and an inverter,
and 7,841 of those inverters remain. The kit has no flop with an enable either, so each of the
2,694 flops that load under an enable without a clock gate (their names in the netlist end in
``$_DFFE_``, ``$_SDFFE_`` or ``$_SDFFCE_`` types) gets a hold multiplexer, which ABC maps
into the logic (not counted apart).

**Collars and SRAM capture.** Every SRAM input pin has one OAI22 collar cell: 2,756 cells (3.3%).
The 1,236 SRAM capture flops are in the wrappers. A bank with its two wrappers has 1,064 net cells,
288 of them collars.

**Scan flops.** Synthesis maps plain DFFHQNx1 flops, and the floorplan stage swaps each for an
SDFHx1. The count does not change, and the area grows by 0.0729 um2 per flop, 1,025.0 um2 in all,
to 12,014.8 um2 (``make floorplan``, below).

Planned size and lane count
---------------------------

The corrected planned size is the flat netlist: 82,905 cells and 10,989.8 um2 at synthesis, and
12,014.8 um2 of cells at the floorplan. The floorplan of this netlist (``make floorplan
THREADS=2``) reads::

    floorplan: 14060 flops swapped for scan flops
    floorplan: cells 12014.8 um2, macros 4990.7 um2
    floorplan: core 224.640 x 140.400 um (4160 sites by 520 rows), utilization 53.9%

The lane count was measured again with the flow's synthesis (``make synth LANES=n
BUILD=build/lanesn``):

=====  =======  ======  ===========  ==================
Lanes  Cells    Flops   Area (um2)   Above 50,000 cells
=====  =======  ======  ===========  ==================
2      82,905   14,060  10,989.8     32,905
3      91,546   14,536  11,968.7     41,546
4      99,220   15,012  12,879.2     49,220
5      107,778  15,488  13,840.1     57,778
6      116,306  15,964  14,830.3     66,306
=====  =======  ======  ===========  ==================

Two lanes come nearest 50,000 cells, so the requirements' lane rule is still met with the chosen
two lanes. Every allowed count exceeds the estimate, two lanes by 66%. The locked ceiling of
100,000 cells holds at two lanes, and four lanes (99,220) would come within 1% of it. The plan's
section Planned size now states these figures, and its floorplan table is derived from the 12,014.8
um2.

Run times
---------

Each synthesis used one core. ``make synth`` took 1 min 15 s (Yosys 70 s), and each other lane
count about the same. ``make synth-units`` took 1 min 46 s: Yosys 87 s and the table 16 s. The
changed ABC scripts took 72 s each flat, and the area-driven one 99 s by unit.
``scripts/cone_cells.py`` takes about 11 s per unit, and ``make floorplan THREADS=2`` took 16 s.

Not checked
-----------

The netlist by unit was not timed or placed, since it serves only for counting. The split of the
scoreboard's and the lanes' logic by the registers they feed is an estimate, as the table says. The
hold multiplexers of the enable flops were not counted apart. The area-driven and unbuffered
variants were made with changed copies of ``flow/synth.tcl`` outside the repository, as described
above.
