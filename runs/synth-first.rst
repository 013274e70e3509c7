First synthesis and the number of banks
=======================================

Every level was synthesized at full size from the first complete RTL
(commits 9cd2b65, d7069fa and 7efbbc1), at the SS corner with LVT and RVT
cells, keeping every register, with ``gmc_dist`` and ``gmc_slice`` as black
boxes in the top. The figures come from the synthesis run records in
``build/synth/NAME/record.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - cells
     - registers
     - cell area (um2)
     - worst slack before repair (ps)
   * - gmc_slice
     - 4
     - 39,022
     - 9,428
     - 5,344
     - -52
   * - gmc_dist
     - 1
     - 49,917
     - 11,818
     - 7,345
     - -141
   * - gmc_top
     - 1
     - 3,551
     - 955
     - 503
     - +2

The block holds 3,551 + 49,917 + 4 x 39,022 = 209,556 cells with two banks a
slice. A trial copy with one bank a slice (same macros, 128 sets a bank)
gave 157,300. Two banks come nearer the specification's 265,000, and only two
sustain the 4.5 requests a cycle, so ``BANKS_PER_SLICE`` stays at 2.

The slacks above are by ideal clocks and fan-out wires, before any repair.
Synthesis's own layout estimate met 833 ps at every level. No SLVT cell was
used. About 9,600 of the slice's cells are inverters behind the QN-only flops,
which keep every register's polarity for the equivalence check.

The top is far below the specification's estimate of 25,000 cells, because
its units (port registers, arbiter, sequencer, register port, gates) are
small and it holds no repeaters before placement. Logic was not added to reach
a size.
