First synthesis and the lane count
==================================

The first complete RTL (commit 7d2ef95) was synthesized with ``make synth`` at the default of four
lanes and again at two, with the flow's synthesis of that commit (the ABC call with the default
delay script at ``-D 1000``). Cells are counted in the netlist ``build/flow/1_synth.v``, macros
aside. The area of the standard cells is that of the SS Liberty, before the scan flops replace
the plain ones.

The requirements ask for the lane count between 2 and 6 that comes nearest 50,000 cells. Four
lanes gave 75,358 cells and two gave 63,518, about 5,900 cells a lane, so two lanes come nearest
and ``LANES`` is set to 2 in the Makefile (the RTL's default was set to 2 in the same commit).
Even two lanes exceed the estimate by 27%. The locked limits allow 100,000 cells, so the count
stands within them.

=====  ================  =========================  =======  ===========  ===================
LANES  standard cells    without buffers and ties   flops    clock gates  cell area (um2)
=====  ================  =========================  =======  ===========  ===================
4      75,358            75,046                     14,723   172          10,635
2      63,518            63,206                     13,771   164          9,206
=====  ================  =========================  =======  ===========  ===================

The log lines were::

    synth: 75358 standard cells, 75046 without buffers and ties, 14723 flops, 172 clock gates, 21 macros
    synth: 63518 standard cells, 63206 without buffers and ties, 13771 flops, 164 clock gates, 21 macros

Three faults of the synthesis were found while this count was being made, on an earlier copy of
the RTL in a scratch folder, and were fixed before the count above.

- Flat synthesis merged the BIST register stage of all eight banks into one flop. Its net reached
  2,306 pins across the die, and timing-driven global placement took 17.5 minutes. Every register
  now keeps the ``keep`` attribute until the flops are mapped, so no two registers merge. This
  added 120 flops, and global placement of the same design took 4 minutes.
- ABC merged the collar with the logic around it: 1,538 of the 2,756 SRAM input pins had two
  cells between the pin and its flop. The ``collar`` wrapper is now mapped to one
  ``AO22x1_ASAP7_75t_R`` cell, as the ``icg`` wrapper is mapped to ``ICGx1_ASAP7_75t_R``, and all
  2,756 pins then had exactly one cell. All 1,236 SRAM outputs go straight to their capture flops.
- With every scan enable on one net of 13,600 pins, the repair inside timing-driven placement
  rebuilt that net's Steiner tree after each change to a flop and had not finished after
  20 minutes. The scan enables now join ``scan_en`` after global placement, and repair buffers
  that net in the placement stage.

The count was repeated on the frozen RTL with the delay-driven synthesis of the flow
(``synthesis_units.rst``): 82,905 cells at two lanes and 99,220 at four, so two lanes still come
nearest.

Not checked here: equivalence of the netlist with the RTL, which sign-off runs.
