Top: first floorplan and placement
==================================

The top was synthesized with the tiles as black boxes, floorplanned as in the top-level floorplan
document and placed through detailed placement, then timed at the slow corner (SS, 0.63 V, 100 C)
with ideal clocks and wires estimated from placement (``make top-place top-timing``). Two inputs
were not yet the final ones. The top's RTL came from ``rtl/`` with a file list of our own, because
``rtl/ppe.f`` had not landed, and the RTL changed twice during these runs. The tile's abstract and
timing views were written from a trial placement of the tile's RTL, not from the Makefile's tile
build. The memories have typical views only, so every figure here is an estimate.

The last synthesis gave 50,910 cells with 20,628 registers (12,192 um2), about three times the
specification's 16,000 cells and twice its 11,000 flops for the top. After the flop swap, 20,618
flops are on scan chains and the ten reset and handshake synchronizer flops are not.

Floorplan
---------

The floorplan check passed every target on the placed top: outline 533.52 x 333.45 um (1.60:1),
column channel 11.484 um, row channel 11.552 um, keep-out at (177.84, 166.725) um and 10.08 um from
the nearest tile, nothing inside it on M1 to M7, all pins on their edges, the twelve memories facing
east, and nine scan chains (20,118 flops in chains 0 to 7, 500 in chain 8). The grid is connected on
both nets, with 312 VDD vias from M6 to M7 on each tile.

The first placement of the south row stopped in the macro placer::

    [ERROR MPL-0005] Couldn't align pin g_tile\[2\].u_tile/in_meta[63] from the RightWayOnGridOnly
    layer M6 with the track-grid.

The tile's context pins alternate between M4 (tracks every 48 nm from 12 nm) and M6 (every 64 nm
from 16 nm). Turned by 180 degrees, a pin at 12 + 48k nm from the tile's south edge needs the tile's
origin plus its height to fall at 24 nm modulo 48 to land on an M4 track, while the M6 pins need
32 nm modulo 64. The two differ by 8 nm modulo 16, so no position of an R180 tile puts both layers
on track. The south row is now placed exactly on its M5 and M6 tracks, and its M4 pins lie 8 nm off
the top's M4 tracks (a pin is 24 nm high, so a wire on the nearest track still overlaps it by
16 nm). Whether the router accepts that is not yet tried. The lasting fix is for the tile's M4 and
M6 pins to use phases that mirror alike, which the tile's pin script decides.

Placement density
-----------------

The top's own cells fill about a sixth of the west and east columns, and at the first target
density of 0.50 the placer spread them thinly. We compared three densities on one netlist and one
set of views:

.. list-table::
   :header-rows: 1

   * - Target density
     - Setup WNS (ps)
     - Setup TNS (ns)
     - WNS, top's own registers (ps)
     - Hold WNS (ps)
   * - 0.50
     - -518
     - -426
     - -483
     - 9
   * - 0.75
     - -475
     - -386
     - -427
     - 9
   * - 0.90
     - -522
     - -364
     - -522
     - 7

0.75 is kept. The differences are near the spread between two placements, and no density removes
the failing paths, which are logic-bound.

Reset and scan pins
-------------------

The raw ``rst_n`` gates ``desc_ready`` and ``vout_valid`` within 840 ps less their port budgets.
With ``rst_n`` beside ``clk`` the path to ``desc_ready`` was 500 um long and read -140 ps. We moved
``rst_n`` to the middle of the north edge and tried the two outputs at the north ends of their
interfaces and at the north ends of the whole edges, each followed by a trial timing repair on the
placed database (``repair_timing -setup``, which the flow runs only after the clock tree):

.. list-table::
   :header-rows: 1

   * - ``desc_ready``, ``vout_valid`` at
     - ``rst_n`` to ``vout_valid``
     - register to ``vout_valid``
     - ``rst_n`` to ``desc_ready``
     - register to ``desc_ready``
   * - north ends of the interfaces
     - -73
     - -64
     - +85
     - +103
   * - north ends of the edges
     - +167
     - -144
     - +29
     - -36

The first is kept, since its worst figure is 70 ps better. ``scan_out`` first left from the west
column like the scan inputs, about 270 um from tile 3's scan pins, and read -97 ps against its
420 ps budget. It now leaves straight south of those pins, over tile 3, and reads -60 ps.

Placed timing
-------------

The last run reads::

    setup wns -897.1 ps
    setup tns -291713.4 ps
    hold wns 6.4 ps
    setup wns between the top's own registers -188.1 ps
    setup endpoints failing 969

The paths across the channels meet with room: tile 0 to tile 1 has +420 ps, tile 1 to the turn
register +462 ps, dispatch to tile 0 +216 ps and the reset registers to the tiles +330 ps. What
fails lies in the top's own logic, shown here before and after the trial repair:

.. list-table::
   :header-rows: 1

   * - Path
     - Placed (ps)
     - After trial repair (ps)
     - Cause
   * - ``u_vout_fifo`` read pointer to ``vout_header``, ``vout_queue``
     - -897
     - -277
     - the verdict outputs come from the FIFO's read multiplexer, not from a register, within
       their 420 ps budget
   * - tile 2 ``out_*`` to ``u_exit.beside_limit``
     - -291
     - -199
     - the exit taps the context between tiles 2 and 3, and the tap's wire crosses tile 3 to the
       west column
   * - ``rst_n`` to ``vout_valid``
     - -243
     - -122
     - the raw reset crosses about 400 um within 420 ps
   * - ``u_exit`` to ``u_verdict.sum_term``
     - -188
     - not reported
     - the header checksum's first stage
   * - tile 3 ``scan_out`` to ``scan_out``
     - -60
     - -49
     - the tile's own scan output arrives late in its half period
   * - ``rst_n`` to ``desc_ready``
     - -70
     - +10
     - as for ``vout_valid``, within 460 ps

The first two belong to the RTL, which needs an output register at the verdict port and the exit's
tap taken from tile 3's output instead. The reset paths were buffered only for slew at this stage,
at about 1.5 ps per um; they need the repair after the clock tree and upper-layer routing, and
``vout_valid`` probably also its gate and register placed next to the pin.

Not run
-------

Clock tree, routing, the router's check of the off-track M4 pins, decap, and the sign-off timing
and drop checks. The supply source points (77 VDD and 60 VSS bumps, 8 points each) were written but
not yet given to sign-off. An early sign-off run (``--early``) of the top's constraints on an earlier
placement, with a configuration of our own in the build folder, passed lock, placement, sdc,
constrained and exceptions in both modes.

Placement on the tile's own views
---------------------------------

Once the top's RTL and the Makefile's tile build had landed, the top was placed again from the
placed tile (``build/tile-base``, stage ``3_place``) and its views, with ``make top-place
top-timing check-floorplan``. The top synthesized to 52,512 cells, of which 21,223 flops. The
floorplan check passed every target on both levels. Placed timing at the slow corner::

    setup wns -701.3 ps
    setup tns -289710.2 ps
    hold wns 12.8 ps
    setup wns between the top's own registers -214.3 ps
    setup endpoints failing 963

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause and fix
   * - ``u_vout_fifo.read_pointer`` to ``vout_header[236]``
     - -701
     - the verdict outputs came from the output stage's 6:1 read multiplexer; every ``vout_*``
       output is moved behind an output register
   * - ``u_exit.out_l4`` to ``u_verdict.sum_term[0][4]``
     - -214
     - the checksum's word selection and sum in one cycle; the verdict unit is pipelined further
   * - ``rst_n`` to ``vout_valid``
     - -368
     - the raw reset gates the output 400 um away, before any timing repair; left to the repair
       after the clock tree
   * - ``rst_n`` to ``desc_ready``
     - -124
     - the same on the west edge

The first two are RTL changes, made in the commit after this record.

After the RTL change
--------------------

With the verdict outputs registered and the checksum in three stages, the same flow gives::

    setup wns -406.6 ps
    setup tns -189871.9 ps
    hold wns 4.0 ps
    setup wns between the top's own registers -368.4 ps
    setup endpoints failing 1070

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``vout_ready`` to the enables of the clock gates that synthesis put on the output register
     - -407
     - a clock gate's enable must settle before the clock reaches the gate, and ``vout_ready``
       arrives 420 ps into the cycle and fans out to every gate of the output register
   * - ``u_vout_fifo.full[0]`` to ``u_vout_fifo.out_header[132]``
     - -368
     - the store's read select fans out to 560 bits spread along the east edge, before any repair
   * - ``rst_n`` to ``desc_ready``
     - -331
     - the raw reset gate, before repair
   * - ``u_csr.u_port.command_map`` to ``u_csr.u_core.payload[127]``
     - -67
     - a held register-port payload timed on its crossing bound
   * - tile 3 scan output to ``scan_out[2]``
     - -44
     - the chain's last tile segment to the south pins

The next change is to keep clock gates off the output register (its enable is a late input), to
give the output store's select a registered copy per byte lane, and to let timing repair after
the clock tree act on the reset gates. These were not done in this run.

Output stage without late clock-gate enables
--------------------------------------------

The five failing gating checks sat on the clock gates of the output stage's six-entry store, whose
write enable depended on ``vout_ready``. The store now writes every incoming verdict whatever
``vout_ready`` does, the output register and its select copies are kept out of clock gating, and
each 64-bit lane has its own registered read select. Placed at the slow corner, before any repair:

.. list-table::
   :header-rows: 1

   * - Output stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - WNS, own registers (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - registered outputs, one select
     - -406.6
     - -189.9
     - -368.4
     - 4.0
     - 1,070
   * - ungated, select per lane
     - -513.3
     - -225.4
     - -342.4
     - 10.3
     - 958
   * - and ``out_valid`` per lane
     - -462.3
     - -181.1
     - -248.1
     - 11.6
     - 1,051
   * - and ``in_valid`` per lane (kept)
     - -531.4
     - -175.5
     - -272.9
     - 7.0
     - 948

The worst paths are now wire length, not logic depth: ``vout_ready`` reaches the lanes' 561 load
multiplexers through about 220 ps of buffers and then long-wire buffers (-531 ps), a register-port
staging bit reaches ``scan_out[8]`` (-527 ps, csr_clk), and a lane's select flop is placed far from
its lane (-273 ps). Timing repair after the clock tree, and a placement constraint that keeps each
lane's copies beside its pins, come next. The top's placed timing therefore stays an open item.
