r18 Rail via grid, stopped at global route
==========================================

This run takes build z's synthesis, floorplan and scan databases (RTL of
4d7be9c, the stages of r17) through the grid stage of 5f39ef1 and on towards
routing (build r18), to answer r17's current-density miss: the rail stacks'
single row of five Via1 cuts carried up to 5.71 times 70% of the LEF limit
read per square micron of cut (1,207 arrays over), and Via2 to Via4 up to
1.84 times. It was stopped during the global-route stage's first setup
repair, since a shift-mode hold repair of the clock-tree stage had put
delay cells, kept from later repair, into a functional path. Excerpts are
in ``r18/``.

Changes
-------

- Grid (5f39ef1): under each Metal2 strap every rail of the strap's net
  gets a Metal1 plate with rows of four Via1 cuts at 0.48 um pitch on both
  sides of its stack's row of five, up to 0.22 um from the other net's
  rails (up to 53 cuts a rail), and every rail of the other net gets the
  rail stack's Via2 to TopVia1, so that Via2 to TopVia1 have twice the cuts
  along each strap. A strap runs 3.2 um past its last rail where no row lies.
  The stage added 590,544 Via1 cuts and 12,360 stacks in 8 min 51 s and
  31.8 GB. The kit's BEOL rule tables on four 100 to 150 um windows of the
  streamed grid mark only shapes cut by the window edges.

Results
-------

- Placement moved a little (legalized HPWL 6.740 m against r17's 6.760 m):
  the routability-driven placement sees the new Metal3 and Metal5 pads.
  Global routing has no overflow; Metal3 loses 1.2% of its resources and
  Metal5 2.5% (``r18/global_route.txt``).
- The scan chains, stitched by placement, now hop between the core and link
  clock trees in other places. The shift-mode hold repair of the clock-tree
  stage (``flow/shift_hold.tcl``) met misses of up to 4.31 ns (r17: 3.59 ns),
  inserted 276 hold buffers (r17: 110) and left 0.71 ns unrepaired on scan
  data pins (r17: none). Eight of these buffers sit in the receive FIFO's
  read logic and the packet unit, on paths that capture from the link tree
  into the core tree in test mode, and they are kept from later repair as
  every cell of that stage is. In func mode they lie on the path from
  ``u_rx_fifo/read_binary[2]`` to ``u_rx_fifo/read_empty``, which misses setup
  by 2.91 ns on the tree stage's database (r17: 1.665 ns of slack) and by
  3.57 ns after the first repair share of global routing
  (``r18/shift_hold.txt``).

Decision
--------

The run was stopped. The shift-mode hold repair may place delay cells in
logic shared with functional paths and then locks them; the flow needs that
repair to put its cells next to the capturing pin, or to weigh functional
setup, before the grid of 5f39ef1 can be taken through a whole run. Until
then the rail vias go onto r17's routed database by a scripted grid ECO
(``flow/grid_eco.tcl``), in run r19.
