PPE integration notes
=====================

The PPE is one hardened block per 400GbE port. This page gives what the chip team needs to place
it, connect it and time it. The ports and their protocol are in the PPE interface specification,
and the floorplan's derivation in the floorplan document.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 533.52 x 333.45 um, a rectangle (1.60:1)
   * - Descriptor interface (``desc_*``)
     - west edge
   * - Verdict interface (``vout_*``)
     - east edge
   * - Register port (``csr_*``), ``clk``, ``rst_n``
     - north edge, ``clk`` above the channel between the tile columns
   * - Scan (``scan_en``, ``scan_in``, ``scan_out``)
     - south edge
   * - Keep-out for the chip's thermal and process monitor
     - 40 x 40 um centred at (177.84, 166.725) um from the block's lower-left corner; no cells and
       no wires on M1 to M7 inside it
   * - Signal layers
     - M1 to M7; M8 and M9 carry only power

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 1.19 GHz (0.840 ns), 10 ns in scan shift
   * - ``csr_clk``
     - 200 MHz (5.0 ns), asynchronous to ``clk``, 10 ns in scan shift
   * - ``rst_n``
     - asynchronous assertion, low for at least 16 ``clk`` cycles
   * - ``csr_rst_n``
     - asynchronous assertion, low for at least 4 ``csr_clk`` cycles

Each reset is synchronized inside the block, so the chip needs no reset synchronizer of its own.
The two resets may be applied in any order, alone or together. ``desc_ready`` and ``vout_valid``
fall combinationally with ``rst_n``, so the neighbouring packet buffer and DMA engine never see a
transfer in the cycle where the reset starts.

Timing budgets
--------------

The block's constraints assume the following outside it. The chip must hold these, measured from
the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Driver and load
   * - ``desc_*`` inputs and ``desc_ready``
     - 380 ps of ``clk`` (adjacent packet buffer)
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - ``vout_*`` outputs and ``vout_ready``
     - 420 ps of ``clk`` (distant DMA engine)
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - ``csr_*``
     - 2.0 ns of ``csr_clk``
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - ``scan_*`` in functional mode
     - half a period
     - ``BUFx4_ASAP7_75t_L``, 4 fF

Every ``vout_*`` output except ``vout_valid`` comes straight from a register, and
``vout_valid`` and ``desc_ready`` pass only the reset gate after theirs.

Power
-----

The block takes one supply and one ground, fed from the chip's bumps on a 50 um grid for each rail,
the rails offset by half a pitch. M8 and M9 form the block's mesh. The static IR-drop limit of 3% of
each rail is shared as 2% for the block's top level (bumps to tile pins) and 1% inside each tile, so
the chip must deliver the supply at the bumps with its own drop accounted separately. The memories
are counted at 3 mW for each 128x64, 2 mW for each 64x64 and 4 mW for the 64x256.

Test
----

Nine scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 cross the top's ``clk``
registers and then chain k of each of the four tiles; chain 8 holds the ``csr_clk`` registers. The
kit's scan flops have inverting outputs, so the data at ``scan_out`` is inverted once for every
flop in the chain. In shift mode ``scan_en`` is high and both clocks run at 10 ns. Clock gates take
their test enable from ``scan_en``. The two-flop reset and handshake synchronizers are not on any
chain.

Revisions
---------

The ``base`` and ``final`` revisions share the outline, the pin positions and the macro placements.
``final`` adds the map atomics and reads ``0x50504501`` from ``ID`` where ``base`` reads
``0x50504500``. Software can tell them apart by that register alone.
