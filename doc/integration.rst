PPE integration notes
=====================

The PPE is one hardened block per 400GbE port. This page gives what the chip team needs to place
it, connect it, power it and time it, and lists the files that we hand over for each revision. The
ports and their protocol are in the PPE interface specification, and the floorplan's derivation in
the top-level floorplan document.

Outline and keep-out
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 559.44 x 349.65 um, a rectangle (1.60:1), origin at its lower-left corner
   * - Signal layers
     - M1 to M7 inside the block; M8 and M9 carry only power
   * - Pins
     - signals on M4 (west and east edges) and M5 (north and south edges); supplies on M9
   * - Keep-out for the chip's thermal and process monitor
     - 40 x 40 um centred at (186.48, 174.825) um, that is x from 166.48 to 206.48 and y from
       154.825 to 194.825 um
   * - Inside the keep-out
     - no cells, no rows and no wires on M1 to M7; the block's M8 and M9 supply straps pass over it

The keep-out sits at a third of the block's width and half its height, with its east side 10 um
from the tile array. The block's abstract obstructs the cell layers and M1 to M7 over the whole
outline except the keep-out, so the chip can place its monitor there. M8 and M9 stay obstructed
over it, since the block's supply mesh passes over the keep-out.

Pins
----

The table below gives every signal pin by edge. It is generated from the routed top's DEF by
``flow/handoff/pin_table.py`` (``make handoff-pins``), here from the layout that ``make signoff``
built on commit ed8f696. The pin placer spreads each interface within its range, and the exact
position of every bit is in the abstract. The base and final revisions share every pin position.

.. include:: integration_pins.rst

Each signal pin is a 24 x 84 nm shape (84 x 24 nm on the west and east edges). The supplies are
the block's M9 straps, 2.0 um wide and running from 1.07 to 348.58 um in y: VDD centred at
x = 9.646 + 6.7608k um and VSS at x = 6.266 + 6.7608k um.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 1.19 GHz (0.840 ns) at the slow corner, 10 ns in scan shift
   * - ``csr_clk``
     - 200 MHz (5.0 ns), asynchronous to ``clk``, 10 ns in scan shift
   * - ``rst_n``
     - asynchronous assertion, low for at least 16 ``clk`` cycles
   * - ``csr_rst_n``
     - asynchronous assertion, low for at least 4 ``csr_clk`` cycles

The minimum reset lengths are those of the interface specification (Resets). Each reset is
synchronized inside the block, so the chip needs no reset synchronizer of its own. The two resets
may be applied in any order, alone or together. ``desc_ready`` and ``vout_valid`` fall
combinationally with ``rst_n``, so the neighbouring packet buffer and DMA engine never see a
transfer in the cycle where the reset starts. In scan shift the tester holds both resets high.

The block has its own clock trees. Its port budgets count from the mean clock arrival at its port
registers, which sign-off measured as follows (``make signoff``, layout of commit ed8f696), so
that the chip can balance its own registers at the block's interfaces against them.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival at the block's registers
     - 424 ps
     - 322 ps
     - 263 ps
   * - ``csr_clk``, mean arrival at the block's registers
     - 174 ps
     - 131 ps
     - 107 ps

Port budgets
------------

The block's constraints assume the following outside it, measured from the mean clock arrival at
the block's port registers. The chip must hold these. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output carries 4 fF. The early (hold) delay is 0 ps on every port,
so the block keeps its own hold margin and takes no credit for the chip's clock to output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, late
     - Neighbour
   * - ``desc_*`` inputs and ``desc_ready``
     - ``clk``
     - 380 ps
     - adjacent packet buffer
   * - ``vout_*`` outputs and ``vout_ready``
     - ``clk``
     - 420 ps
     - distant DMA engine
   * - ``csr_*``
     - ``csr_clk``
     - 2.0 ns
     - host's register port
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` in functional mode
     - ``clk``
     - 420 ps (half the period)
     - tester
   * - ``scan_in[8]``, ``scan_out[8]`` in functional mode
     - ``csr_clk``
     - 2.5 ns (half the period)
     - tester
   * - every port in scan shift
     - both, at 10 ns
     - 3.0 ns
     - tester

Every ``vout_*`` output except ``vout_valid`` comes straight from a register, and ``vout_valid``
and ``desc_ready`` pass only the reset gate after theirs. The paths from ``rst_n`` and
``csr_rst_n``, and the crossings between ``clk`` and ``csr_clk``, are bounded to one core period
(840 ps) and have no hold relation. In functional mode ``scan_en`` must be held low.

Power
-----

The block takes one supply and one ground, fed from the chip's bumps straight onto its M9 straps.
M8 and M9 form the block's mesh, M8 horizontal (1.7 um straps, a VDD and VSS pair every 5.4 um) and
M9 upright (2.0 um straps, a pair every 6.761 um). The static drop budget of 3% of each rail is split
between the levels as follows, and the chip accounts for its own drop up to the bumps separately.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Span
     - Measured
   * - Top
     - 2.5%
     - bumps to the tiles' M6 supply pins
     - 1.89% VDD and 1.83% VSS, at the tiles' centre lines
   * - Tile
     - 0.5%
     - tile pins to cells and memories
     - 0.41% VDD and VSS (2.9 mV)

The measured figures come from ``make signoff`` on a clean checkout of commit 1d0781d. Sign-off's
drop solver draws each tile pin's current at the middle of the pin, which is the tile column's
centre line, so the grid and the bump columns are laid out for those lines (floorplan document,
Power grid).

The power grid assumes bumps on two square grids of 50 um pitch, one for each rail, offset by half
a pitch along y, so that both rails share the bump columns, each bump a 16 um pad on the M9 straps of
its rail. The columns stand 7.4 um outside the two tile columns' centre lines, where sign-off's drop
solver draws the tiles' current:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um, from the block's origin)
     - Bumps
     - Feed points
   * - VDD
     - (21 + 50i, 25 + 50j), i = 0 to 10, j = 0 to 6
     - 77
     - 728
   * - VSS
     - (21 + 50i, 50 + 50j), i = 0 to 10, j = 0 to 5
     - 66
     - 648

Every bump lands on the two or three M9 straps of its rail under its pad, and sign-off feeds it at four
points along each, 2 and 6 um either side of the bump's centre. These figures are taken from the
scripts that build the grid and its feed points (``flow/top/pdn.tcl`` and
``flow/top/power_sources.tcl``), which ``make top-power-sources`` runs on the placed top; sign-off
holds the committed points equal to those of the layout it judges. The chip's bump map must put a bump of each rail wherever this table does, or the block's
drop must be run again on the chip's map.

The drop analysis counts the memories at the stated figures of the design specification
(Memories): 3 mW for each 128x64, 4 mW for each 64x256 and 2 mW for each 64x64.

Memories with typical views only
--------------------------------

The three memories (``fakeregfile_128x64`` and ``fakeram7_64x256`` in each tile,
``fakeregfile_64x64`` at the top) have typical Liberty views only. The project derates their cell
delays by 10% either way (0.90 early, 1.10 late) at every corner, where the other cells get 5%.
These figures rest on those views and are estimates:

- slack at SS and FF of every path that starts or ends at a memory, in both levels' sign-off; in
  the base tile's sign-off the worst setup path at TT and FF starts at the microcode memory
  (``make signoff``, commit ed8f696);
- hold at FF into the memories, which the memories' typical hold times set;
- the power and static drop figures above, which take the memories' stated power;
- the clock's minimum period in the tile's views (728 ps at SS), which is the tile's worst internal
  path and passes a memory. The views carry no derate, and with the memories' 10% it is 738 ps.

No port arc of the hand-off's views passes through a memory, since every port of both levels is
registered. Writing the slow views again with the memories' derates left on changed only the tile's
minimum period, and nothing in the top's view.

Hand-off
--------

``make handoff REV=base`` (or ``REV=final``) writes both levels of a revision into
``build/handoff-REV/``, and ``HANDOFF_LEVELS=tile`` hands over the tile alone. Make first builds the
routed tile (``final-tile``) and the routed top (``top-final``) of that revision if they are not
up to date, and keys each level's files by the contents of its routed database, DEF, GDS and
netlist, of the constraints and of the scripts in ``flow/handoff/``. Pointed at another build
(``HANDOFF_TILE_RESULTS`` and ``HANDOFF_TOP_FINAL``), it takes that build as it is.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``ppe.gds``, ``ppe_tile.gds``
     - layout, the top with the tiles' layout merged in
     - the routed GDS
   * - ``ppe.lef``, ``ppe_tile.lef``
     - abstract: outline, pins, obstructions over every used layer (the top's open at the keep-out)
     - the routed database
   * - ``ppe_ss.lib``, ``ppe_tt.lib``, ``ppe_ff.lib`` and the tile's
     - timing view at the slow, typical and fast corner
     - the routed database, its parasitics and the functional constraints, one session a corner
   * - ``ppe.v``, ``ppe_tile.v``
     - the routed netlist, with scan
     - the routed netlist
   * - ``ppe_ss.spef``, ``ppe_tt.spef``, ``ppe_ff.spef`` and the tile's
     - parasitics of the level's own nets
     - the routed DEF
   * - ``ppe_func.sdc``, ``ppe_shift.sdc`` and the tile's
     - constraints of each mode, standing alone
     - the mode's constraints, read against the routed database
   * - ``files.txt``
     - name, size in bytes and SHA-256 of every file above, written last
     -

The parasitics come from OpenROAD's extractor with the platform's extraction rules, from the
routed DEF, and give exactly the total wire capacitance that sign-off reports (62.81 pF for the
tile, 288.83 pF for the top). The platform's rules hold a single process corner, so the
three SPEF files of a level are one extraction written under each corner's name. The router's own
extraction read 6.7% more capacitance on the tile. The top was built and signed off with tile views
written from that extraction, whose clock to output is 4 to 12 ps longer at SS than the hand-off's
(8 ps on average, 6 ps at FF) and whose setup and hold times differ by up to 10 ps either way.

Each timing view is written in a session of its own, since with several corners loaded the fast
view took the slow clock to output. The views are read from the functional constraints without
their ``set_driving_cell`` lines, since a driving cell on the clock port is counted into every arc
(25 ps), and with ``scan_en`` free, so that one view holds the arcs of both modes. The chip holds
``scan_en`` low by its own case analysis in functional mode. The views carry no derate of the
block's own, and the chip derates them as it derates its cells (the project uses 5%). Their clocks
are propagated with no source latency, so every arc includes the block's clock insertion delay.
The top's view holds the tiles by the tiles' views of the same corner. Writing it leaves out the
exceptions that name an end point (the crossings' bounds and their false hold paths), which may
make the view too tight.

The constraints of each mode are the project's SDC read against the routed level and written out
again, so the budgets that count from the mean clock arrival stand as input and output delays with
a reference pin, chosen at SS, and nothing else needs sourcing.

``make handoff`` ends with ``checks/handoff_check.py``, which compares every file with the list,
requires each level's largest clock to output to fall from the slow to the typical to the fast
view, the abstract's signal pins to match the netlist's port bits, each SPEF to be of its level
and each SDC to create its clocks and stand alone. ``make handoff-check-fault`` runs it on a copy
whose fast tile view is the slow one, listed afresh, where it must fail on the tile's views alone.

Both revisions are handed over from the layouts of the release runs: ``make handoff REV=final``
and ``make handoff REV=base`` each in the clean clone of commit e0e68ab in which ``make signoff
REV=final RELEASE=1`` or ``make signoff RELEASE=1`` had just passed (record "Release 1.0"; about
five and four minutes, 22 files and 9 of 9 checks each). The table below is of the first hand-off,
from the clean sign-off runs of commits 1d0781d (base) and 48706b4 (final), whose layouts gave the
same sign-off figures (commit 40b300a, two threads).

.. list-table::
   :header-rows: 1

   * - Revision
     - Files
     - Size
     - Time
     - Check
   * - base, both levels
     - 22 and the list
     - 1.1 GB
     - 6 min 41 s
     - 9 of 9 pass
   * - final, both levels
     - 22 and the list
     - 1.1 GB
     - 6 min 0 s
     - 9 of 9 pass

The largest clock to output of the tile's views reads, in both hand-offs, 348.8, 250.1 and 192.6 ps (base) and 343.6,
247.6 and 193.2 ps (final) at SS, TT and FF, and of the top's 715.4, 513.6 and 409.8 ps (base) and
718.6, 504.6 and 400.6 ps (final). Both revisions' abstracts hold the same outline and signal pins
(1,685 for the tile, 1,218 for the top). ``make handoff-check-fault`` failed the copy with the slow
view under the fast view's name on the tile's views alone (ss 348.8, tt 250.1, ff 348.8 ps), as it
must (commit a14c559).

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
