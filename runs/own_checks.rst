Own checks seen failing
=======================

Each check that the project writes was run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Floorplan check (``make check-floorplan``)
     - slice macro 0 turned from MY to R0 in a copy of the placed database
     - 7 passed, 2 failed (keep-outs, macro orientation), exit 1
   * - Floorplan check
     - the slice's ``out_ready`` pin moved to the north edge while the check
       still expected it on the east edge
     - ``FAIL pin_sides: 1939 pins by edge, 1 misplaced {out_ready not on right}``
   * - Flow check (``tests/check_flow.tcl``)
     - placement P7 with its negative setup slack not yet listed in
       ``signoff/pending``
     - ``FAIL setup: ... not listed in signoff/pending``, exit 1 at both levels
   * - Equivalence (``make equivalence``)
     - a copy of each level's netlist with one AND2 changed to OR2, and a
       slice copy with one scan flop's SE tied to 1
     - not equivalent, exit 1 for each
