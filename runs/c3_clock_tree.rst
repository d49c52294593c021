C3: clock tree and global route of run P3
=========================================

The tree stage (``flow/cts.tcl``, 4 threads) ran on the placed database of P3, commit 9f06ed1. The SRAM clock
pins were taken off the net, the trees of ``clk`` and ``apb_clk`` were built with SLVT buffers and clock wires
estimated on M5, gates with more than 60 sinks were upsized to ICGx8DC, and each macro was hung back on the
register tree by a tap buffer and a pin buffer chosen for a 35 ps lead on the flops' mean. The SDC was then read
again with the tree marked built, and design rules, setup and hold (10 ps margin) were repaired.

Clock tree report of ``scripts/clock_tree_report.tcl`` on the tree stage (wires estimated from placement, mode
``func``):

.. code-block:: text

   corner group   sinks      min     mean      max   spread
   SS     CB          5    381.9    395.4    423.8     41.8
   SS     CE          4    385.6    393.3    409.2     23.6
   SS     ES          4    382.2    398.0    409.2     27.0
   SS     TM          4    405.9    414.0    423.1     17.2
   SS     RU          2    404.2    405.8    407.3      3.2
   SS     flops   21384    375.2    421.5    558.5    183.3
   SS     all     21403    375.2             558.5    183.3   skew limit 80, insertion limit 350
   FAIL: SS: skew 183.3 ps over 80; SS: insertion 558.5 ps over 350; TT: skew 165.7 ps over 80;
         TT: insertion 460.4 ps over 350; FF: skew 156.3 ps over 80; FF: insertion 406.5 ps over 350

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup at the slow corner, propagated clocks
     - -439.1 ps after the tree (a clock gate's enable), -205.7 ps after repair, TNS -72.7 ns
   * - Hold at the fast corner
     - -99.5 ps before repair, -66.9 ps after 7,593 hold buffers (RSZ-0064: not all within margin)
   * - Cells and area
     - 147,336 cells, 21,822 um2; hold buffers 4.07% of the area, SLVT 4.29% of the cells
       (``scripts/cell_mix.tcl``, both within their limits)
   * - Run time
     - 2,088 s, most of it in repair
   * - Global route (``flow/global_route.tcl``)
     - 0 overflow on M2 to M7 (M2 34.6%, M3 31.9%, M4 20.2%, M5 8.4%, M6 18.1%, M7 0.7%), 1.23 m of wire,
       2 minutes 50 seconds
   * - After global route, before its repair
     - -359.5 ps at the slow corner with global-route parasitics

The macros sit where the plan wants them, 30 to 40 ps ahead of the flops' mean, but the flops themselves spread
over 183 ps and even the earliest flop is 25 ps past the 350 ps insertion limit at the slow corner. The latest
flops (about 630 ps in a query of every flop's clock pin at the tree stage) are the RU banks' read-data registers at
the far end of the southeast arm, about 330 um of Manhattan distance from the root at the notch corner, which the
builder reaches through a chain of more than ten BUFx12 buffers. The worst hold misses are scan paths between flops
on branches of different depth (``u_cb_ram[4].read_q/SI``), so the skew drives both the hold buffers and the setup
loss from placement (-147.9 ps) to the tree (-205.7 ps).

The repair after global route was stopped after 30 minutes in its first iteration, to leave memory for the detailed
routing of run R1 (detailed routing of this design takes about 34 GB). P3 was not routed further.

Not met: skew (183.3 against 80 ps) and insertion (558.5 against 350 ps) at every corner, setup and hold.
Unchecked: routed parasitics, the shift mode's tree report, and clock slew on this database.
