P1: first placement of the slice
================================

The first slice placement at full size missed the clock by 315 ps, and
global routing found a fifth of the die over capacity.

.. code-block:: text

   worst slack max -315.3
   tns max -85716.3
   [WARNING GRT-9012] 20% of the die asks for more than detailed routing can fill, up to 539% near (16.0, 134.5) um.

The worst paths ran from the ``key_sel`` input pins through the slice's 16:1
multiplexers to the ``key_cand`` outputs. With 300 ps of input budget and
330 ps of output budget the slice kept 59 ps for a path of about 240 ps.
Key select was a register in the top, and a header right after a key select
slot used the new value in the next cycle, so the path crossed both levels
twice in one cycle.

The crowding sat at the macro pin channels. Each channel carries the escape
wires of two macros, and the placer had filled it with cells.

Fixes:

* Each slice keeps its own copy of the key select, written at the same edge
  as the top's owner bits (``key_write``). ``key_cand`` now leaves a slice
  register through the multiplexers only.
* The pin channels between macro pairs are closed to cells by a 4 um halo.

Both went into P2, where the slice reached -38.3 ps and 11% of gcells over
capacity. Detailed routing was not tried.
