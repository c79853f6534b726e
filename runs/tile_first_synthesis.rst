Tile: first synthesis and the choice of ALU_OPS
===============================================

The tile was synthesized at the slow corner (LVT and SLVT libraries, flops LVT, memories as
macros) from the same RTL with ``ALU_OPS`` at 1, 2 and 3, with the project's synthesis script and
the tile's functional constraints. The cell counts include the flops and exclude the nine memories.

.. list-table::
   :header-rows: 1

   * - ``ALU_OPS``
     - Cells
     - Flops
     - Area (um2)
     - Against 24,000
   * - 1
     - 22,990
     - 7,382
     - 7,250
     - -4.2%
   * - 2
     - 25,512
     - 7,596
     - 7,572
     - +6.3%
   * - 3
     - 27,906
     - 7,810
     - 7,880
     - +16.3%

Each ALU operation adds about 2,500 cells (the step between rows). One operation per word comes nearest the estimate, so ``ALU_OPS`` is set to 1, which gives 4 ALU
operations per pass, the low end of the specification's 4 to 12. The flop count (7,382) is above the
plan's "about 7,000" because the ranks carry decoded controls beside the 833-bit context.

The synthesis estimate of the layout missed the 840 ps clock by 2 to 3 ps in every case. The
latest path runs from the output rank to the ``out_ctx`` pins, which the port budget decides; it is
revisited after placement.
